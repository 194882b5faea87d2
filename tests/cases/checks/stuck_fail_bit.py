#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "checks"))
from mbist_fault import CASES  # noqa: E402

# A netlist copy in which one collar's sticky fail flop takes a constant 0 at
# D, so that macro can never report a fault. Prints the FAIL fragments to
# expect: every netlist case that faults this macro.


def main():
    parser = argparse.ArgumentParser(description="netlist copy with one MBIST fail bit that never sets")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--collar", default="g_narrow[0]", help="g_wide[0] to g_wide[11], g_narrow[0] or g_narrow[1]")
    options = parser.parse_args()

    group = re.fullmatch(r"g_(wide|narrow)\[(\d+)\]", options.collar)
    if not group:
        print(f"stuck_fail_bit: no collar {options.collar}")
        return 2
    bit = int(group[2]) + (12 if group[1] == "narrow" else 0)
    cases = [case for case, mask in CASES.items() if mask >> bit & 1]
    if not cases:
        print(f"stuck_fail_bit: no case faults the macro of fail bit {bit}")
        return 2

    text = Path(options.netlist).read_text()
    name = re.escape(f"\\u_mbist.{options.collar}.u_collar.fail$")
    flops = list(re.finditer(r"^\s*sg13g2_\w+\s+" + name + r"\S*\s*\(.*?\);", text, re.M | re.S))
    if len(flops) != 1:
        print(f"stuck_fail_bit: {len(flops)} fail flops of {options.collar} in {options.netlist}")
        return 2
    flop = flops[0]
    changed, count = re.subn(r"\.D\([^()]*\)", ".D(1'b0)", flop[0])
    if count != 1:
        print(f"stuck_fail_bit: {count} D pins on {flop[0].split()[1]}")
        return 2

    Path(options.output).parent.mkdir(parents=True, exist_ok=True)
    Path(options.output).write_text(text[:flop.start()] + changed + text[flop.end():])
    for case in cases:
        print(f"FAIL netlist {case}:")
    return 0


if __name__ == "__main__":
    sys.exit(main())
