#!/usr/bin/env python3

import argparse
import fnmatch
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_netlist as eco  # noqa: E402
import eco_prove  # noqa: E402

LIB_GROUPS = ["AO_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz", "OA_{vt}_SS_nldm_211120.lib.gz",
              "SEQ_{vt}_SS_nldm_220123.lib", "SIMPLE_{vt}_SS_nldm_211120.lib.gz"]
BUFFER_CELLS = re.compile(r"^(BUF|INV|HB)")


def liberty_files(lib_dir, macros):
    files = [f"{lib_dir}/asap7sc7p5t_{group.format(vt=vt)}" for vt in ("RVT", "LVT", "SLVT") for group in LIB_GROUPS]
    return files + [f"{lib_dir}/{macro}.lib" for macro in macros]


def log(message):
    print(f"eco_patch: {message}", flush=True)


# placement from LEF and DEF

def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        in_port = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "PORT" and pin:
                in_port = True
            elif words[0] == "RECT" and pin and in_port and pin not in macros[name]["pins"]:
                x1, y1, x2, y2 = map(float, words[1:5])
                macros[name]["pins"][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
            elif words[0] == "END":
                if pin and len(words) > 1 and words[1] == pin:
                    pin = None
                    in_port = False
                elif words[:1] == ["END"] and len(words) == 1:
                    in_port = False
                elif len(words) > 1 and words[1] == name:
                    name = None
    return macros


def read_def_places(path):
    components = {}
    pins = {}
    units = 1000.0
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) > 3:
                units = float(words[3])
            if words[0] == "COMPONENTS":
                section = "components"
                continue
            if words[0] == "PINS":
                section = "pins"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS"):
                section = None
                continue
            if words[0] == "NETS":
                break
            if section is None:
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] == "-":
                name = statement[1]
                place = None
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "COVER") and statement[index + 1] == "(":
                        place = (float(statement[index + 2]) / units, float(statement[index + 3]) / units,
                                 statement[index + 5])
                if section == "components":
                    components[name] = (statement[2], place)
                elif place:
                    pins[name] = place[:2]
            statement = []
    return components, pins


def read_def_layers(path):
    layers = {}
    inside = False
    net = None
    pattern = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)")
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.lstrip()
            if stripped.startswith("- "):
                net = stripped.split()[1]
                layers[net] = set()
            if net is not None:
                layers[net].update(pattern.findall(line))
    return layers


def pin_location(lef, components, instance, pin):
    master, place = components[instance]
    x, y, orient = place
    macro = lef.get(master)
    if macro is None:
        return (x, y)
    width, height = macro["size"]
    px, py = macro["pins"].get(pin.split("[")[0] if pin not in macro["pins"] else pin, (width / 2, height / 2))
    if pin in macro["pins"]:
        px, py = macro["pins"][pin]
    if orient in ("S", "FS"):
        py = height - py
    if orient in ("S", "FN"):
        px = width - px
    if orient in ("W", "E", "FW", "FE"):
        px, py = py, px
    return (x + px, y + py)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Places:
    def __init__(self, lef, components, ports):
        self.lef = lef
        self.components = components
        self.ports = ports

    def pin(self, instance, pin):
        if instance == "port":
            return self.ports.get(pin, (0.0, 0.0))
        return pin_location(self.lef, self.components, instance, pin)

    def net_pins(self, netlist, net):
        points = []
        driver = netlist.drivers.get(net)
        if driver and driver[0] != "assign":
            points.append(self.pin(*driver))
        for load in netlist.loads.get(net, []):
            if load[0] != "assign":
                points.append(self.pin(*load))
        return points


# patch computation

class Patcher:
    def __init__(self, arguments, cells):
        self.arguments = arguments
        self.cells = cells
        self.hold = dict((item.split("=")[0], int(item.split("=")[1])) for item in arguments.hold)
        self.ignored_ports = arguments.ignore_port
        self.extra_patterns = []
        self.confirmed = {}
        self.sat_calls = 0
        self.exhaustive_calls = 0

    def ignored(self, key):
        return key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in self.ignored_ports)

    def simulate(self):
        width = self.arguments.width + len(self.extra_patterns)
        self.base_sim = eco.Simulation(self.base, width, self.arguments.seed, self.hold, self.extra_patterns)
        self.new_sim = eco.Simulation(self.new, width, self.arguments.seed, self.hold, self.extra_patterns)
        self.mask = self.base_sim.mask
        self.base_keys = {key: (net, invert) for net, (key, invert) in self.base.points.items()}
        self.new_keys = {key: (net, invert) for net, (key, invert) in self.new.points.items()}

    def changed_endpoints(self):
        base_ends = eco.endpoints(self.base)
        new_ends = eco.endpoints(self.new)
        added = [key for key in new_ends if key not in base_ends and not self.ignored(key)]
        if added:
            raise SystemExit(f"eco_patch: the new netlist has endpoints that the base lacks, e.g. "
                             f"{[eco.key_text(key) for key in added[:5]]}; a metal-only patch adds no register")
        changed = []
        for key, end in new_ends.items():
            if self.ignored(key) or key not in base_ends:
                continue
            if self.new_sim.endpoint_value(end) != self.base_sim.endpoint_value(base_ends[key]):
                changed.append(key)
        self.base_ends = base_ends
        self.new_ends = new_ends
        return sorted(changed)

    def base_table(self, spare_instances):
        clock_pins = set()
        table = {}
        mask = self.mask
        excluded = set()
        for instance in self.base.instances.values():
            cell = instance.cell
            if instance.name in spare_instances or cell.kind == "icg":
                excluded.update(instance.pins.get(pin) for pin in cell.outputs)
            for pin in cell.clocks:
                if pin in instance.pins:
                    clock_pins.add(instance.pins[pin])
        excluded.update(clock_pins)
        for net, value in self.base_sim.values.items():
            if net in excluded or net.startswith("1'b") or value in (0, mask):
                continue
            canonical = min(value, value ^ mask)
            table.setdefault(canonical, []).append(net)
        self.table = table
        self.clock_nets = clock_pins

    # exact comparison of two nets: every input pattern when the support is small, else a SAT call

    def equal(self, new_net, base_net, invert):
        key = (new_net, base_net, invert)
        if key in self.confirmed:
            return self.confirmed[key]
        new_gates, new_support = eco.cone(self.new, [new_net], self.new.points)
        base_gates, base_support = eco.cone(self.base, [base_net], self.base.points)
        keys = sorted({self.new.points[net][0] for net in new_support} | {self.base.points[net][0] for net in base_support})
        if len(keys) <= self.arguments.exhaustive_limit:
            self.exhaustive_calls += 1
            result = self.exhaustive(keys, new_gates, new_support, new_net, base_gates, base_support, base_net, invert)
        else:
            self.sat_calls += 1
            result = self.satisfy(keys, new_gates, new_support, new_net, base_gates, base_support, base_net, invert)
        self.confirmed[key] = result
        return result

    def exhaustive(self, keys, new_gates, new_support, new_net, base_gates, base_support, base_net, invert):
        count = len(keys)
        width = 1 << count
        mask = (1 << width) - 1
        patterns = {}
        for position, key in enumerate(keys):
            half = 1 << position
            value = ((1 << half) - 1) << half
            length = 2 * half
            while length < width:
                value |= value << length
                length *= 2
            patterns[key] = value & mask
        if self.hold:
            for key in keys:
                if key[0] == "port" and key[1] in self.hold:
                    patterns[key] = mask if self.hold[key[1]] else 0

        def evaluate(netlist, gates, support, net):
            values = {"1'b0": 0, "1'b1": mask}
            for cut in support:
                point_key, point_invert = netlist.points[cut]
                values[cut] = patterns[point_key] ^ (mask if point_invert else 0)
            pending = list(gates)
            done = set()
            while pending:
                progress = []
                for instance in pending:
                    cell = instance.cell
                    inputs = [instance.pins.get(pin, "1'b0") for pin in cell.inputs]
                    resolved = [resolve_assign(netlist, name) for name in inputs]
                    if all(name in values for name in resolved):
                        arguments = [values[name] for name in resolved]
                        for pin, function in cell.evaluate.items():
                            if pin in instance.pins:
                                values[instance.pins[pin]] = function(mask, *arguments)
                        done.add(instance.name)
                    else:
                        progress.append(instance)
                if len(progress) == len(pending):
                    raise ValueError("cone evaluation stalled")
                pending = progress
            return values[resolve_assign(netlist, net)]

        new_value = evaluate(self.new, new_gates, new_support, new_net)
        base_value = evaluate(self.base, base_gates, base_support, base_net)
        if invert:
            base_value ^= mask
        if new_value == base_value:
            return True
        self.add_counterexample(keys, patterns, new_value ^ base_value)
        return False

    def add_counterexample(self, keys, patterns, difference):
        position = (difference & -difference).bit_length() - 1
        self.extra_patterns.append({key: (patterns[key] >> position) & 1 for key in keys} | {eco.COPIES: 64})

    def satisfy(self, keys, new_gates, new_support, new_net, base_gates, base_support, base_net, invert):
        clauses = eco.Clauses()
        key_variables = {key: clauses.variable(("key", key)) for key in keys}
        for key, variable in key_variables.items():
            if key[0] == "port" and key[1] in self.hold:
                clauses.clauses.append([variable if self.hold[key[1]] else -variable])

        def shared(netlist, support):
            literals = {}
            for net in support:
                point_key, point_invert = netlist.points[net]
                variable = key_variables[point_key]
                literals[net] = -variable if point_invert else variable
            return literals

        new_literal = clauses.add_netlist(self.new, new_gates, "n:", shared(self.new, new_support))
        base_literal = clauses.add_netlist(self.base, base_gates, "b:", shared(self.base, base_support))
        left = new_literal(resolve_assign(self.new, new_net))
        right = base_literal(resolve_assign(self.base, base_net))
        if invert:
            right = -right
        difference = clauses.variable(("xor",))
        clauses.gate([left, right], difference, [0, 1, 1, 0])
        clauses.clauses.append([difference])
        try:
            model = eco.solve(clauses, self.arguments.sat_seconds)
        except TimeoutError:
            return False
        if model is None:
            return True
        self.extra_patterns.append({key: int(variable in model) for key, variable in key_variables.items()} |
                                   {eco.COPIES: 64})
        return False

    # the cone of the new logic, down to nets that the base already has

    def resolve(self, net, target):
        net = resolve_assign(self.new, net)
        if net in self.resolved:
            return self.resolved[net]
        if net.startswith("1'b"):
            result = ("const", int(net[-1]))
            self.resolved[net] = result
            return result
        value = self.new_sim.values[net]
        mask = self.mask
        result = None
        if value in (0, mask):
            constant = int(value == mask)
            if self.constant(net, constant):
                result = ("const", constant)
        if result is None:
            canonical = min(value, value ^ mask)
            candidates = self.table.get(canonical, [])
            ranked = sorted(candidates, key=lambda base_net: self.cost(base_net, target))
            for base_net in ranked[:self.arguments.candidates]:
                invert = self.base_sim.values[base_net] != value
                if self.equal(net, base_net, invert):
                    result = ("base", base_net, invert)
                    break
        if result is None:
            driver = self.new.drivers.get(net)
            if driver is None or driver[0] == "port":
                raise SystemExit(f"eco_patch: net {net} of the new netlist has no match in the base")
            instance = self.new.instances[driver[0]]
            if instance.cell.kind != "comb":
                key, invert = self.new.points[net]
                base_net, base_invert = self.base_keys[key]
                result = ("base", base_net, invert != base_invert)
            else:
                result = ("gate", instance.name)
                self.resolved[net] = result
                self.gates[instance.name] = instance
                for pin in instance.cell.inputs:
                    if pin in instance.pins:
                        self.resolve(instance.pins[pin], target)
                return result
        self.resolved[net] = result
        return result

    def constant(self, net, level):
        gates, support = eco.cone(self.new, [net], self.new.points)
        keys = sorted({self.new.points[cut][0] for cut in support})
        clauses = eco.Clauses()
        variables = {key: clauses.variable(("key", key)) for key in keys}
        for key, variable in variables.items():
            if key[0] == "port" and key[1] in self.hold:
                clauses.clauses.append([variable if self.hold[key[1]] else -variable])
        shared = {}
        for cut in support:
            point_key, point_invert = self.new.points[cut]
            shared[cut] = -variables[point_key] if point_invert else variables[point_key]
        literal = clauses.add_netlist(self.new, gates, "n:", shared)
        output = literal(net)
        clauses.clauses.append([-output if level else output])
        self.sat_calls += 1
        try:
            model = eco.solve(clauses, self.arguments.sat_seconds)
        except TimeoutError:
            return False
        if model is None:
            return True
        self.extra_patterns.append({key: int(variable in model) for key, variable in variables.items()} |
                                   {eco.COPIES: 64})
        return False

    def cost(self, base_net, target):
        points = self.places.net_pins(self.base, base_net)
        nearest = min((distance(point, target) for point in points), default=1e6)
        top = max((int(layer[1:]) for layer in self.net_layers.get(base_net, ())), default=0)
        high = max(0, top - self.arguments.low_layer)
        return nearest + self.arguments.fanout_cost * len(points) + self.arguments.layer_cost * high


def resolve_assign(netlist, net):
    seen = 0
    while True:
        driver = netlist.drivers.get(net)
        if driver and driver[0] == "assign":
            net = driver[1]
            seen += 1
            if seen > 100:
                raise ValueError(f"assign loop at {net}")
        else:
            return net


# A change of one internal signal, such as an enable, reaches every register behind it. Where a net of the new
# netlist that the base lacks differs from a base net only under the patterns that tell the endpoints apart, and
# putting it in that net's place mends every changed endpoint behind it and breaks none, the patch drives that net's
# loads, and the registers behind it keep their own logic.

def fanout_order(netlist, order_position, net):
    seen = set()
    stack = [net]
    gates = set()
    nets = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        nets.add(current)
        for instance_name, pin in netlist.loads.get(current, []):
            if instance_name in ("port", "assign"):
                continue
            instance = netlist.instances[instance_name]
            if instance.cell.kind != "comb" or instance_name in gates:
                continue
            gates.add(instance_name)
            for output in instance.cell.outputs:
                out = instance.pins.get(output)
                if out is not None:
                    stack.append(out)
    return sorted(gates, key=lambda name: order_position[name]), nets


def substitute(patcher, net, value):
    simulation = patcher.base_sim
    position = getattr(patcher, "order_position", None)
    if position is None:
        position = {name: index for index, name in enumerate(simulation.order)}
        patcher.order_position = position
    gates, nets = fanout_order(patcher.base, position, net)
    values = dict(simulation.values)
    values[net] = value
    mask = simulation.mask
    for name in gates:
        instance = patcher.base.instances[name]
        arguments = [values.get(instance.pins.get(pin), 0) for pin in instance.cell.inputs]
        for pin, function in instance.cell.evaluate.items():
            out = instance.pins.get(pin)
            if out is not None:
                values[out] = function(mask, *arguments)
    return values, nets


def find_substitutions(patcher, changed, limit, latent=0):
    mask = patcher.mask
    width = patcher.base_sim.width
    chunks = 64
    step = -(-width // chunks)
    chunk_mask = (1 << step) - 1
    index = {}
    for net, value in patcher.base_sim.values.items():
        if net in patcher.base.points or net.startswith("1'b") or net in patcher.clock_nets or value in (0, mask):
            continue
        for chunk in range(chunks):
            part = (value >> (chunk * step)) & chunk_mask
            if part not in (0, chunk_mask):
                index.setdefault((chunk, part), []).append(net)

    # new nets that the base lacks, in the cones of the changed endpoints
    cone_nets = set()
    for key in changed:
        nets = [net for _, _, net in eco.endpoint_nets(patcher.new, patcher.new_ends[key])]
        gates, _ = eco.cone(patcher.new, [resolve_assign(patcher.new, net) for net in nets], patcher.new.points)
        for gate in gates:
            for pin in gate.cell.outputs:
                if pin in gate.pins:
                    cone_nets.add(gate.pins[pin])
    matched = set(patcher.table)
    unmatched = []
    for net in cone_nets:
        value = patcher.new_sim.values.get(net)
        if value is not None and value not in (0, mask) and min(value, value ^ mask) not in matched:
            unmatched.append((net, value))

    # a pair within fewer differing patterns than chunks agrees on one chunk at least
    pairs = []
    for net, value in unmatched:
        near = set()
        for chunk in range(chunks):
            part = (value >> (chunk * step)) & chunk_mask
            listed = index.get((chunk, part), ())
            if len(listed) <= 256:
                near.update(listed)
        if net in patcher.used_new:
            continue
        for base_net in near:
            if base_net in patcher.replaced:
                continue
            distance = (patcher.base_sim.values[base_net] ^ value).bit_count()
            if 0 < distance <= min(patcher.arguments.substitution_distance, chunks - 1):
                pairs.append((distance, base_net, net))
    pairs.sort()
    by_value = {}
    for each, each_value in patcher.base_sim.values.items():
        if each not in patcher.base.points and not each.startswith("1'b"):
            by_value.setdefault(each_value, []).append(each)
    found = []
    saved = patcher.base_sim.values
    for distance, base_net, net in pairs[:limit]:
        value = patcher.new_sim.values[net]
        old_value = saved[base_net]
        copies = [(each, False) for each in by_value.get(old_value, [])]
        copies += [(each, True) for each in by_value.get(old_value ^ mask, [])]
        nets = set()
        for each, invert in copies:
            if patcher.base_sim.values[each] != (old_value ^ mask if invert else old_value):
                continue
            values, reached = substitute(patcher, each, value ^ mask if invert else value)
            patcher.base_sim.values = values
            nets |= reached
        fixed = [key for key in changed
                 if patcher.base_sim.endpoint_value(patcher.base_ends[key])
                 == patcher.new_sim.endpoint_value(patcher.new_ends[key])]
        broken = 0
        if fixed or distance <= latent:
            for key, end in patcher.new_ends.items():
                if key in patcher.base_ends and key not in changed and not patcher.ignored(key):
                    if patcher.base_sim.endpoint_value(patcher.base_ends[key]) != patcher.new_sim.endpoint_value(end):
                        broken += 1
                        break
        patcher.base_sim.values = saved
        if (fixed or distance <= latent) and not broken:
            found.append((len(fixed), -distance, len(nets), base_net, net))
    log(f"substitution: {len(unmatched)} new nets without a match, {len(pairs)} pairs within "
        f"{patcher.arguments.substitution_distance} patterns, {len(found)} that mend endpoints")
    found.sort(reverse=True)
    return found

def hoist_moves(patcher, moves):
    # Move the input of a buffer or inverter in place of the pins that it drives, where all of them want the same
    # function, so that hold and repair buffers stay in the path and their wiring stays as it is.
    netlist = patcher.base
    mask = patcher.mask
    while True:
        groups = {}
        for move in moves:
            key, (instance_name, pin, invert), new_net = move
            if instance_name == "port":
                continue
            net = netlist.instances[instance_name].pins[pin]
            groups.setdefault(net, []).append(move)
        changed = False
        for net, group in groups.items():
            driver = netlist.drivers.get(net)
            if not driver or driver[0] in ("port", "assign"):
                continue
            instance = netlist.instances[driver[0]]
            cell = instance.cell
            if cell.kind != "comb" or len(cell.outputs) != 1:
                continue
            loads = {(load[0], load[1]) for load in netlist.loads.get(net, [])}
            if loads != {(move[1][0], move[1][1]) for move in group}:
                continue
            wanted = {patcher.new_sim.values[resolve_assign(patcher.new, move[2])] ^ (mask if move[1][2] else 0)
                      for move in group}
            if len(wanted) != 1:
                continue
            if BUFFER_CELLS.match(cell.name) and len(cell.inputs) == 1:
                invert = group[0][1][2] != (cell.tables[cell.outputs[0]] == [1, 0])
                hoisted = (group[0][0], (instance.name, cell.inputs[0], invert), group[0][2])
            else:
                hoisted = hoist_through_gate(patcher, instance, group)
                if hoisted is None:
                    continue
            moves = [move for move in moves if move not in group] + [hoisted]
            changed = True
            break
        if not changed:
            return moves


def hoist_through_gate(patcher, instance, group):
    # Where the new netlist forms the wanted function with a gate of the same function as the base's driver, and all
    # inputs but one are proved equal, only that input of the base's gate moves.
    if group[0][1][2]:
        return None
    new_net = resolve_assign(patcher.new, group[0][2])
    driver = patcher.new.drivers.get(new_net)
    if not driver or driver[0] in ("port", "assign"):
        return None
    other = patcher.new.instances[driver[0]]
    cell = instance.cell
    if other.cell.kind != "comb" or other.cell.inputs != cell.inputs or len(other.cell.outputs) != 1:
        return None
    if other.cell.tables[other.cell.outputs[0]] != cell.tables[cell.outputs[0]]:
        return None
    differing = []
    for pin in cell.inputs:
        base_net = instance.pins.get(pin)
        new_input = other.pins.get(pin)
        if base_net is None or new_input is None:
            return None
        if patcher.base_sim.values.get(base_net) != patcher.new_sim.values.get(resolve_assign(patcher.new, new_input)):
            differing.append(pin)
    if len(differing) != 1:
        return None
    for pin in cell.inputs:
        if pin not in differing and not patcher.equal(resolve_assign(patcher.new, other.pins[pin]), instance.pins[pin],
                                                      False):
            return None
    pin = differing[0]
    return (group[0][0], (instance.name, pin, False), other.pins[pin])


# the patch as a module of its own, for the synthesis onto the spare cells

def write_patch_module(path, patcher, outputs):
    names = {}
    inputs = {}

    def wire(net):
        result = patcher.resolved[resolve_assign(patcher.new, net)]
        if result[0] == "const":
            return f"1'b{result[1]}"
        if result[0] == "base":
            if result[1] not in inputs:
                inputs[result[1]] = f"i{len(inputs)}"
            return f"~{inputs[result[1]]}" if result[2] else inputs[result[1]]
        net = resolve_assign(patcher.new, net)
        if net not in names:
            names[net] = f"w{len(names)}"
        return names[net]

    body = []
    for instance in sorted(patcher.gates.values(), key=lambda item: item.name):
        cell = instance.cell
        arguments = {pin: wire(instance.pins[pin]) if pin in instance.pins else "1'b0" for pin in cell.inputs}
        for pin in cell.outputs:
            net = instance.pins.get(pin)
            if net is None:
                continue
            expression, _ = eco.function_to_python(cell.functions[pin])
            text = expression
            for name, value in arguments.items():
                text = re.sub(rf"\bv_{re.escape(re.sub(r'[^A-Za-z0-9_]', '_', name))}\b", f"({value})", text)
            text = re.sub(r"\bM\b", "1'b1", text.replace("M ^ ", "~"))
            body.append(f"  assign {wire(net)} = {text};")
    ports = []
    for index, (net, invert) in enumerate(outputs):
        ports.append(f"  assign o{index} = {'~' if invert else ''}{wire(net)};")
    lines = ["module eco_patch ("]
    lines.append(",\n".join([f"  input {name}" for name in inputs.values()] +
                            [f"  output o{index}" for index in range(len(outputs))]))
    lines.append(");")
    lines.extend(f"  wire {name};" for name in names.values())
    lines.extend(body)
    lines.extend(ports)
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return {name: net for net, name in inputs.items()}


# spares

def spare_pool(base, components, prefix):
    pool = {}
    for name, (master, place) in components.items():
        if not name.startswith(prefix) or name not in base.instances:
            continue
        instance = base.instances[name]
        cell = instance.cell
        if cell.kind != "comb" or not cell.inputs:
            continue
        used = any(base.loads.get(instance.pins.get(pin)) for pin in cell.outputs)
        if not used:
            pool[name] = (master, place)
    return pool


def assign_spares(gates, nets, anchors, pool, places, passes):
    # Place the patch gates on free spares of their own type: a spring pull towards the pins that each net reaches,
    # then swaps between gates of one type and free spares while the summed net span falls.
    positions = {}
    fixed = {net: points for net, points in anchors.items()}
    home = centroid([point for points in fixed.values() for point in points]) if fixed else (0.0, 0.0)
    for gate in gates:
        positions[gate] = home
    for _ in range(30):
        for gate, (master, pins) in gates.items():
            points = []
            for net in pins.values():
                points.extend(nearest_points(fixed.get(net, []), positions[gate]))
                points.extend(positions[other] for other in nets.get(net, []) if other != gate)
            if points:
                positions[gate] = centroid(points)
    free = {}
    for name, (master, place) in pool.items():
        center = places.pin(name, "")
        free.setdefault(master, []).append((name, center))
    chosen = {}
    for gate in sorted(gates, key=lambda item: -len(gates[item][1])):
        master = gates[gate][0]
        options = free.get(master, [])
        if not options:
            raise SystemExit(f"eco_patch: no free spare {master} is left for {gate}")
        best = min(range(len(options)), key=lambda index: distance(options[index][1], positions[gate]))
        chosen[gate] = options.pop(best)

    def span(net):
        points = [chosen[gate][1] for gate in nets.get(net, [])]
        points.extend(nearest_points(fixed.get(net, []), centroid(points) if points else home))
        if len(points) < 2:
            return 0.0
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    def gate_cost(gate):
        return sum(span(net) for net in set(gates[gate][1].values()))

    for _ in range(passes):
        improved = False
        for gate in gates:
            master = gates[gate][0]
            current = gate_cost(gate)
            for index, option in enumerate(free.get(master, [])):
                if distance(option[1], chosen[gate][1]) > 60:
                    continue
                previous = chosen[gate]
                chosen[gate] = option
                cost = gate_cost(gate)
                if cost + 1e-6 < current:
                    free[master][index] = previous
                    current = cost
                    improved = True
                else:
                    chosen[gate] = previous
            for other in gates:
                if other == gate or gates[other][0] != master:
                    continue
                before = gate_cost(gate) + gate_cost(other)
                chosen[gate], chosen[other] = chosen[other], chosen[gate]
                if gate_cost(gate) + gate_cost(other) + 1e-6 < before:
                    improved = True
                else:
                    chosen[gate], chosen[other] = chosen[other], chosen[gate]
        if not improved:
            break
    return chosen, positions, span


def centroid(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def nearest_points(points, where):
    if not points:
        return []
    return [min(points, key=lambda point: distance(point, where))]


def tcl_word(text):
    if re.search(r"[{}]", text):
        raise SystemExit(f"eco_patch: name {text} cannot be quoted for Tcl")
    return "{" + text + "}"


def compute(arguments, extra_patterns=(), attempt=0, forced=frozenset()):
    started = time.monotonic()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    cells = eco.read_liberty(liberty_files(arguments.lib_dir, arguments.macros))
    patcher = Patcher(arguments, cells)
    patcher.extra_patterns = list(extra_patterns)
    patcher.base = eco.read_verilog(arguments.base_netlist, cells)
    patcher.new = eco.read_verilog(arguments.new_netlist, cells)
    lef = read_lef(arguments.lef)
    components, ports = read_def_places(arguments.base_def)
    places = Places(lef, components, ports)
    patcher.places = places
    patcher.net_layers = read_def_layers(arguments.base_def)
    log(f"read {len(patcher.base.instances)} base and {len(patcher.new.instances)} new instances "
        f"in {time.monotonic() - started:.0f} s")

    pool = spare_pool(patcher.base, components, arguments.spare_prefix)
    spares = {name for name in components if name.startswith(arguments.spare_prefix)}
    log(f"{len(pool)} free spares of {len(spares)} named {arguments.spare_prefix}*")

    # endpoints whose function changed, refined by every counterexample that a proof returns; an endpoint that the
    # proof of the patched base leaves open is forced, and its cone is rebuilt whatever the patterns show
    forced = set(forced)
    # the endpoints whose function the change reaches, proved on the base as it stands
    patcher.simulate()
    patcher.changed_endpoints()
    truly_changed = proved_open(patcher.base, patcher.new, arguments, out / "prove_base")
    log(f"{len(truly_changed)} endpoints of the base are not proved equal to the new netlist")
    patcher.banned = set()
    for round_index in range(arguments.rounds):
        patcher.substituted = []
        # each round starts from the same patterns: the prover, not the patterns, says which endpoints are mended,
        # and a proof's counterexamples would only turn endpoints that a net put in place of the change mends into
        # cones rebuilt one by one
        patcher.extra_patterns = list(extra_patterns)
        patcher.simulate()
        changed = patcher.changed_endpoints()
        patcher.base_table(spares)
        log(f"round {round_index + 1}: {len(changed)} changed endpoints over "
            f"{patcher.base_sim.width} patterns")
        patcher.resolved = {}
        patcher.gates = {}
        moves = []

        # one base net put in place of many endpoints' changes, where the new netlist has such a net
        substitutions = []
        patcher.replaced = set()
        patcher.used_new = set()
        while changed and arguments.substitutions > len(substitutions):
            found = [item for item in find_substitutions(patcher, changed, arguments.substitution_tries)
                     if item[3] not in patcher.banned]
            if not found:
                break
            count, _, _, base_net, new_net = found[0]
            # every copy of the base net, buffered apart or rebuilt by synthesis, takes the new net too
            old_value = patcher.base_sim.values[base_net]
            new_value = patcher.new_sim.values[new_net]
            copies = [(base_net, False)]
            for net, value in patcher.base_sim.values.items():
                if net == base_net or net in patcher.base.points or net.startswith("1'b"):
                    continue
                if value == old_value:
                    copies.append((net, False))
                elif value == old_value ^ patcher.mask:
                    copies.append((net, True))
            taken = []
            for net, invert in copies:
                if net in patcher.banned:
                    continue
                if patcher.base_sim.values[net] != (old_value ^ patcher.mask if invert else old_value):
                    continue
                values, nets = substitute(patcher, net, new_value ^ patcher.mask if invert else new_value)
                patcher.base_sim.values = values
                for name in list(patcher.table):
                    kept = [each for each in patcher.table[name] if each not in nets]
                    if kept:
                        patcher.table[name] = kept
                    else:
                        del patcher.table[name]
                taken.append(net)
                patcher.substituted.append(net)
                patcher.replaced.update(nets)
                for instance_name, pin in patcher.base.loads.get(net, []):
                    if instance_name != "assign":
                        moves.append((("net", net), (instance_name, pin, invert), new_net))
            broken = [key for key, end in patcher.new_ends.items()
                      if key in patcher.base_ends and not patcher.ignored(key) and key not in changed
                      and patcher.base_sim.endpoint_value(patcher.base_ends[key]) != patcher.new_sim.endpoint_value(end)]
            if broken:
                raise SystemExit(f"eco_patch: the copies of {base_net} break {len(broken)} endpoints, e.g. "
                                 f"{[eco.key_text(key) for key in broken[:3]]}")
            substitutions.append((base_net, new_net))
            patcher.used_new.add(new_net)
            changed = [key for key in changed
                       if patcher.base_sim.endpoint_value(patcher.base_ends[key])
                       != patcher.new_sim.endpoint_value(patcher.new_ends[key])]
            log(f"round {round_index + 1}: the new net {new_net} in place of base net {base_net} and "
                f"{len(taken) - 1} copies mends {count} endpoints, {len(changed)} left")
        # A near pair that mends no endpoint under these patterns can still be the changed signal where its
        # difference shows only rarely, as in a copy of an enable that synthesis rebuilt for other registers.
        while arguments.substitutions * 4 > len(substitutions):
            found = [item for item in find_substitutions(patcher, changed, arguments.substitution_tries,
                                                         arguments.latent_distance)
                     if item[0] == 0 and item[3] not in patcher.banned]
            if not found:
                break
            _, distance, _, base_net, new_net = found[0]
            old_value = patcher.base_sim.values[base_net]
            new_value = patcher.new_sim.values[new_net]
            values, nets = substitute(patcher, base_net, new_value)
            patcher.base_sim.values = values
            patcher.replaced.update(nets)
            patcher.used_new.add(new_net)
            for name in list(patcher.table):
                kept = [each for each in patcher.table[name] if each not in nets]
                if kept:
                    patcher.table[name] = kept
                else:
                    del patcher.table[name]
            for instance_name, pin in patcher.base.loads.get(base_net, []):
                if instance_name != "assign":
                    moves.append((("net", base_net), (instance_name, pin, False), new_net))
            substitutions.append((base_net, new_net))
            patcher.substituted.append(base_net)
            log(f"round {round_index + 1}: the new net {new_net} in place of base net {base_net}, "
                f"{-distance} patterns apart, mends no endpoint seen and breaks none")
        patcher.substitutions = substitutions
        changed = sorted(set(changed) | forced)
        for key in changed:
            for instance_name, pin, new_net in eco.endpoint_nets(patcher.new, patcher.new_ends[key]):
                base_end = patcher.base_ends[key]
                base_pins = eco.endpoint_nets(patcher.base, base_end)
                base_pin = [item for item in base_pins if item[1] == pin]
                if not base_pin:
                    raise SystemExit(f"eco_patch: endpoint {eco.key_text(key)} has no pin {pin} in the base")
                base_net = base_pin[0][2]
                if instance_name == "port":
                    base_net = resolve_assign(patcher.base, base_net)
                if key not in forced and (patcher.base_sim.values.get(base_net)
                                          == patcher.new_sim.values.get(resolve_assign(patcher.new, new_net))):
                    continue
                moves.append((key, (instance_name, pin, False), new_net))
        moves = hoist_moves(patcher, moves)
        for key, point, new_net in moves:
            patcher.resolve(new_net, places.pin(point[0], point[1]))
        # the new gates wired in as they stand, proved against the new netlist at every endpoint
        from eco_placed import new_gates, patched_netlist as placed_netlist
        wired = new_gates(arguments, patcher, moves, cells)
        reference = placed_netlist(patcher.base, wired["gates"], moves, wired["move_nets"], cells)
        open_keys = proved_open(reference, patcher.new, arguments, out / f"prove_{round_index + 1}")
        if not open_keys:
            log(f"round {round_index + 1}: the patched base is proved equal to the new netlist at every endpoint")
            break
        broken = open_keys - truly_changed
        if broken:
            # A base net put in place by its simulated value alone can differ from the one it stands for: the
            # endpoints behind it that the change does not reach break. Such nets are not taken again.
            position = {name: index for index, name in enumerate(patcher.base_sim.order)}
            capture = {net for key in broken
                       for _, _, net in eco.endpoint_nets(patcher.base, patcher.base_ends[key])}
            culprits = {net for net in patcher.substituted
                        if fanout_order(patcher.base, position, net)[1] & capture}
            if not culprits:
                raise SystemExit(f"eco_patch: {len(broken)} endpoints that the change does not reach differ in the "
                                 f"patched base, e.g. {[eco.key_text(key) for key in sorted(broken)[:5]]}")
            patcher.banned |= culprits
            forced |= open_keys & truly_changed
            log(f"round {round_index + 1}: {len(broken)} endpoints broken by {len(culprits)} replaced nets, "
                f"{sorted(culprits)[:4]}; those are not taken again")
            continue
        if open_keys <= forced:
            raise SystemExit(f"eco_patch: {len(open_keys)} endpoints stay open with their cones rebuilt, e.g. "
                             f"{[eco.key_text(key) for key in sorted(open_keys)[:5]]}")
        forced |= open_keys
        log(f"round {round_index + 1}: {len(open_keys)} endpoints of the patched base not proved equal, "
            f"{len(forced)} forced, again")
    else:
        raise SystemExit("eco_patch: endpoints still open after the last round")

    log(f"{len(moves)} pins to move, {len(patcher.gates)} gates of the new netlist behind them, "
        f"{patcher.exhaustive_calls} exhaustive and {patcher.sat_calls} SAT proofs")

    if arguments.form == "placed":
        from eco_placed import placed_patch
        placed_patch(arguments, out, patcher, moves, places, cells, changed, started)
        return

    # the patch module, mapped onto the spare types
    # pins that want one function share one output of the patch
    outputs = []
    output_of_move = []
    by_function = {}
    for key, point, new_net in moves:
        net = resolve_assign(patcher.new, new_net)
        value = patcher.new_sim.values[net] ^ (patcher.mask if point[2] else 0)
        if value not in by_function:
            by_function[value] = len(outputs)
            outputs.append((net, point[2]))
        output_of_move.append(by_function[value])
    input_nets = write_patch_module(out / "patch_rtl.v", patcher, outputs)
    spare_masters = sorted({master for master, _ in pool.values()})
    if not pool:
        if not arguments.cell_types:
            raise SystemExit("eco_patch: the base has no free spare")
        spare_masters = arguments.cell_types
        log(f"no free spare: the patch is mapped onto {' '.join(spare_masters)} and not placed")
    mapped_path = out / "patch_mapped.v"
    # spares are of the weakest drive, so their fan-out is bounded and each output drives a pin some way off
    (out / "patch.sdc").write_text(f"set_max_fanout {arguments.max_fanout} [current_design]\n"
                                   f"set_load {arguments.output_load} [all_outputs]\n")
    environment = dict(os.environ, PATCH_RTL=str(out / "patch_rtl.v"), PATCH_NETLIST=str(mapped_path),
                       PATCH_CELLS=" ".join(spare_masters), PATCH_SDC=str(out / "patch.sdc"))
    result = subprocess.run(shlex.split(arguments.map_command), env=environment, capture_output=True, text=True)
    (out / "patch_map.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not mapped_path.is_file():
        raise SystemExit(f"eco_patch: the mapping of the patch failed, see {out / 'patch_map.log'}")
    mapped = eco.read_verilog(mapped_path, cells)
    counts = {}
    for instance in mapped.instances.values():
        if instance.cell.name not in spare_masters:
            raise SystemExit(f"eco_patch: the mapped patch uses {instance.cell.name}, which is no spare")
        counts[instance.cell.name] = counts.get(instance.cell.name, 0) + 1
    available = {}
    for master, _ in pool.values():
        available[master] = available.get(master, 0) + 1
    if not pool:
        log(f"mapped patch: {sum(counts.values())} cells, {counts}")
        return
    short = {master: (count, available.get(master, 0)) for master, count in counts.items()
             if count > available.get(master, 0)}
    if short:
        raise SystemExit(f"eco_patch: too few free spares (needed, free): {short}")
    log(f"mapped patch: {sum(counts.values())} cells, {counts}")

    # nets of the mapped patch in base names
    def patch_net(net):
        net = resolve_assign(mapped, net)
        if net.startswith("1'b"):
            return ("const", int(net[-1]))
        if net in input_nets:
            return ("base", input_nets[net])
        return ("eco", net)

    ties = tie_nets(patcher.base)
    net_names = {}

    def base_name(net):
        kind = patch_net(net)
        if kind[0] == "const":
            if kind[1] not in ties:
                raise SystemExit(f"eco_patch: the patch needs a constant {kind[1]} and the base has no tie cell")
            return ties[kind[1]]
        if kind[0] == "base":
            return kind[1]
        if kind[1] not in net_names:
            net_names[kind[1]] = f"{arguments.net_prefix}{len(net_names)}"
        return net_names[kind[1]]

    gates = {}
    for instance in mapped.instances.values():
        pins = {pin: base_name(net) for pin, net in instance.pins.items()}
        gates[instance.name] = (instance.cell.name, pins)
    nets = {}
    for gate, (master, pins) in gates.items():
        for net in pins.values():
            nets.setdefault(net, []).append(gate)
    move_nets = []
    for move_index, (key, point, new_net) in enumerate(moves):
        move_nets.append(base_name(f"o{output_of_move[move_index]}"))
    anchors = {}
    for net in nets:
        if not net.startswith(arguments.net_prefix):
            anchors[net] = places.net_pins(patcher.base, net)
    for (key, point, new_net), net in zip(moves, move_nets):
        anchors.setdefault(net, []).append(places.pin(point[0], point[1]))

    chosen, positions, span = assign_spares(gates, nets, anchors, pool, places, arguments.passes)

    # the patched base, checked against the new netlist at every endpoint
    patched = patched_netlist(patcher.base, gates, chosen, moves, move_nets, cells)
    open_keys = proved_open(patched, patcher.new, arguments, out / "prove_mapped")
    if open_keys:
        # an endpoint that the proof leaves open: its cone is rebuilt, and all is done again
        if attempt + 1 >= arguments.rounds or open_keys <= forced:
            raise SystemExit(f"eco_patch: the patched base is not proved equal to the new netlist at "
                             f"{len(open_keys)} endpoints, e.g. {[eco.key_text(key) for key in sorted(open_keys)[:5]]}")
        log(f"the patched base is not proved equal at {len(open_keys)} endpoints; again with their cones rebuilt")
        return compute(arguments, patcher.extra_patterns, attempt + 1, forced | open_keys)

    write_outputs(out, arguments, patcher, gates, chosen, positions, moves, move_nets, net_names, span, places,
                  changed, counts, available, started)


def tie_nets(netlist):
    ties = {}
    for instance in netlist.instances.values():
        cell = instance.cell
        if cell.kind == "comb" and not cell.inputs and len(cell.outputs) == 1:
            net = instance.pins.get(cell.outputs[0])
            if net:
                ties.setdefault(cell.tables[cell.outputs[0]][0], net)
    return ties


def patched_netlist(base, gates, chosen, moves, move_nets, cells):
    netlist = eco.Netlist()
    netlist.name = base.name
    netlist.inputs = list(base.inputs)
    netlist.outputs = list(base.outputs)
    netlist.assigns = list(base.assigns)
    netlist.buses = base.buses
    for name, instance in base.instances.items():
        netlist.instances[name] = eco.Instance(name, instance.cell, dict(instance.pins))
    for gate, (master, pins) in gates.items():
        spare = chosen[gate][0]
        instance = netlist.instances[spare]
        if instance.cell.name != master:
            raise ValueError(f"spare {spare} is {instance.cell.name}, not {master}")
        instance.pins = dict(pins)
    port_moves = {}
    for (key, point, new_net), net in zip(moves, move_nets):
        if point[0] == "port":
            port_moves[point[1]] = net
        else:
            netlist.instances[point[0]].pins[point[1]] = net
    for port, net in port_moves.items():
        # a moved output port reads its new net through an assignment
        for name, instance in netlist.instances.items():
            for pin, value in list(instance.pins.items()):
                if value == port and pin in instance.cell.outputs:
                    instance.pins[pin] = f"{port}__old"
        netlist.assigns.append((port, net))
    eco.index_nets(netlist)
    return netlist


def proved_open(left, right, arguments, work):
    # endpoints of the right netlist that the prover does not prove equal in the left one, missing ones included
    left_ends = eco.endpoints(left)
    keys = [key for key in eco.endpoints(right)
            if not (key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in arguments.ignore_port))]
    missing = {key for key in keys if key not in left_ends}
    hold = dict((item.split("=")[0], int(item.split("=")[1])) for item in arguments.hold)
    states, undriven_left, undriven_right = eco_prove.prove(left, right, [key for key in keys if key in left_ends],
                                                            hold, work, arguments.prove_seconds)
    if undriven_left or undriven_right:
        raise SystemExit(f"eco_patch: undriven nets in the compared netlists, e.g. "
                         f"{sorted(undriven_left | undriven_right)[:5]}")
    return missing | {key for key, state in states.items() if state != "equal"}


def write_outputs(out, arguments, patcher, gates, chosen, positions, moves, move_nets, net_names, span, places,
                  changed, counts, available, started):
    lines = ["# generated by flow/eco_patch.py", ""]
    lines.append("set patch_nets {" + " ".join(tcl_word(name) for name in sorted(set(net_names.values()))) + "}")
    lines.append("set patch_gates {")
    for gate, (master, pins) in sorted(gates.items(), key=lambda item: chosen[item[0]][0]):
        connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
        lines.append(f"  {{{tcl_word(chosen[gate][0])} {master} {{{connections}}}}}")
    lines.append("}")
    lines.append("set patch_moves {")
    for (key, point, new_net), net in zip(moves, move_nets):
        lines.append(f"  {{{tcl_word(point[0])} {tcl_word(point[1])} {tcl_word(net)}}}")
    lines.append("}")
    (out / "patch.tcl").write_text("\n".join(lines) + "\n")

    report = {
        "changed_endpoints": [eco.key_text(key) for key in changed],
        "moved_pins": [{"endpoint": eco.key_text(key), "instance": point[0], "pin": point[1],
                        "complement": point[2], "net": net} for (key, point, _), net in zip(moves, move_nets)],
        "new_cone_gates": len(patcher.gates),
        "patch_cells": counts,
        "free_spares": available,
        "proofs": {"exhaustive": patcher.exhaustive_calls, "sat": patcher.sat_calls,
                   "counterexamples": len(patcher.extra_patterns)},
        "reused_base_nets": sorted({result[1] for result in patcher.resolved.values() if result[0] == "base"}),
        "gates": [],
        "nets": [],
    }
    for gate, (master, pins) in sorted(gates.items(), key=lambda item: chosen[item[0]][0]):
        spare, where = chosen[gate]
        report["gates"].append({"gate": gate, "spare": spare, "master": master,
                                "at_um": [round(where[0], 2), round(where[1], 2)],
                                "wanted_um": [round(positions[gate][0], 2), round(positions[gate][1], 2)],
                                "off_um": round(distance(where, positions[gate]), 2)})
    for net in sorted({net for _, pins in gates.values() for net in pins.values()}):
        report["nets"].append({"net": net, "span_um": round(span(net), 2)})
    report["seconds"] = round(time.monotonic() - started, 1)
    (out / "patch.json").write_text(json.dumps(report, indent=1) + "\n")

    text = [f"Patch of {arguments.new_netlist} against {arguments.base_netlist}", ""]
    text.append(f"changed endpoints   {len(changed)}")
    text.append(f"pins moved          {len(moves)}")
    text.append(f"new-cone gates      {len(patcher.gates)}")
    text.append(f"patch cells         {sum(counts.values())}  " +
                ", ".join(f"{master} {count} of {available.get(master, 0)}" for master, count in sorted(counts.items())))
    text.append(f"proofs              {patcher.exhaustive_calls} exhaustive, {patcher.sat_calls} SAT, "
                f"{len(patcher.extra_patterns)} counterexamples")
    text.append("")
    text.append(f"{'spare':40s} {'cell':24s} {'x um':>8s} {'y um':>8s} {'off um':>7s} {'widest net um':>14s}")
    for entry in report["gates"]:
        pins = gates[entry["gate"]][1]
        widest = max(span(net) for net in pins.values())
        text.append(f"{entry['spare']:40s} {entry['master']:24s} {entry['at_um'][0]:8.2f} {entry['at_um'][1]:8.2f} "
                    f"{entry['off_um']:7.2f} {widest:14.2f}")
    text.append("")
    text.append("moved pins")
    for entry in report["moved_pins"]:
        text.append(f"  {entry['instance']}/{entry['pin']} -> {entry['net']}"
                    f"{' (complement)' if entry['complement'] else ''}")
    (out / "patch_report.txt").write_text("\n".join(text) + "\n")
    log(f"patch written to {out}, {report['seconds']} s")


def check(arguments):
    cells = eco.read_liberty(liberty_files(arguments.lib_dir, arguments.macros))
    left = eco.read_verilog(arguments.base_netlist, cells)
    right = eco.read_verilog(arguments.new_netlist, cells)
    open_keys = sorted(proved_open(left, right, arguments, Path(arguments.out) / "prove_check"))
    if open_keys:
        print(f"eco_patch check: FAIL, {len(open_keys)} endpoints not proved equal, e.g. "
              f"{[eco.key_text(key) for key in open_keys[:5]]}")
        return 1
    print(f"eco_patch check: PASS, every endpoint of {arguments.new_netlist} is proved equal in "
          f"{arguments.base_netlist}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["compute", "check"])
    parser.add_argument("--base-netlist", required=True)
    parser.add_argument("--new-netlist", required=True)
    parser.add_argument("--base-def")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--lib-dir", default=os.environ.get("LIB_DIR", ""))
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--net-prefix", default="eco_net_")
    parser.add_argument("--map-command", default="")
    parser.add_argument("--out", default=".")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"])
    parser.add_argument("--ignore-port", nargs="*", default=["scan_out*"])
    parser.add_argument("--width", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=12)
    parser.add_argument("--candidates", type=int, default=6)
    parser.add_argument("--exhaustive-limit", type=int, default=16)
    parser.add_argument("--sat-seconds", type=int, default=120)
    parser.add_argument("--prove-seconds", type=int, default=1800)
    parser.add_argument("--fanout-cost", type=float, default=2.0)
    parser.add_argument("--passes", type=int, default=8)
    parser.add_argument("--low-layer", type=int, default=3)
    parser.add_argument("--layer-cost", type=float, default=100.0)
    parser.add_argument("--cell-types", nargs="*", default=[])
    parser.add_argument("--max-fanout", type=int, default=16)
    parser.add_argument("--output-load", type=float, default=12.0)
    parser.add_argument("--substitutions", type=int, default=4)
    parser.add_argument("--substitution-tries", type=int, default=400)
    parser.add_argument("--substitution-distance", type=int, default=64)
    parser.add_argument("--latent-distance", type=int, default=4)
    parser.add_argument("--form", choices=["spares", "placed"], default="spares")
    parser.add_argument("--cell-prefix", default="eco_cell_")
    parser.add_argument("--inverter", default="INVx2_ASAP7_75t_R")
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)
    if arguments.command == "compute":
        compute(arguments)
        return 0
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
