Hold buffers of the full-rate grade
===================================

The first pass of ``xpc_l2`` (``l2-pass-1``) held 3,273 hold buffers at
global route, 3.19% of its 102,611 placed cells, against the aim of at most
3%. ``xpc``'s release run rel-3 held 1,934 at the same stage (2.46%). The
report first said 3,347, because ``scripts/report_hold_buffers.tcl`` counted
every instance named ``hold*``, and the two-lane LMS has 74 registers of
that name (``hold_word``, ``hold_address`` and others). The script now
counts buffers and inverters only, and rel-3's figure is unchanged.

Where they are
--------------

``scripts/report_hold_endpoints.tcl`` classes every buffer by its launch
tree and endpoint, then removes them all in memory, routes globally again
and times the design at FF with the SDC alone, without the flow-only
margins. Buffers by cause, at global route:

======================================================  ======  ======
Cause                                                   l2      rel-3
======================================================  ======  ======
lane 1's late leaves (about 125 endpoints)              557     0
spectrum bank 1's SRAM inputs                           302     0
free tree into the held tables                          435     132
everything else (grows with the cell count)             1,979   1,802
======================================================  ======  ======

Most were needed before any margin: 2,601 of the 3,273 endpoints had
negative hold slack at FF without them (rel-3: 1,336 of 1,934), 526 of the
557 on lane 1's late leaves and all 302 on bank 1. The margins account for
about 600 buffers in both grades, so they are not the growth.

Mean clock arrival at FF less the free tree's, from the same run:

=========================  ==========  ==========  ==========
Tree                       l2, tree    l2, routed  rel-3,
                                         globally    routed
=========================  ==========  ==========  ==========
lane 1 (829 registers)     +14.3       +10.0       none
lane 0                     +4.5        -6.0        -6.2
engine                     -0.7        +0.2        +0.7
LMS                        +5.4        -0.8        -4.2
held tables 0 and 1        +1.6, +2.2  +3.3, +3.2  -3.3, -2.9
rotator                    +6.6        -5.9        -5.3
=========================  ==========  ==========  ==========

Causes
------

Lane 1's tree reached ten of its leaves (about 157 registers of the
products, the accumulator and the output) through a detour. The gate sits at
x = 251 um, and the tree builder hung the eastern leaves (x = 263 to 353 um)
on a branch that runs west to x = 207 um and then 74 um back east to a wire
repair buffer (``wire9537``). Those registers were clocked at 250 to 282 ps
against the free tree's 212 ps, while the tree's direct eastern branch
reaches x = 354 um at 231 ps. Their hold slack without buffers was -23 to
-65 ps.

Spectrum bank 1's SRAM takes its clock from a leaf buffer that
``flow/cts.tcl`` drives from two levels above the nearest register leaf. For
bank 1 that driver stands 123 um away, so the SRAM's clock arrives only
13 ps ahead of its write registers instead of the intended 40 to 45 ps (bank
0 has 47 ps), against the SRAM's 50 ps hold requirement.

The held tables' gates each got one delay buffer in ``flow/cts_repair.tcl``
at 9.1 and 7.8 ps ahead of the free tree, which overshot to 3 ps late at
global route, and most paths into the held words come from the free tree.

Fix and trial
-------------

``flow/cts.tcl`` now drives a branch buffer that feeds only buffers and
stands more than 60 um from its driver from the first buffer below its clock
gate. On the grade's placement this moves one buffer, ``wire9537``, and on
rel-3's placement none, so ``xpc``'s tree is unchanged. Trial ``l2-cts2``
reran the clock tree and global route of the grade from ``l2-pass-1``'s
placement with the change (4 threads, 16 min 48 s and 3.1 GB for the global
route):

==========================================  ==============  ==============
Global-route figures                        l2-pass-1       l2-cts2
==========================================  ==============  ==============
hold buffers at the clock tree (log)        2,326           2,039
hold buffers at global route (report)       3,273 (3.19%)   3,122 (3.05%)
setup WNS at SS, flow's view after repair   +13.7 ps        +30.8 ps
hold WNS at FF, flow's view with margin     +7.1 ps         +9.3 ps
overflow                                    0               0
==========================================  ==============  ==============

The grade stays above 3% by about 50 buffers. Two further changes were
estimated and not run. Limiting the SRAM leaf's climb to drivers within
60 um of the clock pin would give bank 1 a near driver and is estimated at
150 to 200 fewer buffers, but it would also move one SRAM clock of ``xpc``.
A 10 ps threshold for the held-table gates in ``flow/cts_repair.tcl`` is
estimated at 100 to 150 fewer, but it would also drop the LMS gate's second
delay buffer, whose effect was not measured. The counts above come from the
routing stage's own repair, and the estimates from a model that sums each
endpoint's deficit and overstates the base by about 19%. The stage logs of
l2-pass-1 report 2,994 inserted buffers against 3,273 in the database. The
279 that the logs miss were all inserted by the hold repair at global route,
whose log line counts only its last buffers, and ``xpc``'s runs show the
same (below).

Logged and counted buffers
--------------------------

We counted the hold buffers on each stage database of l2-pass-1 and compared
the instance names of consecutive stages. Every instance that a stage added
under a ``hold`` name is a ``BUFx2_ASAP7_75t_L``, and none was removed or
resized later. The other buffers of the repair steps have names of their own
(``wire``, ``load_slew``, ``rebuffer``, ``clone``), so
``scripts/report_hold_buffers.tcl`` counts the buffers that hold repair
left and nothing else, and its 3,273 stands.

==========================  ==========  ===========  ==========
Stage                       RSZ-0032    Database     Difference
                            in the log  increment
==========================  ==========  ===========  ==========
repair after the tree       2,326       2,326        0
shift-mode repair           4           4            0
global route                664         943          279
at global route             2,994       3,273        279
ECO stage, two rounds       58 + 1      59           0
==========================  ==========  ===========  ==========

The first row's increment is counted from placement's database, since the
tree stage itself makes no ``hold`` instances and its own database was later
overwritten. The
repair log of that stage was overwritten too, by a rebuild that stopped in
it, so its 2,326 is the figure read for this record before then.

The whole gap lies in the one ``repair_timing -hold`` of the global-route
stage. OpenROAD numbers every instance that the resizer makes from one
counter. In that stage ``repair_design`` took numbers 11903 to 11920 (18
buffers, as ``RSZ-0038`` reports) and setup repair 11921 to 11926 (4 clones
and 2 buffers, as logged), and hold repair then made ``hold11927`` to
``hold12872``. Numbers 11981, 12020 and 12208 are missing from the database,
so three instances were made and deleted again during the repair. They cut
the hold buffers into runs of 54, 38, 187 and 664 buffers, and the log gives
exactly the last one::

   [INFO RSZ-0046] Found 1050 endpoints with hold violations.
       final |       0 |     664 |            0 |    +0.4% |  10.016 |   0.000 | ...
   [INFO RSZ-0032] Inserted 664 hold buffers.

We read this as the repair's count starting again each time it deletes an
instance, so both ``RSZ-0032`` and the buffer column of its progress table
leave out everything made before the last deletion. The four runs serve
different endpoints (no two runs share more than 8 load pins), so they look
like parts of one pass over the violations rather than repeated passes.

=================================  ============  ============  =========
Global-route hold repair           l2-pass-1     l2-cts2       rel-3
=================================  ============  ============  =========
``RSZ-0032`` in the log            664           367           384
database increment                 943           1,081         538
names missing in the hold range    3             1             1
runs between them                  54, 38,       714, 367      154, 384
                                   187, 664
=================================  ============  ============  =========

rel-3 has the figures that "Hold buffers", section "Release 1.2", gives for
val-4, so its untraced 154 are the same effect. In all three runs every other
repair stage logs what its database gained.

What makes the repair delete an instance was not found, and repeating the
hold repair in memory did not reproduce it. With a 15 ps margin on
l2-pass-1's global-route database and its stored routes, 1,314 buffers were
inserted and 1,314 reported, and with a 10 ps margin on the database after
the tree and placement parasitics, 618 and 618. We only met it after a
global route in the same session. Hold buffer figures should therefore be
taken from the databases with ``scripts/report_hold_buffers.tcl``, never from
the repair log of global route.

The SRAM leaf rule on both grades
---------------------------------

For the closing run l2-close, ``flow/cts.tcl`` drove each SRAM's leaf buffer
from the net two levels above any register leaf whose driver is nearest to
the pin (``lane_placement_l2.rst``). On ``xpc`` that rule moved three SRAM
leaves to other nets of the same level, whose drivers stood as far from the
pins but fed other branches, and ``xpc`` took 2,140 hold buffers at global
route on the closing commit, over its aim of 2,000. We reran the clock tree
and global route from each grade's closing placement with three rules:

Rule A is rel-3's, a climb of two levels from the nearest register leaf.
Rule B is l2-close's. Rule C keeps rel-3's climb and takes the nearest net of
that level only when the climbed driver stands more than 60 um from the pin.

======================================  ========  ========  ========
Trial, 2 threads, up to global route    rule A    rule B    rule C
======================================  ========  ========  ========
``xpc`` hold buffers after the tree     1,396     1,456     1,396
``xpc`` hold buffers, global route      1,940     2,140     1,940
``xpc`` setup, flow's view (ps)         +35.8     +35.4     +35.8
``xpc_l2`` hold buffers after tree      not run   1,926     1,846
``xpc_l2`` hold buffers, global route   not run   2,763     2,699
``xpc_l2`` setup, flow's view (ps)      not run   -1.4      -3.9
======================================  ========  ========  ========

Rule C gives ``xpc`` exactly rel-3's tree and keeps spectrum bank 1's near
driver in the full-rate grade. It is the flow's rule after l2-close (trials
``build/lane21/XO``, ``XC`` and ``LC``).
