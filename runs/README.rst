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
