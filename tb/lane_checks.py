#!/usr/bin/env python3
# =============================================================================
# lane_checks.py : every bench run with the lane stage assertions
# =============================================================================

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKS  = "tb/tte_lane_checks.sv"
LANE    = "rtl/pipe/pipe_lane.v"

# Known-bad cases: a reset value of the lane's stage bits turned to ones, and
# the assertion that must then fail
BAD_CASES = {
    "long":  ("stage_long  <= {(RESULT_LATENCY-1){1'b0}};", "lane_long_implies_valid"),
    "valid": ("stage_valid <= {(RESULT_LATENCY-1){1'b0}};", "lane_stages_empty_at_release"),
}


def sources(design, lane_file):
    files = []
    for pattern in design["files"]:
        files += sorted(glob.glob(os.path.join(PROJECT, pattern)))
    files = [lane_file if f.endswith(LANE) else f for f in files]
    files += sorted(glob.glob(os.path.join(PROJECT, "sim/cells/*.v")))
    files += sorted(glob.glob(os.path.join(PROJECT, "sim/sram/*.v")))
    files += [os.path.join(PROJECT, f) for f in design["bench"]["files"]]
    files.append(os.path.join(PROJECT, CHECKS))
    return files


def bad_copy(case, folder):
    text, _ = BAD_CASES[case]
    with open(os.path.join(PROJECT, LANE)) as source:
        lines = source.read()
    if lines.count(text) != 1:
        sys.exit(f"lane_checks: FAIL the bad case '{case}' matches {lines.count(text)} lines of {LANE}")
    path = os.path.join(folder, "pipe_lane.v")
    with open(path, "w") as copy:
        copy.write(lines.replace(text, text.replace("1'b0", "1'b1")))
    return path


def build(design, folder, lane_file):
    os.makedirs(folder, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "--timescale", design["bench"].get("timescale", "1ns/1ps"), "--top-module", design["bench"]["top"],
               "-o", "bench", "--Mdir", folder, "-j", "4"] + sources(design, lane_file)
    with open(os.path.join(folder, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=PROJECT, stdout=log, stderr=subprocess.STDOUT, timeout=1500)
    if result.returncode != 0:
        sys.exit(f"lane_checks: FAIL the bench did not build, see {folder}/build.log")
    return os.path.join(folder, "bench")


def run(binary, plusargs, period, seed, log_path):
    command = [binary] + shlex.split(plusargs) + ["+verilator+rand+reset+2", f"+verilator+seed+{seed}",
                                                  f"+period_ns={period}"]
    try:
        result = subprocess.run(command, cwd=PROJECT, capture_output=True, text=True, timeout=300)
        output = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired:
        output, status = "time-out after 300 s\n", -1
    with open(log_path, "w") as log:
        log.write(output)
    lines = [line for line in output.splitlines() if not line.startswith("- ")]
    passed = status == 0 and bool(lines) and lines[-1] == "BENCH PASS" and "%Error" not in output
    return passed, output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--build", default="build/lane_checks")
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--bad", choices=sorted(BAD_CASES))
    args = parser.parse_args()

    with open(os.path.join(PROJECT, args.design)) as source:
        design = json.load(source)
    period = design["clocks"][0]["period_ns"]
    if not design["bench"]["plusargs"]:
        sys.exit(f"lane_checks: FAIL {args.design} lists no bench runs")
    folder = os.path.join(PROJECT, args.build, args.bad or "rtl")
    os.makedirs(folder, exist_ok=True)
    lane_file = bad_copy(args.bad, folder) if args.bad else os.path.join(PROJECT, LANE)
    binary = build(design, folder, lane_file)

    # A bad case needs one run, which must fail on its own assertion
    if args.bad:
        plusargs = design["bench"]["plusargs"][0]
        passed, output = run(binary, plusargs, period, args.seed, os.path.join(folder, "run.log"))
        assertion = BAD_CASES[args.bad][1]
        if passed:
            print(f"lane_checks: FAIL the bad case '{args.bad}' passed")
            return 1
        if assertion not in output:
            print(f"lane_checks: FAIL the bad case '{args.bad}' failed without {assertion}")
            return 1
        print(f"lane_checks: pass the bad case '{args.bad}' fails on {assertion}")
        return 0

    failures = 0
    for index, plusargs in enumerate(design["bench"]["plusargs"]):
        name = re.sub(r"[^A-Za-z0-9_=,.-]", "", plusargs.split()[0].lstrip("+"))
        passed, output = run(binary, plusargs, period, args.seed + index,
                             os.path.join(folder, f"{index:02d}_{name}.log"))
        if passed:
            print(f"lane_checks: pass {plusargs.split()[0]}")
        else:
            failures += 1
            errors = [line for line in output.splitlines() if "%Error" in line or line.startswith("ERROR")]
            print(f"lane_checks: FAIL {plusargs.split()[0]}: {errors[0] if errors else 'no BENCH PASS'}")
    print(f"lane_checks: {len(design['bench']['plusargs']) - failures} of {len(design['bench']['plusargs'])} runs pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
