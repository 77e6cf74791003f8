#!/usr/bin/env python3

import re
import sys
from collections import defaultdict
from pathlib import Path

PLATFORM = Path("/opt/orfs/flow/platforms/asap7/lef")
EDGE = 0.05
MACRO_GAP = 14.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SPARE = re.compile(r"^spare_(\d+)_\w+$")


class Design:
    def __init__(self, path):
        text = Path(path).read_text()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) / self.dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = die
        self.components = {}
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
        for name, master, place in re.findall(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)?(?: \+ (.*?))? ;", section, re.M):
            found = re.match(r"(?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", place)
            if found:
                x, y, orient = found.groups()
                self.components[name] = (master, int(x) / self.dbu, int(y) / self.dbu, orient)
            else:
                self.components[name] = (master, None, None, None)
        self.pins = {}
        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
        for block in re.split(r"\n\s*- ", section)[1:]:
            name = block.split()[0]
            layer = re.search(r"LAYER (\w+)", block)
            place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            if layer and place:
                self.pins[name] = (layer.group(1), int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu)
        self.rows = []
        for x, y, orient, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
            x0, y0 = int(x) / self.dbu, int(y) / self.dbu
            self.rows.append((x0, y0, x0 + int(count) * int(step) / self.dbu, y0 + 0.27))
        self.nets = {}
        section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
        for block in re.split(r"\n\s*- ", section)[1:]:
            name = block.split()[0]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", block)
        self.net_of = {}
        for net, terms in self.nets.items():
            for term in terms:
                self.net_of[term] = net


def lef_sizes():
    sizes = {}
    paths = list(PLATFORM.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + list(PLATFORM.glob("fake*.lef"))
    paths += list(Path("build").glob("*/shp_pipe.lef"))
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", path.read_text(), re.M | re.S):
            sizes.setdefault(name, (float(width), float(height)))
    return sizes


def settings_of(level):
    text = Path(f"flow/settings/{level}.tcl").read_text()
    values = {}
    for name, value in re.findall(r"^set (\w+) (.+?)\s*$", text, re.M):
        values[name] = value.strip("{}")
    return values


class Check:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)


def box(design, sizes, name):
    master, x, y, orient = design.components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_macros(check, design, sizes, settings, core):
    macros = [name for name, (master, *_) in design.components.items() if master.startswith(("fake", "shp_pipe"))]
    boxes = {name: box(design, sizes, name) for name in macros}
    halo = float(settings["macro_halo"])

    # Macros abut, sit flush with the core edge or stand at least the macro gap apart across the rows, unless
    # the gap holds no rows, so that no short row loses its taps.
    for name, (x0, y0, x1, y1) in boxes.items():
        gaps = [(x0 - core[0], (core[0], y0, x0, y1)), (core[2] - x1, (x1, y0, core[2], y1))]
        for other, (u0, v0, u1, v1) in boxes.items():
            if other != name and v0 < y1 and y0 < v1 and u0 >= x1:
                gaps.append((u0 - x1, (x1, max(y0, v0), u0, min(y1, v1))))
        for gap, (g0, h0, g1, h1) in gaps:
            inside = (g0 + 0.01, h0 + 0.01, g1 - 0.01, h1 - 0.01)
            if EDGE < gap < MACRO_GAP - EDGE and any(overlap(row, inside) for row in design.rows):
                check.expect(False, f"{name}: a gap of {gap:.2f} um across the rows, neither abutting nor {MACRO_GAP} um")
    taps = defaultdict(list)
    for master, x, y, orient in design.components.values():
        if master.startswith("TAPCELL"):
            taps[round(y, 3)].append(x)
    for x0, y0, x1, y1 in design.rows:
        found = any(x0 - 0.01 <= x <= x1 for x in taps[round(y0, 3)])
        check.expect(found, f"row at ({x0:.2f}, {y0:.2f}), {x1 - x0:.2f} um long, has no tap")

    # keep-outs: no cell inside a macro's halo
    for name, (master, x, y, orient) in design.components.items():
        if master.startswith(("fake", "shp_pipe", "TAPCELL")):
            continue
        cell = box(design, sizes, name)
        for macro, (x0, y0, x1, y1) in boxes.items():
            if overlap(cell, (x0 - halo + 0.01, y0 - halo + 0.01, x1 + halo - 0.01, y1 + halo - 0.01)):
                check.expect(False, f"{name} lies in the {halo} um keep-out of {macro}")
                break
    return boxes


def pin_side(design, name):
    layer, x, y = design.pins[name]
    if abs(y - design.die[3]) < EDGE:
        return "north"
    if abs(y - design.die[1]) < EDGE:
        return "south"
    if abs(x - design.die[0]) < EDGE:
        return "west"
    if abs(x - design.die[2]) < EDGE:
        return "east"
    return "inside"


def facing(orient):
    return "west" if orient == "N" else "east" if orient == "FN" else orient


def check_pipe(check, design, sizes, settings, core):
    boxes = check_macros(check, design, sizes, settings, core)
    middle = (core[0] + core[2]) / 2

    # lane SRAMs face the core, the stores face away from each other, the slot heads face the stores
    for name, (master, x, y, orient) in design.components.items():
        if master == "fakeram_256x64":
            wanted = "east" if x < middle else "west"
            check.expect(facing(orient) == wanted, f"{name}: pins face {facing(orient)}, not the core ({wanted})")
            flush = abs(boxes[name][1] - core[1]) < 0.05 or abs(boxes[name][3] - core[3]) < 0.05
            gap = float(settings.get("lane_sram_gap", 0))
            paired = any(abs(boxes[name][1] - boxes[o][3] - gap) < EDGE or abs(boxes[o][1] - boxes[name][3] - gap) < EDGE
                         for o in boxes if o != name and design.components[o][0] == master)
            check.expect(flush or paired, f"{name}: neither flush with the core nor beside its lane partner")
        if master == "fakeram_256x128":
            wanted = "west" if boxes[name][2] <= middle + EDGE else "east"
            check.expect(facing(orient) == wanted, f"{name}: pins face {facing(orient)}, not outward ({wanted})")
        if master == "fakeregfile_128x64":
            stores = [boxes[o] for o in boxes if design.components[o][0] == "fakeram_256x128"]
            wanted = "west" if stores and x > max(b[2] for b in stores) else "east"
            check.expect(facing(orient) == wanted, f"{name}: pins face {facing(orient)}, not the stores ({wanted})")

    # pins: descriptors north, every other port south
    for name in design.pins:
        if name in ("VDD", "VSS"):
            layer = design.pins[name][0]
            check.expect(layer == settings["supply_pin_layer"], f"supply pin {name} on {layer}, not {settings['supply_pin_layer']}")
            continue
        wanted = "north" if name.startswith("desc_") else "south"
        check.expect(pin_side(design, name) == wanted, f"pin {name} on the {pin_side(design, name)} edge, not {wanted}")


def check_top(check, design, sizes, settings, core):
    boxes = check_macros(check, design, sizes, settings, core)
    pipes = sorted(name for name, (master, *_) in design.components.items() if master == "shp_pipe")
    check.expect(len(pipes) == 4, f"{len(pipes)} pipes, not 4")
    order = sorted(pipes, key=lambda name: boxes[name][0])
    check.expect(order == pipes, f"pipes from west to east are {order}")
    for left, right in zip(order, order[1:]):
        gap = boxes[right][0] - boxes[left][2]
        if gap < 50:
            check.expect(gap <= 12 + EDGE, f"channel between {left} and {right} is {gap:.2f} um, over 12")
    for position, name in enumerate(order):
        wanted = "N" if position < 2 else "FN"
        check.expect(design.components[name][3] == wanted, f"{name} is {design.components[name][3]}, not {wanted}")
        gap = core[3] - boxes[name][3]
        check.expect(abs(gap - float(settings["north_gap"])) < EDGE, f"{name} lies {gap:.2f} um under the north core edge")
    centre = (boxes[order[1]][2], boxes[order[2]][0])
    for name, (master, x, y, orient) in design.components.items():
        if master == "fakeregfile_128x64":
            check.expect(centre[0] < x < centre[1], f"{name} lies outside the centre column")
            wanted = "east" if x < sum(centre) / 2 else "west"
            check.expect(facing(orient) == wanted, f"{name}: pins face {facing(orient)}, not the column's middle ({wanted})")

    # pins: descriptors north over their pipe, releases south under it, clock south in the centre, the rest west
    for name in design.pins:
        if name in ("VDD", "VSS"):
            continue
        side = pin_side(design, name)
        pipe = re.match(r"(desc|rel)_p(\d)_", name)
        if pipe:
            wanted = "north" if pipe.group(1) == "desc" else "south"
            check.expect(side == wanted, f"pin {name} on the {side} edge, not {wanted}")
            x0, _, x1, _ = boxes[f"u_pipe{pipe.group(2)}"]
            check.expect(x0 <= design.pins[name][1] <= x1, f"pin {name} is not over u_pipe{pipe.group(2)}")
        elif name == "core_clk":
            check.expect(side == "south" and centre[0] < design.pins[name][1] < centre[1],
                         "core_clk is not on the south edge of the centre column")
        else:
            check.expect(side == "west", f"pin {name} on the {side} edge, not west")


def clock_of(design, net, depth=0):
    for inst, pin in design.nets.get(net, []):
        if inst == "PIN":
            return pin
    if depth > 30:
        return None
    for inst, pin in design.nets.get(net, []):
        master = design.components.get(inst, ("",))[0]
        if master.startswith("ICG") and pin == "GCLK":
            return clock_of(design, design.net_of.get((inst, "CLK")), depth + 1)
        if re.match(r"(BUF|INV|HB)", master) and pin == "Y":
            return clock_of(design, design.net_of.get((inst, "A")), depth + 1)
    return None


def spare_flops(design):
    # a spare flop is off the chains only while its scan input is on its cluster's tie cell
    spares = set()
    for name, (master, *_) in design.components.items():
        found = SPARE.match(name)
        if found and master.startswith("SDF"):
            tie_net = design.net_of.get((f"spare_{found.group(1)}_tie", "L"))
            if tie_net is not None and design.net_of.get((name, "SI")) == tie_net:
                spares.add(name)
    return spares


def check_scan(check, design, settings):
    flops = {name for name, (master, *_) in design.components.items() if master.startswith("SDF")}
    flops -= spare_flops(design)
    plain = [name for name, (master, *_) in design.components.items() if master.startswith("DFF")]
    check.expect(not plain, f"{len(plain)} flops have no scan twin, such as {plain[:1]}")
    readers = defaultdict(list)
    for net, terms in design.nets.items():
        for inst, pin in terms:
            if pin == "SI":
                readers[net].append(inst)
    def beyond(net, pin_wanted):
        # what a net reaches directly or through the buffers and inverter pairs that repair put in
        found, seen, todo = [], set(), [(net, 0)]
        while todo:
            net, inverted = todo.pop()
            if net is None or (net, inverted) in seen:
                continue
            seen.add((net, inverted))
            for inst, pin in design.nets.get(net, []):
                master = design.components.get(inst, ("",))[0]
                if pin == pin_wanted and not inverted:
                    found.append(inst)
                elif pin == "A" and re.match(r"(BUF|INV)", master):
                    todo.append((design.net_of.get((inst, "Y")), inverted ^ master.startswith("INV")))
        return found

    chained = set()
    for port, chains in (("core_clk", settings["core_chains"]), ("ring_clk", settings["ring_chains"])):
        for chain in chains.split():
            net = design.net_of.get(("PIN", f"scan_in[{chain}]"))
            members = []
            while True:
                following = beyond(net, "SI")
                if len(following) != 1 or len(members) > len(flops):
                    break
                members.append(following[0])
                net = design.net_of.get((following[0], "QN"))
            check.expect(members, f"chain {chain}: scan_in[{chain}] reaches no scan flop")
            if not members:
                continue
            reached = "PIN" in beyond(net, f"scan_out[{chain}]")
            check.expect(reached, f"chain {chain} does not end at scan_out[{chain}]")
            check.expect("meta_q" not in members[-1], f"chain {chain} ends on a synchronizer's first stage, {members[-1]}")
            clocks = {clock_of(design, design.net_of.get((flop, "CLK"))) for flop in members}
            check.expect(clocks == {port}, f"chain {chain} is clocked by {sorted(map(str, clocks))}, not {port} alone")
            check.expect(not chained & set(members), f"chain {chain} shares flops with another chain")
            chained |= set(members)
    check.expect(chained == flops, f"{len(flops - chained)} scan flops are on no chain")
    net = design.net_of.get(("PIN", "scan_en"))
    se_direct = sum(1 for inst, pin in design.nets.get(net, []) if pin == "SE")
    check.expect(se_direct < 64, f"scan_en drives {se_direct} scan enables without a buffer")


def check_layers(check, design, settings, level):
    low, high = settings["signal_layers"].split("-")
    limits = Path(f"signoff/{level}.limits.toml").read_text()
    top_layer = re.search(r'^top_layer = "(\w+)"', limits, re.M).group(1)
    check.expect(high == top_layer, f"signal layers end at {high}, the limits at {top_layer}")
    check.expect(LAYERS.index(high) < LAYERS.index("M8"), "signals reach M8 or M9, which carry power only")
    for name, (layer, x, y) in design.pins.items():
        if name not in ("VDD", "VSS"):
            check.expect(LAYERS.index(layer) <= LAYERS.index(high), f"pin {name} on {layer}, above {high}")


PENDING_KEY = "floorplan-starting-utilization"


def pending_keys(path="signoff/pending"):
    return [line.split()[0] for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]


def utilization(design, sizes, core, only=None):
    area = 0.0
    for name, (master, *_) in design.components.items():
        if only is None or only(name):
            width, height = sizes[master]
            area += width * height
    return area / ((core[2] - core[0]) * (core[3] - core[1]))


def main():
    level, placed = sys.argv[1], sys.argv[2]
    settings = settings_of(level)
    sizes = lef_sizes()
    design = Design(placed)
    margin = float(settings["core_margin"])
    core = (design.die[0] + margin, design.die[1] + margin, design.die[2] - margin, design.die[3] - margin)
    check = Check()

    aspect = (design.die[3] - design.die[1]) / (design.die[2] - design.die[0])
    if level == "shp_pipe":
        check.expect(abs((core[3] - core[1]) / (core[2] - core[0]) - 1.5) < 0.02, f"core is {aspect:.3f} tall for its width, not 1.5")
        # The spare cells are placed after the floorplan and hold their sites from then on, so the starting
        # utilization that is judged counts them, taken from this layout.
        start = Design(Path(placed).with_name("floorplan.def"))
        netlist_use = utilization(start, sizes, core)
        spare_use = utilization(design, sizes, core, lambda name: SPARE.match(name))
        start_use = netlist_use + spare_use
        print(f"{level}: starting utilization {start_use:.1%} with the spares, {netlist_use:.1%} without them")
        met = abs(start_use - 0.63) < 0.02
        if PENDING_KEY in pending_keys():
            check.expect(not met, f"starting utilization {start_use:.1%} meets 63%, but {PENDING_KEY} is still listed")
            if not met:
                print(f"LISTED starting utilization {start_use:.1%}, not 63% ({PENDING_KEY} in signoff/pending)")
        else:
            check.expect(met, f"starting utilization {start_use:.1%}, not 63%")
        check_pipe(check, design, sizes, settings, core)
    else:
        check.expect(2.8 < 1 / aspect < 3.2, f"outline is {1 / aspect:.2f}:1, not about 3:1")
        check_top(check, design, sizes, settings, core)
    check_scan(check, design, settings)
    check_layers(check, design, settings, level)

    print(f"{level}: {check.passes} checks passed, placed utilization {utilization(design, sizes, core):.1%}")
    for failure in check.failures[:40]:
        print(f"FAIL {failure}")
    if len(check.failures) > 40:
        print(f"... and {len(check.failures) - 40} more")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
