#!/usr/bin/env python3

import argparse
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy

from check_floorplan import SPARE, Design, lef_sizes

OTHER = ("TAPCELL", "FILLER", "DECAP", "fake", "shp_pipe")
SITE = 0.054
ROW_HEIGHT = 0.27


def largest_distance(rows, centres):
    # Manhattan distance from every site of every row, on the row's centre line, to the nearest cluster centre
    parts = []
    for x0, y0, x1, y1 in rows:
        along = numpy.arange(x0 + SITE / 2, x1, SITE)
        parts.append(numpy.stack([along, numpy.full_like(along, y0 + ROW_HEIGHT / 2)], axis=1))
    points = numpy.concatenate(parts)
    nearest = numpy.full(len(points), numpy.inf)
    for x, y in centres:
        numpy.minimum(nearest, numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y), out=nearest)
    worst = int(numpy.argmax(nearest))
    return nearest[worst], points[worst], len(points)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--stage", default="final")
    arguments = parser.parse_args()
    sizes = lef_sizes()
    failed = False
    for level in arguments.levels:
        layout = Path(f"build/{level}/{arguments.stage}.def")
        listed = Path(f"build/{level}/spares.txt")
        if not layout.is_file() or not listed.is_file():
            print(f"{level}: {layout} or {listed} is missing")
            failed = True
            continue
        design = Design(layout)
        origins = {int(line.split()[0]): line.split()[1] for line in listed.read_text().splitlines() if line.strip()}

        mix = Counter()
        spare_area = tie_area = logic_area = 0.0
        cells = defaultdict(list)
        for name, (master, x, y, orient) in design.components.items():
            width, height = sizes[master]
            found = SPARE.match(name)
            if found:
                cells[int(found.group(1))].append((x + width / 2, y + height / 2))
                if master.startswith("TIELO"):
                    tie_area += width * height
                else:
                    mix[master] += 1
                    spare_area += width * height
            elif not master.startswith(OTHER):
                logic_area += width * height
        if not cells:
            print(f"{level}: no spares in {layout}")
            failed = True
            continue

        centres = [tuple(numpy.mean(points, axis=0)) for cluster, points in sorted(cells.items())]
        distance, where, samples = largest_distance(design.rows, centres)
        kinds = Counter(origins.get(cluster, "unlisted") for cluster in cells)
        count = sum(mix.values())
        print(f"{level} ({layout})")
        print(f"  clusters          {len(cells)}: {kinds['grid']} on the grid, {kinds['dense']} in dense bins")
        print(f"  spares            {count}, and {len(cells)} tie cells")
        for master, number in sorted(mix.items()):
            print(f"    {master:24} {number:5d}")
        print(f"  area              {spare_area:.1f} um2 of spares, {spare_area + tie_area:.1f} um2 with the tie cells")
        print(f"  standard cells    {logic_area:.1f} um2 (every standard cell but spares, taps and fill)")
        print(f"  share             {spare_area / logic_area:.2%} of it, {(spare_area + tie_area) / logic_area:.2%} "
              f"with the tie cells")
        print(f"  largest distance  {distance:.1f} um (Manhattan, from ({where[0]:.2f}, {where[1]:.2f}) to the "
              f"nearest cluster centre, over {samples} sites)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
