import json
import time

import eco_netlist as eco
from eco_patch import centroid, distance, log, proved_open, resolve_assign, tcl_word, tie_nets


# The patch as new cells: the new netlist's own gates behind the moved pins, with an inverter where a pin or a gate
# wants the complement of a net, each placed where its nets pull it.

def new_gates(arguments, patcher, moves, cells):
    new = patcher.new
    base = patcher.base
    ties = tie_nets(base)
    if arguments.inverter not in cells:
        raise SystemExit(f"eco_patch: inverter {arguments.inverter} is not in the libraries")

    gates = {}
    names = {}
    complements = {}
    reused = {}
    net_count = [0]

    def new_net():
        name = f"{arguments.net_prefix}{net_count[0]}"
        net_count[0] += 1
        return name

    def new_gate(master, pins):
        name = f"{arguments.cell_prefix}{len(gates)}"
        if name in base.instances:
            raise SystemExit(f"eco_patch: cell {name} exists in the base")
        gates[name] = (master, pins)
        return name

    def inverter_pins(instance):
        cell = instance.cell
        if (cell.kind != "comb" or len(cell.inputs) != 1 or len(cell.outputs) != 1
                or cell.tables.get(cell.outputs[0]) != [1, 0]
                or instance.name.startswith(arguments.spare_prefix)):
            return None
        return instance.pins.get(cell.inputs[0]), instance.pins.get(cell.outputs[0])

    def base_complement(net):
        # An inverter of the base that already reads the net gives its complement. The input of an inverter that
        # drives the net is not taken: its driver may be weak, and run 44 lost 100 ps on a full adder's sum that
        # the patch loaded so.
        for name, _ in base.loads.get(net, []):
            if name in ("port", "assign"):
                continue
            pins = inverter_pins(base.instances[name])
            if pins and pins[1] and pins[1] not in patcher.clock_nets:
                return pins[1]
        return None

    def complement(net):
        if net not in complements:
            existing = base_complement(net)
            if existing is not None:
                complements[net] = existing
                reused[net] = existing
            else:
                output = new_net()
                new_gate(arguments.inverter, {"A": net, "Y": output})
                complements[net] = output
        return complements[net]

    def source(net):
        net = resolve_assign(new, net)
        result = patcher.resolved[net]
        if result[0] == "const":
            if result[1] not in ties:
                raise SystemExit(f"eco_patch: the patch needs a constant {result[1]} and the base has no tie cell")
            return ties[result[1]]
        if result[0] == "base":
            return complement(result[1]) if result[2] else result[1]
        if net not in names:
            names[net] = new_net()
        return names[net]

    # gates of the new netlist; an output that the base already has stays open
    origin = {}
    for instance in sorted(patcher.gates.values(), key=lambda item: item.name):
        cell = instance.cell
        pins = {}
        for pin, net in instance.pins.items():
            if pin in cell.outputs:
                if patcher.resolved.get(resolve_assign(new, net)) == ("gate", instance.name):
                    pins[pin] = source(net)
            else:
                pins[pin] = source(net)
        origin[new_gate(cell.name, pins)] = instance.name

    move_nets = []
    for key, point, new_net_name in moves:
        if point[0] == "port":
            raise SystemExit(f"eco_patch: moving the output port {point[1]} is not supported")
        net = source(new_net_name)
        move_nets.append(complement(net) if point[2] else net)
    for net in reused:
        del complements[net]
    return {"gates": gates, "names": names, "complements": complements, "origin": origin, "move_nets": move_nets,
            "reused": reused}


def placed_patch(arguments, out, patcher, moves, places, cells, changed, started):
    base = patcher.base
    wired = new_gates(arguments, patcher, moves, cells)
    gates = wired["gates"]
    names = wired["names"]
    complements = wired["complements"]
    origin = wired["origin"]
    move_nets = wired["move_nets"]

    # wanted places: a new net pulls towards all its pins, a base net towards its nearest one
    anchors = {}
    for master, pins in gates.values():
        for net in pins.values():
            if not net.startswith(arguments.net_prefix) and net not in anchors:
                anchors[net] = places.net_pins(base, net)
    loads = {}
    for (key, point, _), net in zip(moves, move_nets):
        loads.setdefault(net, []).append(places.pin(point[0], point[1]))
    positions = pull(gates, anchors, loads)

    patched = patched_netlist(base, gates, moves, move_nets, cells)
    open_keys = proved_open(patched, patcher.new, arguments, out / "prove_placed")
    if open_keys:
        raise SystemExit(f"eco_patch: the patched base is not proved equal to the new netlist at {len(open_keys)} "
                         f"endpoints, e.g. {[eco.key_text(key) for key in sorted(open_keys)[:5]]}")

    lines = ["# generated by flow/eco_placed.py", ""]
    lines.append("set patch_nets {" + " ".join(tcl_word(name) for name in sorted(set(names.values()) |
                                                                              set(complements.values()))) + "}")
    lines.append("set patch_cells {")
    for gate, (master, pins) in gates.items():
        x, y = positions[gate]
        connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
        lines.append(f"  {{{tcl_word(gate)} {master} {x:.3f} {y:.3f} {{{connections}}}}}")
    lines.append("}")
    lines.append("set patch_moves {")
    for (key, point, _), net in zip(moves, move_nets):
        lines.append(f"  {{{tcl_word(point[0])} {tcl_word(point[1])} {tcl_word(net)}}}")
    lines.append("}")
    (out / "patch.tcl").write_text("\n".join(lines) + "\n")

    counts = {}
    for master, _ in gates.values():
        counts[master] = counts.get(master, 0) + 1
    report = {
        "form": "placed",
        "changed_endpoints": [eco.key_text(key) for key in changed],
        "moved_pins": [{"endpoint": eco.key_text(key), "instance": point[0], "pin": point[1],
                        "complement": point[2], "net": net} for (key, point, _), net in zip(moves, move_nets)],
        "new_cone_gates": len(patcher.gates),
        "patch_cells": counts,
        "inverters": len(complements),
        "complements_from_base": len(wired["reused"]),
        "proofs": {"exhaustive": patcher.exhaustive_calls, "sat": patcher.sat_calls,
                   "counterexamples": len(patcher.extra_patterns)},
        "reused_base_nets": sorted({result[1] for result in patcher.resolved.values() if result[0] == "base"}),
        "cells": [{"cell": gate, "master": master, "from": origin.get(gate),
                   "wanted_um": [round(positions[gate][0], 2), round(positions[gate][1], 2)]}
                  for gate, (master, _) in gates.items()],
        "seconds": round(time.monotonic() - started, 1),
    }
    (out / "patch.json").write_text(json.dumps(report, indent=1) + "\n")

    text = [f"Placed patch of {arguments.new_netlist} against {arguments.base_netlist}", ""]
    text.append(f"changed endpoints   {len(changed)}")
    text.append(f"pins moved          {len(moves)}")
    text.append(f"new-cone gates      {len(patcher.gates)}")
    text.append(f"patch cells         {len(gates)} ({len(complements)} inverters for complements, "
                f"{len(wired['reused'])} complements taken from the base's inverters)")
    text.append(f"proofs              {patcher.exhaustive_calls} exhaustive, {patcher.sat_calls} SAT, "
                f"{len(patcher.extra_patterns)} counterexamples")
    text.append("")
    text.append(f"{'cell':14s} {'master':24s} {'x um':>8s} {'y um':>8s}  from")
    for gate, (master, _) in gates.items():
        text.append(f"{gate:14s} {master:24s} {positions[gate][0]:8.2f} {positions[gate][1]:8.2f}  "
                    f"{origin.get(gate, 'complement')}")
    text.append("")
    text.append("moved pins")
    for entry in report["moved_pins"]:
        text.append(f"  {entry['instance']}/{entry['pin']} -> {entry['net']}"
                    f"{' (complement)' if entry['complement'] else ''}")
    (out / "patch_report.txt").write_text("\n".join(text) + "\n")
    log(f"placed patch: {len(gates)} new cells, {counts}")
    log(f"patch written to {out}, {report['seconds']} s")


def pull(gates, anchors, loads):
    nets = {}
    for gate, (master, pins) in gates.items():
        for net in set(pins.values()):
            nets.setdefault(net, []).append(gate)
    every = [point for points in list(anchors.values()) + list(loads.values()) for point in points]
    home = centroid(every) if every else (0.0, 0.0)
    positions = {gate: home for gate in gates}
    for _ in range(40):
        for gate, (master, pins) in gates.items():
            points = []
            for net in set(pins.values()):
                points.extend(loads.get(net, []))
                if anchors.get(net):
                    points.append(min(anchors[net], key=lambda point: distance(point, positions[gate])))
                points.extend(positions[other] for other in nets[net] if other != gate)
            if points:
                positions[gate] = centroid(points)
    return positions


def patched_netlist(base, gates, moves, move_nets, cells):
    netlist = eco.Netlist()
    netlist.name = base.name
    netlist.inputs = list(base.inputs)
    netlist.outputs = list(base.outputs)
    netlist.assigns = list(base.assigns)
    netlist.buses = base.buses
    for name, instance in base.instances.items():
        netlist.instances[name] = eco.Instance(name, instance.cell, dict(instance.pins))
    for gate, (master, pins) in gates.items():
        netlist.instances[gate] = eco.Instance(gate, cells[master], dict(pins))
    for (key, point, _), net in zip(moves, move_nets):
        netlist.instances[point[0]].pins[point[1]] = net
    eco.index_nets(netlist)
    return netlist
