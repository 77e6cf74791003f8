#!/usr/bin/env python3
"""Proves that the calendar arbiter with request[2] stuck at one in 'request & aged' grants as the design does, behind
the lanes' deferral queues."""

import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

LINE = 35
TEXT = "((request & aged) != '0)   ? (request & aged)"
MUTANT = "(((request | WIDTH'(4)) & aged) != '0)   ? ((request | WIDTH'(4)) & aged)"


def write_mutant(source, target):
    lines = source.read_text().split("\n")
    found = [number for number, content in enumerate(lines, 1) if TEXT in content]
    if found != [LINE] or lines[LINE - 1].count(TEXT) != 1:
        sys.exit(f"FAIL: '{TEXT}' expected once, on line {LINE} of {source.name}, found on lines {found}")
    lines[LINE - 1] = lines[LINE - 1].replace(TEXT, MUTANT)
    if lines[0] != "module cal_arbiter #(":
        sys.exit(f"FAIL: {source.name} does not begin with the module header")
    lines[0] = "module cal_arbiter_mutant #("
    target.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/arbiter_mutant")
    parser.add_argument("--free-request", action="store_true", help="let a lane withdraw its offer")
    args = parser.parse_args()

    folder = ROOT / args.build
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    write_mutant(ROOT / "rtl/cal_arbiter.sv", folder / "cal_arbiter_mutant.sv")
    files = [ROOT / "rtl/reg_fifo.sv", ROOT / "rtl/cal_arbiter.sv", folder / "cal_arbiter_mutant.sv",
             ROOT / "tb/unit/arbiter_request_check.sv"]
    define = "-DFREE_REQUEST " if args.free_request else ""

    # PDR finds its own invariant, so no depth is needed for the proof
    job = ["[options]", "mode prove", "", "[engines]", "abc pdr", "", "[script]",
           *[f"read -formal -sv {define}{path.name}" for path in files], "prep -top arbiter_request_check", "",
           "[files]", *[str(path) for path in files], ""]
    (folder / "arbiter.sby").write_text("\n".join(job))
    with open(folder / "sby.log", "w") as log:
        subprocess.run(["sby", "-f", "arbiter.sby"], cwd=folder, stdout=log, stderr=subprocess.STDOUT, timeout=1200)

    status_path = folder / "arbiter" / "status"
    status = status_path.read_text().split()[0] if status_path.is_file() else "NONE"
    case = "a lane that may withdraw its offer" if args.free_request else "the lanes' deferral queues"
    if status == "PASS":
        print(f"PROVED: the mutant's grants equal the design's in every cycle after a reset, behind {case}")
        sys.exit(0)
    if status == "FAIL":
        print(f"DIFFERENT: the mutant's grants differ from the design's behind {case}, "
              f"trace in {folder / 'arbiter' / 'engine_0'}")
        sys.exit(1)
    print(f"FAIL: no answer ({status}), see {folder / 'sby.log'}")
    sys.exit(2)


if __name__ == "__main__":
    main()
