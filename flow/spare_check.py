#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

PLATFORM = Path("/opt/orfs/flow/platforms/asap7/lef")
ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")


def pin_directions():
    directions = {}
    path = PLATFORM / "asap7sc7p5t_28_R_1x_220121a.lef"
    for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", path.read_text(), re.M | re.S):
        directions[name] = dict(re.findall(r"^\s*PIN (\S+)\n\s*DIRECTION (\w+)", body, re.M))
    return directions


def read_list(path):
    spares = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 7 or fields[1] not in ("grid", "dense") or not SPARE.match(fields[2]):
            raise SystemExit(f"spare check: {path}:{number} is not 'cluster origin name master x y orient': {line}")
        cluster, origin, name, master, x, y, orient = fields
        spares[name] = (int(cluster), origin, master, int(x), int(y), ORIENT[orient])
    if not spares:
        raise SystemExit(f"spare check: {path} lists no spares")
    return spares


def read_def(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    components = {}
    for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (\w+) \( (-?\d+) (-?\d+) \) (\w+)", section, re.M):
        components[name] = (master, status, int(x), int(y), orient)
    unplaced = re.findall(r"^\s*- (spare_\S+) \S+ ;", section, re.M)
    for name in unplaced:
        components[name] = ("", "UNPLACED", 0, 0, "")
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for block in re.split(r"\n\s*- ", "\n" + section)[1:]:
        name = block.split()[0]
        head = block.split("+", 1)[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
    net_of = {}
    for net, terms in nets.items():
        for term in terms:
            net_of[term] = net
    return components, nets, net_of


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--def", dest="layout")
    parser.add_argument("--list")
    parser.add_argument("--netlist")
    parser.add_argument("--used", nargs="*", default=[], help="spares that a fix has connected")
    arguments = parser.parse_args()
    build = Path("build") / arguments.level
    layout = Path(arguments.layout or build / "final.def")
    listed = Path(arguments.list or build / "spares.txt")
    netlist = Path(arguments.netlist or build / "final.v")
    for path in (layout, listed, netlist):
        if not path.is_file():
            print(f"FAIL {arguments.level}: {path} is missing")
            return 1

    spares = read_list(listed)
    components, nets, net_of = read_def(layout)
    directions = pin_directions()
    failures = []
    checked = 0

    def fail(message):
        failures.append(message)

    # the same spares, with the same master, place and orientation, still fixed
    found = {name for name in components if SPARE.match(name)}
    for name in sorted(found - set(spares)):
        fail(f"{name} is not in {listed}")
    for name in sorted(set(spares) - found):
        fail(f"{name} is missing from the layout")
    for name in sorted(found & set(spares)):
        cluster, origin, master, x, y, orient = spares[name]
        now_master, status, now_x, now_y, now_orient = components[name]
        checked += 1
        if now_master != master:
            fail(f"{name} is {now_master}, not {master}")
        if status != "FIXED":
            fail(f"{name} is {status}, not FIXED")
        if (now_x, now_y, now_orient) != (x, y, orient):
            fail(f"{name} moved from ({x}, {y}) {orient} to ({now_x}, {now_y}) {now_orient}")
    used = set(arguments.used)
    for name in sorted(used - set(spares)):
        fail(f"--used names {name}, which is no spare")

    # inputs on the cluster's tie net, outputs unloaded, tie nets loading spares alone

    for name in sorted(found & set(spares)):
        master = components[name][0]
        if master not in directions:
            fail(f"{name}: {master} is not a cell of the kit's RVT library")
            continue
        cluster, kind = SPARE.match(name).groups()
        tie = (f"spare_{cluster}_tie", "L")
        for pin, direction in sorted(directions[master].items()):
            if pin in ("VDD", "VSS"):
                continue
            net = net_of.get((name, pin))
            if kind == "tie":
                loads = [term for term in nets.get(net, []) if term != (name, pin)]
                strangers = [inst for inst, _ in loads if not SPARE.match(inst)]
                if strangers:
                    fail(f"{name}/{pin} drives {strangers[0]}, which is no spare")
                continue
            if name in used:
                continue
            if direction == "INPUT" and net is None:
                fail(f"{name}/{pin} is unconnected")
            elif direction == "INPUT" and tie not in nets.get(net, []):
                what = "joins a scan chain" if pin in ("SI", "SE") else "is not tied"
                fail(f"{name}/{pin} {what}: it is on {net}")
            elif direction == "OUTPUT" and net is not None and len(nets[net]) > 1:
                loads = [f"{inst}/{term}" for inst, term in nets[net] if (inst, term) != (name, pin)]
                fail(f"{name}/{pin} drives {loads[0]}{' (a scan input)' if loads[0].endswith('/SI') else ''}")

    # every spare flop off the chains
    chains = build / "scan_chains.txt"
    if chains.is_file():
        for line in chains.read_text().splitlines():
            for name in line.split()[3:]:
                if SPARE.match(name):
                    fail(f"{name} ends a scan chain in {chains}")

    # the final netlist carries them too
    in_netlist = set(re.findall(r"^\s*\w+_ASAP7_75t_\w+ (spare_\d+_\w+) \(", netlist.read_text(), re.M))
    if in_netlist != set(spares):
        fail(f"{netlist} holds {len(in_netlist)} spares, {listed} {len(spares)}")

    clusters = defaultdict(set)
    for name, (cluster, origin, *_) in spares.items():
        clusters[origin].add(cluster)
    cells = sum(1 for name in spares if not name.endswith("_tie"))
    print(f"{arguments.level}: {cells} spares and {len(clusters['grid']) + len(clusters['dense'])} tie cells in "
          f"{len(clusters['grid'])} grid and {len(clusters['dense'])} dense clusters, {checked} checked in {layout}")
    for failure in failures[:40]:
        print(f"FAIL {arguments.level}: {failure}")
    if len(failures) > 40:
        print(f"... and {len(failures) - 40} more")
    print(f"{arguments.level}: spare check {'FAILED' if failures else 'passed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
