Closure baseline (run base-1)
=============================

We ran ``make signoff NUM_CORES=8 -k`` once, uninterrupted, from a fresh clone
of commit ``3797b3a`` (the frozen RTL of route-1, the north-macro fix and the
outline limit in the lock), under ``/usr/bin/time -v``. It is the starting
point of the closure work. Three other jobs shared the machine during the
run, so the detailed route took longer than in route-1.

==========================  ===============================================
Wall time of make signoff   1 h 45 min (flow 78 min, sign-off 22 min at -j 8, own checks 5 min)
Peak memory                 26.1 GB (detailed routing)
Detailed routing            2,669 s, 0 violations
Hold buffers at global      8,804 (``scripts/report_hold_buffers.tcl``)
route
Verdict                     ``SIGNOFF FAIL``: slack and electrical fail, rtl and clocks open
Own checks                  scan shift (8 chains), four-state, lane bound, outline, SLVT, fan-out, floorplan: all pass
==========================  ===============================================

Sign-off's own lines for the items that did not pass::

    slack hold/func/FF fail -0.005224 ns (at least 0), u_engine/u_span2/out_i[22]$_DFF_P_/QN
        to u_banks/g_bank[3].pair[9]$_DFFE_PP_/SI; 5 of 20317 endpoints miss, by 0.008432 ns in all
    slack hold/shift/FF fail (the same endpoint)
    electrical slew/func/SS fail 18 pins over; worst fanout327/A 0.3268 ns (at most 0.32),
        u_lms/result_word[15]$_DFFE_PP_/SE 0.3265 ns (at most 0.32)
    clocks slew/func/TT fail 69.587 ps (at most 60), u_rotator/ram_address[7]$_DFF_P_/CLK; 9 of 9816 pins over
    rtl registers fail 250 of 9692 registers' next states differ from the RTL

Setup now passes at SS with 3.7 ps (route-1 missed by 0.5 ps), so the pending
row for it has nothing under it. The misses are those of route-1 in kind:
hold on scan inputs at FF, clock-pin slew on the rotator's leaf, and the
RTL proof. The electrical miss is new and lies on the scan-enable tree
(``fanout327`` is one of its buffers), 7 ps over the slew limit at SS.

The figures of the run, from sign-off's report: 76,329 cells at synthesis,
84,763 placed cells, cell area 11,271 um2, 58.9% utilization, wire
448,974 um, 0 router violations, power 80.2 mW, IR drop 2.04%, worst setup
+3.7 ps (func SS), worst hold -5.2 ps (FF), clock skew 55 ps, port skew
23 ps.

The runs that follow fix these at their causes (``hold_buffers.rst``,
``rtl_proof.rst``, ``clock_slew.rst``, ``scan_enable_timing.rst``).
