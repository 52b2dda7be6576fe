First synthesis and the lane count
==================================

The whole RTL went through the flow's synthesis (ORFS, Yosys with the slang
front end, slow corner, LVT and SLVT, hierarchy kept above 1,000 cells) once
with ``LANES`` = 2 and once with ``LANES`` = 1, the latter by the flow's
top-parameter setting. Nothing else differed.

.. list-table::
   :header-rows: 1

   * - Unit
     - ``LANES`` = 2
     - ``LANES`` = 1
     - Plan
   * - engine (``xpc_fft`` and its stages)
     - 24,727
     - 24,547
     - 14,000
   * - LMS
     - 21,503
     - 21,525
     - 8,000
   * - lanes
     - 2 x 9,261
     - 9,247
     - 2 x 5,000
   * - rotator
     - 8,261
     - 8,068
     - 4,000
   * - spectrum banks
     - 6,089
     - 6,051
     - 4,000
   * - input
     - 3,951
     - 3,961
     - 2,000
   * - top, AXI, output, loopback
     - 4,174
     - 4,154
     - 4,500
   * - pass control, sequencer
     - 1,653
     - 1,584
     - 1,500
   * - ten macros and the register file's tie cell
     - 11
     - 11
     - 10
   * - total cells
     - 88,891
     - 79,148
     - 51,000

The multipliers set the size: the engine's two 23x16 complex twiddle products,
four real products in each lane and in the rotator, and eight in the LMS. At
the delay-oriented mapping that 889 ps needs, each 16x16 product is 1,300 to
1,600 cells, about twice the plan's allowance.

Both counts are well above the requirements' estimate of 52,000, and one
lane is the nearer, so the design is built with ``LANES`` = 1. That halves
the frame rate to 1,024 cycles a frame (52.7 MS/s per channel), which the
requirements accept. With one lane the LMS sees half as many loopback beats
a cycle, so its multipliers were then made to scale with ``LANES``: with
one lane the LMS takes a beat's four complex products through one complex
multiplier over four cycles.

.. list-table::
   :header-rows: 1

   * - ``LANES`` = 1
     - LMS cells
     - Slice cells
   * - before the change
     - 21,525
     - 79,148
   * - after the change
     - 12,814
     - 70,281

The rotator could be halved the same way, but a two-cycle product would put
the first rotator output at cycle 17 of the lane path, right at the bound,
so it is left as it is.

Reports read: ``synth_stat.txt`` of both runs (per-module cells). Not run:
placement of either variant at this point.
