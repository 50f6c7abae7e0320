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

**Status: not signed off.** Both levels were rebuilt in the second pass
(`runs/second_pass.rst`) from commit the commit that carries this README and judged by `signoff` in
full. The slice passes every check but four, each within a few picoseconds
or tenths of a percent of its limit: setup (-0.8 ps), the reset input's hold
and port skew (one register clocked 83 ps late), and VSS drop (0.408%
against 0.4%). The top fails sign-off: setup -84.6 ps (45 endpoints, the realignment gate's enable), removal -31.6 ps at the reset synchronizer in the test modes, port skew 72.6 ps, clock slew 86.9 ps on three TAP registers, two pins over the slew limit, 2,398 DRC markers, and equivalence and RTL comparison faults around six lockup latches and two slice handoff inputs; static IR now passes (1.75%). Every miss stands in `signoff/pending` with its
figure and cause. The hold step of the ECO stage did not converge on the
routed slice and is switched off, so the signed databases are the routed
ones.

## Targets

The figures below come from the second pass's sign-off runs of both levels
(`runs/second_pass.rst`, section 7) unless another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per symbol, full load | at most 30 | 30 | sign-off `bench` at both levels |
| Bench runs on RTL, Verilator / Icarus | all pass | 12 of 12 / 12 of 12 | sign-off `bench`; `make bench-icarus-runs` |
| Gate simulation, synthesized and final netlists | all pass | slice 24 of 24, top 24 of 24 | sign-off `gatesim` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | slice 26 of 30 / 17 of 20, top 26 of 30 / 16 of 20 | sign-off `mutants` |
| Line and branch coverage | 90% | slice 99.2% / 99.2% | sign-off `coverage` |
| Setup, routed, slow corner | no violation | slice -0.8 ps, top -84.6 ps (45 endpoints) | sign-off `slack` |
| Hold, routed, every corner | no violation | slice -29.2 ps (SS, reset input), top no hold miss; removal -31.6 ps (reset synchronizer, shift and capture) | sign-off `slack` |
| Port skew at port registers | 44.4 ps | slice 83.3 ps (reset register), top 72.6 ps (config_enable) | sign-off `clocks` |
| Clock pin slew at TT | 60 ps | slice 25.2 ps, top 86.9 ps (3 TAP registers) | sign-off `clocks` |
| Slew, capacitance, fanout | within limits | slice pass, top 2 pins over (realign_enable, 406 ps) | sign-off `electrical` |
| Static IR at workload power, slice / top | 0.4% / 2.0% | 0.408% (VSS) / 1.75% (estimates: SRAM power from the specification) | sign-off `ir` |
| Idle standard-cell power | at most 15% of full load | 1.27% (first pass; not rerun) | `make figures` |
| SLVT share of all placed cells | at most 35% | not rerun on the second pass (8.88% on the first) | `make figures` |
| Scan chain lengths | within 2% | top segments 200 to 201 flops, slice segments 640 to 641 (stitch reports) | flow logs; `make netlist-sim-chains` not rerun |
| Scan shift, capture and BIST on the final netlists | pass | not rerun on the second pass (passed on the first) | `make netlist-sim` |
| DRC, LVS, routing | clean | slice pass; top LVS and routing pass, DRC 2,398 markers | sign-off `drc`, `lvs`, `routing` |
| Top hold buffers | brought down by the tree, not margins | 9,458 after the tree (first pass: 12,071) | `make top-clock-report` |
| Slice cells | ceiling 44,000 | 43,300 synthesized, 48,772 placed | sign-off `size`, `placement` |
| Die | 2:1 rectangle, at most 85,100 um² | 412.51 x 206.25 um (85,081 um²) | sign-off `goals` |
| Channel track use | within the tracks | at most 34.1% (south of slice 3, 251 of 735 tracks) | `make top-channels` |

The hand-off views (`make views`) are the top's GDS, the slice's GDS, LEF
and Liberty at three corners, each level's netlist, SPEF at each corner
and SDC for each mode, and the chain order; the TAP instructions are
listed in the interface document. `make views` copies the netlists,
parasitics and constraints from the sign-off runs and was not run on the
second pass.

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
