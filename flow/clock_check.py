#!/usr/bin/env python3
"""Hold flat timing across both levels to the clock targets and to slack in every mode.

Each argument is a figures file that flow/flat.tcl wrote for one mode (flat_figures_MODE.txt). Insertion delay and
skew come from the func mode: from the top's core_clk pin to every register and SRAM clock pin of both levels, late
arrival at the slow corner. The ring_clk figures are printed, with no target. A missing file or figure fails.
"""

import re
import sys
from pathlib import Path

INSERTION_PS = 650
SKEW_PS = 120
SLACKS = ("setup_wns_ps_slow", "setup_wns_ps_fast", "hold_wns_ps_slow", "hold_wns_ps_fast")
CLOCK = ("core_clk_sinks", "core_clk_insertion_min_ps", "core_clk_insertion_max_ps", "core_clk_skew_ps",
         "ring_clk_sinks", "ring_clk_insertion_min_ps", "ring_clk_insertion_max_ps", "ring_clk_skew_ps")


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        parts = line.split()
        if len(parts) != 2:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        figures[parts[0]] = float(parts[1])
    return figures


def main():
    paths = [Path(name) for name in sys.argv[1:]]
    if not paths:
        print("FAIL no figures files given")
        return 1
    failures = []
    for path in paths:
        match = re.search(r"flat_figures_(\w+)\.txt$", path.name)
        if not match:
            failures.append(f"{path}: not a flat figures file")
            continue
        mode = match.group(1)
        if not path.is_file():
            failures.append(f"{path} is missing: flat timing did not run in mode {mode}")
            continue
        try:
            figures = read_figures(path)
        except ValueError as error:
            failures.append(str(error))
            continue
        wanted = SLACKS + (CLOCK if mode == "func" else ())
        missing = [name for name in wanted if name not in figures]
        if missing:
            failures.append(f"{path} lacks {', '.join(missing)}")
            continue
        print(f"flat {mode}: " + ", ".join(f"{name} {figures[name]:.1f}" for name in SLACKS))
        for name in SLACKS:
            if figures[name] < 0:
                failures.append(f"flat {mode} {name} {figures[name]:.1f}")
        if mode == "func":
            print(f"flat core_clk: {figures['core_clk_sinks']:.0f} sinks, insertion "
                  f"{figures['core_clk_insertion_min_ps']:.1f} to {figures['core_clk_insertion_max_ps']:.1f} ps, "
                  f"skew {figures['core_clk_skew_ps']:.1f} ps")
            print(f"flat ring_clk: {figures['ring_clk_sinks']:.0f} sinks, insertion "
                  f"{figures['ring_clk_insertion_min_ps']:.1f} to {figures['ring_clk_insertion_max_ps']:.1f} ps, "
                  f"skew {figures['ring_clk_skew_ps']:.1f} ps, no target")
            if figures["core_clk_sinks"] < 1:
                failures.append("no core_clk sink has an arrival")
            if figures["core_clk_insertion_max_ps"] > INSERTION_PS:
                failures.append(f"insertion {figures['core_clk_insertion_max_ps']:.1f} ps, over {INSERTION_PS}")
            if figures["core_clk_skew_ps"] > SKEW_PS:
                failures.append(f"skew {figures['core_clk_skew_ps']:.1f} ps, over {SKEW_PS}")
    if not any(p.name == "flat_figures_func.txt" for p in paths):
        failures.append("no func mode figures: insertion and skew unchecked")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
