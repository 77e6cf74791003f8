#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

# messages of the timer for a constraint whose objects are not found or whose lists are empty
UNMATCHED = re.compile(r"\[WARNING STA-(0363|0364|0365|0366|0367|0471|0472|0473)\] (.*)")
UNCLOCKED = re.compile(r"^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.\n((?:  \S+\n?)*)", re.M)
SPARE_CLOCK = re.compile(r"^spare_\d+_flop/CLK$")


def pending_keys(path):
    keys = []
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, level, check):
    return any(key == f"{level}:{check}" or key.startswith(f"{level}:{check}:") for key in keys)


def figures_of(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        name, value = line.split()
        figures[name] = float(value)
    return figures


def check_level(build, level, stage, keys):
    build = Path(build) / level
    failures = []
    figures_path = build / f"{stage}_figures.txt"
    if not figures_path.is_file():
        return [f"{figures_path} is missing: the stage did not run"]
    figures = figures_of(figures_path)
    for name in ("illegal_macros", "unconnected_supply_pins", "unrouted_nets", "router_violations"):
        if name not in figures:
            failures.append(f"{figures_path} has no {name}")

    if figures.get("illegal_macros", 0):
        failures.append(f"{figures['illegal_macros']:.0f} illegal macro placements (reports/{stage}_layout.rpt)")
    if figures.get("unconnected_supply_pins", 0):
        failures.append(f"{figures['unconnected_supply_pins']:.0f} supply pins on no net (reports/{stage}_layout.rpt)")
    if figures.get("unrouted_nets", 0):
        failures.append(f"{figures['unrouted_nets']:.0f} nets without wires (reports/{stage}_layout.rpt)")
    if figures.get("router_violations", 0) and not listed(keys, level, "routing"):
        failures.append(f"{figures['router_violations']:.0f} router violations, and signoff/pending lists no {level}:routing")

    for name, value in sorted(figures.items()):
        if re.match(r"(setup|hold)_wns_ps_", name) and value < 0 and not listed(keys, level, "slack"):
            failures.append(f"{name} is {value} ps, and signoff/pending lists no {level}:slack")

    setup_check = build / "reports" / f"{stage}_check_setup.rpt"
    if not setup_check.is_file():
        failures.append(f"{setup_check} is missing")
    else:
        text = setup_check.read_text()
        if re.search(r"unconstrained|no clock|no input delay|no output delay|loop", text, re.I):
            failures.append(f"check_setup finds gaps in the constraints: {setup_check}")

        # only the spare flops, whose clock pins are tied, may go without a clock
        for count, pins in UNCLOCKED.findall(text):
            pins = pins.split()
            if len(pins) != int(count):
                failures.append(f"{setup_check} lists {len(pins)} of {count} unclocked register pins")
            for pin in pins:
                if not SPARE_CLOCK.match(pin):
                    failures.append(f"register pin {pin} has no clock ({setup_check})")

    for log in sorted(build.glob("logs/*.log")):
        for match in UNMATCHED.finditer(log.read_text(errors="replace")):
            failures.append(f"{log.name}: constraint matches nothing: {match.group(2)}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--stage", default="eco")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--build", default="build")
    arguments = parser.parse_args()
    keys = pending_keys(arguments.pending)
    failed = False
    for level in arguments.levels:
        failures = check_level(arguments.build, level, arguments.stage, keys)
        for failure in failures:
            print(f"FAIL {level}: {failure}")
        if not failures:
            print(f"{level}: {arguments.stage} passes the flow checks")
        failed |= bool(failures)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
