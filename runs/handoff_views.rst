Hand-off views
==============

Chip integration receives the routed ``xpc`` block as a GDS, a LEF abstract,
Liberty models of the functional and scan modes at SS, TT and FF, two
netlists, the extracted parasitics and stand-alone SDCs. ``make handoff``
writes them into ``build/handoff`` from the final layout and reads each one
back, and a read-back that fails stops the target. The LEF, the Liberty files
and the SDCs are also committed under ``views/``, and sign-off checks that
they equal the ones just built.

The first version ran on the final layout of run route-1. For release 1.1 the
models carry the block's own derates, the scan mode has models of its own and
the small views are committed. We ran the new version on the final layout of
``rel-1`` (``HANDOFF=build/handoff_dev``, 4 threads), and views and
read-backs together took 14 min 34 s. Figures below are of ``rel-1`` unless
they say route-1 or rel-2.

Release run rel-2
-----------------

The committed views come from run ``rel-2``. ``make signoff`` built them
there (13.6 min inside the run), and ``make handoff NUM_CORES=8`` on the same
layout built them again from the release commit and read every one back in
14 min 14 s. Both builds gave the same SHA-256 for every view, and sign-off's
``rebuilt`` check passed 19 of 19 against ``views/``::

   check_gds: PASS
   check_lef: PASS
   check_lib: PASS for func at SS (490 port paths, tolerance 1.0 ps)
   check_lib: PASS for shift at FF (492 port paths, tolerance 1.0 ps)
   check_sdc: PASS for shift at FF
   check_spef: PASS
   check_netlist: PASS

The largest difference between a model and the flat block with its derates
was 0.001 ps in every mode and corner. At SS in the functional mode::

   path   side port               nominal   derated     model     diff
   input  max  lpb_valid           34.628     8.167     8.167    0.000
   input  min  lpb_data[30]        67.903    49.217    49.217    0.000
   output max  lpb_ready          221.205   196.753   196.753   -0.000
   output min  dac_data[7]         87.891    68.798    68.798    0.000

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
``xpc.v``                           the final netlist without taps, fillers and decaps, 77,568
                                    instances, equal to the flow's ``6_final.v``
``xpc.pg.v``                        ``VDD`` and ``VSS`` on every instance, for LVS. It keeps the
                                    3,941 taps and 56,996 decaps (well ties and transistors) and
                                    leaves out the fillers, which hold no active area.
``xpc.spef``                        78,268 nets, one extraction for SS, TT and FF
``xpc_func_SS.lib`` and TT, FF      functional mode, for ``-max`` analysis
``xpc_func_SS_min.lib`` and TT, FF  functional mode, for ``-min`` analysis
``xpc_shift_SS.lib`` and TT, FF     scan mode, for ``-max`` analysis
``xpc_shift_SS_min.lib`` and TT,    scan mode, for ``-min`` analysis
FF
``xpc_func_SS.sdc`` and TT, FF      functional mode, standing alone
``xpc_shift_SS.sdc`` and TT, FF     scan mode, standing alone
``SHA256SUMS``                      SHA-256 digests of the views
==================================  ============================================================

The parasitics are extracted as sign-off extracts them: the kit's one set of
OpenRCX rules and the platform's via resistance per cut. On route-1 the file
equalled sign-off's ``SS.spef`` except for its date and for the form of flat
names that hold a slash (``clknet_leaf_14_u_lms\/g_held\[1\]\.held_clk``).
Sign-off rewrites these with ``|`` as the divider. OpenROAD's own form reads
onto ``xpc.v`` with every loaded net annotated, so we keep it. The writer's
``*DATE`` is now replaced by an empty string, so that the same layout gives
the same digest in every run.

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
SS in route-1 the ``smp_*`` budget of 310 ps became::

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

Each mode and corner has two models, written in a session of their own from
the extracted layout and that mode's stand-alone SDC. ``xpc_func_SS.lib`` is
for ``-max`` analysis and ``xpc_func_SS_min.lib`` for ``-min``, and the chip
reads them as a pair::

   read_liberty -max xpc_func_SS.lib
   read_liberty -min xpc_func_SS_min.lib

Both carry the block's on-chip variation derates (``constraints/derates.tcl``,
0.95 early and 1.05 late on cells and nets, 0.90 and 1.10 on the SRAM and
register-file macros), so the chip must not derate the ``xpc`` cell again. The
two files differ only in the clock-to-output tables.

``write_timing_model`` leaves derates out. A model written with the derates in
its session matched the block timed without them to 0.001 ps, so the models
of ``rel-1`` read 20 to 26 ps better than the block with its derates on the
worst port paths at SS, and 39 ps better on output hold. We therefore write
the nominal model first and then correct it port by port from the flat block,
timed in the same session without and then with the derates:

* A setup value moves by the change in that port's worst setup slack, for
  each data edge and capturing clock, and a hold value by the change in its
  worst hold slack. The setup values carry the late derates on the data path
  and the early ones on the capturing clock, and the hold values the reverse.
* An output table is set to the flat block's derated arrival at the load that
  the model pin sees (the SDC's 4 fF and the pin's own capacitance). Away from
  that load it keeps the nominal table's slope, scaled by the derate of the
  driving buffer, because only the last stage depends on the load. The
  ``-max`` file takes the latest arrival with the late derates and the
  ``-min`` file the earliest with the early derates.

One clock-to-output table cannot serve both sides, because the longest and
the shortest path to an output differ by 35 to 55 ps at SS once derated. A
second arc on the same pin does not help, since OpenSTA keeps only the first
of two arcs with the same pins and type (a copy 50 ps faster was ignored for
hold). Liberty ``ocv_derate`` groups scale arc delays, so they reach neither
the setup and hold values nor each output's own shortest path. The
``-max``/``-min`` pair is the standard form that serves every case. The clock
tree path values of the models stay nominal, because they are insertion
delays for balancing the chip's tree rather than timing checks.

Two findings came with the correction. The session's port load has to
include the model pin's own capacitance. The output tables of
``dac_data[12]`` and its neighbours, which have 1.7 fF of wire inside the
block, read 5 ps low at the bare 4 fF and within 0.64 ps with the pin's
capacitance added. Also, ``set_load`` changes in a timed session are not seen
below the load that was timed, because the reduced parasitics keep it. The
tables are therefore not swept in the flat block, and only the session's own
load is timed.

The corrections at ``rel-1``, in ps, over every data port:

======  ==============  ==============  ==================  ===================
Corner  Setup values    Hold values     Late output delays  Early output delays
======  ==============  ==============  ==================  ===================
SS      +16.8 to +31.2  +17.5 to +24.6  +20.2 to +29.7      -55.0 to -34.8
TT      +12.6 to +23.5  +13.1 to +18.5  +15.0 to +23.1      -41.5 to -25.6
FF      +10.2 to +19.2  +10.6 to +15.3  +12.0 to +19.3      -33.9 to -19.9
======  ==============  ==============  ==================  ===================

The output columns are against the nominal table at the port's load. In the
scan mode the setup values reach +38.9 ps at SS, on ``scan_en``, and the
other columns are the same. The reset inputs move by less than 1 ps, because
their bound is a ``set_max_delay -ignore_clock_latency``.

The read-back wraps the two models in a netlist with the block's ports, gives
it the clocks, budgets and loads of the model's session, and compares the
worst setup and hold slack of every data port with the flat block's derated
figure. The tolerance is 1 ps. The resets are left out, because the wrapper
does not replay their exception. So are the inputs that the block does not
read, which have no path. Every other port matched at every mode and corner
within 0.01 ps, so no case is left unmatched. The worst port of each kind:

=====  ======  ============  =================  ========  ========  ========  =====
Mode   Corner  Path          Port               Nominal   Derated   Model     Diff
=====  ======  ============  =================  ========  ========  ========  =====
func   SS      input setup   ``lpb_valid``      55.297    28.861    28.861    0.000
func   SS      input hold    ``axi_rready``     52.301    32.349    32.349    0.000
func   SS      output setup  ``lpb_ready``      221.162   196.997   196.997   0.000
func   SS      output hold   ``dac_data[6]``    83.679    64.617    64.617    0.000
func   TT      input setup   ``lpb_valid``      141.042   121.474   121.474   0.000
func   TT      input hold    ``axi_rready``     31.529    16.700    16.700    0.000
func   TT      output setup  ``lpb_ready``      273.315   255.834   255.834   0.000
func   TT      output hold   ``dac_data[7]``    61.754    47.581    47.581    0.000
func   FF      input setup   ``lpb_valid``      187.779   171.845   171.845   0.000
func   FF      input hold    ``axi_araddr[2]``  19.169    7.533     7.533     0.000
func   FF      output setup  ``lpb_ready``      301.808   288.163   288.163   0.000
func   FF      output hold   ``dac_data[7]``    45.435    34.094    34.094    0.000
shift  SS      input setup   ``scan_en``        6098.748  6065.234  6065.234  0.000
shift  SS      input hold    ``axi_rready``     52.301    32.349    32.349    0.000
shift  SS      output setup  ``scan_out[1]``    6714.155  6684.590  6684.590  0.000
shift  SS      output hold   ``dac_data[6]``    83.679    64.617    64.617    0.000
shift  TT      input setup   ``scan_en``        6310.463  6284.785  6284.785  0.000
shift  TT      input hold    ``axi_rready``     31.529    16.700    16.700    0.000
shift  TT      output setup  ``scan_out[5]``    6765.700  6742.788  6742.788  0.000
shift  TT      output hold   ``dac_data[7]``    61.754    47.581    47.581    0.000
shift  FF      input setup   ``scan_en``        6437.511  6416.329  6416.329  0.000
shift  FF      input hold    ``axi_araddr[2]``  19.169    7.533     7.533     0.000
shift  FF      output setup  ``scan_out[5]``    6792.041  6772.857  6772.857  0.000
shift  FF      output hold   ``dac_data[7]``    45.435    34.094    34.094    0.000
=====  ======  ============  =================  ========  ========  ========  =====

Each read-back compares 490 port paths in the functional mode and 492 in the
scan mode, where ``scan_en`` is timed. The largest difference was 0.009 ps
(``lpb_data[30]``, scan mode at FF). Against the flat block with its
derates, the ``rel-1`` models before this change read better by the whole
derate on every port and by the single table's spread on output hold:

======  ============  =================  =======  =======  =======
Corner  Path          Port               Derated  Before   After
======  ============  =================  =======  =======  =======
SS      input setup   ``lpb_valid``      28.861   55.297   28.861
SS      output setup  ``lpb_ready``      196.997  221.315  196.997
SS      input hold    ``axi_rready``     32.349   52.301   32.349
SS      output hold   ``dac_data[6]``    64.617   103.573  64.617
TT      input setup   ``lpb_valid``      121.474  141.042  121.474
TT      output setup  ``lpb_ready``      255.834  273.467  255.834
TT      input hold    ``axi_rready``     16.700   31.529   16.700
TT      output hold   ``dac_data[7]``    47.581   75.260   47.581
FF      input setup   ``lpb_valid``      171.845  187.779  171.845
FF      output setup  ``lpb_ready``      288.163  301.970  288.163
FF      input hold    ``axi_araddr[2]``  7.533    19.169   7.533
FF      output hold   ``dac_data[7]``    34.094   55.095   34.094
======  ============  =================  =======  =======  =======

All slacks are in ps, without port drivers. The arrivals in the SDC include
the ``BUFx4`` on the clock pin (20.3 ps on ``clk`` at SS in route-1), which the
model's session leaves out, so these slacks hold for that condition only.

Committed views
---------------

``make views`` copies the LEF, the twelve Liberty files and the six SDCs from
``build/handoff`` into ``views/``. Each file's heading is written by its
generator and names it, so the built and the committed file are equal. None
holds a date, a host or an absolute path. Three ``[[rebuilt]]`` entries in
``signoff/xpc.toml`` compare ``views/`` with ``build/handoff``, and
``signoff-run`` now depends on ``handoff-views``, so ``make signoff`` builds
the views before it runs sign-off.

We built the views twice from the same layout, into ``build/handoff_dev`` and
``build/handoff_dev2``. The LEF, the SDCs and all twelve Liberty files were
byte for byte equal. In a scratch checkout whose ``build/handoff`` pointed at
either build, ``signoff run signoff/xpc.toml --only rebuilt`` passed 19 of 19
items (``0 entries differ`` for each Liberty file). The files now in
``views/`` come from the ``rel-1`` layout and must be built again from the
release layout with ``make handoff`` and ``make views``.

Read-backs
----------

==========  ================================================================  ============================
View        Read back by                                                      ``rel-1``
==========  ================================================================  ============================
GDS         KLayout: same digest as ``6_final.gds``, one top cell             pass, 4 macro names placed
            ``xpc`` on the DEF's die, macros placed                           10 times, all empty cells
LEF         OpenROAD, empty database with the technology LEF: class, size,    pass, 260 pins
            every pin's name, direction, use, layer and shapes equal to the
            DEF's, signal shapes on the edge, supplies on M9, M1 to M7
            covered
Liberty     OpenSTA, each ``-max`` and ``-min`` pair against the flat block   pass, both modes at SS, TT
            with its derates, every data port, setup and hold                 and FF
SDC         OpenSTA with ``xpc.v``: no warning, no pattern that matches       pass, 963 commands (func),
            nothing, literal numbers only, and the timer's constraints equal  962 (shift), at each corner
            to those of the flow's SDC once each reference pin is replaced
            by its arrival
SPEF        OpenSTA with ``xpc.v``: no warning, every driver with a load      pass, 115 drivers without a
            annotated                                                         load and so without a wire
Netlist     every instance of ``xpc.v`` in ``xpc.pg.v``, added ones only      pass, 138,505 instances
            taps and decaps, every one tied to ``VDD`` and ``VSS``
==========  ================================================================  ============================

The SDC comparison earned its place in the first trial on route-1. The change
to ``shift.sdc`` (``scan_en`` timed instead of held) came in while the views
were being built, and the read-back flagged the template's stale
``set_case_analysis 1`` at once.

Negative runs
-------------

``tests/run_handoff_broken.sh`` copies a finished hand-off, breaks one view
at a time and runs that view's read-back through make. It passes only if the
read-back fails, with the planted fault in its log and no Tcl or Python
error of its own. On the hand-off of ``rel-1`` it passed in 1 min 20 s:

============  ==============================================  ======================================================
Case          Fault                                           Read-back's message
============  ==============================================  ======================================================
gds           one byte of the library date changed            ``xpc.gds differs from .../6_final.gds``
lef           pin ``smp_valid`` removed                       ``pins of the DEF missing from the abstract: smp_valid``
lib           setup of ``lpb_valid`` at SS 30 ps larger       ``input max lpb_valid: model -1.139 ps, flat with
                                                              derates 28.861 ps``
lib_nominal   both SS models as ``write_timing_model``        ``input max axi_araddr[10]: model 790.364 ps, flat
              writes them, without derates                    with derates 769.971 ps``, and so on for all 490
                                                              port paths
sdc_name      ``smp_ready`` misspelt                          ``get_ports smp_redy matches nothing``
sdc_budget    ``lpb_*`` input budget 10 ps short              ``only in the flow's SDC: set_input_delay 822.461
                                                              -clock [get_clocks {clk}] -max ... lpb_bin[0]``
spef          the net ``smp_valid`` removed                   ``not annotated: smp_valid (1 loads)``
netlist       ``VSS`` of one decap removed                    ``FILLER_0_112 (DECAPx10_ASAP7_75t_L) is not tied to
                                                              VDD and VSS``
============  ==============================================  ======================================================

The first try of ``lib_nominal`` stopped on an error of its own, because the
two copies had the same library name. The second copy is now renamed.

Wall times
----------

Last full run on ``rel-1``, 4 threads, beside a detailed route of another
run on 8 threads. A Liberty pair takes 15 to 25 s more than the single model
of ``rel-1`` did, for the two timings of the flat block.

=======================================  ==========================
Step                                     Time (s)
=======================================  ==========================
GDS copy                                 under 0.1
abstract and netlists                    7.9
extraction                               31.7
arrivals, SS / TT / FF                   49.6 / 44.4 / 47.4
SDC, each mode and corner                under 0.1
Liberty pair, func, SS / TT / FF         106.8 / 95.4 / 100.7
Liberty pair, shift, SS / TT / FF        108.6 / 92.9 / 97.1
GDS read-back                            3.5
LEF read-back                            0.7
Liberty read-back, each mode and corner  0.2
flow's SDC as held, func / shift         12.7 / 11.9
SDC read-back, each mode and corner      4.3 to 5.1
SPEF read-back                           20.9
netlist read-back                        12.2
=======================================  ==========================

Full-rate grade
---------------

A chip places ``xpc`` and the full-rate grade ``xpc_l2`` side by side, and
both layouts have the RTL top ``xpc`` as their top. ``make GRADE=xpc_l2
handoff`` therefore writes the grade's views under the macro name ``xpc_l2``
into ``build/handoff_l2``. The set is the same as for ``xpc``, with
``xpc_l2`` in place of ``xpc`` in every file name (``xpc_l2.gds``,
``xpc_l2_func_SS.lib``, ``xpc_l2.spef`` and so on). The views of ``xpc``
keep the layout's names and came out byte for byte as before.

==========  ==================================================================
View        Name of the macro in ``xpc_l2``'s views
==========  ==================================================================
GDS         top cell ``xpc_l2``. The 27 vias that the DEF defines take the
            prefix (``VIA_VIA12`` becomes ``xpc_l2_VIA_VIA12``). Kit cells and
            the SRAM abstracts keep their names.
LEF         ``MACRO xpc_l2`` with ``FOREIGN xpc_l2 0 0``
Liberty     cell ``xpc_l2`` in the libraries ``xpc_l2_func_SS``,
            ``xpc_l2_func_SS_min`` and the others
Netlists    module ``xpc_l2``, with and without supply pins
SPEF        ``*DESIGN "xpc_l2"``
SDC         the heading names ``xpc_l2``. The SDCs set no ``current_design``.
==========  ==================================================================

KLayout writes the renamed GDS (``flow/handoff/rename_gds.py``) without
timestamps, so the same layout gives the same digest. It writes the records
in its own form, 153.8 MB against 147.3 MB for the layout's GDS, so the copy
cannot be judged by its digest as ``xpc.gds`` is. Its read-back maps every
cell of the layout's GDS to its new name and compares the two cell by cell,
each layer's shapes by XOR and the instances one by one. Every other
read-back takes the macro name from the grade as well. With a view named
``xpc``, each of them fails:

=======  ==========================================  ================================================================
View     Fault                                       Read-back's message
=======  ==========================================  ================================================================
GDS      the layout's own GDS as ``xpc_l2.gds``      ``cell xpc_l2 is missing``, ``top cells ['xpc'], not xpc_l2
                                                     alone`` (87 items)
GDS      one box added to the top on M2              ``cell xpc_l2: layer 20/0: 1 polygons differ``
LEF      ``MACRO``, ``FOREIGN`` and ``END`` ``xpc``  ``macros xpc, not xpc_l2 alone``
Liberty  cell ``xpc`` in the SS ``-max`` model       ``xpc_l2_func_SS.lib holds the cells xpc, not xpc_l2 alone``
Liberty  library ``xpc_func_SS_min``                 ``xpc_l2_func_SS_min.lib is not the library xpc_l2_func_SS_min``
SDC      ``current_design xpc`` added                ``current_design xpc, not xpc_l2``
SPEF     ``*DESIGN "xpc"``                           ``the header names no design xpc_l2``
Netlist  module ``xpc`` in ``xpc_l2.pg.v``           ``xpc_l2.pg.v holds the modules {xpc}, not xpc_l2 alone``
=======  ==========================================  ================================================================

``tests/run_handoff_broken.sh`` still passes on ``xpc``'s views with the
changed read-backs.

Merged GDS
~~~~~~~~~~

A chip that streams both GDS files into one library keeps one structure per
name. ``make handoff-merge`` (``flow/handoff/check_gds_merge.py``) reads
``build/handoff/xpc.gds`` and ``build/handoff_l2/xpc_l2.gds`` and fails on
any name that both hold unless it is a cell of the kit's GDS or an SRAM
abstract (``fakeram*``, ``fakeregfile*``) with the same shapes and instances
in both. On ``xpc.gds`` of ``rel-3`` and ``xpc_l2.gds`` of ``l2-pass-1`` it
passed in 4.9 s::

   shared: 157 names, 153 kit cells, 4 SRAM abstracts
   check_gds_merge: PASS

It fails on these pairs:

==================================================  ===================================================
Second file                                         Result
==================================================  ===================================================
``6_final.gds`` of ``l2-pass-1``, not renamed       32 items: 13 vias and ``xpc`` in both files, and
                                                    ``xpc`` differs on 17 layers and in its instances
``xpc_l2.gds``, a box added to INVx1_ASAP7_75t_L    ``INVx1_ASAP7_75t_L differs: layer 20/0: 1
                                                    polygons differ``
``xpc_l2.gds``, one via renamed back to VIA_VIA12   ``VIA_VIA12 is in both files and is neither a kit
                                                    cell nor an SRAM abstract``
==================================================  ===================================================

The 13 vias of the first case had equal content in both layouts, and only the
top would have been taken wrongly. The rule stays strict all the same, so
that no structure of one block's own rests on the other block's copy.

Committed views of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make GRADE=xpc_l2 views`` copies the LEF, the twelve Liberty files and the
six SDCs into ``views/xpc_l2/``, and three ``[[rebuilt]]`` entries in
``signoff/xpc_l2.toml`` compare them with ``build/handoff_l2``. They stand in
a folder of their own, because ``xpc``'s pattern ``views/xpc_*.lib`` also
matches ``views/xpc_l2_*.lib``. In a scratch copy with ``views/xpc_l2/``
filled, ``signoff run signoff/xpc.toml --only rebuilt`` judged exactly its 19
files and ``signoff/xpc_l2.toml`` its own 19, and both passed. A copy of
``xpc_l2_func_SS.lib`` put into ``views/`` itself made ``xpc``'s check fail
(``13 files are committed and 12 built``). ``signoff-run`` now builds the
hand-off views of both grades. No views of ``l2-pass-1`` are committed,
because it is not a release layout, and until they are, sign-off of the
grade stops in ``rebuilt`` (``there is no file views/xpc_l2/xpc_l2.lef``).

Run on l2-pass-1
~~~~~~~~~~~~~~~~

``make GRADE=xpc_l2 NUM_CORES=4 handoff`` on the final layout of
``l2-pass-1`` took 15 min 35 s (1.6 GB at the peak) and passed every
read-back. The earlier stages in ``build/flow_l2`` had been rebuilt for later
trials, and make would have run the flow again from placement. The layout's
files were therefore given to make as old (``-o build/flow_l2/6_final.gds -o
build/flow_l2/6_final.odb``), and their digests were the same after the run.
The machine was shared with other sessions (a clock-tree repair, a global
placement and three timing sessions of another run).

=======================================  ==========================
Step                                     Time (s)
=======================================  ==========================
GDS, renamed                             3.6
abstract and netlists                    10.2
extraction                               29.3
arrivals, SS / TT / FF                   48.2 / 47.3 / 49.2
Liberty pair, func, SS / TT / FF         94.2 / 99.8 / 104.6
Liberty pair, shift, SS / TT / FF        109.8 / 105.5 / 115.9
GDS read-back                            27.6
LEF read-back                            0.8
Liberty read-back, each mode and corner  0.2
flow's SDC as held, func / shift         12.9 / 13.0
SDC read-back, each mode and corner      4.4 to 4.6
SPEF read-back                           23.1
netlist read-back                        10.5
=======================================  ==========================

The abstract has 260 pins on a 361.8 x 92.07 um outline, 183 signal pins on
M4 and 75 on M5. The models matched the flat block within 0.003 ps on 490
port paths in the functional mode and 492 in the scan mode. The SDCs hold
963 and 962 commands, as for ``xpc``. The SPEF has 103,370 nets, and the
netlist 102,680 instances, 175,586 with the taps and decaps. In the model's
session at SS, which has no port drivers, ``lpb_valid`` has a derated setup
slack of -2.06 ps, where ``rel-3``'s block has +10.8 ps. That session leaves
out the clock pin's buffer that the SDC's arrivals include (20.3 ps at SS in
route-1), and sign-off, with the drivers, found no setup miss in
``l2-pass-1``. The chip's own driver decides the figure.

Left out and estimated
----------------------

* Clock uncertainty is not in the models' arcs, and the models carry no port
  driver. The SDCs and sign-off have a ``BUFx4`` on every input, the clock
  pins included (20.3 ps on ``clk``'s pin and 8.3 ps on ``aclk``'s at SS in
  route-1). The chip's own drivers take their place.
* The output tables away from 4 fF rest on the nominal slope scaled by the
  driver's derate. The read-back times only the 4 fF load.
* The resets' arcs carry the same correction as any input but are not
  compared, because the wrapper does not replay their exception.
* No data port reaches an SRAM or register-file macro without a register
  between, so no arc of the models rests on the macros' typical-only view.
  Each model's heading says so. The block's own paths through them, and so
  sign-off's figures at SS and FF, do rest on it.
* The model's ``area`` is the cells' area, not the outline. The LEF gives the
  outline.
* The LEF has no antenna data, and the kit has no antenna rules.
* ``xpc.pg.v`` was read back for its structure only. No LVS was run on it.
* ``make signoff`` with its new dependency on the views was not run end to
  end. Only the ``rebuilt`` check was run, in the scratch checkout.
* ``README.md`` and ``doc/release.rst`` still name ``xpc_SS.lib``, and the
  README still says that nothing of the hand-off is committed. The section
  on timing models in ``doc/integration.rst`` still says that the models are
  nominal and cover the functional mode only.
