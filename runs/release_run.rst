Release runs
============

Release runs rel-5 and rel-5-l2 (release 1.4)
---------------------------------------------

Both grades were laid out again after the RTL change of ``38ebfba``. Each
run started with an empty build folder in a fresh clone of ``38ebfba``
beside the working checkout: ``make -k signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` for rel-5 (``xpc``), and ``make GRADE=xpc_l2
route-global NUM_CORES=8`` followed by ``make -k GRADE=xpc_l2 signoff
NUM_CORES=8 SIGNOFF_ARGS=--record`` for rel-5-l2. The two ran side by side
from 17:36 UTC, with the full-rate grade held at global routing until
rel-5's detailed route and ECO were over, so that no two detailed routes
met. Stage times are therefore longer than on a quiet machine; a stage's
result depends only on its inputs and the thread count.

===============================  ================================  ================================
                                 rel-5 (``xpc``)                   rel-5-l2 (``xpc_l2``)
===============================  ================================  ================================
Detailed route                   2,568 s, 0 violations             3,203 s, 0 violations
Sign-off's view after it         setup SS -28.13 ps (3 misses),    setup SS -7.18 ps (5 misses),
                                 hold FF -1.09 ps (1 miss)         6 clock pins over 55 ps
ECO round 1                      10 cells added, 2 resized;        22 cells added, 5 resized;
                                 routed, 1,868 s, 29.0 GB          routed, 2,362 s, 37.1 GB
ECO round 2 (judge)              clean: setup +10.39 ps,           clean: setup +4.49 ps,
                                 hold +7.22 ps at FF               hold +7.23 ps at FF
===============================  ================================  ================================

Stage times (s)::

   rel-5:    synth 198, floorplan 20, place_global 681, place_detail 65, place_repair 39,
             cts 43, cts_repair 356, cts_shift 75, route_global 657, route_detail 2568,
             eco 2076, finish 17, gds 17
   rel-5-l2: synth 256, floorplan 24, place_global 1089, place_detail 89, place_repair 65,
             cts 60, cts_repair 649, cts_shift 104, route_global 1243, route_detail 3203,
             eco 2682, finish 22, gds 15

rel-5's setup misses were on the LMS's error terms (``u_lms/error_im[16]``
and two more bits), behind ``u_loopback.beat_bin[0]`` and a chain of five
placement buffers that fan its bin decode out to up to 25 loads each. The
global-route view of the routing stage had read +4.8 ps there. rel-5-l2's
were on lane 1's partial products (``g_lane[1].u_lane/u_partial``).

Not everything ran as planned:

* rel-5-l2's ECO stopped twice in ``repair_timing`` with RSZ-0074, at
  ``38ebfba`` and at ``9ea9014``. Since ``f6e3035`` a repair that stops so
  runs again on placement estimates (``eco_stage.rst``, "Partial global route
  in repair_timing"). The stage's inputs changed, so the ECO stage ran again
  in both clones at ``f6e3035``, and every stage before it kept its database.
  rel-5's ECO at ``f6e3035`` met no RSZ-0074 and wrote a database with the
  digest of its ECO at ``38ebfba``, so its finish and GDS stages kept theirs.
* rel-5's first sign-off ran beside rel-5-l2's detailed route and was stopped
  with 41 GB in use, and rel-5-l2's first sign-off was stopped beside
  rel-5's ECO route with 2.2 GB left, so that neither router met the
  kernel's memory killer. Each was run again on the same build
  (``signoff run ... --record``), and the own checks of both ran in their
  makes.

The recording sign-offs (``--record``) passed 28 checks in each grade and
failed only ``rebuilt``, against the views of release 1.3. The release
commit ``97fa97d`` adds the views and the recorded figures of both runs and
changes no stage input of ``f6e3035``. Each build was brought to it with
``git pull``, and ``make signoff-run NUM_CORES=8 SIGNOFF_ARGS=--release``
found every stage up to date, built the hand-off views again and judged::

   rel-5:    SIGNOFF PASS xpc: 30 passed; not applicable: frozen, antenna, levels, faults  (29 min 57 s with the hand-off views, 9.3 GB at the peak)
   rel-5-l2: SIGNOFF PASS xpc_l2: 30 passed; not applicable: frozen, antenna, levels, faults  (36 min 48 s with the hand-off views, 10.1 GB at the peak)

``make handoff-checks NUM_CORES=8`` read every view back on each release
build (2 min and 2 min 54 s), and ``make handoff-merge`` on the two GDS files
passed with 155 shared names, 151 kit cells and 4 SRAM abstracts, equal in
both.

Own checks, all passing, from the makes of the two runs: scan shift of the
eight chains (1,370 or 1,371 ``clk`` flops and 209 ``aclk`` flops in
``xpc``; 1,613 or 1,614 and 209 in ``xpc_l2``), four-state reset, lane-path
bound (16 cycles at one and two lanes), random-start resets (50 of 50 and 60
of 60; the negative runs fail as they should), outline (57.4% and 57.7%),
SLVT share (15.0% and 12.1%), control fan-out (at most 22 and 24 sinks) and
floorplan with scan. The ``aclk`` chain has one flop more than in 1.3: synthesis
encodes the AXI slave's state one-hot (``u_axi.state[0]`` to ``[4]``), and
``TAKEN`` is a fifth state.

Figures: ``runs/figures_rel-5.tsv`` and ``runs/figures_rel-5-l2.tsv``
(``scripts/integration_figures.py``).

Release run rel-4 (release 1.3, xpc)
------------------------------------

Run rel-4 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` in a fresh
clone of the release commit ``ee416d4``, placed beside the working checkout
so that the lock is compared, with an empty build folder. The two release
runs of 1.3 did not fit one session, so rel-4 was made in the session after
rel-4-l2, from a second fresh clone of the same commit. It ran
uninterrupted from 07:18:04 to 08:42:21 UTC with nothing else on the
machine. ``make handoff NUM_CORES=8`` followed in the same clone.

================================  ==============================
Wall time, make signoff           1 h 24 min 16 s on 8 threads
Stages, synthesis to GDS          59.0 min (detailed route 31.4 min, ECO 2.7 min)
Hand-off views inside make        10.1 min
Peak memory                       25.6 GB, in the detailed route
================================  ==============================

Stage times (s)::

   synth 138, floorplan 14, place_global 536, place_detail 41, place_repair 39,
   cts 35, cts_repair 252, cts_shift 50, route_global 364, route_detail 1886,
   eco 160, finish 13, gds 11

The run repeated the candidate rc-4 of the same flow: the synthesized and
final netlists are equal byte for byte, and the routed database met both
modes in sign-off's view, so the ECO stage judged it and routed nothing::

   func round1_before: setup SS 3.33 ps (0 misses), hold FF 2.92 ps (0 misses), clock-pin slew TT 49.51 ps (0 over)
   shift round1_before: setup SS 842.98 ps (0 misses), hold FF 2.92 ps (0 misses), clock-pin slew TT 49.51 ps (0 over)
   ECO: nothing to fix, build/flow/5_3_eco_1.odb is build/flow/5_2_route.odb unchanged
   round1: 160.02 s, peak 2721636 kB

Sign-off::

   PASS  rebuilt      19 of 19 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  slack        36 of 36 items passed, 148 s
   PASS  drc          3 of 3 items passed, 658 s
   PASS  rtl          7 of 7 items passed, 705 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS xpc: 30 passed; not applicable: frozen, antenna, levels, faults

Own checks, all passing: scan shift of the eight chains (1,370 or 1,371
flops, and 208), four-state reset, lane-path bound (16 cycles at one and
two lanes), random-start resets (50 of 50, with the negative runs failing
as they should), outline (57.4%), SLVT share (14.9%), control fan-out and
floorplan with scan. ``scripts/integration_figures.py`` printed the same
figures for rel-4 as for rc-4 apart from the verdict
(``runs/figures_rel-4.tsv``, ``runs/figures_rc-4.tsv``).

Hand-off: ``make handoff NUM_CORES=8`` in the same clone, from rel-4's
build, passed every read-back in 12 min 6 s (1.3 GB at the peak): GDS, LEF,
netlists, SPEF, the six stand-alone SDCs, and the twelve Liberty files
against the block's derated timing (490 port paths in func, 492 in shift,
1 ps tolerance). Every view under ``views/`` equals the one it built, and
every hand-off file has rc-4's digest apart from ``xpc.gds``, whose date
fields differ. ``make handoff-merge`` on its GDS and rel-4-l2's
``xpc_l2.gds`` passed: 157 shared names, 153 kit cells and 4 SRAM
abstracts, equal in both.

Release run rel-4-l2 (release 1.3, xpc_l2)
------------------------------------------

Run rel-4-l2 is ``make signoff GRADE=xpc_l2 NUM_CORES=8
SIGNOFF_ARGS=--release`` in a fresh clone of the release commit ``ee416d4``,
placed beside the working checkout so that the lock is compared, with an
empty build folder. It ran uninterrupted from 04:05:04 to 06:25:11 UTC with
nothing else on the machine, apart from a sampler of free memory every 15 s
and a few comparisons of log tails with rc-4-l2's. ``make GRADE=xpc_l2
handoff NUM_CORES=8`` followed in the same clone. The release run of
``xpc`` from the same commit, rel-4 (above), followed in the next session.

================================  ==============================
Wall time, make signoff           2 h 20 min 7 s on 8 threads
Stages, synthesis to GDS          108.6 min (detailed route 39.1 min, ECO 32.9 min)
Hand-off views inside make        13.8 min
Peak memory                       35.3 GB, in the ECO stage's detailed route
================================  ==============================

Stage times (s)::

   synth 173, floorplan 15, place_global 680, place_detail 62, place_repair 45,
   cts 36, cts_repair 364, cts_shift 71, route_global 718, route_detail 2348,
   eco 1976, finish 16, gds 13

The run repeated rc-4-l2 stage by stage: the synthesized netlist is equal,
the last lines of every stage's log from placement to global route are
equal, and the ECO stage met the same hold miss and made the same repair::

   func round1_before: setup SS 8.54 ps (0 misses), hold FF -6.59 ps (1 misses), clock-pin slew TT 45.79 ps (0 over)
   func round1_repaired: setup SS 8.54 ps (0 misses), hold FF 8.11 ps (0 misses), clock-pin slew TT 45.79 ps (0 over)
   round 1 judged build/flow_l2/5_2_route.odb: func 1 hold; shift 1 hold; 31 cells added, 0 resized, 0 swapped, routed with 0 violations
   round 2 judged build/flow_l2/5_3_eco_1.odb: no miss in either mode; not routed
   round1: 1747.19 s, peak 35274756 kB
   round2: 228.45 s, peak 3323228 kB

Sign-off::

   PASS  rebuilt      19 of 19 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 182 s
   PASS  drc          3 of 3 items passed, 812 s
   PASS  rtl          7 of 7 items passed, 817 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS xpc_l2: 30 passed; not applicable: frozen, antenna, levels, faults

``antenna`` is not applicable because the kit has no antenna rules,
``levels`` because no macro is a hardened block, and ``frozen`` and
``faults`` because the configuration lists none. Own checks, all passing:
scan shift of the eight chains (1,613 or 1,614 flops, and 208), four-state
reset, lane-path bound (16 cycles at one and two lanes), random-start resets
(60 of 60), outline (57.4%, the synthesized area at 52.3% of the core), SLVT
share (12.5%), control fan-out (at most 24 sinks) and floorplan with scan
(lanes 0 and 1 centred 24.7 and 24.4 um past their banks' pins).

Hand-off: ``make GRADE=xpc_l2 handoff NUM_CORES=8`` in the same clone, from
rel-4-l2's build, passed every read-back in 15 min 9 s (1.6 GB at the
peak): GDS, LEF, netlists, SPEF, the six stand-alone SDCs, and the twelve
Liberty files against the block's derated timing (490 port paths in func,
492 in shift, 1 ps tolerance). Every view under ``views/xpc_l2/`` equals the
one it built. ``make handoff-merge`` on its GDS and rc-4's ``xpc.gds``
passed: 157 shared names, 153 kit cells and 4 SRAM abstracts, equal in
both.

Release 1.3 candidates rc-4 and rc-4-l2
---------------------------------------

Clock tree rule C (commit ``b8c7afd``) changed the flow after both grades'
closing runs, and the views of ``xpc`` came from a 6-thread layout. Both
grades were therefore built again at 8 threads with the current flow, in
the working checkout at ``677fcc0``, before the release commit:

* ``rc-4-l2``: ``make -k GRADE=xpc_l2 signoff NUM_CORES=8``. Synthesis,
  floorplan and placement were kept from l2-close, whose stage inputs were
  unchanged at 8 threads, and the run started at the clock tree.
* ``rc-4``: ``make route-global NUM_CORES=8`` from an empty stage folder,
  then ``make -k signoff NUM_CORES=8`` once rc-4-l2 had left its detailed
  route.

The machine has 47 GB, and a detailed route of either grade takes 25 to
35 GB, so the two were staggered. rc-4-l2's ECO stage found a hold miss and
started a detailed route of its own while rc-4's had just begun (5 GB
left). rc-4's make was stopped and started again from its routing stage
once the ECO was done, and rc-4-l2's make was held for 31 min during rc-4's
detailed route so that its sign-off would not meet it. Wall times are
therefore not those of a lone run: 2 h 19 min for rc-4-l2 from the clock
tree, 35.5 GB at the peak in its ECO, and 1 h 20 min for rc-4's second
make, 21 min of it waiting for that ECO, with 25.5 GB at the peak in its
detailed route.

Stage times (s)::

   rc-4:    synth 126, floorplan 13, place_global 470, place_detail 38, place_repair 32,
            cts 28, cts_repair 256, cts_shift 54, route_global 414, route_detail 1881,
            eco 179, finish 15, gds 13
   rc-4-l2: cts 33, cts_repair 351, cts_shift 70, route_global 668, route_detail 2296,
            eco 1864, finish 14, gds 13

rc-4's routed database met both modes in sign-off's view, and its ECO judged
it and routed nothing. rc-4-l2's missed hold at FF on one port input, by
6.59 ps from ``smp_valid`` to ``u_input/sample_valid``, whose global-route
view had read +8.5 ps with the flow's margin. Round 1 inserted 31 hold
buffers and routed the block with no violation, and round 2 judged it
clean::

   func round1_before: setup SS 8.54 ps (0 misses), hold FF -6.59 ps (1 misses), clock-pin slew TT 45.79 ps (0 over)
   func round1_repaired: setup SS 8.54 ps (0 misses), hold FF 8.11 ps (0 misses), clock-pin slew TT 45.79 ps (0 over)
   func round2_before: setup SS 8.53 ps (0 misses), hold FF 8.11 ps (0 misses), clock-pin slew TT 45.79 ps (0 over)
   round1: 1661.89 s, peak 35493940 kB
   round2: 202.30 s, peak 3323308 kB

Sign-off of both runs passed every check but ``rebuilt``, which compared
``xpc``'s views of the 6-thread run and found no committed views of
``xpc_l2``::

   SIGNOFF FAIL xpc (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL xpc_l2 (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

Every own check passed in both: scan shift of the eight chains, four-state
reset, lane-path bound, random-start resets (50 of 50 for ``xpc`` with the
negative runs failing, 60 of 60 for ``xpc_l2``), outline, SLVT share,
control fan-out and floorplan. ``make views`` and ``make GRADE=xpc_l2
views`` then copied the new views, and ``signoff run --only
placement,slack,power,routing,constrained,exceptions,rebuilt --record`` on
each grade renewed its row of ``runs/signoff.csv`` and passed ``rebuilt``
(19 of 19 each). ``make handoff-merge`` passed on the two GDS files (157
shared names, 153 kit cells and 4 SRAM abstracts). Those files make the
release commit ``ee416d4``.

================================  ===================  ===================
Figure (scripts/grade_table.py)   rc-4 (xpc)           rc-4-l2 (xpc_l2)
================================  ===================  ===================
Placed cells                      78,502               101,252
Hold buffers                      1,940 (2.47%)        2,730 (2.70%)
Utilization, routed               57.4%                57.4%
Setup WNS, func, SS               +3.3 ps              +8.5 ps
Hold WNS at FF, both modes        +2.9 ps              +8.1 ps
Clock skew                        63.9 ps              107.3 ps
Clock-pin slew at TT              49.5 ps              45.8 ps
Power at TT (leakage)             79.5 mW (1.50 mW)    86.3 mW (1.55 mW)
IR drop, VDD and VSS              1.56%, 1.66%         1.55%, 1.35%
SLVT share                        14.9%                12.5%
================================  ===================  ===================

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
