Hold buffers
============

Run route-1 carried about 10,000 hold buffers, and the baseline (base-1)
8,804 at global route, a tenth of the placed cells. The count by endpoint
(``scripts/report_hold_buffers.tcl``, which follows each ``hold*`` buffer
through buffers and inverters to the pins it delays) showed two causes that
together made up three quarters of them:

=====================================  ==============  =================
Endpoint class                         base-1, at GRT  route-2, at GRT
=====================================  ==============  =================
scan input                             3,892           328
SRAM input                             2,764           10
SRAM input and scan input              413             0
logic or clock-gate input              500             129
logic and scan input                   267             8
register input from a port             407             384
register input through logic           168             0
register to register, between groups   66              66
other mixes                            327             60
total                                  8,804           985
=====================================  ==============  =================

Scan inputs
-----------

Placement stitched each chain by location, cutting the flops into bands and
running a serpentine through each. Neighbours in a chain therefore often sat
on different leaves of the tree, or on different trees, since the free tree
and each clock gate's tree reach one area. A path from QN to the next SI has
almost no delay, so any latency step from an early launch leaf to a late
capture leaf is a hold miss. One example after the tree of route-1, at FF::

    launch  clkbuf_leaf_37_u_engine/gated_clk     217.80  (u_span16 line flop)
    capture clkbuf_leaf_37_clk_regs              245.64  (u_input space flop)
    slack                                        -11.19

``flow/scan_restitch.tcl`` now walks every chain again once the tree is
built. A chain keeps its flops and its ends, so the chains stay balanced
(1,370 or 1,371 clk flops each and 208 aclk flops in route-2) and keep their
clocks. It takes all flops of one leaf in a row, in nearest-neighbour order,
and picks the next leaf by distance plus 4 um for every ps by which that leaf
is later than the one before (3 ps are free). In base-1 a clk chain changed
leaf 859 to 946 times. In route-2 it changes leaf 106 to 134 times, once per
leaf, and only 10 to 21 of those steps go to a later leaf (chain 7: 13
changes, 2 later).

SRAM inputs
-----------

The SRAM views need 50 ps of hold on every input. The tree builder had put
each SRAM clock pin on the nearest register leaf, so an SRAM was clocked
with the registers that write it, and every input needed two to four
buffers. Each SRAM clock pin now gets a BUFx12f of its own beside the pin,
driven two levels above the nearest register leaf (``flow/cts.tcl``). The
SRAMs are then clocked about one buffer stage ahead of their registers, which
the write paths can spare and the read paths gain.

Margins and ideal clocks
------------------------

Placement repaired hold on ideal clocks with a 5 ps margin, before any
latency was known: 1,106 buffers in route-1, many on paths that the tree
later made safe. Placement now repairs setup only. The margins after the
tree and at global route, stacked on the SDC's 8 ps uncertainty, were 10 and
8 ps, and are now 5 ps each. The ECO stage on the routed database then
repairs what sign-off's parasitics still show.

Results
-------

Counts from ``scripts/report_hold_buffers.tcl``; hold repair of the tree
stage from the repair log (``RSZ-0032``):

============================  ========  ========
Figure                        base-1    route-2
============================  ========  ========
hold buffers after the tree   7,489     897
hold buffers at GRT           8,804     985
setup WNS at GRT (slow)       -1.3 ps   +0.1 ps
GRT wire length               582,511   564,138 um
============================  ========  ========

The scan-input count that is left is in the chains' later-leaf steps and at
the chain heads, where the scan-in port's budget starts at the mean arrival.
The port class (384) comes from the port budgets, whose minimum input delay
of 0 at the mean arrival leaves registers that sit late in the tree short of
hold. Hold at FF in both modes on the final layout is in the sign-off record
of route-2.

Release 1.1: the scan-input margin
----------------------------------

The flow-only margin of 24 ps on every scan input (``hold_correlation.rst``)
closed hold at FF in rel-2 without the ECO, and brought the count back up.
rel-2's final layout holds 9,558 hold buffers, 8,676 of them on scan inputs
(8,166 from the repair after the tree and 1,386 from global routing). Most
scan steps stay within one leaf or one tree, where the error from global
route to extraction is within 8 ps, but the margin puts buffers on all of
them.

Run val-3 tried the narrower form: the extra 16 ps only on the scan inputs
whose launching flop hangs on another clock tree, set once the chains are
re-stitched. It was stopped in its detailed route. Its figures (1,024 hold
buffers after the tree, 237 at global route) do not measure that margin,
because the margin hardly reached those pins. The list of steps was built
from database names and handed to ``get_pins``, which does not find an
escaped name such as ``g_lane\[0\].u_lane/acc_re_low\[11\]$_DFF_P_/SI``
again. It warned (``STA-0363``) and dropped the pin, so in run val-4's first
attempt the margin reached 9 of the 271 steps. The flow now keeps the pins
as objects from ``get_pins -of_objects`` (commit ``e9a3242``).

Release 1.2
-----------

With the global-route estimate of M2 and M3 corrected, the extra scan margin
only on the 271 steps between clock trees, and the margin at global route at
10 ps, run val-4 ended with 1,955 hold buffers on its final layout, 954 of
them on scan inputs and 460 on register inputs from ports. Counted on each
stage's database, there were 1,396 after the tree, 1,934 after global
routing and 1,955 after the ECO stage. The repair log of global routing
reports 384 inserted (``RSZ-0032``), 154 fewer than the database gained, and
we have not traced the difference. Placed cells fell from 86,104 (rel-2) to
78,503. Scan inputs are still the largest class, 954 buffers for the 271
crossing steps and the other chain steps together. The platform bars the
delay cells (``*xp*``) from the flow, so every step is padded with
``BUFx2``.

============================  ========  ========
Figure                        rel-2     val-4
============================  ========  ========
repair log, after the tree    8,172     1,396
repair log, global routing    1,386     384
repair log, ECO stage         0         21
hold buffers, final layout    9,558     1,955
on scan inputs, final         8,676     954
placed cells                  86,104    78,503
============================  ========  ========
