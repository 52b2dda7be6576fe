Hand-off views of route-1
=========================

Chip integration receives the routed ``xpc`` block as a GDS, a LEF abstract,
Liberty models of the functional mode at SS, TT and FF, two netlists, the
extracted parasitics and stand-alone SDCs. ``make handoff`` writes them into
``build/handoff`` from the final layout and reads each one back, and a
read-back that fails stops the target. None of it is committed. We ran it on
the final layout of run route-1 (``HANDOFF=build/handoff_dev``, 2 threads),
and views and read-backs together took 10 min 16 s.

Views
-----

==================================  ============================================================
File                                Contents
==================================  ============================================================
``xpc.gds``                         the GDS that sign-off judged, copied byte for byte. The ten
                                    SRAM and register-file instances are empty cells of the
                                    macros' names (the kit has a LEF but no layout for them), so
                                    their layout must be merged in at the chip.
``xpc.lef``                         ``CLASS BLOCK``, 332.64 x 84.78 um. 258 signal pins, 183 on
                                    M4 (east and west) and 75 on M5 (north and south), each
                                    24 nm wide and 192 nm deep at the edge. 15 ``VDD`` and 16
                                    ``VSS`` M9 straps as ``POWER`` and ``GROUND`` pins. One
                                    obstruction over the whole block on each of M1 to M8.
``xpc.v``                           the final netlist without taps, fillers and decaps, 86,192
                                    instances, equal to the flow's ``6_final.v``
``xpc.pg.v``                        ``VDD`` and ``VSS`` on every instance, for LVS. It keeps the
                                    3,941 taps and 54,601 decaps (well ties and transistors) and
                                    leaves out the fillers, which hold no active area.
``xpc.spef``                        86,890 nets, one extraction for SS, TT and FF
``xpc_SS.lib`` and TT, FF           functional mode, from ``write_timing_model``
``xpc_func_SS.sdc`` and TT, FF      functional mode, standing alone
``xpc_shift_SS.sdc`` and TT, FF     scan mode, standing alone
``SHA256SUMS``                      digests of the views
==================================  ============================================================

The parasitics are extracted as sign-off extracts them: the kit's one set of
OpenRCX rules and the platform's via resistance per cut. The file equals
sign-off's ``SS.spef`` of route-1 except for its date and for the form of
flat names that hold a slash (``clknet_leaf_14_u_lms\/g_held\[1\]\.held_clk``).
Sign-off rewrites these with ``|`` as the divider. OpenROAD's own form reads
onto ``xpc.v`` with every loaded net annotated, so we keep it.

Stand-alone constraints
-----------------------

The flow's SDC counts each port budget from the clock's mean arrival at the
registers, through sign-off's ``at_mean_arrival``. That gives a
``-reference_pin`` to the register nearest the mean, and OpenSTA then adds
that register's late clock arrival to a ``-max`` delay and its early arrival
to a ``-min`` one, for inputs and outputs alike. The arrival moves by 130 ps
from SS to FF, so one number cannot serve all corners, and the hand-off
carries one SDC for each mode and corner. Each is written from a template
(``constraints/handoff/func.sdc`` and ``shift.sdc``, with ``derates.sdc`` and
``ports.sdc``) with the arrivals of that corner worked in. For example, at
SS the ``smp_*`` budget of 310 ps becomes::

   set_input_delay -clock clk -max 670.390 [get_ports {smp_chan[*] smp_data[*] smp_start smp_valid}]
   set_input_delay -clock clk -min 307.618 [get_ports {smp_chan[*] smp_data[*] smp_start smp_valid}]
   set_output_delay -clock clk -max -50.390 [get_ports smp_ready]
   set_output_delay -clock clk -min -307.618 [get_ports smp_ready]

The arrivals come from the flow's own ``func.sdc`` on the extracted layout,
one session a corner. Their midpoints equal sign-off's reference figures of
route-1 at every corner, in both modes, and the worst slacks of these
sessions equal sign-off's functional ones (-0.544, +113.622 and +170.137 ps
for setup, +4.700, +4.367 and -0.894 ps for hold).

======  ======  ========================================================  ========  ========  ========
Corner  Clock   Reference register                                        Early     Late      Midpoint
======  ======  ========================================================  ========  ========  ========
SS      clk     ``u_engine/u_multiply0/out_q[9]$_DFF_P_``                 307.618   360.390   334.004
SS      aclk    ``u_axi.state[0]$_DFF_P_``                                313.155   356.516   334.836
TT      clk     ``u_banks/g_bank[3].g_data[1].held_copy$_DFF_P__clone1``  233.753   269.403   251.578
TT      aclk    ``u_axi.state[0]$_DFF_P_``                                235.664   268.295   251.980
FF      clk     ``u_engine/u_span4/out_i[0]$_DFF_P_``                     189.774   220.821   205.298
FF      aclk    ``u_axi.state[0]$_DFF_P_``                                190.274   216.514   203.394
======  ======  ========================================================  ========  ========  ========

The scan mode uses the functional arrivals. The tree is the same in both
modes, and sign-off's references of route-1 were equal in them. The shift SDC follows the current
``shift.sdc``, in which ``scan_en`` is a timed input with the 3 ns scan
budget. Route-1's sign-off still held ``scan_en`` at 1 in that mode.

Liberty models
--------------

Each model is written in a session of its own, from the extracted layout and
that corner's functional SDC, with two things held back. The ports' drivers
are left out, because ``write_timing_model`` counts the clock port's driver
into every arc. The derates are left out too, because it ignores them: the
setup and hold values of a model written with the block's derates in the
session matched the block timed without them to 0.001 ps. The model must also be written before
anything in the session is timed. Once arrivals are known, the timer keeps
each net's reduced parasitics, and the load sweep behind the output tables
then misses them, which put 11 to 12 ps on every output arc of our first
model.

The read-back wraps the model alone in a netlist with the block's ports,
gives it the clocks and the budget and load of each reference port, and
times the worst input and output path of each kind against the flat block
under the same constraints. The tolerance is 1 ps. The model's setup and
hold values are single numbers at zero input slew, and its output arcs are
tables over load, so only the five decimals of the file and the
interpolation at 4 fF can differ. Hold to an output is shown but not judged:
each output has a single table, which serves hold as well.

======  ==============  ===============  ============  ============  =======  ==========
Corner  Path            Port             Flat (ps)     Model (ps)    Diff     With OCV
======  ==============  ===============  ============  ============  =======  ==========
SS      input setup     ``lpb_valid``    16.701        16.701        0.000    -11.062
SS      output setup    ``lpb_ready``    240.333       240.496       +0.163   215.730
SS      input hold      ``axi_rready``   56.921        56.921        0.000    35.917
SS      output hold     ``scan_out[0]``  92.856        115.913       +23.057  72.432
TT      input setup     ``lpb_valid``    124.540       124.541       +0.001   104.004
TT      output setup    ``lpb_ready``    280.016       280.181       +0.165   261.947
TT      input hold      ``axi_rready``   32.919        32.919        0.000    17.256
TT      output hold     ``scan_out[1]``  69.694        83.411        +13.717  54.121
FF      input setup     ``lpb_valid``    180.534       180.534       0.000    164.008
FF      output setup    ``lpb_ready``    305.077       305.235       +0.158   290.690
FF      input hold      ``axi_rready``   19.708        19.708        0.000    7.135
FF      output hold     ``scan_out[1]``  54.705        65.527        +10.822  42.081
======  ==============  ===============  ============  ============  =======  ==========

The last column is the flat block with its derates, still without port
drivers. The ``-11.062`` ps at SS holds for that condition only. The
arrivals in the SDC include the ``BUFx4`` on the clock pin (20.3 ps on
``clk`` at SS), which the model's session leaves out, and with the drivers
in place the same SDC gives ``lpb_valid`` +4.9 ps.

Read-backs
----------

==========  ================================================================  ============================
View        Read back by                                                      Route-1
==========  ================================================================  ============================
GDS         KLayout: same digest as ``6_final.gds``, one top cell             pass, 4 macro names placed
            ``xpc`` on the DEF's die, macros placed                           10 times, all empty cells
LEF         OpenROAD, empty database with the technology LEF: class, size,    pass, 260 pins
            every pin's name, direction, use, layer and shapes equal to the
            DEF's, signal shapes on the edge, supplies on M9, M1 to M7
            covered
Liberty     OpenSTA, table above                                              pass at SS, TT and FF
SDC         OpenSTA with ``xpc.v``: no warning, no pattern that matches       pass, 963 commands (func),
            nothing, literal numbers only, and the timer's constraints equal  962 (shift), at each corner
            to those of the flow's SDC once each reference pin is replaced
            by its arrival
SPEF        OpenSTA with ``xpc.v``: no warning, every driver with a load      pass, 122 drivers without a
            annotated                                                         load and so without a wire
Netlist     every instance of ``xpc.v`` in ``xpc.pg.v``, added ones only      pass, 144,734 instances
            taps and decaps, every one tied to ``VDD`` and ``VSS``
==========  ================================================================  ============================

The SDC comparison earned its place in the first trial. The change to
``shift.sdc`` (``scan_en`` timed instead of held) came in while the views
were being built, and the read-back flagged the template's stale
``set_case_analysis 1`` at once.

Negative runs
-------------

``tests/run_handoff_broken.sh`` copies a finished hand-off, breaks one view
at a time and runs that view's read-back through make. It passes only if the
read-back fails, with the planted fault in its log and no Tcl or Python
error of its own. On the hand-off of route-1 it passed in 1 min 51 s:

============  ==============================================  ======================================================
Case          Fault                                           Read-back's message
============  ==============================================  ======================================================
gds           one byte of the library date changed            ``xpc.gds differs from .../6_final.gds``
lef           pin ``smp_valid`` removed                       ``pins of the DEF missing from the abstract: smp_valid``
lib           setup of ``lpb_valid`` at SS 30 ps larger       ``input max lpb_valid 16.701 -13.299 -30.000 ... FAIL``
sdc_name      ``smp_ready`` misspelt                          ``get_ports smp_redy matches nothing``, with two
                                                              warnings 366
sdc_budget    ``lpb_*`` input budget 10 ps short              ``only in the flow's SDC: set_input_delay 850.390
                                                              -clock [get_clocks {clk}] -max ... lpb_bin[0]``
spef          the net ``smp_valid`` removed                   ``not annotated: smp_valid (1 loads)``
netlist       ``VSS`` of one decap removed                    ``FILLER_0_112 (DECAPx10_ASAP7_75t_L) is not tied to
                                                              VDD and VSS``
============  ==============================================  ======================================================

Wall times
----------

Second full run, 2 threads, with another flow run and a sign-off on the machine:

=======================================  ==========
Step                                     Time (s)
=======================================  ==========
GDS copy                                 0.1
abstract and netlists                    10.5
extraction                               35.7
arrivals, SS / TT / FF                   58.8 / 68.1 / 51.6
SDC, each mode and corner                under 0.1
Liberty, SS / TT / FF                    84.3 / 90.8 / 81.7
GDS read-back                            5.7
LEF read-back                            0.9
Liberty read-back, each corner           0.2
flow's SDC as held, func / shift         18.9 / 21.8
SDC read-back, each mode and corner      7.4 to 7.6
SPEF read-back                           26.8
netlist read-back                        13.2
=======================================  ==========

Left out and estimated
----------------------

* The Liberty delays are nominal for the corner, without on-chip variation
  or clock uncertainty. On the port paths above the block's derates cost 20
  to 28 ps at SS and 13 to 17 ps at FF. A derate on the model cell reaches
  its output arcs but not its setup and hold values, so the chip must add
  the block's variation as a margin on its paths to and from the slice.
* Hold to an output reads 11 to 23 ps better in the model than in the block,
  because of the single table.
* The models carry no port driver, and the SDC and sign-off a ``BUFx4`` on
  every input, the clock pins included (20.3 ps on ``clk``'s pin and 8.3 ps
  on ``aclk``'s at SS). The chip's own drivers take their place.
* No data port reaches an SRAM or register-file macro without a register
  between, so no arc of the models rests on the macros' typical-only view.
  Each model's heading says so. The block's own paths through them, and so
  sign-off's figures at SS and FF, do rest on it.
* The model's ``area`` is the cells' 15,936 um2, not the outline. The LEF
  gives the outline.
* There is no Liberty of the scan mode.
* The LEF has no antenna data, and the kit has no antenna rules.
* ``xpc.pg.v`` was read back for its structure only. No LVS was run on it.
* Every figure here is of route-1, whose flow predates the ECO stage and the
  timed ``scan_en``. ``make handoff`` on the release run renews them.
