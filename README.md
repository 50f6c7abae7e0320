# Redbud-THP

Redbud-THP is the Tomlinson-Harashima precoder of one transmit lane of a
four-lane DMT optical DSP, in ASAP7 at 1.125 GHz. It splits a 64-bit framer
stream into 240 tones of up to 8 bits, maps them to square QAM, precodes each
tone against its lower neighbor and against the same tone of the previous
symbol, and sends whole symbols to the IFFT as eight 32-bit tones per cycle.
Four hardened slices of two engines each stand in a row; the top holds the
stream front end, configuration, the realignment buffer, clock control,
memory BIST and an IEEE 1149.1 TAP. The TAP follows the standard's
controller, instruction register capture and BYPASS and IDCODE rules, but has
no boundary-scan register, so there is no SAMPLE/PRELOAD or EXTEST, and it
drives `jtag_tdo` to 0 outside the shift states. There are 33 SRAM macros.

![Routed top level](runs/top_route.png)

**Status: signed off.** One `make signoff` from a clean clone of 4a9bb15,
with the release bars, gave SIGNOFF PASS at the slice (29 checks) and at
the top (30 checks), and the project's own checks of the same run passed
(`runs/fifteenth_pass.rst`). `signoff/pending` is empty.

## Targets

The figures below come from that run: sign-off of both levels, `make
netlist-sim` and `make figures` on its final netlists, and `make
bench-extra` and `make bench-icarus-runs` on the RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per symbol, full load | at most 30 | 30 | sign-off `bench` at both levels |
| Bench runs on RTL, Verilator / Icarus | all pass | 12 of 12 / 12 of 12, and `full_load` passes | sign-off `bench`; `make bench-icarus-runs`; `make bench-extra` |
| Gate simulation, synthesized and final netlists | all pass | slice 24 of 24, top 24 of 24 | sign-off `gatesim` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | slice 27 of 30 / 18 of 20, top 27 of 30 / 16 of 20; the survivors are listed in the run record | sign-off `mutants` |
| Line and branch coverage | 90% | slice 99.2% / 99.2%, top 99.7% / 99.7% | sign-off `coverage` |
| Setup, routed, every mode and corner | no violation | slice +3.3 ps, top 0.0 ps (a lockup latch borrowing; no endpoint misses) | sign-off `slack` |
| Hold, routed, every mode and corner | no violation | slice +0.3 ps (FF); top +16.0 ps (FF), from `scan_en` in capture +52.2 ps at FF and +123.1 ps at SS | sign-off `slack` |
| Port skew at port registers | 44.4 ps | slice 19.7 ps, top 34.8 ps | sign-off `clocks` |
| Clock pin slew at TT | 60 ps | slice 25.7 ps, top 42.4 ps | sign-off `clocks` |
| Slew, capacitance, fanout | within limits | both pass: worst slew slice 270.8 ps at SS, top 312.8 ps at FF (300.2 ps at SS) of 320 ps; capacitance within limits | sign-off `electrical` |
| Static IR at workload power, slice / top | 0.4% / 2.0% | 0.228% / 1.562% VDD, 0.226% / 1.835% VSS (estimates: SRAM power from the specification) | sign-off `ir` |
| Static IR of the lane at 1.25 x full load | 3% per rail | VDD 2.238%, VSS 2.576% (estimates) | `make figures-ir` on that run |
| Bump array | 50 um pitch | one 8 x 4 array at 50 um shared by both rails, 16 bumps each | `make top-bumps` |
| Idle standard-cell power | at most 15% of full load | 1.25% (1.810 of 145.243 mW) | `make figures` |
| SLVT share of all placed cells | at most 35% | 13.48% (31,195 of 231,468) | `make figures` |
| Flat timing, both levels | no violation | every mode passes in every corner: setup 0.0 ps at SS (func), hold +4.1 ps at FF (shift and capture) | `make figures` |
| Scan chain lengths | within 2% | 24 chains of 840 to 842 flops (0.24%) | `make netlist-sim` |
| Scan shift, capture, reset and BIST on the final netlists | pass | scan shift through 24 chains, capture of 8 patterns (150,843 bits, 0 mismatches), four-state reset with no control output unknown, and BIST through the TAP pass | `make netlist-sim` |
| DRC, LVS, routing | clean | both levels pass: no marker in a rule that a stock block keeps (the deck ran on 36 of 152 windows of the slice and 177 of 882 of the top), 0 router violations, opens and shorts | sign-off `drc`, `lvs`, `routing` |
| Equivalence with the synthesized netlist | all registers | both levels pass | sign-off `equiv` |
| Slice cells | ceiling 44,000 | 43,300 synthesized, 48,767 placed | sign-off `size`, `placement` |
| Top cells | ceiling 28,000 | 25,341 synthesized, 36,400 placed | sign-off `size`, `placement` |
| Die | 2:1 rectangle, at most 85,100 um² | 412.51 x 206.25 um (85,081 um²) | sign-off `goals` |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks) with the release bars | `signoff run signoff/thp_slice.toml --release` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS (30 checks) with the release bars | `signoff run signoff/thp_top.toml --release` |

The hand-off views (`make views`) are the top's GDS, the slice's GDS, LEF
and Liberty at three corners, each level's netlist, SPEF at each corner
and SDC for each mode, and the chain order; the TAP instructions are
listed in the interface document. `make views` gathered them from that
run's sign-off. ASAP7 has one set of extraction rules, so the three SPEF
files of a level are the same.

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
| `make bench-extra` | the run outside the sign-off bench, `full_load`: 40 full-load packets from each of the 60 grid phases, failing on any hold |
| `make model` | the slot-grid schedule, region sizes and queue need |
| `make cases` | writes the bench vectors |
| `make slice-final`, `make top-final` | each level to GDS (the top on the routed slice's views) |
| `make signoff` | both levels from a clean checkout, `signoff` on each and the project's own checks, in lanes (the slice's sign-off beside the top's flow, the netlist simulations beside the top's sign-off) |
| `make views` | the hand-off views in `build/views` |
| `make netlist-sim` | scan shift, chain lengths, four-state reset and BIST on the final netlists |
| `make figures` | flat timing, utilization, die, SLVT share, idle power and IR figures |
| `make top-grt` | the top to global route, stopping there when the repair leaves more than 50 ps of setup miss (`scripts/grt_gate.py`; `make grt-gate-check` runs it on its cases) |
| `make top-congestion-start` | the global router's first route of the top's tree stage, before its rounds, summed by region |
| `make top-bumps` | the supply bump feed points of the top's sign-off (`signoff/thp_top.bumps.toml`), from its floorplan |
| `make top-channels` | track use in the top's channels after global routing |
| `make top-detours` | nets of at most four pins whose global route runs far beyond their pins at the top |
| `make netlist-sim-bad`, `make -f scripts/figures/figures.mk figures-bad`, `make slice-scan-check`, `make bench-negative` | the project's own checks on bad inputs, each of which must fail |
| `make ci` | the test command of continuous integration |

`build/` is a scratch folder; every result in it is rebuilt by `make`.
