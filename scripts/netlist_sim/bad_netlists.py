#!/usr/bin/env python3
# ============================================================================
# bad_netlists.py : broken copies of a netlist for the checks' own tests
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains


def statement_span(text, instance):
    """Start and end of an instance's statement in the netlist text."""
    for written in (f"\\{instance} ", instance):
        match = re.search(r"(?<=\s)" + re.escape(written) + r"\s*\(", text)
        if match:
            return match.start(), text.index(";", match.end()) + 1
    raise SystemExit(f"bad_netlists: instance {instance} not found in the text")


def reconnect(text, instance, pin, replacement):
    start, end = statement_span(text, instance)
    statement = text[start:end]
    changed, count = re.subn(r"\.(" + re.escape(pin) + r")\s*\((.*?)\)(?=\s*[,)])",
                             lambda match: f".{match.group(1)}({replacement})", statement, count=1, flags=re.S)
    if count != 1:
        raise SystemExit(f"bad_netlists: pin {pin} of {instance} not found")
    return text[:start] + changed + text[end:]


# A gate whose function changes keeps its pins and footprint family
SWAPPED_FUNCTIONS = {"AND2": "OR2", "OR2": "AND2", "NAND2": "NOR2", "NOR2": "NAND2", "XOR2": "XNOR2",
                     "XNOR2": "XOR2"}


def swapped_cell(cell, directions):
    match = re.match(r"^([A-Z]+2)(x\w+_ASAP7_75t_\w+)$", cell)
    if not match or match.group(1) not in SWAPPED_FUNCTIONS:
        return None
    other = SWAPPED_FUNCTIONS[match.group(1)] + match.group(2)
    if directions.get(other) != directions.get(cell):
        return None
    return other


def retype(text, instance, cell, other):
    start, end = statement_span(text, instance)
    statement = text[start:end]
    cell_start = text.rfind(cell, 0, start)
    if cell_start < 0 or text[cell_start + len(cell):start].strip():
        raise SystemExit(f"bad_netlists: cell name of {instance} not found before it")
    return text[:cell_start] + other + text[cell_start + len(cell):start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("change", choices=["cut", "float", "gate"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell models, and the slice netlist for a top")
    parser.add_argument("--chain", type=int, default=0, help="slice segment to cut, or whose flop's gate changes")
    parser.add_argument("--port", default="ifft_valid", help="top output to leave floating")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    directions = scan_chains.read_directions(args.models)
    modules = scan_chains.read_netlist(args.netlist)

    # Middle flop of a slice segment takes a constant in place of its scan input
    if args.change == "cut":
        level = scan_chains.Level(modules["thp_slice"], directions)
        flops, _, _, _ = scan_chains.trace_segment(
            level, level.port_net(f"scan_in[{args.chain}]"), f"scan_out[{args.chain}]", "segment")
        victim = flops[len(flops) // 2]
        text = reconnect(text, victim, "SI", "1'b0")
        print(f"bad_netlists: segment {args.chain} cut at flop {len(flops) // 2} of {len(flops)}, {victim}")

    # From the middle of a slice segment on, the first flop whose data input
    # a two-input gate drives gets that gate with another function. An XOR
    # or XNOR is taken first, since its change shows in every pattern.
    elif args.change == "gate":
        level = scan_chains.Level(modules["thp_slice"], directions)
        flops, _, _, _ = scan_chains.trace_segment(
            level, level.port_net(f"scan_in[{args.chain}]"), f"scan_out[{args.chain}]", "segment")
        drivers = {net: instance for (instance, _), net in level.outputs.items()}
        candidates = []
        for position in range(len(flops) // 2, len(flops)):
            data_net = level.find(modules["thp_slice"].instances[flops[position]][1]["D"][0])
            gate = drivers.get(data_net)
            cell = modules["thp_slice"].instances[gate][0] if gate else None
            other = swapped_cell(cell, directions) if cell else None
            if other:
                candidates.append((not cell.startswith(("XOR", "XNOR")), position, gate, cell, other))
        if not candidates:
            raise SystemExit(f"bad_netlists: no flop of segment {args.chain} has a two-input gate at its data input")
        _, position, gate, cell, other = min(candidates)
        text = retype(text, gate, cell, other)
        print(f"bad_netlists: segment {args.chain} flop {position} of {len(flops)}, {flops[position]}, "
              f"has its data gate {gate} changed from {cell} to {other}")

    # The cell that drives a top output loses its first input to an undriven net
    else:
        module = modules["thp_top"]
        level = scan_chains.Level(module, directions)
        port_net = level.find(args.port)
        drivers = [key for key, net in level.outputs.items() if net == port_net]
        if len(drivers) != 1:
            raise SystemExit(f"bad_netlists: {args.port} has {len(drivers)} drivers")
        instance, _ = drivers[0]
        cell, pins = module.instances[instance]
        inputs = [pin for pin in pins if directions[cell].get(pin) == "input"]
        if not inputs:
            raise SystemExit(f"bad_netlists: {instance} has no input")
        text = reconnect(text, instance, inputs[0], "netlist_sim_floating")
        header = re.search(r"\bmodule\s+thp_top\b[^;]*;", text)
        text = text[:header.end()] + "\n wire netlist_sim_floating;" + text[header.end():]
        print(f"bad_netlists: {args.port} driven by {cell} {instance}, pin {inputs[0]} left undriven")

    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
