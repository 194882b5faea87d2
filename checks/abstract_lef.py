#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

# Pin sides of the specification, section Floorplan. Every other signal pin
# is on the south edge.
SIDES = {"px_": "west", "mv_": "north", "pw_": "east"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
FORBIDDEN_LAYERS = ["TopVia2", "TopMetal2"]
SHOWN = 20

# DEF orientations as (xx, xy, yx, yy) applied to a pin shape
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


class Unreadable(Exception):
    pass


def nanometres(text):
    return round(float(text) * 1000)


def read_lef(path):
    """Macro size, pins and obstructions of the one macro in an abstract."""
    tokens = re.sub(r"#.*", "", Path(path).read_text()).split()
    macros = [tokens[index + 1] for index, token in enumerate(tokens) if token == "MACRO"]
    if len(macros) != 1:
        raise Unreadable(f"{path} holds {len(macros)} macros, one expected")
    macro = {"name": macros[0], "size": None, "pins": {}, "obs": []}
    index = tokens.index("MACRO") + 2
    pin = None
    layer = None
    in_obs = False
    while index < len(tokens):
        token = tokens[index]
        if token == "SIZE":
            macro["size"] = (nanometres(tokens[index + 1]), nanometres(tokens[index + 3]))
            index += 4
        elif token == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][tokens[index + 1]] = pin
            index += 2
        elif token == "OBS":
            in_obs = True
            pin = None
            index += 1
        elif token in ("DIRECTION", "USE") and pin is not None:
            pin[token.lower()] = tokens[index + 1].rstrip(";")
            index += 2
        elif token == "LAYER":
            layer = tokens[index + 1]
            index += 2
        elif token == "RECT":
            values = tokens[index + 1:index + 5]
            if values and values[0] == "MASK":
                values = tokens[index + 3:index + 7]
                index += 2
            box = tuple(nanometres(value) for value in values)
            if in_obs:
                macro["obs"].append((layer, box))
            elif pin is not None:
                pin["shapes"].append((layer, box))
            else:
                raise Unreadable(f"RECT outside a pin or OBS in {path}")
            index += 5
        elif token in ("POLYGON", "VIA"):
            raise Unreadable(f"{token} shapes in {path} are not read by this check")
        elif token == "END" and tokens[index + 1] == macro["name"]:
            break
        elif token == "END" and in_obs:
            in_obs = False
            index += 1
        else:
            index += 1
    else:
        raise Unreadable(f"no END {macro['name']} in {path}")
    if macro["size"] is None:
        raise Unreadable(f"no SIZE in {path}")
    return macro


def read_def_pins(path):
    """Die box and placed pin shapes of a DEF, in its database units scaled to nm."""
    die = None
    scale = None
    pins = {}
    section = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = 1000 / int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise Unreadable(f"DIEAREA of {path} is not a rectangle")
                die = numbers
            elif line.startswith("PINS"):
                section = [line]
            elif section:
                section.append(line)
                if line.startswith("END PINS"):
                    break
    if die is None or scale is None or not section:
        raise Unreadable(f"{path} lacks UNITS, DIEAREA or PINS")
    die = tuple(round(value * scale) for value in die)

    for statement in " ".join(section[1:-1]).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise Unreadable(f"unread PINS statement in {path}: {statement.strip()[:80]}")
        name = words[1]
        shapes = []
        # A pin without PORT has one implicit port
        for port in re.split(r"\+ PORT\b", statement)[1:] or [statement]:
            layers = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? "
                                r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not layers or not place:
                continue
            x, y, orientation = int(place[1]), int(place[2]), place[3]
            xx, xy, yx, yy = ORIENTATIONS[orientation]
            for layer, *corners in layers:
                left, bottom, right, top = (int(value) for value in corners)
                xs = [x + xx * px + xy * py for px, py in ((left, bottom), (right, top))]
                ys = [y + yx * px + yy * py for px, py in ((left, bottom), (right, top))]
                box = (min(xs), min(ys), max(xs), max(ys))
                shapes.append((layer, tuple(round(value * scale) for value in box)))
        if not shapes:
            raise Unreadable(f"pin {name} of {path} has no placed shape")
        pins[name] = shapes
    return die, pins


def netlist_ports(path):
    ports = {}
    pattern = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    step = 1 if int(low) <= int(high) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports[f"{name}[{bit}]"] = direction
            elif line.lstrip().startswith("wire"):
                break
    return ports


def die_of_specification(path):
    text = Path(path).read_text()
    match = re.search(r"The die is ([\d.]+) um by ([\d.]+) um", text)
    if not match:
        raise Unreadable(f"no die size found in {path}")
    return nanometres(match[1]), nanometres(match[2])


def tap_centres(path):
    with open(path, "rb") as stream:
        configuration = tomllib.load(stream)
    sources = configuration.get("power", {}).get("sources", {})
    taps = {}
    for net in SUPPLIES:
        if net not in sources:
            raise Unreadable(f"no [power] sources.{net} in {path}")
        taps[net] = sorted((layer, nanometres(x), nanometres(y)) for layer, x, y in sources[net])
    return taps


def side_of(name):
    for prefix, side in SIDES.items():
        if name.startswith(prefix):
            return side
    return "south"


def touches(box, side, width, height):
    left, bottom, right, top = box
    return {"west": left == 0, "east": right == width, "south": bottom == 0, "north": top == height}[side]


def covered_area(boxes, width, height):
    """Area of the union of boxes clipped to the die."""
    xs = sorted({0, width} | {value for box in boxes for value in (box[0], box[2]) if 0 <= value <= width})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((max(box[1], 0), min(box[3], height)) for box in boxes
                       if box[0] <= left and box[2] >= right and box[3] > box[1])
        covered = 0
        reach = 0
        for bottom, top in spans:
            if top > reach:
                covered += top - max(bottom, reach)
                reach = top
        area += covered * (right - left)
    return area


def um(value):
    return f"{value / 1000:.3f}"


def shapes_text(shapes):
    text = ", ".join(f"{layer} ({um(box[0])}, {um(box[1])})-({um(box[2])}, {um(box[3])})" for layer, box in shapes[:2])
    if len(shapes) > 2:
        text += f" and {len(shapes) - 2} more"
    return text or "no shape"


def main():
    parser = argparse.ArgumentParser(description="abstract LEF against the final DEF, netlist and taps")
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("netlist")
    parser.add_argument("--config", default="signoff/sfc_common.toml")
    parser.add_argument("--spec", default="doc/spec.rst")
    options = parser.parse_args()

    try:
        macro = read_lef(options.lef)
        die, def_pins = read_def_pins(options.def_file)
        ports = netlist_ports(options.netlist)
        specified = die_of_specification(options.spec)
        taps = tap_centres(options.config)
    except (OSError, Unreadable, tomllib.TOMLDecodeError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL abstract_lef: cannot run: {error}")
        return 2
    if not ports:
        print(f"FAIL abstract_lef: cannot run: no ports in {options.netlist}")
        return 2
    misses = []
    width, height = macro["size"]

    # OUTLINE
    if die[:2] != (0, 0):
        misses.append(f"DEF die starts at ({um(die[0])}, {um(die[1])}), not at the origin")
    if (width, height) != (die[2] - die[0], die[3] - die[1]):
        misses.append(f"SIZE {um(width)} x {um(height)} um differs from the DEF die "
                      f"{um(die[2] - die[0])} x {um(die[3] - die[1])} um")
    if (width, height) != specified:
        misses.append(f"SIZE {um(width)} x {um(height)} um differs from the specification's "
                      f"{um(specified[0])} x {um(specified[1])} um")

    # SIGNAL PINS
    sides = {"west": 0, "north": 0, "east": 0, "south": 0}
    for name, direction in sorted(ports.items()):
        pin = macro["pins"].get(name)
        if pin is None:
            misses.append(f"port {name} has no PIN")
            continue
        if pin["direction"] != direction.upper():
            misses.append(f"PIN {name} is {pin['direction']}, the netlist has {direction}")
        if pin["use"] not in (None, "SIGNAL", "CLOCK"):
            misses.append(f"PIN {name} has USE {pin['use']}")
        placed = sorted(def_pins.get(name, []))
        if sorted(pin["shapes"]) != placed:
            misses.append(f"PIN {name} has {shapes_text(pin['shapes'])}, the DEF {shapes_text(placed)}")
        side = side_of(name)
        if not pin["shapes"] or not all(touches(box, side, width, height) for _, box in pin["shapes"]):
            misses.append(f"PIN {name} is not on the {side} edge")
        else:
            sides[side] += 1
    extra = sorted(set(macro["pins"]) - set(ports) - set(SUPPLIES))
    for name in extra:
        misses.append(f"PIN {name} is no port of the netlist")

    # SUPPLY PINS
    for net, use in SUPPLIES.items():
        pin = macro["pins"].get(net)
        if pin is None:
            misses.append(f"no PIN {net}")
            continue
        if pin["use"] != use:
            misses.append(f"PIN {net} has USE {pin['use']}, {use} expected")
        centres = sorted((layer, (box[0] + box[2]) // 2, (box[1] + box[3]) // 2) for layer, box in pin["shapes"])
        if centres != taps[net]:
            found = ", ".join(f"{layer} ({um(x)}, {um(y)})" for layer, x, y in centres)
            misses.append(f"PIN {net} shapes centred at {found or 'nothing'}, "
                          f"not at the {len(taps[net])} {SUPPLY_LAYER} taps of [power]")
        if sorted(pin["shapes"]) != sorted(def_pins.get(net, [])):
            misses.append(f"PIN {net} differs from the DEF's special pin")

    # OBSTRUCTIONS
    die_area = width * height
    for layer in BLOCKED_LAYERS:
        boxes = [box for name, box in macro["obs"] if name == layer]
        share = covered_area(boxes, width, height) / die_area
        if share < 1.0:
            misses.append(f"OBS covers {share:.1%} of the die on {layer}, all of it expected")
    for layer in FORBIDDEN_LAYERS:
        count = sum(1 for name, _ in macro["obs"] if name == layer)
        count += sum(1 for pin in macro["pins"].values() for name, _ in pin["shapes"] if name == layer)
        if count:
            misses.append(f"{count} shape{'s' if count > 1 else ''} on {layer}")

    if misses:
        for miss in misses[:SHOWN]:
            print(f"FAIL abstract_lef: {miss}")
        if len(misses) > SHOWN:
            print(f"FAIL abstract_lef: {len(misses) - SHOWN} more")
        return 1
    print(f"PASS abstract_lef: {macro['name']} {um(width)} x {um(height)} um, {len(ports)} signal pins as placed "
          f"(west {sides['west']}, north {sides['north']}, east {sides['east']}, south {sides['south']}), "
          f"VDD and VSS on {sum(len(value) for value in taps.values())} {SUPPLY_LAYER} taps, "
          f"OBS over {BLOCKED_LAYERS[0]} to {BLOCKED_LAYERS[-1]}, nothing on TopMetal2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
