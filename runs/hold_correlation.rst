Hold at FF: the flow's view against sign-off's
===============================================

The flow repairs hold at global route, on parasitics that the global router
estimates. Sign-off judges the extracted layout. Where the two disagree, an
endpoint that the flow left at its margin can miss at sign-off, so we measure
the difference on a finished run and size the margins from it.
``scripts/hold_correlation.sh`` times every hold endpoint under 15 ps at FF in
three views of the same run and joins them:

* sign-off's view of the final layout (SS, TT and FF libraries with sign-off's
  clock-gate arcs, one corner loaded, the extracted SPEF),
* the flow's libraries and corners on the same SPEF,
* the flow's view at global route (``5_1_grt.odb``, routed again globally and
  estimated as ``flow/route_global.tcl`` does).

Each row of ``hold_endpoints_RUN.csv`` gives the launch and capture tree and
leaf, the clock arrivals and data-path delay in both views, and the hold
requirement. The flow's libraries are not a cause: on the same SPEF, sign-off's
and the flow's views agree exactly on register paths, and within 1.5 ps on port
paths.

Where the error comes from
--------------------------

Release 1.1 found that the estimate gave the clock nets 1.30 (free tree) to
1.46 (engine's gated tree) times their extracted capacitance. To find out why,
``scripts/route_lengths.sh`` measures every clock net and every twentieth
signal net of rel-2 twice: its length on each layer in a new global route and
in the detailed routes, and its wire capacitance in the estimate and in the
extracted SPEF (``route_lengths_rel-2.txt``)::

   kind            nets  detailed    global    M2    M3    M4    M5    M6    C ext  platform  corrected  fF/um ext  fF/um est
   clock_leaf       619     15149     21845  1.56  1.43  0.92  1.06  1.01   2438.1      1.27       0.89     0.1609     0.1421
   clock_branch     103      5991      6802  0.31  0.04  1.16  1.22  0.93    812.2      1.39       1.37     0.1356     0.1659
   clock_rule        32       956      1019  0.00  0.00  1.04  1.16  1.50    113.5      1.59       1.57     0.1188     0.1775
   signal          4286     22511     29170  1.80  1.36  0.83  0.95  0.93   3662.6      1.27       0.97     0.1627     0.1596

The layer columns are global over detailed length. Two different errors show:

* Leaf nets and signal nets are too long on M2 and M3, while their
  capacitance per micron agrees with extraction. The global router joins
  each pin through the centre of its 0.57 um gcell, which costs about
  0.7 um a sink. A clock leaf has 16 sinks, so it carries about 11 um too
  much. The engine's leaves, whose sinks sit closest together, suffer most:
  its tree's nets came out 1.43 times their detailed length, the free
  tree's 1.33 times.
* Branch nets, on M4 to M6, are only 10 to 20% too long, but the estimate
  gives them 0.166 fF/um where extraction finds 0.136 (0.119 on the root
  nets with the tree's double-spacing rule). Signal nets on the same layers
  see more neighbours: a fit over the signal sample gives 0.166, 0.189 and
  0.154 fF/um on M4, M5 and M6 against the platform's 0.189, 0.172 and
  0.176.

Correction in the flow
----------------------

``flow/global_route_rc.tcl`` scales the resistance and capacitance per micron
of M2 and M3 by the ratio of detailed to global length over all clock nets
(0.647 and 0.713). The routing stage, the ECO stage and the correlation
scripts read it; placement estimates do not use layer values, and sign-off's
extraction is untouched. It corrects the lengths, which are what is wrong on
those layers, and it leaves the signal nets' capacitance at 0.97 of extracted
instead of 1.27.

The resistance part was later withdrawn. The extra length lies in one stub a
pin, and a path from a driver to one sink crosses only two of them, so long
M2 and M3 nets on setup paths read 1.6 times too fast (``setup_correlation.rst``).
Only the capacitance is scaled now. Re-timing rel-2's hold endpoints with the
platform's resistance moved each class's first percentile by at most 0.9 ps,
so the tables below and the hold margins still stand.

Before and after, on rel-2's database (``hold_endpoints_rel-2-platform.csv``
with the platform's values, ``hold_endpoints_rel-2.csv`` with the correction):

========================================  ==========  ==========
Clock wire capacitance, estimate/extract  Platform    Corrected
========================================  ==========  ==========
free clk tree                             1.29        1.02
engine's gated tree                       1.45        1.10
lane's gated tree                         1.26        1.01
LMS gated tree                            1.23        0.95
rotator's gated tree                      1.34        1.01
========================================  ==========  ==========

========================================  ==========  ==========
Launch arrival, extracted less estimate   Platform    Corrected
========================================  ==========  ==========
free clk tree (330 endpoints)             -16.0 ps    -14.0 ps
engine's gated tree (104)                 -25.5 ps    -22.9 ps
LMS gated tree (60)                       -14.7 ps    -12.8 ps
lane's gated tree (42)                    -18.4 ps    -15.9 ps
========================================  ==========  ==========

Slack error from global route to extracted, 1st and 5th percentile (ps):

============================  =====  ===============  ===============
Endpoints (rel-2)             Count  Platform p1/p5   Corrected p1/p5
============================  =====  ===============  ===============
free to free, same tree       295    -7.3 / -6.4      -5.4 / -3.6
macro and other pins          278    -8.3 / -6.9      -5.8 / -4.6
data inputs (D)               258    -10.3 / -6.7     -8.1 / -4.7
gated, same tree              106    -10.1 / -7.7     -8.6 / -5.8
gated to free tree            73     -12.2 / -8.0     -9.5 / -5.9
free to gated tree            32     -5.2 / -5.1      -4.7 / -3.1
port inputs                   9      -15.6 / -15.6    -14.1 / -14.1
============================  =====  ===============  ===============

The correction takes 2 to 3 ps off every class, but the trees' mean arrival
errors stay at 13 to 23 ps, well outside the 3 ps we aimed for. What is
left is in the branch nets. Along one engine-to-free path the estimate gives
the gate's output net and the first two branch nets of the engine's tree 1.2
to 1.5 times their extracted capacitance, and the clock gate (an ICGx1) alone
reads 4.2 ps slower. The global-route estimate takes one set of values per
layer for every net, and the signal nets on M4 and M5 do not share the clock
branches' lower capacitance, so a layer value that fitted the branches would
move every signal net on those layers. We left it there: the trees now err
by similar amounts except the engine's, which still reads about 9 ps later
than the free tree, and the margins below cover that.

Margins
-------

``flow/hold_margins.tcl`` sizes each flow-only margin from the corrected
errors above:

* 10 ps on every endpoint at global route, for the worst 1st percentile of a
  class (-9.5 ps, steps from a gated tree to the free tree),
* 24 ps on scan inputs whose chain step crosses from one clock tree to
  another (243 steps after the re-stitch), because the engine's tree still
  reads 9 ps later than the free tree, and on route-2 one such step
  (``u_input/forward_data[8]`` SI) lost 21.8 ps,
* 16 ps on paths from data input ports, whose error counts from the port
  budget's reference register (p1 of -14.1 ps).

Scan inputs inside one tree no longer get an extra margin. Release 1.1 gave
24 ps to all 9,802, which cost 8,676 hold buffers (``hold_buffers.rst``).

Trees brought together
----------------------

The gated trees' registers were clocked ahead of the free tree's, so each
step from a gated tree to the free tree started short of hold.
``flow/cts_repair.tcl`` now puts ``BUFx2`` buffers ahead of each clock gate
until its registers' mean latency at the fast corner, in the placement
estimate, is within 6 ps of the free tree's. In val-4 the three LMS gates
took one buffer each. Mean latency less the free clk tree's at FF, in
sign-off's view of the final layout (``scripts/report_tree_arrivals.tcl``,
``tree_arrivals_rel-2_FF.tsv`` and ``tree_arrivals_val-4_FF.tsv``):

================================  ========  ========
Tree (registers)                  rel-2     val-4
================================  ========  ========
engine's gate (2,844)             -7.0 ps   -7.9 ps
lane's gate (829)                 -5.8 ps   -8.1 ps
LMS gate (727)                    -16.1 ps  -3.8 ps
LMS held-table gates (2 x 256)    -13.4 ps  -2.7 ps
rotator's gate (631)              -6.7 ps   -6.9 ps
aclk (210)                        +6.7 ps   +5.1 ps
sign-off clock skew               70.5 ps   64.0 ps
================================  ========  ========

The engine's, lane's and rotator's trees stay 7 to 8 ps ahead, because the
placement estimate that the step balances against saw them within 1.5 to
4.2 ps of the free tree, under the 6 ps threshold. Balancing on the
global-route estimate would reach them, but that estimate carries the branch
nets' error above.

Result
------

Run val-4 routed with these margins met hold at FF on its routed database
(+4.88 ps in both modes, no miss) and its ECO stage then raised it to
+7.98 ps, with 1,955 hold buffers on the final layout against rel-2's 9,558
(``hold_buffers.rst``). Setup moved the other way: the correction took away
the estimate's pessimism on signal nets, and val-4's routed database missed
setup at SS by up to 10.3 ps after global route had shown +6.7 ps with its
5 ps margin. The ECO stage repaired those six endpoints (``eco_stage.rst``),
and sign-off found +6.5 ps.

Release 1.1
-----------

Before the cause was measured, four runs in a row had missed hold at FF on a
few scan inputs. Release 1.1 raised the margin at global route to 8 ps and
gave every scan input 24 ps and every port path 16 ps. Run val-1 (scan inputs
at 14 ps, no port margin) missed on a port path, and run val-2 (with the port
margin) on the step with the largest error::

   val-1 func round1_before: hold FF -2.13 ps (1 misses)
   u_input/sample_valid$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  238.06  235.93   -2.13 (VIOLATED)
   val-2 func round1_before: hold FF -3.10 ps (1 misses)
   u_input/forward_data[8]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  227.75  224.65   -3.10 (VIOLATED)

Run rel-2 then met hold at FF by +3.02 ps without an ECO. The tables of rel-1
and route-2 from that time (``hold_endpoints_rel-1.csv``,
``hold_endpoints_route-2.csv``) were made with the platform's values.
