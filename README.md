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

**Status: not signed off.** One `make signoff` from a clean checkout of
commit af12c7b (`runs/clean_run.rst`) gave SIGNOFF PASS at the slice but
not at the top, whose global route sent the realignment region's nets round
by the channels (setup -295.9 ps at SS, VDD drop 2.050%). The seventh pass
(`runs/seventh_pass.rst`) found the cause in the router's first route (the
region's logic column, 24.5 um wide, overflowed on the vertical layers),
moved the slices 4 um apart and gave the east region the freed width
(logic column 48.5 um), and added a buffer beside each slice clock pin, a
hold margin at the slice pins in the top's repairs, and a stop after global
route when sign-off's func mode misses setup by more than 50 ps. On that
flow, built one stage at a time, the top's global route ended in 19
minutes without overflow and with no setup miss after repair, and a
sign-off run of the routed top without `drc` and the RTL checks passed 20
checks: setup 0.0 ps (a lockup latch borrowing), hold +13.0 ps at FF, VDD
drop 1.856%, port skew 33.8 ps, clock pin slew 37.9 ps. Still open: the
ECO stage's buffer route left 260 DRC markers (its retry after DRT-1231 in
the same session is not a repair), flat timing misses by 0.7 ps (setup, an
`in_data` port path) and 1.2 ps (hold, a `scan_in` port path), and a clean
run of the changed flow has not finished (one stopped at the old gate on
scan_en's tree, section 5 of the record). Release 1.0 is not marked, and
nothing stands in `signoff/pending`.

Both levels had read SIGNOFF PASS in the sixth pass (`runs/sixth_pass.rst`,
`runs/signoff_sixth.rst`: slice 28 checks, top 29; `--release` 29 and 30)
on databases built one stage at a time, on the first outline (12 um between
slices); `make` no longer gives that top. The figures below come from the
sixth pass unless another run is named.

## Targets

The figures below come from the sixth pass's sign-off runs of both levels
(`runs/sixth_pass.rst`), on the stage-built databases, unless another run
is named; the clean run's top (`runs/clean_run.rst`) misses the rows so
marked.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per symbol, full load | at most 30 | 30 | sign-off `bench` at both levels |
| Bench runs on RTL, Verilator / Icarus | all pass | 12 of 12 / 12 of 12 | sign-off `bench`; `make bench-icarus-runs` (fifth pass, and 12 of 12 again in the clean run) |
| Gate simulation, synthesized and final netlists | all pass | slice 24 of 24, top 24 of 24 | sign-off `gatesim` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | slice 26 of 30 / 17 of 20, top 26 of 30 / 16 of 20 | sign-off `mutants` |
| Line and branch coverage | 90% | slice 99.2% / 99.2%, top 99.7% / 99.7% | sign-off `coverage` |
| Setup, routed, slow corner | no violation | slice +3.3 ps, top 0.0 ps (a lockup latch borrowing; no endpoint misses). **Clean run: top -295.9 ps at SS, 402 endpoints; -89.0 ps at TT (miss).** Seventh pass, top: 0.0 ps (a lockup latch borrowing), no endpoint misses | sign-off `slack` (seventh pass: run without `drc`) |
| Hold, routed, every corner | no violation | slice +0.3 ps (FF), top +16.3 ps (FF) | sign-off `slack` |
| Port skew at port registers | 44.4 ps | slice 19.7 ps, top 30.2 ps (clk, SS); seventh pass top 33.8 ps | sign-off `clocks` |
| Clock pin slew at TT | 60 ps | slice 25.7 ps, top 59.949 ps (`u_tap.data_shift[7]`, 0.05 ps inside the limit); seventh pass top 37.9 ps | sign-off `clocks` |
| Slew, capacitance, fanout | within limits | slice and top pass in every mode and corner | sign-off `electrical` |
| Static IR at workload power, slice / top | 0.4% / 2.0% | 0.228% / 1.754% (estimates: SRAM power from the specification). **Clean run: top VDD 2.050% (miss).** Seventh pass top 1.856% | sign-off `ir` |
| Static IR of the lane at 1.25 x full load | 3% per rail | VDD 2.455%, VSS 2.475% (estimates) | `make figures` (sixth pass) |
| Idle standard-cell power | at most 15% of full load | 1.24% (1.810 of 145.700 mW) | `make figures` (sixth pass) |
| SLVT share of all placed cells | at most 35% | 13.67% (31,705 of 231,938) | `make figures` (sixth pass) |
| Flat timing, both levels | no violation | every mode and corner passes; func setup 0.0 ps at SS (a lockup latch borrowing), hold +3.7 ps. **Clean run: func setup -316.3 ps at SS, hold -1.1 ps at FF on one boundary path (miss). Seventh pass: func setup -0.7 ps at SS on one `in_data` port path, hold -1.2 ps at FF (shift and capture) on one `scan_in` port path (miss); boundary hold into the slices now passes (func hold +5.0 ps)** | `make figures` (sixth pass; clean run partial; seventh pass `figures-flat`, `runs/seventh_pass.rst`) |
| Scan chain lengths | within 2% | 24 chains of 840 to 842 flops (0.24%) | `make netlist-sim-chains` (sixth pass) |
| Scan shift, capture, reset and BIST on the final netlists | pass | scan shift, chain order, capture, four-state reset and BIST through the TAP pass on the sixth pass's netlists; the BIST fault run passes in sign-off `gatesim` | `make netlist-sim` (sixth pass) |
| DRC, LVS, routing | clean | both levels pass (markers only in the classes that stock blocks break). Seventh pass top: LVS and routing pass; the ECO stage's buffer route left 260 router markers, `drc` not run (open) | sign-off `drc`, `lvs`, `routing` |
| Equivalence with the synthesized netlist | all registers | slice pass, top 4,910 of 4,910 registers; RTL comparison 5,143 of 5,143 | sign-off `equiv` |
| Top hold buffers | brought down by the tree, not margins | 9,208 cells named hold* after the sixth pass's tree (first pass 12,071, second 9,458; 9,062 in the clean run); most stand on scan inputs, which the flow times at the functional period with `scan_en` free. The 3,586 and 3,601 shown before were the hold repair's closing line, whose count restarts during the repair, not cells in the database | `make top-clock-report` on each tree stage (`runs/clean_run.rst`) |
| Slice cells | ceiling 44,000 | 43,300 synthesized, 48,767 placed | sign-off `size`, `placement` |
| Die | 2:1 rectangle, at most 85,100 um² | 412.51 x 206.25 um (85,081 um²) | sign-off `goals` |
| Channel track use | within the tracks | at most 33.3% (south of slice 3, 245 of 735 tracks), no overflow; clean run 45.3% (333 of 735), no overflow, after rounds that detoured the realignment's nets; seventh pass (4 um gaps) 33.1% (243 of 735), no overflow, first-route overflow on edges with tracks 27,500 against the clean run's 87,925 | `make top-channels`, `make top-congestion-start` (fifth, clean and seventh passes) |

The hand-off views (`make views`) are the top's GDS, the slice's GDS, LEF
and Liberty at three corners, each level's netlist, SPEF at each corner
and SDC for each mode, and the chain order; the TAP instructions are
listed in the interface document. `make views` gathered them from the sixth pass's sign-off runs; ASAP7 has one set of extraction rules, so the three SPEF files of a level are the same.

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
