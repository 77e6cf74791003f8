#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


def read_sections(path):
    lines = Path(path).read_text().split("\n")
    sections = {}
    for index, line in enumerate(lines):
        if re.match(r"^(SPECIALNETS|NETS) \d+ ;", line):
            sections[line.split()[0]] = [index, None]
        elif line.startswith("END SPECIALNETS"):
            sections["SPECIALNETS"][1] = index
        elif line.startswith("END NETS"):
            sections["NETS"][1] = index
    if "NETS" not in sections or sections["NETS"][1] is None:
        raise SystemExit(f"eco_def: {path} has no NETS section")
    return lines, sections


def statements(lines, start, end):
    result = []
    current = []
    for line in lines[start + 1:end]:
        if not line.strip():
            continue
        current.append(line)
        if line.rstrip().endswith(";"):
            result.append("\n".join(current))
            current = []
    if current:
        raise SystemExit("eco_def: a net statement does not end")
    return result


def net_name(statement):
    return statement.split()[1]


def layer_widths(tech_lef, units):
    widths = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "WIDTH" and layer and layer not in widths:
            widths[layer] = int(round(float(words[1]) * units))
        elif words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
    return widths


def via_layers(tech_lef, lines, sections):
    layers = {}
    name = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            layers[name] = []
        elif name and words[:1] == ["LAYER"] and words[1].startswith("M"):
            layers[name].append(words[1])
        elif name and words[:2] == ["END", name]:
            name = None
    for line in lines:
        if line.startswith("END VIAS"):
            break
        words = line.split()
        if words[:1] == ["-"]:
            metals = [word for word in words if re.fullmatch(r"M\d+", word)]
            layers[words[1]] = list(dict.fromkeys(metals))
    return layers


def held(statement, widths, vias):
    tokens = statement.replace(";", " ; ").split()
    name = tokens[1]
    index = 2
    pins = []
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        pins.append(" ".join(tokens[index:close + 1]))
        index = close + 1
    use = None
    routes = []
    while index < len(tokens) and tokens[index] != ";":
        if tokens[index] == "+" and tokens[index + 1] == "USE":
            use = tokens[index + 2]
            index += 3
        elif tokens[index] == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index += 2
            end = index
            while end < len(tokens) and not (tokens[end] == "+" or tokens[end] == ";"):
                end += 1
            routes.append(tokens[index:end])
            index = end
        elif tokens[index] == "+":
            index += 2
            while index < len(tokens) and tokens[index] not in ("+", ";"):
                index += 1
        else:
            raise SystemExit(f"eco_def: net {name}: cannot read {tokens[index]}")
    shapes = []
    rects = []
    for route in routes:
        paths = []
        current = []
        for token in route:
            if token == "NEW":
                paths.append(current)
                current = []
            else:
                current.append(token)
        paths.append(current)
        for path in paths:
            shapes_of_path(name, path, widths, vias, shapes, rects)
    text = [f"    - {name} " + " ".join(pins)]
    if use:
        text.append(f"      + USE {use}")
    for position, shape in enumerate(shapes):
        text.append(("      + ROUTED " if position == 0 else "      NEW ") + shape)
    for rect in rects:
        text.append(f"      + RECT {rect}")
    text[-1] += " ;"
    return "\n".join(text)


def shapes_of_path(name, path, widths, vias, shapes, rects):
    layer = path[0]
    index = 1
    last = None
    while index < len(path):
        token = path[index]
        if token in ("TAPER",):
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "(":
            close = path.index(")", index)
            values = path[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            point = (x, y)
            if last is not None:
                width = widths[layer]
                half = width // 2
                shapes.append(f"{layer} {width} ( {last[0]} {last[1]} {half} ) ( {x} {y} {half} )")
            last = point
            index = close + 1
        elif token == "VIRTUAL":
            close = path.index(")", index)
            values = path[index + 2:close]
            last = (int(values[0]) if values[0] != "*" else last[0], int(values[1]) if values[1] != "*" else last[1])
            index = close + 1
        elif token == "RECT":
            close = path.index(")", index)
            dx1, dy1, dx2, dy2 = map(int, path[index + 2:close])
            rects.append(f"{layer} ( {last[0] + dx1} {last[1] + dy1} ) ( {last[0] + dx2} {last[1] + dy2} )")
            index = close + 1
        else:
            if token not in vias:
                raise SystemExit(f"eco_def: net {name}: unknown via {token}")
            shapes.append(f"{layer} {widths[layer]} ( {last[0]} {last[1]} ) {token}")
            others = [metal for metal in vias[token] if metal != layer]
            if others:
                layer = others[0]
            index += 1
            if index < len(path) and path[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                index += 1


def hold(arguments):
    lines, sections = read_sections(arguments.def_in)
    touched = set(Path(arguments.touched).read_text().split())
    units = 1000
    for line in lines[:50]:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
    widths = layer_widths(arguments.tech_lef, units)
    vias = via_layers(arguments.tech_lef, lines, sections)
    nets_start, nets_end = sections["NETS"]
    special_start, special_end = sections["SPECIALNETS"]
    regular = []
    kept = []
    for statement in statements(lines, nets_start, nets_end):
        if net_name(statement) in touched:
            regular.append(statement)
        else:
            kept.append(held(statement, widths, vias))
    specials = statements(lines, special_start, special_end)
    missing = touched - {net_name(statement) for statement in regular}
    if missing:
        raise SystemExit(f"eco_def: touched nets missing from {arguments.def_in}: {sorted(missing)[:5]}")
    out = lines[:special_start]
    out.append(f"SPECIALNETS {len(specials) + len(kept)} ;")
    out.extend(specials)
    out.extend(kept)
    out.extend(lines[special_end:nets_start])
    out.append(f"NETS {len(regular)} ;")
    out.extend(regular)
    out.extend(lines[nets_end:])
    Path(arguments.def_out).write_text("\n".join(out))
    print(f"eco_def: {len(kept)} nets held as special, {len(regular)} left to route")
    return 0


def splice(arguments):
    lines, sections = read_sections(arguments.def_in)
    routed_lines, routed_sections = read_sections(arguments.routed)
    touched = set(Path(arguments.touched).read_text().split())
    routed = {}
    for statement in statements(routed_lines, *routed_sections["NETS"]):
        if net_name(statement) in touched:
            routed[net_name(statement)] = statement
    missing = touched - set(routed)
    if missing:
        raise SystemExit(f"eco_def: the routed DEF lacks {sorted(missing)[:5]}")
    start, end = sections["NETS"]
    out = lines[:start + 1]
    count = 0
    for statement in statements(lines, start, end):
        name = net_name(statement)
        if name in touched:
            pins = re.findall(r"\( \S+ \S+ \)", statement.split("+")[0])
            new_pins = re.findall(r"\( \S+ \S+ \)", routed[name].split("+")[0])
            if sorted(pins) != sorted(new_pins):
                raise SystemExit(f"eco_def: net {name} has other pins after routing")
            statement = routed[name]
            count += 1
        out.append(statement)
    out.extend(lines[end:])
    Path(arguments.def_out).write_text("\n".join(out))
    print(f"eco_def: {count} routed nets spliced into {arguments.def_out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["hold", "splice"])
    parser.add_argument("--def-in", required=True)
    parser.add_argument("--def-out", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--tech-lef")
    parser.add_argument("--routed")
    arguments = parser.parse_args()
    return hold(arguments) if arguments.command == "hold" else splice(arguments)


if __name__ == "__main__":
    sys.exit(main())
