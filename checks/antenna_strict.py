#!/usr/bin/env python3
"""Antenna rules on the merged GDS, with diodes and drivers counted only
from the metal that joins them.

The kit's antenna deck takes a net as protected once any diffusion joins it
on any layer, so a gate at the end of a Metal2 run passes when its driver
or a diode is reached only through Metal3. The sign-off's antenna check
reads the router's view, which leaves out the metal and gates inside the
SRAM macros. This check writes a copy of the kit's deck at run time, with
three edits, and runs it on the GDS:

- the net-wide diode flag is cleared, so the rules without a diode apply
  to every gate;
- every layer's ratio is taken on the net as it stands up to that layer,
  together with the diffusion joined to it there;
- that layer's ratio counts as zero where more than 0.16 um2 of diffusion
  (a diode or a driver) is joined.

Every item that the deck reports is a failure, in any rule.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

NAME = "antenna_strict"
SHOWN = 40

# Each edit must match the kit's deck exactly as often as given, or the deck
# has changed and the check stops.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0", 1),
    ("{ var =>", '{ "d" => diode, var =>', 1),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]
SCRIPT_DIR = re.compile(r"^( *)script_dir = .*$", re.MULTILINE)

# Rules whose categories a complete run writes, one per metal of the stack
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def fail(message):
    print(f"FAIL {NAME}: {message}")


def strict_deck(kit_deck, out_path):
    with open(kit_deck) as handle:
        text = handle.read()
    for old, new, count in EDITS:
        found = text.count(old)
        if found != count:
            raise ValueError(f"'{old}' occurs {found} times in {kit_deck}, expected {count}")
        text = text.replace(old, new)
    text, found = SCRIPT_DIR.subn(lambda match: f"{match.group(1)}script_dir = '{os.path.dirname(kit_deck)}'", text)
    if found != 1:
        raise ValueError(f"script_dir is set {found} times in {kit_deck}, expected 1")
    with open(out_path, "w") as handle:
        handle.write(text)


def read_report(path):
    """Categories of the report and its items as (category, value texts)."""
    root = ElementTree.parse(path).getroot()
    categories = []

    def walk(node, prefix):
        for category in node.findall("category"):
            name = prefix + category.findtext("name", "")
            categories.append(name)
            sub = category.find("categories")
            if sub is not None:
                walk(sub, name + ".")

    top = root.find("categories")
    if top is None:
        raise ValueError(f"{path} has no categories")
    walk(top, "")
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        values = [value.text or "" for value in item.iter("value")]
        items.append((category, values))
    return categories, items


NUMBER = r"-?\d+(?:\.\d+)?(?:e-?\d+)?"
# The cumulative ratio that each metal's rule reads
RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
         "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def gate_item(category, values):
    """(gate box in um, metal, cumulative ratio) of one Ant.b item."""
    box = None
    ratio = None
    metal = category.split("_", 1)[1] if category.startswith("Ant.b_") else None
    for value in values:
        text = value.replace(" ", "")
        if text.startswith("polygon:") and box is None:
            points = re.findall(rf"({NUMBER}),({NUMBER})", text)
            xs = [float(x) for x, _ in points]
            ys = [float(y) for _, y in points]
            if xs:
                box = (min(xs), min(ys), max(xs), max(ys))
        if metal in RATIO:
            found = re.match(rf"\[#{RATIO[metal]}\]float:({NUMBER})$", text)
            if found:
                ratio = float(found.group(1))
    return box, metal, ratio


def read_def(path, lefs):
    """Placed boxes of the DEF's components, in um, with their masters."""
    sizes = {}
    for lef in lefs:
        macro = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    boxes = []
    for found in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section):
        name, master, x, y, orient = found.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0 = int(x) / units
        y0 = int(y) / units
        boxes.append((x0, y0, x0 + width, y0 + height, name.replace("\\", ""), master))
    return boxes


def owner(boxes, x, y):
    for x0, y0, x1, y1, name, master in boxes:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return f"{name} ({master})"
    return "no instance"


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", default="sfc")
    parser.add_argument("--work", default="build/sfc/checks/antenna_strict")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3 * 3600, help="seconds")
    parser.add_argument("--def", dest="def_file", help="names the instance that holds each gate")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the sizes of the DEF's masters")
    options = parser.parse_args(arguments)

    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    kit_deck = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks", "antenna.drc")
    if not os.path.isfile(options.gds):
        fail(f"no GDS at {options.gds}")
        return 2
    if not os.path.isfile(kit_deck):
        fail(f"the kit's antenna deck is not at {kit_deck}")
        return 2
    os.makedirs(options.work, exist_ok=True)
    deck = os.path.join(options.work, "strict.drc")
    report = os.path.join(options.work, "antenna.lyrdb")
    log = os.path.join(options.work, "klayout.log")
    for stale in (report, log):
        if os.path.exists(stale):
            os.remove(stale)
    try:
        strict_deck(kit_deck, deck)
    except (OSError, ValueError) as error:
        fail(f"cannot write the strict deck: {error}")
        return 2

    command = ["klayout", "-b", "-r", deck,
               "-rd", f"input={os.path.abspath(options.gds)}", "-rd", f"topcell={options.top}",
               "-rd", f"report={os.path.abspath(report)}", "-rd", f"threads={options.threads}",
               "-rd", f"log={os.path.abspath(log)}"]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=options.timeout)
    except FileNotFoundError:
        fail("klayout is not on PATH")
        return 2
    except subprocess.TimeoutExpired:
        fail(f"klayout ran over {options.timeout} s")
        return 2
    with open(os.path.join(options.work, "klayout.out"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0:
        fail(f"klayout exited with {run.returncode}; see {options.work}/klayout.out")
        return 2
    if not os.path.isfile(report):
        fail(f"klayout wrote no report at {report}")
        return 2

    try:
        categories, items = read_report(report)
    except (OSError, ValueError, ElementTree.ParseError) as error:
        fail(f"cannot read {report}: {error}")
        return 2
    expected = [f"Ant.b_{metal}" for metal in METALS] + ["Ant.a", "Ant.c"]
    missing = [name for name in expected if name not in categories]
    if missing:
        fail(f"the report lacks the rules {', '.join(missing)}, so the deck did not run in full")
        return 2

    if items:
        boxes = []
        if options.def_file:
            try:
                boxes = read_def(options.def_file, options.lef)
            except (OSError, ValueError, AttributeError) as error:
                fail(f"cannot read {options.def_file}: {error}")
                return 2
        counts = {}
        gates = {}
        others = []
        for category, values in items:
            counts[category] = counts.get(category, 0) + 1
            box, metal, ratio = gate_item(category, values)
            if box is None or metal is None or ratio is None:
                others.append((category, values))
                continue
            gate = gates.setdefault(box, {})
            gate[metal] = ratio
        order = list(RATIO)
        rows = []
        for box, ratios in gates.items():
            first = min(ratios, key=order.index)
            worst = max(ratios, key=lambda metal: ratios[metal])
            rows.append((-ratios[first], box, first, worst, ratios))
        rows.sort()
        for _, box, first, worst, ratios in rows[:SHOWN]:
            x = (box[0] + box[2]) / 2
            y = (box[1] + box[3]) / 2
            where = f" in {owner(boxes, x, y)}" if boxes else ""
            fail(f"gate at ({x:.1f}, {y:.1f}) um{where} from {first}: {ratios[first]:.1f} on {first}, "
                 f"worst {ratios[worst]:.1f} on {worst}, against 200")
        if len(rows) > SHOWN:
            fail(f"{len(rows) - SHOWN} more gates")
        for category, values in others[:SHOWN]:
            fail(f"{category}: {'; '.join(value.strip() for value in values)[:200]}")
        summary = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
        fail(f"{len(rows)} gates over 200 and {len(others)} other items in {options.gds} ({summary})")
        return 1

    print(f"PASS {NAME}: no item in {len(categories)} rules of the strict deck on {options.gds} (top {options.top})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
