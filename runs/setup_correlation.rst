Setup at SS: the flow's view at global route against sign-off's
===============================================================

The flow repairs setup at global route, on parasitics that it estimates from
the global routes, and sign-off later judges the extracted layout. Since M2
and M3 were corrected for hold (see "Hold at FF: the flow's view against
sign-off's"), the estimate has read setup too well. Release 1.2's run rel-3
left global route at +6.7 ps (with the 5 ps flow margin of that time), and its
routed database then missed at SS on six endpoints::

   after repair
   slow corner: setup WNS 6.7 ps, TNS 0.0 ps; hold WNS 15.8 ps, TNS 0.0 ps
   func round1_before: setup SS -10.30 ps (6 misses), hold FF 4.88 ps (0 misses), clock-pin slew TT 47.85 ps (0 over)

The ECO stage repaired them, but its detailed route covers the whole block
(29.5 GB at the peak). We measured the error on rel-3 and changed the
estimate and the flow's setup margin.

Measurement
-----------

``scripts/setup_correlation.sh`` times setup at SS in the functional mode in
three views of one run, with ``scripts/report_hold_correlation.tcl`` set to
``CHECK=setup``:

* sign-off's view of the routed database before the ECO (``5_2_route.odb``),
  extracted with sign-off's rules and via resistances as the ECO stage does
  it (``flow/eco_report.tcl``), on sign-off's SS libraries,
* the flow's libraries on the same parasitics,
* the flow's view at global route (``5_1_grt.odb`` routed again globally and
  estimated as ``flow/route_global.tcl`` does).

The 300 worst endpoints of sign-off's view and of the global-route view are
timed in all three (342 endpoints together, 340 with the estimate as
corrected below). For each endpoint the script keeps the clock arrivals, the
data-path delay and every stage of the path (cell delay, load, wire delay,
slew), and for every net on those paths its wire capacitance, routed length
by layer and via count. The endpoints are in
``setup_endpoints_rel-3.csv`` and, with the resistance as rel-3 had it,
``setup_endpoints_rel-3-scaled.csv``.

The libraries are not a cause. On the same parasitics, sign-off's and the
flow's views differ by 1.79 ps at most. A new global route is not exactly the
stage's own, which routes the repaired nets incrementally and after pin access.
We recovered the stage's view by running rel-3's routing stage again from its
``4_cts.odb``, which reproduced its log to the picosecond (34 endpoints
repaired, +6.66 ps, 384 hold buffers inserted). Its slacks agree with the new global
route's with a median difference of 0.0 ps, and its error against extraction
over the register endpoints is -46.2, -34.4 and -17.8 ps (1st percentile, 5th
percentile, median), against -46.2, -34.4 and -15.6 ps for the new route.

Where the error comes from
--------------------------

Slack error from global route to extraction at SS, rel-3, as rel-3 estimated
(``scaled``): 1st and 5th percentile, median, and the medians of its parts.
The clock part is the change of capture less launch arrival; the data part is
split into cell and wire delay on the endpoints whose worst path is the same
in both views (235 of 342):

=========================  =====  =====================  =====  =====  ====  =====
Endpoints (rel-3, scaled)  Count  p1 / p5 / median       Clock  Data   Cell  Wire
=========================  =====  =====================  =====  =====  ====  =====
all                        342    -45.7 / -33.9 / -13.1  -0.0   -12.2  -2.9  -8.1
gate to gate, same tree    201    -45.7 / -41.3 / -16.6  +2.2   -17.9  -6.6  -10.7
free to gate tree          68     -31.5 / -28.4 / -11.1  -3.7   -8.1   +1.9  -3.0
port inputs                72     -4.2 / +7.7 / +18.8    -31.8  +47.4  +3.1  -8.5
=========================  =====  =====================  =====  =====  ====  =====

The clocks are not the cause, since launch and capture move together within
a few picoseconds. Port paths read pessimistic at global route, because their
budgets count from the trees' mean arrival. The error is in the data paths,
and two thirds of it is wire delay. By the net that each stage drives, on the
matching paths (lengths and via count from the detailed routes):

=====================================  ====  ======  ==========  =========  =========  ==========
Nets (rel-3, scaled)                   Nets  Stages  Wire delay  Wire cap.  Load       Global M2,
                                                     ext./est.   est./ext.  ext./est.  M3 length
=====================================  ====  ======  ==========  =========  =========  ==========
20 um or more, M2/M3, 10 pins or more  69    263     1.60        0.77       1.08       1.77, 1.26
20 um or more, M2/M3, under 10 pins    43    157     1.65        0.77       1.14       0.89, 1.01
20 um or more, mostly M4/M5            30    192     1.13        1.02       0.96       2.33, 1.33
20 um or more, mostly M6/M7            41    120     0.93        1.12       0.87       2.62, 1.39
under 20 um                            1789  2807    1.40        0.95       1.02       1.69, 1.44
=====================================  ====  ======  ==========  =========  =========  ==========

The long nets on M2 and M3 carry the error. They are the fan-out trees that
repair builds at placement (a buffer driving 25 to 31 sinks) and point-to-point
nets of the partial-product multipliers in the lanes, the LMS and the rotator.
Their global routes are not much longer than their detailed ones (0.89 and
1.01 times on the nets with fewer than 10 pins), yet the correction took 35%
and 29% off their resistance and capacitance per micron, so their wire
capacitance read 0.77 of extracted and their wire delay 1.6 times too short.
The slew at their loads read 8 to 11 ps too fast, which shows up as cell
delay in the next stage. For example, on the path to
``g_lane[0].u_lane/u_partial/im_im[0][18]`` (-8.9 ps extracted, +37.7 ps at
global route), ``place4166`` drives 30 sinks over 32, 60 and 15 um of M2, M3
and M4 (56, 68 and 2 um in the global route) with 166 cuts (69). Its wire
capacitance reads 12.7 fF against 18.6 fF extracted, and the wire delay to
``_11609_/B`` 25.0 ps against 45.8 ps.

The other suspects do not account for it. Nets mostly on M4 and M5 are within
4% in capacitance and 13% in wire delay, and nets on M6 and M7 read
pessimistic (1.12 times the extracted capacitance, 6 ps more cell delay a
stage). The global routes count about half the cuts that the detailed routes
have, at 17.2 ohm a cut on V1 to V3, which is part of what remains on M2 and M3
but was not separated.

Correction in the flow
----------------------

``flow/global_route_rc.tcl`` keeps the length correction on M2 and M3 for
capacitance only, and gives their resistance the platform's value. The extra
global length is one stub of about 0.7 um at each pin. Every stub adds
capacitance to the net, but a path from the driver to one sink crosses only
two of them, so the path resistance is nearly unchanged. With that, on the same
rel-3 databases, the extracted wire delay on the long M2 and M3 nets is 1.19
and 1.22 times the estimate instead of 1.60 and 1.65, and the median wire part
of the error falls from -8.1 to -2.1 ps.

Capacitance cannot be set right for both kinds of net with one value a layer.
The short nets and the clock leaves, which hold depends on, are 1.4 to 1.7
times too long on M2 and M3 in the global route, while the long signal nets
are not. What remains
is covered by a flow-only setup margin at global route (``repair_timing
-setup_margin`` in ``flow/route_global.tcl``), which sign-off never reads.
Error with the platform's resistance (``setup_endpoints_rel-3.csv``):

=================================  =====  =====================  =====================
Register endpoints (rel-3)         Count  Scaled p1 / p5 / med.  Platform R p1/p5/med.
=================================  =====  =====================  =====================
all                                270    -46.2 / -34.4 / -15.6  -41.1 / -28.4 / -11.8
within 30 ps of a miss, extracted  63     -45.7 / -34.4 / -19.9  -30.4 / -27.8 / -13.9
gate to gate, same tree            201    -45.7 / -41.3 / -16.6  -41.1 / -28.9 / -11.6
=================================  =====  =====================  =====================

The margin goes from 5 to 35 ps, which is the 1st percentile of the
endpoints near a miss (-30.4 ps) plus the 5 ps that the ECO stage repairs to,
so that the routed database should need no setup ECO. The register endpoints that lost
more than 30.4 ps (down to 42.3 ps) had 37.9 ps or more of slack at sign-off.

The resistance also changes the hold estimate. We timed rel-2's 546 hold
endpoints at FF (those of ``hold_endpoints_rel-2.csv``, whose figures keep the
scaled resistance) again at global route. The 1st percentile of each class
moved by 0.9 ps at most (gate to free tree from -9.5 to -9.3 ps, gate to gate
in one tree from -8.6 to -9.0 ps, macro and other pins from -5.8 to -6.7 ps,
port inputs from -14.1 to -14.8 ps). The hold margins of
``flow/hold_margins.tcl`` (10 ps, and 16 ps from ports) still cover them and
stay as they are.

Trial
-----

We ran the routing stage again from rel-3's ``4_cts.odb`` with each version
of the flow, four threads each, up to ``5_1_grt.odb`` and no further. The
sign-off slack is predicted from the stage's own view by adding, endpoint by
endpoint, the error that rel-3 measured with the same estimate. On rel-3's
own stage this predicted -8.0 ps on the same six endpoints that missed, where
extraction found -10.3 ps, so the prediction reads about 2 ps optimistic.

=======================================  ==================  =============  =============
Routing stage from rel-3's 4_cts.odb     rel-3's flow        Platform R,    Platform R,
                                         (margin 5)          margin 30      margin 35
=======================================  ==================  =============  =============
setup at SS, stage's view, after repair  +6.7 ps             +30.0 ps       +35.9 ps
endpoints repaired for setup             34                  80             94
cells resized (of them Vt swaps)         12 (10)             64 (50)        58 (38)
predicted sign-off setup at SS           -8.0 ps (6 misses)  +2.3 ps        +9.1 ps
hold at FF, stage's view, after repair   +9.9 ps             +10.0 ps       +10.0 ps
hold buffers in the database             1,934 (2.46%)       1,940 (2.47%)  1,940 (2.47%)
hold buffers inserted by this stage      384                 544            544
global-route overflow                    0                   0              0
wall time, four threads                  590 s               661 s          586 s
peak memory                              2.6 GB              2.6 GB         2.6 GB
=======================================  ==================  =============  =============

The share of hold buffers is of the placed cells after the stage (78,482 and
78,488). The flow now uses the last column. Its worst endpoint is predicted
at +9.1 ps (about +7 ps with the prediction's own error), on
``g_lane[0].u_lane/u_partial/im_im[0][18]``, and no endpoint is predicted to
miss. Setup repair grew by 60 endpoints and 46 resized cells, with no change in
cell area at the reported precision (+0.0%). The estimate with the platform's
resistance reads hold up to 2.8 ps worse before repair (-8.58 ps against
-5.81 ps), and the stage's log reports 160 more hold buffers inserted, but the
database holds only 6 more than before. The difference between the log and the
database was already seen on val-4 and is still not traced. The incremental
route after repair wrote no congestion report, and neither did the first route,
which had no overflow.

What was not checked
--------------------

The trial was not routed in detail or extracted, so its sign-off setup is
only a prediction from rel-3's errors, which change where repair resized a
path. Only the functional mode at SS was measured. The shift mode (842.95 ps
of setup slack on rel-3) and the TT and FF corners were not. The hold effect
of the resistance was measured on rel-2's estimate and hold endpoints only,
not on an extracted layout of the new flow. The cut count of the global
routes was not separated from the wire as a cause. The two-lane block, with
more near-critical paths, may need more repair for the same margin than the
trial shows.

The full-rate grade
-------------------

The grade's first full pass l2-pass-1 ran the routing stage of commit
``80ba8cd``, whose estimate and margin are the ones above (M2 and M3 with
the platform's resistance and the scaled capacitance, 35 ps). Global route
ended at +13.7 ps after its last incremental route, on a path from the
loopback inputs, and sign-off's view of the routed database missed on four
endpoints::

   after repair
   slow corner: setup WNS 13.7 ps, TNS 0.0 ps; hold WNS 10.0 ps, TNS 0.0 ps
   func round1_before: setup SS -19.55 ps (4 misses), hold FF 1.94 ps (0 misses), clock-pin slew TT 59.72 ps (0 over)

We measured the error with ``scripts/setup_correlation.sh`` as for rel-3,
from copies of the run's ``4_cts.odb``, ``5_1_grt.odb`` and
``5_2_route.odb``. The extraction is the ECO stage's own (the SPEF differs
only in its date), and the libraries again are not a cause (0.10 ps at
most). On this run a new global route of ``5_1_grt.odb`` is not the stage's
view. It reads 10.1 ps worse at the median than the stage did, up to 37.7 ps
worse on lane 1 and the rotator, and 21.6 ps worse at the median on the
loopback inputs, while lane 0 and the LMS agree within half a picosecond at
the median. The stage keeps the first routes of every net that repair left
alone, and at the east end a new route of the finished database puts some
long nets on other layers (lane 1's ``place7017`` on M4 and M5, where the
stage and the detailed router used M6). The script therefore also times the
stage's own view when run with ``STAGE=yes``. It runs the stage again from
``4_cts.odb`` and fails unless the run ends with the slacks of the stage's
log. For l2-pass-1 it did, with the same 297 endpoints repaired, 330 cells
resized and 664 hold buffers. The errors below are against that view. The
endpoints are in ``setup_endpoints_l2-pass-1.csv``.

The four misses
~~~~~~~~~~~~~~~

All four are products of lane 0's partial-product array, the lane that sits
beside its coefficient bank, and all four start at one register of its
vector input, ``g_lane[0].u_lane/g_vector[0].part[2]$_DFF_P_``. The stage's
view had them at +36 to +66 ps (slack at SS in ps):

===============================================  =========  ============  ===============
Endpoint (under ``g_lane[0].u_lane/u_partial``)  Extracted  Stage's view  Stage's routes,
                                                                          platform M2/M3
===============================================  =========  ============  ===============
``im_re[2][17]``                                 -19.55     +35.84 (*)    -13.79
``im_im[0][18]``                                 -15.38     +51.00        -12.07
``im_re[2][16]``                                 -5.94      +47.56 (*)    +0.83
``im_im[0][17]``                                 -0.67      +65.95        +4.04
===============================================  =========  ============  ===============

(*) The stage's worst path to these two starts at ``part[3]`` and runs
through ``place7331`` and ``place7330``. The path that missed read better.

The clocks are not the cause. Launch and capture arrive about 20 ps earlier
once extracted, and the difference moves by +2.1 ps. The data path of
``im_im[0][18]`` reads 67.0 ps slower extracted, and 59.7 ps of that is in
three stages:

========================  ==================  ==========  ===========  =========  ===========
Stage (driver, sinks)     M2/M3/M4 (um)       Wire cap.   Wire delay   Slew at    Cell delay
                                              (fF)        (ps)         load (ps)  (ps)
========================  ==================  ==========  ===========  =========  ===========
``place7328`` BUFx6f, 14  34/15/32, 18/12/41  11.1, 13.1  18.4, 21.4   72, 81     29.8, 29.2
``place5339`` BUFx5, 28   48/72/39, 36/61/42  18.7, 25.8  43.7, 63.3   147, 202   48.6, 49.9
``_10265_`` NAND2x1, 2    32/13/0, 30/13/0    5.1, 8.4    6.1, 9.6     118, 175   86.9, 119.8
the other 17 stages                                       +0.0 in all             +7.3 in all
========================  ==================  ==========  ===========  =========  ===========

Each pair is the stage's view, then the extracted one, and the lengths are
the global route's, then the detailed route's. ``place5339`` is a fan-out
buffer from placement at x = 197 um, and its 28 sinks lie in two groups, one
beside it and one 40 um east, where ``_10265_`` is. None of the three nets
detoured, since the detailed routes are no longer than the global ones. The
length correction still cut their capacitance per micron to 0.65 and 0.71 of
the platform's on M2 and M3, so the wire read 27% light, the slew at the
NAND2x1 55 ps fast, and the NAND2x1, which drives 43 um of M2 and M3 itself,
33 ps fast. This is the mechanism that rel-3 showed on ``place4166``, here
on a weaker gate. Timed on the stage's own routes with the platform's M2 and
M3 values, the three nets read 13.6, 24.4 and 7.6 fF, and the path -12.07
ps, 3.3 ps from extraction. What remains is wire resistance. Extraction
gives ``place5339``'s wire 6.6 kOhm (without its 192 cuts), 1.38 times what
the platform's per-micron values give for its detailed lengths. The cuts are
a small part: the seven on the way to ``_10265_`` add 120 of its 3,030 Ohm.
The ECO's first round upsized ``_10265_`` to NAND2x2, which closed all four.

How the error compares with xpc
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Register endpoints, extracted less the stage's view (p1 / p5 / median, ps).
For rel-3, whose stage agreed with a new route, the new route stands in. The
right-hand column times the same routes with the platform's M2 and M3:

=================================  =====  =====================  ===================
Register endpoints                 Count  As the stage timed     Platform M2/M3
=================================  =====  =====================  ===================
rel-3, all                         264    -41.1 / -28.4 / -11.8  -2.9 / +7.7 / +20.6
rel-3, within 30 ps of a miss      63     -30.4 / -27.8 / -13.9  +5.7 / +8.8 / +17.1
l2-pass-1, all                     250    -65.8 / -39.9 / -24.5  -7.4 / -5.8 / +12.1
l2-pass-1, within 30 ps of a miss  170    -66.4 / -43.9 / -26.2  -9.2 / -5.8 / +10.0
of them through ``place5339``      8      -66.6 / -66.6 / -60.3  -9.2 / -9.2 / -5.8
of them the others                 162    -39.9 / -37.6 / -25.7  -7.3 / -1.5 / +10.5
of them in lane 0                  33     -66.6 / -66.4 / -22.5  -9.2 / -7.1 / +9.8
of them in lane 1                  45     -39.5 / -38.6 / -29.8  -10.1 / -5.9 / +4.8
of them in the LMS                 91     -43.9 / -34.5 / -24.6  -1.5 / +6.0 / +14.6
=================================  =====  =====================  ===================

The tail is one net. Without the eight endpoints behind ``place5339`` the
1st percentile is -39.9 ps, against -66.4 with them. The body of the error
is larger than on xpc everywhere, not only on lane 1. The median is -22 to
-30 ps in lane 0, lane 1 and the LMS alike, against -14 ps on rel-3, and the
whole register set shows the same growth. By net kind the estimate is as
good as on rel-3 (extracted wire delay of the long M2 and M3 nets 1.20 and
1.17 times the estimate, against 1.19 and 1.22). The grade's endpoints near
a miss carry somewhat more wire on those nets (33 against 27 ps a path),
which does not account for the whole difference. We did not trace the rest.

Lane 1, 80 um from its bank in this run, does not carry the worst errors.
Its paths have about 50 ps of wire each on long M4 and M5 nets, which the
stage reads 10 ps fast a path, and its launch clock reads 53 ps later at
global route than extracted (median), against 23 to 25 ps in lane 0 and the
LMS, where capture moves with it. These partly cancel, and for 32 of its 45
endpoints the stage's worst path is another one, so its split into clock and
data means little. Once lane 1 sits beside its bank its paths will look like
lane 0's, whose error with the platform's values is the same as lane 1's
(-9.2 against -10.1 ps at the 1st percentile).

Setup repair on the platform's M2 and M3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Raising the margin by the rule of rel-3 would take 66.4 + 5, about 71 ps,
for eight endpoints on one net, and would push every other path 45 ps past
sign-off at the median. The error that matters for setup is on long nets,
whose global routes are as long as the detailed ones, so the length
correction makes them read fast. Timed with the platform's M2 and M3 values,
the same routes read every class within about 10 ps on the optimistic side
(right-hand column above). Repair is then sized from the grade's 1st
percentile of the endpoints near a miss, -9.2 ps, plus the 5 ps that the ECO
stage repairs to: 15 ps. Hold keeps the corrected estimate, which its
margins were sized on.

We ran the routing stage again from each run's ``4_cts.odb`` with setup
repair on the platform's M2 and M3 and a 15 ps margin, hold repair and the
incremental route as before, up to ``5_1_grt.odb``. Sign-off setup is
predicted by adding to each endpoint's slack in the trial's platform view
its error measured above (l2-pass-1 against the stage's routes, rel-3
against a new route).

=========================================  =============  ============  =============  =========  ============
Routing stage again from 4_cts.odb         l2-pass-1,     l2-pass-1,    l2-pass-1,     rel-3,     rel-3,
                                           as run (35)    platform, 15  platform, 15,  margin 35  platform, 15
                                                                        hold guarded
=========================================  =============  ============  =============  =========  ============
endpoints repaired for setup               297            417           417            94         134
cells resized (of them Vt swaps)           330 (215)      586 (378)     586 (378)      58 (38)    122 (83)
buffers inserted, cells cloned             2, 4           16, 5         16, 5          0, 0       1, 0
hold buffers inserted by the stage         664            664           605            544        544
setup at SS after the stage, its estimate  +13.7 ps       +3.6 ps       +25.2 ps       +35.9 ps   +26.3 ps
same, platform M2 and M3                   -13.8 ps       -6.3 ps       +10.6 ps       not timed  +15.0 ps
hold at FF after the stage                 +7.1 ps        +7.1 ps       +7.1 ps        +10.0 ps   +10.0 ps
sign-off setup at SS, predicted            -19.55 ps      +1.8 ps       +11.0 ps       +9.1 ps    +25.6 ps
wall time, threads                         761 s, 8       1,250 s, 2    1,246 s, 2     586 s, 4   1,357 s, 1
=========================================  =============  ============  =============  =========  ============

The run's sign-off figure is measured, not predicted, and its setup on the
platform's values is the worst of the 352 measured endpoints. The two rel-3
trials, with and without the guard on hold repair, gave the same figures.

Repair reached its margin in both (+15.07 and +15.01 ps on the platform's
values) with no change in cell area at the reported precision. On the grade
the price is 120 more endpoints and 256 more resized cells than the run, on
xpc 40 and 64 more than the present flow. No endpoint is predicted to miss.
The second column ends low because of the loopback inputs of the east edge,
not because of the estimate. Hold repair, which runs after setup repair and
keeps setup only above zero in its own view, inserted buffers on these port
paths and took 21 ps of their setup slack (in the run as well, from 35 to
13.7 ps). They read about 8 ps pessimistic, so they are predicted at +1.8 ps
and would still cost an ECO round to lift them to 5 ps. Giving hold repair
the setup margin as well (``-setup_margin``) stops that. It inserted 59
fewer hold buffers and ended with the same hold slack as the run (+10.0 ps
in the slow corner and +7.1 ps in the fast one, with the flow-only margins).
Its worst endpoint is predicted at +11.0 ps, on lane 0's ``im_re[2][17]``,
and the endpoints without a measured error at +9.4 ps with the grade's 1st
percentile. On rel-3 the guard changes nothing.

The routing stage should therefore repair setup on the platform's M2 and M3
values with a 15 ps margin, give hold repair the same setup margin, and
estimate with the length correction again for hold repair and the
incremental route. The worst register endpoint of the grade (-10.1 ps, on
lane 1) lies within the margin. The predicted figures carry the prediction's
own error of about 2 ps seen on rel-3.

What was not checked on the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trials were not routed in detail or extracted, so their sign-off setup
is a prediction, and the per-endpoint errors change where repair resized a
path. Only the functional mode at SS was measured. Lane 1's clock arrivals
come from l2-pass-1's clock tree, which was changed after the run. The hold
effect of repairing setup on other values was seen only in the trials' hold
buffer counts and hold slack at global route, not on an extracted layout.
The trials ran the stage's ``repair_design`` as l2-pass-1 had it, without
the slew and load margins that the stage has had since. The extra wire
resistance that extraction finds on long M2 and M3 nets (1.38 times the
platform's on ``place5339``) was not measured over all nets.

After lane 1 moved: the closing run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The closing run l2-close (``l2_close.rst``) still repaired setup on the
corrected estimate with the 35 ps margin. Its routing stage ended at -1.4 ps
in its own view, on the ``lpb_valid`` input, and sign-off's view of the
detailed route read +4.7 ps, so no ECO edit was needed. We measured the run
with ``STAGE=yes scripts/setup_correlation.sh l2-close`` (3 threads; the
rerun stage reproduced its log), which wrote ``setup_endpoints_l2-close.csv``:

Register endpoints, slack extracted less the slack in the stage's own view
(ps):

=========================================  =====  ======  ======  ======
Endpoints                                  Count  p1      p5      median
=========================================  =====  ======  ======  ======
all                                        306    -80.5   -72.5   -23.8
within 30 ps of a miss once extracted      102    -80.6   -38.4   -24.6
of those, LMS                              61     -82.8   -42.9   -27.0
of those, lane 0                           30     -33.7   -32.4   -21.6
of those, lane 1                           8      -43.3   -43.3   -27.0
=========================================  =====  ======  ======  ======

Lane 1 now reads like lane 0, but the estimate still reads 24 ps fast at the
median and up to 83 ps fast on LMS endpoints. Those endpoints had that much
slack in the stage's view, so the margin was not what kept them, and the
run met setup with 4.7 ps to spare. The flow keeps the 35 ps margin for the
release, since that is the setting both grades met setup with at sign-off
(``xpc`` +4.67 ps on the same commit). The change proposed above, repair on
the platform's M2 and M3 values with 15 ps, has not run through a detailed
route and stays open.
