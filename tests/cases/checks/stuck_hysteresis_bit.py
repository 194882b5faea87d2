#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

# A netlist copy in which the THRESHOLDS register flop of HYSTERESIS bit 3
# (bit 27) takes a constant 0 at D, so HYSTERESIS never exceeds 7. Every run
# of the hysteresis bench sets that bit in a commit it checks decisions on,
# and the registers run reads it back. Prints the FAIL fragments to expect.
FLOP = "\\u_regs.set_thresholds[27]$"
RUNS = ("test=bands", "test=resets", "test=registers")


def main():
    parser = argparse.ArgumentParser(description="netlist copy with HYSTERESIS bit 3 stuck at 0")
    parser.add_argument("netlist")
    parser.add_argument("output")
    options = parser.parse_args()

    text = Path(options.netlist).read_text()
    flops = list(re.finditer(r"^\s*sg13g2_\w+\s+" + re.escape(FLOP) + r"\S*\s*\(.*?\);", text, re.M | re.S))
    if len(flops) != 1:
        print(f"stuck_hysteresis_bit: {len(flops)} flops named {FLOP[1:]} in {options.netlist}")
        return 2
    flop = flops[0]
    changed, count = re.subn(r"\.D\([^()]*\)", ".D(1'b0)", flop[0])
    if count != 1:
        print(f"stuck_hysteresis_bit: {count} D pins on {flop[0].split()[1]}")
        return 2

    Path(options.output).parent.mkdir(parents=True, exist_ok=True)
    Path(options.output).write_text(text[:flop.start()] + changed + text[flop.end():])
    for run in RUNS:
        print(f"FAIL sfc_hysteresis_tb netlist {run}:")
    print(f"FAIL sfc_hysteresis_tb netlist: {len(RUNS)} of {len(RUNS)} runs failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
