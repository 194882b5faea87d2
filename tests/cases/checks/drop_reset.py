#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


def statement_driving(text, net):
    pattern = re.compile(r"\.(Q|X|Y)\(\s*" + re.escape(net) + r"\s*\)")
    for match in pattern.finditer(text):
        start = text.rfind(";", 0, match.start()) + 1
        end = text.index(";", match.end()) + 1
        yield start, end


def main():
    parser = argparse.ArgumentParser(description="netlist copy with the reset of one output's flop tied off")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", default="ahb_hreadyout")
    options = parser.parse_args()
    text = Path(options.netlist).read_text()

    # Back from the port through buffers and inverters to its flop
    net = options.port
    for depth in range(8):
        spans = list(statement_driving(text, net))
        if len(spans) != 1:
            print(f"drop_reset: {len(spans)} drivers of {net}")
            return 1
        start, end = spans[0]
        statement = text[start:end]
        if "RESET_B" in statement:
            break
        source = re.search(r"\.A\(([^()]*)\)", statement)
        if not source or not re.search(r"sg13g2_(buf|inv)_", statement):
            print(f"drop_reset: {net} is driven by {statement.split()[0]}")
            return 1
        net = source[1].strip()
    else:
        print(f"drop_reset: no flop found behind {options.port}")
        return 1

    changed = re.sub(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", statement)
    name = statement.split()[1]
    Path(options.output).parent.mkdir(parents=True, exist_ok=True)
    Path(options.output).write_text(text[:start] + changed + text[end:])
    print(f"drop_reset: RESET_B of {name} tied high in {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
