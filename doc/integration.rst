Tejat-XPC slice integration notes
=================================

The ``xpc`` block is one slice of the crosstalk and skew precompensator.
Sixteen slices serve the generator's 64 DAC channels, four adjacent channels
each. A slice is a flat ASAP7 hard macro with ten SRAM macros, clocked at
889 ps. It takes samples from the playback engine, sends corrected samples to
the DAC serializer, takes loopback spectra from the capture path and is set
up over AXI4-Lite.

Every measured figure of ``xpc`` here is from its release run ``rel-5``,
built from a fresh clone of ``38ebfba`` (ECO stage at ``f6e3035``) and
judged by ``make signoff-run NUM_CORES=8 SIGNOFF_ARGS=--release`` on the
release commit ``97fa97d`` of release 1.4, which ended ``SIGNOFF PASS``. The figures were read from the run's final database and from sign-off's
report on it. The script ``scripts/integration_figures.py``
prints all of them from a run's build folder, one per line, and stops with
an error if a file or a figure is missing::

   python3 scripts/integration_figures.py BUILD RUN

where ``BUILD`` is the folder that holds the run's ``flow`` and ``signoff``
results and ``RUN`` is the name printed with the figures.

A full-rate grade, ``xpc_l2``, is the same design with two matrix lanes
(105.5 MS/s per channel) on a larger die. It has the same pins, clocks,
budgets and register map, except that ``ID.LANES`` reads 2 and the loopback
register has a second entry. These notes describe ``xpc``. The section
"Full-rate grade" at the end gives what differs for ``xpc_l2``: outline, pin
positions, clock latency, the loopback stream at two lanes, power, IR drop,
scan chains and timing, with figures from its release run ``rel-5-l2``,
and then its hand-off views and open items.

Outline
-------

The core is four times as wide as it is tall and was sized for the
synthesized area at 53% utilization. The specification caps the die at
28,202 um2.

==========================  =======================================  =======
Quantity                    Value                                    Run
==========================  =======================================  =======
Die                         332.64 x 84.78 um (28,201 um2)           rel-5
Core                        330.48 x 82.62 um, 1.08 um inside        rel-5
                            the die on every side
Cells                       78,398, without taps, decaps and         rel-5
                            fillers
Utilization                 57.4% of the core, taps and macros       rel-5
                            counted, decaps and fillers not
SRAM macros                 10, 4,707 um2                            rel-5
==========================  =======================================  =======

The block is placed with its long edges north and south. Each edge faces one
neighbour, and the data flows west to east inside.

=====  ==========================  ========================================  =====
Edge   Neighbour                   Pins                                      Layer
=====  ==========================  ========================================  =====
North  playback engine (samples)   ``smp_*``, with ``clk`` and ``rst_n``     M5
                                   at the centre of the edge
South  DAC serializer (stream)     ``dac_*``                                 M5
East   capture path (loopback)     ``lpb_*``                                 M4
West   AXI4-Lite fabric and scan   ``axi_*``, ``aclk``, ``aresetn``,         M4
                                   ``scan_*``
=====  ==========================  ========================================  =====

Pins
----

Positions are pin centres in um from the lower left corner of the die, x
along the north and south edges and y along the east and west edges. Bit 0 of a
bus is at the first position. Every pin sits on a 48 nm routing track, so
single steps differ from the mean pitch by up to 42 nm. A pin is 24 nm wide
and reaches 192 nm into the die. These positions were read from the final
database of ``rel-5``.

======  =====  ===========================================  ========  ========  ==========
Edge    Layer  Pins, in order                               First     Last      Mean pitch
======  =====  ===========================================  ========  ========  ==========
north   M5     ``smp_chan[1:0]``                            31.068    33.324    2.256
north   M5     ``smp_data[31:0]``                           35.580    105.228   2.247
north   M5     ``smp_ready``, ``smp_start``, ``smp_valid``  107.484   111.996   2.256
north   M5     ``clk``, ``rst_n``                           164.652   167.964   3.312
south   M5     ``dac_chan[1:0]``                            31.116    33.420    2.304
south   M5     ``dac_data[31:0]``                           35.724    107.340   2.310
south   M5     ``dac_ready``, ``dac_valid``                 109.644   111.948   2.304
east    M4     ``lpb_bin[5:0]``                             5.004     12.636    1.526
east    M4     ``lpb_chan[1:0]``                            14.172    15.708    1.536
east    M4     ``lpb_data[31:0]``                           17.196    64.524    1.527
east    M4     ``lpb_frame[7:0]``                           66.060    76.716    1.522
east    M4     ``lpb_ready``, ``lpb_valid``                 78.252    79.788    1.536
west    M4     ``scan_en``                                  2.844
west    M4     ``scan_in[7:0]``                             3.420     7.644     0.603
west    M4     ``scan_out[7:0]``                            8.220     12.444    0.603
west    M4     ``aclk``, ``aresetn``                        13.020    13.644    0.624
west    M4     ``axi_awaddr[15:0]``                         14.220    23.196    0.598
west    M4     ``axi_awready``, ``axi_awvalid``             23.820    24.396    0.576
west    M4     ``axi_wdata[31:0]``                          25.020    43.596    0.599
west    M4     ``axi_wready``                               44.172
west    M4     ``axi_wstrb[3:0]``                           44.796    46.572    0.592
west    M4     ``axi_wvalid``, ``axi_bready``               47.196    47.772    0.576
west    M4     ``axi_bresp[1:0]``                           48.396    48.972    0.576
west    M4     ``axi_bvalid``                               49.596
west    M4     ``axi_araddr[15:0]``                         50.172    59.148    0.598
west    M4     ``axi_arready``, ``axi_arvalid``             59.772    60.348    0.576
west    M4     ``axi_rdata[31:0]``                          60.972    79.548    0.599
west    M4     ``axi_rready``                               80.124
west    M4     ``axi_rresp[1:0]``                           80.748    81.324    0.576
west    M4     ``axi_rvalid``                               81.948
======  =====  ===========================================  ========  ========  ==========

The block reads neither ``axi_awaddr[1:0]``, ``axi_araddr[1:0]`` nor
``axi_wstrb``, because every access is a whole 32-bit word.

Clocks
------

``clk`` runs at 889 ps and ``aclk`` at 1,778 ps. ``aclk`` is divided upstream
from the source of ``clk``, with its rising edges on every other rising edge
of ``clk``, and both clocks are defined from one zero edge. No synchronizer
stands between them. Every path from one to the other is timed in one ``clk``
period, so the chip must deliver the two edges to the ``clk`` and ``aclk``
pins at the same time. Sign-off drove each pin through the neighbours' port
driver (a ``BUFx4``), whose delay follows the pin's load: at FF the ``clk``
pin gets its edge about 11 ps after the driver's input and the ``aclk`` pin
about 4.5 ps after it. Timed with both edges at the pins at once and a
transition of 20 to 80 ps there, hold inside the block is still met with the
8 ps uncertainty (see "Flat timing of both grades"). Whatever skew the
chip's tree leaves between the pins comes out of the clock uncertainty
(27 ps for setup, 8 ps for hold).

Inside, the block balances its own two trees. ``aclk`` reaches only 211
registers in ``rel-5``, so during clock tree synthesis delay buffers go in
ahead of its root until the estimated mean register latency at the slow
corner is no more than 12 ps short of ``clk``'s. Run ``rel-5`` needed seven
``BUFx4``. The mean latencies from each pin to its registers, as sign-off
measured them on the routed layout, are the same in both modes:

======  ===================  ====================  =======
Corner  ``clk`` mean (ps)    ``aclk`` mean (ps)    Run
======  ===================  ====================  =======
SS      311.9                315.0                 rel-5
TT      233.4                237.2                 rel-5
FF      189.4                191.6                 rel-5
======  ===================  ====================  =======

On the routed layout, sign-off measured ``aclk``'s mean 3.2 ps later than
``clk``'s at SS. It times the paths between the two clocks with these
arrivals.

The port budgets below count from these mean arrivals. The chip's tree must
therefore treat each clock pin as a sink with the block's insertion delay
behind it, so that the slice's registers and the neighbours' registers see
the same edge together. The registers beside the pins are close to the mean.
At SS in ``rel-5`` the ``clk`` port registers were within 41.9 ps of the
mean and the ``aclk`` ones within 6.0 ps.

The common start pulse
~~~~~~~~~~~~~~~~~~~~~~

A stream starts with a one-cycle pulse on ``smp_start``. The latency from
that pulse to the first DAC sample of a frame is one constant for every
frame, reset and slice, because it counts from the pulse and nothing in
between waits. With the built lane count it is 4,544 ``clk`` cycles, which
the bench measured in the sign-off of ``rel-5``. The pulse must reach all
sixteen slices in the same ``clk`` cycle, so that the 64 channels leave the
DACs in step. Where the
chip pipelines the pulse on its way from the playback engine, every branch
must carry the same number of register stages, and the last stage before
each slice must meet the ``smp_*`` budget below.

A slice takes the pulse only while it is idle and ignores it while a stream
runs or drains. To restart all 64 channels, firmware first brings all sixteen
slices to idle (end of stream, ``CTRL.FLUSH`` or ``rst_n``) and then sends one
pulse. A slice that has slipped is brought back into phase in the same way.

The loopback stream
~~~~~~~~~~~~~~~~~~~

The capture path sends its beats in pass order, and the slice must take each
one at the latest one cycle before its slot. With one lane the slots of a
full pass are four cycles apart, which leaves every beat a window of three
cycles. A beat taken later waits a whole pass, and every beat behind it waits
too. A pipeline stage on the ``lpb_*`` wires must keep the beats in order.
The interface description gives the exact window of each beat, and
"The loopback stream at two lanes" gives the timing of the full-rate grade.

Resets
------

Both resets are active low and asynchronous at the pins. Each is
synchronized inside, in its own clock domain, for both assertion and release,
so the chip needs to meet no timing on them beyond the least length. The
tables come out of power-up undefined and keep their contents across both
resets, so firmware writes them before the first stream.

===========  ==================  ======================================  ===========================
Reset        Least length        Clears when asserted alone              Keeps
===========  ==================  ======================================  ===========================
``rst_n``    16 ``clk`` cycles   stream state, frame number,             phasor and coefficient
                                 ``STATUS``, held copy, every pipeline   tables, the AXI registers
                                 and handshake of the core. An AXI
                                 access in flight to the core
                                 completes with SLVERR.
``aresetn``  8 ``aclk`` cycles   the AXI slave, ``CTRL``, ``STEP``. A    the running stream and all
                                 table access in flight in the core is   of the core
                                 cancelled.
===========  ==================  ======================================  ===========================

After ``rst_n`` falls, the stream ports' ready and valid outputs fall at a
clock edge within 4 ``clk`` cycles and the AXI ready outputs within 6. A
table access taken before then completes with SLVERR. After ``rst_n`` rises,
the slice is idle and waits for ``smp_start`` within 8 cycles.

Port budgets
------------

Every input goes into a register beside its pin, and every ready and valid
output comes from a register. An input budget is the latest time, after the
edge reaches the slice's registers, at which the input may change at the pin.
An output budget is the time that the neighbour may take from the pin to its
own register, its setup included. The minimum budgets are zero. An input may
change at the pin as soon as the edge reaches the slice's registers, and the
neighbour's register must not need an output to hold past that edge. The
functional budgets apply in both modes.

==========================  =====  ========  ===================  =======================
Ports                       Edge   Clock     Budget, in and out   Shift mode
==========================  =====  ========  ===================  =======================
``smp_*``                   north  ``clk``   310 ps               same
``dac_*``                   south  ``clk``   355 ps               same
``lpb_*``                   east   ``clk``   490 ps               same
``axi_*``                   west   ``aclk``  800 ps               same
``scan_in``, ``scan_out``   west   ``clk``   266.7 ps             3 ns
bits 0 to 6
``scan_in[7]``,             west   ``aclk``  533.4 ps             3 ns
``scan_out[7]``
``scan_en``                 west   both      held at 0            3 ns
==========================  =====  ========  ===================  =======================

The first four rows are the specification's limits. The scan budgets are 30%
of the chain's clock period in each mode.

The block was timed with every input driven by a ``BUFx4_ASAP7_75t_L`` and
every pin loaded with 4 fF, which stands for the outside wire and receiver of
an abutting neighbour. A neighbour that drives through a weaker buffer or a
longer wire must take the difference out of its budget.

Power
-----

The block has one supply domain, ``VDD`` and ``VSS``, with its supply pins on
its M9 straps. In ``rel-5`` there are 15 ``VDD`` straps centred at
x = 8.28 + 21.6k um (k = 0 to 14) and 16 ``VSS`` straps centred at
x = 5.08 + 21.6k um (k = 0 to 15), each 1.6 um wide and running the height of
the core, from y = 1.07 to 83.71 um. The chip's grid connects to every one
of them on M9.

=====  ==========  ==========  ==========  ==================================================
Layer  Direction   Width (um)  Pitch (um)  Use
=====  ==========  ==========  ==========  ==================================================
M1     horizontal  0.018       0.54        rails along the cell rows
M2     horizontal  0.018       0.54        rails along the cell rows
M5     vertical    0.12        5.4         straps, crossing the SRAMs' M4 supply pins
M6     horizontal  0.288       5.4         straps
M7     vertical    0.544       10.8        straps joining M6 to M8
M8     horizontal  1.6         21.6        power only, ``VDD`` centred at
                                           y = 8.28 + 21.6k um and ``VSS`` at
                                           y = 5.08 + 21.6k um (k = 0 to 3)
M9     vertical    1.6         21.6        power only, the supply pins
=====  ==========  ==========  ==========  ==================================================

Each strap layer from M5 up carries ``VDD`` and ``VSS`` straps in pairs, and
the pitch is that of a pair. Sign-off measured power on the routed netlist
with extracted parasitics, at TT in functional mode, over the bench's
workload run (60.5 us, ``clk`` at 889 ps and ``aclk`` at 1,778 ps). The
static IR drop was found at that power, with the M9 pins held at the ideal
supply of 0.70 V. The chip's own drop to the M9 straps comes on top of these
figures.

==========================  ===============================  =======
Figure                      Value                            Run
==========================  ===============================  =======
Power                       78.7 mW                          rel-5
Clock network power         7.5 mW                           rel-5
Leakage power               1.50 mW                          rel-5
IR drop on ``VDD``          1.56% (10.9 mV)                  rel-5
IR drop on ``VSS``          1.64% (11.5 mV)                  rel-5
==========================  ===============================  =======

The specification allows 3% on each rail. The worst drop on ``VDD`` is at
spectrum bank 0 (``u_banks/g_bank[0]``), at (140.4, 72.9) um, and on ``VSS``
at the same bank, at (140.4, 72.5) um. For power and IR drop, sign-off adds the specification's assumed
power to every SRAM instance, on top of what the macros' Liberty views give.
In ``rel-5`` that comes to 18.4 mW:

======================  =========  =======================================================
Macro                   Power      Instances
======================  =========  =======================================================
``fakeram_256x64``      2.4 mW     4 (input and reorder buffers, coefficient banks 0 and 1)
``fakeram7_128x64``     1.6 mW     4 (spectrum banks)
``fakeram7_256x32``     1.5 mW     1 (phasor table)
``fakeregfile_32x46``   0.9 mW     1 (engine delay line)
======================  =========  =======================================================

Routing over the block
----------------------

The block routes its signals on M2 to M7. Its clock nets use M2 to M7 in
``rel-5``. Over the block, M8 and M9 carry power only, and signals of the top
must stay off M1 to M7 over it. Sign-off's routing check of ``rel-5`` found
no signal net above M7.

Scan
----

Full scan uses eight chains. Chains 0 to 6 hold the ``clk`` flip-flops and
chain 7 the ``aclk`` ones, and chain n runs from ``scan_in[n]`` to
``scan_out[n]``. Only the four reset synchronizer flops stay out of the
chains. Every scan flop inverts at its stage, so a chain of even length
passes its data through unchanged and one of odd length inverts it.

=============  ========  ==============  ==========  =======
Chains         Clock     Flops a chain   Data out    Run
=============  ========  ==============  ==========  =======
0, 3           ``clk``   1,370           unchanged   rel-5
1, 2, 4, 5, 6  ``clk``   1,371           inverted    rel-5
7              ``aclk``  209             inverted    rel-5
=============  ========  ==============  ==========  =======

Both clocks shift at 100 MHz (10 ns). In functional mode ``scan_en`` is held
at 0. In shift mode it is a timed input with a 3 ns budget against both
clocks, so that shift and capture cycles and the enable tree are all timed.
The chains are stitched in placement order and re-ordered once the clock
tree is built, so that flops of one clock leaf follow each other. The
re-ordering keeps each chain's flops and ends but changes the order within,
so the test patterns must be generated from the netlist of the release run.

Timing models and figures
-------------------------

The Liberty models cover the functional and the scan mode at three corners:
SS (0.63 V, 100 C), TT and FF. The standard cells have views at each corner,
with 5% on-chip variation. The SRAMs have typical views only, which stand in
at every corner with twice the cells' derate (10%), so sign-off's figures
for paths through an SRAM are estimates. No data port reaches an SRAM
without a register between, so the port arcs of the models do not rest on
the SRAM views. The models carry the block's own on-chip variation but
neither clock uncertainty nor port drivers, which the chip's own analysis
supplies. The kit has one set of extraction rules, so the three corners
share one set of parasitics.

Sign-off timed each mode and corner of ``rel-5`` in a session of its own,
with extracted parasitics. The worst slacks were:

=====  ======  ================  ===============  =======
Mode   Corner  Setup WNS (ps)    Hold WNS (ps)    Run
=====  ======  ================  ===============  =======
func   SS      +10.4             +25.3            rel-5
func   TT      +141.1            +14.2            rel-5
func   FF      +181.0            +7.2             rel-5
shift  SS      +842.8            +23.3            rel-5
shift  TT      +857.7            +14.2            rel-5
shift  FF      +866.8            +7.2             rel-5
=====  ======  ================  ===============  =======

Flat timing of both grades
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` times the hold paths inside both grades, each macro
alone and both flat in one top, from their hand-off netlists and SPEF, in
both modes and at each corner in a session of its own
(``runs/flat_timing.rst``, run flat-rel-5 on the views of ``rel-5`` and
``rel-5-l2``). No port gets a budget, so every path starts and ends inside
one macro.

* Alone, the worst hold slack equals sign-off's: ``xpc`` +7.22 ps at FF,
  ``xpc_l2`` +7.23 ps.
* Flat, every figure equals the macro's alone, once the top's parasitics
  carry the RC of each macro's port nets. ``flow/handoff/flat_top.py``
  writes that SPEF for the top. Read under its instance alone, a macro's
  SPEF leaves the port nets without parasitics, and hold at FF then reads
  1.20 ps worse in ``xpc``, because the clock pin's net is where the
  block's trees part. ``xpc_l2`` loses nothing there, since its worst path
  does not start at that branch. A chip's flat timing must stitch those nets
  in the same way.
* With both edges at the pins at once and a fixed transition of 20, 40, 60
  or 80 ps there, hold at FF is met by at least +4.51 ps in ``xpc`` (+6.40
  ps at 20 ps, +5.13 ps at 60 ps) and +7.23 ps in ``xpc_l2``.

The check was seen to fail with 4 ps more hold uncertainty, on the views of
release 1.3. No chip clock
tree was built, so the pins' arrivals and transitions are assumed.

Hand-off views
--------------

``make handoff`` builds the views from the last routed database into
``build/handoff/``. The LEF, Liberty and SDC files are also committed under
``views/``, and sign-off checks that they equal the ones just built.

======================================  ==================================================
File                                    Contents
======================================  ==================================================
``xpc.gds``                             the routed block, with the SRAMs as abstracts,
                                        since the kit has no layout for them
``xpc.lef``                             abstract of the block for placement and routing
``xpc_func_SS.lib``, TT, FF             functional mode, for ``-max`` analysis
``xpc_func_SS_min.lib``, TT, FF         functional mode, for ``-min`` analysis
``xpc_shift_SS.lib``, TT, FF            scan mode, for ``-max`` analysis
``xpc_shift_SS_min.lib``, TT, FF        scan mode, for ``-min`` analysis
``xpc.v``                               netlist without supply pins
``xpc.pg.v``                            netlist with supply pins, for LVS
``xpc.spef``                            one, which serves SS, TT and FF (the kit has one
                                        set of extraction rules)
``xpc_func_SS.sdc``, TT, FF             functional mode, standing alone, with that
                                        corner's clock arrivals as numbers
``xpc_shift_SS.sdc``, TT, FF            scan mode, likewise
``SHA256SUMS``                          SHA-256 digests of every file above
======================================  ==================================================

The two Liberty files of a mode and corner are read as a pair, for example
``read_liberty -max xpc_func_SS.lib`` and ``read_liberty -min
xpc_func_SS_min.lib``. Both carry the block's own on-chip variation, so the
chip must not derate the ``xpc`` cell again.

DRC and LVS of ``rel-5`` took the SRAMs as black boxes with their LEF
pins. The kit has no LVS deck, so the check traced the metal and vias to the
cells' pins and extracted no devices.

Open items
----------

``xpc`` is signed off from release 1.4's commit ``97fa97d`` (run
``rel-5``). It met setup at SS by 10.4 ps, hold at FF by 7.2 ps in both
modes, and clock-pin slew with 50.2 ps at TT. ``signoff help closing``
reports hold inside a block 4 to 6 ps worse in flat chip timing than alone
on this kit. The flat run of both grades (see "Flat timing of both grades")
found no such loss once the macros' port nets carry their parasitics, and a
loss of 1.20 ps at FF in ``xpc`` when they do not. With the pins' edges at
once and up to 80 ps of transition, ``xpc`` keeps +4.51 ps at FF and
``xpc_l2`` +7.23 ps.
The chip's own clock tree is not built, so its arrivals and transitions at
the pins remain to be checked against these figures.

These limits of the sign-off remain:

* The SRAMs have typical views only, so every timing figure for a path
  through an SRAM is an estimate (see Timing models and figures).
* The SRAMs' power is the specification's assumed figure on top of their
  Liberty views, not a measurement (see Power).
* DRC and LVS take the SRAMs as black boxes, and LVS extracts no devices
  because the kit has no LVS deck (see Hand-off views).
* The kit has no antenna rules, so no antenna check was run.

Full-rate grade
---------------

``xpc_l2`` is the same RTL as ``xpc``, built with two matrix lanes. A frame
takes 512 ``clk`` cycles, so each channel runs at 105.5 MS/s. The grade is a
hard macro of its own on a larger die.

The grade signs off. Its release run ``rel-5-l2`` was built from a fresh
clone of ``38ebfba`` (ECO stage at ``f6e3035``), ``make GRADE=xpc_l2
signoff-run NUM_CORES=8 SIGNOFF_ARGS=--release`` on the release commit
``97fa97d`` ended ``SIGNOFF PASS``, and the project's own checks passed.

The figures of the grade below were printed from the run's folders with::

   python3 scripts/integration_figures.py --grade xpc_l2 BUILD rel-5-l2

where ``BUILD`` holds the run's ``flow_l2`` and ``signoff_l2`` folders. The
script stops unless the bench, the layout and the grade's design description
agree on two lanes.

What stays the same
~~~~~~~~~~~~~~~~~~~

Everything in the sections above holds for the grade unless it is given
below. The pins have the names, edges and layers of ``xpc`` and keep their
order along each edge. The clocks, resets, port budgets, port drivers and
loads, supply domain, strap layers and routing layers are the same, and so
are the Liberty models' modes and corners. The register map is the same,
except that ``ID.LANES`` reads 2. The latency from ``smp_start`` to the
first DAC sample of a frame is again one constant, 2,496 ``clk`` cycles in
every frame of the bench runs of ``rel-5-l2``.

Outline and pins
~~~~~~~~~~~~~~~~

The outline follows the rule of ``xpc``, 4:1 with the core sized for the
grade's synthesized area at 53% utilization, and sign-off holds the die to
at most 33,311 um2.

==========================  =======================================  =========
Quantity                    Value                                    Run
==========================  =======================================  =========
Die                         361.80 x 92.07 um (33,311 um2)           rel-5-l2
Core                        359.64 x 89.91 um, 1.08 um inside        rel-5-l2
                            the die on every side
Cells                       102,257, without taps, decaps and        rel-5-l2
                            fillers
Utilization                 57.7% of the core, taps and macros       rel-5-l2
                            counted
SRAM macros                 10, 4,707 um2, the instances of ``xpc``  rel-5-l2
==========================  =======================================  =========

Positions are pin centres in um from the lower left corner of the die, as in
"Pins", read from the final database of ``rel-5-l2``. The pins have the
size and tracks of ``xpc`` (24 nm wide, 192 nm deep, on 48 nm tracks), and
single steps differ from the mean pitch by up to 45 nm.

======  =====  ===========================================  ========  ========  ==========
Edge    Layer  Pins, in order                               First     Last      Mean pitch
======  =====  ===========================================  ========  ========  ==========
north   M5     ``smp_chan[1:0]``                            33.804    36.252    2.448
north   M5     ``smp_data[31:0]``                           38.652    114.444   2.445
north   M5     ``smp_ready``, ``smp_start``, ``smp_valid``  116.892   121.788   2.448
north   M5     ``clk``, ``rst_n``                           179.100   182.700   3.600
south   M5     ``dac_chan[1:0]``                            33.804    36.348    2.544
south   M5     ``dac_data[31:0]``                           38.844    116.748   2.513
south   M5     ``dac_ready``, ``dac_valid``                 119.244   121.740   2.496
east    M4     ``lpb_bin[5:0]``                             5.436     13.740    1.661
east    M4     ``lpb_chan[1:0]``                            15.372    17.052    1.680
east    M4     ``lpb_data[31:0]``                           18.684    70.044    1.657
east    M4     ``lpb_frame[7:0]``                           71.724    83.340    1.659
east    M4     ``lpb_ready``, ``lpb_valid``                 84.972    86.652    1.680
west    M4     ``scan_en``                                  3.084
west    M4     ``scan_in[7:0]``                             3.756     8.316     0.651
west    M4     ``scan_out[7:0]``                            8.940     13.500    0.651
west    M4     ``aclk``, ``aresetn``                        14.172    14.796    0.624
west    M4     ``axi_awaddr[15:0]``                         15.468    25.212    0.650
west    M4     ``axi_awready``, ``axi_awvalid``             25.884    26.508    0.624
west    M4     ``axi_wdata[31:0]``                          27.180    47.340    0.650
west    M4     ``axi_wready``                               47.964
west    M4     ``axi_wstrb[3:0]``                           48.636    50.604    0.656
west    M4     ``axi_wvalid``, ``axi_bready``               51.228    51.900    0.672
west    M4     ``axi_bresp[1:0]``                           52.524    53.196    0.672
west    M4     ``axi_bvalid``                               53.820
west    M4     ``axi_araddr[15:0]``                         54.492    64.236    0.650
west    M4     ``axi_arready``, ``axi_arvalid``             64.908    65.580    0.672
west    M4     ``axi_rdata[31:0]``                          66.204    86.364    0.650
west    M4     ``axi_rready``                               87.036
west    M4     ``axi_rresp[1:0]``                           87.660    88.332    0.672
west    M4     ``axi_rvalid``                               89.004
======  =====  ===========================================  ========  ========  ==========

Clock latency
~~~~~~~~~~~~~

The mean latencies from each pin to its registers, as sign-off measured them
on the routed layout, are the same in both modes:

======  ===================  ====================  ==========================  =========
Corner  ``clk`` mean (ps)    ``aclk`` mean (ps)    ``aclk`` less ``clk`` (ps)  Run
======  ===================  ====================  ==========================  =========
SS      327.9                328.0                 +0.1                        rel-5-l2
TT      245.8                243.5                 -2.3                        rel-5-l2
FF      199.7                193.6                 -6.0                        rel-5-l2
======  ===================  ====================  ==========================  =========

In ``rel-5-l2``, ``clk`` reaches 11,296 registers and ``aclk`` 211, and the
tree of ``aclk`` took nine delay buffers ahead of its root. The port
registers were within 44.1 ps of the mean on ``clk`` and within 5.0 ps on
``aclk`` at SS, and within 34.2 and 4.3 ps at FF, where sign-off allows
44.45 ps on ``clk``. The worst slew at a clock pin is 51.2 ps at TT, against
60 ps. The clock nets use M2 to M7, with 11 um on M7, as do those of
``xpc`` (4 um on M7).

The loopback stream at two lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With two lanes the slots of a full pass are two cycles apart, and the
grade's loopback register has a second entry (two entries in the layout of
``rel-5-l2``). A beat can be taken from the edge after the beat two ahead of it has left, and
must be taken by the edge before its slot, as with one lane. A capture path
that holds ``lpb_valid`` high while it has beats therefore runs one beat
ahead. Each beat then goes into the second entry three cycles before its
slot, and the source may drop ``lpb_valid`` for one cycle without losing a
pass. A pipeline stage on the ``lpb_*`` wires must pass the beats back to
back, or the source no longer runs ahead. The section "Loopback input" of
the slice interface gives the window of each beat. The bench run
``l2_loopback_gap`` leaves four one-cycle gaps in the source, in mid-pass
and across a pass boundary. It passed on RTL and on the routed netlist of
``rel-5-l2``, as did every other run (12 of 12 on RTL, 12 of 12 on the
netlist).

The ``lpb_*`` inputs also feed the second entry. Their hold was timed with the ``BUFx4`` driver of "Port budgets" and the input changing
as the edge reaches the slice's registers. A capture path that drives the
``lpb_*`` pins through a stronger cell or a shorter wire must hold its data
longer by the difference.

Power and IR drop
~~~~~~~~~~~~~~~~~

In ``rel-5-l2`` the grade has 17 ``VDD`` straps on M9 centred at
x = 8.28 + 21.6k um and 17 ``VSS`` straps at x = 5.08 + 21.6k um
(k = 0 to 16), each 1.6 um wide and running from y = 1.07 to 91.00 um. The
chip's grid connects to every one of them on M9. M8 carries ``VDD`` at
y = 8.28 + 21.6k um and ``VSS`` at y = 5.08 + 21.6k um (k = 0 to 3), and
one more pair near the top edge, ``VDD`` at y = 86.99 um and ``VSS`` at
y = 83.79 um.

Power was measured as for ``xpc``, at TT in functional mode over the bench's
two-lane workload (42.8 us), and the static drop at that power with the M9
pins at 0.70 V.

==========================  =============================================  =========
Figure                      Value                                          Run
==========================  =============================================  =========
Power                       85.0 mW                                        rel-5-l2
Clock network power         8.2 mW                                         rel-5-l2
Leakage power               1.55 mW                                        rel-5-l2
Added SRAM power            18.4 mW, the specification's, on top of        rel-5-l2
                            their Liberty views
IR drop on ``VDD``          1.41% (9.9 mV) at (172.3, 11.9) um             rel-5-l2
IR drop on ``VSS``          1.37% (9.6 mV) at (52.6, 62.1) um              rel-5-l2
==========================  =============================================  =========

The worst node on ``VDD`` is at spectrum bank 3 (``u_banks/g_bank[3]``), and
the one on ``VSS`` is a buffer of the ``clk`` tree.

Scan chains
~~~~~~~~~~~

The chains are balanced for the larger flop count. Chain n still runs from
``scan_in[n]`` to ``scan_out[n]``, and every scan flop inverts at its stage.

=============  ========  ==============  ==========  =========
Chains         Clock     Flops a chain   Data out    Run
=============  ========  ==============  ==========  =========
0, 1, 3, 5     ``clk``   1,613           inverted    rel-5-l2
2, 4, 6        ``clk``   1,614           unchanged   rel-5-l2
7              ``aclk``  209             inverted    rel-5-l2
=============  ========  ==============  ==========  =========

Timing
~~~~~~

Sign-off timed each mode and corner of ``rel-5-l2`` in a session of its own:

=====  ======  ================  ===============  =========
Mode   Corner  Setup WNS (ps)    Hold WNS (ps)    Run
=====  ======  ================  ===============  =========
func   SS      +5.2              +20.6            rel-5-l2
func   TT      +103.5            +15.4            rel-5-l2
func   FF      +146.3            +7.2             rel-5-l2
shift  SS      +846.2            +20.6            rel-5-l2
shift  TT      +860.0            +15.4            rel-5-l2
shift  FF      +868.1            +7.2             rel-5-l2
=====  ======  ================  ===============  =========

As for ``xpc``, the SRAMs have typical views only. The grade's power, clock
and leakage power, its IR drop and every slack of a path through an SRAM are
therefore estimates. The Liberty models' port arcs do not rest on the SRAM
views, because no data port reaches an SRAM without a register between.

Views of the grade
~~~~~~~~~~~~~~~~~~

``make GRADE=xpc_l2 handoff`` builds the grade's views from its last routed
database into ``build/handoff_l2/``, and ``make GRADE=xpc_l2 views`` copies
the LEF, Liberty and SDC files into ``views/xpc_l2/``. The set is that of
``xpc``, with ``xpc_l2`` in place of ``xpc``:

======================================  ==================================================
File                                    Contents
======================================  ==================================================
``xpc_l2.gds``                          the routed block, top cell ``xpc_l2``
``xpc_l2.lef``                          ``MACRO xpc_l2``, the abstract
``xpc_l2_func_SS.lib``, TT, FF          functional mode, ``-max``, cell ``xpc_l2``
``xpc_l2_func_SS_min.lib``, TT, FF      functional mode, ``-min``
``xpc_l2_shift_SS.lib``, TT, FF         scan mode, ``-max``
``xpc_l2_shift_SS_min.lib``, TT, FF     scan mode, ``-min``
``xpc_l2.v``, ``xpc_l2.pg.v``           netlists, module ``xpc_l2``, without and with
                                        supply pins
``xpc_l2.spef``                         one, for SS, TT and FF
``xpc_l2_func_SS.sdc``, TT, FF          functional mode, standing alone
``xpc_l2_shift_SS.sdc``, TT, FF         scan mode, likewise
``SHA256SUMS``                          SHA-256 digests of every file above
======================================  ==================================================

The vias that the layout's DEF defines carry the prefix ``xpc_l2_`` in the
GDS (``xpc_l2_VIA_VIA12``), so a chip that streams both grades into one
library shares only the kit's cells and the SRAM abstracts between them.
``make handoff-merge`` checks that on the two GDS files.

Open items of the grade
~~~~~~~~~~~~~~~~~~~~~~~

The limits of the sign-off in "Open items" hold for the grade as well: the
SRAMs' typical-only views and assumed power, DRC and LVS with the SRAMs as
black boxes and no devices extracted, and no antenna check. Beyond them:

* Clock skew is 77.7 ps, as in ``xpc``. The port registers are
  within the budgets above.
* The global-route view misjudges some paths. After ``rel-5-l2``'s
  detailed route, five endpoints of lane 1's partial products missed setup
  by up to 7.2 ps in sign-off's view, and the ECO stage repaired them with a
  second detailed route (in release 1.3 it was the hold of ``smp_valid``).
* Each grade was signed off alone. Flat timing of both grades in one top
  (see "Flat timing of both grades") gives each the hold slack that it has
  alone, at every corner in both modes. No chip clock tree was built.
