Scan enable timed in the shift mode
===================================

Up to run route-1 both signed-off modes held ``scan_en`` by case analysis,
at 0 in ``func`` and at 1 in ``shift``. The scan-enable tree and the change
between shift and capture cycles were therefore timed in no mode that
sign-off reads. Only the flow saw them, through its own ``::scan_en_free``
branch of ``func.sdc`` with an 11-cycle multicycle from ``scan_en``, which
had no proof and which sign-off never read.

Fix
---

``constraints/shift.sdc`` no longer sets a case on ``scan_en``. It is a timed
input like the scan pins, with their budget of 30% of the 10 ns shift period
(3 ns, from ``constraints/ports.tcl``), so the shift mode now times the
scan-enable tree to every SE pin and clock-gate test pin, and both the shift
(SI) and capture (D) paths of every flop at 100 MHz. ``func.sdc`` holds
``scan_en`` at 0 and nothing else. The flow's branch and its multicycle are
gone, so no multicycle path is left in either SDC.

The flow reads the same two files. OpenROAD times one mode a session (a
second ``read_sdc -mode`` in one session crashed it in
``sta::Sta::delaysInvalidFromFanin``), so ``flow/cts_shift.tcl`` repairs the
shift mode in a session of its own right after the functional repair of the
tree, and ``flow/common.tcl``'s ``read_constraints`` takes the mode's name.
With the enable free, OpenSTA passes the clock through the clock gates in
this mode too, so ``make flow-ci`` now runs ``scripts/check_constraints.tcl``
on both SDCs.

The first full trial of this flow (run route-2a, route-1's RTL) showed one
more dependence on the old branch. With ``scan_en`` held at 0 in ``func.sdc``,
``buffer_ports`` and ``repair_design`` at placement passed over it, all 9,818
SE pins stayed on one net, and the shift session reported::

    shift mode, before repair
    worst slack max -55966.11
    [WARNING RSZ-0062] Unable to repair all setup violations.

``flow/place_detail.tcl`` now does its electrical repair in the shift mode,
where no input is held, and the run was stopped at global routing.

Results
-------

Sign-off's constraint checks on the routed layout of route-1 with the new
SDCs (``signoff run --only crossings,sdc,constrained,exceptions``)::

    PASS  crossings    6 of 6 items passed, 82 s
    PASS  exceptions   3 of 3 items passed, 984 s
    PASS  constrained  19 of 19 items passed, 985 s
    PASS  sdc          21 of 21 items passed, 985 s

In the shift mode no input or output lacks a delay, no endpoint is
unconstrained and every path between the clocks is timed.
``scripts/check_constraints.tcl`` on route-1's global placement reports no
``check_setup`` line in either mode.

The first trial of the shift session, on route-1's placement after the new
clock tree, found 18 hold misses (the scan-enable tree and a few scan inputs)
and inserted 18 buffers. Setup in the shift mode has at least 841 ps to
spare. The slack of the shift mode on the final layout is in the sign-off
record of the run that follows.
