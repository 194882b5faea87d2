#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import tempfile
import textwrap
import tomllib
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "checks"))
import em  # noqa: E402

SUPPLY_V = 1.2
DROP_LIMIT_PCT = 2.0
LOAD_SCALE = em.LOAD_SCALE
ALLOWED_SHARE = em.ALLOWED_SHARE
TOOL_SECONDS = 1800
TAP_TOLERANCE = 0.01  # of the workload's current

# PICTURE LAYOUT
MAP_WIDTH = 500
TOP = 24
BOTTOM = 18
BAR_LEFT = 516
BAR_WIDTH = 14
CANVAS_WIDTH = 600
EMPTY = (236, 236, 236)
OVER = (220, 30, 30)
MACRO_EDGE = (150, 150, 150)
PALETTE = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]

GEOMETRY_TCL = r"""
read_db $::env(MAPS_ODB)
set block [ord::get_db_block]
puts "dbu [$block getDbUnitsPerMicron]"
set box [$block getDieArea]
puts "die [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        puts "tap $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
"""


class CannotRun(Exception):
    pass


# INPUTS
def geometry(openroad, odb, folder):
    script = Path(folder) / "geometry.tcl"
    script.write_text(GEOMETRY_TCL)
    try:
        result = subprocess.run([openroad, "-no_init", "-exit", "-threads", "2", str(script)],
                                env={**os.environ, "MAPS_ODB": str(odb)},
                                capture_output=True, text=True, timeout=TOOL_SECONDS)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"openroad could not read the outline of {odb}: {error}")
    found = {"dbu": None, "die": None, "macros": [], "taps": {"VDD": [], "VSS": []}}
    for text in result.stdout.splitlines():
        words = text.split()
        if words[:1] == ["dbu"]:
            found["dbu"] = int(words[1])
        elif words[:1] == ["die"]:
            found["die"] = tuple(int(value) for value in words[1:5])
        elif words[:1] == ["macro"]:
            found["macros"].append((words[1], tuple(int(value) for value in words[2:6])))
        elif words[:1] == ["tap"]:
            found["taps"][words[1]].append((words[2], tuple(int(value) for value in words[3:7])))
    if result.returncode != 0 or found["dbu"] is None or found["die"] is None:
        tail = " | ".join((result.stdout + result.stderr).strip().splitlines()[-3:])
        raise CannotRun(f"openroad could not read {odb}: {tail}")
    scale = 1.0 / found["dbu"]
    found["die"] = tuple(value * scale for value in found["die"])
    found["macros"] = [(name, tuple(value * scale for value in box)) for name, box in found["macros"]]
    for net in found["taps"]:
        found["taps"][net] = [(layer, tuple(value * scale for value in box)) for layer, box in found["taps"][net]]
    return found


def sign_off_figures(run, odb):
    path = Path(run) / "report.json"
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    report = json.loads(path.read_text())

    # The report names the database it judged with its checksum.
    judged = [digest for name, digest in report.get("inputs", {}).items() if name.endswith(".odb")]
    digest = hashlib.sha256(Path(odb).read_bytes()).hexdigest()
    if digest not in judged:
        raise CannotRun(f"{path} judged another database than {odb}")

    figures = report.get("figures", {})
    wanted = ("power_mw", "macro_power_mw", "clock_power_mw", "leakage_power_mw")
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise CannotRun(f"{path} has no figure {', '.join(missing)}")
    total = next((item["text"] for item in report.get("checks", {}).get("power", {}).get("items", [])
                  if item.get("name") == "total"), "")
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total)
    if not match:
        raise CannotRun(f"{path} does not say which run, mode and corner gave the power ('{total}')")
    return {**{name: figures[name] for name in wanted},
            "workload": match[1], "mode": match[2].rstrip(","), "corner": match[3]}


def sources(config):
    try:
        power = tomllib.loads(Path(config).read_text())["power"]
        return {net: [(layer, float(x), float(y)) for layer, x, y in power["sources"][net]] for net in em.NETS}
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise CannotRun(f"no [power] sources for {' and '.join(em.NETS)} in {config}: {error}")


def window(config):
    """The part of the workload run that the power is read over."""
    try:
        power = tomllib.loads(Path(config).read_text())["power"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise CannotRun(f"no [power] table in {config}: {error}")
    if "from_ns" not in power and "to_ns" not in power:
        return "the whole run"
    start = float(power.get("from_ns", 0.0))
    end = power.get("to_ns")
    return f"{start:,.1f} ns to {float(end):,.1f} ns of the run" if end is not None else f"{start:,.1f} ns to its end"


def taps_of(net, points, pins):
    """Each source point with its pin box, named by edge and from west to east.

    A tap's current is the sum over the connections that leave a square as
    wide as the pin, centred on the source point. The whole pin box would
    also take in fork metal that carries current past the tap.
    """
    found = []
    for layer, x, y in points:
        boxes = [box for pin_layer, box in pins if pin_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]]
        if len(boxes) != 1:
            raise CannotRun(f"{net} source ({x}, {y}) on {layer} lies in {len(boxes)} block pins")
        half = min(boxes[0][2] - boxes[0][0], boxes[0][3] - boxes[0][1]) / 2
        found.append({"net": net, "layer": layer, "x": x, "y": y, "box": boxes[0], "amperes": 0.0,
                      "square": (x - half, y - half, x + half, y + half)})
    middle = sum(tap["y"] for tap in found) / len(found)
    for edge, letter in ((lambda tap: tap["y"] > middle, "N"), (lambda tap: tap["y"] <= middle, "S")):
        for number, tap in enumerate(sorted(filter(edge, found), key=lambda tap: tap["x"]), 1):
            tap["name"] = f"{net} {letter}{number}"
    return found


def drops(net, run):
    path = Path(run) / "ir" / f"{net}.voltage.csv"
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    xs, ys, volts, names = [], [], [], []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None or header[3:6] != ["X location", "Y location", "Voltage"]:
            raise CannotRun(f"{path} has the columns {header}")
        for number, row in enumerate(rows, 2):
            try:
                xs.append(float(row[3]))
                ys.append(float(row[4]))
                volts.append(float(row[5]))
                names.append(row[0])
            except (IndexError, ValueError):
                raise CannotRun(f"{path} line {number}: cannot read {','.join(row)}")
    if not volts:
        raise CannotRun(f"{path} holds no node")
    volts = np.array(volts)
    drop = SUPPLY_V - volts if net == "VDD" else volts
    return np.array(xs), np.array(ys), drop, names


def currents(net, run, resistors, dbu, rho, grid, layers, taps):
    """Each grid connection's share of its limit at the raised load, and the current of each tap."""
    path = Path(run) / "ir" / f"{net}.current.csv"
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    segments = []
    worst = {}
    unjudged = []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != em.COLUMNS:
            raise CannotRun(f"{path} has the columns {header}, not {em.COLUMNS}")
        for number, row in enumerate(rows, 2):
            # One row at a time through the check's own judgement, so that the
            # maps use exactly its widths, cut counts and pin exclusions.
            results = {}
            _, missed, _ = em.judge(net, [row], resistors, dbu, rho, grid, layers, results)
            unjudged += [text.replace(" line 2:", f" line {number}:") for text in missed]
            if missed:
                continue
            x0, y0, x1, y1 = (float(row[index]) for index in (1, 2, 4, 5))
            if row[0] == row[3]:
                for tap in taps:
                    left, bottom, right, top = tap["square"]
                    inside = [left <= x <= right and bottom <= y <= top for x, y in ((x0, y0), (x1, y1))]
                    if inside[0] != inside[1]:
                        tap["amperes"] += abs(float(row[6]))
            for layer, entry in results.items():
                item = entry["worst"]
                segments.append((x0, y0, x1, y1, item[0]))
                kind = "strap" if row[0] == row[3] else "via"
                if layer not in worst or item[0] > worst[layer][0]:
                    worst[layer] = item + (kind,)
    if not segments:
        raise CannotRun(f"{path} holds no grid connection")
    return np.array(segments), worst, unjudged


# PICTURES
def colours(values, top):
    anchors = np.array(PALETTE, dtype=float)
    position = np.clip(values / top, 0, 1) * (len(anchors) - 1)
    low = np.minimum(position.astype(int), len(anchors) - 2)
    fraction = (position - low)[..., None]
    return (anchors[low] * (1 - fraction) + anchors[low + 1] * fraction).astype(np.uint8)


def nice_top(value):
    if value <= 0:
        return 1.0
    power = 10 ** math.floor(math.log10(value))
    for step in (1, 1.5, 2, 2.5, 3, 4, 5, 6, 8, 10):
        if step * power >= value:
            return step * power
    return 10 * power


class Canvas:
    def __init__(self, die):
        self.die = die
        self.scale = MAP_WIDTH / (die[2] - die[0])
        self.map_height = round((die[3] - die[1]) * self.scale)
        self.height = TOP + self.map_height + BOTTOM
        self.pixels = np.full((self.height, CANVAS_WIDTH, 3), 255, dtype=np.uint8)
        self.pixels[TOP:TOP + self.map_height, :MAP_WIDTH] = EMPTY
        self.texts = []

    def place(self, x, y):
        column = np.clip(((np.asarray(x) - self.die[0]) * self.scale).astype(int), 0, MAP_WIDTH - 1)
        row = np.clip((self.map_height - 1 - ((np.asarray(y) - self.die[1]) * self.scale)).astype(int),
                      0, self.map_height - 1)
        return row + TOP, column

    def worst(self, x, y, values):
        """The largest value in each pixel; NaN where nothing falls."""
        rows, columns = self.place(x, y)
        grid = np.full((self.height, CANVAS_WIDTH), -np.inf)
        np.maximum.at(grid, (rows, columns), values)
        grid[np.isneginf(grid)] = np.nan
        return grid

    def paint(self, grid, top, over_limit=False):
        # Cell rows and rails are finer than a pixel, so some pixel rows catch
        # no node. Each empty pixel takes the worst of its direct neighbours.
        for _ in range(2):
            padded = np.pad(grid, 1, constant_values=np.nan)
            around = np.stack([padded[1 + dy:1 + dy + grid.shape[0], 1 + dx:1 + dx + grid.shape[1]]
                               for dy, dx in ((-1, 0), (1, 0), (0, -1), (0, 1))])
            found = np.where(np.isnan(around), -np.inf, around).max(axis=0)
            grid = np.where(np.isnan(grid) & np.isfinite(found), found, grid)
        grid[:TOP] = np.nan
        grid[TOP + self.map_height:] = np.nan
        grid[:, MAP_WIDTH:] = np.nan
        filled = ~np.isnan(grid)
        shown = np.where(filled, grid, 0)
        self.pixels[filled] = colours(shown[filled], top)
        if over_limit:
            self.pixels[filled & (shown > top)] = OVER

    def box(self, box, colour, thickness=1):
        (top, left), (bottom, right) = (np.array(point) for point in
                                        (self.place(box[0], box[3]), self.place(box[2], box[1])))
        for offset in range(thickness):
            self.pixels[top + offset, left:right + 1] = colour
            self.pixels[bottom - offset, left:right + 1] = colour
            self.pixels[top:bottom + 1, left + offset] = colour
            self.pixels[top:bottom + 1, right - offset] = colour

    def marker(self, x, y, label):
        row, column = (int(value) for value in self.place(x, y))
        row = min(max(row, TOP + 4), TOP + self.map_height - 5)
        self.pixels[max(row - 4, TOP):row + 5, max(column - 4, 0):column + 5] = (0, 0, 0)
        self.pixels[max(row - 2, TOP):row + 3, max(column - 2, 0):column + 3] = (255, 255, 255)
        below = row < TOP + self.map_height / 2
        self.texts.append((column - 8, row + 16 if below else row - 8, label, 10, "white"))

    def bar(self, top, ticks, unit, over_label=None):
        height = self.map_height
        values = (np.arange(height)[::-1] + 0.5) / height * top
        self.pixels[TOP:TOP + height, BAR_LEFT:BAR_LEFT + BAR_WIDTH] = colours(values, top)[:, None, :]
        if over_label:
            self.pixels[TOP - 8:TOP - 2, BAR_LEFT:BAR_LEFT + BAR_WIDTH] = OVER
            self.texts.append((BAR_LEFT + BAR_WIDTH + 4, TOP - 1, over_label, 10))
        for tick in ticks:
            row = TOP + height - 1 - round(tick / top * (height - 1))
            self.pixels[row, BAR_LEFT + BAR_WIDTH:BAR_LEFT + BAR_WIDTH + 4] = (0, 0, 0)
            self.texts.append((BAR_LEFT + BAR_WIDTH + 6, row + 4, f"{tick:g}", 11))
        self.texts.append((BAR_LEFT, TOP + height + BOTTOM - 3, unit, 10))

    def write(self, path, title, folder):
        self.texts.append((4, 16, title, 13))
        raw = Path(folder) / (Path(path).stem + ".ppm")
        with open(raw, "wb") as stream:
            stream.write(f"P6 {CANVAS_WIDTH} {self.height} 255\n".encode())
            stream.write(self.pixels.tobytes())
        command = ["convert", str(raw), "-font", "DejaVu-Sans", "-fill", "black"]
        for x, y, text, size, *under in self.texts:
            # ImageMagick reads a percent sign in a text as an escape.
            command += ["-undercolor", under[0] if under else "none", "-pointsize", str(size),
                        "-annotate", f"+{x}+{y}", text.replace("%", "%%")]
        command += ["-colors", "64", f"PNG8:{path}"]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            raise CannotRun(f"convert could not write {path}: {result.stderr.strip()}")


def outline(canvas, shapes, taps):
    for _, box in shapes["macros"]:
        canvas.box(box, MACRO_EDGE)
    canvas.box(shapes["die"], (0, 0, 0), 2)
    for tap in taps:
        canvas.marker(tap["x"], tap["y"], tap["name"].split()[1])


def drop_map(net, drop, shapes, taps, path, folder):
    xs, ys, volts = drop[0], drop[1], drop[2] * LOAD_SCALE * 1e3
    top = nice_top(volts.max())
    canvas = Canvas(shapes["die"])
    canvas.paint(canvas.worst(xs, ys, volts), top)
    outline(canvas, shapes, taps)
    canvas.bar(top, np.linspace(0, top, 6), "mV")
    canvas.write(path, f"{net} static drop at {LOAD_SCALE} x the workload's power (mV)", folder)


def current_map(net, segments, shapes, taps, path, folder):
    canvas = Canvas(shapes["die"])

    # Points along each connection, one a pixel, so that long straps show whole.
    x0, y0, x1, y1, share = segments.T
    steps = np.maximum(1, np.ceil(np.hypot(x1 - x0, y1 - y0) * canvas.scale)).astype(int) + 1
    owner = np.repeat(np.arange(len(share)), steps)
    fraction = (np.arange(len(owner)) - np.repeat(np.cumsum(steps) - steps, steps)) / np.repeat(steps - 1, steps).clip(1)
    xs = x0[owner] + (x1 - x0)[owner] * fraction
    ys = y0[owner] + (y1 - y0)[owner] * fraction
    percent = 100 * share[owner]

    # The scale ends at the allowed share, or lower where the worst is far
    # below it, so that the straps still show their differences.
    allowed = 100 * ALLOWED_SHARE
    top = min(allowed, nice_top(percent.max()))
    canvas.paint(canvas.worst(xs, ys, percent), top, over_limit=top == allowed)
    outline(canvas, shapes, taps)
    canvas.bar(top, np.linspace(0, top, 6), "% of limit", over_label=f"over {allowed:g}" if top == allowed else None)
    canvas.write(path, f"{net} grid current at {LOAD_SCALE} x the load, share of the LEF limit", folder)


# REPORT
def paragraph(text):
    return textwrap.wrap(text, 78) + [""]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def report(path, label, run, odb, power, rails, taps, worst, layer_order):
    scaled_mw = power["power_mw"] * LOAD_SCALE
    lines = [
        f".. Generated by flow/maps.py from {run} and {odb}. Do not edit.",
        "",
        "Drop and current maps",
        "=====================",
        "",
        *paragraph(f"These figures come from the final database and the sign-off drop analysis of {label}. "
                   f"The analysis is static and feeds each rail only at its five TopMetal1 taps. "
                   f"Drops and currents are scaled by {LOAD_SCALE} from the sign-off's solution, "
                   "which is linear in the load."),
        "Load",
        "----",
        "",
    ]
    lines += table(["figure", "value"], [
        ["workload", f"{power['workload']}, mode {power['mode']}, corner {power['corner']}"],
        ["read over", power["window"]],
        ["power at the workload", f"{power['power_mw']:.1f} mW"],
        ["of which macros", f"{power['macro_power_mw']:.1f} mW"],
        ["of which clock", f"{power['clock_power_mw']:.1f} mW"],
        ["of which leakage", f"{power['leakage_power_mw']:.3f} mW"],
        [f"power at {LOAD_SCALE} times the workload", f"{scaled_mw:.1f} mW"],
    ])

    lines += ["Static drop", "-----------", ""]
    rows = []
    for net, (xs, ys, drop, names) in rails.items():
        at = int(np.argmax(drop))
        peak = drop[at] * LOAD_SCALE
        rows.append([net, f"{drop[at] * 1e3:.2f}", f"{peak * 1e3:.2f}", f"{100 * peak / SUPPLY_V:.3f}%",
                     f"{DROP_LIMIT_PCT - 100 * peak / SUPPLY_V:.3f} points "
                     f"({DROP_LIMIT_PCT / 100 * SUPPLY_V * 1e3 - peak * 1e3:.1f} mV)",
                     f"({xs[at]:.2f}, {ys[at]:.2f}) {names[at]}"])
    lines += table(["rail", "1x (mV)", f"{LOAD_SCALE}x (mV)", f"{LOAD_SCALE}x of {SUPPLY_V} V",
                    f"margin to {DROP_LIMIT_PCT:g}%", "worst pin (x, y um)"], rows)

    lines += ["Taps", "----", ""]
    rows = []
    for tap in taps:
        left, bottom, right, top = tap["box"]
        rows.append([tap["name"], f"({tap['x']:.2f}, {tap['y']:.2f})", f"{right - left:.2f} x {top - bottom:.2f}",
                     f"{tap['amperes'] * 1e3:.2f}", f"{tap['amperes'] * 1e3 * LOAD_SCALE:.2f}"])
    lines += table(["tap", "centre (x, y um)", "pin (um)", "1x (mA)", f"{LOAD_SCALE}x (mA)"], rows)
    for net in em.NETS:
        total = sum(tap["amperes"] for tap in taps if tap["net"] == net) * 1e3
        lines += paragraph(f"The {net} taps carry {total:.2f} mA together, and the workload's power over "
                           f"{SUPPLY_V} V is {power['power_mw'] / SUPPLY_V:.2f} mA.")
    lines += ["Grid current", "------------", ""]
    lines += paragraph(f"Each row is the worst connection of a layer at {LOAD_SCALE} times the load, against "
                       f"{100 * ALLOWED_SHARE:.0f}% of the technology LEF's DC limit. The LEF repeats the limits "
                       "of the SG13G2 Process Specification, section Maximum Current Densities, which "
                       "gives them per micrometre of line width and per via, for 11 years at 105 C. Vias "
                       "are judged a cut at a time.")
    rows = []
    for layer in layer_order:
        if layer not in worst:
            continue
        share, net, place, size, milliamperes, load, limit, unit, kind = worst[layer]
        rows.append([layer, kind, net, place, size, f"{milliamperes:.2f}", f"{load:.3f} {unit}",
                     f"{100 * share:.1f}%", f"{100 * (ALLOWED_SHARE - share):.1f} points"])
    lines += table(["layer", "kind", "rail", "connection (um)", "size", f"{LOAD_SCALE}x (mA)", "density",
                    "of limit", f"margin to {100 * ALLOWED_SHARE:.0f}%"], rows)

    lines += ["Maps", "----", ""]
    for stem in ("ir_VDD", "ir_VSS", "em_VDD", "em_VSS"):
        lines += [f".. image:: {stem}.png", "   :width: 600", ""]
    lines += paragraph("The drop maps show the worst cell or macro supply pin in each pixel, the current maps "
                       "the worst strap or via. Macro outlines are grey, and the squares mark the taps. The "
                       "dynamic drop was not analysed.")
    Path(path).write_text("\n".join(lines))


def fragment(path, label, run, odb, power, rails, taps, worst):
    lines = [f".. Generated by flow/maps.py from {run} and {odb}. Do not edit.", ""]
    lines += paragraph(f"Figures of {label}, at the workload's power of {power['power_mw']:.1f} mW "
                       f"({power['workload']}, corner {power['corner']}, read over {power['window']}) "
                       f"and at {LOAD_SCALE} times it.")
    rows = []
    for tap in taps:
        left, bottom, right, top = tap["box"]
        rows.append([tap["name"], f"({tap['x']:.2f}, {tap['y']:.2f})", f"{right - left:.2f}",
                     f"{tap['amperes'] * 1e3:.1f}", f"{tap['amperes'] * 1e3 * LOAD_SCALE:.1f}"])
    lines += table(["tap", "centre (x, y um)", "width (um)", "workload (mA)", f"{LOAD_SCALE}x (mA)"], rows)
    rows = []
    for net, (xs, ys, drop, names) in rails.items():
        at = int(np.argmax(drop))
        rows.append([net, f"{drop[at] * 1e3:.2f} mV ({100 * drop[at] / SUPPLY_V:.2f}%)",
                     f"{drop[at] * LOAD_SCALE * 1e3:.2f} mV ({100 * drop[at] * LOAD_SCALE / SUPPLY_V:.2f}%)",
                     f"({xs[at]:.0f}, {ys[at]:.0f})"])
    lines += table(["rail", "worst drop, workload", f"worst drop, {LOAD_SCALE}x", "at (x, y um)"], rows)
    share, net, place, *_ = max(worst.values())
    layer = next(name for name, item in worst.items() if item[0] == share)
    lines += paragraph(f"The worst grid connection carries {100 * share:.1f}% of the LEF's DC limit at "
                       f"{LOAD_SCALE} times the load ({layer}, {net}), against {100 * ALLOWED_SHARE:.0f}% allowed.")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines))


def main():
    default_lef = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder, holding report.json and ir/")
    parser.add_argument("odb", help="the database that sign-off analysed")
    parser.add_argument("--out", default="runs")
    parser.add_argument("--label", default=None, help="name of the run in the report")
    parser.add_argument("--fragment", default=None, help="also write the taps and drops for the integration notes")
    parser.add_argument("--config", default=str(ROOT / "signoff/sfc_common.toml"))
    parser.add_argument("--lef", default=str(default_lef))
    parser.add_argument("--openroad", default="openroad")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    label = arguments.label or f"the build {arguments.odb}"

    try:
        if not Path(arguments.odb).is_file():
            raise CannotRun(f"{arguments.odb} is missing")
        power = sign_off_figures(arguments.run, arguments.odb)
        power["window"] = window(arguments.config)
        points = sources(arguments.config)
        layers = em.read_lef(arguments.lef)
        with tempfile.TemporaryDirectory(prefix="maps-") as folder:
            shapes = geometry(arguments.openroad, arguments.odb, folder)
            dbu, rho, grids = em.solver_network(arguments.openroad, arguments.odb, folder)
            rails, taps, worst, unjudged = {}, [], {}, []
            for net in em.NETS:
                net_taps = taps_of(net, points[net], shapes["taps"][net])
                resistors = em.read_resistors(Path(folder) / f"{net}.sp")
                segments, net_worst, missed = currents(net, arguments.run, resistors, dbu, rho, grids[net],
                                                       layers, net_taps)
                del resistors
                unjudged += missed
                for layer, item in net_worst.items():
                    if layer not in worst or item[0] > worst[layer][0]:
                        worst[layer] = item
                rails[net] = drops(net, arguments.run)
                taps += net_taps
                drop_map(net, rails[net], shapes, net_taps, out / f"ir_{net}.png", folder)
                current_map(net, segments, shapes, net_taps, out / f"em_{net}.png", folder)
                print(f"maps: {net} {len(segments):,} grid connections, {len(rails[net][2]):,} supply pins")
            if unjudged:
                for text in unjudged[:10]:
                    print(f"maps: {text}")
                raise CannotRun(f"{len(unjudged):,} connections could not be judged")

            # The taps of each rail must carry the whole load between them.
            expected = power["power_mw"] / SUPPLY_V
            for net in em.NETS:
                total = 1e3 * sum(tap["amperes"] for tap in taps if tap["net"] == net)
                if abs(total - expected) > TAP_TOLERANCE * expected:
                    raise CannotRun(f"the {net} taps carry {total:.2f} mA, and the workload's power over "
                                    f"{SUPPLY_V} V is {expected:.2f} mA")
    except (CannotRun, em.CannotRun, OSError) as error:
        print(f"maps: {error}")
        return 1

    order = [layer["name"] for layer in layers]
    report(out / "maps.rst", label, arguments.run, arguments.odb, power, rails, taps, worst, order)
    print(f"maps: wrote {out}/maps.rst and the four maps")
    if arguments.fragment:
        fragment(arguments.fragment, label, arguments.run, arguments.odb, power, rails, taps, worst)
        print(f"maps: wrote {arguments.fragment}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
