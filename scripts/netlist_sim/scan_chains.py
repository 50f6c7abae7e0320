#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : structural trace of the scan chains in netlists
# ============================================================================

import argparse
import os
import re
import sys

SPREAD_LIMIT = 0.02

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP = re.compile(r"^DLL")


class NetlistError(Exception):
    pass


# ============================================================================
# Netlist reader
# ============================================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokens_of(text):
    position = 0
    result = []
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise NetlistError(f"unexpected text {gap.strip()[:40]!r}")
        result.append(match.group(0))
        position = match.end()
    if text[position:].strip():
        raise NetlistError(f"unexpected text {text[position:].strip()[:40]!r}")
    return result


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def parse_range(tokens, index):
    """[msb:lsb] at index, returning (msb, lsb, next index), or None."""
    if tokens[index] != "[":
        return None, index
    if tokens[index + 2] != ":" or tokens[index + 4] != "]":
        raise NetlistError("unsupported range")
    return (int(tokens[index + 1]), int(tokens[index + 3])), index + 5


def parse_expression(module, tokens, index):
    """Bits of an expression, most significant first, and the next index."""
    token = tokens[index]
    if token == "{":
        bits = []
        index += 1
        while tokens[index] != "}":
            part, index = parse_expression(module, tokens, index)
            bits += part
            if tokens[index] == ",":
                index += 1
        return bits, index + 1
    if re.match(r"\d+'", token):
        width = int(token.split("'")[0])
        return [f"'const{token}"] * width, index + 1
    name = name_of(token)
    index += 1
    if index < len(tokens) and tokens[index] == "[":
        if tokens[index + 2] == ":":
            msb, lsb = int(tokens[index + 1]), int(tokens[index + 3])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], index + 5
        return [f"{name}[{tokens[index + 1]}]"], index + 3
    if name in module.widths and module.widths[name] is not None:
        msb, lsb = module.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], index
    return [name], index


def read_netlist(path):
    if not os.path.isfile(path):
        raise NetlistError(f"missing netlist {path}")
    with open(path) as handle:
        tokens = tokens_of(strip_comments(handle.read()))
    try:
        modules = parse_modules(path, tokens)
    except (IndexError, ValueError):
        raise NetlistError(f"{path}: unparsed netlist, it ends inside a statement or holds an unknown form")
    return modules


def parse_modules(path, tokens):
    modules = {}
    index = 0
    module = None
    while index < len(tokens):
        token = tokens[index]
        if token == "module":
            module = Module(name_of(tokens[index + 1]))
            modules[module.name] = module
            index = tokens.index(";", index) + 1
        elif token == "endmodule":
            module = None
            index += 1
        elif module is None:
            raise NetlistError(f"{path}: {token!r} outside a module")
        elif token in ("input", "output", "inout", "wire"):
            width, index = parse_range(tokens, index + 1)
            while tokens[index] != ";":
                if tokens[index] != ",":
                    name = name_of(tokens[index])
                    module.widths[name] = width
                    if token != "wire":
                        module.ports[name] = token
                index += 1
            index += 1
        elif token == "assign":
            left, index = parse_expression(module, tokens, index + 1)
            if tokens[index] != "=":
                raise NetlistError(f"{path}: assign without =")
            right, index = parse_expression(module, tokens, index + 1)
            if tokens[index] != ";" or len(left) != len(right):
                raise NetlistError(f"{path}: unsupported assign")
            module.aliases += list(zip(left, right))
            index += 1
        else:
            cell = name_of(token)
            instance = name_of(tokens[index + 1])
            if tokens[index + 2] != "(":
                raise NetlistError(f"{path}: unparsed statement at {cell} {instance}")
            index += 3
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != ".":
                    raise NetlistError(f"{path}: positional connection on {instance}")
                pin = name_of(tokens[index + 1])
                index += 3
                if tokens[index] == ")":
                    bits = []
                else:
                    bits, index = parse_expression(module, tokens, index)
                if tokens[index] != ")":
                    raise NetlistError(f"{path}: unparsed connection {pin} on {instance}")
                pins[pin] = bits
                index += 1
            if tokens[index + 1] != ";":
                raise NetlistError(f"{path}: unparsed end of {instance}")
            module.instances[instance] = (cell, pins)
            index += 2
    if module is not None:
        raise NetlistError(f"{path}: module {module.name} has no endmodule")
    return modules


def read_directions(paths):
    """Pin directions of every cell and macro model, by module."""
    directions = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"missing model file {path}")
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for direction, name in re.findall(
                    r"\b(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2)):
                pins[name] = direction
            directions[match.group(1)] = pins
    return directions


# ============================================================================
# Connectivity
# ============================================================================

class Level:
    """Drivers and loads of one module's nets, aliases merged."""

    def __init__(self, module, directions, widths=None):
        self.module = module
        widths = widths or {}
        self.parent = {}
        for left, right in module.aliases:
            left, right = self.find(left), self.find(right)
            if left != right:
                self.parent[left] = right
        self.loads = {}
        self.outputs = {}
        for instance, (cell, pins) in module.instances.items():
            if cell not in directions:
                raise NetlistError(f"no model for cell {cell} of {instance}")
            for pin, bits in pins.items():
                base = re.sub(r"\[\d+\]$", "", pin)
                direction = directions[cell].get(base)
                if direction is None:
                    raise NetlistError(f"cell {cell} has no pin {pin}")
                width = len(bits)
                scalar = base != pin or (width == 1 and widths.get(cell, {}).get(base) is None)
                for position, bit in enumerate(bits):
                    pin_bit = pin if scalar else f"{pin}[{width - 1 - position}]"
                    net = self.find(bit)
                    if direction == "input":
                        self.loads.setdefault(net, []).append((instance, pin_bit))
                    else:
                        self.outputs[(instance, pin_bit)] = net
        self.scan_ports = {}
        for name, direction in module.ports.items():
            if name != "scan_out" or direction != "output":
                continue
            for bit in bit_range(module.widths[name]):
                self.scan_ports.setdefault(self.find(f"{name}[{bit}]"), []).append(f"{name}[{bit}]")

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def output_net(self, instance, pin):
        return self.outputs.get((instance, pin))

    def port_net(self, port):
        return self.find(port)


def sinks_from(level, net, sink_test):
    """Chain sinks reached from a net through buffers and inverters."""
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inversions = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for port in level.scan_ports.get(current, []):
            found.append(("port", port, inversions))
        for instance, pin in level.loads.get(current, []):
            cell = level.module.instances[instance][0]
            kind = sink_test(instance, cell, pin)
            if kind:
                found.append((kind, (instance, pin), inversions))
            elif PASS_THROUGH.match(cell):
                outputs = [name for (name, _) in level.module.instances[instance][1].items()
                           if (instance, name) in level.outputs]
                if len(outputs) == 1:
                    step = 1 if INVERTING.match(cell) else 0
                    stack.append((level.outputs[(instance, outputs[0])], inversions + step))
    return found


def scan_sink(instance, cell, pin):
    if SCAN_FLOP.match(cell) and pin == "SI":
        return "flop"
    if LOCKUP.match(cell) and pin == "D":
        return "latch"
    if cell == "thp_slice" and pin.startswith("scan_in["):
        return "slice"
    return None


def trace_segment(level, start_net, expect_port, label, flop_inversions=None):
    """Flops from a start net to an output port, with the inversion count.

    When flop_inversions is a list, it receives the number of inversions
    from the start net to each flop's scan input, in chain order.
    """
    flops = []
    latches = []
    inversions = 0
    net = start_net
    while True:
        sinks = sinks_from(level, net, scan_sink)
        if len(sinks) != 1:
            where = flops[-1] if flops else "its input"
            what = "ends" if not sinks else f"forks into {len(sinks)} branches"
            raise NetlistError(f"{label} {what} after {where}")
        kind, target, step = sinks[0]
        inversions += step
        if kind == "port":
            if target != expect_port:
                raise NetlistError(f"{label} ends at {target}, not {expect_port}")
            return flops, latches, inversions, None
        instance, pin = target
        if kind == "slice":
            return flops, latches, inversions, (instance, pin)
        if kind == "latch":
            latches.append(instance)
            net = level.output_net(instance, "Q")
        else:
            if instance in flops:
                raise NetlistError(f"{label} loops at {instance}")
            flops.append(instance)
            if flop_inversions is not None:
                flop_inversions.append(inversions)
            inversions += 1
            net = level.output_net(instance, "QN")
        if net is None:
            raise NetlistError(f"{label}: {instance} drives nothing")


def bit_range(width):
    if width is None:
        return []
    msb, lsb = width
    return range(min(msb, lsb), max(msb, lsb) + 1)


def scan_flops(module):
    return {name for name, (cell, _) in module.instances.items() if SCAN_FLOP.match(cell)}


# ============================================================================
# Chains
# ============================================================================

def slice_segments(slice_level):
    segments = []
    for segment in range(6):
        flop_inversions = []
        flops, latches, inversions, _ = trace_segment(
            slice_level, slice_level.port_net(f"scan_in[{segment}]"), f"scan_out[{segment}]",
            f"slice segment {segment}", flop_inversions)
        segments.append((flops, latches, inversions, flop_inversions))
    return segments


# A chain holds its top flops, the slice instance and segment it enters, the
# lockup latches, and the inversions from the chain's scan input to the scan
# input of each flop and to its scan output.
def trace_slice_only(slice_level):
    chains = []
    for segment, (flops, latches, inversions, flop_inversions) in enumerate(slice_segments(slice_level)):
        chains.append({"chain": segment, "top": [], "slice": ("slice", flops), "segment": segment,
                       "latches": latches, "lockup": None, "inversions": inversions,
                       "top_inversions": [], "slice_inversions": flop_inversions})
    return chains


def trace_top(top_level, slice_level):
    segments = slice_segments(slice_level)
    chains = []
    for chain in range(24):
        label = f"chain {chain}"
        top_inversions = []
        top_flops, latches, inversions, entry = trace_segment(
            top_level, top_level.port_net(f"scan_in[{chain}]"), None, label, top_inversions)
        if entry is None:
            raise NetlistError(f"{label} reaches no slice")
        if len(latches) != 1:
            raise NetlistError(f"{label} passes {len(latches)} lockup latches before its slice, one expected")
        instance, pin = entry
        segment = int(re.match(r"scan_in\[(\d+)\]", pin).group(1))
        slice_flops, slice_latches, slice_inversions, flop_inversions = segments[segment]

        # Back at the top, from the slice's scan output to the chain's port
        exit_net = top_level.output_net(instance, f"scan_out[{segment}]")
        if exit_net is None:
            raise NetlistError(f"{label}: scan_out[{segment}] of {instance} is not connected")
        sinks = sinks_from(top_level, exit_net, lambda *_: None)
        if len(sinks) != 1 or sinks[0][1] != f"scan_out[{chain}]":
            found = ", ".join(str(sink[1]) for sink in sinks) or "nothing"
            raise NetlistError(f"{label} leaves {instance} to {found}, not scan_out[{chain}]")
        chains.append({"chain": chain, "top": top_flops, "slice": (instance, slice_flops), "segment": segment,
                       "latches": latches + [f"{instance}/{name}" for name in slice_latches],
                       "lockup": latches[0], "inversions": inversions + slice_inversions + sinks[0][2],
                       "top_inversions": top_inversions,
                       "slice_inversions": [inversions + count for count in flop_inversions]})
    return chains


def read_simulated(path, count):
    if not os.path.isfile(path):
        raise NetlistError(f"missing scan shift log {path}")
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain\s+(\d+)\s+length\s+(\d+|none)\s", line)
            if match:
                lengths[int(match.group(1))] = -1 if match.group(2) == "none" else int(match.group(2))
    if sorted(lengths) != list(range(count)):
        raise NetlistError(f"{path} gives lengths of {len(lengths)} chains, {count} expected")
    return lengths


# ============================================================================
# Chain order
# ============================================================================

def read_chains(slice_path, top_path, model_paths):
    """Chains of the slice alone, or of the top with its slices, and the levels."""
    directions = read_directions(model_paths)
    slice_modules = read_netlist(slice_path)
    if "thp_slice" not in slice_modules:
        raise NetlistError(f"{slice_path} holds no module thp_slice")
    slice_level = Level(slice_modules["thp_slice"], directions)
    if not top_path:
        return trace_slice_only(slice_level), slice_level, None
    directions["thp_slice"] = slice_modules["thp_slice"].ports
    widths = {"thp_slice": slice_modules["thp_slice"].widths}
    top_modules = read_netlist(top_path)
    if "thp_top" not in top_modules:
        raise NetlistError(f"{top_path} holds no module thp_top")
    top_level = Level(top_modules["thp_top"], directions, widths)
    return trace_top(top_level, slice_level), slice_level, top_level


def chain_length(chain):
    return len(chain["top"]) + len(chain["slice"][1])


def write_order(path, chains, sources):
    design = "thp_top" if chains[0]["lockup"] else "thp_slice"
    lines = [
        f"# Scan chain order of {design}, written by scripts/netlist_sim/scan_chains.py",
        f"# from {' and '.join(sources)}.",
        "#",
        "# Positions count flops from the scan input, so position 0 takes the chain's",
        "# scan_in pin and the last position drives its scan_out pin. Every flop is an",
        "# SDFHx1, whose only output QN inverts, and the inversions column counts the",
        "# inversions from the scan_in pin to the flop's SI pin. For a whole chain it",
        "# counts them from the scan_in pin to the scan_out pin.",
    ]
    if design == "thp_top":
        lines += [
            "# The lockup latch of each chain adds no position. It sits between the",
            "# chain's top segment and its slice segment, and is listed there as LOCKUP.",
        ]
    lines += ["#", "# Chains", "#"]

    header = f"# {'chain':>5}  {'scan in':<12}  {'scan out':<12}  {'length':>6}  {'inversions':>10}  {'top':>4}  "
    header += f"{'lockup latch':<28}  {'slice':<20}  {'segment':>7}  {'slice flops':>11}"
    lines.append(header)
    for chain in chains:
        number = chain["chain"]
        instance, slice_flops = chain["slice"]
        lines.append(f"# {number:>5}  {f'scan_in[{number}]':<12}  {f'scan_out[{number}]':<12}  "
                     f"{chain_length(chain):>6}  {chain['inversions']:>10}  {len(chain['top']):>4}  "
                     f"{chain['lockup'] or 'none':<28}  {instance:<20}  {chain['segment']:>7}  {len(slice_flops):>11}")

    lines += ["#", "# Elements in shift order", "#",
              f"# {'chain':>5}  {'position':>8}  {'part':<20}  {'inversions':>10}  instance"]
    for chain in chains:
        number = chain["chain"]
        position = 0
        for flop, inversions in zip(chain["top"], chain["top_inversions"]):
            lines.append(f"{number:>7}  {position:>8}  {'top':<20}  {inversions:>10}  {flop}")
            position += 1
        if chain["lockup"]:
            lines.append(f"{number:>7}  {'LOCKUP':>8}  {'top':<20}  {'':>10}  {chain['lockup']}")
        instance, slice_flops = chain["slice"]
        for flop, inversions in zip(slice_flops, chain["slice_inversions"]):
            lines.append(f"{number:>7}  {position:>8}  {instance:<20}  {inversions:>10}  {flop}")
            position += 1
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def unchained_flops(chains, slice_level, top_level):
    failures = []
    slice_seen = {}
    top_seen = set()
    for chain in chains:
        top_seen |= set(chain["top"])
        instance, flops = chain["slice"]
        slice_seen.setdefault(instance, set()).update(flops)
    if top_level:
        missing = scan_flops(top_level.module) - top_seen
        if missing:
            failures.append(f"{len(missing)} scan flops of the top on no chain, e.g. {sorted(missing)[0]}")
    for instance, seen in slice_seen.items():
        missing = scan_flops(slice_level.module) - seen
        if missing:
            failures.append(f"{len(missing)} scan flops of {instance} on no chain, e.g. {sorted(missing)[0]}")
    return failures


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="slice netlist")
    parser.add_argument("--top", help="top netlist; without it the slice's segments are the chains")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro model files")
    parser.add_argument("--simulated", help="log of the scan shift simulation, to compare the lengths with")
    parser.add_argument("--order-only", action="store_true", help="write the chain order and nothing else")
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()
    if not args.order_only and not args.simulated:
        parser.error("--simulated is needed unless --order-only is given")

    try:
        chains, slice_level, top_level = read_chains(args.slice, args.top, args.models)
        simulated = None if args.order_only else read_simulated(args.simulated, len(chains))
    except NetlistError as error:
        print(f"{'CHAIN ORDER' if args.order_only else 'CHAIN LENGTHS'} FAIL: {error}")
        sys.exit(1)

    failures = unchained_flops(chains, slice_level, top_level)

    os.makedirs(args.out_dir, exist_ok=True)
    order_path = os.path.join(args.out_dir, "chain_order.txt")
    sources = [args.top, args.slice] if args.top else [args.slice]
    write_order(order_path, chains, sources)

    lengths = [chain_length(chain) for chain in chains]
    shortest = min(lengths)
    longest = max(lengths)
    spread = (longest - shortest) / shortest if shortest else float("inf")

    if args.order_only:
        print(f"{len(chains)} chains of {shortest} to {longest} flops, "
              f"{sum(1 for chain in chains if chain['lockup'])} lockup latches, order in {order_path}")
        for failure in failures:
            print(f"  {failure}")
        print("CHAIN ORDER PASS" if not failures else "CHAIN ORDER FAIL")
        sys.exit(1 if failures else 0)

    table_path = os.path.join(args.out_dir, "chain_lengths.txt")
    lines = [f"{'chain':>5}  {'top':>5}  {'slice':>5}  {'length':>6}  {'inversions':>10}  {'simulated':>9}  result"]
    for chain, length in zip(chains, lengths):
        number = chain["chain"]
        inverting_ok = chain["inversions"] % 2 == length % 2
        matches = simulated[number] == length
        result = "pass" if matches and inverting_ok else "FAIL"
        if not matches:
            failures.append(f"chain {number}: {length} flops in the netlist, {simulated[number]} simulated")
        if not inverting_ok:
            failures.append(f"chain {number}: {chain['inversions']} inversions for {length} flops")
        lines.append(f"{number:>5}  {len(chain['top']):>5}  {len(chain['slice'][1]):>5}  {length:>6}  "
                     f"{chain['inversions']:>10}  {simulated[number]:>9}  {result}")
    lines.append(f"lengths {shortest} to {longest}, spread {100 * spread:.2f}% of the shortest, "
                 f"limit {100 * SPREAD_LIMIT:.0f}%")
    if spread > SPREAD_LIMIT:
        failures.append(f"lengths spread {100 * spread:.2f}%, over {100 * SPREAD_LIMIT:.0f}%")
    with open(table_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print("\n".join(lines))
    print(f"chain order in {order_path}, table in {table_path}")
    for failure in failures:
        print(f"  {failure}")
    print("CHAIN LENGTHS PASS" if not failures else "CHAIN LENGTHS FAIL")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
