#!/usr/bin/env python3

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_MODELS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAM_MODELS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAMS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist")

CHAIN_COUNT = 8
EXTRA_RANDOM = 64          # random bits beyond the longest chain
SEGMENTS = ("zeros", "ones", "0011", "random")
REPORT_LIMIT = 5           # mismatch lines printed for each chain
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO"}


class CheckError(Exception):
    pass


def build_dir():
    build = Path(os.environ.get("BUILD", "build/sfc"))
    return build if build.is_absolute() else ROOT / build


# KIT MODELS
# Icarus is used because Verilator has no UDPs. It rejects the kit's ifnone
# paths, so the cell models are copied into the work folder without them, and
# flop and latch outputs get 100 ps there, because with zero delay a flop
# behind clock-tree buffers takes data that changed at the same edge. The SRAM
# models are read in their FUNCTIONAL form, which has no timing checks.
def kit_models(work):
    source = CELL_MODELS / "sg13g2_stdcell.v"
    try:
        lines = source.read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the kit's cell models: {error}")
    kept = []
    skip = False
    for line in lines:
        if skip:
            skip = False
            continue
        if line.strip() == "ifnone":
            skip = True
            continue
        kept.append(re.sub(r"^(\s*)buf \((Q|Q_N),", r"\1buf #0.1 (\2,", line))
    cells = work / "sg13g2_stdcell_icarus.v"
    cells.write_text("\n".join(kept) + "\n")

    models = [cells, CELL_MODELS / "sg13g2_udp.v", SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    models += [SRAM_MODELS / f"{name}.v" for name in SRAMS]
    for model in models:
        if not model.exists():
            raise CheckError(f"missing model {model}")
    return models


def simulate(work, sources, top, parameters, plusargs, timeout):
    image = work / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", str(image)]
    command += [f"-P{top}.{name}={value}" for name, value in parameters.items()]
    command += [str(source) for source in sources]
    log = work / "simulation.log"
    with open(log, "w") as output:
        try:
            compiled = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"iverilog timed out after {timeout} s, see {log}")
        except OSError as error:
            raise CheckError(f"cannot run iverilog: {error}")
        if compiled.returncode != 0:
            errors = [line for line in log.read_text(errors="replace").splitlines() if "error" in line]
            first = errors[0] if errors else "no error line"
            raise CheckError(f"iverilog failed with {len(errors)} errors, first: {first} (see {log})")
        try:
            ran = subprocess.run(["vvp", "-n", str(image)] + plusargs, stdout=output, stderr=subprocess.STDOUT,
                                 timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"vvp timed out after {timeout} s, see {log}")
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if re.search(r"(^|: )(error|Error|ERROR)\b|Unable to|sorry:", line)]
    if ran.returncode != 0 or errors:
        raise CheckError(f"simulation failed ({errors[0] if errors else 'exit ' + str(ran.returncode)}), see {log}")
    return text


# NETLIST
# Nets are named as written, an escaped identifier without its backslash.
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|\d+)|(\S)")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, number, symbol = match.groups()
        yield escaped or name or number or symbol


def net_of(expression):
    if len(expression) == 1:
        return expression[0]
    if len(expression) == 4 and expression[1] == "[" and expression[3] == "]":
        return f"{expression[0]}[{expression[2]}]"
    return None


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read netlist: {error}")
    stream = list(tokens(text))
    if "sfc" not in stream or "module" not in stream:
        raise CheckError(f"{path} holds no module sfc")
    cells = {}
    assigns = {}
    position = stream.index("module")
    while stream[position + 1] != "sfc":
        position = stream.index("module", position + 1)
    position = stream.index(";", position) + 1

    while position < len(stream) and stream[position] != "endmodule":
        word = stream[position]
        end = stream.index(";", position)
        statement = stream[position:end]
        position = end + 1
        if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        if word == "assign":
            equal = statement.index("=")
            left, right = net_of(statement[1:equal]), net_of(statement[equal + 1:])
            if left is not None and right is not None:
                assigns[left] = right
            continue

        # Instance: master name ( .PIN(expression), ... )
        master, name = statement[0], statement[1]
        if statement[2] != "(":
            raise CheckError(f"unparsed statement at {master} {name}")
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index] == ",":
                index += 1
                continue
            if statement[index] != "." or statement[index + 2] != "(":
                raise CheckError(f"unparsed connection in {name}")
            pin = statement[index + 1]
            depth = 1
            close = index + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(statement[close], 0)
                close += 1
            pins[pin] = net_of(statement[index + 3:close - 1])
            index = close
        cells[name] = (master, pins)
    return cells, assigns


# CHAIN LIST
def read_chains(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read chain list: {error}")
    header = re.compile(r"Scan chain '(chain_(\d+))' has (\d+) cells \((\d+) bits\)$")
    chains = []
    blocks = []
    for number, line in enumerate(lines, 1):
        match = header.match(line.strip())
        if match:
            chains.append((match[1], int(match[2]), int(match[3]), int(match[4])))
        elif not line.strip():
            blocks.append([])
        elif blocks:
            blocks[-1].append(line.strip().replace("\\", ""))
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    blocks = [block for block in blocks if block]
    if len(chains) != CHAIN_COUNT or len(blocks) != CHAIN_COUNT:
        raise CheckError(f"{path}: {len(chains)} chain headers and {len(blocks)} member lists, {CHAIN_COUNT} expected")
    for (name, index, cells, bits), block in zip(chains, blocks):
        if len(block) != cells or bits != cells:
            raise CheckError(f"{path}: {name} has {cells} cells and {bits} bits in its header "
                             f"and {len(block)} cells in its list")
    if sorted(chain[1] for chain in chains) != list(range(CHAIN_COUNT)):
        raise CheckError(f"{path}: chains are not chain_0 to chain_{CHAIN_COUNT - 1}")
    return [(name, index, bits, block) for (name, index, cells, bits), block in zip(chains, blocks)]


# STRUCTURE
# Each chain is traced back from its scan_out port to its scan_in port through
# scan data pins, lockup latches, buffers, delay cells and inverters.
def drivers_of(cells):
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net is not None:
                drivers.setdefault(net, []).append((name, master, pin))
    return drivers


def trace(cells, assigns, drivers, index):
    net = f"scan_out[{index}]"
    members = []
    latches = 0
    inversions = 0
    seen = set()
    while True:
        while net in assigns:
            net = assigns[net]
        if net == f"scan_in[{index}]":
            break
        if net in seen or net not in drivers:
            problem = "loops" if net in seen else "has no driver"
            return members[::-1], latches, inversions, f"net {net} {problem}"
        seen.add(net)
        name, master, pin = drivers[net][0]
        pins = cells[name][1]
        if master.startswith("sg13g2_sdf"):
            if pin == "Q_N":
                inversions += 1
            members.append(name)
            net = pins.get("SCD")
        elif master.startswith("sg13g2_dl") and not master.startswith("sg13g2_dlygate"):
            latches += 1
            net = pins.get("D")
        elif master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
            net = pins.get("A")
        elif master.startswith("sg13g2_inv"):
            inversions += 1
            net = pins.get("A")
        else:
            return members[::-1], latches, inversions, f"passes through {master} {name}"
    return members[::-1], latches, inversions, None


def check_structure(cells, assigns, chains):
    failures = []
    drivers = drivers_of(cells)
    for net, driving in drivers.items():
        if len(driving) > 1 or net in assigns:
            count = len(driving) + (net in assigns)
            failures.append(f"net {net} has {count} drivers, {driving[0][1]} {driving[0][0]} among them")

    latches_total = 0
    inverting = {}
    for name, index, length, listed in chains:
        members, latches, inversions, problem = trace(cells, assigns, drivers, index)
        latches_total += latches
        inverting[index] = inversions % 2
        if problem:
            failures.append(f"{name}: the path back from scan_out[{index}] {problem} after {len(members)} flops")
            continue
        if len(members) != length:
            failures.append(f"{name}: the netlist has {len(members)} flops from scan_in[{index}] to "
                            f"scan_out[{index}], the chain list has {length}")
        for position, (found, expected) in enumerate(zip(members, listed)):
            if found != expected:
                failures.append(f"{name}: position {position} is {found} in the netlist and {expected} in the list")
                break

    on_chains = {member for chain in chains for member in chain[3]}
    flops = [name for name, (master, pins) in cells.items() if re.match(r"sg13g2_s?df", master)]
    missing = [name for name in flops if name not in on_chains]
    if missing:
        failures.append(f"{len(missing)} flops are on no chain, first {missing[0]}")
    return failures, latches_total, inverting, len(flops)


# STIMULUS
# Every segment is as long as the longest chain, so each pattern fills every
# chain once. The random bits after the last compared one only flush it out.
def stimulus(chains, seed):
    segment = max(length for name, index, length, block in chains)
    patterns = {}
    for name, index, length, block in chains:
        generator = random.Random(seed * 100 + index)
        zeros = [0] * segment
        ones = [1] * segment
        pairs = [(bit >> 1) & 1 for bit in range(segment)]
        noise = [generator.getrandbits(1) for bit in range(2 * segment + EXTRA_RANDOM)]
        patterns[index] = zeros + ones + pairs + noise
    return patterns, segment


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain")
    parser.add_argument("netlist", nargs="?", default=str(build_dir() / "final/sfc.v"))
    parser.add_argument("chain_list", nargs="?", default=str(build_dir() / "scan_chains.txt"))
    parser.add_argument("--work", default=str(build_dir() / "checks/scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool")
    options = parser.parse_args()
    started = time.time()
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)

    try:
        chains = read_chains(options.chain_list)
        cells, assigns = read_netlist(options.netlist)
        failures, latches, inverting, flop_count = check_structure(cells, assigns, chains)
        for failure in failures:
            print(f"FAIL structure: {failure}")

        patterns, segment = stimulus(chains, options.seed)
        cycles = len(patterns[0])
        stimulus_file = work / "stimulus.mem"
        response_file = work / "response.txt"
        with open(stimulus_file, "w") as output:
            for cycle in range(cycles):
                output.write("".join(str(patterns[index][cycle]) for index in reversed(range(CHAIN_COUNT))) + "\n")
        if response_file.exists():
            response_file.unlink()

        sources = [ROOT / "checks/scan_shift_tb.sv", Path(options.netlist)] + kit_models(work)
        simulate(work, sources, "scan_shift_tb", {"CYCLES": cycles},
                 [f"+stimulus={stimulus_file}", f"+response={response_file}"], options.timeout)
        responses = response_file.read_text().split() if response_file.exists() else []
        if len(responses) != cycles or any(len(word) != CHAIN_COUNT for word in responses):
            raise CheckError(f"{response_file} has {len(responses)} samples of {cycles}")
    except CheckError as error:
        print(f"FAIL scan shift: {error}")
        return 1
    except Exception as error:
        print(f"FAIL scan shift: cannot run: {error!r}")
        return 1

    # COMPARISON
    # Sample t shows the bit that entered L cycles before it, L being the
    # chain's length in the list. An inverting path flips every bit.
    compared = 0
    for name, index, length, block in chains:
        wrong = []
        unknown = []
        for cycle in range(length, cycles):
            got = responses[cycle][CHAIN_COUNT - 1 - index]
            entered = cycle - length
            expected = str(patterns[index][entered] ^ inverting[index])
            compared += 1
            if got not in "01":
                unknown.append((cycle, entered, expected, got))
            elif got != expected:
                wrong.append((cycle, entered, expected, got))
        for label, misses in (("unknown", unknown), ("wrong", wrong)):
            for cycle, entered, expected, got in misses[:REPORT_LIMIT]:
                pattern = SEGMENTS[min(entered // segment, len(SEGMENTS) - 1)]
                print(f"FAIL {name}: cycle {cycle}, scan_out[{index}] is {got}, expected {expected} "
                      f"(bit {entered} of scan_in[{index}], {pattern} pattern)")
            if misses:
                failures.append(name)
                print(f"FAIL {name}: {len(misses)} {label} bits of {cycles - length}, first at cycle {misses[0][0]}")

    elapsed = time.time() - started
    if failures:
        print(f"FAIL scan shift: {len(failures)} misses, {elapsed:.0f} s")
        return 1
    lengths = ", ".join(str(chain[2]) for chain in chains)
    flipped = sum(inverting.values())
    print(f"PASS scan shift: {len(chains)} chains of {lengths} flops ({flop_count} in all, {latches} lockup latches, "
          f"{flipped} inverting), {cycles} cycles of zeros, ones, 0011 and random ({segment + EXTRA_RANDOM} bits), "
          f"{compared} bits compared, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
