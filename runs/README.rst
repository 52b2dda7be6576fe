Runs
====

One row a run that reached a stage worth recording. Slack is at the slow
corner in ps, with OCV, uncertainty and (from the floorplan on) scan flops.
Records of the runs that decided something are beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-lanes2
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 15,998 (cells and macros)
     - synth_lanes.rst
   * - synth-lanes1
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 14,783 (cells and macros)
     - synth_lanes.rst
   * - place-lanes1
     - detailed placement with repair, scan stitched, controls cloned
     - -11.2
     - -24.5
     - +21.5 slow, +2.6 fast (ideal clocks)
     - not routed
     - not routed
     - 57.4% of 26,244 (core)
     - clone_controls.rst

Mutants that survive the bench (sign-off's mutant check, 16 of 20 caught in
control logic against a bar of 14): 93 writes one word into the held slot
right after a core reset, which the next capture rewrites; 94 swaps a lane
tag path that a proof once showed to change nothing; 95 loads the LMS step
register every cycle, and with one lane the step changes only after the last
beat of a pass has used it; 96 loads the input window flags every cycle,
and their sources change only together with the step start. No test at the
ports can see these, so they stay listed.
