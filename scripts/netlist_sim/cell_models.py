#!/usr/bin/env python3
# ============================================================================
# cell_models.py : simulation models of the ASAP7 cells from Liberty
# ============================================================================

import argparse
import gzip
import os
import re
import subprocess
import sys
import tempfile

# Library files of the flow, one corner: the function is the same at every corner
LIBRARY_GROUPS = [
    ("AO",     "211120", ".lib.gz"),
    ("INVBUF", "220122", ".lib.gz"),
    ("OA",     "211120", ".lib.gz"),
    ("SEQ",    "220123", ".lib"),
    ("SIMPLE", "211120", ".lib.gz"),
]
FLAVORS = ["LVT", "RVT", "SLVT"]
LEF_FLAVORS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}


def fail(message):
    print(f"cell_models: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_blocks(text):
    """Yield (name, body) for every cell group of a Liberty file."""
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        yield name, text[start:end]


# ============================================================================
# Integrated clock gates
# ============================================================================

# read_liberty leaves the clock gates out, since their output is given by a
# statetable. Each one is written from this template once its Liberty shows
# the expected latch and gating function.
GATE_TEMPLATE = """module {name} (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

reg enable_latch;

always @(CLK or ENA or SE) begin
    if (~CLK)
        enable_latch = ENA | SE;
end

assign GCLK = CLK & enable_latch;

endmodule
"""

GATE_TABLE = re.compile(
    r"statetable\s*\(\s*\"CLK ENA SE\"\s*,\s*\"IQ\"\s*\)\s*\{\s*\\?\s*table\s*:\s*\""
    r"\s*L L L : - : L\s*,\s*\\?\s*L L H : - : H\s*,\s*\\?\s*L H L : - : H\s*,\s*\\?"
    r"\s*L H H : - : H\s*,\s*\\?\s*H - - : - : N\s*\"")


def gate_model(name, body):
    if "clock_gating_integrated_cell : latch_posedge_precontrol" not in body:
        fail(f"{name} has no function and is not a latch_posedge_precontrol clock gate")
    if not GATE_TABLE.search(body):
        fail(f"{name}: enable latch statetable not as expected")
    if not re.search(r"state_function\s*:\s*\"CLK & IQ\"", body):
        fail(f"{name}: GCLK is not CLK & IQ")
    return GATE_TEMPLATE.format(name=name)


# ============================================================================
# Physical cells
# ============================================================================

# Taps, fillers and decaps have no Liberty view. A LEF cell that has none
# gets an empty model only if all its pins are supply pins.
def physical_cells(lef_path, modelled):
    names = []
    for match in re.finditer(r"^MACRO\s+(\w+)(.*?)^END\s+\1", read_text(lef_path), re.M | re.S):
        name, body = match.group(1), match.group(2)
        if name in modelled:
            continue
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.M | re.S):
            if not re.search(r"USE\s+(POWER|GROUND)\s*;", pin_body):
                fail(f"{name} has signal pin {pin} but no Liberty view")
        names.append(name)
    return names


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    libraries = []
    for group, date, suffix in LIBRARY_GROUPS:
        for flavor in FLAVORS:
            path = os.path.join(args.lib_dir, f"asap7sc7p5t_{group}_{flavor}_TT_nldm_{date}{suffix}")
            if not os.path.isfile(path):
                fail(f"missing Liberty file {path}")
            libraries.append(path)

    # Functional cells through Yosys
    with tempfile.TemporaryDirectory() as work:
        generated = os.path.join(work, "cells.v")
        script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in libraries)
        script += f"write_verilog -noattr {generated}\n"
        script_path = os.path.join(work, "cells.ys")
        with open(script_path, "w") as handle:
            handle.write(script)
        result = subprocess.run(["yosys", "-q", "-s", script_path], capture_output=True, text=True)
        if result.returncode != 0:
            fail("yosys failed:\n" + result.stdout + result.stderr)
        with open(generated) as handle:
            functional = handle.read()

    modelled = set(re.findall(r"^module\s+(\w+)", functional, re.M))

    # Cells that Yosys skipped
    gates = []
    library_cells = 0
    for path in libraries:
        for name, body in cell_blocks(read_text(path)):
            library_cells += 1
            if name not in modelled:
                gates.append(gate_model(name, body))
                modelled.add(name)

    physical = []
    for flavor in FLAVORS:
        lef_path = os.path.join(args.lef_dir, f"asap7sc7p5t_28_{LEF_FLAVORS[flavor]}_1x_220121a.lef")
        if not os.path.isfile(lef_path):
            fail(f"missing LEF file {lef_path}")
        physical += physical_cells(lef_path, modelled)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("// ASAP7 cell models written by scripts/netlist_sim/cell_models.py\n")
        handle.write("`timescale 1ns/1ps\n")
        handle.write(functional)
        handle.write("\n")
        handle.write("\n".join(gates))
        handle.write("".join(f"\nmodule {name} ();\nendmodule\n" for name in physical))
    print(f"cell_models: {library_cells} Liberty cells, {len(gates)} clock gates from the template, "
          f"{len(physical)} physical cells, written to {args.out}")


if __name__ == "__main__":
    main()
