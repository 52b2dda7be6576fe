Release 1.0
===========

This is release 1.0 of the ``xpc`` slice, built from commit ``75244da``.
Run ``rel-1`` made it: ``make signoff`` from a clean checkout of that commit
on 8 threads (about 2 h of stages and checks, resumed once after the ECO stage was killed for memory, 30.0 GB at the peak), then ``make handoff`` on its
final layout. The later commits add only the records and documents of that
run.

Verdict
-------

The block is not signed off. Sign-off on ``rel-1`` ended ``SIGNOFF FAIL``
with one real miss: hold at FF is 3.1 ps short on one scan input
(``u_engine/u_span32/out_q[13]`` to ``u_input/forward_data[8]`` SI), in the
functional and the shift mode. Every other check passes, and so do the
project's own checks and the hand-off read-backs. ``signoff run --release``
was not run, because the block did not pass. The release goes out from this
routed database with the item in ``signoff/pending``.

Views delivered
---------------

``make handoff`` writes these into ``build/handoff/`` and reads each one back
(every read-back passed on ``rel-1``, in 9 min 48 s). They are built, not committed.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - GDS, with the SRAMs as empty abstracts
     - ``xpc.gds``
   * - LEF abstract
     - ``xpc.lef``
   * - Liberty, functional mode, nominal delays
     - ``xpc_SS.lib``, ``xpc_TT.lib``, ``xpc_FF.lib``
   * - Netlists
     - ``xpc.v`` (without fill), ``xpc.pg.v`` (with supply pins)
   * - Parasitics
     - ``xpc.spef``
   * - Constraints, standing alone
     - ``xpc_func_SS.sdc`` to ``xpc_shift_FF.sdc``
   * - Digests
     - ``SHA256SUMS``

The specification (``doc/specification.rst``), the interface
(``doc/interface.rst``), the integration notes (``doc/integration.rst``) and
the reference model (``model/``, ``make model``) are part of the release.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - rel-1
   * - Setup WNS, func, SS
     - +14.2 ps
   * - Hold WNS, FF, both modes
     - -3.1 ps, one endpoint
   * - Clock-pin slew, TT
     - 54.3 ps (limit 60)
   * - Cells, synthesis and placed
     - 76,374 and 77,558
   * - Utilization, routed
     - 57.2% of a 330.48 x 82.62 um core
   * - SLVT share
     - 15.1%
   * - Power at TT on the workload (estimate)
     - 79.4 mW
   * - Static IR drop (estimate)
     - 2.04%
   * - Latency, frame period
     - 4,544 cycles, 1,024 cycles with one lane

Open items
----------

* Hold at FF on one scan input, -3.1 ps in both modes. Four runs missed hold
  at FF on scan inputs after different fixes (``runs/hold_buffers.rst``,
  ``runs/eco_stage.rst``). The ECO's repair of this endpoint reached +4.1 ps
  on global-route parasitics and lost 7 ps once its rerouted net was
  extracted. A second ECO round judged on extracted parasitics is the next
  step.
* One lane is built, so a frame takes 1,024 cycles, the accepted end of the
  requirement (512 planned with two lanes).
* The cell count is about 47% above the estimate of 52,000.
* Three control-logic mutants survive; what they change reaches no port
  (``runs/mutants_directed.rst``).
* The SRAMs have typical-only timing views and no layout. Power, IR drop and
  every path through an SRAM are estimates, and the GDS holds the SRAMs as
  empty abstracts.
* The Liberty models carry nominal delays without on-chip variation, and
  there is no model of the shift mode.
