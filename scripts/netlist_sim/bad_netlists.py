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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("change", choices=["cut", "float"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell models, and the slice netlist for a top")
    parser.add_argument("--chain", type=int, default=0, help="slice segment to cut")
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
