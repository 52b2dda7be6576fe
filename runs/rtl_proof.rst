RTL-to-netlist proof
====================

Sign-off's ``rtl`` check pairs every register of the final netlist with one
of the RTL and proves that each pair has the same next state. Synthesis has to
keep the register names for this to work. On the routed layout of run route-1
the check failed on 250 registers, and all of them had lost their names in
synthesis. The engine's delay lines and the table port of
``xpc_pass_control`` lost them for different reasons.

Cause
-----

The delay lines of ``xpc_fft_first_butterfly`` and
``xpc_fft_second_butterfly`` were unpacked arrays (``line_i [DEPTH]``)
shifted by one tap each cycle. Yosys infers such an array as a memory with
constant addresses, merges its write ports, and then ``opt_mem_widen`` joins
several words into one. ``memory_map`` names the flip-flops after the widened
words. In ``u_span8`` the eight taps of 23 bits came out as
``line_i[0][0..91]`` and ``line_i[1][0..91]``, and in ``u_span16`` sixteen
taps of 24 bits came out as ``line_i[0][0..191]`` and ``line_i[1][0..191]``.
The RTL that sign-off reads keeps ``line_i[tap][bit]``, so
``line_i[0][5]`` was the same name on two different flip-flops. A Yosys run
of the same synthesis steps on ``xpc_fft`` alone prints the widening::

    Widening base width of memory line_i in module xpc_fft_first_butterfly$xpc_fft.u_span8 by factor 4.

In ``xpc_pass_control`` two registers were affected. ``snoop_time`` was
loaded with ``{request_word, 1'b0} + 3``, so its bit 0 is always 1 after the
first load, and synthesis removed that flip-flop. The RTL's copy kept a free
start value, so the prover had to allow a snoop time of 2w + 2, and every
register behind the snoop compare differed (``coef_stage``, ``coef_write``,
``running``, ``pending``, ``table_done``, ``table_read_data`` and the access
strobes). The second register was ``run_kind``. Yosys took it for a state machine
(``Found FSM state register xpc_pass_control.run_kind.``) and recoded it
one-hot. The six new flip-flops took the name ``run_kind[0..5]``, and the
three binary bits that the FSM mapping kept for ``kind_next`` became the
unnamed ``_1712_``, ``_1713_`` and ``_1714_``.

From the route-1 report (``checks.rtl``) and its ``points.txt``::

    250 of 9693 registers' next states differ from the RTL: u_engine.u_span16.line_i[0][0], ... and 245 more
    315 registers of the RTL have no partner: u_pass_control.snoop_time[0], ...
    379 registers of the final netlist have no partner: ...
    unmatched registers u_engine.u_span8.line_i[0][0]
    only in the final netlist: u_engine.u_span8.line_i[0][23]
    only in the RTL: u_pass_control.snoop_time[0]
    only in the final netlist: u_pass_control._1712_
    undecided registers g_lane[0].u_lane.u_partial.im_im[0][18]

Fix
---

Each tap of the two butterflies is now its own register in a generate loop
(``g_tap[k].line_i``, ``g_tap[k].line_q``). Tap 0 takes the butterfly's
difference or the input, and tap k takes tap k - 1, as before. The netlist
now holds the same names as the RTL, for example
``u_engine.u_span16.g_tap[15].line_i[23]``.

``snoop_time`` is now a wire, ``{snoop_upper, 1'b1}``, and only
``snoop_upper = request_word + 1`` is stored. The value is 2w + 3 as before,
from the first launch on, and no run reads it earlier. The bit that is gone
is the constant that synthesis had already dropped, as the ``only in the
RTL`` line above shows.
``run_kind`` has ``(* fsm_encoding = "none" *)``, so it stays a 3-bit binary
register, and the pass control loses six flip-flops and 44 cells.

The 48 undecided product registers (lane 18, rotator 19, LMS 10, engine 1)
needed no change. The route-1 report has no random-run item, so it does not
show whether their random runs agreed. With the names fixed, all 47 of
``xpc_complex_partial`` are proved. The one left is in ``u_multiply1``, and
the 64 random runs agree with the RTL there.

Results
-------

The proof ran on ``2_floorplan.odb`` of the changed RTL (ORFS synthesis, then
the floorplan with scan flops swapped in), copied to ``6_final.odb``. It took
221 s at 3 threads::

    9820 of 9821 registers' next states proved equal to the RTL
    0 differences from the RTL in 64 random runs of 20000 cycles
    not a full proof: 1 of 30110 compare points rest on 20000 random cycles (u_engine.u_multiply1.g_part[1].saved[0][41])
    nothing fails under the pending row xpc:rtl: remove the row

The check now fails only because its pending row no longer covers a failure.

.. list-table:: Registers not proved, route-1 layout against the floorplan of the changed RTL
   :header-rows: 1

   * - Group
     - Before
     - After
   * - ``u_span8``, ``u_span16`` delay lines and outputs, next state differs
     - 210
     - 0
   * - ``u_pass_control`` table port, next state differs
     - 40
     - 0
   * - ``xpc_complex_partial`` products, undecided
     - 47
     - 0
   * - ``u_multiply1`` carry-save rows, undecided
     - 1
     - 1 (random runs agree)
   * - RTL registers without a partner
     - 315
     - 8
   * - netlist registers without a partner
     - 379
     - 0

The eight RTL registers without a partner are bits 0 and 1 of
``g_part[k].saved[0]`` in both multipliers. ``saved`` is an unpacked array
too, which Yosys widens in the same way.

Before is the synthesis of route-1, which a new synthesis of the old RTL
repeats exactly.

.. list-table:: Synthesis, ``1_synth_stat.txt``
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - cells
     - 76,339
     - 76,384
   * - flip-flops
     - 9,697
     - 9,691
   * - cell area (um2)
     - 14,271.8
     - 14,277.3

The butterflies moved by -80 to +97 cells each, but modules whose RTL did not
change moved as well (``u_input`` -41, ``u_multiply1`` +53, the LMS product
+37). A third synthesis of the old RTL gave exactly 76,339 cells again, so
these moves follow from the edit elsewhere in the design, most likely through
the order in which Yosys numbers the cells that ABC maps. We read the +45
cells as that spread rather than as a cost of the change.

The unit benches of the engine, the pass, the controls and the bound check
pass. So do sign-off's ``bench`` (14 runs, latency 4,544 cycles as before)
and ``mutants`` (30 of 30, and 17 of 20 in control logic, with the same three
survivors as in route-1).

Not checked
-----------

- The proof ran on the floorplan, not on a routed layout. Placement clones,
  repair and the clock tree come after it, and sign-off's ``equiv`` has
  covered those steps so far.
- Timing of the changed netlist was not run.
- ``u_multiply1``'s one point rests on random runs, not on a proof.
- That the new RTL does exactly what the old one did rests on the benches
  and on the reasoning above. Sign-off's ``equiv`` between the old netlist
  and the new one cannot pair the renamed delay-line registers, so it is no
  proof of it.
