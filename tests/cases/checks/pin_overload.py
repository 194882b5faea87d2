#!/usr/bin/env python3
import os
import re
import subprocess
import sys
from pathlib import Path

# Copies a slow-corner SPEF and adds ground capacitance at the driver of one
# net, so that the driver's load comes to 96% of its own limit. The driver is
# the most loaded one of those with the largest limit that are below half of
# it, so the copy moves a pin from far inside its margin to above it while a
# 300 fF flop output keeps the least slack in femtofarads. Prints the pin.
TARGET_RATIO = 0.96
START_RATIO = 0.5
ROOT = Path(__file__).resolve().parents[3]

LOADS_TCL = """source flow/config.tcl
read_views slow
read_db $::env(DB)
read_spef $::env(SPEF)
set_cmd_units -capacitance fF
report_check_types -max_capacitance -max_count 1000000 -no_line_splits -digits 6 > $::env(LOADS)
"""


def driver_loads(database, spef, work):
    script = work / "loads.tcl"
    script.write_text(LOADS_TCL)
    loads = work / "loads.rpt"
    environment = {"DB": str(database), "SPEF": str(spef), "LOADS": str(loads)}
    result = subprocess.run(["openroad", "-no_init", "-exit", str(script)], cwd=ROOT,
                            env={**os.environ, **environment},
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not loads.is_file():
        sys.exit(f"openroad failed on {script}:\n{result.stdout[-2000:]}")
    rows = []
    for line in loads.read_text().splitlines():
        match = re.match(r"^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\((MET|VIOLATED)\)$", line)
        if match:
            rows.append((match.group(1), float(match.group(3)), float(match.group(2))))
    return rows


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def main(arguments):
    if len(arguments) != 3:
        print("usage: pin_overload.py DATABASE SLOW_SPEF OUT")
        return 2
    database, spef, work = Path(arguments[0]), Path(arguments[1]), Path(arguments[2])
    work.mkdir(parents=True, exist_ok=True)

    # DRIVER
    candidates = [row for row in driver_loads(database, spef, work)
                  if "/" in row[0] and row[1] < START_RATIO * row[2]]
    if not candidates:
        print(f"no driver below {START_RATIO} of its limit in {spef}")
        return 2
    pin, load, limit = max(candidates, key=lambda row: (row[2], row[1]))
    instance, terminal = pin.rsplit("/", 1)
    added_ff = TARGET_RATIO * limit - load

    # SPEF COPY
    text = spef.read_text()
    unit = re.search(r"^\*C_UNIT\s+(\S+)\s+PF", text, re.MULTILINE)
    if not unit:
        print(f"no *C_UNIT line in picofarads in {spef}")
        return 2
    added = added_ff / 1000.0 / float(unit.group(1))

    names = {}
    map_start = text.index("*NAME_MAP")
    map_end = text.index("\n*PORTS") if "\n*PORTS" in text else text.index("\n*D_NET")
    for line in text[map_start:map_end].splitlines()[1:]:
        fields = line.split()
        if len(fields) == 2:
            names[plain(fields[1])] = fields[0]
    if instance not in names:
        print(f"{instance} is not in the name map of {spef}")
        return 2
    node = f"{names[instance]}:{terminal}"

    sections = re.split(r"(?m)^(?=\*D_NET )", text)
    changed = 0
    for index, section in enumerate(sections):
        if not section.startswith("*D_NET ") or not re.search(rf"^\*I {re.escape(node)} O\b", section, re.MULTILINE):
            continue
        header, body = section.split("\n", 1)
        fields = header.split()
        fields[2] = f"{float(fields[2]) + added:.6g}"
        cap_start = body.index("*CAP\n") + len("*CAP\n")
        cap_end = body.index("*RES") if "*RES" in body else body.index("*END")
        numbers = [int(line.split()[0]) for line in body[cap_start:cap_end].splitlines() if line.strip()]
        extra = f"{max(numbers, default=0) + 1} {node} {added:.6g}\n"
        sections[index] = " ".join(fields) + "\n" + body[:cap_end] + extra + body[cap_end:]
        changed += 1
    if changed != 1:
        print(f"{changed} nets of {spef} are driven by {pin}, 1 expected")
        return 2
    (work / "slow.spef").write_text("".join(sections))

    print(pin)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
