First clock tree and routing
============================

Two runs took the placed design through the clock tree, global and detailed
routing, fill and GDS, at 8 threads (run route-a's detailed routing at 6).
Run route-a used the RTL of the trial netlist. Its timing missed only in the
first stage of the complex products, so the RTL was changed and run route-1
went through the whole flow again from synthesis.

Clock tree
----------

The SRAM clock pins are taken off their nets before ``clock_tree_synthesis``
and each is put back on the nearest leaf net of its register tree afterwards
(``flow/cts.tcl``). The register file hangs on the engine's gated tree, the
other nine SRAMs on the free ``clk`` tree, the nearest leaf driver 2 to 42 um
away. Buffers are ``BUFx24`` at the root and ``BUFx12f``, ``BUFx8`` and
``BUFx4`` below, with clock wires estimated on M5. ``aclk`` reaches its 210
registers through a short tree, so eight ``BUFx4`` go in ahead of its root:

::

   mean latency clk - aclk at the slow corner: 201.3 ps
   ...
   mean latency clk - aclk at the slow corner: 27.9 ps
   mean latency clk - aclk at the slow corner: 3.3 ps
   aclk delay buffers: 8

Register latency at the slow corner (midway between early and late, route-a,
after the tree) by the clock gate that feeds it:

=====================  ======  =====  =====  =====
Tree                   Sinks   Min    Mean   Max
=====================  ======  =====  =====  =====
``clk``, free          4,057   300.9  318.8  352.3
engine gate            2,844   314.0  325.3  361.0
lane gate              701     315.1  324.8  338.0
LMS gate               575     316.9  330.9  345.4
rotator gate           487     303.1  323.1  337.7
``aclk``               210     312.4  314.2  316.1
=====================  ======  =====  =====  =====

The paths that missed
---------------------

In route-a every failing endpoint was a partial product of a 16 x 8 product
(lane, LMS) or the LMS error:

::

   Startpoint: g_lane[0].u_lane/coef_operand[1]$_DFF_P_
   Endpoint: g_lane[0].u_lane/qq_low[22]$_DFF_P_
    343.4  343.4   clock network delay (propagated)
   ...    1194.9   data arrival time
           -20.7   slack (VIOLATED)

The product path has 29 cells and about 800 ps of logic, so repair and Vt
swapping could not close it. The error path waited for ``beat_valid`` through
the word select before a 17-bit subtraction. Both were fixed in the RTL,
without a change of latency. ``xpc_complex_partial`` takes 16 x 4 products
in the first stage and adds them up in the second, and the error word is
selected by the beat's bin alone. The lane, rotator and LMS now share that
module. It cost 6,058 cells (70,281 to 76,339 at synthesis), most of them
flip-flops of the nibble products.

Results
-------

===========================  ==============  ==============
Stage (slow corner, ps)      route-a         route-1
===========================  ==============  ==============
placed, ideal clocks         -11.2           +8.4
after the tree, repaired     -25.8 / -288.3  -0.6 / -0.6
hold buffers at the tree     2,202           8,794
global route, repaired       -44.0 / -750.8  -3.1 / -3.1
global route overflow        0               0
detailed route violations    0               0
detailed route time          37 min          35 min
===========================  ==============  ==============

Global routing used at most 42% of M2 and 0.5% of M7, with no overflow. The
8,794 hold buffers of route-1 added 4.1% of cell area, four times as many as
in route-a. The last endpoint that hold repair reported was a scan input, but
where the buffers sit was not counted in this run. They are the next thing to
look at, together with the skew between leaf clusters.

Sign-off of route-1 (``signoff run signoff/xpc.toml``, extracted parasitics,
each mode and corner alone) found these misses:

::

   fail setup/func/SS: -0.000544 ns (at least 0), g_lane[0].u_lane/coef_operand[20]$_DFF_P_/QN
        to g_lane[0].u_lane/u_partial/re_re[1][16]$_DFF_P_/D; 2 of 20319 endpoints miss
   fail hold/func/FF: -0.000894 ns (at least 0), u_engine/u_span2/out_i[14]$_DFF_P_/QN
        to u_banks/g_bank[3].pair[4]$_DFFE_PP_/SI; 1 of 20317 endpoints miss
   fail slew/func/TT: 72.848 ps (at most 60), u_rotator/ram_address[3]$_DFF_P_/CLK; 16 of 9816 pins over

The clock slew misses are 16 register clock pins on one leaf net of the
rotator's gated tree. The setup and hold misses are under 1 ps. An ECO stage
on the routed database is the planned fix for all three, and signoff/pending
lists them with these figures.

Not checked here: the macros' north edge sat 12 nm above the core in both
runs, because ``place_macro`` rounds y up to the 48 nm grid. The project's
floorplan check found it on the final database, and ``flow/macros.tcl`` now
rounds the north macros down first. Run route-1 was made before that fix, so
a fresh build moves the five north macros down by 12 nm and its figures can
differ slightly from these.
