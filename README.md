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

**Status: SIGNOFF PASS at both levels; release 1.0 is commit 2a05c4f.
It carries one known functional defect, found after the release, and is
not fit for hand-off until that is fixed.**

The defect: when both slots of an engine are configuration slots whose
rows start off a queue row boundary, the first take of the newer slot,
with bit 0 of its mask set, can find only two of the three queue rows it
needs, and tone 0's
coefficient row is then written from stale bytes; symbols on that
profile come out wrong. The queue's one read port lacks the bandwidth for
back-to-back unaligned coefficient writes to one engine, and a change of
the read arbitration alone did not cure it (`runs/twelfth_pass.rst`,
section 3). The run `config_burst` reproduces it and is a listed miss:
`make bench-misses` fails on it. It is outside the sign-off bench (which
allows twelve runs) and outside CI. A fix changes the specification and
the RTL and needs a new implementation of the top. Branch `config-spacing`
(1255c4b, not merged) holds the stream before a coefficient write that
directly follows one to the same engine, until the slot after the
earlier write's slot is decided. In RTL simulation it passes the twelve
runs and `config_burst`; in 600 generated cases no take misses, 596
pass, and 4 stop at the bench's chaining check, which the generator's
timeline gets wrong there. The slice's sign-off passes with it, but the
top's implementation stopped in the tree stage on the flow's own check
of the reset synchronizer's net, so it is not merged
(`runs/twelfth_pass.rst`, section 4, which also records a first version
in the slot grid that broke the chaining rule).

Release 1.0: one uninterrupted `make signoff` from a clean clone of
2a05c4f, with the release bars applied to both sign-off runs
(`SIGNOFF_FLAGS=--release`), gave SIGNOFF PASS at `thp_slice` (29 checks)
and at `thp_top` (30 checks), and its flat timing, scan shift and
capture, chain lengths, four-state reset, BIST on the final netlists and
the Icarus runs passed (`runs/eleventh_pass.rst`). Its databases equal
those of the tenth pass's run (`runs/tenth_pass.rst`) up to the top's
ECO stage, where the buffer step's route graph was corrected (7fda434).
The later commits change only the benches, the cases, the SRAM models'
fault injection and the documents, and no input of the flow; sign-off of
296d91b with the release bars on the release run's databases passed at
both levels (`runs/twelfth_pass.rst`, section 2).

Earlier results: the eighth pass (`runs/eighth_pass.rst`) passed both
levels on stage-built databases; one `make signoff` from a clean checkout
of af12c7b (`runs/clean_run.rst`) passed the slice and missed the top
(setup -295.9 ps); the sixth pass (`runs/sixth_pass.rst`) passed both
levels on stage-built databases of the first outline (12 um between
slices).

## Targets

The figures below come from release 1.0's `make signoff` in a clean clone
of 2a05c4f (`runs/eleventh_pass.rst`): sign-off of both levels with the
release bars, and `make figures` and `make netlist-sim` of the same run on
the final netlists. The figures of the tenth pass's run were the same.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per symbol, full load | at most 30 | 30 | sign-off `bench` at both levels |
| Bench runs on RTL, Verilator / Icarus | all pass | 12 of 12 / 12 of 12 | sign-off `bench`; `make bench-icarus-runs` (release run) |
| Known misses | none | `config_burst` fails (the defect above) | `make bench-misses` |
| Gate simulation, synthesized and final netlists | all pass | slice 24 of 24, top 24 of 24 | sign-off `gatesim` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | release run: slice 26 of 30 / 17 of 20, top 26 of 30 / 16 of 20; at 296d91b: slice 27 of 30 / 18 of 20, top 27 of 30 / 16 of 20; the survivors are listed in the run records | sign-off `mutants` (release run; 296d91b on its databases) |
| Line and branch coverage | 90% | slice 99.2% / 99.2%, top 99.7% / 99.7% | sign-off `coverage` |
| Setup, routed, every mode and corner | no violation | slice +3.3 ps, top 0.0 ps (a lockup latch borrowing; no endpoint misses) | sign-off `slack` |
| Hold, routed, every corner | no violation | slice +0.3 ps (FF), top +7.7 ps (FF) | sign-off `slack` |
| Port skew at port registers | 44.4 ps | slice 19.7 ps, top 32.9 ps | sign-off `clocks` |
| Clock pin slew at TT | 60 ps | slice 25.7 ps, top 45.1 ps | sign-off `clocks` |
| Slew, capacitance, fanout | within limits | both levels pass in every mode and corner | sign-off `electrical` |
| Static IR at workload power, slice / top | 0.4% / 2.0% | 0.228% / 1.591% VDD, 0.226% / 1.590% VSS (estimates: SRAM power from the specification) | sign-off `ir` |
| Static IR of the lane at 1.25 x full load | 3% per rail | VDD 2.274%, VSS 2.270% (estimates) | `make figures` |
| Idle standard-cell power | at most 15% of full load | 1.28% (1.862 of 145.157 mW) | `make figures` |
| SLVT share of all placed cells | at most 35% | 13.86% (32,022 of 231,057) | `make figures` |
| Flat timing, both levels | no violation | every mode and corner passes: func setup 0.0 ps at SS (a lockup latch borrowing), hold +5.0 ps at FF; shift and capture setup +389.5 ps, hold +5.0 ps | `make figures` |
| Scan chain lengths | within 2% | 24 chains of 840 to 842 flops (0.24%) | `make netlist-sim` |
| Scan shift, capture, reset and BIST on the final netlists | pass | scan shift through 24 chains, capture of 8 patterns (0 mismatches), four-state reset with no control output unknown, and BIST through the TAP pass; the BIST fault run passes in sign-off `gatesim` | `make netlist-sim` |
| DRC, LVS, routing | clean | both levels pass (top: 0 violations of the deck; the ECO route ended with 0 markers) | sign-off `drc`, `lvs`, `routing` |
| Equivalence with the synthesized netlist | all registers | both levels pass | sign-off `equiv` |
| Top hold buffers | brought down by the tree, not margins | 9,381 cells named hold* after the seventh pass's tree (first pass 12,071); most stand on scan inputs | `make top-clock-report` (seventh pass) |
| Slice cells | ceiling 44,000 | 43,300 synthesized, 48,767 placed | sign-off `size`, `placement` |
| Die | 2:1 rectangle, at most 85,100 um² | 412.51 x 206.25 um (85,081 um²) | sign-off `goals` |
| Channel track use | within the tracks | at most 32.9% (south of slice 3, 242 of 735 tracks), 0.4% through the 4 um gaps, no overflow | `make top-channels` on the tenth pass's global route, which the release run's equals |
| Top from a clean checkout | SIGNOFF PASS | SIGNOFF PASS (30 checks) with the release bars | `make signoff SIGNOFF_FLAGS=--release` at 2a05c4f |
| Slice from a clean checkout | SIGNOFF PASS | SIGNOFF PASS (29 checks) with the release bars | `make signoff SIGNOFF_FLAGS=--release` at 2a05c4f |

The hand-off views (`make views`) are the top's GDS, the slice's GDS, LEF
and Liberty at three corners, each level's netlist, SPEF at each corner
and SDC for each mode, and the chain order; the TAP instructions are
listed in the interface document. `make views` gathered them from release 1.0's run; ASAP7 has one set of extraction rules, so the three SPEF files of a level are the same.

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
| `make signoff` | both levels from a clean checkout, `signoff` on each and the project's own checks, in lanes (the slice's sign-off beside the top's flow, the netlist simulations beside the top's sign-off) |
| `make views` | the hand-off views in `build/views` |
| `make netlist-sim` | scan shift, chain lengths, four-state reset and BIST on the final netlists |
| `make figures` | flat timing, utilization, die, SLVT share, idle power and IR figures |
| `make top-grt` | the top to global route, stopping there when the repair leaves more than 50 ps of setup miss (`scripts/grt_gate.py`; `make grt-gate-check` runs it on its cases) |
| `make top-congestion-start` | the global router's first route of the top's tree stage, before its rounds, summed by region |
| `make top-channels` | track use in the top's channels after global routing |
| `make top-detours` | nets of at most four pins whose global route runs far beyond their pins at the top |
| `make netlist-sim-bad`, `make -f scripts/figures/figures.mk figures-bad`, `make slice-scan-check`, `make bench-negative` | the project's own checks on bad inputs, each of which must fail |
| `make ci` | the test command of continuous integration |

`build/` is a scratch folder; every result in it is rebuilt by `make`.
