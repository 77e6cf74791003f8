#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
MACRO_MODELS = ["tb/macros/fakeram_256x64.sv", "tb/macros/fakeram_256x128.sv", "tb/macros/fakeregfile_128x64.sv"]
HARNESS = {"shp_pipe": "pipe_scan_tb", "shp_top": "top_scan_tb"}
CLOCKS = ("core_clk", "ring_clk")
TIMEOUT_S = 1800


def write_cell_models(path):
    # The kit ships Verilog models for RVT only. LVT and SLVT copies are made by renaming, and the UDPs are
    # kept once, in the RVT copy, since all three copies use them.
    kit = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")) / "verilog" / "stdcell"
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [kit / "empty.v"]
    if len(sources) < 6 or not all(source.is_file() for source in sources):
        raise SystemExit(f"cell models: the kit's Verilog models are missing under {kit}")
    parts = []
    for flavour in ("R", "L", "SL"):
        for source in sources:
            text = source.read_text()
            if flavour != "R":
                text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
                text = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
            parts.append(text)
    path.write_text("\n".join(parts))


def run_simulation(template, files, top, plusargs, out):
    listing = out / "files.f"
    listing.write_text("".join(f"{name}\n" for name in files))
    command = template.format(files=shlex.quote(str(listing)), top=top,
                              plusargs=" ".join(shlex.quote(arg) for arg in plusargs))
    (out / "command.sh").write_text(command + "\n")
    log = out / "sim.log"
    try:
        with log.open("w") as stream:
            done = subprocess.run(command, shell=True, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=TIMEOUT_S)
        status = done.returncode
    except subprocess.TimeoutExpired:
        status = None
    return status, log.read_text(errors="replace")


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit() or fields[1] not in CLOCKS:
            raise SystemExit(f"scan: {path}:{number} is not 'chain clock length first last': {line}")
        chain, clock, length = int(fields[0]), fields[1], int(fields[2])
        if chain in chains or length == 0:
            raise SystemExit(f"scan: {path}:{number} repeats chain {chain} or gives it no flops")
        chains[chain] = (clock, length)
    if sorted(chains) != list(range(len(chains))):
        raise SystemExit(f"scan: {path} does not number its chains from 0 without gaps")
    return chains


def spare_flops(text):
    ties = dict(re.findall(r"^\s*TIELO\w* (spare_\d+)_tie \(\.L\(([^()]*)\)\);", text, re.M))
    count = 0
    for cluster, pins in re.findall(r"^\s*SDF\w+ (spare_\d+)_\w+ \((.*?)\);", text, re.M | re.S):
        scan_input = re.search(r"\.SI\(([^()]*)\)", pins)
        if scan_input and ties.get(cluster) == scan_input.group(1).strip():
            count += 1
    return count


def port_width(netlist, name):
    found = re.search(rf"^\s*(input|output)\s+\[(\d+):0\]\s+{name}\s*;", netlist.read_text(), re.M)
    if not found:
        raise SystemExit(f"scan: {netlist} has no port {name}")
    return int(found.group(2)) + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(HARNESS))
    parser.add_argument("--netlist")
    parser.add_argument("--chains")
    parser.add_argument("--pipe-netlist", default="build/shp_pipe/placed.v")
    parser.add_argument("--pipe-chains", default="build/shp_pipe/scan_chains.txt")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True)
    arguments = parser.parse_args()
    level = arguments.level
    out = (ROOT / arguments.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # inputs are copied first, since the flow may rewrite them during the run
    inputs = {"netlist": arguments.netlist or f"build/{level}/placed.v",
              "chains": arguments.chains or f"build/{level}/scan_chains.txt"}
    if level == "shp_top":
        inputs["pipe_netlist"] = arguments.pipe_netlist
        inputs["pipe_chains"] = arguments.pipe_chains
    copies = {}
    for key, name in inputs.items():
        source = ROOT / name
        if not source.is_file():
            print(f"scan: {name} is missing")
            return 1
        copies[key] = out / f"{key}{source.suffix}"
        shutil.copyfile(source, copies[key])

    # expected length of every chain, the pipe's chains standing in for those that pass through a pipe
    chains = read_chains(copies["chains"])
    width = port_width(copies["netlist"], "scan_in")
    if port_width(copies["netlist"], "scan_out") != width:
        print("scan: scan_in and scan_out differ in width")
        return 1
    expected = {chain: (clock, length, "own") for chain, (clock, length) in chains.items()}
    if level == "shp_top":
        pipe_chains = read_chains(copies["pipe_chains"])
        through = width - len(chains)
        if through % len(pipe_chains):
            print(f"scan: {through} pipe chains at the top do not divide into pipes of {len(pipe_chains)}")
            return 1
        for index in range(through):
            pipe, chain = divmod(index, len(pipe_chains))
            clock, length = pipe_chains[chain]
            expected[len(chains) + index] = (clock, length, f"u_pipe{pipe} chain {chain}")
    if sorted(expected) != list(range(width)):
        print(f"scan: the chain list covers {len(expected)} chains, the ports {width}")
        return 1

    # every scan flop of the level must sit on one of its own chains, but for spares whose scan input is still tied
    text = copies["netlist"].read_text()
    spares = spare_flops(text)
    flops = len(re.findall(r"^\s*SDF\w+\s", text, re.M)) - spares
    own = sum(length for clock, length in chains.values())
    if flops != own:
        print(f"scan: {level} has {flops} scan flops besides {spares} spares, its own chains {own}")
        return 1

    models = out / "cells.v"
    write_cell_models(models)
    files = [str(models)] + MACRO_MODELS
    if level == "shp_top":
        files.append(str(copies["pipe_netlist"]))
    files += [str(copies["netlist"]), "tb/scan/scan_shifter.sv", f"tb/scan/{HARNESS[level]}.sv"]
    plusargs = [f"+length{chain}={length}" for chain, (clock, length, where) in sorted(expected.items())]
    status, log = run_simulation(arguments.simulator, files, HARNESS[level], plusargs, out)

    # every chain must report its full comparison with no wrong or unknown bit
    longest = max(length for clock, length, where in expected.values())
    reported = {}
    for chain, length, compared, mismatched, unknown in re.findall(
            r"^chain (\d+) length (\d+) compared (\d+) mismatched (\d+) unknown (\d+)$", log, re.M):
        reported[int(chain)] = (int(length), int(compared), int(mismatched), int(unknown))
    failures = []
    rows = []
    for chain, (clock, length, where) in sorted(expected.items()):
        result = reported.get(chain)
        if result is None:
            failures.append(f"chain {chain}: no result in the log")
            rows.append((chain, clock, length, where, "no result"))
            continue
        seen_length, compared, mismatched, unknown = result
        good = seen_length == length and compared == 2 * longest and mismatched == 0 and unknown == 0
        verdict = "pass" if good else f"FAIL ({mismatched} wrong, {unknown} unknown of {compared})"
        if not good:
            failures.append(f"chain {chain}: {verdict}")
        rows.append((chain, clock, length, where, verdict))
    if status is None:
        failures.append(f"the simulation ran past {TIMEOUT_S} s")
    elif status != 0:
        failures.append(f"the simulator exited with {status}")
    if not re.search(r"^SCAN PASS$", log, re.M):
        failures.append("the harness did not print SCAN PASS")

    lines = [f"{level}: {len(expected)} chains, {2 * longest} bits compared on each, {spares} spare flops off them"]
    lines += [f"  {chain:>2} {clock:<8} {length:>6}  {where:<18} {verdict}"
              for chain, clock, length, where, verdict in rows]
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"{level}: scan shift {'FAILED' if failures else 'passed'}")
    (out / "result.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
