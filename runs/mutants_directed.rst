Directed tests for the surviving mutants
========================================

Sign-off's mutant check leaves three control mutants alive: 93, 95 and 96.
Each one was applied by hand to a scratch copy of the RTL. The bench was then
built on that copy with assertions on, and all ten runs were run from zeros,
all ones and seeds 1 to 3. A directed test was written for the place where the
mutant's state first differs. A monitor inside the scratch RTL compares the
mutated register with a copy that keeps the original enable, and counts the
cycles in which a differing value is used. As a control, the same harness
catches mutant 91 (``queue_count == 3'd3`` stuck at 0 in ``queue_ok``) in the
flow run from every start, as sign-off's check does. No directed test catches
any of the three, and for each of them we can say why no difference reaches a
port with ``LANES`` = 1.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Directed test
     - Monitor
   * - 93
     - ``copy_slot`` of bank 2 resets to 1 (``xpc_banks.sv`` line 261)
     - CAPTURE and LMS_ENABLE armed across ``rst_n``, so the held slot is
       read from pass 1 of the next stream, three times
     - in every run, each extra word is rewritten before it is read or is
       never read, against 160 to 416 held-slot reads a run
   * - 95
     - ``stage_step[0]`` of the LMS loads in every cycle of the gated clock
       (``xpc_lms.sv`` line 211)
     - STEP written in mid-pass in every adapting pass, 0 and 15 in turn,
       every beat kept, coefficients of bins 62 and 63 read back
     - no entry shifted by another step in any run. In the directed test
       (17,408 entries) the last operand turn comes 1 cycle before
       ``beat_step`` changes
   * - 96
     - ``window_first`` of the input loads in every cycle (``xpc_input.sv``
       line 361)
     - ``rst_n`` from 7 cycles before to 2 after the start of step 0 and of
       step 1, each followed by a one-frame stream checked from its first
       sample
     - none in the ten runs. The directed test gives 1,092 to 2,184 idle
       cycles with another ``window_first``, and no read with it

Mutant 93
---------

During a core reset the mutated ``copy_slot`` is 1. In the first cycle after
the reset, bank 2 therefore writes ``pair`` (the last corrected value of
channel 2) to ``copy_target``. That register has no reset and holds the last
held-copy address, slot 3 word 31 once any capture has run, or any word from a
random start. A stream writes every word of slots 0 to 2 in its forward
transforms before the lanes or the inverse read them. Its first three steps
have no inverse window. Slot 3 is used only by a pass that adapts, which needs
a held copy taken after the reset, and the capture pass copies all 32 words of
every bank. Sign-off's proof reports the two designs different in frame 5.
Instances are cut out of that proof, so the extra write at the RAM's pins
counts as a difference there, and the rule that sets RAM-pin mutants aside
covers idle pins, not a write. From the directed test, started from all
ones::

    MON93 summary: 5 extra writes, 3 rewritten, 0 reads before a rewrite, 1824 reads, 384 of the held slot

Mutant 95
---------

With one lane, a beat is taken in four operand turns, one entry a cycle, and
the mutant gives entries 1 to 3 the ``beat_step`` of their own cycle instead
of the beat's. ``beat_step`` is ``pass_step`` four cycles late, and
``pass_step`` changes only in the cycle after ``pass_start``. The last beat of
a pass (bin 63, channel 3, slot 1020) reaches the LMS in pass cycle 1025. Its four
turns fall in cycles 1025 to 1028, where ``beat_step`` still carries the
``pass_step`` of cycles 1021 to 1024, all from the old pass. The new step
shows from cycle 1029 on, one cycle after the last turn. Pass
starts are never closer than P, because slips only add cycles. A core reset
sets ``pass_step`` to its reset value in the cycle that it clears the LMS
pipeline, and ``beat_step`` follows four cycles later, so no entry in flight
sees it. The existing lms run changes STEP twice, but its closest turn is 17
cycles from a step change. The directed test puts the last
turn of each pass 1 cycle from it::

    MON95 least gap from a later operand turn (not the beat cycle) to the next change of beat_step: 1 cycles
    MON95 summary: 17408 entries at the shift stage, 0 with another step, beat_step changed 18 times

So the mutant stays hidden by one cycle. If the last slot came a cycle later
or the step were taken a cycle earlier, it would reach the coefficients, and
this directed test would be the one to add to the bench.

Mutant 96
---------

The sequencer loads ``step_first`` only on ``go``, the same edge that raises
the step start copies, so between step starts it holds the value that the
input took at the last one. The one way they part is a core reset that reaches
the sequencer in a ``go`` cycle. ``step_first`` then moves while the copies
are cleared, and the mutated ``window_first`` follows it. ``window_first`` is
read only in the forward window's reads, which need ``window_forward``. That
flag is cleared by the same reset and set again only by the next step start,
which loads ``window_first`` in both designs. The directed test reaches that
state in every run and checks the next stream's first block, whose overlap
must read as zeros::

    MON96 summary: 3840 reads, 0 with another window_first, 2184 other cycles differ

Results
-------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Bench runs on the mutant (5 starts)
     - Directed test on the mutant
     - Verdict
   * - 93
     - 50 of 50 pass
     - passes from zeros, all ones and seed 7
     - survives, no port difference
   * - 95
     - 50 of 50 pass
     - passes from zeros and all ones
     - survives, no port difference with ``LANES`` = 1
   * - 96
     - 50 of 50 pass
     - passes from zeros, all ones and seed 7
     - survives, no port difference

Sign-off's mutant check on the ten-run bench catches all 30 of the general
draw and 17 of the 20 control mutants, with 93, 95 and 96 as the survivors.
Coverage stays at 100% of lines and branches.

The directed tests were not added to the bench, because they catch nothing
that the ten runs miss. Their vectors were made in the build folder with the
case generator's own classes, and the monitors stayed in the scratch RTL. No
formal proof of the three was attempted beyond sign-off's, which stops at
eight frames for 95 and 96.
