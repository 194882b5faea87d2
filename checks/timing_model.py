#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys
import textwrap
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# Largest difference in worst slack, in ns, between the timing model in a top
# netlist and the routed block at the same port. A model that shows more slack
# than the block hides misses from the chip, so 50 ps is allowed that way, a
# fifth of the smallest setup uncertainty. A model that shows less costs the
# chip margin only, and 100 ps is allowed that way: the model lumps the port
# wire at its driver, which alone makes the outputs about 50 ps slower at slow.
OPTIMISTIC_NS = 0.05
PESSIMISTIC_NS = 0.10
CORNERS = ["slow", "fast"]
OPENROAD = os.environ.get("OPENROAD", "openroad -no_init -exit").split()
STA = ["sta", "-no_init", "-no_splash", "-exit"]


def fail(message):
    print(f"FAIL timing_model: {message}")


def netlist_ports(netlist):
    ports = []
    pattern = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;")
    with open(netlist) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                direction, high, low, name = match.groups()
                ports.append((direction, name, None if high is None else (int(high), int(low))))
            elif line.lstrip().startswith("wire"):
                break
    return ports


def write_top(ports, path):
    lines = ["module sfc_top (" + ", ".join(name for _, name, _ in ports) + ");"]
    for direction, name, bits in ports:
        width = "" if bits is None else f"[{bits[0]}:{bits[1]}] "
        lines.append(f"  {direction} {width}{name};")
    connections = ",\n    ".join(f".{name}({name})" for _, name, _ in ports)
    lines.append(f"  sfc u_sfc (\n    {connections});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def run_session(environment, log):
    # The model is linked without a technology, which OpenROAD refuses.
    command = OPENROAD if environment["SIDE"] == "block" else STA
    environment = dict(os.environ, **environment)
    with open(log, "w") as stream:
        result = subprocess.run(command + ["checks/timing_model.tcl"], env=environment,
                                stdout=stream, stderr=subprocess.STDOUT)
    return result.returncode


def read_table(path):
    table = {"slacks": {}, "derated": {}, "arrivals": {}, "bounded": set(), "outputs": {}}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields[0] in ("port", "derated") and len(fields) == 4:
            key = "slacks" if fields[0] == "port" else "derated"
            table[key][fields[1]] = tuple(math.inf if value == "INF" else float(value) for value in fields[2:])
        elif fields[0] == "arrival" and len(fields) == 5:
            table["arrivals"][tuple(fields[1:4])] = float(fields[4])
        elif fields[0] == "bounded" and len(fields) == 2:
            table["bounded"].add(fields[1])
        elif fields[0] == "output" and len(fields) == 4:
            table["outputs"][fields[1]] = (fields[2], float(fields[3]))
        elif fields[0] != "reference":
            raise ValueError(f"unreadable line in {path}: {line}")
    return table


def group_of(port):
    return re.sub(r"\[\d+\]$", "[*]", port)


def late_table_cause(port, block, model):
    """Why an output's hold is optimistic, when the early model's clock-to-output is too late."""
    ours, theirs = block["outputs"].get(port), model["outputs"].get(port)
    if ours is None or theirs is None or theirs[1] - ours[1] <= OPTIMISTIC_NS:
        return ""
    return (f"; the early model's clock-to-output is {theirs[1]:.3f} ns after {theirs[0]} where the block's "
            f"earliest is {ours[1]:.3f} ns")


def compare(corner, block, model, skipped):
    """Rows per port group, the misses of single ports and every difference."""
    misses = []
    deltas = []
    groups = {}
    block_slacks, model_slacks = block["slacks"], model["slacks"]
    for port in sorted((set(block_slacks) | set(model_slacks)) - skipped):
        if port not in block_slacks or port not in model_slacks:
            misses.append(f"{corner}: port {port} only in the {'block' if port in block_slacks else 'model'}")
            continue
        row = groups.setdefault(group_of(port), {"bits": 0, "block": [math.inf, math.inf],
                                                 "model": [math.inf, math.inf], "delta": [0.0, 0.0]})
        row["bits"] += 1
        for index, check in enumerate(["setup", "hold"]):
            ours, theirs = block_slacks[port][index], model_slacks[port][index]
            row["block"][index] = min(row["block"][index], ours)
            row["model"][index] = min(row["model"][index], theirs)
            if math.isinf(ours) and math.isinf(theirs):
                continue
            if math.isinf(ours) or math.isinf(theirs):
                where = "model" if math.isinf(ours) else "block"
                misses.append(f"{corner}: {port} {check} is timed only in the {where}")
                row["delta"][index] = math.inf
                continue
            delta = theirs - ours
            deltas.append(delta)
            if abs(delta) > abs(row["delta"][index]):
                row["delta"][index] = delta
            if delta > OPTIMISTIC_NS or -delta > PESSIMISTIC_NS:
                cause = late_table_cause(port, block, model) if check == "hold" and delta > 0 else ""
                misses.append(f"{corner}: {port} {check} slack {theirs:.3f} ns in the model, "
                              f"{ours:.3f} ns in the block ({delta:+.3f} ns){cause}")
    return groups, misses, deltas


def number(value):
    return "-" if math.isinf(value) else f"{value:.3f}"


def print_table(corner, groups):
    print(f"{corner}: worst slack (ns) by port group, model minus block")
    print(f"  {'ports':24} {'bits':>4} {'setup':>8} {'model':>8} {'diff':>7} {'hold':>8} {'model':>8} {'diff':>7}")
    for name, row in sorted(groups.items()):
        print(f"  {name:24} {row['bits']:4d} {number(row['block'][0]):>8} {number(row['model'][0]):>8} "
              f"{number(row['delta'][0]):>7} {number(row['block'][1]):>8} {number(row['model'][1]):>8} "
              f"{number(row['delta'][1]):>7}")


def output_rows(block, model):
    """Earliest clock-to-output by output group: clock, bits, block and model."""
    rows = {}
    for port, (clock, delay) in block["outputs"].items():
        row = rows.setdefault(group_of(port), [clock, 0, math.inf, math.inf])
        if row[0] != clock:
            raise ValueError(f"{group_of(port)} is launched by {row[0]} and {clock}")
        row[1] += 1
        row[2] = min(row[2], delay)
        if port in model["outputs"]:
            row[3] = min(row[3], model["outputs"][port][1])
    return sorted(rows.items())


def print_outputs(corner, rows):
    print(f"{corner}: earliest clock-to-output (ns) by output group, from the clock pin's edge")
    print(f"  {'outputs':24} {'clock':7} {'bits':>4} {'block':>8} {'model':>8}")
    for name, (clock, bits, ours, theirs) in rows:
        print(f"  {name:24} {clock:7} {bits:4d} {ours:8.3f} {number(theirs):>8}")


def write_fragment(path, final, label, rows):
    header = ["outputs", "clock", "bits", "earliest (ns)", "early model (ns)"]
    cells = [[f"``{name}``", clock, str(bits), f"{ours:.3f}", number(theirs)]
             for name, (clock, bits, ours, theirs) in rows]
    caption = (f"Earliest clock-to-output at the fast corner in {label}, from the launching edge at the "
               "clock pin to the output pin, with the 5% early derate and 10 fF on the pin, and the same "
               "delay in the fast models, the early one serving the earliest paths. The figure of a bus is "
               "that of its earliest bit.")
    write_table(path, final, "sfc.odb, sfc.spef, sfc_fast.lib and sfc_fast_early.lib", caption, header, cells)


def derate_losses(blocks):
    """Slack that the block's derates take from each input: without minus with, setup and hold by corner."""
    losses = {}
    for corner in CORNERS:
        block = blocks[corner]
        for port, derated in block["derated"].items():
            if port not in block["slacks"]:
                raise ValueError(f"{corner}: input {port} has no slack without derates")
            row = losses.setdefault(port, {})
            row[corner] = tuple(math.inf if math.isinf(plain) or math.isinf(with_derates) else plain - with_derates
                                for plain, with_derates in zip(block["slacks"][port], derated))
    return losses


def derate_columns(row):
    return [row.get(corner, (math.inf, math.inf))[index] for corner in CORNERS for index in range(2)]


def port_order(port):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", port)]


def print_derate_losses(losses):
    print("slack taken by the block's derates (ns), without minus with, by input")
    print(f"  {'input':24} " + " ".join(f"{corner + ' ' + check:>11}" for corner in CORNERS
                                        for check in ["setup", "hold"]))
    for port in sorted(losses, key=port_order):
        print(f"  {port:24} " + " ".join(f"{number(value):>11}" for value in derate_columns(losses[port])))


def largest(values):
    finite = [value for value in values if not math.isinf(value)]
    return max(finite) if finite else math.inf


def derate_rows(losses):
    """Largest loss by input group, timed inputs only, and the largest of all."""
    groups = {}
    for port, row in losses.items():
        values = derate_columns(row)
        if not all(map(math.isinf, values)):
            groups.setdefault(group_of(port), []).append(values)
    rows = {name: [len(members)] + [largest(column) for column in zip(*members)]
            for name, members in groups.items()}
    worst = [largest(row[index] for row in rows.values()) for index in range(1, 5)]
    return sorted(rows.items()), worst


def write_table(path, final, sources, caption, header, cells):
    widths = [max(len(row[column]) for row in cells + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    text = [f".. Generated by checks/timing_model.py from {final}/{sources}. Do not edit.", ""]
    text += textwrap.wrap(caption, 78) + ["", rule, line(header), rule]
    text += [line(row) for row in cells] + [rule]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(text) + "\n")


def write_derate_fragment(path, final, label, rows, worst):
    header = ["inputs", "bits", "slow setup", "slow hold", "fast setup", "fast hold"]
    cells = [[f"``{name}``", str(row[0])] + [number(value) for value in row[1:]] for name, row in rows]
    cells.append(["every input", str(sum(row[0] for _, row in rows))] + [number(value) for value in worst])
    caption = (f"Slack in ns that the block's derates take from each input in {label}, "
               "the block's own worst slack at the port without derates less that with them. The figure of a "
               "bus is that of its worst bit. Inputs with no timed path are left out.")
    write_table(path, final, "sfc.odb and sfc.spef", caption, header, cells)


def main():
    parser = argparse.ArgumentParser(description="timing model against the routed block, port by port")
    parser.add_argument("final", help="folder with sfc.odb, sfc.spef, sfc.v and sfc_CORNER.lib")
    parser.add_argument("--models", help="folder of the sfc_CORNER.lib models (default: FINAL)")
    parser.add_argument("--work", help="work folder (default: $BUILD/checks/timing_model)")
    parser.add_argument("--fragment", help="write the table of earliest clock-to-output at fast here")
    parser.add_argument("--derate-fragment", help="write the table of the derates' loss at each input here")
    parser.add_argument("--label", default=None, help="run named in the fragment (default: FINAL)")
    options = parser.parse_args()
    final = Path(options.final)
    models = Path(options.models or final)
    work = Path(options.work or Path(os.environ.get("BUILD", "build/sfc")) / "checks" / "timing_model")
    work.mkdir(parents=True, exist_ok=True)

    needed = [final / "sfc.odb", final / "sfc.spef", final / "sfc.v"]
    needed += [models / f"sfc_{corner}{kind}.lib" for corner in CORNERS for kind in ("", "_early")]
    missing = [str(path) for path in needed if not path.exists()]
    if missing:
        fail(f"missing {', '.join(missing)}")
        return 2
    ports = netlist_ports(final / "sfc.v")
    if not ports:
        fail(f"no ports found in {final / 'sfc.v'}")
        return 2
    top = work / "top.v"
    write_top(ports, top)

    # BLOCK SESSIONS, ONE CORNER EACH
    def block_session(corner):
        environment = {"SIDE": "block", "CORNER": corner, "OUT": str(work / f"block_{corner}.txt"),
                       "DB": str(final / "sfc.odb"), "SPEF": str(final / "sfc.spef")}
        return run_session(environment, work / f"block_{corner}.log")

    with ThreadPoolExecutor(max_workers=2) as pool:
        codes = list(pool.map(block_session, CORNERS))
    for corner, code in zip(CORNERS, codes):
        if code:
            fail(f"block session at {corner} exited with {code}, see {work / f'block_{corner}.log'}")
            return 2

    # MODEL SESSIONS
    blocks = {}
    models_read = {}
    for corner in CORNERS:
        environment = {"SIDE": "model", "CORNER": corner, "OUT": str(work / f"model_{corner}.txt"),
                       "LIB": str(models / f"sfc_{corner}.lib"),
                       "LIB_EARLY": str(models / f"sfc_{corner}_early.lib"), "TOP": str(top),
                       "ARRIVALS": str(work / f"block_{corner}.txt")}
        code = run_session(environment, work / f"model_{corner}.log")
        if code:
            fail(f"model session at {corner} exited with {code}, see {work / f'model_{corner}.log'}")
            return 2
        try:
            blocks[corner] = read_table(work / f"block_{corner}.txt")
            models_read[corner] = read_table(work / f"model_{corner}.txt")
        except (OSError, ValueError) as error:
            fail(str(error))
            return 2
        if len(blocks[corner]["arrivals"]) != 12:
            fail(f"{corner}: {len(blocks[corner]['arrivals'])} reference arrivals, 12 expected")
            return 2
        if not blocks[corner]["outputs"]:
            fail(f"{corner}: no output of the block has a clock-to-output path")
            return 2
        if not blocks[corner]["derated"]:
            fail(f"{corner}: no input slack with derates from the block")
            return 2

    # PORTS UNDER A DELAY BOUND
    # A set_max_delay bound without clock latency becomes an ordinary setup
    # check in a Liberty model, so such ports cannot be compared.
    skipped = set().union(*(blocks[corner]["bounded"] for corner in CORNERS))
    for port in sorted(skipped):
        print(f"not compared: {port}, bounded by set_max_delay in the block's constraints, "
              "which a Liberty model cannot carry")

    # COMPARISON
    errors = 0
    worst = [0.0, 0.0]
    counted = 0
    for corner in CORNERS:
        block, model = blocks[corner], models_read[corner]
        timed = [port for port, slacks in block["slacks"].items()
                 if port not in skipped and not all(map(math.isinf, slacks))]
        if not timed:
            fail(f"{corner}: no port of the block is timed")
            return 2

        groups, misses, deltas = compare(corner, block, model, skipped)
        print_table(corner, groups)
        for miss in misses:
            fail(miss)
        errors += len(misses)
        counted += len(timed)
        worst = [max([worst[0]] + deltas), min([worst[1]] + deltas)]

    # EARLIEST CLOCK-TO-OUTPUT
    try:
        rows = output_rows(blocks["fast"], models_read["fast"])
    except ValueError as error:
        fail(str(error))
        return 2
    print_outputs("fast", rows)
    if options.fragment:
        write_fragment(Path(options.fragment), final, options.label or str(final), rows)
        print(f"timing_model: earliest clock-to-output written to {options.fragment}")

    # DERATES AT THE INPUTS
    # The model's input checks hold no derate, so the chip takes this loss as
    # margin. It is printed only and is no part of the verdict.
    try:
        losses = derate_losses(blocks)
    except ValueError as error:
        fail(str(error))
        return 2
    print_derate_losses(losses)
    derate_groups, worst_loss = derate_rows(losses)
    print(f"worst loss to derates: setup {number(worst_loss[0])} and hold {number(worst_loss[1])} ns at slow, "
          f"setup {number(worst_loss[2])} and hold {number(worst_loss[3])} ns at fast")
    if options.derate_fragment:
        write_derate_fragment(Path(options.derate_fragment), final, options.label or str(final),
                              derate_groups, worst_loss)
        print(f"timing_model: derate losses written to {options.derate_fragment}")

    if errors:
        fail(f"{errors} misses beyond {OPTIMISTIC_NS} ns optimistic or {PESSIMISTIC_NS} ns pessimistic")
        return 1
    print(f"PASS timing_model: {counted} timed ports at {' and '.join(CORNERS)}, model slack from "
          f"{worst[1] * 1000:+.0f} to {worst[0] * 1000:+.0f} ps of the block's, "
          f"within +{OPTIMISTIC_NS * 1000:.0f} and -{PESSIMISTIC_NS * 1000:.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
