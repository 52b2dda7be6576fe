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

