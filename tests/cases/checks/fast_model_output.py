#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# Copies of the timing models in which one output leaves its clock 0.5 ns
# earlier than the block does in the late model, so that the model's setup
# slack at that port is 0.5 ns better than the block's, and 0.5 ns later in the
# early model, so that its hold slack is 0.5 ns better too. Prints the FAIL
# fragments to expect.
PORT = "pw_valid"
SHIFT_NS = {"": -0.5, "_early": 0.5}
CORNERS = ["slow", "fast"]


def main(arguments):
    if len(arguments) != 2:
        print("usage: fast_model_output.py FINAL OUT")
        return 2
    output = Path(arguments[1])
    output.mkdir(parents=True, exist_ok=True)
    for corner in CORNERS:
        for kind, shift in SHIFT_NS.items():
            name = f"sfc_{corner}{kind}.lib"
            text = (Path(arguments[0]) / name).read_text()
            pin = re.search(r'pin\("' + PORT + r'"\) \{.*?\n    \}\n', text, re.S)
            if not pin:
                print(f"fast_model_output: no pin {PORT} in {name}")
                return 2

            def moved(match):
                values = ",".join(f"{float(value) + shift:.5f}" for value in match[2].split(","))
                return f'{match[1]}values("{values}")'

            changed = re.sub(r'(cell_(?:rise|fall)\([^)]*\) \{\s*index_1\("[^"]*"\);\s*)values\("([^"]*)"\)',
                             moved, pin[0])
            if changed == pin[0]:
                print(f"fast_model_output: {PORT} has no delay table in {name}")
                return 2
            (output / name).write_text(text.replace(pin[0], changed, 1))
    print(f"{PORT} setup slack")
    print(f"{PORT} hold slack")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
