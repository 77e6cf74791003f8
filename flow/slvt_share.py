#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from check_floorplan import SPARE, lef_sizes, settings_of

SLVT_LIMIT = 0.32
PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "TIE")
FILL = ("FILLER", "DECAP")
BLOCKS = ("fake", "shp_pipe")
PIPES = 4


def read_def(path):
    text = Path(path).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
    die = [int(value) / dbu for value in corners]
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    components = re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise SystemExit(f"slvt: {path} declares {section.group(1)} components, {len(components)} were read")
    spares = Counter(master for name, master in components if SPARE.match(name))
    return die, Counter(master for name, master in components), spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="placed")
    parser.add_argument("--pipe-def")
    parser.add_argument("--top-def")
    arguments = parser.parse_args()
    paths = {"shp_pipe": arguments.pipe_def or f"build/shp_pipe/{arguments.stage}.def",
             "shp_top": arguments.top_def or f"build/shp_top/{arguments.stage}.def"}
    sizes = lef_sizes()

    counts = {}
    failures = []
    print(f"{'level':10} {'cells':>8} {'SLVT':>8} {'share':>7}")
    for level, path in paths.items():
        if not Path(path).is_file():
            print(f"{level:10} {path} is missing")
            failures.append(f"{level}: no DEF")
            continue
        die, masters, spares = read_def(path)
        unknown = sorted(master for master in masters if master not in sizes)
        if unknown:
            failures.append(f"{level}: masters without a LEF size, such as {unknown[0]}")
            continue
        # spares are RVT and idle, so the share is taken over the logic without them
        logic = {master: count - spares[master] for master, count in masters.items()
                 if not master.startswith(PHYSICAL + BLOCKS)}
        cells = sum(logic.values())
        slvt = sum(count for master, count in logic.items() if master.endswith("_ASAP7_75t_SL"))
        if not cells:
            failures.append(f"{level}: no standard cells in {path}")
            continue
        counts[level] = (cells, slvt, masters.get("shp_pipe", 0))
        print(f"{level:10} {cells:8d} {slvt:8d} {slvt / cells:7.1%}   {sum(spares.values())} spares left out")
        if slvt / cells > SLVT_LIMIT:
            failures.append(f"{level}: SLVT on {slvt / cells:.1%} of cells, over {SLVT_LIMIT:.0%}")

        # Utilization counts cells, spares, taps and macros over the core, as the floorplan check does, and leaves
        # out filler and decap cells. Density counts the same cells over the core left beside the macros.
        if level == "shp_pipe":
            margin = float(settings_of(level)["core_margin"])
            core = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
            area = {"cells": 0.0, "macros": 0.0, "fill": 0.0}
            for master, count in masters.items():
                width, height = sizes[master]
                kind = "macros" if master.startswith(BLOCKS) else "fill" if master.startswith(FILL) else "cells"
                area[kind] += count * width * height
            print(f"{level:10} core {core:.0f} um2, macros {area['macros']:.0f}, cells and taps {area['cells']:.0f}, "
                  f"utilization {(area['cells'] + area['macros']) / core:.1%}, "
                  f"density beside the macros {area['cells'] / (core - area['macros']):.1%}")

    # the whole chip: the top's own cells and those of its pipes
    if len(counts) == 2:
        pipe_cells, pipe_slvt, _ = counts["shp_pipe"]
        top_cells, top_slvt, pipes = counts["shp_top"]
        if pipes != PIPES:
            failures.append(f"shp_top: {pipes} pipes placed, not {PIPES}")
        cells = top_cells + pipes * pipe_cells
        slvt = top_slvt + pipes * pipe_slvt
        print(f"{'chip':10} {cells:8d} {slvt:8d} {slvt / cells:7.1%}")
        if slvt / cells > SLVT_LIMIT:
            failures.append(f"chip: SLVT on {slvt / cells:.1%} of cells, over {SLVT_LIMIT:.0%}")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
