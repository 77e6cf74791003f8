#!/usr/bin/env python3
"""Builds and runs the unit testbenches with Verilator, several at a time."""

import argparse
import concurrent.futures
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

PKG = ["rtl/shp_pkg.sv"]
ICG = ["rtl/clock_gate.sv", "tb/cells/ICGx1_ASAP7_75t_R.sv"]
WRAPPERS = ["rtl/mbist_collar.sv", "rtl/sram_sp_256x64.sv", "rtl/sram_sp_256x128.sv", "rtl/sram_2p_128x64.sv"]
MACROS = ["tb/macros/fakeram_256x64.sv", "tb/macros/fakeram_256x128.sv", "tb/macros/fakeregfile_128x64.sv"]

# name: (top, files, extra build options, runs as lists of plusargs)
BENCHES = {
    "lane": ("shp_lane_tb",
             PKG + ["tb/unit/lane_model_pkg.sv", "rtl/reg_fifo.sv"] + WRAPPERS + MACROS
             + ["rtl/lane_recip.sv", "rtl/lane_outq.sv", "rtl/shp_lane.sv", "tb/unit/shp_lane_tb.sv"],
             ["--timescale", "1ns/1ps"], [["+seed=1"], ["+seed=2"]]),
    "calendar": ("shp_calendar_tb",
                 PKG + ["rtl/reg_fifo.sv"] + ICG + WRAPPERS + MACROS
                 + sorted(str(p.relative_to(ROOT)) for p in ROOT.glob("rtl/cal_*.sv"))
                 + ["rtl/shp_calendar.sv", "tb/unit/shp_calendar_tb.sv"],
                 ["--timescale", "1ns/1ps"],
                 [[], ["+long_deferral", "+verilator+error+limit+10"], ["+one_slot"], ["+take_race"],
                  ["+exact_race", "+verilator+error+limit+10"], ["+forced_lag"],
                  ["+walk_reset"]]),
    "tenant_buckets": ("tenant_buckets_tb",
                       PKG + ICG + WRAPPERS + MACROS
                       + ["rtl/bank_table.sv", "rtl/bank_pipe.sv", "rtl/tenant_buckets.sv",
                          "tb/unit/tenant_buckets_tb.sv"],
                       ["-Irtl"], [[], ["+verilator+seed+2"], ["+ring_pace", "+verilator+error+limit+10"]]),
    "ovl_broadcast": ("ovl_broadcast_tb",
                      PKG + ICG + ["rtl/ovl_pick.sv", "rtl/ovl_broadcast.sv", "tb/unit/ovl_broadcast_tb.sv"],
                      ["-Irtl"], [[]]),
    "ring_node": ("ring_node_tb",
                  PKG + ["rtl/sync_2ff.sv", "rtl/ring_node.sv", "tb/unit/ring_node_tb.sv"],
                  ["--no-sched-zero-delay", "--timescale", "1ps/1ps"], [[], ["+from_acknowledge"]]),
    "ring": ("ring_chain_tb",
             PKG + ["rtl/sync_2ff.sv", "rtl/ring_node.sv", "rtl/pipe_ring_node.sv", "rtl/ring_ctrl.sv",
                    "rtl/mbist_ctrl.sv", "tb/unit/ring_cfg_model.sv", "tb/unit/ring_chain_tb.sv"],
             ["--no-sched-zero-delay", "--timescale", "1ps/1ps"], [["+verilator+seed+1"], ["+verilator+seed+7"]]),
    "mbist": ("mbist_ctrl_tb",
              PKG + WRAPPERS + MACROS + ["rtl/mbist_ctrl.sv", "tb/unit/mbist_ctrl_tb.sv"],
              ["--timescale", "1ps/1ps"], [[], ["+sram_fault=mbist_ctrl_tb.u_tp0.u_mem"]]),
    "ingress": ("pipe_ingress_tb",
                PKG + ["rtl/pipe_ingress.sv", "tb/unit/pipe_ingress_tb.sv"],
                ["--assert"], [[]]),
    "ingress4": ("pipe_ingress_tb",
                 PKG + ["rtl/pipe_ingress.sv", "tb/unit/pipe_ingress_tb.sv"],
                 ["--assert", "-GLANES=4"], [[]]),
    "release": ("shp_release_tb",
                PKG + ICG + ["rtl/cal_arbiter.sv", "rtl/release_queue.sv", "rtl/shp_release.sv", "tb/unit/shp_release_tb.sv"],
                ["--assert"], [[]]),
    "spine": ("spine_tb",
              PKG + ["rtl/reg_fifo.sv", "rtl/spine_delay.sv", "rtl/spine_reset.sv", "rtl/spine_charge.sv",
                     "rtl/spine.sv", "tb/unit/spine_tb.sv"],
              ["--assert"], [[]]),
}

# runs that fail on the frozen RTL, by bench and first plusarg ("default" for
# none). Such a run is reported with its log and must keep failing, so that a
# fix shows up as a failure here.
KNOWN_MISSES = {}

# runs for the review of the take race, one for each finding, from an include
# beside the bench
BENCHES["calendar"][2].append("-Itb/unit")
BENCHES["calendar"][3].extend([
    ["+replace_wait"], ["+phase_sweep"], ["+catchup_phase"], ["+stage2_take"], ["+commit_take"],
    ["+late_behind"], ["+odd_even"], ["+reset_queue"], ["+lag_wait"],
])

# runs for sign-off's surviving mutants, from a second include
BENCHES["calendar"][3].extend([["+lag_wrap", "+verilator+error+limit+10"], ["+accept_gap"]])

# the lane arbiter's order and its bound on a lane passed over, from a third include
BENCHES["calendar"][3].extend([["+urgent_first"], ["+aged_lanes"]])


def known_miss(name, plusargs):
    return KNOWN_MISSES.get((name, plusargs[0] if plusargs else "default"))


# rtl names another folder that holds the same files, such as a copy with a change
def build_bench(name, folder, threads, rtl="rtl"):
    top, files, options, _ = BENCHES[name]
    files = [rtl + file[3:] if file.startswith("rtl/") else file for file in files]
    folder.mkdir(parents=True, exist_ok=True)
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(threads),
             "--top-module", top, "--Mdir", str(folder / "obj"), "-o", "bench", *options, *files]
    with open(folder / "build.log", "w") as log:
        done = subprocess.run(build, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    return done.returncode == 0


def run_once(folder, plusargs, log_path):
    with open(log_path, "w") as log:
        done = subprocess.run([str(folder / "obj" / "bench"), *plusargs], cwd=ROOT, stdout=log,
                              stderr=subprocess.STDOUT, timeout=600)
    text = log_path.read_text().splitlines()
    lines = [line for line in text if "BENCH" in line]
    return done.returncode == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS", text


def run_bench(name, build_root, threads):
    runs = BENCHES[name][3]
    folder = build_root / name
    if not build_bench(name, folder, threads):
        return name, False, f"build failed, see {folder / 'build.log'}", []
    notes = []
    misses = []
    for index, plusargs in enumerate(runs):
        log_path = folder / f"run{index}.log"
        passed, text = run_once(folder, plusargs, log_path)
        label = " ".join(plusargs) or "default"
        reason = known_miss(name, plusargs)
        if reason and passed:
            return name, False, f"run {label} passes but is listed as a known miss, see {log_path}", misses
        if reason:
            errors = [line.strip() for line in text if "%Error" in line][:8]
            misses.append((label, reason, log_path, errors))
            continue
        if not passed:
            return name, False, f"run {label} failed, see {log_path}", misses
        notes.append(label)
    return name, True, ", ".join(notes) or "known misses only", misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", default=list(BENCHES))
    parser.add_argument("--build", default="build/unit")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    unknown = [name for name in args.names if name not in BENCHES]
    if unknown:
        sys.exit(f"unknown unit bench: {' '.join(unknown)}")
    build_root = ROOT / args.build
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_bench, name, build_root, 2) for name in args.names]
        for future in concurrent.futures.as_completed(futures):
            try:
                results.append(future.result())
            except Exception as error:
                results.append(("?", False, f"could not run: {error}", []))
    failed = 0
    missed = 0
    for name, passed, note, misses in sorted(results):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {note}")
        failed += not passed
        for label, reason, log_path, errors in misses:
            print(f"KNOWN MISS {name} {label}: {reason}, see {log_path}")
            for line in errors:
                print(f"    {line}")
            missed += 1
    print(f"{len(results) - failed} passed, {failed} failed, {missed} known misses")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
