Runs
====

One row a run that reached a stage worth recording. Slack is at the slow
corner in ps, with OCV, uncertainty and (from the floorplan on) scan flops.
Records of the runs that decided something are beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-lanes2
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 15,998 (cells and macros)
     - synth_lanes.rst
   * - synth-lanes1
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 14,783 (cells and macros)
     - synth_lanes.rst
   * - place-lanes1
     - detailed placement with repair, scan stitched, controls cloned
     - -11.2
     - -24.5
     - +21.5 slow, +2.6 fast (ideal clocks)
     - not routed
     - not routed
     - 57.4% of 26,244 (core)
     - clone_controls.rst
   * - route-a
     - detailed routing, fill and GDS (trial-netlist RTL)
     - -44.0 at global route
     - -750.8 at global route
     - met at global route
     - 0
     - 0 router violations
     - not recorded
     - route_first.rst
   * - route-1
     - GDS and full sign-off, after the product split
     - -0.5 (sign-off, func SS)
     - -0.9 (sign-off, func SS)
     - -0.9 at FF on one scan input
     - 0
     - 0 router violations, sign-off DRC and LVS pass
     - 59.3% of 27,304 (core)
     - route_first.rst
   * - base-1
     - make signoff from a clean clone of the frozen RTL (closure baseline)
     - +3.7 (sign-off, func SS)
     - 0
     - -5.2 at FF on 5 scan inputs
     - 0
     - 0 router violations, sign-off DRC and LVS pass
     - 58.9% of 27,304 (core)
     - closure_baseline.rst
   * - route-2a
     - global routing (stopped): new flow on the RTL of route-1
     - not timed
     - not timed
     - shift mode -56 ns setup, scan_en without a buffer tree
     - not routed
     - not routed
     - not recorded
     - scan_enable_timing.rst
   * - route-2
     - GDS and full sign-off: RTL names kept, chains re-ordered, SRAM clock leaves
     - +12.9 (sign-off, func SS)
     - 0
     - -8.7 at FF on 10 scan inputs
     - 0
     - 0 router violations, sign-off DRC and LVS pass
     - 56.7% of 27,304 (core)
     - closure_route2.rst
   * - rel-1
     - release: make signoff from a clean clone with the ECO stage, then make handoff
     - +14.2 (sign-off, func SS)
     - 0
     - -3.1 at FF on 1 scan input
     - 0
     - 0 router violations, sign-off DRC and LVS pass
     - 57.2% of 27,304 (core)
     - release_run.rst, eco_stage.rst
   * - val-1
     - routed from rel-1's clock tree with margins sized from the hold correlation (stopped in its ECO)
     - +10.3 (ECO judge, func SS)
     - 0
     - -2.1 at FF on one port input, before the ECO
     - 0
     - 0 router violations
     - not recorded
     - hold_correlation.rst, eco_stage.rst
   * - val-2
     - as val-1 with the port-input margin (stopped in its ECO)
     - +12.1 (ECO judge, func SS)
     - 0
     - -3.1 at FF on one scan input, before the ECO
     - 0
     - 0 router violations
     - not recorded
     - hold_correlation.rst, eco_stage.rst
   * - rel-2
     - release 1.1: make signoff from a clean clone, scan inputs at 24 ps, then --release and make handoff
     - +11.3 (sign-off, func SS)
     - 0
     - +3.0 at FF, routed database met it without the ECO
     - 0
     - 0 router violations, sign-off DRC and LVS pass
     - 59.5% of 27,304 (core)
     - release_run.rst
   * - val-3
     - trial from rel-1's clock tree: the extra scan margin meant for the steps between clock trees, which reached few of them (stopped in detailed route)
     - +0.2 at global route
     - 0
     - +8.1 at FF at global route (flow's view)
     - 0
     - not finished
     - not recorded
     - hold_buffers.rst
   * - val-4
     - make signoff of commit c1955a4 resumed from rel-2's placement: M2 and M3 corrected at global route, gated trees balanced, scan margin on the 271 steps between trees (first attempt's margin reached 9 of them and was rerun from the tree)
     - +6.5 (sign-off, func SS, after the ECO; -10.3 before it)
     - 0
     - +8.0 func, +5.8 shift at FF; met before the ECO (+4.9)
     - 0
     - 0 router violations, sign-off DRC and LVS pass
     - 57.4% of 27,304 (core)
     - hold_buffers.rst
   * - rel-3
     - release 1.2: make signoff NUM_CORES=8 SIGNOFF_ARGS=--release from a fresh clone of 4f378da, uninterrupted (2 h 14 min), then make handoff
     - +6.5 (sign-off, func SS, after the ECO; -10.3 before it)
     - 0
     - +8.0 func, +5.8 shift at FF; met before the ECO (+4.9)
     - 0
     - 0 router violations, sign-off DRC and LVS pass
     - 57.4% of 27,304 (core)
     - release_run.rst
   * - setup-corr
     - trial: rel-3's clock tree routed globally with the platform's M2 and M3 resistance and a 35 ps setup margin, not routed in detail
     - +35.9 in the global-route view, +9.1 predicted at sign-off
     - 0
     - met at global route, 1,940 hold buffers (2.47%)
     - 0
     - not routed
     - as rel-3
     - setup_correlation.rst
   * - l2-pass-1
     - first full pass of xpc_l2 (RTL 09e36a5, flow 80ba8cd): placement, clock tree, routing, ECO, GDS, sign-off in both modes
     - +5.2 (sign-off, func SS, after the ECO; -19.6 before it; +0.3 placed, flow's view)
     - 0
     - +7.7 func and shift at FF; 3,332 hold buffers (3.25%)
     - 0
     - 0 router violations, sign-off DRC and LVS pass; sign-off fails on IR drop, port skew and 2 slew pins
     - 57.8% of 32,335 (core)
     - l2_pass1.rst
   * - l2-cts2
     - trial: l2-pass-1's placement, clock tree with lane 1's far branch rehung, global route, not routed in detail
     - +30.8 in the global-route view
     - 0
     - +9.3 at FF with margin, 3,122 hold buffers (3.05%)
     - 0
     - not routed
     - as l2-pass-1
     - hold_buffers_l2.rst
   * - l2-place-w
     - trial: both coefficient banks 19 um west, placement only
     - +0.9 (flow's view, placed)
     - 0
     - not timed
     - n/a
     - not routed
     - as l2-pass-1
     - lane_placement_l2.rst
   * - l2-place-m
     - trial: coefficient bank 1 at 80%, SRAM leaves from the nearest net two levels above a leaf, clock tree and global route
     - +0.6 placed; -1.4 after the routing stage's repair (flow's view, 35 ps flow margin)
     - -2.5
     - +8.5 at FF with margin, 2,763 hold buffers (2.73%)
     - 0
     - not routed
     - as l2-pass-1
     - lane_placement_l2.rst
   * - l2-place-mn
     - trial: l2-place-m without the rehang of far branch buffers
     - +15.7 after the routing stage's repair
     - 0
     - +8.8 at FF with margin, 2,914 hold buffers (2.87%)
     - 0
     - not routed
     - as l2-pass-1
     - lane_placement_l2.rst
   * - l2-close
     - closing run of xpc_l2 at b8adc7d from an empty build folder: make -k signoff, sign-off with --record, own checks
     - +4.7 (sign-off, func SS, no ECO edit)
     - 0
     - +2.6 func and shift at FF; 2,763 hold buffers (2.73%)
     - 0
     - 0 router violations; SIGNOFF PASS (28 passed)
     - 57.5% of 32,335 (core)
     - l2_close.rst
   * - xpc at b8adc7d
     - xpc rebuilt from an empty build folder on the closing commit, 6 threads; make -k signoff, then views and signoff-run again
     - +4.7 (sign-off, func SS, no ECO edit)
     - 0
     - +1.3 at FF; 2,140 hold buffers (2.72%)
     - 0
     - 0 router violations; SIGNOFF PASS (29 passed) once the views were renewed
     - 57.5% of 27,304 (core)
     - l2_close.rst
   * - rc-4
     - release candidate of 1.3 for xpc: make -k signoff NUM_CORES=8 in the working checkout at 677fcc0 (flow of b8c7afd, clock tree rule C), empty stage folder
     - +3.3 (sign-off, func SS, no ECO edit)
     - 0
     - +2.9 func and shift at FF; 1,940 hold buffers (2.47%)
     - 0
     - 0 router violations, sign-off DRC and LVS pass; rebuilt failed on the committed views of the 6-thread run at b8adc7d until make views
     - 57.4% of 27,304 (core)
     - release_run.rst
   * - rc-4-l2
     - release candidate of 1.3 for xpc_l2: make -k GRADE=xpc_l2 signoff NUM_CORES=8 in the working checkout at 677fcc0, resumed from l2-close's placement (stage inputs unchanged)
     - +8.5 (sign-off, func SS)
     - 0
     - +8.1 func and shift at FF after the ECO (-6.6 on smp_valid before it, 31 buffers added); 2,730 hold buffers (2.70%)
     - 0
     - 0 router violations, sign-off DRC and LVS pass; rebuilt failed until the views were committed
     - 57.4% of 32,335 (core)
     - release_run.rst
   * - rel-4-l2
     - release 1.3 of xpc_l2: make signoff GRADE=xpc_l2 NUM_CORES=8 SIGNOFF_ARGS=--release from a fresh clone of ee416d4, uninterrupted (2 h 20 min), then make handoff
     - +8.5 (sign-off, func SS)
     - 0
     - +8.1 func and shift at FF after the ECO (-6.6 before it, as in rc-4-l2); 2,730 hold buffers (2.70%)
     - 0
     - 0 router violations, sign-off DRC and LVS pass; SIGNOFF PASS (30 passed) with --release
     - 57.4% of 32,335 (core)
     - release_run.rst
   * - rel-4
     - release 1.3 of xpc: make signoff NUM_CORES=8 SIGNOFF_ARGS=--release from a second fresh clone of ee416d4 in the following session, uninterrupted (1 h 24 min), then make handoff
     - +3.3 (sign-off, func SS, no ECO edit)
     - 0
     - +2.9 func and shift at FF; 1,940 hold buffers (2.47%)
     - 0
     - 0 router violations, sign-off DRC and LVS pass; SIGNOFF PASS (30 passed) with --release
     - 57.4% of 27,304 (core)
     - release_run.rst
   * - flat-rel-4
     - make flat-timing on the hand-off views of rel-4 and rel-4-l2: hold inside each macro alone and both flat in one top, both modes, SS, TT and FF, clock-pin transitions of 20 to 80 ps
     - not timed (hold only)
     - not timed
     - flat equals alone: +2.92 (xpc) and +8.11 (xpc_l2) at FF; at least +3.49 and +1.79 with 20 to 80 ps on the clock pins; 1.35 and 4.19 ps less without the port nets' parasitics
     - not applicable (routed views)
     - not applicable
     - not applicable
     - flat_timing.rst
   * - rel-5
     - release 1.4 of xpc: make -k signoff NUM_CORES=8 SIGNOFF_ARGS=--record from a fresh clone of 38ebfba beside rel-5-l2, ECO stage again at f6e3035 (same database), then signoff-run --release at 97fa97d
     - +10.4 (sign-off, func SS; -28.1 after the detailed route, ECO repaired)
     - 0
     - +7.2 func and shift at FF; 2,096 hold buffers (2.67%)
     - 0
     - 0 router violations, sign-off DRC and LVS pass; SIGNOFF PASS (30 passed) with --release
     - 57.4% of 27,304 (core)
     - release_run.rst
   * - rel-5-l2
     - release 1.4 of xpc_l2: make GRADE=xpc_l2 route-global, then make -k signoff NUM_CORES=8 SIGNOFF_ARGS=--record, from a fresh clone of 38ebfba; ECO stopped with RSZ-0074 at 38ebfba and 9ea9014, ran at f6e3035; then signoff-run --release at 97fa97d
     - +5.2 (sign-off, func SS; -7.2 after the detailed route, ECO repaired)
     - 0
     - +7.2 func and shift at FF; 3,531 hold buffers (3.45%)
     - 0
     - 0 router violations, sign-off DRC and LVS pass; SIGNOFF PASS (30 passed) with --release
     - 57.7% of 32,335 (core)
     - release_run.rst, eco_stage.rst
   * - flat-rel-5
     - make flat-timing on the hand-off views of rel-5 and rel-5-l2
     - not timed (hold only)
     - not timed
     - flat equals alone: +7.22 (xpc) and +7.23 (xpc_l2) at FF; at least +4.51 and +7.23 with 20 to 80 ps on the clock pins; 1.20 and 0 ps less without the port nets' parasitics
     - not applicable (routed views)
     - not applicable
     - not applicable
     - flat_timing.rst

Mutants that survive the bench (sign-off's mutant check on the RTL of
route-1, which passes its bar): 93 writes one word into the held slot right
after a core reset, which the next capture rewrites; 95 loads the LMS step
register every cycle, and with one lane the step changes only after the last
beat of a pass has used it; 96 loads the input window flags every cycle,
and their sources change only together with the step start. No test at the
ports can see these, so they stay listed.
The reasoning and the directed tests for these three are in
mutants_directed.rst, and the RTL's runs from random start states in
reset_random_start.rst. The full-rate grade's draw and survivors are in
mutants_l2.rst.
