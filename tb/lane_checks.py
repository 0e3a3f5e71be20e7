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
CHECKS  = ["tb/tte_lane_checks.sv", "tb/tte_lookup_latency.sv", "tb/tte_buffer_checks.sv"]
LANE    = "rtl/pipe/pipe_lane.v"
PARSE   = "rtl/pipe/lane_parse.v"
RESULT  = "rtl/pipe/lane_result.v"
MERGE   = "rtl/top/tbl_merge.v"
BUFFER  = "rtl/pipe/pipe_buffer.v"

# Memory BIST holds the table, so its run sends no lookup
NO_LOOKUPS = {"+test=mbist"}

# Every run prints this line once, from the latency check's final block
LATENCY_LINE = "lookup latency: "


MERGE_RESPONSE = """    // Response register
    always @(posedge core_clk) begin
        if (!merge_rst_n)
            response_valid_q <= 2'b00;
        else
            response_valid_q <= valid_next;
    end

    always @(posedge core_clk) begin
        response_pipe_q   <= pipe_next;
        response_hit_q    <= hit_next;
        response_action_q <= action_next;
        response_error_q  <= error_next;
    end
"""

MERGE_RESPONSE_LATE = """    // Response register
    reg  [1:0]  late_valid_q  [0:1];
    reg  [3:0]  late_pipe_q   [0:1];
    reg  [1:0]  late_hit_q    [0:1];
    reg  [63:0] late_action_q [0:1];
    reg  [1:0]  late_error_q  [0:1];

    always @(posedge core_clk) begin
        if (!merge_rst_n) begin
            late_valid_q[0]  <= 2'b00;
            late_valid_q[1]  <= 2'b00;
            response_valid_q <= 2'b00;
        end else begin
            late_valid_q[0]  <= valid_next;
            late_valid_q[1]  <= late_valid_q[0];
            response_valid_q <= late_valid_q[1];
        end
    end

    always @(posedge core_clk) begin
        late_pipe_q[0]    <= pipe_next;
        late_hit_q[0]     <= hit_next;
        late_action_q[0]  <= action_next;
        late_error_q[0]   <= error_next;
        late_pipe_q[1]    <= late_pipe_q[0];
        late_hit_q[1]     <= late_hit_q[0];
        late_action_q[1]  <= late_action_q[0];
        late_error_q[1]   <= late_error_q[0];
        response_pipe_q   <= late_pipe_q[1];
        response_hit_q    <= late_hit_q[1];
        response_action_q <= late_action_q[1];
        response_error_q  <= late_error_q[1];
    end
"""

# Known-bad cases: one edit of one RTL file, the assertion that must then
# fail, and any plusargs the run needs. The point case lets short frames
# take a record's inner status, and their first reads in a write cycle come
# after the testbench's usual error limit. The key case is the never-loaded
# stage3_complete itself, which the random start leaves low in some lanes.
# The latency case puts two registers ahead of the merge's response
# register, so every lookup takes two cycles more and its answer stays right.
# One register alone gives 11 cycles, which the limit allows. The flag case
# is sign-off's mutant 14: the flag of entry 5 is also written at entry 4.
BAD_CASES = {
    "long":  (LANE, "stage_long  <= {(RESULT_LATENCY-1){1'b0}};",
                    "stage_long  <= {(RESULT_LATENCY-1){1'b1}};",
              "lane_long_implies_valid", ""),
    "valid": (LANE, "stage_valid <= {(RESULT_LATENCY-1){1'b0}};",
                    "stage_valid <= {(RESULT_LATENCY-1){1'b1}};",
              "lane_stages_empty_at_release", ""),
    "point": (RESULT, "wire [1:0]  status      = stage8_long ? slot_inner_status[frame_slot_8] : 2'd0;",
                      "wire [1:0]  status      = slot_inner_status[frame_slot_8];",
              "point_read_in_write_cycle_unused", "+error_limit=100000"),
    "key":   (PARSE, "if (stage3_long)\n            stage3_complete <= complete;",
                     "if (1'b0)\n            stage3_complete <= complete;",
              "tunnel_key_written_complete", ""),
    "latency": (MERGE, MERGE_RESPONSE, MERGE_RESPONSE_LATE,
                "lookup_latency_without_contention", ""),
    "flag":    (BUFFER, "if (write_pointer_q == beat[6:0])",
                        "if ({write_pointer_q[6:1], (beat == 5) | write_pointer_q[0]} == beat[6:0])",
                "last_flags_written_at_pointer_only", ""),
}

# Text that a bad case's failure message must also hold
BAD_MESSAGES = {
    "latency": "without contention took 12 cycles",
}


def sources(design, patched):
    files = []
    for pattern in design["files"]:
        files += sorted(glob.glob(os.path.join(PROJECT, pattern)))
    for original, copy in patched.items():
        files = [copy if f.endswith(original) else f for f in files]
    files += sorted(glob.glob(os.path.join(PROJECT, "sim/cells/*.v")))
    files += sorted(glob.glob(os.path.join(PROJECT, "sim/sram/*.v")))
    files += [os.path.join(PROJECT, f) for f in design["bench"]["files"]]
    files += [os.path.join(PROJECT, f) for f in CHECKS]
    return files


def bad_copy(case, folder):
    original, text, replacement, _, _ = BAD_CASES[case]
    with open(os.path.join(PROJECT, original)) as source:
        lines = source.read()
    if lines.count(text) != 1:
        sys.exit(f"lane_checks: FAIL the bad case '{case}' matches {lines.count(text)} places of {original}")
    path = os.path.join(folder, os.path.basename(original))
    with open(path, "w") as copy:
        copy.write(lines.replace(text, replacement))
    return {original: path}


def build(design, folder, patched):
    os.makedirs(folder, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "--timescale", design["bench"].get("timescale", "1ns/1ps"), "--top-module", design["bench"]["top"],
               "-o", "bench", "--Mdir", folder, "-j", "4"] + sources(design, patched)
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
    lines = [line for line in output.splitlines()
             if not line.startswith(("- ", LATENCY_LINE))]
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
    patched = bad_copy(args.bad, folder) if args.bad else {}
    binary = build(design, folder, patched)

    # A bad case needs one run, which must fail on its own assertion
    if args.bad:
        _, _, _, assertion, extra = BAD_CASES[args.bad]
        plusargs = f"{design['bench']['plusargs'][0]} {extra}"
        passed, output = run(binary, plusargs, period, args.seed, os.path.join(folder, "run.log"))
        if passed:
            print(f"lane_checks: FAIL the bad case '{args.bad}' passed")
            return 1
        if not re.search(rf"Assertion failed in \S+\.{assertion}:", output):
            print(f"lane_checks: FAIL the bad case '{args.bad}' failed without {assertion}")
            return 1
        message = BAD_MESSAGES.get(args.bad, "")
        if message not in output:
            print(f"lane_checks: FAIL the bad case '{args.bad}' failed on {assertion} without '{message}'")
            return 1
        print(f"lane_checks: pass the bad case '{args.bad}' fails on {assertion}")
        return 0

    failures = 0
    for index, plusargs in enumerate(design["bench"]["plusargs"]):
        test = plusargs.split()[0]
        name = re.sub(r"[^A-Za-z0-9_=,.-]", "", test.lstrip("+"))
        if test in NO_LOOKUPS:
            plusargs += " +no_lookups_expected"
        passed, output = run(binary, plusargs, period, args.seed + index,
                             os.path.join(folder, f"{index:02d}_{name}.log"))
        latency = [line for line in output.splitlines() if line.startswith(LATENCY_LINE)]
        if passed and len(latency) == 1:
            print(f"lane_checks: pass {test}, {latency[0]}")
        else:
            failures += 1
            errors = [line for line in output.splitlines() if "%Error" in line or line.startswith("ERROR")]
            if not errors and passed:
                errors = [f"{len(latency)} lookup latency lines"]
            print(f"lane_checks: FAIL {test}: {errors[0] if errors else 'no BENCH PASS'}")
    print(f"lane_checks: {len(design['bench']['plusargs']) - failures} of {len(design['bench']['plusargs'])} runs pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
