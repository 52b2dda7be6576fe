Coverage, mutants and random starts of the full-rate grade
==========================================================

The full-rate grade ``xpc_l2`` is the ``xpc`` RTL built with ``XPC_LANES=2``,
so a frame takes 512 cycles and the LMS takes two entries a cycle. With two
lanes the LMS hold path is live: the second word of each beat's update waits
one cycle in the hold register and is written through ``use_hold``. Its
sign-off configuration therefore has no coverage exclusion for that path,
only the two unreachable ``default:`` arms of the AXI and sequencer state
machines that the one-lane grade excludes as well.

All runs used sign-off's default draw (no ``--seed``), four threads, and the
bench of ``designs/xpc_l2.json``. The two-lane vectors come from
``python3 model/gen_cases.py --lanes 2 --prefix l2_``.

Coverage
--------

The eleven-run bench already reached every counted line and branch, the hold
path included, so no stimulus and no exclusion was added for coverage::

    PASS  coverage     5 of 5 items passed, 34 s
            note: 51 points in constant functions, or in code that constants switch off, are not counted
            note: 2 of 916 points left out, in xpc_axi: the state register holds only the four encoded states after reset, so the default arm is reached by no input
            note: 1 of 916 points left out, in xpc_sequencer: the state register holds only idle, running and draining after reset, so the default arm is reached by no input
    lines     100 % (at least 90), 1520 of 1520 covered
    branches  100 % (at least 90), 654 of 654 covered

``coverage/uncovered.txt`` was empty, and it stayed empty with twelve runs.

Mutants
-------

The general draw (mutants 0 to 29) was caught in full. The control draw
(90 to 111, of which 95 and 110 were proved equivalent and replaced) left
three survivors::

    mutants  all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    mutants  control   85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
    note: survivor 93 (control): rtl/xpc_banks.sv:261: bit 0 of a constant inverted in 'copy_slot <= 1'b0;', in the logic of u_banks.g_bank[2].copy_slot
    note: survivor 94 (control): rtl/xpc_lms.sv:211: u_lms.beat_valid stuck at 1 as the condition of 'if (beat_valid) begin', in the logic of u_lms.stage_step
    note: survivor 98 (control): rtl/xpc_input.sv:361: u_input.step_start stuck at 1 as the condition of 'if (step_start) begin', in the logic of u_input.window_first

These are the same three places that survive in the one-lane grade (there
numbered 93, 95 and 96, see "Directed tests for the surviving mutants").
Only 94 depends on the lane count, so we checked each of them again with two
lanes. As before, each mutated register was copied into a scratch copy of the
RTL beside the original, and a monitor counted the cycles in which the
differing value is used. The monitors were run on every bench run from zeros,
all ones and random seeds 1 and 7.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Closest state in the eleven runs
     - Test added
     - Monitor on the test added (from zeros)
   * - 93
     - held slot read up to 1,056 times a run, after a reset no earlier than pass 2 of the first stream
     - ``l2_reset_edges``, CAPTURE and LMS_ENABLE armed across ``rst_n`` three times
     - 24 extra writes, 23 rewritten, 0 reads before a rewrite, 384 held-slot reads
   * - 94
     - least gap of 3 cycles from a later operand turn to a change of ``beat_step`` (``l2_lms``)
     - ``l2_loopback_gap``, STEP changed between 15 and 0 after passes 2, 4 and 7
     - least gap 1 cycle, 7,168 entries at the shift stage, 0 with another step
   * - 98
     - after the first reset, ``window_first`` never differs from the mutant's
     - ``l2_reset_edges``, ``rst_n`` from 7 cycles before to 2 after the start of step 0 and of step 1
     - 1,204 cycles differ, 0 of 5,760 forward-window reads use the other value

Mutant 94 shows the two-lane timing. A beat leaves the loopback register in
its slot and reaches the LMS five cycles later. The last slot of a pass is
510 (bin 63, channel 3), so its two operand turns fall in pass cycles 515
and 516. The next pass starts in cycle 512 at the earliest, ``pass_step``
takes the new STEP in cycle 513, and ``beat_step`` follows four cycles later,
in cycle 517. The mutant gives the second turn the ``beat_step`` of its own
cycle, which is still the old one, so it is hidden by one cycle, exactly as
with one lane. ``l2_loopback_gap`` now keeps that last beat in three passes
that are followed by another STEP, so a change of one cycle in that timing
would reach the coefficients and the DAC data.

Mutants 93 and 98 do not depend on the lane count. The extra write of 93 goes
to ``copy_target``, which is slot 3 after any capture. Slot 3 is read only in
adapting passes, which need a held copy taken after the reset, and that copy
rewrites all 32 words of every bank. From a random start ``copy_target`` can
point into slots 0 to 2, which the forward transforms rewrite before anything
reads them. For 98, ``window_first`` is read only by forward-window reads,
which need ``window_forward``. The reset clears that flag, and only the next
step start sets it again, loading ``window_first`` in both designs. The new
run reaches the state that the mutant changes, and the monitor confirms that
nothing reads it.

The two tests catch no mutant that the other runs miss, but they move the
bench to the closest reachable states. Both were seen to fail on bad inputs.
On the mutated bench, from zeros, ``l2_reset_edges`` fails for 40 and
``l2_loopback_gap`` for 39 of the 52 mutants, and both pass with no mutant
on.

With twelve runs
----------------

The second run of the check with the twelve-run bench reported mutant 95
(``lane_tag`` of lane 1 loaded in every cycle except its token cycle) as a
fourth survivor, 16 of 20. Its proof ended without a verdict in that run,
while the same proof reported the networks equivalent in the runs before and
after it. The lane takes ``step_tag`` only in its step-start cycle, one cycle
after the token, when the mutated register still holds the value of the
cycle before the token, with the same pass slot and pair. So 95 has no port
difference, and the verdict depends on how fast the proof runs on a loaded
machine. The third run gave the result below::

    PASS  coverage     5 of 5 items passed, 35 s
    PASS  mutants      2 of 2 items passed, 195 s
    mutants  all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    mutants  control   85 % (at least 70), 17 of 20 caught (2 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Check
     - Eleven runs
     - Twelve runs
   * - Lines
     - 100 %, 1520 of 1520
     - 100 %, 1520 of 1520
   * - Branches
     - 100 %, 654 of 654
     - 100 %, 654 of 654
   * - General draw
     - 30 of 30
     - 30 of 30
   * - Control draw
     - 17 of 20, survivors 93, 94, 98
     - 17 of 20, survivors 93, 94, 98 (16 of 20 with 95 in one run of three)
   * - Coverage and mutants, wall time
     - 199 s
     - 188 s and 198 s
   * - Random starts (``tests/run_random_start.sh``)
     - 55 of 55 passed, 30 s
     - 60 of 60 passed, 15 s

Draw after the AXI handshake change
-----------------------------------

The RTL change of ``38ebfba`` (the AXI slave's ``TAKEN`` state and the
loopback unit's own logic reset) moved the general draw. With the
twelve-run bench it left one survivor there, besides the three control
survivors above::

    PASS  mutants      2 of 2 items passed, 249 s
    note: survivor 29 (all): bit 3 of a constant inverted in 'memwr_v2', in the logic of u_input.space (Yosys's $memwr_v2, pin DATA, bit 3 of 8)

The constant is ``RING_ROOM`` (112), which loads one channel's ring room at
the stream start, and the mutant makes it 120. That channel can then take
eight samples more than its part of the input buffer holds, and they
overwrite the overlap samples of the next block before the forward read
takes them. Only a channel that is first to reach its room, while the other
channels still have some, can do so. The producers of the bench that run
ahead offer each frame's samples in a shuffled channel order, so all four
channels fill together. The producer stops as soon as another channel
reaches its room, before the mutated channel is eight samples past its own.

``l2_reset_edges`` now ends with an eight-frame stream whose producer is
ahead of the cadence and offers each frame's samples one channel at a time,
starting one channel later in every frame (pacing ``ahead_channels`` in
``model/gen_cases.py``). Each channel in turn is the one that fills its room
and holds ``smp_ready`` low. The run passes on the RTL, and it fails with
mutant 29 on (``stream 44 frame 1 point 16 channel 0: got (-5543,1247),
expected (-5537,1272)``). The same ring room of 120 planted by hand in a
copy of the RTL, for one channel at a time, fails the run for each of the
four channels; ``l2_flow`` fails too for channels 0 and 2. The check with
the new vectors (``--only design,bench,coverage,mutants``, four threads)::

    PASS  bench        16 of 16 items passed, 44 s
    PASS  coverage     5 of 5 items passed, 50 s
    PASS  mutants      2 of 2 items passed, 240 s
    mutants  all      100 %, 30 of 30
    mutants  control   85 %, 17 of 20, survivors 93, 94, 98

The one-lane grade's draw on the same RTL (``--only coverage,mutants``)
caught 30 of 30 and 17 of 20, with its three survivors 93, 95 and 96 as
before, and lines and branches at 100%. Its vectors are locked and were not
changed.

Random starts
-------------

``XPC_DESIGN=designs/xpc_l2.json tests/run_random_start.sh`` ran every run
from zeros, seeds 1 to 3 and all ones, and every log had ``FIGURE lanes 2``::

    random start of designs/xpc_l2.json, LANES = 2
    random start: 60 passed, 0 failed
    RANDOM-START PASS

The 30 s of the eleven-run check include a fresh Verilator build. The
twelve-run check reused that build.
One run of the script failed all twelve seed-2 runs on missing vector files,
because the two-lane vectors were being rewritten while it read them. It was
repeated with the folder left alone and passed.

The one-lane vectors are unchanged. After the generator change,
``python3 model/gen_cases.py`` left every one-lane folder as committed,
``signoff lock`` passed, and the one-lane grade's lock, design and bench
checks passed, as did the grade's design and bench checks with twelve runs.

Not run
-------

Gate-level simulation, a second mutant draw (``--seed``) and any proof beyond
sign-off's own were not run. The one-lane grade's coverage and mutant checks
were not repeated, since its RTL, bench and vectors are unchanged. The
monitors and the scratch RTL stayed in the build folder and are not part of
the bench.
