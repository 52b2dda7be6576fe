Tejat-XPC slice integration notes
=================================

The ``xpc`` block is one slice of the crosstalk and skew precompensator.
Sixteen slices serve the generator's 64 DAC channels, four adjacent channels
each. A slice is a flat ASAP7 hard macro with ten SRAM macros, clocked at
889 ps. It takes samples from the playback engine, sends corrected samples to
the DAC serializer, takes loopback spectra from the capture path and is set
up over AXI4-Lite.

Every measured figure here is from the release run ``rel-3``, which is
``make signoff`` from a fresh clone of the release commit ``4f378da``. The figures were
read from its final database and from sign-off's report on it. The script
``scripts/integration_figures.py`` prints all of them from a run's build
folder, one per line, and stops with an error if a file or a figure is
missing::

   python3 scripts/integration_figures.py BUILD RUN

where ``BUILD`` is the folder that holds the run's ``flow`` and ``signoff``
results and ``RUN`` is the name printed with the figures.

A full-rate grade, ``xpc_l2``, is the same design with two matrix lanes
(105.5 MS/s per channel) on a larger die, 361.80 x 92.07 um. It has the same
pins, clocks, budgets and register map, except that ``ID.LANES`` reads 2 and
the loopback register has a second entry (see "The loopback stream"). It
does not sign off yet, and its views will come with its own release. These
notes are for ``xpc``.

Outline
-------

The core is four times as wide as it is tall and was sized for the
synthesized area at 53% utilization. The specification caps the die at
28,202 um2.

==========================  =======================================  =======
Quantity                    Value                                    Run
==========================  =======================================  =======
Die                         332.64 x 84.78 um (28,201 um2)           rel-3
Core                        330.48 x 82.62 um, 1.08 um inside        rel-3
                            the die on every side
Cells                       78,503, without taps, decaps and         rel-3
                            fillers
Utilization                 57.4% of the core, taps and macros       rel-3
                            counted, decaps and fillers not
SRAM macros                 10, 4,707 um2                            rel-3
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
database of ``rel-3``.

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
pins at the same time. The block's timing assumed no skew between the two
pins, and whatever skew the chip's tree leaves there comes out of the clock
uncertainty (27 ps for setup, 8 ps for hold).

Inside, the block balances its own two trees. ``aclk`` reaches only 210
registers in ``rel-3``, so during clock tree synthesis delay buffers go in
ahead of its root until the estimated mean register latency at the slow
corner is no more than 12 ps short of ``clk``'s. Run ``rel-3`` needed eight
``BUFx4``. The mean latencies from each pin to its registers, as sign-off
measured them on the routed layout, are the same in both modes:

======  ===================  ====================  =======
Corner  ``clk`` mean (ps)    ``aclk`` mean (ps)    Run
======  ===================  ====================  =======
SS      314.6                329.7                 rel-3
TT      235.0                247.4                 rel-3
FF      190.2                199.2                 rel-3
======  ===================  ====================  =======

On the routed layout, sign-off measured ``aclk``'s mean 15.1 ps later than
``clk``'s at SS. It times the paths between the two clocks with these
arrivals.

The port budgets below count from these mean arrivals. The chip's tree must
therefore treat each clock pin as a sink with the block's insertion delay
behind it, so that the slice's registers and the neighbours' registers see
the same edge together. The registers beside the pins are close to the mean.
At SS in ``rel-3`` the ``clk`` port registers were within 35.6 ps of the
mean and the ``aclk`` ones within 9.4 ps.

The common start pulse
~~~~~~~~~~~~~~~~~~~~~~

A stream starts with a one-cycle pulse on ``smp_start``. The latency from
that pulse to the first DAC sample of a frame is one constant for every
frame, reset and slice, because it counts from the pulse and nothing in
between waits. With the built lane count it is 4,544 ``clk`` cycles, which
the bench measured in the sign-off of ``rel-3``. The pulse must reach all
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
cycles. With two lanes they are two cycles apart, so the slice keeps a second
entry behind its loopback register. A capture path that holds ``lpb_valid``
high while it has beats then stays one beat ahead and may drop ``lpb_valid``
for one cycle without losing a pass. A pipeline stage on the ``lpb_*`` wires
must keep the beats in order and pass them back to back, or the source no
longer runs ahead. The interface description gives the exact window of each
beat.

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

After ``rst_n`` falls, the ready and valid outputs fall at a clock edge
within 4 ``clk`` cycles. After it rises, the slice is idle and waits for
``smp_start`` within 8 cycles.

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
its M9 straps. In ``rel-3`` there are 15 ``VDD`` straps centred at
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
workload run (58.2 us, ``clk`` at 889 ps and ``aclk`` at 1,778 ps). The
static IR drop was found at that power, with the M9 pins held at the ideal
supply of 0.70 V. The chip's own drop to the M9 straps comes on top of these
figures.

==========================  ===============================  =======
Figure                      Value                            Run
==========================  ===============================  =======
Power                       79.5 mW                          rel-3
Clock network power         7.7 mW                           rel-3
Leakage power               1.5 mW                           rel-3
IR drop on ``VDD``          2.04% (14.3 mV)                  rel-3
IR drop on ``VSS``          1.97% (13.8 mV)                  rel-3
==========================  ===============================  =======

The specification allows 3% on each rail. The worst drop on both rails is at
the engine's register file, at (87.3, 75.4) um on ``VDD`` and (87.3, 74.6) um
on ``VSS``. For power and IR drop, sign-off adds the specification's assumed
power to every SRAM instance, on top of what the macros' Liberty views give.
In ``rel-3`` that comes to 18.4 mW:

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

The block routes its signals on M2 to M7. Its clock nets use M2 to M6 in
``rel-3``. Over the block, M8 and M9 carry power only, and signals of the top
must stay off M1 to M7 over it. Sign-off's routing check of ``rel-3`` found
no signal net above M7.

Scan
----

Full scan uses eight chains. Chains 0 to 6 hold the ``clk`` flip-flops and
chain 7 the ``aclk`` ones, and chain n runs from ``scan_in[n]`` to
``scan_out[n]``. Only the four reset synchronizer flops stay out of the
chains. Every scan flop inverts at its stage, so a chain of even length
passes its data through unchanged and one of odd length inverts it.

==========  ========  ==============  ==========  =======
Chains      Clock     Flops a chain   Data out    Run
==========  ========  ==============  ==========  =======
0, 2, 4     ``clk``   1,370           unchanged   rel-3
1, 3, 5, 6  ``clk``   1,371           inverted    rel-3
7           ``aclk``  208             unchanged   rel-3
==========  ========  ==============  ==========  =======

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

Sign-off timed each mode and corner of ``rel-3`` in a session of its own,
with extracted parasitics. The worst slacks were:

=====  ======  ================  ===============  =======
Mode   Corner  Setup WNS (ps)    Hold WNS (ps)    Run
=====  ======  ================  ===============  =======
func   SS      +6.5              +18.5            rel-3
func   TT      +121.6            +15.4            rel-3
func   FF      +175.4            +8.0             rel-3
shift  SS      +842.9            +18.5            rel-3
shift  TT      +857.9            +15.4            rel-3
shift  FF      +867.0            +5.8             rel-3
=====  ======  ================  ===============  =======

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

DRC and LVS of ``rel-3`` took the SRAMs as black boxes with their LEF
pins. The kit has no LVS deck, so the check traced the metal and vias to the
cells' pins and extracted no devices.

Open items
----------

The block signs off. ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release``
from a fresh clone of the release commit ``4f378da`` (run ``rel-3``) ends
``SIGNOFF PASS`` with the lock compared and nothing pending. It met setup at
SS by 6.5 ps, hold at FF by 8.0 ps in the functional mode and 5.8 ps in the
shift mode, and clock-pin slew with 47.9 ps at TT.

These limits of the sign-off remain:

* The SRAMs have typical views only, so every timing figure for a path
  through an SRAM is an estimate (see Timing models and figures).
* The SRAMs' power is the specification's assumed figure on top of their
  Liberty views, not a measurement (see Power).
* DRC and LVS take the SRAMs as black boxes, and LVS extracts no devices
  because the kit has no LVS deck (see Hand-off views).
* The kit has no antenna rules, so no antenna check was run.
