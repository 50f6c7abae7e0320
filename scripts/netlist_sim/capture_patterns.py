#!/usr/bin/env python3
# ============================================================================
# capture_patterns.py : scan capture patterns with responses from the RTL
# ============================================================================

import argparse
import json
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rtl_state
import scan_chains

INPUT_BITS = 512
SRAM_BITS  = 64

# At most this share of the chain bits may be masked, so that a pattern set
# which predicts little cannot pass. The top masks about 7%, mostly the
# fan-out of state machines that synthesis re-encoded and of flops that it
# left unnamed, none of which has an RTL bit to load.
MASK_LIMIT = 0.10

FLOP = re.compile(r"^(SDFH|DFF)")


class CaptureError(Exception):
    pass


def hex_of(bits):
    """Hex digits of a bit list, bit 0 least significant."""
    value = 0
    for position, bit in enumerate(bits):
        value |= bit << position
    return f"{value:0{max(1, (len(bits) + 3) // 4)}x}"


def bits_of(text, width):
    value = int(text, 16)
    return [(value >> position) & 1 for position in range(width)]


def sv_name(instance):
    """SystemVerilog reference of a netlist instance, escaped when needed."""
    return instance if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance) else f"\\{instance} "


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_states(path, count, width):
    if not os.path.isfile(path):
        raise CaptureError(f"missing RTL states {path}")
    with open(path) as handle:
        states = [bits_of(line.strip(), width) for line in handle if line.strip()]
    if len(states) != count:
        raise CaptureError(f"{path} holds {len(states)} states, {count} expected")
    return states


# ============================================================================
# Chains and their RTL bits
# ============================================================================

def chain_positions(chains, design):
    """Per chain, every flop in shift order: (part, instance, inversions)."""
    result = []
    for chain in chains:
        instance, slice_flops = chain["slice"]
        positions = [("top", flop, count) for flop, count in zip(chain["top"], chain["top_inversions"])]
        part = "slice" if design == "thp_slice" else instance
        positions += [(part, flop, count) for flop, count in zip(slice_flops, chain["slice_inversions"])]
        result.append(positions)
    return result


def map_flops(tree, positions):
    """RTL state index of every chain flop, None where it has none.

    A register is left unmapped as a whole when any flop names a bit outside
    its range, since synthesis then has re-encoded it (a state machine made
    one-hot, for instance).
    """
    resolved = []
    broken = set()
    for chain in positions:
        row = []
        for part, flop, _ in chain:
            prefix = "" if part in ("top", "slice") else part
            index = tree.resolve(flop, prefix)
            if index is None:
                name = rtl_state.DFF_SUFFIX.sub("", flop)
                if re.search(r"\[\d+\]$", name):
                    base = re.sub(r"(\[\d+\])+$", "", name)
                    broken.add(f"{prefix}.{base}" if prefix else base)
            row.append(index)
        resolved.append(row)

    broken_bits = set()
    for reference in broken:
        try:
            broken_bits.update(tree.find(reference))
        except rtl_state.TreeError:
            pass

    seen = set()
    for row in resolved:
        for position, index in enumerate(row):
            if index is None:
                continue
            if index in broken_bits or index in seen:
                row[position] = None
            else:
                seen.add(index)
    return resolved


# ============================================================================
# Fan-out of flops without an RTL bit
# ============================================================================

def fanout_flops(slice_level, top_level, sources):
    """Flops whose data or clock a source flop reaches within one cycle.

    A part is "top", "slice" for a slice alone, or the slice instance of the
    top. The walk passes through every cell but flops and macros, into and
    out of the slices, and from a clock gate's enable to its gated clock.
    """
    out_ports = {}
    for name, direction in slice_level.module.ports.items():
        if direction != "output":
            continue
        bits = scan_chains.bit_range(slice_level.module.widths[name])
        for port_bit in ([f"{name}[{bit}]" for bit in bits] if bits else [name]):
            out_ports.setdefault(slice_level.find(port_bit), []).append(port_bit)

    def level_of(part):
        return top_level if part == "top" else slice_level

    outputs = {"slice": instance_outputs(slice_level), "top": instance_outputs(top_level) if top_level else {}}
    stack = []
    for part, flop in sources:
        stack += [(part, net) for net in outputs["top" if part == "top" else "slice"].get(flop, [])]

    reached = set()
    seen = set()
    while stack:
        part, net = stack.pop()
        if (part, net) in seen or net is None:
            continue
        seen.add((part, net))
        level = level_of(part)
        if part not in ("top", "slice"):
            for port_bit in out_ports.get(net, []):
                stack.append(("top", top_level.outputs.get((part, port_bit))))
        for instance, pin in level.loads.get(net, []):
            cell = level.module.instances[instance][0]
            if FLOP.match(cell):
                if pin in ("D", "CLK"):
                    reached.add((part, instance))
            elif cell == "thp_slice":
                stack.append((instance, slice_level.find(pin)))
            elif cell.startswith("fake"):
                continue
            else:
                stack += [(part, output) for output in outputs["top" if part == "top" else "slice"][instance]]
    return reached


def instance_outputs(level):
    outputs = {}
    for (instance, _), net in level.outputs.items():
        outputs.setdefault(instance, []).append(net)
    return outputs


# ============================================================================
# Memories
# ============================================================================

def macro_outputs(model_paths):
    """Read data register of each macro model, with its width."""
    outputs = {}
    for path in model_paths:
        with open(path) as handle:
            text = scan_chains.strip_comments(handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            found = re.findall(r"\boutput\s+reg\s+\[(\d+):(\d+)\]\s*(\w+)", match.group(2))
            if len(found) == 1:
                msb, lsb, name = found[0]
                outputs[match.group(1)] = (name, int(msb) - int(lsb) + 1)
    return outputs


def macro_instances(slice_level, top_level, outputs):
    """Every macro as (netlist reference, RTL reference, read data, width)."""
    found = []
    slice_macros = sorted((name, cell) for name, (cell, _) in slice_level.module.instances.items()
                          if cell in outputs)
    if top_level is None:
        for name, cell in slice_macros:
            found.append((sv_name(name), name, *outputs[cell]))
        return found
    for name, (cell, _) in sorted(top_level.module.instances.items()):
        if cell in outputs:
            found.append((sv_name(name), name, *outputs[cell]))
        elif cell == "thp_slice":
            for inner, inner_cell in slice_macros:
                found.append((f"{sv_name(name)}.{sv_name(inner)}", f"{name}.{inner}", *outputs[inner_cell]))
    return found


# ============================================================================
# Prepare
# ============================================================================

def write_include(path, tree, macros, args, length, chains_count):
    lines = [
        f"// Generated by scripts/netlist_sim/capture_patterns.py for {args.design}",
        "",
        f"localparam int CHAINS     = {chains_count};",
        f"localparam int LENGTH     = {length};",
        f"localparam int PATTERNS   = {args.patterns};",
        f"localparam int RUNS       = {max(args.probes, args.patterns * args.variants)};",
        f"localparam int STATE_BITS = {tree.state_bits};",
        f"localparam int SRAMS      = {len(macros)};",
        f"localparam int INPUT_BITS = {INPUT_BITS};",
        "",
        f"logic [{SRAM_BITS - 1}:0] sram_words [0:PATTERNS*SRAMS-1];",
        "",
        "`ifdef CAPTURE_RTL",
        "task automatic sram_deposit(input int pattern);",
    ]
    for number, (_, rtl_reference, port, width) in enumerate(macros):
        lines.append(f"    dut.{rtl_reference}.{port} = sram_words[pattern*SRAMS+{number}][{width - 1}:0];")
    lines += ["endtask", "", "task automatic state_load(input logic [STATE_BITS-1:0] state);"]
    for register in tree.registers:
        for position, word in enumerate(register.word_list):
            offset = register.offset + position * register.width
            lines.append(f"    dut.{register.reference(word)} = state[{offset} +: {register.width}];")
    lines += ["endtask", "", "task automatic state_read(output logic [STATE_BITS-1:0] state);"]
    for register in tree.registers:
        for position, word in enumerate(register.word_list):
            offset = register.offset + position * register.width
            lines.append(f"    state[{offset} +: {register.width}] = dut.{register.reference(word)};")
    lines += ["endtask", "`else", "task automatic sram_deposit(input int pattern);"]
    for number, (netlist_reference, _, port, width) in enumerate(macros):
        lines.append(f"    dut.{netlist_reference}.{port} = sram_words[pattern*SRAMS+{number}][{width - 1}:0];")
    lines += ["endtask", "`endif"]
    write_lines(path, lines)


def prepare(args):
    chains, slice_level, top_level = scan_chains.read_chains(args.slice, args.top, args.models)
    outputs = macro_outputs(args.models)
    tree = rtl_state.Tree(args.rtl_tree, args.design, set(outputs))
    positions = chain_positions(chains, args.design)
    mapped = map_flops(tree, positions)
    macros = macro_instances(slice_level, top_level, outputs)
    length = max(len(chain) for chain in positions)
    rng = random.Random(args.seed)

    # Chain flops that a flop without an RTL bit reaches are not predicted
    sources = [(part, flop) for row, indices in zip(positions, mapped)
               for (part, flop, _), index in zip(row, indices) if index is None]
    reached = fanout_flops(slice_level, top_level, sources)

    # Register bits held at a fixed value in every pattern
    fixed = {}
    for setting in args.fixed:
        reference, value = setting.split("=")
        for position, index in enumerate(tree.find(reference)):
            fixed[index] = (int(value, 0) >> position) & 1
    mapped_bits = {index for row in mapped for index in row if index is not None}
    if mapped_bits & set(fixed):
        raise CaptureError("a fixed register is also on a chain")

    # Loaded state per pattern, chain and position
    loads = [[[rng.getrandbits(1) for _ in chain] for chain in positions] for _ in range(args.patterns)]

    # Scan input of each shift cycle: the bit for position i enters at cycle
    # LENGTH-1-i and is inverted on its way as often as the chain inverts it.
    scan_lines = []
    for pattern in range(args.patterns):
        for cycle in range(length):
            bits = []
            for chain, row in enumerate(positions):
                position = length - 1 - cycle
                if position < len(row):
                    bits.append(loads[pattern][chain][position] ^ (row[position][2] & 1))
                else:
                    bits.append(0)
            scan_lines.append(hex_of(bits))

    # Primary inputs: bit 0 is the reset level, low only in pattern 1
    input_lines = []
    for pattern in range(args.patterns):
        bits = [rng.getrandbits(1) for _ in range(INPUT_BITS)]
        bits[0] = 0 if pattern == 1 else 1
        input_lines.append(hex_of(bits))
    sram_lines = [f"{rng.getrandbits(SRAM_BITS):016x}" for _ in range(args.patterns * len(macros))]

    os.makedirs(args.out_dir, exist_ok=True)
    write_lines(os.path.join(args.out_dir, "scan_load.mem"), scan_lines)
    write_lines(os.path.join(args.out_dir, "inputs.mem"), input_lines)
    write_lines(os.path.join(args.out_dir, "sram.mem"), sram_lines)
    write_include(os.path.join(args.out_dir, "capture_design.svh"), tree, macros, args, length, len(positions))

    chain_map = {
        "design": args.design, "length": length, "patterns": args.patterns, "variants": args.variants,
        "probes": args.probes, "seed": args.seed, "state_bits": tree.state_bits,
        "fixed": {str(index): value for index, value in fixed.items()},
        "chains": [{"inversions": chain["inversions"],
                    "positions": [[part, flop, count, index, (part, flop) in reached]
                                  for (part, flop, count), index in zip(row, indices)]}
                   for chain, row, indices in zip(chains, positions, mapped)],
        "loads": loads,
        "names": {str(index): tree.bit_name(index) for index in range(tree.state_bits)},
    }
    with open(os.path.join(args.out_dir, "capture_map.json"), "w") as handle:
        json.dump(chain_map, handle)

    flops = sum(len(row) for row in positions)
    unmapped = len(sources)
    reached_chain = sum(1 for row in chain_map["chains"] for position in row["positions"] if position[4])
    print(f"{len(positions)} chains of up to {length} flops, {flops} flops, {flops - unmapped} with an RTL "
          f"register bit, {unmapped} without, whose fan-out reaches {reached_chain} chain flops")
    print(f"RTL state of {tree.state_bits} bits: {len(mapped_bits)} on the chains, {len(fixed)} fixed, "
          f"{tree.state_bits - len(mapped_bits) - len(fixed)} elsewhere; {len(macros)} macro read registers")


# ============================================================================
# Registers outside the chains
# ============================================================================

# Registers that synthesis removed or merged have no chain flop. Probe runs
# of the RTL, in which every other register starts random, tie each such
# bit to what the netlist must have kept in its place: a constant when its
# next state is always that constant, or when it never leaves it, or the
# one chain bit whose next state it always equals. Ties found in one round
# hold in the next, which finds the bits that depended on them. The rest
# are varied between the variants, all 0, all 1 and random, and a response
# that differs between variants is masked.
ROUNDS = 4


def run_rtl(args, load_name, out_name, lines):
    write_lines(os.path.join(args.out_dir, load_name), lines)
    command = [args.rtl_sim, f"+capture_dir={args.out_dir}", f"+load={load_name}", f"+out={out_name}",
               f"+runs={len(lines)}"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or "RTL CAPTURE DONE" not in result.stdout:
        raise CaptureError(f"RTL run {' '.join(command)} failed:\n{(result.stdout + result.stderr)[-2000:]}")


def tie_of(following, starting, signatures):
    """Constant or chain bit that a bit's probe results tie it to, or None."""
    if len(set(following)) == 1:
        return ("constant", following[0])
    for value in (0, 1):
        stays = all(after == value or after == before for after, before in zip(following, starting))
        reaches = any(after == value and before != value for after, before in zip(following, starting))
        if stays and reaches:
            return ("constant", value)
    candidates = signatures.get(following, [])
    if len(candidates) == 1:
        return ("duplicate", candidates[0])
    return None


def settle(args):
    with open(os.path.join(args.out_dir, "capture_map.json")) as handle:
        chain_map = json.load(handle)
    state_bits = chain_map["state_bits"]
    patterns = chain_map["patterns"]
    variants = chain_map["variants"]
    probes = chain_map["probes"]
    fixed = {int(index): value for index, value in chain_map["fixed"].items()}
    rng = random.Random(chain_map["seed"] + 1)

    mapped = {}
    for chain_number, chain in enumerate(chain_map["chains"]):
        for position, entry in enumerate(chain["positions"]):
            if entry[3] is not None:
                mapped[entry[3]] = (chain_number, position)
    hidden = [index for index in range(state_bits) if index not in mapped and index not in fixed]

    def apply(state, ties, source):
        for index, value in fixed.items():
            state[index] = value
        for index, (kind, value) in ties.items():
            state[index] = value if kind == "constant" else source(value)

    ties = {}
    for round_number in range(ROUNDS):
        loaded = []
        for _ in range(probes):
            state = [rng.getrandbits(1) for _ in range(state_bits)]
            apply(state, ties, lambda index: state[index])
            loaded.append(state)
        run_rtl(args, "probe_load.mem", "probe_captured.mem", [hex_of(state) for state in loaded])
        captured = read_states(os.path.join(args.out_dir, "probe_captured.mem"), probes, state_bits)

        signatures = {}
        for index in mapped:
            signatures.setdefault(tuple(state[index] for state in captured), []).append(index)
        found = {}
        for index in hidden:
            if index in ties:
                continue
            tie = tie_of(tuple(state[index] for state in captured), tuple(state[index] for state in loaded),
                         signatures)
            if tie:
                found[index] = tie
        ties.update(found)
        print(f"round {round_number + 1}: {len(found)} RTL bits off the chains tied")
        if not found:
            break

    # Variant v of pattern p is line v*PATTERNS+p, so that the line number
    # modulo PATTERNS selects the inputs in both RTL runs.
    free = [index for index in hidden if index not in ties]
    lines = []
    for variant in range(variants):
        for pattern in range(patterns):
            state = [0] * state_bits
            for index, (chain_number, position) in mapped.items():
                state[index] = chain_map["loads"][pattern][chain_number][position]
            apply(state, ties, lambda index: state[index])
            for index in free:
                if variant == 0:
                    state[index] = 0
                elif variant == 1:
                    state[index] = 1
                else:
                    state[index] = rng.getrandbits(1)
            lines.append(hex_of(state))
    run_rtl(args, "rtl_load.mem", "rtl_captured.mem", lines)

    names = chain_map["names"]
    lines = ["# RTL bits off the chains, written by scripts/netlist_sim/capture_patterns.py"]
    for index in hidden:
        kind, value = ties.get(index, ("varied", None))
        tied = {"constant": f"constant {value}", "duplicate": f"as {names.get(str(value))}"}.get(kind, "varied")
        lines.append(f"{names[str(index)]:<48}  {tied}")
    write_lines(os.path.join(args.out_dir, "capture_ties.txt"), lines)
    constants = sum(1 for kind, _ in ties.values() if kind == "constant")
    print(f"{len(hidden)} RTL bits off the chains: {constants} tied to a constant, {len(ties) - constants} "
          f"to a chain bit, {len(free)} varied over {variants} variants")


# ============================================================================
# Expected responses
# ============================================================================

def expect(args):
    with open(os.path.join(args.out_dir, "capture_map.json")) as handle:
        chain_map = json.load(handle)
    patterns = chain_map["patterns"]
    variants = chain_map["variants"]
    length = chain_map["length"]
    captured = read_states(os.path.join(args.out_dir, "rtl_captured.mem"), patterns * variants,
                           chain_map["state_bits"])

    expect_lines = []
    mask_lines = []
    counts = {"compared": 0, "unmapped": 0, "reached": 0, "unsettled": 0, "changed": 0}
    for pattern in range(patterns):
        states = [captured[variant * patterns + pattern] for variant in range(variants)]
        response = []
        for chain_number, chain in enumerate(chain_map["chains"]):
            row = []
            for position, (_, _, inversions, index, reached) in enumerate(chain["positions"]):
                values = set() if index is None else {state[index] for state in states}
                if index is None:
                    counts["unmapped"] += 1
                elif reached:
                    counts["reached"] += 1
                elif len(values) != 1:
                    counts["unsettled"] += 1
                else:
                    value = values.pop()
                    counts["compared"] += 1
                    counts["changed"] += value != chain_map["loads"][pattern][chain_number][position]
                    row.append(value ^ ((chain["inversions"] - inversions) & 1))
                    continue
                row.append(None)
            response.append(row)

        # Unload cycle t shows the flop at position length-1-t of each chain
        for cycle in range(length):
            expect_bits = []
            mask_bits = []
            for row in response:
                position = len(row) - 1 - cycle
                value = row[position] if position >= 0 else None
                expect_bits.append(value or 0)
                mask_bits.append(0 if value is None else 1)
            expect_lines.append(hex_of(expect_bits))
            mask_lines.append(hex_of(mask_bits))

    masked = counts["unmapped"] + counts["reached"] + counts["unsettled"]
    total = counts["compared"] + masked
    print(f"{patterns} patterns: {total} chain bits, {counts['compared']} compared, {masked} masked "
          f"({counts['unmapped']} on flops without an RTL bit, {counts['reached']} in their fan-out, "
          f"{counts['unsettled']} that differ between RTL variants), {counts['changed']} compared bits "
          f"change at capture")
    if counts["compared"] == 0 or masked > args.mask_limit * total:
        raise CaptureError(f"{masked} of {total} bits masked, limit {100 * args.mask_limit:.0f}%")
    if counts["changed"] == 0:
        raise CaptureError("no compared bit changes at capture")

    write_lines(os.path.join(args.out_dir, "scan_expect.mem"), expect_lines)
    write_lines(os.path.join(args.out_dir, "scan_mask.mem"), mask_lines)


# ============================================================================
# Mismatch report
# ============================================================================

def annotate(args):
    with open(os.path.join(args.out_dir, "capture_map.json")) as handle:
        chain_map = json.load(handle)
    with open(args.log) as handle:
        for line in handle:
            match = re.match(r"mismatch pattern (\d+) chain (\d+) cycle (\d+)", line)
            if not match:
                continue
            chain = chain_map["chains"][int(match.group(2))]
            position = len(chain["positions"]) - 1 - int(match.group(3))
            part, flop, _, index, _ = chain["positions"][position]
            where = flop if part in ("top", "slice") else f"{part}.{flop}"
            rtl = chain_map["names"].get(str(index), "no RTL bit")
            print(f"{line.strip()}: position {position}, {where} ({rtl})")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "settle", "expect", "annotate"])
    parser.add_argument("--design", default="thp_slice", choices=["thp_slice", "thp_top"])
    parser.add_argument("--slice", help="slice netlist")
    parser.add_argument("--top", help="top netlist, for the top's chains")
    parser.add_argument("--models", nargs="+", default=[], help="cell and macro model files")
    parser.add_argument("--rtl-tree", help="Verilator JSON tree of the RTL")
    parser.add_argument("--patterns", type=int, default=8)
    parser.add_argument("--variants", type=int, default=4)
    parser.add_argument("--probes", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fixed", nargs="*", default=[], help="RTL register=value held in every pattern")
    parser.add_argument("--mask-limit", type=float, default=MASK_LIMIT, help="largest masked share, for expect")
    parser.add_argument("--rtl-sim", help="RTL capture simulator, for settle")
    parser.add_argument("--log", help="netlist simulation log, for annotate")
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()

    try:
        if args.step == "prepare":
            if not args.slice or not args.rtl_tree or not args.models:
                parser.error("prepare needs --slice, --models and --rtl-tree")
            if (args.design == "thp_top") != bool(args.top):
                parser.error("--top is given exactly for the design thp_top")
            if args.variants < 3:
                parser.error("--variants must be at least 3")
            prepare(args)
        elif args.step == "settle":
            if not args.rtl_sim:
                parser.error("settle needs --rtl-sim")
            settle(args)
        elif args.step == "expect":
            expect(args)
        else:
            annotate(args)
    except (CaptureError, rtl_state.TreeError, scan_chains.NetlistError) as error:
        print(f"SCAN CAPTURE FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
