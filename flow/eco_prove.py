#!/usr/bin/env python3
"""Formal comparison of two flat netlists at their common endpoints.

Both netlists are cut at the same points (ports, register states and macro outputs, matched by name), and each
endpoint pair (register next state, clock-gate enable, macro input, output port) becomes one output of a
combinational miter, the XOR of the two sides. Internal net pairs may be added as outputs too. The miter is
written as BLIF and swept by the SAT-based prover that PROVE_COMMAND names (MITER in, SWEPT out). An output that the
sweep leaves as constant zero is proved equal; any other is open (proved different, or no answer within the
prover's limits), and callers treat it as a difference.
"""

import os
import shlex
import subprocess
from pathlib import Path

import eco_netlist as eco

PROVE_COMMAND = os.environ.get("PROVE_COMMAND", f"sh {Path(__file__).resolve().parent / 'prove_abc.sh'}")


class Miter:
    def __init__(self, hold):
        self.hold = hold
        self.lines = []
        self.inputs = {}
        self.count = 0
        self.outputs = []

    def signal(self):
        self.count += 1
        return f"s{self.count}"

    def input_for(self, key):
        if key not in self.inputs:
            self.inputs[key] = f"i{len(self.inputs)}"
        return self.inputs[key]

    def names(self, inputs, output, rows):
        # rows: input bit tuples for which the output is one
        self.lines.append(".names " + " ".join(inputs + [output]))
        for bits in rows:
            self.lines.append("".join(str(bit) for bit in bits) + (" 1" if inputs else "1"))

    def side(self, netlist, prefix):
        """Nets of one netlist as miter signals; returns a function from net to signal."""
        signals = {"1'b0": "c0", "1'b1": "c1"}
        points = eco.cut_points(netlist)
        for net, (key, invert) in points.items():
            if key[0] == "port" and key[1] in self.hold:
                signals[net] = "c1" if self.hold[key[1]] else "c0"
                continue
            name = f"{prefix}{len(signals)}"
            self.names([self.input_for(key)], name, [(0,)] if invert else [(1,)])
            signals[net] = name
        undriven = set()

        def get(net):
            if net in signals:
                return signals[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in signals:
                    stack.pop()
                    continue
                driver = netlist.drivers.get(current)
                if driver is None:
                    undriven.add(current)
                    signals[current] = "c0"
                    stack.pop()
                    continue
                if driver[0] == "assign":
                    source = driver[1]
                    if source not in signals:
                        stack.append(source)
                        continue
                    signals[current] = signals[source]
                    stack.pop()
                    continue
                instance = netlist.instances[driver[0]]
                cell = instance.cell
                if cell.kind != "comb":
                    raise ValueError(f"net {current} is driven by {cell.name}, which is no cut point")
                pending = [instance.pins[pin] for pin in cell.inputs
                           if pin in instance.pins and instance.pins[pin] not in signals]
                if pending:
                    stack.extend(pending)
                    continue
                inputs = [signals[instance.pins.get(pin, "1'b0")] for pin in cell.inputs]
                for pin, table in cell.tables.items():
                    out_net = instance.pins.get(pin)
                    if out_net is None:
                        continue
                    name = f"{prefix}{len(signals)}"
                    rows = [bits for bits, value in zip(_rows(len(inputs)), table) if value]
                    self.names(inputs, name, rows)
                    signals[out_net] = name
                stack.pop()
            return signals[net]

        get.undriven = undriven
        return get

    def endpoint(self, get, end):
        kind = end[0]
        if kind == "ff":
            instance = end[1]
            cell = instance.cell
            inputs = [get(instance.pins.get(pin, "1'b0")) for pin in cell.data_inputs]
            pin = cell.outputs[0]
            function = cell.functions[pin].replace(" ", "")
            flip = function not in (cell.ff[0], f"!{cell.ff[1]}")
            flip ^= bool(cell.capture_invert[pin])
            rows = []
            for bits in _rows(len(inputs)):
                value = cell.next_state(1, *bits) & 1
                if value ^ int(flip):
                    rows.append(bits)
            name = self.signal()
            self.names(inputs, name, rows)
            return name
        if kind == "icg":
            instance = end[1]
            inputs = [get(instance.pins.get(pin, "1'b0")) for pin in instance.cell.enables]
            name = self.signal()
            self.names(inputs, name, [bits for bits in _rows(len(inputs)) if any(bits)])
            return name
        if kind == "pin":
            return get(end[1].pins.get(end[2], "1'b0"))
        return get(end[1])

    def compare(self, left, right, label, invert=False):
        name = f"o{len(self.outputs)}"
        rows = [(0, 1), (1, 0)] if not invert else [(0, 0), (1, 1)]
        self.names([left, right], name, rows)
        self.outputs.append((name, label))

    def text(self):
        head = [".model miter", ".inputs " + " ".join(self.inputs.values()) if self.inputs else ".inputs",
                ".outputs " + " ".join(name for name, _ in self.outputs), ".names c0", ".names c1", "1"]
        return "\n".join(head + self.lines + [".end", ""])


_ROWS = {}


def _rows(width):
    if width not in _ROWS:
        _ROWS[width] = [tuple((index >> (width - 1 - bit)) & 1 for bit in range(width)) for index in range(1 << width)]
    return _ROWS[width]


def run_prover(blif_text, work, seconds, count):
    """Runs the prover on a miter; returns the status of each output by index: 'equal' where the output was proved
    constant zero, 'open' where it was not (proved different, or no answer within the prover's limits)."""
    if not PROVE_COMMAND:
        raise SystemExit("eco_prove: PROVE_COMMAND is not set")
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    miter = work / "miter.blif"
    swept = work / "swept.blif"
    miter.write_text(blif_text)
    if swept.exists():
        swept.unlink()
    environment = dict(os.environ, MITER=str(miter), SWEPT=str(swept), TMPDIR="/tmp")
    try:
        result = subprocess.run(shlex.split(PROVE_COMMAND), env=environment, capture_output=True, text=True,
                                timeout=seconds)
    except subprocess.TimeoutExpired:
        raise SystemExit(f"eco_prove: the prover gave no answer in {seconds} s")
    (work / "prover.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not swept.is_file():
        raise SystemExit(f"eco_prove: the prover failed, see {work / 'prover.log'}")
    # the swept network: an output proved equal is left as a constant zero
    text = swept.read_text().replace("\\\n", " ")
    outputs = None
    constant = {}
    lines = text.split("\n")
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == ".outputs":
            outputs = words[1:]
        elif words[0] == ".names" and len(words) == 2:
            rows = [row.strip() for row in lines[index + 1:index + 2] if row.strip() and not row.startswith(".")]
            constant[words[1]] = rows == [] or rows == ["0"]
    if outputs is None:
        raise SystemExit(f"eco_prove: no outputs in {swept}")
    expected = [f"o{index}" for index in range(count)]
    if sorted(outputs) != sorted(expected):
        raise SystemExit(f"eco_prove: the swept network has {len(outputs)} outputs, not the miter's {count}")
    return {index: ("equal" if constant.get(f"o{index}") else "open") for index in range(count)}


def prove(left, right, keys, hold, work, seconds=3600, pairs=()):
    """Status of each endpoint key (and each (left net, right net, invert) pair) between two netlists."""
    miter = Miter(hold)
    get_left = miter.side(left, "l")
    get_right = miter.side(right, "r")
    left_ends = eco.endpoints(left)
    right_ends = eco.endpoints(right)
    labels = []
    for key in keys:
        if key not in left_ends or key not in right_ends:
            raise SystemExit(f"eco_prove: endpoint {eco.key_text(key)} is not in both netlists")
        miter.compare(miter.endpoint(get_left, left_ends[key]), miter.endpoint(get_right, right_ends[key]), key)
        labels.append(key)
    for left_net, right_net, invert in pairs:
        miter.compare(get_left(left_net), get_right(right_net), (left_net, right_net, invert), invert)
        labels.append((left_net, right_net, invert))
    if not labels:
        return {}, set(), set()
    states = run_prover(miter.text(), work, seconds, len(labels))
    if len(states) != len(labels):
        raise SystemExit(f"eco_prove: the prover gave {len(states)} answers for {len(labels)} outputs")
    return ({label: states[index] for index, label in enumerate(labels)}, get_left.undriven, get_right.undriven)


def main():
    import argparse
    import sys
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    from eco_patch import liberty_files
    parser = argparse.ArgumentParser(description="prove two flat netlists equal at every common endpoint")
    parser.add_argument("--left", required=True)
    parser.add_argument("--right", required=True)
    parser.add_argument("--lib-dir", default=os.environ.get("LIB_DIR", ""))
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"])
    parser.add_argument("--ignore-port", nargs="*", default=["scan_out*"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--seconds", type=int, default=3600)
    arguments = parser.parse_args()
    import fnmatch
    cells = eco.read_liberty(liberty_files(arguments.lib_dir, arguments.macros))
    left = eco.read_verilog(arguments.left, cells)
    right = eco.read_verilog(arguments.right, cells)
    hold = dict((item.split("=")[0], int(item.split("=")[1])) for item in arguments.hold)
    left_ends = eco.endpoints(left)
    right_ends = eco.endpoints(right)
    keys = [key for key in right_ends if not (key[0] == "port" and any(
        fnmatch.fnmatchcase(key[1], pattern) for pattern in arguments.ignore_port))]
    missing = [key for key in keys if key not in left_ends]
    states, undriven_left, undriven_right = prove(left, right, [key for key in keys if key in left_ends], hold,
                                                  arguments.work, arguments.seconds)
    open_keys = [key for key, state in states.items() if state != "equal"]
    print(f"eco_prove: {len(states)} endpoints, {len(states) - len(open_keys)} proved equal, {len(open_keys)} open, "
          f"{len(missing)} missing; {len(undriven_left)} and {len(undriven_right)} undriven nets read as zero")
    for key in open_keys + missing:
        print(f"  {'open' if key in states else 'missing'} {eco.key_text(key)}")
    return 1 if open_keys or missing else 0


if __name__ == "__main__":
    raise SystemExit(main())
