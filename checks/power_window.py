#!/usr/bin/env python3

import argparse
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import ROOT, CheckError, build_dir  # noqa: E402
from mbist_fault import run_tool, verilator_bench  # noqa: E402

PROBE = ROOT / "checks/power_window.sv"
BENCH = ROOT / "tb/sfc_tb.sv"
PERIOD_NS = 8.333
TOLERANCE_NS = 0.001


def stated_window(config):
    try:
        power = tomllib.loads(Path(config).read_text())["power"]
        return float(power["from_ns"]), float(power["to_ns"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"no power window in {config}: {error!r}")


def measured_window(work, timeout):
    bench = verilator_bench(work, "sfc_tb", [BENCH, PROBE], timeout,
                            ["--x-initial", "unique", "--x-assign", "unique"])
    log = work / "run.log"
    # The register state before reset is random, and the crossings after it
    # shift the run by a cycle or two between seeds. Seed 1 is the sign-off's.
    run_tool([str(bench), "+verilator+seed+1", "+test=workload", f"+period_ns={PERIOD_NS}"], log, timeout,
             "workload run")
    text = log.read_text(errors="replace")
    if "BENCH PASS" not in text:
        raise CheckError(f"the workload run did not pass, see {log}")
    found = re.search(r"^POWER_WINDOW first_pixel_ns ([\d.]+) last_word_ns ([\d.]+)$", text, re.M)
    if not found:
        raise CheckError(f"no POWER_WINDOW line in {log}")
    return float(found[1]), float(found[2]) + PERIOD_NS


def main():
    parser = argparse.ArgumentParser(description="traffic window of the workload run against the power window")
    parser.add_argument("config", nargs="?", default=str(ROOT / "signoff/sfc_common.toml"))
    parser.add_argument("--work", default=str(build_dir() / "checks/power_window"))
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    options = parser.parse_args()
    try:
        stated = stated_window(options.config)
        measured = measured_window(Path(options.work), options.timeout)
    except CheckError as error:
        print(f"FAIL power window: {error}")
        return 1
    for name, want, got in zip(("from_ns", "to_ns"), stated, measured):
        if abs(want - got) > TOLERANCE_NS:
            print(f"FAIL power window: {name} is {want:.3f} in {options.config}, the workload run gives {got:.3f}")
            return 1
    print(f"PASS power window: first pixel at {measured[0]:.3f} ns, end of the last word's cycle at "
          f"{measured[1]:.3f} ns, as {options.config} states")
    return 0


if __name__ == "__main__":
    sys.exit(main())
