Flat timing of both grades
==========================

The notes on closing of the sign-off tool (``signoff help closing``) report
hold inside an ASAP7 block 4 to 6 ps worse in flat chip timing than alone,
from an OpenSTA session that read both netlists and each block's SPEF under
its instance (``read_spef -path``). ``xpc`` meets hold at FF by 2.9 ps, so
we timed both grades flat in one top, from their release hand-off views.

Run flat-rel-4
--------------

``make flat-timing FLAT_XPC=<rel-4>/build/handoff
FLAT_XPC_L2=<rel-4-l2>/build/handoff_l2 FLAT_JOBS=6`` on the hand-off
folders of the two release runs of 1.3 (commit ``ee416d4``), with the
scripts of the commit that adds this record. It ran 28 OpenSTA sessions, six
at a time, in 4 min 24 s, beside the run with more uncertainty below.

What the target does (``flow/handoff/flat_timing.sh``):

* ``flow/handoff/flat_top.py`` writes a top, ``xpc_pair``, that holds
  ``u_xpc`` and ``u_xpc_l2``. Each macro pin gets a top port of its own, as
  a leaf of the chip's clock tree or a neighbour's wire would reach it, so
  that no wire joins the two macros. It also writes the top's SPEF: every
  top net gets the RC network of the macro's port net, with the macro's
  port node as the top port, its pins and internal nodes under the
  instance's path, and its coupling capacitances grounded at its own node.
  250 of each macro's 258 port bits have a port net; the other eight are
  the unused inputs ``axi_awaddr[1:0]``, ``axi_araddr[1:0]`` and
  ``axi_wstrb``.
* ``flow/handoff/flat_timing.tcl`` times one mode at one corner in each
  session, as sign-off does, with the block's own constraints: its clocks
  (every ``clk`` port carries the one clock ``clk``, every ``aclk`` port the
  one clock ``aclk``), 8 ps of hold uncertainty, propagated clocks, the
  derates of ``constraints/handoff/derates.sdc``, ``scan_en`` held low in
  ``func``, and 4 fF on every pin. No port gets a budget, so every timed
  path starts and ends inside one macro. It reports the worst hold slack of
  each macro.
* ``flow/handoff/flat_timing_table.py`` judges the rows. It fails if a
  session leaves no row, if a macro misses hold alone or flat, if flat and
  alone differ by more than 0.05 ps, or if the pair misses hold with a
  clock-pin transition of up to 60 ps.

Sessions: each macro alone and the pair, in both modes at SS, TT and FF,
with the block's port driver (``BUFx4``) on the clock pins; the pair at FF
without the top's SPEF ("bare"), as a plain ``read_spef -path`` of each
macro leaves it; and the pair at FF with fixed transitions of 20, 40, 60 and
80 ps on its clock ports in place of the driver. The result::

   Worst hold slack (ps) inside each macro, hold uncertainty 8 ps
   Clock pins driven by the block's port driver (BUFx4); flat is the pair with the top's parasitics,
   bare the pair without them (reported, not judged):
   macro    mode   corner    alone     flat flat-alone     bare
   xpc      func   SS       +17.05   +17.05      +0.00        -
   xpc      func   TT       +10.18   +10.18      +0.00        -
   xpc      func   FF        +2.92    +2.92      +0.00    +1.57
   xpc      shift  SS       +17.05   +17.05      +0.00        -
   xpc      shift  TT       +10.18   +10.18      +0.00        -
   xpc      shift  FF        +2.92    +2.92      +0.00    +1.57
   xpc_l2   func   SS        +8.68    +8.68      +0.00        -
   xpc_l2   func   TT       +11.04   +11.04      +0.00        -
   xpc_l2   func   FF        +8.11    +8.11      +0.00    +3.92
   xpc_l2   shift  SS        +8.68    +8.68      +0.00        -
   xpc_l2   shift  TT       +11.04   +11.04      +0.00        -
   xpc_l2   shift  FF        +8.11    +8.11      +0.00    +3.92
   The pair at FF with a fixed clock-pin transition (judged up to 60 ps):
   macro    mode        20ps      40ps      60ps      80ps
   xpc      func       +4.58     +4.07     +3.84     +3.49
   xpc      shift      +4.58     +4.07     +3.84     +3.49
   xpc_l2   func       +3.51     +2.60     +2.33     +1.79
   xpc_l2   shift      +3.51     +2.60     +2.33     +1.79
   xpc worst flat path at FF in func: u_xpc/u_engine/g_pad.pad[0][0]$_DFF_P_/QN -> u_xpc/u_output.ram_write_data[0]$_DFF_P_/D
   xpc_l2 worst flat path at FF in func: u_xpc_l2/u_banks/g_bank[0].ram_write_data[44]$_DFF_P_/QN -> u_xpc_l2/u_banks/g_bank[0].u_ram/u_macro/wd_in[44]
   flat_timing: PASS (44 rows from 28 sessions, no miss)

What it shows:

* Alone, each macro's worst hold slack equals sign-off's on the same layout
  (``xpc`` +2.92 ps at FF, +10.18 at TT and +17.05 at SS; ``xpc_l2`` +8.11,
  +11.04 and +8.68), on the same path.
* Flat, with the top's SPEF, every figure equals the macro's alone to the
  hundredth of a ps. Timing one grade gives nothing to the other.
* Bare, the macros' port nets carry no parasitics, and hold at FF reads
  1.35 ps worse in ``xpc`` and 4.19 ps worse in ``xpc_l2``. The clock pin's
  net is where each block's trees part (in ``xpc``, ``clk`` drives the root
  of the gated trees and the delay buffer ahead of the register tree), so
  its wire delays are not common to launch and capture. ``report_net`` on
  ``u_xpc/clk`` in that reading gave 0.00 fF of wire against 5.95 fF in the
  SPEF. The closing notes report a loss of 4 to 6 ps; the losses here are
  of that order, and we take the dropped port-net parasitics as its likely
  cause on this kit, which is an inference, since the notes' design is not
  ours. A chip's flat timing must stitch the port nets as ``flat_top.py``
  does.
* With a fixed transition on the clock pins, ``xpc`` keeps +3.49 ps or
  more up to 80 ps. In ``xpc_l2`` the worst path is then the crossing from
  ``clk`` to ``aclk``, ``table_answer`` to ``u_axi.table_seen``, at +3.51 ps
  with 20 ps and +2.33 ps with 60 ps. Sign-off drives both pins through
  the block's port driver: in ``xpc_l2`` at FF the ``clk`` pin (14.1 fF
  with the outside 4 fF) gets its edge 11.1 ps after the driver's input and
  the ``aclk`` pin (5.3 fF) 4.5 ps after it (sign-off's hold report of
  rel-4-l2), so sign-off saw ``aclk`` 6.6 ps early at the pins. With both
  edges at the pins at once, as the integration notes ask of the chip, the
  crossing path keeps the margins above. Hold is met at every transition,
  with the 8 ps of uncertainty.

A check that fails: the same target with ``HOLD_UNCERTAINTY=12`` (4 ps more
than the block's) ended ``flat_timing: FAIL (0 problems, 12 misses)``, among
them ``xpc`` flat at FF by -1.08 ps and ``xpc_l2`` at 40 ps by -1.40 ps on
the crossing path. Earlier versions of the scripts also failed on their own
faults: a session that used an OpenROAD-only command left no rows, and the
table script reported each such session and failed.

Not run: a chip's clock tree, so the pins' real arrivals and transitions
are assumed, not measured; signal integrity, which OpenSTA does not time;
and setup, which was not timed flat (each grade meets it alone by 3.3 ps
or more at SS).

Run flat-rel-5
--------------

``make flat-timing FLAT=build/s10/flat FLAT_XPC=<rel-5>/build/handoff
FLAT_XPC_L2=<rel-5-l2>/build/handoff_l2 FLAT_JOBS=3`` on the hand-off
folders of the release runs of 1.4, built at ``f6e3035`` (the release views
are equal to them). It ran 28 sessions, three at a time, in 10 min 33 s
beside two release sign-offs, and passed::

   macro    mode   corner    alone     flat flat-alone     bare
   xpc      func   SS       +25.27   +25.27      +0.00        -
   xpc      func   TT       +14.25   +14.25      +0.00        -
   xpc      func   FF        +7.22    +7.22      +0.00    +6.02
   xpc_l2   func   SS       +20.64   +20.64      +0.00        -
   xpc_l2   func   TT       +15.36   +15.36      +0.00        -
   xpc_l2   func   FF        +7.23    +7.23      +0.00    +7.23
   The pair at FF with a fixed clock-pin transition (judged up to 60 ps):
   macro    mode        20ps      40ps      60ps      80ps
   xpc      func       +6.40     +5.40     +5.13     +4.51
   xpc_l2   func       +7.23     +7.23     +7.23     +7.23
   flat_timing: PASS (44 rows from 28 sessions, no miss)

The shift mode gives the same figures. Flat again equals alone in every row.
Without the port nets' parasitics ``xpc`` loses 1.20 ps at FF and ``xpc_l2``
nothing, since its worst path (``u_rotator/z_tag[3]`` to
``u_rotator/z_bin[0]``, a scan step) does not start at a port's clock net
branch. ``xpc``'s worst flat path at FF is a scan step from the engine to
bank 2's write data (``u_engine/u_span8/out_i[0]`` to
``u_banks/g_bank[2].ram_write_data[22]``). The run with more uncertainty was
not repeated.
