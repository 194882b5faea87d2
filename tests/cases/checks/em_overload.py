#!/usr/bin/env python3
import csv
import shutil
import sys
from pathlib import Path

# Copies the drop analysis' current files of a sign-off run and raises the
# VDD TopMetal1 segment that carries most current to 1 A, far above the limit
# of any strap, fork or tap. Prints the segment as checks/em.py names it.
RAISED_AMPERES = 1.0


def main(arguments):
    if len(arguments) != 2:
        print("usage: em_overload.py SIGNOFF_RUN OUT")
        return 2
    source = Path(arguments[0]) / "ir"
    target = Path(arguments[1]) / "ir"
    target.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source / "VSS.current.csv", target / "VSS.current.csv")

    with open(source / "VDD.current.csv", newline="") as stream:
        rows = list(csv.reader(stream))
    segments = [index for index, row in enumerate(rows[1:], 1) if row[0] == row[3] == "TopMetal1"]
    if not segments:
        print(f"no TopMetal1 segment in {source / 'VDD.current.csv'}")
        return 2
    chosen = max(segments, key=lambda index: abs(float(rows[index][6])))
    rows[chosen][6] = f"{RAISED_AMPERES:.3e}"
    with open(target / "VDD.current.csv", "w", newline="") as stream:
        csv.writer(stream, lineterminator="\n").writerows(rows)

    row = rows[chosen]
    print(f"TopMetal1 VDD ({row[1]}, {row[2]})-({row[4]}, {row[5]})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
