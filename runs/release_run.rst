Release run rel-1
=================

Run rel-1 is ``make signoff NUM_CORES=8 -k SIGNOFF_ARGS=--record`` in a fresh
clone, then ``make handoff`` on its final layout. Its layout is what commit
``75244da`` builds. The run started at ``46df2f3``. Its first ECO stage was
killed by the kernel for memory (two other routing sessions shared the
machine), the clone was brought to ``75244da``, which changed only the ECO
script, and ``make signoff`` resumed: every stage before the ECO reported
``inputs unchanged``.

Times and memory
----------------

================================  ==============================
Stages, synthesis to GDS          98 min on 8 threads (detailed route 39 min, ECO 32 min)
Sign-off and own checks           about 21 min
make handoff                      9 min 48 s
Peak memory                       30.0 GB, in the ECO's detailed route
================================  ==============================

The ECO stage found 5 hold misses at FF (-7.4 ps), inserted 26 hold buffers
on 29 endpoints, rerouted 60 nets and left one miss at -3.1 ps
(``eco_stage.rst``).

Sign-off
--------

::

    FAIL  electrical   13 of 15 items passed
    FAIL  slack        34 of 38 items passed
    SIGNOFF FAIL xpc (not signed off): 25 passed; failed: slack, electrical

The failing items were the one hold miss and four stale pending rows::

    slack hold/func/FF -0.003146 ns (at least 0), u_engine/u_span32/out_q[13]$_DFF_P_/QN
        to u_input/forward_data[8]$_DFFE_PP_/SI; 1 of 20297 endpoints miss
    slack hold/shift/FF (the same endpoint)
    slack pending/hold/func/TT nothing fails under the pending row xpc:slack:hold/func/TT: remove the row
    electrical pending/slew/func/SS nothing fails under the pending row xpc:electrical:slew/func/SS: remove the row

The stale rows are removed, so ``signoff/pending`` now holds only the hold
item in both modes. ``runs/signoff.csv`` is the run's record. The lock
comparison reads as not applicable in a clone outside the project's working
area, and ``signoff lock`` was run in the working checkout. ``signoff run
--release`` was not run, since the block did not pass.

Own checks, all passing: scan shift of the eight chains, four-state reset,
lane-path bound, random-start resets (50 of 50, and the negative run fails
as it should), outline (57.2% routed), SLVT share (15.1%), control fan-out
(at most 22 sinks), floorplan and scan. Hand-off read-backs, all passing:
GDS, LEF, Liberty at SS, TT and FF (1 ps), SDC for both modes at each corner,
SPEF and netlists.

Figures
-------

=============================  =========  =========  =========
Figure (sign-off)              base-1     route-2    rel-1
=============================  =========  =========  =========
placed cells                   84,763     76,893     77,558
cell area (um2)                11,271     10,648     10,791
wire length (um)               448,974    438,225    438,536
hold buffers                   8,804      985        1,014
setup WNS, func SS             +3.7 ps    +12.9 ps   +14.2 ps
hold WNS, FF                   -5.2 ps    -8.7 ps    -3.1 ps
hold misses, FF                5          10         1
hold WNS, TT                   +0.0 ps    -2.0 ps    +7.5 ps
clock-pin slew, TT             69.6 ps    50.0 ps    54.3 ps
slew misses, SS                18         40         0
RTL-to-netlist proof           open       passes     passes
power                          80.2 mW    79.4 mW    79.4 mW
IR drop                        2.04%      2.04%      2.04%
=============================  =========  =========  =========

The hold-buffer count of base-1 is at global route, the others on the final
layout (``scripts/report_hold_buffers.tcl``). Power and IR drop rest on the
SRAMs' typical-only views and the specification's SRAM powers, so they are
estimates.
