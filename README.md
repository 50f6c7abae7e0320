# Redbud-THP

Redbud-THP is the Tomlinson-Harashima precoder of one transmit lane of a
four-lane DMT optical DSP, in ASAP7 at 1.125 GHz. It splits a 64-bit framer
stream into 240 tones of up to 8 bits, maps them to square QAM, precodes each
tone against its lower neighbor and against the same tone of the previous
symbol, and sends whole symbols to the IFFT as eight 32-bit tones per cycle.
Four hardened slices of two engines each stand in a row; the top holds the
stream front end, configuration, the realignment buffer, clock control,
memory BIST and an IEEE 1149.1 TAP. There are 33 SRAM macros.

![Top level after placement](runs/top_place.png)

**Status: not signed off.** The design is at its trial netlist: full RTL,
reference model, testbench and both levels placed. Clock trees, routing,
GDS, scan stitching and the full `signoff` run are not done yet. Figures
below are from commit f3ed91e and the runs named. `signoff run --early`
passes on the placed slice and the synthesized top in all three modes.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per symbol, full load | at most 30 | 30 | bench `workload` (`make bench`) |
| Bench runs on RTL | all pass | 12 of 12 | `make bench`, `signoff --only bench` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 25 of 30 / 15 of 20 | `signoff --only mutants` (pending) |
| Slice placed WNS, slow corner | no worse than -44 ps | 0.0 ps | `runs/trial_place.rst` |
| Top placed WNS, slow corner | no worse than -44 ps | +57.0 ps | `runs/trial_place.rst` |
| Slice cells | ceiling 44,000 | 42,811 placed | `runs/trial_place.rst` |
| Top own cells | ceiling 28,000 | 25,381 placed | `runs/trial_place.rst` |
| Slice starting utilization | 54% | 54% set, 55.4% placed | `runs/trial_place.rst` |
| SLVT share | at most 35% | 8.1% slice, 8.1% top | `runs/trial_place.rst` |
| Realignment regions | 128 stripes of banks | 126 + region 7 in flops | `make model` |
| Setup and hold, routed, all modes | no violation | not run | |
| Static IR, top / slice | 2.0% / 0.4% | not run | |
| Idle cell power | 15% of full load | not run | |
| Scan chain lengths | within 2% | not run | |
| DRC, LVS | clean | not run | |

Open items stand in `signoff/pending`.

## Layout

| Path | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface, design review table, integration notes |
| `rtl/` | Verilog, one module per file |
| `models/` | simulation models of the five SRAM macros |
| `model/` | reference model, schedule check and vector generator |
| `tests/cases/` | generated bench vectors and bad inputs for the flow checks |
| `tb/` | top-level testbench |
| `constraints/` | SDC of both levels by mode |
| `flow/` | OpenROAD-flow-scripts settings and the project's Tcl hooks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records and layout pictures |

## Use

The tools needed are those of the machine: OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator, Icarus, Python 3
and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs its twelve runs |
| `make model` | the slot-grid schedule, region sizes and queue need |
| `make cases` | writes the bench vectors |
| `make slice-place`, `make top-place` | each level through placement |
| `make ci` | the test command of continuous integration |

`build/` is a scratch folder; every result in it is rebuilt by `make`.
