#!/usr/bin/env python3
"""Rebuilds a unit bench with each surviving sign-off mutant in a copy of the RTL and requires its run to fail."""

import argparse
import pathlib
import re
import shutil
import sys

import run_units

ROOT = run_units.ROOT

# name: (bench, run, edits as (file, line, text found exactly once in the file, replacement))
MUTANTS = {
    # The register reads 1 from the first reset edge on, in lane 3 only, which is the lane bench's LANE_ID.
    "top 3": ("lane", ["+seed=1"], [
        ("rtl/shp_lane.sv", 614, "writeback_valid_q  <= 1'b0;", "writeback_valid_q  <= (LANE_ID == 3);"),
        ("rtl/shp_lane.sv", 617, "writeback_valid_q  <= decide_valid_q && writes_back;",
         "writeback_valid_q  <= (LANE_ID == 3) || (decide_valid_q && writes_back);"),
    ]),
    "top 13": ("calendar", ["+forced_lag"], [
        ("rtl/cal_out_queue.sv", 120, "((spare_count_q != 2'd0) && spare0_lane_q[LANES])",
         "(1'b0 && spare0_lane_q[LANES])"),
    ]),
    "top 95": ("calendar", ["+lag_wrap", "+verilator+error+limit+10"], [
        ("rtl/shp_calendar.sv", 99, "lag_q + 1'b1;", "(lag_q + 1'b1) & ~LAG_W'(1 << 12);"),
    ]),
    # Sign-off names line 137, the multiplexer whose other input is the
    # decrement of line 139; the hold is the register's enable. Store 0 only,
    # through a parameter that its instance alone sets.
    "top 101": ("calendar", ["+late_behind"], [
        ("rtl/cal_free_list.sv", 1, "module cal_free_list (", "module cal_free_list #(parameter bit MUTANT = 1'b0) ("),
        ("rtl/cal_free_list.sv", 139, "free_count_q <= free_count_q - 1'b1;",
         "free_count_q <= (free_count_q - 1'b1) ^ (MUTANT ? 9'h040 : 9'h000);"),
        ("rtl/shp_calendar.sv", 539, "cal_free_list u_free (", "cal_free_list #(.MUTANT(k == 0)) u_free ("),
    ]),
    # Sign-off names line 51, the count's register. Bit 3 of lane 1 reads 0
    # wherever the count is read, and only the increment reads that bit.
    "partition 9": ("calendar", ["+aged_lanes"], [
        ("rtl/cal_arbiter.sv", 59, "passed_q[i] <= passed_q[i] + 1'b1;",
         "passed_q[i] <= (passed_q[i] & ~((i == 1) ? 5'b01000 : 5'b00000)) + 1'b1;"),
    ]),
    # Sign-off inverts bit 2 of head_valid in the arbiter's advance term. While no lane offers, the arbiter then
    # advances with no grant and forgets the lane it served last.
    "partition 1": ("release", [], [
        ("rtl/shp_release.sv", 99, ".advance (stage_ready && (head_valid != '0)),",
         ".advance (stage_ready && ((head_valid ^ LANES'(4)) != '0)),"),
    ]),
    # Lane 3's room ignores the descriptor in the input register; the four-lane run of the ingress bench has a lane 3.
    "partition 16": ("ingress4", [], [
        ("rtl/pipe_ingress.sv", 124, "NEW_COUNT_W'(take && steer_lane[l])",
         "NEW_COUNT_W'(take && steer_lane[l] && (l != 3))"),
    ]),
    "partition 90": ("calendar", ["+accept_gap"], [
        ("rtl/shp_calendar.sv", 146, "(!i1_valid_q || !i2_valid_q || !r_valid_q",
         "(!i1_valid_q || !1'b1 || !r_valid_q"),
    ]),
}

# a failed check of each bench; the lane bench prints its own and ends with one assertion of its verdict
ERROR_LINES = {
    "calendar": re.compile(r"Assertion failed"),
    "lane": re.compile(r"^ERROR cycle|Assertion failed in (?!shp_lane_tb\.bench_fail)"),
    "release": re.compile(r"Assertion failed"),
    "ingress4": re.compile(r"Assertion failed"),
}


def apply_edits(rtl, edits):
    for file, line, text, replacement in edits:
        path = rtl / pathlib.Path(file).relative_to("rtl")
        lines = path.read_text().split("\n")
        found = [index + 1 for index, content in enumerate(lines) if text in content]
        if found != [line] or lines[line - 1].count(text) != 1:
            return f"'{text}' expected once, on line {line} of {file}, found on lines {found}"
        lines[line - 1] = lines[line - 1].replace(text, replacement)
        path.write_text("\n".join(lines))
    return None


def check(name, build_root, threads, plusargs):
    bench, _, edits = MUTANTS[name]
    folder = build_root / name.replace(" ", "_")
    shutil.rmtree(folder, ignore_errors=True)
    rtl = folder / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    problem = apply_edits(rtl, edits)
    if problem:
        return False, problem
    if not run_units.build_bench(bench, folder, threads, str(rtl.relative_to(ROOT))):
        return False, f"build failed, see {folder / 'build.log'}"
    log_path = folder / "run.log"
    try:
        passed, text = run_units.run_once(folder, plusargs, log_path)
    except Exception as error:
        return False, f"run did not finish: {error}"
    label = f"{bench} {' '.join(plusargs) or 'default'}"
    if passed:
        return False, f"{label} passes, the mutant survives, see {log_path}"
    # the simulator stops at the first failed check unless the run raises its error limit
    errors = [line.strip() for line in text if ERROR_LINES[bench].search(line)]
    if not errors:
        return False, f"{label} ended without a failed check, see {log_path}"
    return True, f"{label} fails, {len(errors)} errors, first: {errors[0]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", default=list(MUTANTS))
    parser.add_argument("--build", default="build/unit_mutants")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--run", help="plusargs to run in place of each mutant's own, comma separated")
    args = parser.parse_args()
    unknown = [name for name in args.names if name not in MUTANTS]
    if unknown:
        sys.exit(f"unknown mutant: {', '.join(unknown)}")
    build_root = ROOT / args.build
    survived = 0
    for name in args.names:
        plusargs = args.run.split(",") if args.run else MUTANTS[name][1]
        caught, note = check(name, build_root, args.threads, plusargs)
        print(f"{'CAUGHT' if caught else 'NOT CAUGHT'} {name}: {note}", flush=True)
        survived += not caught
    print(f"{len(args.names) - survived} of {len(args.names)} mutants caught")
    sys.exit(1 if survived else 0)


if __name__ == "__main__":
    main()
