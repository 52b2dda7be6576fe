First full pass of the full-rate grade (l2-pass-1)
==================================================

Run l2-pass-1 took ``xpc_l2`` (two lanes, RTL of commit ``09e36a5``) from
synthesis to GDS with the flow of commit ``80ba8cd`` and ran
``signoff run signoff/xpc_l2.toml`` and the project's own checks on it, on 8
threads in ``build/flow_l2``. It was built in four ``make GRADE=xpc_l2``
invocations (placement, clock tree, global route, then ``make -k signoff``),
so its wall time is the sum of its stages, and the placement stages ran
twice because a second synthesis gave a netlist file with other bytes and
the same placement result.

================================  ==============================
Stages, synthesis to GDS          145.7 min (ECO 62.0 min, detailed route 42.5 min)
Sign-off run                      about 15 min, both modes (its slowest check ended at 873 s)
Peak memory                       36.0 GB, in the ECO stage's second detailed route
================================  ==============================

Stage times (s)::

   synth 200, floorplan 19, place_global 824, place_detail 61, place_repair 46,
   cts 41, cts_repair 418, cts_shift 77, route_global 761, route_detail 2547,
   eco 3722, finish 14, gds 12

Placement
---------

The outline is the one that the rule gives at the freeze: core 359.64 x
89.91 um, die 361.80 x 92.07 um. Placement met setup at SS in the flow's
estimate with scan, clock gates, OCV and uncertainty (``make report``)::

   slow corner: setup WNS 0.3 ps, TNS 0.0 ps; hold WNS 19.0 ps, TNS 0.0 ps
   g_lane[1]   0.3  g_lane[1].u_lane/g_vector[1].part[3]$_DFF_P_/QN -> g_lane[1].u_lane/u_partial/re_im[0][18]$_DFF_P_/D
   u_lms       1.6  u_lms/error_im[5]$_DFFE_PP_/QN -> u_lms/g_entry[0].u_partial/im_re[0][16]$_DFF_P_/D
   u_loopback  9.3  lpb_valid -> u_loopback.g_second.spare_slot[3]$_DFFE_PP_/D
   g_lane[0]  31.4  g_lane[0].u_lane/g_vector[1].part[7]$_DFF_P_/QN -> g_lane[0].u_lane/u_partial/re_im[0][18]$_DFF_P_/D

The worst paths are the lane and LMS partial products, as in ``xpc``, and
no path that only two lanes create missed, so no RTL change followed. Lane
1's worst path spends 186 ps in three placement buffers between its vector
register and the product array, against 31 ps of slack on lane 0's copy.

The zones kept their order with one exception. Lane 0 sits beside
coefficient bank 0 (centre x = 229 um, north) and the LMS's two multiplier
entries between the banks, but lane 1 was placed at the east end (centre
x = 329 um, south), 80 um east of bank 1 and partly in the loopback zone,
under the rotator (centre x = 320 um, north). Global placement has no region
for the lanes. The crossbar's read data runs along the middle band on M6, as
the layout picture shows, and global route had no overflow (M2 43%, M3 35%,
M6 20% of their resources).

The scan chains are balanced for the larger count: seven chains of 1,613 or
1,614 ``clk`` flops and one of 208 ``aclk`` flops.

Routing and ECO
---------------

At global route the setup margin of 35 ps (``setup_correlation.rst``) left
+13.7 ps in the flow's view after the last incremental route. Sign-off's
view of the detailed route missed by 19.55 ps, and the ECO stage repaired it
in two rounds, each a detailed route of the whole block::

   func round1_before: setup SS -19.55 ps (4 misses), hold FF 1.94 ps (0 misses), clock-pin slew TT 59.72 ps (0 over)
   func round2_before: setup SS 5.16 ps (0 misses), hold FF 5.99 ps (0 misses), clock-pin slew TT 59.74 ps (0 over)
   func final: setup SS 5.15 ps (0 misses), hold FF 7.73 ps (0 misses), clock-pin slew TT 59.74 ps (0 over)
   round1: 1760.14 s, peak 35867004 kB
   round2: 1792.55 s, peak 35990000 kB

Round 1 resized 6 cells and added 58 hold buffers; round 2 added one hold
buffer and took as long again. The ECO stage's own report already listed
two max-slew misses, which it does not repair.

Sign-off
--------

::

   PASS  slack        36 of 36 items passed, 203 s
   FAIL  electrical   11 of 13 items passed, 199 s
   FAIL  clocks       13 of 16 items passed, 501 s
   FAIL  ir           0 of 2 items passed, 772 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL xpc_l2 (not signed off): 25 passed; failed: ir, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Everything else passed, among it setup and hold in both modes at every
corner, gate-level simulation of the twelve runs from random starts and all
ones, equivalence, the RTL-to-netlist proof, coverage, mutants, crossings,
routing, DRC, LVS, power, the grid and the goals (``bench_frame_cycles``
512, ``bench_lanes`` 2). The own checks passed: scan shift of all eight
chains, four-state reset, lane-path bound (16 cycles at both lane counts),
random-start resets (60 of 60), outline (57.8%), SLVT share (12.4%),
control fan-out (at most 24 sinks) and floorplan. ``make -k signoff`` was
stopped after the random-start runs, because a clock-tree change committed
during the run made make rebuild the layout for its last check; the outline,
SLVT, fan-out and floorplan checks were then run by hand on this run's
``6_final.odb``.

Failures by class
-----------------

================  ===========================================  =========================================
Class             Worst figures                                Cause, as far as known
================  ===========================================  =========================================
IR drop           3.42% on VDD, 3.52% on VSS (3%), 23.9 and    The grid is the one of ``xpc`` (2.04%),
                  24.6 mV at the engine's delay line           and the grade draws 86.5 mW against
                  (91.3, 82.7 um)                              79.5. Why the peak sits at the delay
                                                               line was not traced.
Port skew         48.9 ps at SS, 51.8 at TT, 54.8 at FF        All over-limit registers are lane 1's.
                  (44.45 ps), 4 or 5 of 204 port registers     Its tree reached ten eastern leaves
                                                               through a detour and is late
                                                               (``hold_buffers_l2.rst``); fixed in
                                                               ``flow/cts.tcl`` after this run.
Max slew          330.9 and 323.8 ps at SS (320 ps), on one    A long net from ``u_pass_control/_1259_``
                  pass-control net, both modes                 to a placement buffer; the ECO stage
                                                               repairs timing only.
Record            no row for ``xpc_l2`` in runs/signoff.csv     The grade has not signed off yet.
================  ===========================================  =========================================

Each class stands in ``signoff/pending``. Run again on this layout with
those rows (``--only ir,clocks,electrical,record``), the four checks read
OPEN and the verdict ``SIGNOFF PARTIAL``, so every row matches a failing
item.

Beside sign-off's checks, the grade misses the aim of at most 3% hold
buffers: 3,332 on the final layout (3.25% of 102,670 cells), 3,273 at global
route. The causes and a first fix are in ``hold_buffers_l2.rst``. Clock skew
is 88.4 ps against ``xpc``'s 64.0, and the clock-pin slew at TT 59.74 ps,
just under the limit of 60.

Against ``xpc``'s release run (``scripts/compare_runs.py``):

====================  ======  =========
Figure                rel-3   l2-pass-1
====================  ======  =========
Placed cells          78,503  102,670
Hold buffers          1,955   3,332
Cell area (um2)       10,859  13,849
Utilization (%)       57.4    57.8
Setup, func, SS (ps)  +6.5    +5.2
Hold, func, FF (ps)   +8.0    +7.7
Hold, shift, FF (ps)  +5.8    +7.7
Hold, func, TT (ps)   +15.4   +14.9
Clock skew (ps)       64.0    88.4
Clock-pin slew (ps)   47.9    59.7
Leakage power (mW)    1.50    1.55
Total power (mW)      79.5    86.5
IR drop (%)           2.04    3.52
====================  ======  =========

Power and IR drop are estimates, since the SRAMs have typical views only.
The picture ``final_l2_pass1.png`` is this run's final layout.

Not done: the hand-off views of the grade, a second detailed route with the
clock-tree change, a region or macro move that puts lane 1 beside bank 1,
and a repair of the grid and of the slew misses.
