# Tejat-XPC slice (`xpc`)

`xpc` is one of sixteen slices of the crosstalk and skew precompensator of a
64-channel phase-coherent arbitrary waveform generator. Each slice takes four
adjacent DAC channels, cuts them into 64-point overlap-save blocks, multiplies
every frequency bin's four-channel vector by a 4x4 complex matrix, rotates
each channel by a skew phasor and transforms back. An LMS unit adapts the
matrices from loopback spectra. The block is a flat ASAP7 hard macro at
1.125 GHz with ten SRAM macros.

![routed layout](runs/final_rel3.png)

The picture is the final layout of run `rel-3`: signal wiring on M2 to M7 as
a heat map per layer, the power straps on M6 to M9 and the ten SRAM macros.

The block signs off at its targets. Release 1.2 (commit `4f378da`) passes
`make signoff NUM_CORES=8 SIGNOFF_ARGS=--release` from a fresh clone of that
commit in one uninterrupted run (`rel-3`), and every hand-off read-back
passes.

## Targets and results

All figures come from run `rel-3` (`runs/release_run.rst`) unless another run
is named. Timing is sign-off's, on the routed layout with extracted
parasitics, 5% OCV and each mode and corner in a session of its own. Figures
that rest on the SRAMs' typical-only views are estimates.

| Target | Requirement | Measured |
|---|---|---|
| Core clock | 889 ps at SS, 0.63 V, 100 C | setup WNS +6.5 ps in `func` at SS |
| Hold | 8 ps uncertainty, also at FF | +8.0 ps at FF in `func` and +5.8 ps in `shift`, +15.4 ps at TT, +18.5 ps at SS |
| Scan shift | 100 MHz | setup WNS +842.9 ps, hold as above |
| Cells | about 52,000 | 76,374 after synthesis, 78,503 placed without fill (1,955 hold buffers, 954 of them on scan inputs) |
| Outline | 4:1 at 53% starting utilization, die at most 28,202 um2 | die 332.64 x 84.78 um (28,201 um2), core 330.48 x 82.62 um, 57.4% routed |
| Throughput | 512 cycles a frame with two lanes, 1,024 accepted with one | 1,024 cycles a frame with one lane (52.7 MS/s per channel), bench `test=workload` |
| Latency | one constant for every block, reset and slice | 4,544 cycles from the common start pulse in every frame of every run |
| Lane path | at most 17 cycles | 16 cycles for every bin (`tests/run_bound_check.sh`) |
| SLVT share | at most 32% of cells | 14.9% (`scripts/check_vt.tcl`) |
| Control fan-out | at most 24 sinks a copy | at most 22 sinks (`scripts/check_fanout.tcl`) |
| Signal layers | M2 to M7, M8 and M9 power only | sign-off's routing check passes |
| Clock slew | 60 ps at TT on clock pins | 47.9 ps worst |
| IR drop | 3% per rail | 2.04% (static, with the specification's SRAM powers; an estimate) |
| Power | | 79.5 mW at TT on the workload, 1.50 mW of it leakage (an estimate, SRAM views typical only) |
| DRC, LVS | no class of error beyond a stock block's | pass, 0 router violations |
| Function | bit-exact against the model | 10 bench runs on RTL and on the routed netlist (sign-off gatesim passes from three random starts and all ones), lines and branches 100% with 3 reasoned exclusions, mutants pass (3 control survivors, reasoned in `runs/mutants_directed.rst`) |
| Resets | minimum length, alone and together, from random starts, in every cycle of a transfer | all bench runs from zeros, three random starts and all ones (`tests/run_random_start.sh`, 50 of 50) |
| RTL to netlist | every register proved | sign-off's rtl check passes: every register proved |
| Scan | eight chains, shift through each | 7 chains of 1,370 or 1,371 clk flops and one of 208 aclk flops, each shifts with the right length and polarity (`scripts/scan_shift.sh`) |
| Reset state | no control output unknown after reset | none unknown (Icarus, from all-X, `tests/run_four_state.sh`) |

## What is signed off and what is open

Everything that sign-off judges passes on the release commit and `rel-3`'s
layout: setup and hold in both modes at every corner, clock slew and skew,
port skew, electrical limits, crossings, constraints, RTL-to-netlist proof,
equivalence, gate-level simulation from random starts, coverage, mutants,
placement, macros, power grid, IR drop, routing, DRC and LVS (metal and via
trace; the kit has no device deck), and the committed views against the
ones the layout builds. `signoff/pending` has no rows. The project's own
checks all pass.

Hold at FF had been missed by four runs in a row, and release 1.1 closed it
with a flow-only margin of 24 ps on every scan input, which cost 8,676 hold
buffers. `runs/hold_correlation.rst` now traces the error to its two causes.
The global router joins each pin through the centre of its gcell, so its
routes on M2 and M3 came out 1.4 to 1.8 times their detailed length, most of
all on the clock leaves, and the clock branch nets read about 20% more
capacitance per micron than extraction finds. The routing stage now scales
M2 and M3 by the measured length ratio, which brings the clock nets'
capacitance at global route to within 10% of extracted. The branch nets'
error is left, because the estimate takes one value per layer for every net,
so the engine's gated tree still reads about 9 ps later against the free
tree than sign-off finds. The flow-only margins are sized from the corrected
error: 10 ps on every endpoint, 24 ps on the 271 scan steps from one clock
tree to another and 16 ps from data input ports. Each clock gate's tree is
delayed to the free tree's mean latency, and the ECO stage repairs what is
left on sign-off's extracted view.

The RTL was frozen at commit `21f2662`. One change followed at `e7b4d57`,
from sign-off's RTL-to-netlist proof: registers that synthesis renamed or
dropped now keep their names, and the function is unchanged. Three
control-logic mutants survive, because what they change reaches no output in
any test the bench can make. The placed cell count is about 51% above the
requirements' estimate of 52,000, because each 16-bit product costs about
twice what the plan allowed, and the products were split further to meet the
clock.

Still open: the clock branch nets' capacitance at global route (about 20%
over extracted) is not corrected, so the engine's tree keeps about 9 ps of
estimate error against the free tree and its scan steps keep their 24 ps
margin. The correction of M2 and M3 made the global-route setup view
optimistic, and the ECO stage repaired six setup misses of up to 10.3 ps in
`val-4`. The ECO stage's detailed route goes over the whole block (about
28 GB, 27 minutes), since this OpenROAD has no incremental mode. `xpc` is built
with one lane (the full-rate grade is below), the SRAMs have typical-only views and no layout, so power, IR drop
and SRAM paths are estimates, and the supply netlist is not run through LVS.

## Full-rate grade `xpc_l2`

`xpc_l2` is the same RTL built with two matrix lanes: 512 cycles a frame and
105.5 MS/s per channel, a second hard macro beside `xpc`. `make GRADE=xpc_l2`
builds it in its own folders, and `signoff run signoff/xpc_l2.toml` judges
it. Its RTL is frozen at commit `09e36a5`, with core 359.64 x 89.91 um and
die 361.80 x 92.07 um by the rule of `xpc`. Its closing run `l2-close`
(`make -k GRADE=xpc_l2 signoff` from an empty build folder at commit
`b8adc7d`) ended `SIGNOFF PASS` with the lock and the die-area goal, and
every own check passed (`runs/l2_close.rst`). It is not released yet: its
hand-off views are not committed, and the run was made in the working
checkout rather than from a fresh clone of a release commit.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput | 512 cycles a frame with two lanes | `FIGURE frame_cycles 512`, `FIGURE lanes 2` | bench `test=l2_workload` |
| Function | bit-exact against the model | 12 bench runs pass on RTL and on the routed netlist (gatesim from random starts and all ones) | l2-close |
| Coverage, mutants | sign-off's bars | lines and branches 100% with the LMS hold path live, 30 of 30 and 17 of 20 mutants caught | `runs/mutants_l2.rst` |
| Cells | at most 104,000 | 98,363 after synthesis, 101,285 placed | l2-close |
| Die area | at most 33,311 um2 (goal at the freeze) | 33,310.9 um2 | l2-close |
| Core clock | 889 ps at SS | setup WNS +4.7 ps in `func`, no ECO edit | l2-close |
| Hold | at FF | +2.6 ps in both modes | l2-close |
| IR drop | 3% per rail | 1.55% VDD, 1.35% VSS (an estimate) | l2-close |
| Clock-pin slew | 60 ps at TT | 46.1 ps | l2-close |
| Slew | 320 ps at SS | no pin over its limit | l2-close |
| Hold buffers | at most 3% of placed cells | 2,763 (2.73%) | l2-close |
| Lane path | at most 17 cycles | 16 for every bin of both lanes | `tests/run_bound_check.sh` |
| SLVT, fan-out | 32%, 24 sinks | 12.5%, at most 24 | l2-close |
| Power | | 86.3 mW at TT on the workload (an estimate) | l2-close |

Open for the grade: its hand-off views in `views/xpc_l2/` and the release
run; hold at FF is +2.6 ps on the `lpb_data` inputs, and clock skew is
106 ps against `xpc`'s 64 ps.

## Hand-off views

`make handoff` writes the views from the final layout into `build/handoff/`
and reads each one back (`runs/handoff_views.rst`). The small views (LEF,
Liberty and SDC) are committed under `views/`, and every sign-off run checks
that they equal what the layout builds. The GDS, netlists and SPEF are
given by their SHA-256 digests in `doc/release.rst`.

| View | File | Read back by |
|---|---|---|
| GDS, as sign-off judged it (the SRAMs are empty abstracts in it, since the kit has no layout for them) | `xpc.gds` | KLayout: cells and SRAM instances against the final GDS and DEF |
| LEF abstract: outline, signal pins on their edges, M9 supply pins, obstructions on M1 to M8 | `xpc.lef` | an empty OpenROAD database: pins, layers and size against the DEF |
| Liberty of the functional and the shift mode at SS, TT and FF, with the block's OCV derates: a `-max` file (late) and a `-min` file (early) for each (SRAM views typical only) | `xpc_func_SS.lib` with `xpc_func_SS_min.lib`, and the others | OpenSTA: every data port's setup and hold slack against the block's own derated timing, 1 ps |
| Netlist without fill, and with supply pins for chip-level LVS | `xpc.v`, `xpc.pg.v` | structure against the final netlist |
| SPEF (one extraction serves all three corners) | `xpc.spef` | OpenSTA: every loaded net annotated |
| SDC for each mode and corner, standing alone with the clock arrivals as numbers | `xpc_func_SS.sdc` and the others | OpenSTA with the netlist: no warning, no unmatched object, same constraints as the flow's |

`doc/integration.rst` gives the chip team the pins, clocks, resets, budgets,
power, scan and the open items, and `doc/release.rst` the release.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, release |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, unit benches, SRAM simulation models |
| `model/` | bit-exact reference model and vector generator |
| `tests/` | generated vectors (`tests/cases/`), unit and reset test scripts |
| `constraints/` | SDC by mode (`func`, `shift`), templates of the stand-alone SDCs |
| `flow/` | ORFS synthesis settings, the OpenROAD stages, the ECO and the hand-off views |
| `scripts/` | checks of the targets that sign-off does not measure, reports and the layout picture |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `runs/` | table of runs, run records, layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/xpc.toml` signs the block off.
`signoff run signoff/xpc_l2.toml` judges the full-rate grade in the same way.
It also needs OpenROAD with OpenSTA and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with the slang front end, Verilator, Icarus Verilog, KLayout, Python 3
and the ASAP7 platform of ORFS.

## Commands

| Command | What it does |
|---|---|
| `make ci-grades` | the test command: `make ci` of `xpc`, then of `xpc_l2` (33 min 33 s for both through `.ci/run` on 8 threads from a fresh clone of `b8c7afd`: 819 s and 1,194 s) |
| `make ci` | one grade's CI: sign-off's lock, design, bench, coverage and mutant checks, the reset runs from random starts, the flow through global placement with its checks, and the early sign-off of that database |
| `GRADE=xpc_l2` | given to any target, builds and checks the full-rate grade instead of `xpc`, in its own build folders |
| `make model` | regenerates the vectors in `tests/cases/` from the model, the one-lane ones and the two-lane ones (`l2_*`) |
| `make unit` | the unit tests of the engine, the lane pass, the control units and the lane-path bound |
| `make synth`, `make floorplan`, `make place` | the flow up to each stage; a stage reruns when its inputs' content changes |
| `make early` | `signoff run --early` on the placed database |
| `make cts`, `make route-global`, `make route`, `make eco`, `make final` | the clock tree (functional and shift repair), global and detailed routing, the ECO on the routed database, and fill with DEF, netlist and GDS |
| `make signoff` | the flow from a clean checkout to GDS, the hand-off views, then `signoff run signoff/xpc.toml` and the project's own checks: scan shift, four-state reset, lane-path bound, random-start resets, outline and utilization, SLVT share, control fan-out, floorplan and scan (2 h 14 min in `rel-3` on 8 threads, 29.5 GB at the peak in the ECO stage's detailed route) |
| `make handoff` | the hand-off views and their read-backs, from the final layout |
| `make views` | copies the small hand-off views into `views/`, after a change to the layout |
