#!/usr/bin/env python3
"""Runs a tenant buckets' bench run on a copy of the RTL with one mutant, which the run must catch."""

import argparse
import collections
import pathlib
import re
import shutil
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from run_units import BENCHES, ROOT  # noqa: E402

# name: (file, line, text, replacement, first plusarg of the run that must fail)
MUTANTS = {
    "cfg_busy": ("rtl/tenant_buckets.sv", 161, "!cfg_busy_q", "1'b1", "+ring_pace"),
}

# The run stops at its tenth error, which the mutant reaches in its first accesses. The limit is raised so that
# every check of the run reports.
ERROR_LIMIT = "+verilator+error+limit+1000"


def apply_mutant(source, line, text, replacement):
    lines = source.read_text().splitlines(keepends=True)
    hits = [number for number, content in enumerate(lines, 1) if text in content]
    count = sum(content.count(text) for content in lines)
    if count != 1 or hits != [line]:
        sys.exit(f"FAIL: '{text}' found {count} times in {source}, on lines {hits}, expected once on line {line}")
    lines[line - 1] = lines[line - 1].replace(text, replacement)
    source.write_text("".join(lines))
    return lines[line - 1].strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", nargs="?", default="cfg_busy", choices=sorted(MUTANTS))
    parser.add_argument("--build", default="build/mutants")
    args = parser.parse_args()
    path, line, text, replacement, run_name = MUTANTS[args.mutant]

    folder = ROOT / args.build / f"tenant_buckets_{args.mutant}"
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    changed = apply_mutant(folder / path, line, text, replacement)
    print(f"{path}:{line}: {changed}")

    top, files, options, runs = BENCHES["tenant_buckets"]
    plusargs = next((run for run in runs if run and run[0] == run_name), None)
    if plusargs is None:
        sys.exit(f"FAIL: no tenant buckets run {run_name} in run_units.py")
    files = [str(folder / name) if name.startswith("rtl/") else name for name in files]
    options = [f"-I{folder / 'rtl'}" if option == "-Irtl" else option for option in options]

    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "2",
             "--top-module", top, "--Mdir", str(folder / "obj"), "-o", "bench", *options, *files]
    with open(folder / "build.log", "w") as log:
        done = subprocess.run(build, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if done.returncode:
        sys.exit(f"FAIL: the bench did not build on the mutant, see {folder / 'build.log'}")

    log_path = folder / "run.log"
    command = [str(folder / "obj" / "bench"), *plusargs, ERROR_LIMIT]
    try:
        with open(log_path, "w") as log:
            done = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=600)
    except subprocess.TimeoutExpired:
        sys.exit(f"FAIL: run {' '.join(plusargs)} timed out on the mutant, see {log_path}")
    text_lines = log_path.read_text().splitlines()
    bench_lines = [entry.strip() for entry in text_lines if "BENCH" in entry]
    errors = [entry.strip() for entry in text_lines if re.search(r"%Error: \S*tenant_buckets_tb\.sv:\d+: Assertion", entry)]
    label = " ".join(command[1:])
    if done.returncode == 0 and bench_lines and bench_lines[-1] == "BENCH PASS":
        sys.exit(f"FAIL: run {label} passes with the mutant, see {log_path}")
    if not errors:
        sys.exit(f"FAIL: run {label} stopped without an error of the bench, see {log_path}")

    # the checks that fired, by message with its numbers left out
    kinds = collections.Counter(re.sub(r"\d+", "N", entry.split(": ", 3)[-1]) for entry in errors)
    print(f"caught by run {label}, {len(errors)} errors, see {log_path}")
    print(f"first: {errors[0]}")
    for kind, count in kinds.most_common():
        print(f"{count:6d}  {kind}")


if __name__ == "__main__":
    main()
