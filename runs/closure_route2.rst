Run route-2: new RTL names, re-ordered chains, SRAM clock leaves
================================================================

Route-2 is ``make route`` and then ``make signoff NUM_CORES=8 -k`` in a fresh
clone of commit ``5f61bad``: the RTL whose registers keep their names through
synthesis (``rtl_proof.rst``), the scan chains re-ordered on the tree and the
SRAM clocks on their own leaves (``hold_buffers.rst``, ``clock_slew.rst``),
and ``scan_en`` timed in the shift mode (``scan_enable_timing.rst``). It ran
before the ECO stage existed. The flow took 82 minutes (detailed routing
2,725 s, 0 violations, 26.1 GB) and sign-off 20 minutes at -j 8.

What changed against base-1
---------------------------

=============================  ===============  ===============
Figure (sign-off)              base-1           route-2
=============================  ===============  ===============
placed cells                   84,763           76,893
cell area (um2)                11,271           10,648
utilization                    58.9%            56.7%
wire length (um)               448,974          438,225
hold buffers at GRT            8,804            985
setup WNS, func SS             +3.7 ps          +12.9 ps
hold WNS, FF                   -5.2 ps (5)      -8.7 ps (10)
hold WNS, TT                   +0.0 ps          -2.0 ps (1)
clock-pin slew, TT             69.6 ps (9)      50.0 ps
RTL-to-netlist proof           250 unproved     passes
slew misses at SS              18 pins          40 pins
power                          80.2 mW          79.4 mW
IR drop                        2.04%            2.04%
SLVT share                     not read         15.2%
=============================  ===============  ===============

Counts of missing endpoints or pins are in parentheses.

Sign-off's own lines for what still fails::

    slack hold/func/FF fail -0.00865 ns (at least 0), u_engine/u_span32/stored_i[21]$_DFF_P_/QN
        to u_engine/input_i[12]$_DFF_P_/SI; 10 of 20297 endpoints miss, by 0.03009 ns in all
    slack hold/func/TT fail -0.002031 ns (at least 0), u_engine/u_span8/g_tap[0].line_i[22]$_DFF_P_/QN
        to u_engine/span8_second$_DFF_P__clone7/SI; 1 of 20297 endpoints miss
    electrical slew/func/SS fail 40 pins over; worst u_lms/u_gate.u_icg/SE 0.3408 ns (at most 0.32)

The clock slew, setup and RTL proof items now pass, and their pending rows
had nothing under them. The own checks all passed: scan shift through the
eight chains (1,370 or 1,371 flops, and 208), four-state, lane bound,
outline (56.7%), SLVT share, fan-out and floorplan.

Diagnosis
---------

The remaining hold misses are all scan inputs, at chain steps between leaves
or between a gated tree and the free tree. The flow's view at global route
had them at +5 ps with the 5 ps margin, so sign-off's extracted view is about
14 ps harsher there. A repair judged on the extracted parasitics closes that
gap, which is what the ECO stage does.

The slew misses sit on the scan-enable tree. In the functional mode, where
global routing repairs electrical limits, ``scan_en`` is a constant and
``repair_design`` leaves its nets alone, so the tree keeps what placement
gave it, and routing added 5 to 7% to its slews. Placement now builds it
with 20% margin on slew and load.
