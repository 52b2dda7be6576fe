# Tejat-XPC slice (`xpc`)

`xpc` is one of sixteen slices of the crosstalk and skew precompensator of a
64-channel phase-coherent arbitrary waveform generator. Each slice takes four
adjacent DAC channels, cuts them into 64-point overlap-save blocks, multiplies
every frequency bin's four-channel vector by a 4x4 complex matrix, rotates
each channel by a skew phasor and transforms back. An LMS unit adapts the
matrices from loopback spectra. The block is a flat ASAP7 hard macro at
1.125 GHz with ten SRAM macros.

![placed layout](runs/place_lanes1.png)

The picture is the placed floorplan of run `place-lanes1` (see `runs/`).

## Targets and results

Figures come from the run named beside them. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV, 27 ps setup uncertainty and scan flops in,
before clock tree synthesis, so it is an estimate. Figures that rest on the
SRAMs' typical-only views are estimates too.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 889 ps at SS, 0.63 V, 100 C | placed WNS -11.2 ps, TNS -24.5 ps, no clock tree yet | `place-lanes1` |
| Hold | 8 ps uncertainty, also at FF | placed with ideal clocks: positive at both corners after repair | `place-lanes1` |
| Cells | about 52,000 | 70,281 after synthesis (`LANES` = 1; 88,891 with two lanes) | `synth-lanes1`, `runs/synth_lanes.rst` |
| Outline | 4:1 at 53% starting utilization | core 324.0 x 81.0 um (die 326.2 x 83.2), 52.8% at the floorplan, 57.4% after placement | `place-lanes1` |
| Throughput | 512 cycles a frame with two lanes, 1,024 accepted with one | `FIGURE frame_cycles 1024`, `FIGURE lanes 1` (52.7 MS/s per channel) | bench `test=workload` |
| Latency | one constant for every block, reset and slice | 4,544 cycles from the common start pulse in every frame of every run | bench, all runs |
| Lane path | at most 17 cycles | 16 cycles for every bin | `tests/run_bound_check.sh` |
| SLVT share | at most 32% of cells | 16.1% | `scripts/check_vt.tcl` on `place-lanes1` |
| Control fan-out | at most 24 sinks a copy | at most 21 after cloning by placement (190 copies) | `scripts/check_fanout.tcl` on `place-lanes1` |
| Signal layers | M2 to M7, M8 and M9 power only | set in the flow and checked on the placed design | `scripts/check_floorplan.tcl` |
| Function | bit-exact against the model | 7 runs pass, line and branch coverage 100% with 3 reasoned exclusions, mutants 30 of 30 and 16 of 20 in control logic | `signoff --only lock,design,bench,coverage,mutants` |
| Constraints | per the specification's limits | `signoff run --early` passes (sdc, constrained, exceptions, taps) | `place-lanes1` |
| IR drop, DRC, LVS, routed timing | per the limits | not run: the flow ends at placement | |

## What is closed and what is open

The design is not signed off. The RTL, the testbench, the constraints and
the flow through detailed placement are complete at full size. Closed so far:
the function against the model, coverage and mutants, the lane-path bound,
the lane count against the size estimate, the floorplan and scan structure,
and the constraints' early sign-off. Placed setup is 11.2 ps short at the
slow corner before the clock tree, in the lane's multiplier.

Open: clock tree synthesis, routing, GDS and the full `signoff run`, so every
check that needs the routed database stands in `signoff/pending`; gate-level
simulation; the scan shift simulation and the four-state reset simulation.
Four control-logic mutants survive, because what they change reaches no
output in any test that the bench can make (listed in `runs/README.rst`).
The cell count is 35% above the requirements' estimate, because each 16-bit
product costs about twice what the plan allowed.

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
the slang front end, Verilator, Python 3 and the ASAP7 platform of ORFS.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command (about 14 minutes from an empty build folder on 8 threads): sign-off's lock, design, bench and mutant checks, the flow through global placement with its checks, and the early sign-off of that database |
| `make model` | regenerates the vectors in `tests/cases/` from the model |
| `make unit` | the unit tests of the engine, the lane pass, the control units and the lane-path bound |
| `make synth`, `make floorplan`, `make place` | the flow up to each stage; a stage reruns when its inputs' content changes |
| `make early` | `signoff run --early` on the placed database |
