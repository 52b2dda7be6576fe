ECO stage on the routed database
================================

``make eco`` (``flow/eco.tcl``, with ``flow/eco_report.tcl`` as its judge)
runs between detailed routing and fill. It extracts the routed database with
the same OpenRCX rules and via resistances that sign-off uses, and times each
mode at SS, TT and FF in a session of its own, with sign-off's SDCs and
derates. With those parasitics it repairs clock-pin slew, setup and hold
(margins of 4, 5 and 5 ps), legalizes the new cells with every old cell
locked, destroys the wires of each net whose pins changed and routes only
those again. It then extracts and judges the result and writes
``reports/eco.rpt`` with the figures before and after and every change.

Correlation
-----------

On route-2's routed database the stage's own view before repair equalled
sign-off's to the picosecond::

    func before: setup SS 12.87 ps (0 misses), hold FF -8.65 ps (10 misses), clock-pin slew TT 50.02 ps (0 over)
    sign-off:    slack hold/func/FF fail -0.00865 ns (at least 0) ... 10 of 20297 endpoints miss

Failures met on the way
-----------------------

Two trials on route-2's database stopped, and each left a fix in the stage:

* ``repair_design`` on the mix of extracted and global-route parasitics
  stopped with ``RSZ-0074 Failed to build tree from global routes for pin
  g_lane[0].u_lane/u_partial/_10674_/Y``. The stage no longer repairs data-net
  slew. The one class of slew miss (the scan-enable tree, a constant in the
  functional mode) gets its margin at placement instead.
* After the repair (42 cells, 84 nets), ``detailed_route`` stopped at 40% of
  its first pass with ``[ERROR DRT-1231] Pin u_engine/input_i\[0\]$_DFF_P_/SE
  does not have access point``, on a net that the ECO had not touched. The
  stage now destroys that pin's net's wires too and routes again, up to three
  times. If routing still fails, it writes the routed database unchanged,
  prints ``ECO NOT APPLIED`` and says so in ``reports/eco.rpt``, so that
  sign-off judges the layout as routed.

A third trial, the first run of the stage inside the release run, was killed
by the kernel for memory: its detailed route (27 GB) met two other routing
sessions on the machine. The stage's router alone needs as much memory as
the full detailed route, because it works on the whole block.

Release run
-----------

In run rel-1 the stage found, before repair::

    func before: setup SS 14.16 ps (0 misses), hold FF -7.40 ps (5 misses), clock-pin slew TT 54.29 ps (0 over)
    shift before: setup SS 843.03 ps (0 misses), hold FF -7.40 ps (5 misses), clock-pin slew TT 54.29 ps (0 over)
    [INFO RSZ-0046] Found 29 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 26 hold buffers.
    func repaired: setup SS 14.16 ps (0 misses), hold FF 4.09 ps (0 misses)
    ECO: 30 cells added, 0 removed, 0 resized, 0 swapped in flavour, 0 moved, 30 rewired; 60 nets rerouted

Its detailed routing went through the whole block again: the first pass
ended with 133 violations, and each later pass took about 8 minutes on 8
threads. The result and sign-off's view of it are in
``release_run.rst``.
