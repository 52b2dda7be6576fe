# Tejat-XPC slice (`xpc` and `xpc_l2`)

`xpc` is one of sixteen slices of the crosstalk and skew precompensator of a
64-channel phase-coherent arbitrary waveform generator. Each slice takes four
adjacent DAC channels, cuts them into 64-point overlap-save blocks, multiplies
every frequency bin's four-channel vector by a 4x4 complex matrix, rotates
each channel by a skew phasor and transforms back. An LMS unit adapts the
matrices from loopback spectra. The block is a flat ASAP7 hard macro at
1.125 GHz with ten SRAM macros.

The one RTL is built in two grades, each a hard macro of its own. `xpc` has
one matrix lane and takes 1,024 cycles a frame (52.7 MS/s per channel).
`xpc_l2` has two lanes and takes 512 (105.5 MS/s per channel), the rate that
the requirements ask for, on a die 18% larger.

![routed layout of xpc_l2](runs/final_rel5_l2.png)

![routed layout of xpc](runs/final_rel5.png)

The pictures are the final layouts of `xpc_l2` in run `rel-5-l2` (above)
and of `xpc` in run `rel-5` (below): signal wiring on M2 to M7 as a heat
map per layer, the power straps on M6 to M9 and the ten SRAM macros.

Release 1.4 is commit `97fa97d`, and both grades are signed off from it.
Runs `rel-5` and `rel-5-l2` built the layouts from fresh clones of the RTL
change `38ebfba`, each with an empty build folder, and ran the ECO stage
again at `f6e3035` after a change to it. The release commit changes no stage
input of `f6e3035`. On each run's build, brought to the release commit,
`make signoff-run NUM_CORES=8 SIGNOFF_ARGS=--release` found every stage up
to date, rebuilt the hand-off views and ended `SIGNOFF PASS`
(`runs/release_run.rst`).

## The two grades

Timing is sign-off's, on the routed layout with extracted parasitics, 5% OCV
and each mode and corner in a session of its own. Power is at TT over the
bench's workload. Figures that rest on the SRAMs' typical-only views (power,
IR drop and every path through an SRAM) are estimates. The table is printed
by `scripts/grade_table.py` from the figures that
`scripts/integration_figures.py` reads out of each run's build folder
(`runs/figures_rel-5.tsv`, `runs/figures_rel-5-l2.tsv`).

| | `xpc` | `xpc_l2` |
|---|---|---|
| Run | `rel-5` | `rel-5-l2` |
| Matrix lanes | 1 | 2 |
| Frame, channel rate | 1,024 cycles, 52.7 MS/s | 512 cycles, 105.5 MS/s |
| Cells, synthesized | 76,353 | 98,267 |
| Cells, placed (without taps and fill) | 78,398 | 102,257 |
| Hold buffers | 2,096 (2.67% of placed cells) | 3,531 (3.45% of placed cells) |
| Die | 332.64 x 84.78 um, 28,201.2 um2 | 361.8 x 92.07 um, 33,310.9 um2 |
| Core | 330.48 x 82.62 um, 27,304 um2 | 359.64 x 89.91 um, 32,335 um2 |
| Utilization, routed | 57.4% | 57.7% |
| Setup WNS at SS | +10.4 ps `func`, +842.8 ps `shift` | +5.2 ps `func`, +846.2 ps `shift` |
| Hold WNS at FF | +7.2 ps `func`, +7.2 ps `shift` | +7.2 ps `func`, +7.2 ps `shift` |
| Clock skew | 77.7 ps | 77.7 ps |
| Clock-pin slew at TT | 50.2 ps (at most 60) | 51.2 ps (at most 60) |
| Power at TT on the workload | 78.7 mW, 1.50 mW leakage | 85.0 mW, 1.55 mW leakage |
| IR drop | 1.56% VDD, 1.64% VSS (at most 3%) | 1.41% VDD, 1.37% VSS (at most 3%) |
| SLVT share | 15.0% (at most 32%) | 12.1% (at most 32%) |
| Sign-off of the run | `SIGNOFF PASS` with `--release` | `SIGNOFF PASS` with `--release` |

## Targets and results

| Target | Requirement | `xpc` (`rel-5`) | `xpc_l2` (`rel-5-l2`) |
|---|---|---|---|
| Core clock | 889 ps at SS, 0.63 V, 100 C | setup WNS +10.4 ps in `func` | setup WNS +5.2 ps in `func` |
| Hold | 8 ps uncertainty, also at FF | +7.2 ps at FF, +14.2 ps at TT, +23.3 ps at SS, both modes | +7.2 ps at FF, +15.4 ps at TT, +20.6 ps at SS, both modes |
| Scan shift | 100 MHz | setup WNS +842.8 ps | setup WNS +846.2 ps |
| Throughput | 512 cycles a frame with two lanes | 1,024 with one lane (52.7 MS/s per channel) | 512 (105.5 MS/s per channel), bench `test=l2_workload` |
| Latency | one constant for every block, reset and slice | 4,544 cycles from the start pulse in every frame | 2,496 cycles in every frame |
| Lane path | at most 17 cycles | 16 for every bin | 16 for every bin of both lanes |
| Cells | about 52,000 (`xpc_l2`: at most 104,000) | 76,353 synthesized, 78,398 placed | 98,267 synthesized, 102,257 placed |
| Outline | 4:1 at 53% starting utilization; die at most 28,202 um2 (`xpc`), 33,311 um2 (`xpc_l2`) | 28,201.2 um2, 57.4% routed | 33,310.9 um2, 57.7% routed |
| SLVT share | at most 32% of cells | 15.0% | 12.1% |
| Control fan-out | at most 24 sinks a copy | at most 22 | at most 24 |
| Signal layers | M2 to M7, M8 and M9 power only | sign-off's routing check passes | sign-off's routing check passes |
| Clock-pin slew | 60 ps at TT | 50.2 ps | 51.2 ps |
| IR drop | 3% per rail | 1.56% VDD, 1.64% VSS | 1.41% VDD, 1.37% VSS |
| DRC, LVS | no class of error beyond a stock block's | pass, 0 router violations | pass, 0 router violations |
| Function | bit-exact against the model | 10 bench runs on RTL and on the routed netlist, from random starts and all ones | 12 bench runs, likewise |
| Coverage, mutants | sign-off's bars | lines and branches 100% with 3 reasoned exclusions; 3 control mutants survive (`runs/mutants_directed.rst`) | lines and branches 100%; 30 of 30 and 17 of 20 control mutants caught (`runs/mutants_l2.rst`) |
| Resets | minimum length, alone and together, from random starts | 50 of 50 runs (`tests/run_random_start.sh`) | 60 of 60 runs |
| Handshakes cut by a reset | no access takes effect without its handshake; no port accepts a transfer while the logic behind it is in reset | `make handshake` passes (3 cases) | `make handshake` passes (3 cases) |
| RTL to netlist | every register proved | sign-off's rtl check passes | sign-off's rtl check passes |
| Scan | eight chains, shift through each | 1,370 or 1,371 `clk` flops, and 209 `aclk` flops (`scripts/scan_shift.sh`) | 1,613 or 1,614 `clk` flops, and 209 `aclk` flops |
| Reset state | no control output unknown after reset | none unknown (`tests/run_four_state.sh`) | none unknown |

## What is signed off and what is open

For both grades, everything that sign-off judges passes on the release
commit and the layouts of `rel-5` and `rel-5-l2`: setup and hold in both
modes at every corner, clock slew and skew, port skew, electrical limits,
crossings, constraints, RTL-to-netlist proof, equivalence, gate-level
simulation from random starts, coverage, mutants, placement, macros, power
grid, IR drop, routing, DRC and LVS (metal and via trace, since the kit has
no device deck), the die-area goal and the committed views against the ones
the layout builds. `signoff/pending` has no rows, and the project's own
checks all pass in both runs.

The RTL was frozen at commit `21f2662` for `xpc`, and at `09e36a5` for
`xpc_l2`. Two changes followed, each for a named reason: `e7b4d57` keeps
register names through synthesis, and `38ebfba` makes the AXI slave act on
an access only after its handshake edge and resets the loopback logic one
cycle after `lpb_ready`, for the failing cases of `make handshake`. The
changes for two lanes leave the one-lane netlist as it was, apart from its
`src` attributes. Three control-logic mutants survive in each grade,
because what they change reaches no output in any test the bench can make.
The placed cell count of `xpc` is about 51% above the requirements'
estimate of 52,000, because each 16-bit product costs about twice what the
plan allowed, and the products were split further to meet the clock.

The ECO stage of both release runs ran at `f6e3035`, whose fallback for a
partial global route (RSZ-0074) `rel-5-l2` needed (`runs/eco_stage.rst`).
No script or patch of an ECO or a metal change is kept outside the flow:
the ECO stage is part of `make signoff`.

Still open:

* Both grades have 77.7 ps of clock skew, `xpc` up from 63.9 ps in release
  1.3 and `xpc_l2` down from 107.3 ps. The cause of either change was not
  traced.
* The sign-off tool's notes on closing (`signoff help closing`) report hold
  inside a block 4 to 6 ps worse in flat chip timing than alone on this kit.
  `make flat-timing` on the release views (`runs/flat_timing.rst`, run
  flat-rel-5) timed both grades flat in one top: each keeps the hold slack
  that it has alone (+7.22 and +7.23 ps at FF) once the macros' port nets
  carry their parasitics, and `xpc` loses 1.20 ps when they do not. With
  both clock edges at the pins at once and 20 to 80 ps of transition there,
  `xpc` keeps at least +4.51 ps at FF and `xpc_l2` +7.23 ps. The chip's own
  clock tree is not built, so the pins' arrivals and transitions are
  assumed.
* The global-route view of setup is optimistic on some paths. Both release
  runs met setup misses in sign-off's view after the detailed route (-28.1
  ps in `xpc`, on the LMS's bin decode behind a chain of placement buffers,
  and -7.2 ps in `xpc_l2`, on lane 1's partial products), and the ECO stage
  repaired them with a second detailed route (`runs/release_run.rst`,
  `runs/setup_correlation.rst`).
* What leaves the global route of one net partial on `rel-5-l2`'s routed
  database, so that `repair_timing` stops with RSZ-0074, was not found.
* A comment in `rtl/xpc_pass_control.sv` places the previous pass's last
  rotator read in cycle 15; that holds for two lanes, and with one lane it
  is cycle 13. It was found after the layouts were built from that file.
* The SRAMs have typical-only views and no layout, so power, IR drop and
  SRAM paths are estimates, and the supply netlist is not run through LVS.

## Hand-off views

`make handoff` writes the views from the final layout into `build/handoff/`
and reads each one back (`runs/handoff_views.rst`). `make GRADE=xpc_l2
handoff` does the same for the full-rate grade into `build/handoff_l2/`,
with `xpc_l2` in place of `xpc` in every file name and as the name of the
macro in every view. The small views (LEF, Liberty and SDC) are committed
under `views/` and `views/xpc_l2/`, and every sign-off run checks that they
equal what the layout builds. The GDS, netlists and SPEF are given by their
SHA-256 digests in `doc/release.rst`. A chip can place both grades:
`make handoff-merge` checks that the two GDS files share no structure name
other than the kit's cells and the SRAM abstracts, and that those are equal.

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
| `make ci-grades` | the test command: `make ci` of `xpc`, then of `xpc_l2` (38 min 55 s for both through `.ci/run` on 8 threads with an empty HOME from a fresh clone of `8e93517`: 949 s and 1,386 s) |
| `make ci` | one grade's CI: sign-off's lock, design, bench, coverage and mutant checks, the reset runs from random starts, the handshake bench, the flow through global placement with its checks, and the early sign-off of that database |
| `GRADE=xpc_l2` | given to any target, builds and checks the full-rate grade instead of `xpc`, in its own build folders |
| `make model` | regenerates the vectors in `tests/cases/` from the model, the one-lane ones and the two-lane ones (`l2_*`) |
| `make unit` | the unit tests of the engine, the lane pass, the control units and the lane-path bound, and the handshake bench at both lane counts |
| `make handshake` | the handshake bench of the top (`tb/unit/xpc_handshake_tb.sv`) at the grade's lane count: an AXI write whose handshake is cut by `aresetn`, once a phasor write while idle and once a `FLUSH` write in a running stream, must have no effect and get no response, and no loopback beat may be taken at an edge at which the loopback logic is in reset |
| `make synth`, `make floorplan`, `make place` | the flow up to each stage; a stage reruns when its inputs' content changes |
| `make early` | `signoff run --early` on the placed database |
| `make cts`, `make route-global`, `make route`, `make eco`, `make final` | the clock tree (functional and shift repair), global and detailed routing, the ECO on the routed database, and fill with DEF, netlist and GDS |
| `make signoff` | the flow from a clean checkout to GDS, the hand-off views, then `signoff run signoff/xpc.toml` and the project's own checks: scan shift, four-state reset, lane-path bound, random-start resets, outline and utilization, SLVT share, control fan-out, floorplan and scan (alone on 8 threads, 2 h 20 min for `xpc_l2` and 1 h 24 min for `xpc` in release 1.3's runs `rel-4-l2` and `rel-4`; the detailed route of `xpc_l2`'s ECO stage peaked at 37.1 GB in `rel-5-l2`, whose runs shared the machine and are timed in `runs/release_run.rst`) |
| `make handoff` | the hand-off views and their read-backs, from the final layout |
| `make views` | copies the small hand-off views into `views/` (`views/xpc_l2/` for `xpc_l2`), after a change to the layout |
| `make flat-timing` | times the hold paths inside both grades, each alone and both flat in one top, from the hand-off netlists and SPEF of `build/handoff` and `build/handoff_l2` (`FLAT_XPC`, `FLAT_XPC_L2` name other folders), in both modes at SS, TT and FF and with clock-pin transitions of 20 to 80 ps; fails on a hold miss or a flat figure that differs from the alone one (10 min 33 s at 3 sessions a time on the views of release 1.4, beside two sign-off runs) |
| `make handoff-merge` | checks the two grades' GDS files as a chip merges them: a structure name found in both must be a kit cell or an SRAM abstract, with equal content |
