#!/usr/bin/env python3
"""Hold the grid-only drop of each level to that level's share of the drop budget."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

LINE = re.compile(r"^(VDD|VSS) (cells|pipes) (\d+\.\d+)% (\d+\.\d+) mV at (.+)$")


def share_of(level):
    limits = tomllib.loads(Path(f"signoff/{level}.limits.toml").read_text())
    return float(limits["limits"]["ir_drop_pct"])


def check(level, report):
    share = share_of(level)
    needed = {("VDD", "cells"), ("VSS", "cells")}
    if level == "shp_top":
        needed |= {("VDD", "pipes"), ("VSS", "pipes")}

    failures = []
    seen = set()
    text = Path(report).read_text() if Path(report).is_file() else None
    if text is None:
        return [f"no report {report}"]
    for line in text.splitlines():
        if not line.strip():
            continue
        match = LINE.match(line)
        if not match:
            failures.append(f"unparsed line: {line}")
            continue
        net, kind, percent, _, where = match.groups()
        seen.add((net, kind))
        verdict = "ok" if float(percent) <= share else "over"
        print(f"{level} {net} {kind}: {percent}% against {share}% ({verdict}) at {where}")
        if verdict == "over":
            failures.append(f"{net} {kind} {percent}% exceeds the level's share of {share}%")
    for net, kind in sorted(needed - seen):
        failures.append(f"no figure for {net} {kind}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["shp_pipe", "shp_top"])
    parser.add_argument("--report", help="default build/grid/LEVEL/grid_drop.txt")
    args = parser.parse_args()

    failures = check(args.level, args.report or f"build/grid/{args.level}/grid_drop.txt")
    for failure in failures:
        print(f"FAIL {args.level}: {failure}")
    if failures:
        return 1
    print(f"PASS {args.level}: grid-only drop within the share")
    return 0


if __name__ == "__main__":
    sys.exit(main())
