#!/usr/bin/env python3

import re
import sys
from pathlib import Path

from check_floorplan import SPARE, Design, lef_sizes, settings_of


def synthesized(level):
    netlist = Path(f"build/{level}/synth.v")
    if not netlist.is_file():
        return None
    masters = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|\w+)\s*\(", netlist.read_text(), re.M)
    return sum(1 for master in masters if "ASAP7" in master)


def main():
    sizes = lef_sizes()
    # spares, with their tie cells, stand apart from the logic that they serve, and count towards utilization
    print(f"{'level':10} {'synth':>8} {'placed':>8} {'flops':>7} {'cell um2':>9} {'SLVT':>7} {'LVT':>7} {'spares':>7} "
          f"{'spare um2':>9} {'util':>6}")
    for level in sys.argv[1:]:
        placed = Path(f"build/{level}/placed.def")
        if not placed.is_file():
            print(f"{level:10} not placed")
            continue
        design = Design(placed)
        margin = float(settings_of(level)["core_margin"])
        core_area = (design.die[2] - design.die[0] - 2 * margin) * (design.die[3] - design.die[1] - 2 * margin)
        cells = slvt = lvt = flops = spares = 0
        area = cell_area = spare_area = 0.0
        for name, (master, *_) in design.components.items():
            width, height = sizes[master]
            area += width * height
            if master.startswith(("TAPCELL", "fake", "shp_pipe")):
                continue
            if SPARE.match(name):
                spares += 1
                spare_area += width * height
                continue
            cells += 1
            cell_area += width * height
            slvt += master.endswith("_SL")
            lvt += master.endswith("_L")
            flops += master.startswith(("SDF", "DFF"))
        print(f"{level:10} {synthesized(level) or 0:8d} {cells:8d} {flops:7d} {cell_area:9.0f} {slvt / cells:7.1%} "
              f"{lvt / cells:7.1%} {spares:7d} {spare_area:9.1f} {area / core_area:6.1%}")


if __name__ == "__main__":
    main()
