Static IR drop of the full-rate grade
=====================================

The first full pass of ``xpc_l2`` (l2-pass-1) missed the static drop limit
of 3% on both rails, with 3.42% (23.9 mV) on VDD and 3.52% (24.6 mV) on VSS,
both at the delay line's register file (``fakeregfile_32x46`` of
``u_engine``, north edge, around x = 91.3, y = 82.7 um). ``xpc`` reads 2.04%
and 1.97% with the same grid script, and its worst node is the same macro.
The grade draws 86.5 mW against 79.5 mW, but that does not explain a peak
that grows by 70% at one macro. We traced the peak to two faults of the grid
and changed ``flow/pdn.tcl``.

Cause
-----

The M8 pairs repeat every 21.6 um from 4.0 um above the core's bottom edge,
and pdngen leaves out a pair that would cross the top edge. In the 82.62 um
core of ``xpc`` the last pair ends 9.8 um below the top. In the 89.91 um core
of ``xpc_l2`` the fifth pair does not fit, so the last VDD strap ends 17.1 um
and the last VSS strap 20.3 um below the top edge. The M9 pins have no via to
the grid in that band, and every north macro there is fed along the M7 straps
from the pair at y = 69 to 74 um. The register file (y = 74.16 to 90.96 um)
now lies wholly above that pair, although a VSS pin strap on M9 runs right
over it (x = 90.68 to 92.28 um). In ``xpc`` both straps of that pair cross
the macro.

The register file is also badly connected in both grades. It is 6.08 um
wide, so one core M5 strap of each net crosses its M4 pins. It gets 11 cuts
per net on its pins, where the other SRAMs get 55 to 165, and its 3.5 mW
(2.6 mW from the workload and the specification's 0.9 mW) reaches M6 through
three M5 to M6 vias per net. That is why the peak sits at this macro in
``xpc`` too.

The neighbourhood is not hotter. The cells within 15 um of the macro and
20 um of the top edge draw 0.99 uW/um2 in ``xpc_l2`` and 0.95 uW/um2 in
``xpc`` (block averages 1.14 and 1.11 uW/um2). The macro itself draws 3.54 mW
in ``xpc_l2`` and 3.27 mW in ``xpc``.

The trial below took each fault away alone, on l2-pass-1's final database:

=================================  ========  ========
Grid                               VDD       VSS
=================================  ========  ========
as built                           3.48%     3.56%
north M8 pair only                 2.65%     2.52%
register-file straps only          2.27%     2.59%
both                               1.49%     1.38%
=================================  ========  ========

Fix
---

``flow/pdn.tcl`` now adds an M8 pair 3.2 um below the core's top edge, as far
as the first pair lies above the bottom edge, wherever the gap above the last
regular pair leaves room for it at a pair pitch (a gap of at least 11.2 um).
``xpc_l2`` gets it (gap 17.1 um). ``xpc`` does not (gap 9.8 um), because
there the pair's VSS strap would come 1.8 um from the last pair, and pdngen
drops it (it keeps it at 2.4 um).

The register file gets a macro grid of its own: M5 straps every 2.16 um, the
core grid's width and spacing, joined to its M4 pins and to the core's M6.
It now has 33 cuts per net on its pins and nine M5 to M6 vias per net. The
grid covers the supply pins only, not the whole outline. Over the outline,
pdngen in ``xpc`` puts single-cut vias where an M6 strap overlaps the
macro's bottom edge by 57 nm, and the kit's deck flags that via master
(``V5.M6.AUX.2``, V5 as wide as M6). Over the pins it reports instead::

   [WARNING PDN-0110] No via inserted between M5 and M6 at (84.6960, 66.9120) - (84.8140, 66.9200) on VDD

three times, in ``xpc`` only, for an 8 nm overlap where no via is wanted.

The change adds no wire on M6 or M7, its vias there lie inside the old
straps, and M8 and M9 carry power only. On M5 the straps block 24 of the 172
tracks across the register file and its halo, over its height of about
16 um, where the old grid blocked 14 (``xpc_l2``) and 8 (``xpc``). Over the
block that is 143 um of M5 track more (0.3%) in ``xpc_l2`` and 245 um (0.7%)
in ``xpc``. Note that the north samples' pins on M5 lie over this span.

Trial
-----

``scripts/ir_trial.tcl`` removes the supply wiring of a database, runs
``flow/pdn.tcl`` on it as the floorplan stage does, and solves both rails
with ``analyze_power_grid`` from the M9 pins. Each instance takes its power
from sign-off's power report of the same layout (TT, the workload's activity,
extracted parasitics), and each SRAM the specification's power on top. The
layer resistances are the platform's resistance per micron times the minimum
width, and M8, M9 and V9 take the values of M7 and V8, since the platform
gives them none.

With the old script the rebuilt grid equals the database's own (the same
wires and vias on every layer). The trial reads 0.02 to 0.08 points above
sign-off on the same database, so it is slightly pessimistic. The floorplan
stage run with the new script (``build/ir_l2`` and ``build/ir_xpc``, from
copies of the synthesized netlists) builds exactly the grid of the trial,
and ``check_power_grid`` and the solver find both nets in one piece
(``scripts/check_supplies.tcl`` passes on both floorplans). Sign-off's
``ir`` check was then run on both final databases with the new grid
(``--only ir``), with a power run of its own on each.

==========  ===================  ========  ==========================  ==================  ==================
Grade       Database             Grid      Measured by                 VDD                 VSS
==========  ===================  ========  ==========================  ==================  ==================
``xpc``     rel-3 6_final.odb    old       sign-off, rel-3             2.04% (14.3 mV)     1.97% (13.8 mV)
``xpc``     rel-3 6_final.odb    old       trial                       2.10% (14.7 mV)     2.00% (14.0 mV)
``xpc``     rel-3 6_final.odb    new       trial                       1.64% (11.5 mV)     1.71% (12.0 mV)
``xpc``     rel-3 6_final.odb    new       sign-off ``--only ir``      1.56% (11.0 mV)     1.66% (11.6 mV)
``xpc_l2``  l2-pass-1 6_final    old       sign-off, l2-pass-1         3.42% (23.9 mV)     3.52% (24.6 mV)
``xpc_l2``  l2-pass-1 6_final    old       trial                       3.48% (24.3 mV)     3.56% (24.9 mV)
``xpc_l2``  l2-pass-1 6_final    new       trial                       1.49% (10.4 mV)     1.38% (9.7 mV)
``xpc_l2``  l2-pass-1 6_final    new       sign-off ``--only ir``      1.46% (10.2 mV)     1.36% (9.5 mV)
==========  ===================  ========  ==========================  ==================  ==================

The register file's own drop fell from 24.3 to 8.7 mV (VDD) and from 24.9 to
8.6 mV (VSS) in ``xpc_l2``, and from 14.7 to 11.2 mV and 14.0 to 11.8 mV in
``xpc``. The worst node of ``xpc_l2`` is now a clock buffer beside the
input buffer's pins (``clkbuf_5_8_0_clk_regs``, 52.6, 63.5 um). In ``xpc``
sign-off finds the worst VDD node at spectrum bank 0 (north) and the worst
VSS node still at the register file, 2.2 mV lower than before.

The kit's deck was run on the supply wiring alone, in a window from x = 70 to
110 um and from y = 55 um (60 um in ``xpc_l2``) to the top of the die, for
the old and the new grid of both grades. It finds the same markers in both,
all of them in via masters that the old grid already uses.

Not checked
-----------

The trial keeps the placement, routing and instance powers of l2-pass-1 and
rel-3. The new straps were laid over routed databases whose signal wires
still run where the register file's straps now lie, so these databases are
measurements, not layouts, and no router has seen the new grid (no global or
detailed route was run). M5 congestion over the register file, below the
north pins, is therefore open. The macro placement of the next run puts
coefficient bank 1 of ``xpc_l2`` at 80% of the width. The floorplan stage
with it builds the same north pair and register-file straps,
but its drop was not measured. The deck ran on a window, not on the whole
block, and LVS was not run. The figure that counts comes from the closing
run, after which ``signoff/pending`` must lose its row for the drop (sign-off
already asks for that on the trial database).
