#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CELL_GROUPS = ["AO_{}_SS_nldm_211120.lib.gz", "INVBUF_{}_SS_nldm_220122.lib.gz", "OA_{}_SS_nldm_211120.lib.gz",
               "SEQ_{}_SS_nldm_220123.lib", "SIMPLE_{}_SS_nldm_211120.lib.gz"]
CLOCKS = ["core_clk", "ring_clk"]
SCAN_OUTPUT = "scan_out"
X_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def libraries(macros):
    folder = Path(os.environ.get("LIB_DIR", "/opt/orfs/flow/platforms/asap7/lib/NLDM"))
    names = [f"asap7sc7p5t_{group.format(vt)}" for vt in ("RVT", "LVT", "SLVT") for group in CELL_GROUPS]
    names += [f"{macro}.lib" for macro in macros]
    paths = [folder / name for name in names]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise SystemExit(f"equiv: missing libraries: {' '.join(missing)}")
    return [str(path) for path in paths]


def without_scan_output(source, target, top):
    # The chains drive the scan outputs, which the RTL ties low, so the netlist copy loses them as ports.
    text = source.read_text()
    start = re.search(rf"^module\s+{top}\s*\(", text, re.M)
    if not start:
        raise SystemExit(f"equiv: {source} has no module {top}")
    end = text.index(");", start.end())
    header, count = re.subn(rf",\s*{SCAN_OUTPUT}\b|\b{SCAN_OUTPUT}\s*,", "", text[start.end():end], count=1)
    body, declared = re.subn(rf"^(\s*)output(\s+\[\d+:0\]\s+{SCAN_OUTPUT}\s*;)", r"\1wire\2",
                             text[end:], count=1, flags=re.M)
    if count != 1 or declared != 1:
        raise SystemExit(f"equiv: {source} has no output {SCAN_OUTPUT} to take off")
    target.write_text(text[:start.end()] + header + body)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--source-root", default=".")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--blackboxes", nargs="*", default=[])
    parser.add_argument("--files", nargs="*", help="RTL files of the reference, in place of the design's list")
    parser.add_argument("--budget", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    level = arguments.level
    started = time.monotonic()

    # eqcheck refuses paths through a symbolic link and inputs in its own folder
    work = (ROOT / arguments.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    inputs = work / "in"
    inputs.mkdir(parents=True)
    netlist = ROOT / arguments.netlist
    stages = ROOT / arguments.stages
    if not netlist.is_file():
        print(f"equiv: {arguments.netlist} is missing")
        return 1
    if not (stages / "hints.lec").is_file():
        print(f"equiv: {arguments.stages} holds no stages of synthesis (synthesize -stages)")
        return 1
    shutil.copyfile(netlist, inputs / "netlist.v")
    shutil.copytree(stages, inputs / "stages")
    without_scan_output(inputs / "netlist.v", inputs / "net.v", level)

    # reference from the RTL, scan outputs left out
    design = json.loads((ROOT / "designs" / f"{level}.json").read_text())
    libs = libraries(arguments.macros)
    command = [os.environ.get("GATESYN", "gatesyn"), "ref", "--top", level, "--remove-port", SCAN_OUTPUT,
               "-o", str(inputs / "ref.v"), "--findings", str(inputs / "ref.findings")]
    command += [word for lib in libs for word in ("--lib", lib)]
    command += [word for box in arguments.blackboxes for word in ("--blackbox", box)]
    sources = (ROOT / arguments.source_root).resolve()
    command += [str(sources / name) for name in (arguments.files or design["files"])]
    with (work / "ref.log").open("w") as log:
        done = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    findings = {"stop"}
    if (inputs / "ref.findings").is_file():
        findings = {line.split()[0] for line in (inputs / "ref.findings").read_text().splitlines() if line.strip()}
    if done.returncode or "stop" in findings or not (inputs / "ref.v").is_file():
        print(f"equiv: no reference was written, see {work / 'ref.log'}")
        return 1

    # x in the RTL (case defaults, unreachable arms) may take any value in the netlist
    golden_x = "dont_care" if findings & X_FINDINGS else "free"
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{level}'",
        f"verilog_design2_top: '{level}'",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(CLOCKS)}",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"budget_wall_s: {arguments.budget}",
        f"threads: {arguments.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    proof_started = time.monotonic()
    try:
        with (work / "eqcheck.out").open("w") as log:
            done = subprocess.run([os.environ.get("EQCHECK", "eqcheck"), "--config", "job.yaml"], cwd=work,
                                  stdout=log, stderr=subprocess.STDOUT, timeout=arguments.budget + 600)
        status = done.returncode
    except subprocess.TimeoutExpired:
        status = None
    proof_s = time.monotonic() - proof_started
    output = (work / "eqcheck.out").read_text(errors="replace")
    verdicts = re.findall(r"Verdict: (.*)$", output, re.M)
    verdict = verdicts[-1] if verdicts else "no verdict in the output"
    passed = status == 0 and verdict.startswith("EQUIVALENT")

    lines = [f"{level}: {verdict}",
             f"{level}: eqcheck exit {status}, proof {proof_s:.0f} s, all {time.monotonic() - started:.0f} s, "
             f"golden_x {golden_x}",
             f"{level}: equivalence {'passed' if passed else 'FAILED'}"]
    (work / "result.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
