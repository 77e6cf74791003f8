#!/usr/bin/env python3

import math
import re
import sys
from pathlib import Path

PLATFORM = Path("/opt/orfs/flow/platforms/asap7/lef")
CELL_LEFS = [PLATFORM / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

# die sizes that keep the tracks of M3, M5 and the rows on the same grid after placement at the top
WIDTH_GRID = 0.432
HEIGHT_GRID = 2.16


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = path.read_text()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes.setdefault(name, (float(width), float(height)))
    return sizes


def instances(netlist, module):
    text = Path(netlist).read_text()
    body = re.search(rf"^module {module}\b.*?^endmodule", text, re.M | re.S).group(0)
    return [name for name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|\w+)\s*\(", body, re.M) if name != "module"]


def scan_twin(master):
    return re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master)


def snap(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def pipe_outline(settings, sizes):
    masters = instances(f"build/shp_pipe/synth.v", "shp_pipe")
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    for master in masters:
        width, height = sizes[scan_twin(master)]
        if master.startswith("fake"):
            macro_area += width * height
        else:
            cell_area += width * height
            cells += 1
    core_area = (cell_area + macro_area) / settings["start_utilization"]
    margin = settings["core_margin"]
    core_width = math.sqrt(core_area / settings["aspect"])
    die_width = snap(core_width + 2 * margin, WIDTH_GRID)
    die_height = snap(settings["aspect"] * core_width + 2 * margin, HEIGHT_GRID)
    derivation = [
        f"cells {cells}, {cell_area:.0f} um2 with every flop counted as its scan twin",
        f"macros {macro_area:.0f} um2",
        f"core {core_area:.0f} um2 at {settings['start_utilization']:.0%}, {core_width:.1f} x {settings['aspect'] * core_width:.1f} um",
        f"die {die_width:.3f} x {die_height:.3f} um with a core margin of {margin} um",
    ]
    return die_width, die_height, derivation


def top_outline(settings, sizes):
    pipe_width, pipe_height = sizes["shp_pipe"]
    masters = instances("build/shp_top/synth.v", "shp_top")
    cell_area = sum(math.prod(sizes[scan_twin(m)]) for m in masters if not m.startswith(("fake", "shp_pipe")))
    sram_area = sum(math.prod(sizes[m]) for m in masters if m.startswith("fake"))
    margin = settings["core_margin"]
    die_height = snap(pipe_height + settings["spine_height"] + settings["north_gap"] + 2 * margin, HEIGHT_GRID)
    pipes_width = 4 * pipe_width + 2 * settings["channel"]
    centre_width = settings["aspect"] * die_height - pipes_width - 2 * margin
    centre_least = (cell_area + sram_area) / settings["centre_utilization"] / die_height
    centre_width = snap(max(centre_width, centre_least), WIDTH_GRID)
    die_width = snap(pipes_width + centre_width + 2 * margin, WIDTH_GRID)
    derivation = [
        f"pipes {pipe_width:.3f} x {pipe_height:.3f} um, two channels of {settings['channel']} um",
        f"top logic {cell_area:.0f} um2 with scan flops, SRAMs {sram_area:.0f} um2",
        f"centre column {centre_width:.3f} um wide (at least {centre_least:.1f} um at {settings['centre_utilization']:.0%})",
        f"die {die_width:.3f} x {die_height:.3f} um, {die_width / die_height:.2f}:1",
    ]
    return die_width, die_height, derivation


def read_settings(level):
    settings = {}
    for name, value in re.findall(r"^set (\w+) ([\d.]+)\s*$", Path(f"flow/settings/{level}.tcl").read_text(), re.M):
        settings[name] = float(value)
    return settings


def main():
    level = sys.argv[1]
    settings = read_settings(level)
    sizes = lef_sizes(CELL_LEFS + list(PLATFORM.glob("fake*.lef")) + list(Path("build").glob("*/shp_pipe.lef")))
    if level == "shp_pipe":
        die_width, die_height, derivation = pipe_outline(settings, sizes)
    else:
        die_width, die_height, derivation = top_outline(settings, sizes)
    if settings.get("die_width"):
        die_width, die_height = settings["die_width"], settings["die_height"]
        derivation.append(f"frozen at {die_width:.3f} x {die_height:.3f} um")
    margin = settings["core_margin"]
    build = Path("build") / level
    build.joinpath("outline.txt").write_text("\n".join(derivation) + "\n")
    build.joinpath("outline.tcl").write_text(
        f"set die_area {{0 0 {die_width:.3f} {die_height:.3f}}}\n"
        f"set core_area {{{margin} {margin} {die_width - margin:.3f} {die_height - margin:.3f}}}\n")
    print("\n".join(derivation))


if __name__ == "__main__":
    main()
