#!/usr/bin/env python3

import argparse
import hashlib
import re
import shutil
import subprocess
import sys
from pathlib import Path

MODES = {"func": (0, 0), "scan_shift": (1, 1), "mbist": (0, 0)}


def sources(level, build):
    folder = build / level
    views = {
        f"{level}.gds": folder / f"{level}.gds",
        f"{level}.lef": folder / f"{level}.lef",
        f"{level}.v": folder / "final.v",
        f"{level}_slow.spef": folder / "final_slow.spef",
        f"{level}_fast.spef": folder / "final_fast.spef",
    }
    for corner in ("ss", "tt", "ff"):
        views[f"{level}_{corner}.lib"] = folder / f"{level}_{corner}.lib"
    for mode in MODES:
        views[f"{level}.{mode}.sdc"] = folder / f"views_{mode}.sdc"
    return views


def bits(declarations):
    found = set()
    for width, names in declarations:
        for name in names.split(","):
            name = name.strip()
            if not width:
                found.add(name)
                continue
            high, low = (int(value) for value in width.split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                found.add(f"{name}[{bit}]")
    return found


def netlist_ports(text, level):
    module = re.search(rf"^module {level} \((.*?)^endmodule", text, re.S | re.M)
    if not module:
        return None
    declarations = re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+:\d+)\]\s+)?([\w,\s]+?);", module.group(1), re.M)
    return bits(declarations)


def lef_pins(text, level):
    macro = re.search(rf"^MACRO {level}\s*$(.*?)^END {level}\s*$", text, re.S | re.M)
    if not macro:
        return None, set()
    body = macro.group(1)
    pins = set(re.findall(r"^\s*PIN (\S+)", body, re.M))
    supplies = set(re.findall(r"^\s*PIN (\S+)\s*$(?:(?!^\s*END).)*?USE (?:POWER|GROUND)", body, re.S | re.M))
    uses = set(re.findall(r"USE (POWER|GROUND)", body))
    return pins - supplies, {"supplies": supplies, "uses": uses, "obs": "OBS" in body}


def liberty_pins(text):
    pins = set(re.findall(r'^\s*pin\("?([^")]+)"?\)', text, re.M))
    return {pin.replace("\\", "") for pin in pins}


def check(level, folder):
    errors = []
    files = sources(level, Path("."))
    for name in files:
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            errors.append(f"{name}: missing or empty")
    if errors:
        return errors

    ports = netlist_ports((folder / f"{level}.v").read_text(), level)
    if not ports:
        errors.append(f"{level}.v: no module {level} with ports")
        ports = set()

    pins, lef = lef_pins((folder / f"{level}.lef").read_text(), level)
    if pins is None:
        errors.append(f"{level}.lef: no MACRO {level}")
    else:
        if lef["uses"] != {"POWER", "GROUND"}:
            errors.append(f"{level}.lef: supply pins {sorted(lef['supplies'])}, uses {sorted(lef['uses'])}")
        if not lef["obs"]:
            errors.append(f"{level}.lef: no obstructions")
        if pins != ports:
            errors.append(f"{level}.lef: pins differ from the netlist's ports "
                          f"({len(pins - ports)} extra, {len(ports - pins)} missing)")

    for corner in ("ss", "tt", "ff"):
        text = (folder / f"{level}_{corner}.lib").read_text()
        if not re.search(rf"^library \({level}_{corner}\)", text, re.M):
            errors.append(f"{level}_{corner}.lib: library is not named {level}_{corner}")
        if not re.search(rf'^\s*cell \("?{level}"?\)', text, re.M):
            errors.append(f"{level}_{corner}.lib: no cell {level}")
        if not re.search(r"pg_type : primary_power", text) or not re.search(r"pg_type : primary_ground", text):
            errors.append(f"{level}_{corner}.lib: no supply pins")
        if liberty_pins(text) != ports:
            errors.append(f"{level}_{corner}.lib: pins differ from the netlist's ports")

    for corner in ("slow", "fast"):
        with (folder / f"{level}_{corner}.spef").open() as stream:
            head = stream.read(4096)
        if not head.startswith("*SPEF") or f'*DESIGN "{level}"' not in head:
            errors.append(f"{level}_{corner}.spef: no SPEF header for {level}")

    for mode, (scan_en, test_mode) in MODES.items():
        text = (folder / f"{level}.{mode}.sdc").read_text()
        for clock in ("core_clk", "ring_clk"):
            if not re.search(rf"create_clock -name {clock} .*\[get_ports {{?{clock}}}?\]", text):
                errors.append(f"{level}.{mode}.sdc: no clock {clock}")
        for port, value in (("scan_en", scan_en), ("test_mode", test_mode)):
            if not re.search(rf"set_case_analysis {value} \[get_ports {{?{port}}}?\]", text):
                errors.append(f"{level}.{mode}.sdc: {port} is not held at {value}")
        if "set_propagated_clock" not in text:
            errors.append(f"{level}.{mode}.sdc: clocks are not propagated")

    import klayout.db as db
    layout = db.Layout()
    layout.read(str(folder / f"{level}.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        errors.append(f"{level}.gds: top cells {tops}")
    return errors


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                               text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head + (" with uncommitted changes" if dirty else "")


def manifest(level, folder):
    lines = [f"level {level}", f"commit {commit()}"]
    for path in sorted(folder.iterdir()):
        if path.name == "MANIFEST":
            continue
        summary = hashlib.sha256()
        with path.open("rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                summary.update(block)
        lines.append(f"{path.name} {path.stat().st_size} {summary.hexdigest()}")
    (folder / "MANIFEST").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--build", default="build", type=Path)
    parser.add_argument("--out", default="build/views", type=Path)
    parser.add_argument("--check-only", action="store_true")
    arguments = parser.parse_args()

    failed = False
    for level in arguments.levels:
        folder = arguments.out / level
        if not arguments.check_only:
            if folder.exists():
                shutil.rmtree(folder)
            folder.mkdir(parents=True)
            for name, source in sources(level, arguments.build).items():
                if source.is_file():
                    shutil.copyfile(source, folder / name)
        errors = check(level, folder)
        for error in errors:
            print(f"views: {level}: {error}")
        if errors:
            failed = True
            continue
        if not arguments.check_only:
            manifest(level, folder)
        print(f"views: {level}: {len(list(folder.iterdir()))} files in {folder}, pins, supplies, clocks and modes agree")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
