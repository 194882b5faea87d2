#!/usr/bin/env python3

import argparse
import ctypes
import json
import os
import re
import signal
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from mbist_fault import GATE_CELL, run_tool, verilator_bench  # noqa: E402
from scan_shift import PDK_ROOT, ROOT, SRAM_MODELS, SRAMS, CheckError, build_dir, read_netlist  # noqa: E402

CONFIGS = ("signoff/sfc.toml", "signoff/sfc_common.toml")
SKIPPED = {"sfc_fault_tb": "checks/mbist_fault.py runs it on the netlist"}

# Own benches, which reach inside the design. A define is given as its RTL
# path, the flop of the netlist that stands for it there, and what of that
# flop: its Q net, or IQ, the state register of the cell models below.
OWN_BENCHES = [
    {"top": "sfc_status_tb",
     "files": ["tb/sfc_status_tb.sv"],
     "inc": ["tb"],
     "plusargs": [""],
     "defines": {"STATUS_BUSY": ("dut.u_tap.busy_sync", "u_tap.u_status_sync.q[0]", "Q"),
                 "STATUS_DONE": ("dut.u_tap.done_sync", "u_tap.u_status_sync.q[1]", "Q"),
                 "STATUS_BUSY_FLOP": ("dut.u_tap.u_status_sync.q[0]", "u_tap.u_status_sync.q[0]", "IQ"),
                 "STATUS_DONE_FLOP": ("dut.u_tap.u_status_sync.q[1]", "u_tap.u_status_sync.q[1]", "IQ")}},
]

# The cells come from the kit's Liberty functions, because Verilator has no
# UDPs for the kit's Verilog models and Icarus cannot read the benches. The
# gating cells have no function there and take the latch model of the RTL
# build.
CELL_LIBERTY = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
FAILURE = re.compile(r"BENCH FAIL|%Error|%Fatal|\$error|[Aa]ssertion failed|^ERROR\b|Segmentation fault")
SIMULATOR_LINE = re.compile(r"^- (\S+:\d+: Verilog \$finish|S i m u l a t i o n|Verilator:)")
PR_SET_CHILD_SUBREAPER = 36


# BENCH LIST
def extra_benches():
    benches = []
    for name in CONFIGS:
        try:
            config = tomllib.loads((ROOT / name).read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise CheckError(f"cannot read {name}: {error}")
        benches += config.get("extra_bench", [])

    kept = []
    for bench in benches:
        if bench["top"] in SKIPPED:
            print(f"NOTE {bench['top']} skipped: {SKIPPED[bench['top']]}")
        elif bench["top"] not in {other["top"] for other in kept}:
            kept.append(bench)
    return kept + OWN_BENCHES


def period_plusarg():
    try:
        design = json.loads((ROOT / "design.json").read_text())
        return f"+period_ns={design['clocks'][0]['period_ns']}"
    except (OSError, ValueError, KeyError, IndexError) as error:
        raise CheckError(f"no first clock period in design.json: {error}")


# NETLIST NAMES
def identifier(name, text):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) and f"\\{name} " not in text:
        return name
    return f"\\{name} "


def netlist_defines(bench, netlist):
    cells = read_netlist(netlist)[0]
    text = Path(netlist).read_text()
    defines = {}
    for macro, (rtl, flop, part) in bench.get("defines", {}).items():
        found = [(name, pins) for name, (master, pins) in cells.items()
                 if flop in name and re.match(r"sg13g2_s?df", master)]
        if len(found) != 1:
            raise CheckError(f"{macro}: {len(found)} flops named like {flop} in {netlist}")
        name, pins = found[0]
        if part == "IQ":
            defines[macro] = "dut." + identifier(name, text) + ".IQ"
        elif pins.get("Q"):
            defines[macro] = "dut." + identifier(pins["Q"], text)
        else:
            raise CheckError(f"{macro}: flop {name} has no Q net")
    return defines


# BUILDS
# A build that times out leaves the C++ compiler running, because run_tool
# ends only the verilator script. The check therefore adopts orphaned
# processes and ends all of its own after a failed build, when no run is
# under way.
def adopt_orphans():
    ctypes.CDLL(None, use_errno=True).prctl(PR_SET_CHILD_SUBREAPER, 1, 0, 0, 0)


def end_descendants():
    children = {}
    for stat in Path("/proc").glob("[0-9]*/stat"):
        try:
            parent = int(stat.read_text().rsplit(")", 1)[1].split()[1])
        except (OSError, IndexError, ValueError):
            continue
        children.setdefault(parent, []).append(int(stat.parent.name))
    pending = list(children.get(os.getpid(), []))
    while pending:
        process = pending.pop()
        pending += children.get(process, [])
        try:
            os.kill(process, signal.SIGKILL)
        except ProcessLookupError:
            pass


def cell_models(work, timeout):
    work.mkdir(parents=True, exist_ok=True)
    cells = work / "sg13g2_stdcell_liberty.v"
    run_tool(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {cells}"],
             work / "cells.log", timeout, "Yosys cell models")
    gate = work / "sg13g2_slgcp_1.sv"
    gate.write_text(GATE_CELL)
    memories = [SRAM_MODELS / f"{name}.v" for name in ("RM_IHPSG13_1P_core_behavioral_bm_bist", *SRAMS)]
    return [gate, cells] + memories


def build_rtl(work, bench, timeout):
    options = [f"-I{ROOT / folder}" for folder in bench.get("inc", [])]
    options += [f"-D{macro}={rtl}" for macro, (rtl, flop, part) in bench.get("defines", {}).items()]
    return verilator_bench(work, bench["top"], [ROOT / name for name in bench["files"]], timeout, options)


def build_netlist(work, bench, netlist, models, timeout):
    work.mkdir(parents=True, exist_ok=True)
    sources = models + [Path(netlist)] + [ROOT / name for name in bench["files"]]
    missing = [source for source in sources if not source.exists()]
    if missing:
        raise CheckError(f"missing source {missing[0]}")
    defines = netlist_defines(bench, netlist) if bench.get("defines") else {}

    # Options of the RTL build
    command = ["verilator", "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps", "--top-module", bench["top"],
               "--Mdir", str(work / "obj"), "-o", "bench", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL"]
    command += [f"-I{ROOT / folder}" for folder in bench.get("inc", [])]
    command += [f"-D{macro}={value}" for macro, value in defines.items()]
    run_tool(command + [str(source) for source in sources], work / "build.log", timeout, "Verilator build")
    for macro, value in defines.items():
        print(f"NOTE {bench['top']} netlist: {macro} is {value.strip()}")
    return work / "obj/bench"


# RUNS
def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split()) or "default"


def run_bench(binary, work, plusargs, period, timeout):
    log = work / f"{run_name(plusargs)}.log"
    started = time.time()
    try:
        run_tool([str(binary), *plusargs.split(), period], log, timeout, run_name(plusargs))
        lines = log.read_text(errors="replace").splitlines()
    except CheckError as error:
        return str(error), time.time() - started
    seconds = time.time() - started

    failures = [line.strip() for line in lines if FAILURE.search(line)]
    printed = [line.strip() for line in lines if line.strip() and not SIMULATOR_LINE.match(line)]
    if failures:
        return f"{failures[0][:160]} ({len(failures)} failure lines, see {log})", seconds
    if not printed or printed[-1] != "BENCH PASS":
        last = printed[-1][:160] if printed else "nothing"
        return f"last line is {last}, not BENCH PASS, see {log}", seconds
    return None, seconds


def main():
    parser = argparse.ArgumentParser(description="extra benches on the RTL and a netlist")
    parser.add_argument("netlist", nargs="?", default=str(build_dir() / "final/sfc.v"))
    parser.add_argument("--work", default=str(build_dir() / "checks/extra_benches"))
    parser.add_argument("--rtl-only", action="store_true")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    options = parser.parse_args()
    started = time.time()
    work = Path(options.work).resolve()
    netlist = Path(options.netlist).resolve()
    views = ["rtl"] if options.rtl_only else ["rtl", "netlist"]
    adopt_orphans()

    try:
        benches = extra_benches()
        period = period_plusarg()
        if not options.rtl_only:
            if not netlist.is_file():
                raise CheckError(f"missing netlist {netlist}")
            models = cell_models(work / "cells", options.timeout)
    except CheckError as error:
        print(f"FAIL extra benches: {error}")
        return 1
    except Exception as error:
        print(f"FAIL extra benches: cannot run: {error!r}")
        return 1

    # Builds one at a time, each with four compile jobs
    builds = {}
    for bench in benches:
        for view in views:
            folder = work / view / bench["top"]
            begun = time.time()
            try:
                if view == "rtl":
                    binary = build_rtl(folder, bench, options.timeout)
                else:
                    binary = build_netlist(folder, bench, netlist, models, options.timeout)
                builds[bench["top"], view] = (binary, None, time.time() - begun)
            except CheckError as error:
                builds[bench["top"], view] = (None, str(error), time.time() - begun)
                end_descendants()
            except Exception as error:
                builds[bench["top"], view] = (None, f"cannot build: {error!r}", time.time() - begun)
                end_descendants()

    jobs = [(bench["top"], view, plusargs) for bench in benches for view in views for plusargs in bench["plusargs"]
            if builds[bench["top"], view][0]]

    def run(job):
        top, view, plusargs = job
        return run_bench(builds[top, view][0], work / view / top, plusargs, period, options.timeout)

    with ThreadPoolExecutor(max_workers=max(1, min(options.jobs, 4))) as pool:
        outcomes = dict(zip(jobs, pool.map(run, jobs)))

    # VERDICT
    failed = 0
    total = 0
    for bench in benches:
        top = bench["top"]
        for view in views:
            binary, problem, build_seconds = builds[top, view]
            count = len(bench["plusargs"])
            total += count
            if problem:
                failed += count
                print(f"FAIL {top} {view}: build failed ({problem}), {count} runs not run, {build_seconds:.0f} s")
                continue
            misses = 0
            run_seconds = 0.0
            for plusargs in bench["plusargs"]:
                miss, seconds = outcomes[top, view, plusargs]
                run_seconds += seconds
                if miss:
                    misses += 1
                    print(f"FAIL {top} {view} {run_name(plusargs)}: {miss}, {seconds:.0f} s")
            failed += misses
            verdict = f"FAIL {top} {view}: {misses} of {count} runs failed" if misses else \
                f"PASS {top} {view}: {count} of {count} runs passed"
            print(f"{verdict}, build {build_seconds:.0f} s, runs {run_seconds:.0f} s")

    elapsed = time.time() - started
    names = ", ".join(bench["top"] for bench in benches)
    if failed:
        print(f"FAIL extra benches: {failed} of {total} runs failed or not run, {elapsed:.0f} s")
        return 1
    where = "on the RTL only" if options.rtl_only else f"each on the RTL and on {options.netlist}"
    print(f"PASS extra benches: {names}, {total // len(views)} runs {where}, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
