ECO stage on the routed database
================================

``make eco`` (``flow/eco.sh``, which runs ``flow/eco.tcl`` with
``flow/eco_report.tcl`` as its judge) runs between detailed routing and
fill. Since release 1.1 it works in rounds, each in a session of its own.
Round 1 repairs the routed database. Round 2 first judges round 1's result
on extracted parasitics, after round 1's router has ended, and repairs and
routes once more only if a miss is left and the repair edits something. A
session after a second round that changed the database judges the result.
Each session's wall time and peak memory go to ``reports/eco_sessions.txt``,
and the hold margin is 8 ps, the error of 7.2 ps measured on rel-1 rounded
up. The description below is of one round.

Each round extracts its input database with the same OpenRCX rules and via
resistances that sign-off uses, and times each mode at SS, TT and FF in a
session of its own, with sign-off's SDCs and derates. With those parasitics it
repairs clock-pin slew, max slew and capacitance, setup and hold (margins of
4 ps, 26% of the limit, 5 ps and 8 ps; the hold margin was 4 ps up to rel-1),
legalizes the new cells with every old cell locked, destroys the wires of
each net whose pins changed and of each kept net whose wire ends on a pin
across a routing-window edge (see "Cause of DRT-1231" below), and routes
again. The round's report (``reports/eco_roundN.rpt``,
gathered into ``reports/eco.rpt``) gives the figures before and after repair
and every change. The detailed router of this OpenROAD has no incremental
mode: it keeps the other nets' wires as a start, but goes over the whole block
in every pass, so a round takes as long and as much memory as the first
detailed route.

Correlation
-----------

On route-2's routed database the stage's own view before repair equalled
sign-off's to the picosecond::

    func before: setup SS 12.87 ps (0 misses), hold FF -8.65 ps (10 misses), clock-pin slew TT 50.02 ps (0 over)
    sign-off:    slack hold/func/FF fail -0.00865 ns (at least 0) ... 10 of 20297 endpoints miss

Failures met on the way
-----------------------

Two trials on route-2's database stopped, and each left a fix in the stage:

* ``repair_design`` on the mix of extracted and global-route parasitics
  stopped with ``RSZ-0074 Failed to build tree from global routes for pin
  g_lane[0].u_lane/u_partial/_10674_/Y``. The stage stopped repairing
  data-net slew, and the one class of slew miss then known (the scan-enable
  tree, a constant in the functional mode) got its margin at placement. Since
  l2-pass-1 the stage repairs max slew and capacitance again, without
  ``repair_design`` (see "Max slew and capacitance" below).
* After the repair (42 cells, 84 nets), ``detailed_route`` stopped at 40% of
  its first pass with ``[ERROR DRT-1231] Pin u_engine/input_i\[0\]$_DFF_P_/SE
  does not have access point``, on a net that the ECO had not touched. The
  stage then destroys that pin's net's wires too and routes again, up to three
  times. This retry is now a fallback behind the fix described under "Cause
  of DRT-1231". If routing still fails, it writes the routed database
  unchanged, prints ``ECO NOT APPLIED`` and says so in ``reports/eco.rpt``, so
  that sign-off judges the layout as routed.

A third trial, the first run of the stage inside the release run, was killed
by the kernel for memory: its detailed route (27 GB) met two other routing
sessions on the machine. The stage's router alone needs as much memory as
the full detailed route, because it works on the whole block.

Release run
-----------

In run rel-1 the stage found, before repair::

    func before: setup SS 14.16 ps (0 misses), hold FF -7.40 ps (5 misses), clock-pin slew TT 54.29 ps (0 over)
    shift before: setup SS 843.03 ps (0 misses), hold FF -7.40 ps (5 misses), clock-pin slew TT 54.29 ps (0 over)
    [INFO RSZ-0046] Found 29 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 26 hold buffers.
    func repaired: setup SS 14.16 ps (0 misses), hold FF 4.09 ps (0 misses)
    ECO: 30 cells added, 0 removed, 0 resized, 0 swapped in flavour, 0 moved, 30 rewired; 60 nets rerouted

Its detailed routing went through the whole block again: the first pass
ended with 133 violations, and each later pass took about 8 minutes on 8
threads. The result and sign-off's view of it are in
``release_run.rst``.

Trials on route-1's database
----------------------------

Before route-2 the stage was tried on a copy of route-1's routed database
(``build/eco``, 4 threads). The stage's view before repair was the same as
sign-off's. Both SPEF files had the same total capacitance on all 86,822
nets, and every slack agreed to the femtosecond except on one port path
(``lpb_valid`` to ``u_loopback.slot[3]``). There the stage read setup at TT
0.9 ps worse than sign-off, because the port budget's reference register is
chosen over three corners in one session and over one corner in sign-off's.

The clock-pin slew miss was on three leaf nets, not one. Each carried an SRAM
or register-file clock pin (25 fF) at the far end of its wire:

========================================  ==========  ====================
Leaf net                                  Sinks       Worst at TT (ps)
========================================  ==========  ====================
``clknet_leaf_160_clk_regs``              17          74.45 (rotator RAM)
``clknet_leaf_150_clk_regs``              17          70.58
``clknet_leaf_86_u_engine/gated_clk``     18          63.78
========================================  ==========  ====================

The stage moved the macro pins of each net onto a ``BUFx12f`` of their own,
in series after the leaf driver. The flops on those leaves were then clocked
earlier, which put 29 endpoints under the hold margin. Repair swapped 12
cells to SLVT for setup and reported 7 hold buffers (RSZ-0032), although the
database held 27 new ``BUFx2`` afterwards. Two runs gave the same result:

::

   ECO: 30 cells added, 0 removed, 0 resized, 12 swapped in flavour, 0 moved, 30 rewired; 57 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.
   fail hold/func/FF: -0.000924 ns (at least 0), u_rotator/ram_address[3]$_DFF_P_/QN
        to u_rotator/u_ram/u_macro/addr_in[3]; 3 of 20317 endpoints miss, by 0.001304 ns in all

=============================  =========  ===========  ==========  ==========
Figure                         Before     Repaired     After       Sign-off
                                          (estimate)               after
=============================  =========  ===========  ==========  ==========
setup WNS SS, func (ps)        -0.54      6.12         7.11        7.82
setup misses SS                2          0            0           0
hold WNS FF, func/shift (ps)   -0.89      4.56         -0.92       -0.92
hold misses FF                 1          0            3           3
hold WNS SS (ps)               4.70       4.70         5.66        5.66
clock-pin slew TT (ps)         74.45      58.75        58.56       58.56
clock pins over 60 ps          17         0            0           0
=============================  =========  ===========  ==========  ==========

Sign-off ran with ``--only timing`` on the result after fill (the GDS in that
folder was route-1's and was not judged). Its 7.82 ps is the port path above.

Setup and clock slew were fixed, but the series buffer clocked the rotator
RAM 28 ps later, and the SRAM needs 50 ps of hold. The repair brought its
address inputs to +4.6 ps on global-route parasitics, and they came out at
-0.9 ps once extracted. Feeding the macro's buffer from the leaf driver's
input net instead keeps the macro at its depth in the tree and removes that
hazard. It was tried once and got through repair (13 hold buffers, 69 nets),
but its detailed route was killed for memory, so it is not in the stage.
Since then ``flow/cts.tcl`` gives the SRAM clocks leaves of their own, and
route-2 and rel-1 had no slew miss for the stage to mend.

A full stage took 57 min on 4 threads, with a peak of 29.4 GB: 4 min to
extract and read sign-off's view, 1 min of edits and repair, 48 min of
detailed routing and 4 min to judge the result. The router went over the
whole block again. Of the 86,795 nets that the ECO did not touch, 2,726 came
out with a different total capacitance, 836 of them by more than 1%, mostly
through coupling to the rerouted nets.

Not checked here: the ECO session keeps the router's 27 GB while the result
is judged, so one of these runs was killed at that point. Judging the result
in a session of its own after the ECO session ends would avoid that.

Run val-1
---------

Run val-1 (commit ``ddd3b87``, resumed from rel-1's clock tree) tried the
rounds first. Its routed database had one hold miss at FF (-2.13 ps on the
port path to ``u_input/sample_valid``). Round 1 had read sign-off's view after
138 s, and its edits, every endpoint under the 8 ps margin, were globally
routed after 212 s::

   func round1_before: setup SS 10.33 ps (0 misses), hold FF -2.13 ps (1 misses), clock-pin slew TT 54.91 ps (0 over)
   [INFO RSZ-0032] Inserted 77 hold buffers.
   func round1_repaired: setup SS 10.33 ps (0 misses), hold FF 8.01 ps (0 misses), clock-pin slew TT 54.91 ps (0 over)
   ECO: 77 cells added, 0 removed, 0 resized, 0 swapped in flavour, 0 moved, 77 rewired; 154 nets rerouted

Its detailed route took 28.4 GB at the peak. After 22 minutes and two
passes (166, then 98 violations) it stopped with ``DRT-1231`` on
``u_engine/u_multiply1/_10814_/B``, a pin that the ECO had not touched, and
the stage began a second attempt with that net's wires removed as well. We
stopped the run there, so the retry, round 2 and the final judgement were
not seen in val-1. The miss itself led to the port-path margin
(``hold_correlation.rst``), so that the routed database should need no ECO.

Run val-2 (commit ``7d35c0d``) met the same end. Its routed database had one
miss (-3.10 ps on ``u_input/forward_data[8]`` SI), round 1 added 69 hold
buffers and rerouted 138 nets, and after two passes (159, then 111
violations, 9 minutes each, 28.3 GB at the peak) the router stopped with
``DRT-1231`` on ``u_engine/u_multiply0/_07088_/A``, again a pin that the ECO
had not touched. We stopped val-2 during the retry, to keep the machine free
for the release run's own detailed route, so the retry has still not been
seen to finish. Both stops came after the second pass on a pin of the
engine's multipliers. The size of the edit turned out not to matter: the
cause lay in wires that the ECO kept, as described below.

Cause of DRT-1231
-----------------

The detailed router works the block in windows of 7 by 7 global-routing
cells (0.57 um each), and its first three passes shift that grid of windows
by 0, -2 and -5 cells. Where the first detailed route reached a pin from a
neighbouring window, it stitched the wire at the window edge, so the kept
wire ends on the pin's metal just across that edge from every one of the
pin's access points. When the ECO's router reroutes such a net in that
window, it finds the pin there but none of its access points, and stops. All three stops show this pattern:

=======  ==================================  ====  =======  ============  =================
Run      Pin                                 Pass  Edge x   Access point  Kept M2 wire on
                                                   (um)     x (um)        the pin, x (um)
=======  ==================================  ====  =======  ============  =================
route-2  ``u_engine/input_i[0]$_DFF_P_/SE``  0     67.830   67.833 (M1)   67.473 to 67.839
val-1    ``u_engine/u_multiply1/_10814_/B``  2     104.880  104.409 (M1)  104.880 to 105.606
val-2    ``u_engine/u_multiply0/_07088_/A``  2     33.060   32.661 (M2)   33.060 to 33.282
=======  ==================================  ====  =======  ============  =================

Each edge is a window edge of the failing pass: 119, 184 and 58 cells from
the origin, a multiple of 7 for pass 0 and 2 more than one for pass 2. On
val-2's database, for example, pin A of the XNOR2 carries an M2 bar from
32.629 to 33.089 um, and its net's wire comes in from the right and stops on
the edge, with a patch across it::

   pin u_engine/u_multiply0/_07088_/A: preferred access point M2 (32.661, 39.609)
   u_engine/u_multiply0/_01168_:  M2 (33.060 39.600)-(33.282 39.618)
                                  M2 (33.057 39.600)-(33.069 39.618)

The other suspects were checked and ruled out. No new cell lies within 1 um of
val-2's pin, where the nearest cells are all original ones. Pin access after
the database is read again found access points for every pin
(``#stdCellPinNoAp = 0``), and ``pin_access`` on the routed and on the edited
database gave the failing pins the same preferred access point as the one
stored in the database, and left no original pin without one. The only pins
without one were the 138 pins of the new buffers. None of the three nets was
among those that the ECO had edited.

The round now looks for this pattern before detailed routing and removes the
wires of every kept net that has it, so that the router reaches those pins
from their guides, as the first detailed route did. A net counts when its wire
comes in over the edge of a pin's metal, stops within one track of a global-
routing cell edge, and that edge lies between the wire and every preferred
access point of the pin. Every cell edge counts, not only those of the first
three passes. The check takes about 30 s and lists 637 to 661 nets (under 1%
of the 78,700 routed nets) on each of the three databases, and each list holds
all three failing pins. It uses the preferred access point only, because the
pin's other access points cannot be read from Tcl, so it errs towards more
nets. The retry on ``DRT-1231`` stays as a fallback.

This OpenROAD's ``detailed_route`` cannot route only what changed. It has no
incremental option. ``-single_step_dr`` with ``drt::detailed_route_step_drt``
lets a script set each pass's window size, offset and rip-up mode, but each
pass still covers every window of the block. In the trial below, the first
two passes took 9.3 and 9.9 min, about as long as in val-2's stopped round.

Trial on val-2's routed database
--------------------------------

The stage as changed here (commit ``253dd9d`` with the check above) ran on 6
threads on val-2's routed database (``5_2_route.odb``, built at commit
``7d35c0d``), which misses hold at FF by 3.10 ps at
``u_input/forward_data[8]$_DFFE_PP_/SI``. Round 1 made the same edit as
before and routed in one attempt::

   [INFO RSZ-0032] Inserted 69 hold buffers.
   ECO: 69 cells added, 0 removed, 0 resized, 0 swapped in flavour, 0 moved, 69 rewired; 138 nets rerouted
   ECO: 657 kept nets rerouted, their wires ending on a pin across a window edge
   [INFO DRT-0199]   Number of violations = 1131.
   [INFO DRT-0199]   Number of violations = 187.
   [INFO DRT-0199]   Number of violations = 137.
   [INFO DRT-0199]   Number of violations = 0.
   detailed routing attempts: 1

The rerouted nets raised the first pass's violations from 159 to 1,131, and
the route still ended clean after four passes (9.3, 9.9, 0.8 and 0.6 min,
20.6 min with pin access). Round 2 judged
the result on extracted parasitics and found nothing to fix, so the stage
wrote it as ``5_3_eco.odb``. The stage runs its final judge only after a
second repair, so that session was run on its own on ``5_3_eco.odb``.

=================  =========  ===========  ========================================
Session            Wall time  Peak memory  Result
=================  =========  ===========  ========================================
round 1            1675 s     28.4 GB      applied, 0 routing violations
round 2            178 s      2.7 GB       clean, nothing to fix
judge (run alone)  163 s      2.7 GB       clean, 0 misses in either mode
=================  =========  ===========  ========================================

==========================  ==========  ===========  ==========
Figure (func)               Before      Repaired     After
                                        (estimate)
==========================  ==========  ===========  ==========
setup WNS SS (ps)           12.06       12.06        12.03
setup WNS TT (ps)           130.42      130.42       128.80
hold WNS FF (ps)            -3.10       8.13         7.96
hold misses FF              1           0            0
hold WNS TT (ps)            8.49        15.21        15.21
hold WNS SS (ps)            17.86       19.99        19.73
clock-pin slew TT (ps)      49.83       49.83        49.80
==========================  ==========  ===========  ==========

"Before" and "After" are extracted, from ``5_2_route.odb`` and from round 1's
result. The shift mode showed the same hold figures. The extracted hold came
out 0.17 ps under the estimate, well inside the 8 ps margin.

Not seen in this trial: the ``DRT-1231`` fallback, and a second repair in
round 2 with its own route. Sign-off was not run on the result.

In the flow: run val-4
----------------------

Run val-4 (commit ``c1955a4``) met hold at FF on its routed database but
missed setup at SS on six partial-product endpoints of the LMS unit and the
lane, by up to 10.3 ps. The corrected M2 and M3 estimate made global route's
setup view about 17 ps optimistic, where the platform's values had been
11 ps pessimistic (``hold_correlation.rst``). Round 1 repaired them with one
upsize, six swaps to SLVT and 21 hold buffers (hold at FF was 4.88 ps, under
the stage's 8 ps margin), rerouted 45 changed nets and 645 kept nets at
window edges, and routed in one attempt with 0 violations. Round 2 judged the
result clean, so no final judge session ran::

   func round1_before: setup SS -10.30 ps (6 misses), hold FF 4.88 ps (0 misses), clock-pin slew TT 47.85 ps (0 over)
   func round2_before: setup SS 6.53 ps (0 misses), hold FF 7.98 ps (0 misses), clock-pin slew TT 47.86 ps (0 over)
   shift round2_before: setup SS 842.95 ps (0 misses), hold FF 7.05 ps (0 misses), clock-pin slew TT 47.86 ps (0 over)
   round1: 1628.29 s, peak 29322368 kB
   round2: 223.83 s, peak 2718840 kB

Sign-off of val-4 then passed setup and hold in both modes at every corner
(setup +6.5 ps at SS, hold +8.0 ps in func and +5.8 ps in shift at FF).

Max slew and capacitance
------------------------

Run l2-pass-1 ended with two max-slew misses at SS in both modes, 330.9 ps
and 323.8 ps against 320 ps, on one net. ``u_pass_control/_0377_`` runs from
``u_pass_control/_1259_``, an ``AO21x1`` at (265.0, 59.0) um, to a single
load, the placement buffer ``u_pass_control/place4461`` (``BUFx3``) at
(170.4, 65.2) um, which drives the signal another 58 um west to
``u_pass_control/_1261_``. The net is 100.8 um by half-perimeter, 124.3 um in
global route (95.2 um on M6, 29.1 um on M5) and about 122 um once routed, on
the same two layers. Every view before extraction read it under its target:

=======================================  =========  ===========  =========
View at SS                               Wire (fF)  Driver (ps)  Load (ps)
=======================================  =========  ===========  =========
placement estimate, ``3_place_repair``   17.47      230.4        243.8
global route, ``5_1_grt``                21.54      279.7        284.4
global route, platform's M2 and M3       21.58      280.2        284.9
extracted, ``5_2_route``                 24.78      323.8        330.9
=======================================  =========  ===========  =========

Placement's ``repair_design`` repairs to 256 ps (a 20% margin) and saw
244 ps, and global route's repairs to 320 ps and saw 284 ps, so neither
touched the net. Extraction finds 0.203 fF per micron on this wire, against
0.172 and 0.176 fF in the platform's M5 and M6 values, and the x1 driver turns
that 15% of extra load almost fully into slew. The correction of M2 and M3 at
global route plays no part here, because the net has no wire on those layers,
and no clone is involved. The placement buffer sits 95 um from the driver and
58 um from its own load, so the weaker of the two cells drives the longer
wire.

Over all 95 pins within 20% of the limit in either view (13 nets), the
extracted slew was a median 1.14 and at most 1.35 times the slew at global
route. With the platform's M2 and M3 values it was a median 1.00 and at most
1.17 times. For most near-limit nets, such as the held copies of the
coefficient banks and the enables of the pass control, it is the M2 and M3
correction that reads low, and for this net it is the upper layers. A margin
of 26% on global route's ``repair_design`` (1 - 1/1.35) covers all of them.
On l2-pass-1's ``5_1_grt.odb`` it found 13 slew violations, resized 5 cells
and added 16 buffers in 8 nets, and brought this net to 155 ps. The routing
stage does not have that margin yet.

The ECO stage now repairs max slew and capacitance wherever sign-off's view
misses them. Each such net first gets a stronger driver of the same function
and threshold flavour, weakest first, until every pin of the net is under the
limit less 26%. We use the same share as at global route, since a rerouted or
new wire is just as unknown to the stage until it is extracted. A resized
driver keeps its net's extracted wire in the stage's view, so the new size
is timed on the old wire exactly. A net that no driver size brings under the
target is cut by a buffer halfway between the driver and the centroid of its
loads (beside a macro, if that point falls on one), and the buffer and then
the driver are sized up as far as needed. Note that connecting or
disconnecting a pin drops the extracted parasitics of its net, and that the
stage's incremental global route gives no parasitics to nets made through
the database. Both pieces of a cut net therefore get a pi model and Elmore
delays, built from the old net's extracted capacitance per micron of
Manhattan distance, its detour and the platform's wire resistance. Every
edited net is timed again after the timing repair, and the round's report
lists the edits, the edited nets after repair and any net still over the
target. ``repair_design`` is still not used, because of the RSZ-0074 stop
described above.

When a round routes
-------------------

A round counts the setup, hold, clock-pin slew, max slew and max capacitance
misses of sign-off's view of its input, in either mode. It ends with one of
these outcomes:

===============  ============================================================
Status           Round
===============  ============================================================
``clean``        no miss: the input is written unchanged, nothing is routed
``unrepaired``   misses, but no edit: the input is copied, nothing is routed
``applied``      edits: routed, or written without routing if they are only
                 threshold swaps, which keep every pin shape
``not_applied``  the detailed route failed: the input is copied
===============  ============================================================

Timing repair runs only when sign-off saw a setup or hold miss or the round
edited a clock or data net, so that the hold margin alone never starts a
route. Round 2 still runs only after a round 1 that changed the database, and
the judge session only after a round 2 that did. ``reports/eco.rpt`` begins
with a line from each session on what it judged and what came of it, and
ends that head with what is left in sign-off's view of ``5_3_eco.odb``. The
same misses, or ``clean``, go to ``reports/eco.status``.

Trials of the repair and the decision
-------------------------------------

The detailed route of the full-rate grade takes about 36 GB, so the new code
was tried on copies of l2-pass-1's databases with a copy of the stage script
that writes the round's report and stops where the router would start. Each
session ran on 2 threads, with the shift-mode judge on a third. The peak is
that of the largest process, and the shift-mode judge (about 3.4 GB) runs
beside the main session for a minute or two.

============================================  ========  =========  ============================================
Trial                                         Time      Peak (GB)  Outcome
============================================  ========  =========  ============================================
round 1 on ``5_2_route.odb``                  4 m 55 s  5.0        ``_1259_`` to ``AO21x2``, 330.9 to 182.9 ps;
                                                                   setup repair and 58 hold buffers as before;
                                                                   830 nets to reroute
round 2 on ``5_3_eco.odb``                    4 m 36 s  5.0        judged 2 max-slew misses a mode, setup and
                                                                   hold met; same upsize, then 4 hold buffers
                                                                   (7.73 to 8.00 ps at FF); 673 nets to reroute
round 2, driver sizes withheld                4 m 35 s  5.0        ``BUFx2`` at (207.9, 62.3) um: 70.6 ps on the
                                                                   old net, 190.9 ps on the driver's new net
round 2, repair made to find nothing          3 m 44 s  4.7        no edit, no timing repair, not routed, output
                                                                   identical to input (``unrepaired``)
round 2, margin set to 99%                    4 m 40 s  5.0        ``BUFx24`` and ``AO21x2``, both nets listed
                                                                   over the target
round 2, ``_1259_`` swapped to ``AO21x2``     3 m 19 s  3.4        no miss in either mode, not routed
in ``5_3_eco.odb`` with its wires kept                             (``clean``)
judge session on ``5_3_eco.odb``              3 m 10 s  3.4        ``func 2 max slew; shift 2 max slew``
============================================  ========  =========  ============================================

Round 1's view after repair, from its report::

   figure                         func pre   func est  shift pre
   setup WNS SS (ps)                -19.55       5.48     826.34
   hold WNS FF (ps)                   1.94       8.11       1.94
   max slew misses                       2          0          2
   electrical edits: 1
     u_pass_control/_0377_: u_pass_control/_1259_ AO21x1_ASAP7_75t_L to AO21x2_ASAP7_75t_L;
     slew 330.9 ps of 320 at u_pass_control/place4461/A, now slew 182.9 ps of 320 at u_pass_control/place4461/A

Extracted with the ``AO21x2`` in place and the old wire kept, the net read
182.9 ps at the buffer's input, as the stage had estimated. The cut net's
model gave 14.5 and 9.5 fF for the two pieces, against 24.8 fF extracted for
the whole. With the new code the stage takes ``5_3_eco.odb`` to another
detailed route, because its slew misses are now repairable. In l2-pass-1's
sequence round 1 would repair them together with the setup misses, and round
2 would then stop without a route if the new route comes out as estimated.

The full stage with its detailed route has not run with this code, and
sign-off has not judged any result of it. The buffer's wire model has not been
compared with extraction, a round that ends with threshold swaps alone has not
been seen, and the rerouted ``AO21x2`` net has not been extracted. In round 1
of l2-pass-1, the nets that were rerouted with their pins kept changed by
under 1% of their extracted capacitance wherever it exceeded 5 fF (6 nets).

Two weaknesses of the stage's estimate showed up on the way and are not
fixed. A net whose pins are changed through the database loses its extracted
parasitics, and a net that ``repair_timing`` edits but the incremental global
route does not reach reads no wire at all. For example the driver net of a
hold buffer, ``u_banks/_00334_``, read 0 fF of wire after the hold repair.
The ``est`` column is therefore optimistic on such nets, and the leaf net of
a clock-pin buffer is likely read the same way.

Partial global route in repair_timing (rel-5-l2)
------------------------------------------------

Round 1 on rel-5-l2's routed database (commit ``38ebfba``) found five setup
misses at SS (-7.18 ps, on lane 1's partial products) and six clock pins over
the stage's 55 ps target, and stopped in the setup repair::

   func round1_before: setup SS -7.18 ps (5 misses), hold FF 2.96 ps (0 misses), clock-pin slew TT 59.08 ps (6 over)
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_lms/place7301/Y' and net 'u_lms/net7301' at grid (240825, 37335): found route to 1 pins, expected 14
   Error: eco.tcl, 635 RSZ-0074

This is the error that made the stage give up ``repair_design`` (above), now
in ``repair_timing``. The net is a placement buffer's output in the LMS with
14 loads, and its global route as loaded with the routed database reached
one of them. A full ``global_route`` ahead of the incremental session
(``9ea9014``) left the same net with the same partial route and the same
error, so the loaded guides are not the cause. What leaves that net's route
partial was not found.

Since ``f6e3035`` a ``repair_timing`` call that stops with RSZ-0074 runs
again with the edited nets timed on placement estimates, and the stage says
so. The next round judges the result on extracted parasitics as before. A
database that never meets the error is repaired as at ``38ebfba``, and the
full global route was taken out again. On rel-5-l2::

   ECO: repair_timing -setup -setup_margin 5 -repair_tns 100 stopped with RSZ-0074; edited nets are timed on placement estimates from here on
   [INFO RSZ-0032] Inserted 22 hold buffers.
   func round1_repaired: setup SS 5.11 ps (0 misses), hold FF 8.18 ps (0 misses), clock-pin slew TT 55.01 ps (1 over)
   ECO: 22 cells added, 0 removed, 5 resized, 2 swapped in flavour, 4 moved, 22 rewired; 53 nets rerouted

Round 1 routed with 0 violations (39 min, 37.1 GB at the peak), and round
2 judged the result clean on extracted parasitics::

   func round2_before: setup SS 4.49 ps (0 misses), hold FF 7.23 ps (0 misses), clock-pin slew TT 51.18 ps (0 over)
   shift round2_before: setup SS 846.16 ps (0 misses), hold FF 7.23 ps (0 misses), clock-pin slew TT 51.18 ps (0 over)

The placement estimate of the edited nets was close on this database: 5.11
ps estimated against 4.49 ps extracted for setup. It has not been compared
with extraction on another database, and the cause of the partial route is
still open.
