Design review
=============

The plan was reviewed before any RTL was written, and then a second time by
reading the plan against the requirements. Each row below is a fault that a
concrete case showed, the change that the specification now carries and the
test or run that covers it. Rows 11 to 16 come from the second review.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Loopback beats in step, lane, channel order reach the loopback
       register after their slot whenever lane 1 finishes its channel 0
       result before lane 0 finishes channel 1, so each such beat waits a
       whole pass and the loopback runs far below its rate.
     - high
     - Beats arrive in lane step, then channel, then lane order.
     - bench ``test=workload``: every beat of every pass is taken in that
       pass and outputs and coefficients match the model (passes)
   * - 2
     - With two lanes and the LMS at full rate, every slot of a coefficient
       bank is taken, so an AXI coefficient read never gets one and the bus
       hangs.
     - medium
     - A coefficient read takes its data from the lane's next read of that
       word, or a free slot when no pass runs.
     - bench ``test=workload``: reads while adapting complete within P + 64
       cycles with a model value (passes)
   * - 3
     - Firmware clears the LMS enable and writes a coefficient at once. An
       update still in flight then overwrites the write, and an enable or
       step change in mid-pass splits a pass at a cycle the model cannot
       know.
     - medium
     - Enable and step are taken at a pass start. Coefficient writes complete
       with SLVERR while the LMS adapts or has an update in flight.
     - bench ``test=lms``: enable changed in mid-pass, SLVERR while
       adapting, then OKAY and the value read back (passes)
   * - 4
     - When steps start on data arrival, one sample 40 cycles late delays
       that step and all later ones, and the latency stops being constant.
     - high
     - Steps run on a fixed cadence with a margin M for jitter. A frame late
       past M slips the cadence by a counted amount.
     - bench ``test=latency``: jitter under M gives one latency, a late
       frame gives one slip and bit-exact data (passes)
   * - 5
     - A step that starts one cycle off its grid puts engine accesses on the
       odd cycles that the lanes use, so a single-port bank gets two
       accesses in one cycle.
     - medium
     - Slips are rounded up to the 64-cycle block grid, which keeps the even
       and odd slot tables aligned.
     - bench ``test=flow``: odd-length producer gaps and DAC pauses, bit
       for bit against the model (passes)
   * - 6
     - A registered ready is still high at the edge at which the logic
       behind it enters reset, so a beat completes and is lost. The AXI
       slave also accepts a table write after the core is already in reset.
     - high
     - Ready and valid outputs are cleared by the first reset copy and the
       logic by a later one. The AXI slave holds its readies low while the
       core is in reset.
     - bench ``test=resets`` (passes); ``tests/run_handshake_unit.sh``
       ``test=loopback``, no loopback beat taken at an edge at which the
       loopback logic is in reset, at one and two lanes (passes)
   * - 7
     - A flush that supplies zeros until the last output leaves adds zeros
       while the DAC pauses, which moves the next stream's block edges.
     - medium
     - The flush fills a fixed count of zeros, independent of the DAC, and
       the stream ends by its own rule.
     - bench ``test=flow``: flush with the DAC pausing, then a new stream
       (passes)
   * - 8
     - After a reset the first block's overlap reads stale ring words, and
       the first steps send inverse transforms of empty slots to the DAC.
     - medium
     - The first block's overlap reads zeros, and the first three steps of a
       stream have no inverse window.
     - bench ``test=latency`` after each reset (passes); sign-off's
       gate-level simulation of the bench on the routed netlist of run
       rel-5 (passes); ``tests/run_random_start.sh``, all ten bench runs
       on the RTL from zeros, three random starts and all ones (passes, 50
       of 50); sign-off's gate-level runs from three random starts and all
       ones on the routed netlist of run rel-5 (passes)
   * - 9
     - The synchronized core reset drives at least 40 registers across the
       whole strip, against the limit of 24 sinks for a block-wide control.
     - medium
     - The synchronized resets are cloned like the other block-wide controls.
     - ``scripts/check_fanout.tcl`` on the routed layout of run rel-5:
       28 reset copies, at most 22 sinks each (passes)
   * - 10
     - M6 and M8 both run horizontally, so without M7 straps the M9 supply
       pins reach the lower grid only where an M8 strap happens to cross an
       M6 strap.
     - medium
     - Vertical M7 straps join M6 to M8.
     - sign-off's grid and IR drop checks on run rel-5 (pass): static
       drop 1.56% on VDD and 1.64% on VSS against 3%
   * - 11
     - Two slices whose first frames complete 10 cycles apart start their
       cadences 10 cycles apart and stay out of phase, and a slice's latency
       differs between its first and second frame.
     - high
     - The cadence starts from ``smp_start``, one pulse common to all
       slices, and the latency counts from it.
     - bench ``test=latency``: the first output of every frame at S + D + Pn
       with and without jitter (passes)
   * - 12
     - The last two frames of a stream wait for a frame that only a flush can
       supply, and the next stream starts without the margin M, so its
       latency is shorter.
     - high
     - A step that finds no sample of its frame ends the stream: three more
       steps run their inverse windows on cadence, and the next stream starts
       as after a reset.
     - bench ``test=flow``: end without flush, then a new stream with
       latency D (passes)
   * - 13
     - The LMS compares the held spectrum with loopback beats of other frames,
       because the beats carry no frame number.
     - high
     - Beats carry ``lpb_frame``. Only beats of the held frame update the
       matrices.
     - bench ``test=lms``: beats of another frame change nothing (passes)
   * - 14
     - A registered ready forced low by an asynchronously asserted reset
       falls inside the neighbour's setup window.
     - high
     - Both edges of each reset are synchronized, so ready and valid outputs
       change only at clock edges.
     - bench, every run: ready and valid outputs change only at their
       clock's edges, with resets falling between edges (passes); sign-off's
       crossings check on run rel-5 (passes); bench ``test=crossing``,
       each reset at every clk offset of a transfer between the clocks
       (passes)
   * - 15
     - A DAC that takes interleaved channels at the sample rate still reads
       a reorder half when the next step wants it, so steps slip and the
       rate drops below 105.5 MS/s.
     - high
     - Each step runs its inverse windows first and its forward windows
       second, with the inverse three steps behind the forward. The room
       check then has about 180 cycles of margin.
     - bench ``test=flow``: a DAC at exactly the sample rate gives no slip
       and a frame every P cycles (passes)
   * - 16
     - A reset of one domain alone leaves an accepted coefficient read
       waiting forever, or answers a new read with the old word.
     - medium
     - A core reset completes accepted accesses with SLVERR. An AXI reset
       cancels the core's request, and the AXI readies stay low until none
       is outstanding.
     - bench ``test=resets``: SLVERR for an access in flight at a core
       reset, and AXI resets during table accesses (passes)

Review of the full-rate grade
-----------------------------

The plan for the two-lane grade ``xpc_l2`` was reviewed in the same way,
against the as-built RTL, model and specification, for what breaks at two
lanes. That review numbered its findings 11 to 15, and they appear here as
rows 17 to 21.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - The die was to be fixed from the first two-lane synthesis, before the
       long paths are fixed. For ``xpc`` that interval added 8.6% of cells,
       so the frozen RTL would not fit the die at 53%.
     - high
     - The outline is provisional until the grade's RTL freeze and is then
       sized from the synthesis at the freeze.
     - ``scripts/check_outline.tcl`` on the grade's final layout of the
       release run ``rel-5-l2``: the core holds the synthesized area at
       52.2% (passes), and sign-off's die-area goal of 33,311 um2 passes
   * - 18
     - The lane path was counted as 15 cycles with two spare, but it is 16 as
       built. A stage added to lane 1 alone moves its corrected writes onto
       even engine cycles or pairs its vector with the wrong coefficients,
       and a stage on both of its inputs makes 18 cycles.
     - high
     - At most one added stage, the same for both lanes, with the write
       delay, the coefficient start and the loopback slot moved together.
       No stage was needed.
     - ``tests/run_bound_check.sh`` and ``tests/run_pass_unit.sh`` at
       ``LANES`` = 1 and 2: 16 cycles for every bin of both lanes (pass); the
       grade's twelve bench runs (pass)
   * - 19
     - The generator kept one-lane constants, so a two-lane ``flow`` run set
       the DAC at the one-lane sample rate and slipped with no RTL fault, and
       its main entry overwrote the locked one-lane vectors.
     - high
     - ``model/gen_cases.py`` takes ``--lanes`` and ``--prefix``, derives the
       DAC rate from the lane count and writes only its own folders.
     - bench ``test=l2_flow`` (passes; failed before the fix); the
       one-lane vectors come out byte for byte and ``signoff lock`` passes
   * - 20
     - A lane define given only to sign-off leaves the flow and the
       random-start and four-state checks on the one-lane build, and the
       outline would be sized from a one-lane netlist.
     - high
     - ``make GRADE=xpc_l2`` selects the grade's design description and
       passes its define to synthesis and to every script that builds the
       RTL.
     - the synthesis stage stops unless its netlist holds the grade's lane
       count (``scripts/check_lanes.sh``, seen failing on a one-lane
       netlist); the four-state and random-start checks check the lane count
       too; every grade run prints ``FIGURE lanes 2``
   * - 21
     - With two lanes the loopback slots are two cycles apart, and the
       one-entry register with its registered ready made each beat due in
       exactly the cycle before its slot. One idle cycle from the source made
       a beat, and every beat behind it, wait a pass.
     - medium
     - With two lanes the register has a second entry, so a source runs one
       beat ahead and rides out a one-cycle gap. The interface states the
       timing for both lane counts.
     - bench ``test=l2_loopback_gap``: four one-cycle gaps, every beat taken
       in its pass, DAC data bit for bit (passes; with the one-entry register
       it fails with 864 DAC mismatches)

