import gzip
import hashlib
import itertools
import os
import random
import re
import subprocess
import tempfile
from pathlib import Path


# liberty functions

def open_text(path):
    path = str(path)
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def liberty_groups(path):
    text = open_text(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    root = {"kind": "root", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    # a simple attribute may end at the line without its semicolon
    statement = re.compile(r'\s*(?:(\})|([A-Za-z_]\w*)\s*\(([^)]*)\)\s*(\{|;)?|([A-Za-z_]\w*)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}\n]*?)[ \t]*(?:;|(?=\n)))',
                           re.S)
    position = 0
    length = len(text)
    while position < length:
        match = statement.match(text, position)
        if not match:
            if text[position].isspace():
                position += 1
                continue
            # skip an unparsed token up to the next statement end
            end = text.find(";", position)
            position = length if end < 0 else end + 1
            continue
        position = match.end()
        if match.group(1):
            if len(stack) > 1:
                stack.pop()
        elif match.group(2):
            args = [arg.strip().strip('"') for arg in match.group(3).split(",")]
            if match.group(4) == "{":
                group = {"kind": match.group(2), "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
        else:
            stack[-1]["attrs"][match.group(5)] = match.group(6).strip().strip('"')
    return root


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.buses = {}
        self.clocks = set()
        self.kind = "comb"
        self.ff = None
        self.enables = []

    def __repr__(self):
        return f"Cell({self.name}, {self.kind})"


def read_liberty(paths):
    cells = {}
    for path in paths:
        root = liberty_groups(path)
        for library in root["groups"]:
            widths = {}
            for group in library["groups"]:
                if group["kind"] == "type":
                    widths[group["args"][0]] = int(group["attrs"].get("bit_width", "1"))
            for group in library["groups"]:
                if group["kind"] != "cell":
                    continue
                cell = Cell(group["args"][0])
                for sub in group["groups"]:
                    if sub["kind"] in ("pin", "bus"):
                        for name in sub["args"]:
                            attrs = sub["attrs"]
                            direction = attrs.get("direction")
                            if sub["kind"] == "bus":
                                cell.buses[name] = widths.get(attrs.get("bus_type"), 1)
                            if direction == "input":
                                cell.inputs.append(name)
                            elif direction == "output":
                                cell.outputs.append(name)
                            if attrs.get("clock") == "true" or attrs.get("clock_gate_clock_pin") == "true":
                                cell.clocks.add(name)
                            if attrs.get("clock_gate_enable_pin") == "true" or attrs.get("clock_gate_test_pin") == "true":
                                cell.enables.append(name)
                            if "function" in attrs:
                                cell.functions[name] = attrs["function"]
                            elif "state_function" in attrs:
                                cell.functions[name] = attrs["state_function"]
                    elif sub["kind"] == "ff":
                        cell.kind = "ff"
                        cell.ff = (sub["args"][0], sub["args"][1], sub["attrs"]["next_state"],
                                   sub["attrs"].get("clocked_on", ""))
                    elif sub["kind"] in ("latch", "statetable") and cell.kind == "comb":
                        cell.kind = "latch"
                    elif sub["kind"] == "memory":
                        cell.kind = "macro"
                if "clock_gating_integrated_cell" in group["attrs"]:
                    cell.kind = "icg"
                if cell.kind == "comb" and cell.outputs and not all(o in cell.functions for o in cell.outputs):
                    cell.kind = "macro"
                cells[cell.name] = cell
    for cell in cells.values():
        prepare_cell(cell)
    return cells


# function expressions, compiled to Python over integers of any width; M is the all-ones mask

FUNC_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def function_to_python(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNC_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise ValueError(f"function {text!r}: cannot read at {position}")
        tokens.append(match.group(1))
        position = match.end()
    index = 0
    names = []

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            value = f"(M ^ {primary()})"
        elif token == "(":
            value = expr_or()
            if take() != ")":
                raise ValueError(f"function {text!r}: unbalanced")
            value = f"({value})"
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            if token not in names:
                names.append(token)
            value = "v_" + re.sub(r"\W", "_", token)
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def term_and():
        value = primary()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                value = f"{value} & {primary()}"
            elif token is not None and token not in ("+", "|", "^", ")"):
                value = f"{value} & {primary()}"
            else:
                return value

    def term_xor():
        value = term_and()
        while peek() == "^":
            take()
            value = f"({value}) ^ ({term_and()})"
        return value

    def expr_or():
        value = term_xor()
        while peek() in ("+", "|"):
            take()
            value = f"({value}) | ({term_xor()})"
        return value

    result = expr_or()
    if index != len(tokens):
        raise ValueError(f"function {text!r}: trailing tokens")
    return result, names


def compile_function(text, order):
    body, names = function_to_python(text)
    missing = [name for name in names if name not in order]
    if missing:
        raise ValueError(f"function {text!r} reads {missing} outside {order}")
    arguments = ", ".join("v_" + re.sub(r"\W", "_", name) for name in order)
    return eval(f"lambda M, {arguments}: {body}" if order else f"lambda M: {body}")


def prepare_cell(cell):
    cell.evaluate = {}
    if cell.kind == "comb":
        for pin in cell.outputs:
            cell.evaluate[pin] = compile_function(cell.functions[pin], cell.inputs)
        cell.tables = {}
        for pin, function in cell.evaluate.items():
            rows = []
            for bits in itertools.product((0, 1), repeat=len(cell.inputs)):
                rows.append(function(1, *bits) & 1)
            cell.tables[pin] = rows
    elif cell.kind == "ff":
        state, state_bar, next_state, _ = cell.ff
        data_inputs = [pin for pin in cell.inputs if pin not in cell.clocks]
        order = data_inputs
        cell.next_state = compile_function(next_state, order)
        cell.data_inputs = data_inputs
        # polarity of each output against the captured data, with every other input low (scan enable off)
        cell.output_inverts = {}
        data = "D" if "D" in data_inputs else data_inputs[0]
        for pin in cell.outputs:
            function = cell.functions[pin].replace(" ", "")
            values = []
            for level in (0, 1):
                bits = [level if name == data else 0 for name in data_inputs]
                stored = cell.next_state(1, *bits) & 1
                if function in (state, f"!{state}", state_bar, f"!{state_bar}"):
                    value = stored if function in (state, f"!{state_bar}") else 1 - stored
                else:
                    raise ValueError(f"{cell.name}: output {pin} function {function} not a plain state")
                values.append(value)
            if values == [0, 1]:
                cell.output_inverts[pin] = False
            elif values == [1, 0]:
                cell.output_inverts[pin] = True
            else:
                raise ValueError(f"{cell.name}: output {pin} does not follow {data}")
        cell.capture_pin = data
        cell.capture_invert = {pin: inv for pin, inv in cell.output_inverts.items()}


# structural Verilog, flat

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#~]|\S")


def db_name(identifier):
    if identifier.startswith("\\"):
        return identifier[1:].replace("[", "\\[").replace("]", "\\]")
    return identifier


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\[(\d+)\]", name)
    if match:
        return name
    return "\\" + name.replace("\\[", "[").replace("\\]", "]") + " "


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self):
        self.name = None
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        self.buses = {}

    def port_bits(self, names):
        bits = []
        for name in names:
            if name in self.buses:
                high, low = self.buses[name]
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
            else:
                bits.append(name)
        return bits


def read_verilog(path, cells):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = VERILOG_TOKEN.findall(text)
    netlist = Netlist()
    index = 0
    count = len(tokens)
    declared_inputs = []
    declared_outputs = []

    def expression(position):
        # a net, a bit, a slice, a constant or a concatenation, as a list of bits, most significant first
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                part, position = expression(position)
                bits.extend(part)
                if tokens[position] == ",":
                    position += 1
            return bits, position + 1
        if re.fullmatch(r"\d+'[bB][01xXzZ_]+", token):
            width, value = token.split("'")
            value = value[1:].replace("_", "")
            value = value.rjust(int(width), "0")
            return [f"1'b{bit}" for bit in value], position + 1
        name = db_name(token)
        position += 1
        if position < count and tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 5
            return [f"{name}[{high}]"], position + 3
        if name in netlist.buses:
            high, low = netlist.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
        return [name], position

    while index < count:
        token = tokens[index]
        if token == "module":
            netlist.name = db_name(tokens[index + 1])
            while tokens[index] != ";":
                index += 1
            index += 1
        elif token in ("input", "output", "wire", "inout"):
            index += 1
            bus = None
            if tokens[index] == "[":
                bus = (int(tokens[index + 1]), int(tokens[index + 3]))
                index += 5
            while tokens[index] != ";":
                if tokens[index] != ",":
                    name = db_name(tokens[index])
                    if bus:
                        netlist.buses[name] = bus
                    if token == "input":
                        declared_inputs.append(name)
                    elif token == "output":
                        declared_outputs.append(name)
                    elif token == "inout":
                        raise ValueError(f"{path}: inout port {name} is not handled")
                index += 1
            index += 1
        elif token == "assign":
            index += 1
            left, index = expression(index)
            if tokens[index] != "=":
                raise ValueError(f"{path}: assign without '='")
            right, index = expression(index + 1)
            if tokens[index] != ";":
                raise ValueError(f"{path}: assign of more than a net")
            index += 1
            netlist.assigns.extend(zip(left, right))
        elif token == "endmodule":
            index += 1
        else:
            cell_name = token
            instance_name = db_name(tokens[index + 1])
            index += 2
            if tokens[index] != "(":
                raise ValueError(f"{path}: instance {instance_name} of {cell_name} not read")
            index += 1
            pins = {}
            cell = cells.get(cell_name)
            if cell is None:
                raise ValueError(f"{path}: cell {cell_name} has no Liberty view")
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != ".":
                    raise ValueError(f"{path}: {instance_name}: positional pins are not handled")
                pin = tokens[index + 1]
                index += 3
                if tokens[index] == ")":
                    bits = []
                else:
                    bits, index = expression(index)
                index += 1
                if pin in cell.buses:
                    width = cell.buses[pin]
                    if len(bits) != width:
                        raise ValueError(f"{path}: {instance_name}.{pin} has {len(bits)} bits, not {width}")
                    for position, bit in enumerate(bits):
                        pins[f"{pin}[{width - 1 - position}]"] = bit
                elif bits:
                    pins[pin] = bits[0]
            index += 2
            netlist.instances[instance_name] = Instance(instance_name, cell, pins)
    netlist.inputs = netlist.port_bits(declared_inputs)
    netlist.outputs = netlist.port_bits(declared_outputs)
    index_nets(netlist)
    return netlist


def cell_pin_bits(cell, pin):
    if pin in cell.buses:
        return [f"{pin}[{bit}]" for bit in range(cell.buses[pin])]
    return [pin]


def index_nets(netlist):
    drivers = {}
    loads = {}
    for name in netlist.inputs:
        drivers[name] = ("port", name)
    for instance in netlist.instances.values():
        cell = instance.cell
        outputs = set()
        for pin in cell.outputs:
            outputs.update(cell_pin_bits(cell, pin))
        for pin, net in instance.pins.items():
            if pin in outputs:
                if net in drivers:
                    raise ValueError(f"net {net} has two drivers")
                drivers[net] = (instance.name, pin)
            else:
                loads.setdefault(net, []).append((instance.name, pin))
    for name in netlist.outputs:
        loads.setdefault(name, []).append(("port", name))
    for left, right in netlist.assigns:
        drivers[left] = ("assign", right)
        loads.setdefault(right, []).append(("assign", left))
    netlist.drivers = drivers
    netlist.loads = loads


# cut points and endpoints, by names common to both netlists

def cut_points(netlist):
    points = {}
    for name in netlist.inputs:
        points[name] = (("port", name), False)
    for instance in netlist.instances.values():
        cell = instance.cell
        if cell.kind == "comb":
            continue
        for pin, net in instance.pins.items():
            base_pin = pin.split("[")[0]
            if base_pin not in cell.outputs:
                continue
            if cell.kind == "ff":
                points[net] = ((instance.name, "state"), cell.capture_invert[pin])
            else:
                points[net] = ((instance.name, pin), False)
    return points


def endpoints(netlist):
    ends = {}
    for instance in netlist.instances.values():
        cell = instance.cell
        if cell.kind == "ff":
            ends[(instance.name, "state")] = ("ff", instance)
        elif cell.kind == "icg":
            ends[(instance.name, "enable")] = ("icg", instance)
        elif cell.kind in ("macro", "latch"):
            for pin, net in instance.pins.items():
                if pin.split("[")[0] in cell.inputs and pin.split("[")[0] not in cell.clocks:
                    ends[(instance.name, pin)] = ("pin", instance, pin)
    for name in netlist.outputs:
        ends[("port", name)] = ("port", name)
    return ends


# bit-parallel simulation

def key_text(key):
    return f"{key[0]}/{key[1]}"


def pattern_bits(key, width, seed):
    digest = hashlib.sha256(f"{seed}:{key_text(key)}".encode()).digest()
    generator = random.Random(digest)
    block = width // 8
    value = 0
    shift = 0
    for kind in ("u", "u", "and3", "or3", "and5", "or5", "mixed", "mixed"):
        if kind == "u":
            part = generator.getrandbits(block)
        elif kind.startswith("and"):
            depth = int(kind[3:])
            part = (1 << block) - 1
            for _ in range(depth):
                part &= generator.getrandbits(block)
        elif kind.startswith("or"):
            depth = int(kind[2:])
            part = 0
            for _ in range(depth):
                part |= generator.getrandbits(block)
        else:
            choice = generator.randrange(3)
            part = generator.getrandbits(block)
            for _ in range(3):
                if choice == 0:
                    part &= generator.getrandbits(block)
                elif choice == 1:
                    part |= generator.getrandbits(block)
        value |= part << shift
        shift += block
    return value


def topological_order(netlist):
    ready = []
    waiting = {}
    users = {}
    known = set(netlist.drivers_known)
    for instance in netlist.instances.values():
        if instance.cell.kind != "comb":
            continue
        inputs = [instance.pins[pin] for pin in instance.cell.inputs if pin in instance.pins]
        pending = {net for net in inputs if net not in known}
        if pending:
            waiting[instance.name] = len(pending)
            for net in pending:
                users.setdefault(net, []).append(instance.name)
        else:
            ready.append(instance.name)
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        instance = netlist.instances[name]
        for pin in instance.cell.outputs:
            net = instance.pins.get(pin)
            for user in users.pop(net, []) if net is not None else []:
                waiting[user] -= 1
                if waiting[user] == 0:
                    del waiting[user]
                    ready.append(user)
    if waiting:
        raise ValueError(f"{len(waiting)} gates are in a loop or read undriven nets, e.g. {next(iter(waiting))}")
    return order


COPIES = "copies"


class Simulation:
    def __init__(self, netlist, width, seed, hold, extra_patterns=()):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.values = {}
        points = cut_points(netlist)
        netlist.points = points
        extra = list(extra_patterns)
        # A pattern that names only some cut points (a proof's counterexample) takes COPIES bits, the other points
        # random in each, so that what it sets off reaches the endpoints beyond its own cone.
        random_width = width - len(extra)
        spans = [pattern.get(COPIES, 1) for pattern in extra]
        width = random_width + sum(spans)
        self.width = width
        self.mask = (1 << width) - 1
        mask = self.mask
        for net, (key, invert) in points.items():
            if key[0] == "port" and key[1] in hold:
                value = mask if hold[key[1]] else 0
            else:
                value = pattern_bits(key, random_width, seed)
                shift = random_width
                for index, pattern in enumerate(extra):
                    span = spans[index]
                    bit = pattern.get(key)
                    if bit is None and span > 1:
                        digest = hashlib.blake2b(f"{seed}:{index}:{key_text(key)}".encode(), digest_size=span // 8)
                        value |= int.from_bytes(digest.digest(), "little") << shift
                    elif bit:
                        value |= ((1 << span) - 1) << shift
                    shift += span
            self.values[net] = value ^ mask if invert else value
        self.values["1'b0"] = 0
        self.values["1'b1"] = mask
        netlist.drivers_known = set(self.values)
        for left, right in netlist.assigns:
            netlist.drivers_known.add(left)
        self.order = topological_order(netlist)
        self.run()

    def value(self, net):
        if net not in self.values:
            driver = self.netlist.drivers.get(net)
            if driver and driver[0] == "assign":
                return self.value(driver[1])
            raise KeyError(f"net {net} has no value (undriven)")
        return self.values[net]

    def run(self):
        values = self.values
        mask = self.mask
        instances = self.netlist.instances
        for left, right in self.netlist.assigns:
            if right in values:
                values[left] = values[right]
        for name in self.order:
            instance = instances[name]
            cell = instance.cell
            arguments = [values.get(instance.pins.get(pin), 0) for pin in cell.inputs]
            for pin, function in cell.evaluate.items():
                net = instance.pins.get(pin)
                if net is not None:
                    values[net] = function(mask, *arguments)
        for left, right in self.netlist.assigns:
            if right in values:
                values[left] = values[right]

    def endpoint_value(self, end):
        kind = end[0]
        mask = self.mask
        if kind == "ff":
            instance = end[1]
            cell = instance.cell
            arguments = [self.values.get(instance.pins.get(pin), 0) for pin in cell.data_inputs]
            stored = cell.next_state(mask, *arguments)
            # captured data in the polarity of the state
            pin = cell.outputs[0]
            function = cell.functions[pin].replace(" ", "")
            state = cell.ff[0]
            raw = stored if function in (state, f"!{cell.ff[1]}") else stored ^ mask
            return raw ^ mask if cell.capture_invert[pin] else raw
        if kind == "icg":
            instance = end[1]
            value = 0
            for pin in instance.cell.enables:
                value |= self.values.get(instance.pins.get(pin), 0)
            return value
        if kind == "pin":
            return self.value(end[1].pins[end[2]]) if end[2] in end[1].pins else 0
        return self.value(end[1])


def endpoint_nets(netlist, end):
    kind = end[0]
    if kind == "ff":
        instance = end[1]
        pin = instance.cell.capture_pin
        return [(instance.name, pin, instance.pins.get(pin))]
    if kind == "icg":
        instance = end[1]
        return [(instance.name, pin, instance.pins.get(pin)) for pin in instance.cell.enables]
    if kind == "pin":
        return [(end[1].name, end[2], end[1].pins.get(end[2]))]
    return [("port", end[1], end[1])]


# cones and clauses

def cone(netlist, nets, stop):
    gates = []
    seen = set()
    support = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in stop or net.startswith("1'b"):
            if not net.startswith("1'b"):
                support.add(net)
            continue
        driver = netlist.drivers.get(net)
        if driver is None:
            raise ValueError(f"net {net} is undriven")
        if driver[0] == "assign":
            stack.append(driver[1])
            continue
        instance = netlist.instances[driver[0]]
        if instance.cell.kind != "comb":
            support.add(net)
            continue
        gates.append(instance)
        for pin in instance.cell.inputs:
            if pin in instance.pins:
                stack.append(instance.pins[pin])
    return gates, support


class Clauses:
    def __init__(self):
        self.count = 1
        self.clauses = []
        self.variables = {}

    def variable(self, name):
        if name not in self.variables:
            self.count += 1
            self.variables[name] = self.count
        return self.variables[name]

    def gate(self, inputs, output, table):
        for row, bits in enumerate(itertools.product((0, 1), repeat=len(inputs))):
            clause = [-variable if bit else variable for variable, bit in zip(inputs, bits)]
            clause.append(output if table[row] else -output)
            self.clauses.append(clause)

    def add_netlist(self, netlist, gates, prefix, shared):
        def literal(net):
            if net == "1'b0":
                return -1
            if net == "1'b1":
                return 1
            if net in shared:
                return shared[net]
            return self.variable(prefix + net)
        for instance in gates:
            cell = instance.cell
            inputs = [literal(instance.pins.get(pin, "1'b0")) for pin in cell.inputs]
            for pin, table in cell.tables.items():
                net = instance.pins.get(pin)
                if net is None:
                    continue
                output = self.variable(prefix + net)
                self.gate(inputs, output, table)
        return literal


def solve(clauses, timeout):
    with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as stream:
        stream.write(f"p cnf {clauses.count} {len(clauses.clauses) + 1}\n1 0\n")
        for clause in clauses.clauses:
            stream.write(" ".join(map(str, clause)) + " 0\n")
        path = stream.name
    try:
        result = subprocess.run(["z3", "-dimacs", f"-T:{timeout}", path], capture_output=True, text=True)
    finally:
        os.unlink(path)
    lines = result.stdout.split("\n")
    if any(line.startswith("s UNSATISFIABLE") for line in lines):
        return None
    if any(line.startswith("s SATISFIABLE") for line in lines):
        model = set()
        for line in lines:
            if line.startswith("v "):
                model.update(int(value) for value in line[2:].split() if int(value) > 0)
        return model
    raise TimeoutError(f"the SAT call gave no answer: {result.stdout[-200:]} {result.stderr[-200:]}")
