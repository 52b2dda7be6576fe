# Tejat-XPC slice (`xpc`)

`xpc` is one of sixteen slices of the crosstalk and skew precompensator of a
64-channel phase-coherent arbitrary waveform generator. Each slice takes four
adjacent DAC channels, cuts them into 64-point overlap-save blocks, multiplies
every frequency bin's four-channel vector by a 4x4 complex matrix, rotates
each channel by a skew phasor and transforms back. An LMS unit adapts the
matrices from loopback spectra. The block is a flat ASAP7 hard macro at
1.125 GHz with ten SRAM macros.

![routed layout](runs/final_route1.png)

The picture is the routed layout of run `route-1` (see `runs/`), with filler
and decap cells counted in the cell density.

## Targets and results

Figures come from the run named beside them. Timing is sign-off's, on the
routed layout with extracted parasitics, 5% OCV and each mode and corner in a
session of its own. Figures that rest on the SRAMs' typical-only views are
estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 889 ps at SS, 0.63 V, 100 C | setup -0.5 ps on 2 of 20,319 endpoints in `func` at SS; every other mode and corner met | `route-1`, `runs/route_first.rst` |
| Hold | 8 ps uncertainty, also at FF | -0.9 ps on one scan input at FF in both modes; SS met | `route-1` |
| Cells | about 52,000 | 76,339 after synthesis, 86,182 routed without fill (8,794 hold buffers) | `route-1` |
| Outline | 4:1 at 53% starting utilization | core 330.48 x 82.62 um, 52.3% at the floorplan, 59.3% routed | `scripts/check_outline.tcl` on `route-1` |
| Throughput | 512 cycles a frame with two lanes, 1,024 accepted with one | `FIGURE frame_cycles 1024`, `FIGURE lanes 1` (52.7 MS/s per channel) | bench `test=workload` |
| Latency | one constant for every block, reset and slice | 4,544 cycles from the common start pulse in every frame of every run | bench, all runs |
| Lane path | at most 17 cycles | 16 cycles for every bin | `tests/run_bound_check.sh` |
| SLVT share | at most 32% of cells | 14.2% | `scripts/check_vt.tcl` on `route-1` |
| Control fan-out | at most 24 sinks a copy | at most 22 (reset copies) | `scripts/check_fanout.tcl` on `route-1` |
| Signal layers | M2 to M7, M8 and M9 power only | sign-off's routing check passes | `route-1` |
| Clock slew | 60 ps at TT on clock pins | 72.8 ps on 16 of 9,816 pins, one leaf of the rotator's gated tree | `route-1` |
| IR drop | 3% per rail | 2.04% VDD, 1.95% VSS (static, with the specification's SRAM powers) | `route-1` |
| DRC, LVS | no class of error beyond a stock block's | pass | `route-1` |
| Function | bit-exact against the model | 7 runs pass on RTL and on the routed netlist, line and branch coverage 100% with 3 reasoned exclusions, mutants pass (3 control survivors listed) | `route-1` |
| Scan | eight chains, shift through each | 1,372 x 7 and 208 flops, every chain shifts with the right length and polarity | `scripts/scan_shift.sh` on `route-1` |
| Reset state | no control output unknown after reset | none unknown (Icarus, from all-X) | `tests/run_four_state.sh` |

## What is closed and what is open

The design is not signed off. The first routed layout (`route-1`) misses
sign-off by three small timing items and one clock slew item, each listed in
`signoff/pending` with its figure: setup by 0.5 ps at SS, hold by 0.9 ps at
FF, and 16 clock pins at 72.8 ps against 60. Everything else that sign-off
judged on that layout passes. An ECO stage on the routed database is the next
step.

The RTL is frozen at commit `21f2662`, the last RTL change. From there an RTL
change needs a reason from a report, a review or a failing test, named in its
commit.

Other weaknesses: three control-logic mutants survive, because what they
change reaches no output in any test that the bench can make (listed in
`runs/README.rst`). The cell count is 47% above the requirements' estimate,
because each 16-bit product costs about twice what the plan allowed and the
products were split further to meet the clock. The layout of `route-1` was
built before `flow/macros.tcl` kept the north macros' top edge inside the
core (it was 12 nm over), so a fresh build differs from it by that move.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, unit benches, SRAM simulation models |
| `model/` | bit-exact reference model and vector generator |
| `tests/` | generated vectors (`tests/cases/`), unit test scripts |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the OpenROAD stages |
| `scripts/` | checks of the targets that sign-off does not measure |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | table of runs, run records, layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/xpc.toml` signs the block off.
It also needs OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
the slang front end, Verilator, Icarus Verilog, KLayout, Python 3 and the
ASAP7 platform of ORFS.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command (about 15 minutes from an empty build folder on 8 threads): sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement with its checks, and the early sign-off of that database |
| `make model` | regenerates the vectors in `tests/cases/` from the model |
| `make unit` | the unit tests of the engine, the lane pass, the control units and the lane-path bound |
| `make synth`, `make floorplan`, `make place` | the flow up to each stage; a stage reruns when its inputs' content changes |
| `make early` | `signoff run --early` on the placed database |
| `make cts`, `make route-global`, `make route`, `make final` | the flow on to the clock tree, global and detailed routing, and fill with DEF, netlist and GDS |
| `make signoff` | the flow from a clean checkout to GDS (63 minutes of stages on 8 threads in `route-1`, 26 GB at the peak in detailed routing), then `signoff run signoff/xpc.toml` and the project's own checks: scan shift simulation, four-state reset simulation, lane-path bound, outline and utilization, SLVT share, control fan-out, floorplan and scan |
