#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


def members(chain_list, chain):
    blocks = []
    for line in Path(chain_list).read_text().splitlines():
        if line.startswith("Scan chain"):
            continue
        if not line.strip():
            blocks.append([])
        elif blocks:
            blocks[-1].append(line.strip().replace("\\", ""))
    return [block for block in blocks if block][chain]


def statement_of(text, name):
    match = re.search(r"\s\\?" + re.escape(name) + r"\s+\(", text)
    if not match:
        raise SystemExit(f"break_scan_chain: no instance {name}")
    return match.start(), text.index(";", match.end()) + 1


def main():
    parser = argparse.ArgumentParser(description="netlist copy with one flop cut out of a scan chain")
    parser.add_argument("netlist")
    parser.add_argument("chain_list")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=600)
    options = parser.parse_args()
    text = Path(options.netlist).read_text()
    chain = members(options.chain_list, options.chain)

    # The flop at the position takes its scan data from two places up the
    # chain, so the flop in between drops out and the chain is one bit short.
    skipped = chain[options.position - 1]
    source = chain[options.position - 2]
    target = chain[options.position]
    start, end = statement_of(text, source)
    output = re.search(r"\.Q\(([^()]*)\)", text[start:end])
    start, end = statement_of(text, target)
    statement = text[start:end]
    changed = re.sub(r"\.SCD\([^()]*\)", lambda match: f".SCD({output[1]})", statement)
    if changed == statement:
        raise SystemExit(f"break_scan_chain: {target} has no SCD pin")
    Path(options.output).parent.mkdir(parents=True, exist_ok=True)
    Path(options.output).write_text(text[:start] + changed + text[end:])
    print(f"break_scan_chain: chain_{options.chain} skips {skipped}, {target} now shifts from {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
