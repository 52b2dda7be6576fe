Control registers cloned by placement
=====================================

The slice has a handful of block-wide control registers: the synchronized
reset copies, the step-start copies, the engine's direction and span
controls, the bank slot selects, the lane clears and loads, and the LMS
write enables. The requirement is that they are cloned from placed timing
and that no copy drives more than 24 sinks, where a sink is a cell or port
reached through buffers and inverters, scan pins aside. The fan-out check
(``scripts/check_fanout.tcl``) failed on 55 copies of the placed database.
The worst was the engine's ``span16_rotate`` at 238 sinks, and the three
``span*_second`` registers drove 158 to 191. The RTL has one copy a unit or
a bank, which is not enough once the sinks are spread over a 324 um strip.

Fix
---

Global placement now sources ``flow/clone_controls.tcl`` between
``global_placement`` and the scan stitching. For every register matching the
check's patterns, it collects the sinks exactly as the check counts them,
noting for each sink pin how many inverters lie on its path. A register with
more than 24 sinks is split into ceil(n / 20) groups by location, halving
the set each time across the longer side of its bounding box. The group
nearest the register stays on it, and every other group gets a clone of the
same master, named ``REGISTER_cloneN`` so that it still matches the
pattern. Clones take the original's D, CLK and SE nets, and SI is left to
the stitching, so the clones join the chains like any other flop (chains
0 to 6 grew from 1,294 or 1,295 to 1,310 or 1,311 flops).

Every copy, the original included, gets a fresh QN net. Sink pins that saw an
even number of inverters hang on it directly, and those that saw an odd
number hang on one new inverter of the master of the first inverter on their
old path, so SDFH's inverting output is kept exactly. The old repeater tree
is then removed, and each copy and its inverter are put on the standard cell
nearest to the centroid of their group for detailed placement to legalize.
We cut at 20 rather than 24 because ``repair_timing`` clones gates later,
which can add a sink to a group. The step repeats while cloning pushes an
upstream copy over the limit through the extra D loads. Here one pass was
enough.

From the global placement log::

    register                                                      sinks  copies  sinks per copy
    reset_copy_pass_control$_DFF_P_                                  48       3  16 16 16
    u_engine/span16_rotate$_DFF_P_                                  238      12  20 20 20 20 20 19 20 20 20 20 20 19
    clone_controls: 113 clones added

The step added 113 flops and 111 inverters and removed 170 repeaters of the
old trees. In the end, 76 more cells are placed (74,583 against 74,507),
with 35.8 um2 more cell area (10,347.2 um2, utilization 57.4%). The
groups are compact. Half of the copies have their sinks within 8.2 um (half
perimeter, copy included), and the widest is a reset copy of
``pass_control`` at 50.9 um, whose sinks are sparse.

Results
-------

.. list-table:: Copies and their worst fan-out, from ``check_fanout``
   :header-rows: 1

   * - Registers (check pattern)
     - Copies before
     - Sinks before
     - Copies after
     - Sinks after
   * - ``*reset_copy*``
     - 24
     - 48
     - 27
     - 21
   * - ``*g_step_start*.copy$*``
     - 4
     - 21
     - 4
     - 21
   * - ``u_engine?convert_inverse$*``
     - 1
     - 16
     - 1
     - 16
   * - ``u_engine?round_inverse$*``
     - 1
     - 54
     - 3
     - 18
   * - ``u_engine?span*_second$*``
     - 3
     - 191
     - 27
     - 20
   * - ``u_engine?span*_rotate$*``
     - 1
     - 238
     - 12
     - 20
   * - ``u_banks?*_slot$*``
     - 12
     - 28
     - 16
     - 16
   * - ``u_banks?*engine_copy$*``
     - 12
     - 45
     - 36
     - 15
   * - ``u_banks?*held_copy$*``
     - 12
     - 44
     - 32
     - 20
   * - ``*u_lane?clear_*$*``
     - 4
     - 54
     - 9
     - 20
   * - ``*u_lane?*.load$*``
     - 10
     - 32
     - 20
     - 16
   * - ``u_lms?*use_*$*``
     - 6
     - 44
     - 16
     - 20
   * - copies over 24 sinks
     - 55
     -
     - 0
     -

``make checks`` passes on ``3_place_repair.odb`` (outline, threshold
voltages, fan-out and floorplan with all 9,382 scan flops in the chains).
The flow's CI checks on ``3_place_global.odb`` (constraints, supplies,
floorplan) pass too, and so does the early sign-off of the placed database
(lock, placement, constrained, exceptions, sdc).

.. list-table:: Placed timing, ``make report`` (ideal clocks, ps)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - slow setup WNS
     - -13.5
     - -11.2
   * - slow setup TNS
     - -26.3
     - -24.5
   * - slow hold WNS
     - 21.5
     - 21.5
   * - fast setup WNS
     - 184.3
     - 184.3
   * - fast hold WNS
     - 2.6
     - 2.6
   * - worst ``u_engine`` endpoint
     - 64.3
     - 72.9

Timing did not get worse. The worst path is still the lane's
``g_vector[0].part[2]`` to ``qq_low[22]`` multiplier path, which passes no
clone. Its 2.3 ps gain comes from repair settling differently around the
moved cells. The engine's worst path used to start at ``span16_rotate`` and
now starts at ``write_address[1]``. The reset copies lost 14 ps of their
700 ps margin to the extra D loads on ``reset_copy_trunk``.

Function
--------

We compared the placed netlist (``write_verilog`` of ``3_place_repair.odb``)
with ``build/flow/1_synth.v`` using ``scripts/equiv_placed.sh``. It cuts
every register, clock gate and macro out of both netlists, so their outputs
become inputs and their input pins become compared outputs, matched by
instance name. A clone's loads are made to read its original's state, and
its D, CLK and SE pins are compared with the original's in the synthesized
netlist, where SE must equal ``scan_en``. ABC's ``cec`` then proved all
28,917 register, clock-gate and macro pins and all output ports equal
(``Networks are equivalent``, 9,402 cells cut from the placed side and
9,289 from the synthesized one). With equal start states this shows every
clone to be an exact copy of its original, and every other register
unchanged. The whole check takes about 90 s.

The check fails when it should. With the inverter of one ``span16_rotate``
clone group changed to a buffer, ``cec`` reported 6 failing outputs. With one
``held_copy`` clone's D moved to another net, it reported that clone's D.

Not checked
-----------

- Sign-off's own ``equiv`` needs ``6_final.odb``, which is not built yet.
- The equivalence assumes the copies start equal. A copy takes the same D as
  its original, so they agree from the first functional clock edge on, but
  they may differ after power-up until then.
- Scan shift through the new chain order was not simulated. The floorplan
  check only counts the flops in each chain.
- Hold is at ideal clocks, so the fast-corner figures say little about the
  tree to come.
