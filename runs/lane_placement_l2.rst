Lane 1 beside its bank
======================

In the first pass of the full-rate grade (l2-pass-1), lane 0 was placed
beside coefficient bank 0, but lane 1 was centred at x = 329 um, 76 um past
the pins of bank 1 and under the rotator. Its clock tree took a detour to
reach it, and its registers were clocked about 10 ps after the free tree's
at FF, which cost some 550 hold buffers and the port-skew miss on its
registers (``l2_pass1.rst``, ``hold_buffers_l2.rst``). We looked for what
pulls lane 1 east and tried three floorplan fixes, each judged at placement
and the best one at global route.

Why lane 1 moves
----------------

Each lane takes the 128-bit spectrum vector from the crossbar (35 to 55% of
the core width), a 64-bit word from its coefficient bank and sends 58 bits a
cycle to the rotator at the east end. The LMS (3,319 um2 of cells, against
1,426 for a lane) takes the 256-bit held spectrum from the banks, reads and
writes both coefficient banks and takes the loopback beats. With one lane
there is room for the lane and the LMS between the banks. With two, the
zone from 55 to 88% holds about 7,400 um2 of cells for some 12,800 um2 of
free core, so it is full at the placement density of 0.60, and the east
zone (88 to 100%), where the plan has only the 338 cells of the loopback
register, takes the overflow. The LMS has the most wires to the crossbar and
the banks and keeps the middle band beside them. Lane 0 kept the room east
of bank 0, and lane 1, whose bank 1 sat only 27 um further east, found room
only at the east end.

Trials
------

All trials ran from the grade's synthesis (RTL ``09e36a5``) with the stage
scripts of the flow on 4 threads, in ``build/lane21/TRIAL``, and were judged
by the flow's own estimates. The lane's worst path is the worst setup path
into its product registers at SS, from ``3_place_repair.odb``, and the
buffer delay on it includes the buffers' input wires.

* **l2-place-r**: a region for each lane, 45 um high on its bank's edge and
  sized for the lane's cells at 65% (then 48%), made with ``dbRegion``,
  ``dbGroup`` and a power domain, which is how this OpenROAD's global
  placement finds regions. Placement read both regions (``GPL-0032``) but
  counted 2,625 um2 of fixed cells in each, whatever its size, and at 65% it
  diverged (``GPL-0305``) while the regions' overflow stayed at 480%. At 48%
  it stopped at once (``GPL-0301``, utilization 546%). Regions are not usable
  here.
* **l2-place-w**: both coefficient banks 19 um further west, right after the
  spectrum banks' pin halo. The LMS took the room beside them, and both
  lanes were placed east of it.
* **l2-place-m**: bank 1 at 80% of the core width on the south edge, west of
  the phasor table, where placement had put lane 1.
* **l2-place-m2**: bank 1 at 76%. Placed, lane 0 was centred 33.7 um and
  lane 1 30.9 um past their banks' pins, with setup at +2.2 ps. Its clock
  tree ran with an earlier form of the SRAM leaf change, which hung two
  spectrum banks on a delay net ahead of the LMS gate, so its hold count
  (3,065 at global route) is not comparable and it was not taken further.

=====================================  ==============  ==============  ==============
Placed figure                          l2-pass-1       l2-place-w      l2-place-m
=====================================  ==============  ==============  ==============
bank 0 pin edge, x (um)                226.4           207.7           226.4
lane 0 centre, x (um)                  228.7           282.3           251.1
lane 0 past its bank's pins (um)       2.3             74.6            24.7
bank 1 pin edge, x (um)                253.1           234.6           305.5
lane 1 centre, x (um)                  329.3           313.3           330.1
lane 1 past its bank's pins (um)       76.2            78.7            24.6
lane 1 worst path: slack (ps)          +0.3            +0.9            +0.6
  buffers, their delay (ps)            3, 132          2, 104          6, 226
lane 0 worst path: slack (ps)          +31.4           +11.0           +50.1
  buffers, their delay (ps)            0, 0            3, 161          3, 143
setup WNS at SS (ps)                   +0.3            +0.9            +0.6
=====================================  ==============  ==============  ==============

In l2-place-m both lanes sit about 25 um past their banks' pins. The lanes'
vector registers still take the spectrum from the crossbar 150 um west, so
lane 1's worst path has more placement buffers than before, but it meets
setup as before, and lane 0 gains 19 ps.

Clock tree and global route
---------------------------

l2-place-m went on through the clock tree and global route with the clock
tree script of this change (SRAM clock leaves driven from the nearest net of
their depth, below). l2-place-mn is the same without the rehang of far
branch buffers.

=====================================  ==============  ==============  ==============
Global-route figure                    l2-pass-1       l2-place-m      l2-place-mn
=====================================  ==============  ==============  ==============
hold buffers after the tree (log)      2,326           1,926           1,939
hold buffers at global route           3,273 (3.19%)   2,763 (2.73%)   2,914 (2.87%)
  of which on SRAM inputs              302 on bank 1   265             238
lane 1 mean arrival less the free      +10.0           +2.2            -7.3
tree's at FF (ps)
setup WNS at SS, after repair (ps)     +13.7           -1.4            +15.7
overflow                               0               0               0
=====================================  ==============  ==============  ==============

The setup figure at global route includes the flow-only margin of 35 ps, so
-1.4 ps there is 33.6 ps of slack in the flow's estimate.

The rehang of far branch buffers in ``flow/cts.tcl`` still moves one buffer
in l2-place-m (``wire8520``, lane 1's gated tree). Without it, lane 1's
registers are clocked 9.5 ps earlier on the mean and its earliest 15 ps
earlier, and 151 more hold buffers go in, so it stays. It moves none in
``xpc``.

The SRAM leaves
---------------

The SRAM leaf buffer is now driven from the net two levels above any
register leaf whose driver is nearest to the pin, rather than from two
levels above the nearest leaf. On l2-place-m the drivers stand 6 to 113 um
from their pins, and 265 hold buffers sit on SRAM inputs at global route,
against 302 on spectrum bank 1 alone in l2-pass-1. A first form of this
change matched nets by their depth below the root. It found the same nets on
l2-place-m, but on l2-place-m2 it took a delay net ahead of the LMS gate for
two spectrum banks, so the rule was narrowed to register leaves.

The loopback input
------------------

In l2-place-m the worst path at global route is an input, ``lpb_valid`` to
the loopback's second entry (``hold_data``), at -7.9 ps in a fresh global
route against +5.7 ps at placement. The register stands by the ``lpb_*``
pins at x = 336 um, but the decode of ``lpb_valid`` (two gates that also
take the pass control's state) sits at x = 250 um, so the pin's signal runs
110 um west and 86 um back through two placement buffers. The loopback's
cells were centred at x = 292 um in l2-pass-1 and at 247 um here, since the
LMS moved 19 um west with lane 1's room taken. The routing stage's repair
and the ECO are left to close it.

Chosen
------

The flow takes l2-place-m: coefficient bank 1 at 80% in the two-lane grade
(``flow/macros.tcl``), unchanged in ``xpc``, whose one lane reads both banks
and is centred 9.1 um past bank 1's pins in rel-3. ``scripts/check_floorplan.tcl``
fails on a lane centred more than 40 um past the pins of a bank it reads; it
fails on l2-pass-1's placement (76.2 um) and passes on l2-place-m and rel-3.

After the closing run l2-close, the SRAM leaf rule was narrowed once more:
the climb from the nearest leaf stands unless its driver is more than 60 um
from the pin (``hold_buffers_l2.rst``, section "The SRAM leaf rule on both
grades"), because taking the nearest net for every SRAM cost ``xpc`` 200
hold buffers.

