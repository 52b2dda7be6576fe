Closing run of the full-rate grade (l2-close)
=============================================

Run l2-close is ``make -k GRADE=xpc_l2 signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` at commit ``b8adc7d``, started on an empty build
folder and left to finish: synthesis to GDS, the hand-off views, the sign-off
command with the lock and the grade's goals, and the project's own checks.
It ended ``SIGNOFF PASS`` and every own check passed. The grade's row in
``runs/signoff.csv`` is this run's.

==========================  =========================================
Wall time, make to the end  1 h 39 min 36 s (21:40 to 23:20 UTC)
Peak memory                 31.1 GB, in the detailed route
Threads                     8 (``NUM_CORES=8``)
==========================  =========================================

Stage times (s)::

   synth 164, floorplan 15, place_global 604, place_detail 58, place_repair 41,
   cts 33, cts_repair 342, cts_shift 65, route_global 608, route_detail 2018,
   eco 189, finish 13, gds 11

What changed since l2-pass-1
----------------------------

* Coefficient bank 1 stands at 80% of the core width, beside lane 1
  (``lane_placement_l2.rst``). Both lanes are centred 24.4 and 24.7 um past
  their banks' pins.
* The SRAM clock leaves hang on the net two levels above a register leaf
  whose driver is nearest to the pin, and the far branch of lane 1's gated
  tree is rehung below its gate (``wire8520``).
* The power grid has a north M8 pair and M5 straps of its own over the delay
  line's register file (``ir_drop_l2.rst``).
* Global route repairs slew and load 26% below their limits, and the ECO
  stage repairs max slew and capacitance and routes only after an edit
  (``eco_stage.rst``).
* Synthesis runs in the checkout and repeats byte for byte
  (``synth_repeat.rst``).

Results
-------

::

   func round1_before: setup SS 4.70 ps (0 misses), hold FF 2.79 ps (0 misses), clock-pin slew TT 46.13 ps (0 over)
   ECO: nothing to fix, build/flow_l2/5_3_eco_1.odb is build/flow_l2/5_2_route.odb unchanged
   SIGNOFF PASS xpc_l2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The detailed route met setup and hold in sign-off's view, so the ECO stage
judged it in one 188 s session (3.3 GB) and routed nothing. Global route had
no overflow, and the routing stage's repair left -1.4 ps at SS in its own
view with the 35 ps flow margin, on the ``lpb_valid`` input into the
loopback's second entry. Sign-off's record check is not applicable when the
run records itself.

======================================  ===============  ===============
Figure                                  l2-pass-1        l2-close
======================================  ===============  ===============
Synthesized cells                       98,373           98,363
Placed cells                            102,670          101,285
Hold buffers (final layout)             3,332 (3.25%)    2,763 (2.73%)
Utilization (%)                         57.8             57.5
Setup, func, SS (ps)                    +5.2 after ECO   +4.7, no ECO
Hold, func and shift, FF (ps)           +7.7             +2.6
Clock-pin slew, TT (ps)                 59.74            46.13
Clock skew (ps)                         88.4             106.0
IR drop, VDD / VSS (%)                  3.42 / 3.52      1.55 / 1.35
Max slew misses                         2                0
Total power at TT (mW)                  86.5             86.3
Leakage at TT (mW)                      1.55             1.55
SLVT share (%)                          12.4             12.5
ECO stage                               62.0 min, 2      3.1 min, none
                                        whole-block
                                        routes
======================================  ===============  ===============

``make GRADE=xpc_l2 electrical-margin``, run on this layout after the run
(all stages kept, 6 min), extracts it as the ECO stage does and lists the
pins within 5% of max slew or max capacitance in both modes at every
corner: there are none among the 455,728 pins with a limit in func mode. On
l2-pass-1's ECO result the same script listed the two slew misses.

Sign-off's clock check passed on every port register (the integration notes
give a spread of 41.2 ps on ``clk`` against 44.45), and its electrical check
found no pin over a limit. Power and IR drop are estimates, since the SRAMs
have typical views only.

Own checks, all run by the same make::

   scan_shift: PASS (8 chains)      1,613 or 1,614 clk flops in seven chains, 208 aclk flops
   FOUR-STATE PASS                  two lanes, 6,906 cycles
   BOUND PASS                       16 cycles for all 768 bins, at one lane and at two
   RANDOM-START PASS                60 passed, 0 failed
   check_outline: passed            core 359.64 x 89.91 um, 4.000:1, 57.5%
   check_vt: passed                 SLVT 12,709 of 101,285 cells, 12.5%
   check_fanout: passed             control copies at most 24 sinks (reset copies)
   check_floorplan: passed          lane 1 24.44 um and lane 0 24.68 um past their banks' pins

``xpc`` on the same commit
--------------------------

``xpc`` was rebuilt from an empty ``build/flow`` at the same commit with
``NUM_CORES=6``, its placement, tree and global route beside l2-close and
its detailed route after l2-close's had ended, then ``make -k signoff``
(1 h 8 min for the stages from the detailed route on and the checks, peak
25.0 GB). Its routed database met setup (+4.67 ps) and hold (+1.25 ps at
FF) in sign-off's view, so its ECO stage routed nothing either. Every own
check passed, and sign-off failed only ``rebuilt``, because the committed
views were still rel-3's. ``make views`` copied the new ones, and
``make signoff-run SIGNOFF_ARGS=--record`` on the same layout then ended
``SIGNOFF PASS xpc: 29 passed``, which renewed ``xpc``'s row in
``runs/signoff.csv``.

=====================================  ==============  ==============
``xpc`` figure                         rel-3           this commit
=====================================  ==============  ==============
Placed cells                           78,503          78,705
Hold buffers (final layout)            1,955           2,140
Setup, func, SS (ps)                   +6.5            +4.7
Hold, FF (ps)                          +5.8            +1.3
Clock-pin slew, TT (ps)                47.9            50.6
Clock skew (ps)                        64.0            71.6
IR drop, VDD / VSS (%)                 2.04 / 1.97     1.56 / 1.66
Total power at TT (mW)                 79.5            79.5
=====================================  ==============  ==============

Open after this run
-------------------

* Hold at FF is +2.6 ps, on the input ``lpb_data[27]`` into the loopback's
  second entry, where l2-pass-1 had +7.7 ps.
* Clock skew grew to 106.0 ps. Lane 1's gated tree reaches some registers
  early (167 to 183 ps at FF against the free tree's mean of 229 ps in the
  trial of the same placement).
* The grade's hand-off views were built by this run into
  ``build/handoff_l2`` but are not committed, so sign-off's rebuilt check
  did not apply. They come with the release.
* The same flow gives ``xpc`` 2,140 hold buffers, over the aim of 2,000
  (rel-3: 1,934 at global route). The cause is the SRAM leaf rule of this
  commit. Rule C, committed after both runs, gave 1,940 in a trial to global
  route (``hold_buffers_l2.rst``), but no full run of either grade has been
  made with it.
* The run is not a release run: it ran in the working checkout, not in a
  fresh clone of a release commit.

The layout picture is ``final_l2_close.png``.
