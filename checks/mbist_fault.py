#!/usr/bin/env python3

import argparse
import json
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import ROOT, SRAM_MODELS, SRAMS, CheckError, build_dir, kit_models  # noqa: E402

BENCH = ROOT / "tb/sfc_fault_tb.sv"
INJECTOR = ROOT / "tb/sfc_fault_injector.sv"
TOP = "sfc_fault_tb"
PERIOD_NS = 8.333
MACROS = ("TABLE_R", "TABLE_G", "TABLE_B", "ERRORS", "LINE0", "LINE1", "LINE2", "LINE3",
          "PLANE0", "PLANE1", "PLANE2", "PLANE3", "VECTORS0", "VECTORS1")

# Fail bits each case must set, bit i for fail[i] of MBIST_STATUS
CASES = {
    "none": 0,
    "narrow_dout0": 1 << 12,
    "narrow_dout1": 1 << 13,
    "wide_dout0": 1 << 1,
    "wide_dout1": 1 << 11,
    "narrow_cell0": 1 << 12,
    "wide_cell0": 1 << 6,
    "pair": (1 << 3) | (1 << 13),
}

# The kit's gating cell is built on a UDP latch, which Verilator cannot read
GATE_CELL = """module sg13g2_slgcp_1 (output wire GCLK, input wire GATE, input wire CLK, input wire SCE);
  logic enabled;
  always_latch if (!CLK) enabled = GATE | SCE;
  assign GCLK = CLK & enabled;
endmodule
"""

# Icarus has no bind, so the netlist build reads copies of the macro models
# with the injector placed before endmodule
INJECTORS = {"RM_IHPSG13_1P_256x16_c2_bm_bist": "sfc_fault_narrow",
             "RM_IHPSG13_1P_512x64_c2_bm_bist": "sfc_fault_wide"}


def macro_names(mask):
    names = [MACROS[bit] for bit in range(len(MACROS)) if mask >> bit & 1]
    return ", ".join(names) if names else "none"


def run_tool(command, log, timeout, what):
    with open(log, "w") as output:
        try:
            done = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{what} timed out after {timeout} s, see {log}")
        except OSError as error:
            raise CheckError(f"cannot run {command[0]}: {error}")
    if done.returncode != 0:
        lines = log.read_text(errors="replace").splitlines()
        errors = [line for line in lines if re.search(r"%Error|error|sorry", line)]
        raise CheckError(f"{what} failed ({errors[0].strip() if errors else 'exit ' + str(done.returncode)}), "
                         f"see {log}")


# BUILDS
def verilator_bench(work, top, benches, timeout, options=()):
    """The RTL of design.json with the kit's macro models and the given bench files, built by Verilator."""
    work.mkdir(parents=True, exist_ok=True)
    try:
        design = json.loads((ROOT / "design.json").read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read design.json: {error}")
    cell = work / "sg13g2_slgcp_1.sv"
    cell.write_text(GATE_CELL)
    models = [SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    models += [SRAM_MODELS / f"{name}.v" for name in SRAMS]
    sources = [cell] + models + [ROOT / name for name in design["files"]] + list(benches)
    for source in sources:
        if not source.exists():
            raise CheckError(f"missing source {source}")
    command = ["verilator", "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-DFUNCTIONAL", *options, "--top-module", top, f"-I{ROOT / 'tb'}", "--Mdir",
               str(work / "obj"), "-o", "bench"] + [str(source) for source in sources]
    run_tool(command, work / "build.log", timeout, "Verilator build")
    return work / "obj/bench"


def build_rtl(work, timeout):
    return [str(verilator_bench(work, TOP, [INJECTOR, BENCH], timeout))]


def injected_models(work, models):
    missing = set(INJECTORS) - {model.stem for model in models}
    if missing:
        raise CheckError(f"no kit model of {', '.join(sorted(missing))}")
    placed = []
    for model in models:
        if model.stem in INJECTORS:
            text = model.read_text()
            ends = list(re.finditer(r"^endmodule\b", text, re.M))
            if len(ends) != 1:
                raise CheckError(f"{len(ends)} endmodule lines in {model}")
            end = ends[0].start()
            model = work / model.name
            model.write_text(text[:end] + f"  {INJECTORS[model.stem]} u_fault ();\n" + text[end:])
        placed.append(model)
    return placed


def build_netlist(work, netlist, timeout):
    work.mkdir(parents=True, exist_ok=True)
    if not Path(netlist).is_file():
        raise CheckError(f"missing netlist {netlist}")
    image = work / "bench.vvp"
    models = injected_models(work, kit_models(work))
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", f"-I{ROOT / 'tb'}", "-s", TOP, "-o", str(image),
               str(INJECTOR), str(BENCH), str(netlist)] + [str(model) for model in models]
    run_tool(command, work / "build.log", timeout, "iverilog")
    return ["vvp", "-n", str(image)]


# RUNS
def run_case(view, simulator, work, case, timeout):
    log = work / f"{case}.log"
    started = time.time()
    try:
        run_tool(simulator + [f"+fault={case}", f"+period_ns={PERIOD_NS}"], log, timeout, f"{view} {case}")
        text = log.read_text(errors="replace")
    except CheckError as error:
        return False, str(error), time.time() - started
    seconds = time.time() - started

    result = re.search(r"^RESULT fault=(\S+) status=0x([0-9a-fA-F]{4}) expected=0x([0-9a-fA-F]{4}) cycles=(\d+)$",
                       text, re.M)
    verdicts = re.findall(r"^BENCH (PASS|FAIL)(.*)$", text, re.M)
    if not verdicts:
        return False, f"no BENCH line, see {log}", seconds
    if verdicts[-1][0] == "FAIL" or len(verdicts) > 1:
        return False, f"BENCH FAIL{verdicts[-1][1]}", seconds
    if not result or result[1] != case:
        return False, f"no RESULT line for {case}, see {log}", seconds
    placed = len(re.findall(r"^FAULT \S", text, re.M))
    if placed != bin(CASES[case]).count("1"):
        return False, f"{placed} faults placed, {bin(CASES[case]).count('1')} expected, see {log}", seconds
    status, bench_expected, cycles = int(result[2], 16), int(result[3], 16), int(result[4])
    fail_bits = status >> 2
    if bench_expected >> 2 != CASES[case]:
        return False, f"the bench expects 0x{bench_expected >> 2:04x}, the check 0x{CASES[case]:04x}", seconds
    if fail_bits != CASES[case] or status & 3 != 2:
        return False, f"MBIST_STATUS 0x{status:04x}, fail bits of {macro_names(CASES[case])} expected", seconds
    return True, f"MBIST_STATUS 0x{status:04x}, fail bits of {macro_names(fail_bits)}, done after {cycles} cycles", \
        seconds


def main():
    parser = argparse.ArgumentParser(description="MBIST fault injection on the RTL and a netlist")
    parser.add_argument("netlist", nargs="?", default=str(build_dir() / "final/sfc.v"))
    parser.add_argument("--work", default=str(build_dir() / "checks/mbist_fault"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool")
    options = parser.parse_args()
    started = time.time()
    work = Path(options.work).resolve()
    netlist = Path(options.netlist).resolve()

    try:
        gates = build_netlist(work / "netlist", netlist, options.timeout)
        views = [("rtl", work / "rtl", build_rtl(work / "rtl", options.timeout)),
                 ("netlist", work / "netlist", gates)]
    except CheckError as error:
        print(f"FAIL mbist_fault: {error}")
        return 1
    except Exception as error:
        print(f"FAIL mbist_fault: cannot run: {error!r}")
        return 1

    jobs = [(view, simulator, folder, case) for view, folder, simulator in views for case in CASES]
    with ThreadPoolExecutor(max_workers=max(1, min(options.jobs, 4))) as pool:
        outcomes = list(pool.map(lambda job: run_case(*job, options.timeout), jobs))

    failed = []
    for (view, simulator, folder, case), (passed, text, seconds) in zip(jobs, outcomes):
        print(f"{'PASS' if passed else 'FAIL'} {view} {case}: {text}, {seconds:.0f} s")
        if not passed:
            failed.append(f"{view} {case}")

    elapsed = time.time() - started
    if failed:
        print(f"FAIL mbist_fault: {len(failed)} of {len(jobs)} runs failed ({', '.join(failed)}), {elapsed:.0f} s")
        return 1
    print(f"PASS mbist_fault: {len(CASES)} cases on the RTL and on {netlist}, each with exactly its fail bits, "
          f"{elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
