#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

# A copy of the sign-off configuration whose power window starts one clk_px
# period late. Prints the FAIL fragment to expect.

PERIOD_NS = 8.333


def main():
    parser = argparse.ArgumentParser(description="configuration copy with the power window one cycle late")
    parser.add_argument("config")
    parser.add_argument("output")
    options = parser.parse_args()

    text = Path(options.config).read_text()
    found = re.search(r"^from_ns = ([\d.]+)$", text, re.M)
    if not found:
        print(f"shift_power_window: no from_ns in {options.config}")
        return 2
    shifted = float(found[1]) + PERIOD_NS
    Path(options.output).write_text(text[:found.start(1)] + f"{shifted:.3f}" + text[found.end(1):])
    print(f"from_ns is {shifted:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
