#!/usr/bin/env python3
"""Drop of both levels on one grid: the partitions flattened into the top and fed from the bumps."""

import argparse
import csv
import re
import sys
from pathlib import Path

POINT = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(\s+-?\d+)?\s*\)")
MIRROR = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
PLACED = re.compile(r"^(\s*- )(\S+) (\S+)(.*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\w+)(.*)$")
SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "NONDEFAULTRULES", "BLOCKAGES")
VOLTS = 0.7
BUDGET_PCT = 2.4


def sections(path):
    """A DEF's sections by name, and the header lines before them as HEAD."""
    parts = {"HEAD": []}
    current = "HEAD"
    for line in Path(path).read_text().splitlines():
        word = line.split(" ", 1)[0]
        if current == "HEAD":
            if word in SECTIONS:
                current = word
                parts[current] = []
            elif word not in ("ROW", "TRACKS", "GCELLGRID", "END"):
                parts["HEAD"].append(line)
        elif line.startswith(f"END {current}"):
            current = "HEAD"
        else:
            parts[current].append(line)
    return parts


def statements(lines):
    """A section's lines grouped into its ';'-ended statements."""
    group = []
    for line in lines:
        group.append(line)
        if line.rstrip().endswith(";"):
            yield group
            group = []
    if group:
        sys.exit(f"ir_flat: unterminated statement: {group[0]}")


def solved_watts(path):
    """Instance powers that a sign-off drop run gave its solver, by unescaped name."""
    match = re.search(r"^set ::so::watts \[list (.*)\]$", Path(path).read_text(), re.M)
    if not match:
        sys.exit(f"ir_flat: no instance powers in {path}")
    pairs = re.findall(r'"([^"]*)" "([^"]*)"', match.group(1))
    return {name.replace("\\", ""): float(watts) for name, watts in pairs}


def cell_widths(lefs):
    widths = {}
    for lef in lefs:
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                widths[macro] = round(float(words[1]) * 1000)
    return widths


def merge(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    top = sections(args.top_def)
    pipe = sections(args.pipe_def)
    width = int(re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", "\n".join(pipe["HEAD"])).group(1))
    widths = cell_widths(args.lef)

    places = {}
    for line in top["COMPONENTS"]:
        match = PLACED.match(line)
        if match and match.group(2) in args.pipes:
            places[match.group(2)] = (int(match.group(5)), int(match.group(6)), match.group(8))
    for name in args.pipes:
        if name not in places:
            sys.exit(f"ir_flat: {name} is not placed in {args.top_def}")
        if places[name][2] not in ("N", "FN"):
            sys.exit(f"ir_flat: orientation {places[name][2]} of {name} is not handled")

    # the partition's vias, renamed
    via_names = set()
    vias = list(top.get("VIAS", []))
    for group in statements(pipe.get("VIAS", [])):
        name = group[0].split()[1]
        via_names.add(name)
        group[0] = group[0].replace(f"- {name} ", f"- p_{name} ", 1)
        vias.extend(group)

    components = [line for line in top["COMPONENTS"]
                  if not (PLACED.match(line) and PLACED.match(line).group(2) in args.pipes)]
    extra = {"VDD": [], "VSS": []}
    for instance in args.pipes:
        origin_x, origin_y, orient = places[instance]
        mirror = orient == "FN"

        def move_x(x, size=0):
            return origin_x + (width - x - size if mirror else x)

        def move_point(match):
            x, y, ext = match.group(1), match.group(2), match.group(3) or ""
            x = x if x == "*" else str(move_x(int(x)))
            y = y if y == "*" else str(origin_y + int(y))
            return f"( {x} {y}{ext} )"

        # cells, moved and renamed
        for line in pipe["COMPONENTS"]:
            match = PLACED.match(line)
            if not match:
                sys.exit(f"ir_flat: unparsed component line: {line}")
            lead, name, master, middle, x, y, close, cell_orient, rest = match.groups()
            if master.startswith("FILLER"):
                continue
            x = int(x)
            if mirror:
                if master not in widths:
                    sys.exit(f"ir_flat: no width for {master}")
                x = move_x(x, widths[master])
                cell_orient = MIRROR[cell_orient]
            else:
                x = move_x(x)
            components.append(f"{lead}{instance}__{name} {master}{middle}{x} {origin_y + int(y)}{close}"
                              f"{cell_orient}{rest}")

        # supply wires, joined to the top's nets of the same name
        for group in statements(pipe["SPECIALNETS"]):
            net = group[0].split()[1]
            for line in group[1:]:
                text = line.strip().rstrip(";").strip()
                if not text:
                    continue
                if re.search(r"\b(RECT|POLYGON|VIRTUAL)\b", text):
                    sys.exit(f"ir_flat: routing shape not handled: {text}")
                text = re.sub(r"^\+ (ROUTED|FIXED|COVER) ", "NEW ", text)
                if not text.startswith("NEW "):
                    continue
                text = POINT.sub(move_point, text)
                last = text.split()[-1]
                if last in via_names:
                    text = text[: -len(last)] + "p_" + last
                extra[net].append("      " + text)

    special = []
    for group in statements(top["SPECIALNETS"]):
        net = group[0].split()[1]
        group[-1] = group[-1].rstrip().rstrip(";").rstrip()
        special.extend(line for line in group if line.strip())
        special.extend(extra.get(net, []))
        special.append("      ;")

    with open(out / "flat.def", "w") as stream:
        for line in top["HEAD"]:
            stream.write(("DESIGN shp_flat ;" if line.startswith("DESIGN ") else line) + "\n")
        stream.write(f"VIAS {sum(1 for _ in statements(vias))} ;\n" + "\n".join(vias) + "\nEND VIAS\n")
        stream.write(f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n")
        stream.write(f"SPECIALNETS {sum(1 for _ in statements(special))} ;\n" + "\n".join(special)
                     + "\nEND SPECIALNETS\nEND DESIGN\n")

    # instance power as sign-off solved each level with it; each copy draws the partition's own run
    top_watts = solved_watts(args.top_watts)
    pipe_watts = solved_watts(args.pipe_watts)
    with open(out / "instances.tsv", "w") as stream:
        stream.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for name, watts in top_watts.items():
            if name not in args.pipes:
                cell = "shp_pipe" if re.fullmatch(r"u_pipe\d", name) else "-"
                stream.write(f"{name}\t{cell}\t0\t0\t0\t{watts}\n")
        for instance in args.pipes:
            for name, watts in pipe_watts.items():
                stream.write(f"{instance}__{name}\t-\t0\t0\t0\t{watts}\n")
    blocks = [watts for name, watts in top_watts.items() if re.fullmatch(r"u_pipe\d", name)]
    (out / "block_watts.txt").write_text(f"{max(blocks)}\n")
    print(f"ir_flat: {' '.join(args.pipes)} flattened, {len(components)} cells, "
          f"{len(extra['VDD'])} + {len(extra['VSS'])} supply wires, {sum(pipe_watts.values()) * 1e3:.1f} mW a "
          f"partition, {sum(top_watts.values()) * 1e3:.1f} mW in all at the top")
    return 0


def worst(path, supply, keep):
    drop, where = -1.0, None
    with open(path) as stream:
        rows = csv.reader(stream)
        header = next(rows)
        if header[:2] != ["Instance", "Terminal"]:
            sys.exit(f"ir_flat: unexpected header in {path}")
        for instance, _, _, x, y, volts in rows:
            if keep(instance) and abs(float(volts) - supply) > drop:
                drop, where = abs(float(volts) - supply), f"{instance} ({x}, {y})"
    if where is None:
        sys.exit(f"ir_flat: no matching instance in {path}")
    return 100 * drop / VOLTS, where


def summarize(args):
    """Flat drop at the partitions against sign-off's two levels added at each partition's pin centres."""
    lines = []
    missed = False
    for net, supply in (("VDD", VOLTS), ("VSS", 0.0)):
        flat, flat_at = worst(Path(args.out) / f"{net}.voltage.csv", supply,
                              lambda name: name.split("__")[0] in args.pipes and "__" in name)
        top_cells, top_at = worst(Path(args.out) / f"{net}.voltage.csv", supply, lambda name: "__" not in name)
        centre, centre_at = worst(Path(args.top_signoff) / f"{net}.voltage.csv", supply,
                                  lambda name: name in args.pipes)
        own, own_at = worst(Path(args.pipe_signoff) / f"{net}.voltage.csv", supply, lambda name: True)
        verdict = "within" if flat <= BUDGET_PCT else "MISS, over"
        missed |= flat > BUDGET_PCT
        lines.append(f"{net} flat partitions {flat:.3f}% at {flat_at}, {verdict} the {BUDGET_PCT}% budget")
        lines.append(f"{net} flat top cells {top_cells:.3f}% at {top_at}")
        lines.append(f"{net} sign-off sum {centre + own:.3f}% = top {centre:.3f}% at the pin centre of {centre_at} "
                     f"+ partition {own:.3f}% at {own_at}; flat reads {abs(centre + own - flat):.3f} points "
                     f"{'less' if centre + own >= flat else 'more'}")
    (Path(args.out) / "flat_drop.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    merging = commands.add_parser("merge")
    merging.add_argument("--top-def", default="build/shp_top/final.def")
    merging.add_argument("--pipe-def", default="build/shp_pipe/final.def")
    merging.add_argument("--top-watts", default="build/signoff/shp_top/ir/VDD.tcl",
                         help="sign-off's drop script of the top, whose instance powers are taken")
    merging.add_argument("--pipe-watts", default="build/signoff/shp_pipe/ir/VDD.tcl")
    merging.add_argument("--lef", action="append", default=[], help="LEFs that give the partition's cell widths")
    for command in (merging, commands.add_parser("summarize")):
        command.add_argument("--pipes", nargs="+", default=["u_pipe0", "u_pipe1", "u_pipe2", "u_pipe3"])
        command.add_argument("--out", default="build/grid/flat")
    commands.choices["summarize"].add_argument("--top-signoff", default="build/signoff/shp_top/ir")
    commands.choices["summarize"].add_argument("--pipe-signoff", default="build/signoff/shp_pipe/ir")
    args = parser.parse_args()
    return merge(args) if args.command == "merge" else summarize(args)


if __name__ == "__main__":
    sys.exit(main())
