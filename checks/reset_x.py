#!/usr/bin/env python3

import argparse
import re
import sys
import time
from pathlib import Path

from scan_shift import ROOT, CheckError, build_dir, kit_models, simulate

SPEC = ROOT / "doc/spec.rst"
RESETS = (("rst_px_n", "clk_px", "PX"), ("hresetn", "hclk", "BUS"), ("trst_n", "tck", "TAP"))

# The synchronised pixel reset is high from the second clk_px edge after
# rst_px_n falls and clears the logic at the edges inside that window, so the
# pixel outputs are known after the third edge. hresetn and trst_n clear
# their flops asynchronously, so those outputs are known at the first edge.
FIRST_EDGE = {"clk_px": 3, "hclk": 1, "tck": 1}

CONTROLS = {
    "px_ready": "clk_px",
    "mv_ready": "clk_px",
    "pw_valid": "clk_px",
    "cfg_valid": "clk_px",
    "cfg_word": "clk_px",      # reads 0 until the first frame after a reset has ended
    "ahb_hreadyout": "hclk",
    "ahb_hresp": "hclk",
    "tdo": "tck",              # always driven, never floats
}
DATA = {"pw_data": "clk_px", "pw_plane": "clk_px", "pw_line": "clk_px", "pw_word": "clk_px", "ahb_hrdata": "hclk"}


def spec_figures():
    try:
        text = SPEC.read_text()
    except OSError as error:
        raise CheckError(f"cannot read the specification: {error}")
    figures = {}
    for reset, clock, prefix in RESETS:
        period = re.search(rf"^{clock}\s+([\d.]+) ns", text, re.M)
        bullet = re.search(rf"^- ``{reset}``(.*?)(?=^- |^\S)", text, re.M | re.S)
        length = bullet and re.search(r"Minimum length:\s+(\d+)\s+``(\w+)``\s+cycles", bullet[1])
        if not period or not length or length[2] != clock:
            raise CheckError(f"the specification gives no period of {clock} or no minimum length of {reset}")
        figures[f"{prefix}_PERIOD"] = float(period[1])
        figures[f"{prefix}_RESET_CYCLES"] = int(length[1])
    return figures


def read_log(path):
    samples = {clock: [] for clock in FIRST_EDGE}
    releases = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "release" and len(fields) == 3:
            releases[fields[1]] = int(fields[2])
        elif fields[0] in samples and len(fields) > 3:
            values = dict(field.split("=", 1) for field in fields[3:])
            samples[fields[0]].append((int(fields[1]), int(fields[2]), values))
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line[:80]}")
    return samples, releases


def check(netlist, work, figures, run_cycles, timeout):
    work.mkdir(parents=True, exist_ok=True)
    log = work / "outputs.log"
    if log.exists():
        log.unlink()
    parameters = dict(figures, RUN_CYCLES=run_cycles)
    sources = [ROOT / "checks/reset_x_tb.sv", netlist] + kit_models(work)
    simulate(work, sources, "reset_x_tb", parameters, [f"+log={log}"], timeout)
    if not log.exists():
        raise CheckError(f"the testbench wrote no {log}")
    samples, releases = read_log(log)
    missing = [reset for reset, clock, prefix in RESETS if reset not in releases]
    if missing:
        raise CheckError(f"the run stopped before {', '.join(missing)} rose")
    after = sum(1 for edge, when, values in samples["clk_px"] if when > releases["rst_px_n"])
    if after < run_cycles:
        raise CheckError(f"the run stopped {after} clk_px cycles after rst_px_n rose, {run_cycles} expected")

    failures = []
    for name, clock in CONTROLS.items():
        checked = [sample for sample in samples[clock] if sample[0] >= FIRST_EDGE[clock]]
        unknown = [sample for sample in checked if re.search(r"[xXzZ]", sample[2][name])]
        if unknown:
            edge, when, values = unknown[0]
            failures.append(f"{name} is {values[name]} after {clock} edge {edge} ({when / 1000:.1f} ns), "
                            f"unknown in {len(unknown)} of {len(checked)} samples")

    notes = []
    for name, clock in DATA.items():
        checked = [sample for sample in samples[clock] if sample[0] >= FIRST_EDGE[clock]]
        unknown = sum(1 for sample in checked if re.search(r"[xXzZ]", sample[2][name]))
        last = len(re.findall(r"[xXzZ]", checked[-1][2][name]))
        notes.append(f"{name} unknown in {unknown} of {len(checked)} samples, {last} bits at the end")
    counts = {clock: len(samples[clock]) for clock in samples}
    return failures, notes, counts


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of the control outputs")
    parser.add_argument("netlists", nargs="*", default=[str(build_dir() / "synth/sfc.v")])
    parser.add_argument("--work", default=str(build_dir() / "checks/reset_x"))
    parser.add_argument("--run-cycles", type=int, default=400, help="clk_px cycles after rst_px_n rises")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool")
    options = parser.parse_args()

    status = 0
    for netlist in map(Path, options.netlists):
        started = time.time()
        work = Path(options.work) / f"{netlist.parent.name}_{netlist.stem}"
        try:
            if not netlist.exists():
                raise CheckError(f"no netlist {netlist}")
            figures = spec_figures()
            failures, notes, counts = check(netlist, work, figures, options.run_cycles, options.timeout)
        except CheckError as error:
            print(f"FAIL reset X {netlist}: {error}")
            status = 1
            continue
        except Exception as error:
            print(f"FAIL reset X {netlist}: cannot run: {error!r}")
            status = 1
            continue

        for note in notes:
            print(f"data {netlist}: {note}")
        for failure in failures:
            print(f"FAIL reset X {netlist}: {failure}")
        elapsed = time.time() - started
        if failures:
            status = 1
            continue
        lengths = ", ".join(f"{reset} {figures[prefix + '_RESET_CYCLES']} {clock} cycles"
                            for reset, clock, prefix in RESETS)
        print(f"PASS reset X {netlist}: {len(CONTROLS)} control outputs known in every sample from clk_px edge "
              f"{FIRST_EDGE['clk_px']} and the first hclk and tck edges ({counts['clk_px']}, {counts['hclk']} and "
              f"{counts['tck']} samples), resets together at the minimum length ({lengths}), "
              f"{options.run_cycles} clk_px cycles after release, {elapsed:.0f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
