# Redbud-THP

Redbud-THP is the Tomlinson-Harashima precoder of one transmit lane of a
four-lane DMT optical DSP, in ASAP7 at 1.125 GHz. It splits a 64-bit framer
stream into 240 tones of up to 8 bits, maps them to square QAM, precodes each
tone against its lower neighbor and against the same tone of the previous
symbol, and sends whole symbols to the IFFT as eight 32-bit tones per cycle.
Four hardened slices of two engines each stand in a row; the top holds the
stream front end, configuration, the realignment buffer, clock control,
memory BIST and an IEEE 1149.1 TAP. There are 33 SRAM macros.

![Routed top level](runs/top_route.png)

**Status: not signed off.** Both levels are routed, streamed to GDS and
judged by `signoff` in full (first full pass, `runs/first_pass.rst`). The
RTL is frozen. The figures below come from the layouts built from commit
77fe0fd and the sign-off runs of them; every miss stands in
`signoff/pending` with its figure. Timing, static IR and clock quality are
open at both levels, most at the top, whose clock tree is 800 ps deep to
meet the slices' internal latency and leaves up to 130 ps of skew between
its branches. One open item is a limit of `signoff` itself: its equivalence
check cannot be told that the lockup latches, which stand in the RTL, take
the scan chain after stitching (a `tool:` row), and the scan shift
simulation on the final netlists stands in for it.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per symbol, full load | at most 30 | 30 | bench `workload` (`make bench`, sign-off `bench`) |
| Bench runs on RTL | all pass | 12 of 12 | `make bench`, sign-off `bench` at both levels |
| Gate simulation, synthesized and final netlists | all pass | 24 of 24 at each level | sign-off `gatesim` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | slice 26 of 30 / 17 of 20, top 27 of 30 / 16 of 20 | sign-off `mutants` |
| Line and branch coverage | 90% | 99.7% / 99.7% | sign-off `coverage` |
| Setup, routed, slow corner | no violation | slice -22.7 ps, top -552.5 ps | sign-off `slack` |
| Hold, routed, every corner | no violation | slice -12.5 ps (FF), top -68.4 ps | sign-off `slack` |
| Flat timing across both levels, func slow / fast | no violation | setup -551.3 / -196.1 ps, hold -68.4 / -67.4 ps; slice-to-slice handoffs +47.5 ps hold, +444.3 ps setup; hold into the lockup latches down to -34.4 ps | `make figures-flat` |
| Static IR at workload power, slice / top | 0.4% / 2.0% | 0.48% / 3.38% (estimates: SRAM power from the specification) | sign-off `ir` |
| Idle standard-cell power | at most 15% of full load | 1.27% (1.85 of 145.1 mW, typical corner) | `make figures` |
| SLVT share of all placed cells | at most 35% | 8.88% (21,250 of 239,173) | `make figures` |
| Scan chain lengths | within 2% | 835 to 837 flops (0.24%) | `make netlist-sim-chains` on the final netlists |
| Scan shift through all 24 chains | pass | pass | `make netlist-sim-scan` on the final netlists |
| Four-state reset, control outputs | never unknown | pass | `make netlist-sim-reset` (Icarus) |
| BIST through the TAP | all 33 macros pass | pass, 33 macros | `make netlist-sim-mbist` on the final netlists |
| DRC, LVS, routing | clean | slice: DRC, LVS, routing pass; top: DRC, LVS, routing pass | sign-off `drc`, `lvs`, `routing` |
| Slice cells | ceiling 44,000 | 43,300 synthesized, 50,112 placed | sign-off `size`, `placement` |
| Top's own cells | ceiling 28,000 | 24,722 synthesized, 38,725 placed with 12,071 hold buffers | sign-off `size` |
| Slice starting utilization | 54% | 54% set; 47.9% of cells, 58.9% with macros after routing | `make figures` |
| Die | 2:1 rectangle | 412.51 x 206.25 um, 85,081 um² | `make figures` |
| Channel track use beside slice 3 (south) | within the tracks | 254 nets on 735 tracks (34.6%) | `make top-channels` |

Open items stand in `signoff/pending`. The hand-off views (`make views`)
are the top's GDS, the slice's LEF and Liberty at three corners, and each
level's netlist, SPEF and SDC; the chain order comes from
`make netlist-sim-chains` (`build/netlist_sim/chain_order.txt`) and the TAP
instructions are listed in the interface document.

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
| `make slice-final`, `make top-final` | each level to GDS (the top on the routed slice's views) |
| `make signoff` | both levels from a clean checkout, `signoff` on each, then the project's own checks |
| `make views` | the hand-off views in `build/views` |
| `make netlist-sim` | scan shift, chain lengths, four-state reset and BIST on the final netlists |
| `make figures` | flat timing, utilization, die, SLVT share, idle power and IR figures |
| `make top-channels` | track use in the top's channels after global routing |
| `make netlist-sim-bad`, `make -f scripts/figures/figures.mk figures-bad`, `make slice-scan-check`, `make bench-negative` | the project's own checks on bad inputs, each of which must fail |
| `make ci` | the test command of continuous integration |

`build/` is a scratch folder; every result in it is rebuilt by `make`.
