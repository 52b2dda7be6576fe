Release runs
============

Release run rel-3 (release 1.2)
-------------------------------

Run rel-3 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` in a fresh
clone of the release commit ``4f378da``, placed beside the working
checkout so that the lock is compared, with an empty build folder. It ran
uninterrupted from 11:01:54 to 13:16:09 UTC. Beside it ran only one
read-only database report of val-4 during its synthesis
(``scripts/report_hold_buffers.tcl``, about 20 s on one thread) and a few
file comparisons with val-4's build.

================================  ==============================
Wall time, make signoff           2 h 14 min 15 s on 8 threads
Stages, synthesis to GDS          106.3 min (detailed route 42.3 min, ECO 30.4 min)
Peak memory                       29.5 GB, in the ECO stage's detailed route
================================  ==============================

Stage times (s)::

   synth 163, floorplan 20, place_global 647, place_detail 55, place_repair 48,
   cts 48, cts_repair 394, cts_shift 68, route_global 552, route_detail 2536,
   eco 1821, finish 14, gds 11

The routed database met hold at FF (+4.88 ps in both modes) and missed setup
at SS by up to 10.30 ps on six endpoints, exactly as in val-4. Round 1 of the
ECO stage repaired them and routed in one attempt; round 2 judged the result
clean::

   func round1_before: setup SS -10.30 ps (6 misses), hold FF 4.88 ps (0 misses), clock-pin slew TT 47.85 ps (0 over)
   func round2_before: setup SS 6.53 ps (0 misses), hold FF 7.98 ps (0 misses), clock-pin slew TT 47.86 ps (0 over)
   shift round2_before: setup SS 842.95 ps (0 misses), hold FF 7.05 ps (0 misses), clock-pin slew TT 47.86 ps (0 over)
   round1: 1638.46 s, peak 29492388 kB
   round2: 182.17 s, peak 2718608 kB

Sign-off::

   PASS  rebuilt      19 of 19 items passed, 1 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  slack        36 of 36 items passed, 143 s
   PASS  drc          3 of 3 items passed, 715 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS xpc: 30 passed; not applicable: frozen, antenna, levels, faults

The commit's views and ``runs/signoff.csv`` come from run val-4 of the same
flow (commit ``c1955a4``, resumed from rel-2's placement, whose stage inputs
were unchanged), and rel-3 rebuilt every view and figure from an empty build
folder (``rebuilt`` and ``record`` above). Own checks, all passing: scan
shift of the eight chains (1,370 or 1,371 flops, and 208), four-state reset,
lane-path bound (16 cycles), random-start resets (50 of 50, with the negative
runs failing as they should), outline (57.4%), SLVT share (14.9%), control
fan-out (at most 22 sinks) and floorplan with scan.

Reproduction: every stage's figures and every committed view came out the same
as in val-4, and the database bytes did not always. ``5_1_grt.odb`` differs
between the two runs although its input digest and its log figures are
equal, and the hand-off ``xpc.gds`` differs in 752 bytes, the first of them
the library's date fields; we did not check every one. The other hand-off
files have equal digests.

Hand-off: ``make handoff NUM_CORES=8`` in the same clone, from rel-3's
build, passed every read-back in 13 min 37 s (1.3 GB at the peak): GDS, LEF,
netlist, SPEF, the six stand-alone SDCs, and the twelve Liberty files against
the block's derated timing (490 port paths in func, 492 in shift, 1 ps
tolerance). Its GDS digest equals the one built inside ``make signoff``.

Release run rel-2 (release 1.1)
-------------------------------

Run rel-2 is ``make signoff NUM_CORES=8 -k SIGNOFF_ARGS=--record`` in a fresh
clone of commit ``ffb3e8f``, with its own empty build folder and nothing else
running on the machine during its detailed route. It ran uninterrupted from
02:41 to 04:32 UTC.

================================  ==============================
Wall time, make signoff           1 h 51 min on 8 threads
Stages, synthesis to GDS          78.5 min (detailed route 39.0 min, ECO 3.6 min)
Hand-off views inside make        13.6 min
Sign-off and own checks           the remaining 19 min
Peak memory                       26.6 GB, in the detailed route
================================  ==============================

Stage times (s)::

   synth 176, floorplan 17, place_global 638, place_detail 50, place_repair 50,
   cts 39, cts_repair 411, cts_shift 69, route_global 675, route_detail 2340,
   eco 214, finish 17, gds 15

The routed database met hold at FF in both modes, so the ECO stage judged
it and wrote it through unchanged::

   func round1_before: setup SS 11.34 ps (0 misses), hold FF 3.02 ps (0 misses), clock-pin slew TT 49.76 ps (0 over)
   shift round1_before: setup SS 842.92 ps (0 misses), hold FF 3.02 ps (0 misses), clock-pin slew TT 49.76 ps (0 over)
   ECO: nothing to fix, build/flow/5_3_eco_1.odb is build/flow/5_2_route.odb unchanged
   round1: 214.14 s, peak 2789796 kB

Sign-off of the run passed every design check and failed on bookkeeping::

   FAIL  rebuilt      1 of 19 items passed
   FAIL  slack        36 of 38 items passed
           fail pending/hold/func/FF: nothing fails under the pending row xpc:slack:hold/func/FF: remove the row
           fail pending/hold/shift/FF: nothing fails under the pending row xpc:slack:hold/shift/FF: remove the row
   SIGNOFF FAIL xpc (not signed off): 26 passed; failed: slack, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

The commit that the run built still held the views of rel-1 under ``views/``
and the two pending rows for hold at FF, which the run then met. The
release commit ``9d03417`` adds the views that rel-2 built, empties
``signoff/pending`` and takes rel-2's ``runs/signoff.csv``, and changes no
stage input. On rel-2's build at that commit, ``signoff run
signoff/xpc.toml --release`` passes (below). A second clean ``make signoff``
of the release commit itself has not been run, since it takes the same
1 h 51 min. The lock comparison reads as not applicable in a clone, and
``signoff lock`` in the working checkout gives ``LOCK PASS``.

Own checks, all passing: scan shift of the eight chains (1,370 or 1,371
flops, and 208), four-state reset, lane-path bound (16 cycles), random-start
resets (50 of 50, and the negative runs fail as they should), outline
(59.5%), SLVT share (13.6%), control fan-out (at most 22 sinks) and
floorplan with scan.

Release check
~~~~~~~~~~~~~

On rel-2's build, brought to the release commit ``9d03417``, ``signoff run
signoff/xpc.toml -j 8 --release`` took 14 min 24 s (9.2 GB at the peak)::

   PASS  rebuilt      19 of 19 items passed, 1 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS xpc: 29 passed; not applicable: lock, frozen, antenna, levels, faults

``lock`` is not applicable in a clone, ``antenna`` because the kit has no
antenna rules, ``levels`` because no macro is a hardened block, and
``frozen`` and ``faults`` because the configuration lists none. ``make
handoff NUM_CORES=8`` on the same layout passed every read-back in
14 min 14 s (``handoff_views.rst``).

The price of the scan-input margin is in the cell count. The repair after
the tree inserted 8,166 hold buffers and global routing 1,386, and the final
layout holds 9,558, of which 8,676 delay scan inputs
(``scripts/report_hold_buffers.tcl``). rel-1 had 1,014. The margin applies to
every scan input, while only the steps from one clock tree to another carry
the large error (``hold_buffers.rst``).

=============================  =========  =========
Figure (sign-off)              rel-1      rel-2
=============================  =========  =========
placed cells                   77,558     86,104
cell area (um2)                10,791     11,414
utilization                    57.2%      59.5%
wire length (um)               438,536    442,461
hold buffers                   1,014      9,558
setup WNS, func SS             +14.2 ps   +11.3 ps
hold WNS, FF                   -3.1 ps    +3.0 ps
hold misses, FF                1          0
hold WNS, TT                   +7.5 ps    +10.7 ps
clock-pin slew, TT             54.3 ps    49.8 ps
SLVT share                     15.1%      13.6%
power                          79.4 mW    80.1 mW
IR drop                        2.04%      2.04%
=============================  =========  =========

Release run rel-1 (release 1.0)
-------------------------------

Run rel-1 is ``make signoff NUM_CORES=8 -k SIGNOFF_ARGS=--record`` in a fresh
clone, then ``make handoff`` on its final layout. Its layout is what commit
``75244da`` builds. The run started at ``46df2f3``. Its first ECO stage was
killed by the kernel for memory (two other routing sessions shared the
machine), the clone was brought to ``75244da``, which changed only the ECO
script, and ``make signoff`` resumed: every stage before the ECO reported
``inputs unchanged``.

Times and memory
~~~~~~~~~~~~~~~~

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
~~~~~~~~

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
~~~~~~~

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
