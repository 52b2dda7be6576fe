Releases
========

Release 1.4
-----------

This is release 1.4, commit ``97fa97d``. It repairs two faults of the RTL found
in both grades, and both grades are laid out and signed off again.

Verdict
~~~~~~~

Both grades sign off from the release commit. Runs ``rel-5`` (``xpc``) and
``rel-5-l2`` (``xpc_l2``) built their layouts in fresh clones of the RTL
change ``38ebfba`` with empty build folders, and the ECO stage again at
``f6e3035`` after its change (``runs/release_run.rst``). The release commit
changes no stage input of ``f6e3035``, so on each build brought to it make
found every stage up to date, and ``signoff run --release`` judged:

* ``xpc``, run ``rel-5``: ``SIGNOFF PASS xpc: 30 passed; not applicable: frozen, antenna, levels, faults``.
* ``xpc_l2``, run ``rel-5-l2``: ``SIGNOFF PASS xpc_l2: 30 passed; not applicable: frozen, antenna, levels, faults``.

The release sign-offs built the hand-off views again, equal to the
committed ones (``rebuilt`` 19 of 19 in each), and the lock and the record
were compared. ``make handoff-checks`` then read every view of each grade
back, and ``make handoff-merge`` on the two GDS files passed: 155 structure
names are found in both, 151 kit cells and 4 SRAM abstracts, with equal
content. The project's own checks pass on both layouts: scan shift of the
eight chains, four-state reset, lane-path bound, random-start resets (50 of
50 and 60 of 60), outline, SLVT share, control fan-out and floorplan.

What changed since 1.3
~~~~~~~~~~~~~~~~~~~~~~

* The AXI slave acts on an access only once its handshake has completed.
  The pin registers take the valids at the handshake edge, and the slave
  checks them one ``aclk`` cycle later, in a new state ``TAKEN``. An access
  whose valids fall before the handshake, which a master does only while its
  reset falls, has no effect and gets no response. Before, a phasor write
  offered while idle, or a ``FLUSH`` write offered in a running stream, took
  effect when ``aresetn`` fell between the readies and the handshake edge.
  The change adds one ``aclk`` cycle between a handshake and the core: the
  core takes a table request four ``clk`` cycles after its handshake (two
  before), a phasor read completes 14 cycles after its handshake (12
  before), and every write response comes two cycles later.
* ``lpb_ready`` is cleared by the first reset copy, and the loopback
  register and its pipeline by a copy of it one cycle later, so no loopback
  beat is taken at an edge at which they are in reset. Before, one copy
  reset both.
* ``make handshake`` (``tb/unit/xpc_handshake_tb.sv``) tests both repairs at
  the grade's lane count, and CI runs it. Each of its three cases fails on
  the RTL of 1.3 and passes on this one.
* The two-lane bench's ``l2_reset_edges`` ends with a producer that runs
  ahead one channel at a time, so that each channel in turn fills its part
  of the input buffer (``runs/mutants_l2.rst``).
* The specification and interface give the commit points of table writes,
  the write responses, the phasor read time, the last edge for a frame's
  samples, the first sample after the start pulse, the bound on channel
  order, frame numbers across streams, the AXI slave's choice of access and
  the AXI readies after ``rst_n`` falls, as the design behaves.
* The ECO stage: a ``repair_timing`` call that stops with RSZ-0074 on a
  partial global route runs again with the edited nets timed on placement
  estimates (``runs/eco_stage.rst``). ``rel-5-l2`` needed it.

Figures
~~~~~~~

Sign-off's figures, printed by ``scripts/grade_table.py``, and those of
release 1.3 beside them:

=============================  ===========  ===========  ===========  ===========
Figure                         rel-4 (1.3)  rel-5        rel-4-l2     rel-5-l2
=============================  ===========  ===========  ===========  ===========
Grade                          ``xpc``      ``xpc``      ``xpc_l2``   ``xpc_l2``
Cells, synthesized             76,374       76,353       98,363       98,267
Cells, placed                  78,502       78,398       101,252      102,257
Hold buffers                   1,940        2,096        2,730        3,531
Die (um2)                      28,201.2     28,201.2     33,310.9     33,310.9
Utilization, routed (%)        57.4         57.4         57.4         57.7
Setup, func, SS (ps)           +3.3         +10.4        +8.5         +5.2
Hold, func, FF (ps)            +2.9         +7.2         +8.1         +7.2
Hold, shift, FF (ps)           +2.9         +7.2         +8.1         +7.2
Clock skew (ps)                63.9         77.7         107.3        77.7
Clock-pin slew, TT (ps)        49.5         50.2         45.8         51.2
Leakage power, TT (mW)         1.50         1.50         1.55         1.55
Total power, TT (mW)           79.5         78.7         86.3         85.0
IR drop, VDD (%)               1.56         1.56         1.55         1.41
IR drop, VSS (%)               1.66         1.64         1.35         1.37
SLVT share (%)                 14.9         15.0         12.5         12.1
=============================  ===========  ===========  ===========  ===========

The RTL change moves the synthesized cell counts by under 0.1% (21 and 96
cells fewer), and each grade's layout differs from 1.3's from placement
on. Both routed layouts met setup misses in
sign-off's view that the ECO stage repaired with a second detailed route,
which also added hold margin at FF in ``xpc``. The changes in clock skew
(``xpc`` up by 13.8 ps, ``xpc_l2`` down by 29.6 ps) were not traced.

Views delivered
~~~~~~~~~~~~~~~

``make handoff`` writes ``xpc``'s views into ``build/handoff/`` and ``make
GRADE=xpc_l2 handoff`` the full-rate grade's into ``build/handoff_l2/``, and
each reads its views back. The small views are committed under ``views/``
and ``views/xpc_l2/``, and the others of the release runs have these
SHA-256 digests:

.. list-table::
   :header-rows: 1

   * - View
     - ``xpc`` (``rel-5``)
     - ``xpc_l2`` (``rel-5-l2``)
   * - GDS, with the SRAMs as empty abstracts
     - ``xpc.gds``
       ``334bb8439ace6a579381d410ca8204ac598d225eb18c8e75f60ce8cab6e87e28``
     - ``xpc_l2.gds``
       ``f749c124de73f1bc5744c8c5feb0ea34223e8d7811fdb6cfbb92a93c6c670523``
   * - Netlist without fill
     - ``xpc.v``
       ``e1c601b151ec38f89288627fad88c08f6e8817c95a67a103bf282c61f5541167``
     - ``xpc_l2.v``
       ``b521cc1d7ce6b8d045daaf4d362ebca0b6fa7691c4ba3a4017cd287bf5739e85``
   * - Netlist with supply pins
     - ``xpc.pg.v``
       ``659dc0aa2ad04f81f24aaf4639addd19b51cb8f291801c90559bcb7d1ca594fa``
     - ``xpc_l2.pg.v``
       ``4b8a6f98727dc6bbe27a2336ad8c690687e1616eef3160e741519735e7a89ecf``
   * - Parasitics, one extraction for all corners
     - ``xpc.spef``
       ``472d081d920529477df8019b4b3eb20bae65a523fbc37f9fb86f85a6637819bf``
     - ``xpc_l2.spef``
       ``9c2b74231082ad9ae027fa42fc3eddc66eac162b49839b7d00c0bf3f10869bf8``
   * - LEF abstract, Liberty (both modes, SS, TT and FF, late and early) and
       stand-alone constraints
     - ``views/``, committed
     - ``views/xpc_l2/``, committed

The GDS carries the library's dates, so its digest differs from run to run.

Open items
~~~~~~~~~~

* Both grades have 77.7 ps of clock skew; the causes of the change since
  1.3 were not traced.
* ``signoff help closing`` reports hold inside a block 4 to 6 ps worse in
  flat chip timing than alone. ``make flat-timing`` on the views of
  ``rel-5`` and ``rel-5-l2`` (``runs/flat_timing.rst``) gave both grades
  flat the hold slack that they have alone (+7.22 and +7.23 ps at FF), and
  ``xpc`` 1.20 ps less when the macros' port nets lose their parasitics.
  With both clock edges at the pins at once and up to 80 ps of transition,
  ``xpc`` keeps +4.51 ps at FF and ``xpc_l2`` +7.23 ps. The chip's own clock
  tree is not built.
* The global-route view misjudges some paths. Both release runs met setup
  misses after the detailed route (-28.1 and -7.2 ps) that the ECO stage
  repaired with a second detailed route (31 and 39 min, 29.0 and 37.1 GB).
  The proposal to repair setup on the platform's M2 and M3 values with a 15
  ps margin (``runs/setup_correlation.rst``) is untried.
* On ``rel-5-l2``'s routed database the global route of one net reached 1 of
  its 14 pins, and the cause was not found; the ECO stage's fallback times
  such edits on placement estimates.
* A comment in ``rtl/xpc_pass_control.sv`` puts the previous pass's last
  rotator read in cycle 15, which holds for two lanes only (cycle 13 with
  one). It was found after both layouts were built from that file.
* Three control-logic mutants survive in each grade; what they change
  reaches no port (``runs/mutants_directed.rst``, ``runs/mutants_l2.rst``).
* The SRAMs have typical-only timing views and no layout. Power, IR drop and
  every path through an SRAM are estimates, the GDS holds the SRAMs as empty
  abstracts, and the supply netlist is not run through LVS.

Release 1.3
-----------

This is release 1.3, commit ``ee416d4``. It adds the full-rate grade
``xpc_l2``, the same RTL with two matrix lanes (512 cycles a frame,
105.5 MS/s per channel), as a second hard macro beside ``xpc``, and it
rebuilds ``xpc`` with the flow that closed the new grade.

Verdict
~~~~~~~

Both grades sign off from the release commit. Each release run is ``make
signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` in a fresh clone of the
release commit beside the working checkout, with an empty build folder,
uninterrupted and alone on the machine, followed by ``make handoff``
(``runs/release_run.rst``). The two runs did not fit one session, so
``rel-4`` of ``xpc`` was made in the session after ``rel-4-l2``, from a
second fresh clone of the same commit.

* ``xpc_l2``, run ``rel-4-l2`` (``GRADE=xpc_l2``): ``SIGNOFF PASS xpc_l2: 30
  passed; not applicable: frozen, antenna, levels, faults`` with the lock
  compared and nothing pending, in 2 h 20 min 7 s with a peak of 35.3 GB.
  ``make GRADE=xpc_l2 handoff NUM_CORES=8`` then passed every read-back in
  15 min 9 s.
* ``xpc``, run ``rel-4``: ``SIGNOFF PASS xpc: 30 passed; not applicable:
  frozen, antenna, levels, faults`` with the lock compared and nothing
  pending, in 1 h 24 min 16 s with a peak of 25.6 GB. Its routed database
  met both modes in sign-off's view, so the ECO stage routed nothing. ``make
  handoff NUM_CORES=8`` then passed every read-back in 12 min 6 s.

``make handoff-merge`` on the two release runs' GDS files passed: 157
structure names are found in both, 153 kit cells and 4 SRAM abstracts, with
equal content. ``rel-4`` repeated the candidate ``rc-4`` in every figure
that ``scripts/integration_figures.py`` prints.

What changed since 1.2
~~~~~~~~~~~~~~~~~~~~~~

* The full-rate grade. ``make GRADE=xpc_l2`` builds it in folders of its
  own from ``designs/xpc_l2.json``, and ``signoff/xpc_l2.toml`` judges it
  against its own limits, among them a die of at most 33,311 um2.
* The grade's RTL is frozen at commit ``09e36a5``, the last change to
  ``rtl/``, which gave the loopback register its second entry at two lanes.
  ``l2-pass-1`` (``runs/l2_pass1.rst``) called for no further RTL change.
  The outline follows from the synthesis of that commit by the rule of
  ``xpc``: 4:1, with the core holding the synthesized cell and macro area
  at 53%. The core is 359.64 x 89.91 um and the die 361.80 x 92.07 um.
* The grade's closing run ``l2-close`` (``runs/l2_close.rst``) was its first
  to end ``SIGNOFF PASS``, at commit ``b8adc7d``. The clock-tree change
  below followed it, and the release candidates ``rc-4`` and ``rc-4-l2``
  built both grades with the final flow (``runs/release_run.rst``).
* Power grid: an M8 pair near the north edge where the gap allows, and M5
  straps of the register file's own (``runs/ir_drop_l2.rst``). ``xpc``'s drop
  fell from 2.04% to 1.66%.
* Floorplan: with two lanes, coefficient bank 1 sits at 80% of the core
  width, so that each lane is placed beside the bank that it reads
  (``runs/lane_placement_l2.rst``).
* Clock tree: an SRAM's clock pin joins the net two levels above its
  nearest leaf, and the nearest net of that level only where that driver is
  more than 60 um away (rule C in ``runs/hold_buffers_l2.rst``).
* Global routing repairs slew and capacitance with a 26% margin, and the ECO
  stage repairs what is left of either in sign-off's view
  (``runs/eco_stage.rst``).
* Synthesis runs in the checkout, so its netlist is the same byte for byte
  from any clone (``runs/synth_repeat.rst``).
* Hand-off views of each grade name the macro after the grade, and ``make
  handoff-merge`` checks the two GDS files as a chip merges them.

Figures
~~~~~~~

Sign-off's figures, printed by ``scripts/grade_table.py``, and ``xpc``'s of
release 1.2 beside them:

=============================  ===========  ===========  ===============
Figure                         rel-3 (1.2)  rel-4        rel-4-l2
=============================  ===========  ===========  ===============
Grade                          ``xpc``      ``xpc``      ``xpc_l2``
Frame, channel rate            1,024,       1,024,       512,
                               52.7 MS/s    52.7 MS/s    105.5 MS/s
Cells, synthesized             76,374       76,374       98,363
Cells, placed                  78,503       78,502       101,252
Hold buffers                   1,955        1,940        2,730
Die (um2)                      28,201.2     28,201.2     33,310.9
Utilization, routed (%)        57.4         57.4         57.4
Setup, func, SS (ps)           +6.5         +3.3         +8.5
Hold, func, FF (ps)            +8.0         +2.9         +8.1
Hold, shift, FF (ps)           +5.8         +2.9         +8.1
Clock skew (ps)                64.0         63.9         107.3
Clock-pin slew, TT (ps)        47.9         49.5         45.8
Leakage power, TT (mW)         1.50         1.50         1.55
Total power, TT (mW)           79.5         79.5         86.3
IR drop, VDD (%)               2.04         1.56         1.55
IR drop, VSS (%)               1.97         1.66         1.35
SLVT share (%)                 14.9         14.9         12.5
=============================  ===========  ===========  ===============

``xpc``'s hold margin at FF fell from +8.0 to +2.9 ps, on a path inside
the block from the engine's output pad register to the output buffer's
write data (``u_engine/g_pad.pad[0][0]`` to ``u_output.ram_write_data[0]``).
The ECO stage judged it clean without an edit. Its cause among the changes
since 1.2 was not traced.

Views delivered
~~~~~~~~~~~~~~~

``make handoff`` writes ``xpc``'s views into ``build/handoff/`` and ``make
GRADE=xpc_l2 handoff`` the full-rate grade's into ``build/handoff_l2/``, and
each reads its views back. The small views are committed under ``views/``
and ``views/xpc_l2/``, and the others of the release runs have these
SHA-256 digests:

.. list-table::
   :header-rows: 1

   * - View
     - ``xpc`` (``rel-4``)
     - ``xpc_l2`` (``rel-4-l2``)
   * - GDS, with the SRAMs as empty abstracts
     - ``xpc.gds``
       ``d548f5db9c3a1dbc3283b71346e96502d1d65505af8c5c72856926e685309f9a``
     - ``xpc_l2.gds``
       ``0555a6c6c0e4909f7e6f94f9adaf056c6f52c7974ea3108eeedb95041c21ffd1``
   * - Netlist without fill
     - ``xpc.v``
       ``cb93f520fc599438eadc7342b362957e336f7a2ee8fb26a40f314826a961018f``
     - ``xpc_l2.v``
       ``d88bd10c1bf5cd895e008629efa0363490792675e152a13e758cf19ab583c978``
   * - Netlist with supply pins
     - ``xpc.pg.v``
       ``99ff7f62b5009f6e7f097e3cfc86ba35f67f1c3c7d4f9a4740ac701b5bd499f7``
     - ``xpc_l2.pg.v``
       ``ee25f39fe0ddae1ee231d66cfecb8a2bdd87cbc849b90c537fbe3679c7502900``
   * - Parasitics, one extraction for all corners
     - ``xpc.spef``
       ``8f3be0b543c330537695aae1afa045900c22ece8183466573fb85a4a559fafaf``
     - ``xpc_l2.spef``
       ``5108110728cfcae570652ec196688641cd20fbda7376926057c0665fb63b919e``
   * - LEF abstract, Liberty (both modes, SS, TT and FF, late and early) and
       stand-alone constraints
     - ``views/``, committed
     - ``views/xpc_l2/``, committed

The GDS carries the library's dates, so its digest differs from run to run:
``rc-4``'s ``xpc.gds`` differs from ``rel-4``'s, while every other file of
the two runs' hand-off folders has the same digest.

Open items
~~~~~~~~~~

* Clock skew of ``xpc_l2`` is 107.3 ps against 63.9 ps in ``xpc``. Lane 1's
  gated tree reaches some registers early.
* ``xpc``'s hold margin at FF is +2.9 ps. ``signoff help closing`` reports
  hold inside a block 4 to 6 ps worse in flat chip timing than alone. After
  the release runs, ``make flat-timing`` on their hand-off views
  (``runs/flat_timing.rst``) gave both grades flat the hold slack that they
  have alone, and up to 4.19 ps less when the macros' port nets lose their
  parasitics, as a plain read of each SPEF under its instance leaves them.
  With both clock edges at the pins at once and up to 80 ps of transition,
  ``xpc`` keeps +3.49 ps at FF and ``xpc_l2`` +1.79 ps. The chip's own clock
  tree is not built.
* The global-route view misjudges some paths. In ``rc-4-l2`` one port input
  read +8.5 ps of hold with the flow's margin and -6.6 ps in sign-off's view,
  and the ECO stage repaired it with a detailed route of the whole block
  (28 min, 35.5 GB). The proposal to repair setup on the platform's M2 and
  M3 values with a 15 ps margin (``runs/setup_correlation.rst``) is untried.
* Three control-logic mutants survive in each grade; what they change
  reaches no port (``runs/mutants_directed.rst``, ``runs/mutants_l2.rst``).
* The SRAMs have typical-only timing views and no layout. Power, IR drop and
  every path through an SRAM are estimates, the GDS holds the SRAMs as empty
  abstracts, and the supply netlist is not run through LVS.

Release 1.2
-----------

This is release 1.2 of the ``xpc`` slice, commit ``4f378da``. Run
``rel-3`` built and signed it off: ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--release`` in a fresh clone of that commit beside the working
checkout, with an empty build folder, uninterrupted (what ran beside it is in
``runs/release_run.rst``), in 2 h 14 min 15 s with a peak of 29.5 GB. The views and ``runs/signoff.csv`` in
the commit come from validation run ``val-4`` of the same flow, and rel-3
rebuilt them exactly. Later commits add records and documents only.

Verdict
~~~~~~~

The block signs off. rel-3 ends ``SIGNOFF PASS xpc: 30 passed; not applicable: frozen, antenna, levels, faults``, with the lock compared and
nothing pending. ``make handoff NUM_CORES=8`` on rel-3's layout passes every
read-back (13 min 37 s).

What changed since 1.1
~~~~~~~~~~~~~~~~~~~~~~

* The global-route estimate of M2 and M3 is corrected. The global router
  joins each pin through its gcell's centre, so it made those layers' routes
  1.4 to 1.8 times their detailed length, and clock leaves, with 16 sinks
  each, suffered most. The routing and ECO stages now scale both layers'
  resistance and capacitance per micron by the measured length ratio
  (``runs/hold_correlation.rst``).
* Each clock gate's tree is delayed by buffers ahead of the gate until its
  registers' mean latency at the fast corner is within 6 ps of the free
  tree's. The three LMS gates took one ``BUFx2`` each.
* The extra hold margin on scan inputs reaches only the 271 chain steps from
  one clock tree to another, instead of all 9,802 scan inputs. The margin at
  global route is 10 ps, and setup gets a flow-only 5 ps there.
* The ECO stage reroutes the kept nets whose wire reaches a pin across a
  routing-window edge, which was the cause of ``DRT-1231``. Its trial on
  val-2's routed database went through both rounds and the final judge
  (``runs/eco_stage.rst``).

Figures against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's figures (``scripts/compare_runs.py``), with hold buffers counted
on the final database by ``scripts/report_hold_buffers.tcl``:

====================  ======  ======
Figure                rel-2   rel-3 
====================  ======  ======
Placed cells          86,104  78,503
Hold buffers          9,558   1,955 
Cell area (um2)       11,414  10,859
Utilization (%)       59.5    57.4  
Setup, func, SS (ps)  +11.3   +6.5  
Hold, func, FF (ps)   +3.0    +8.0  
Hold, shift, FF (ps)  +3.0    +5.8  
Hold, func, TT (ps)   +10.7   +15.4 
Clock skew (ps)       70.5    64.0  
Clock-pin slew (ps)   49.8    47.9  
Leakage power (mW)    1.51    1.50  
Total power (mW)      80.1    79.5  
IR drop (%)           2.04    2.04  
====================  ======  ======

This release's own targets were at most 2,000 hold buffers, at
most 80,000 placed cells, setup at SS no worse than +5 ps, hold met at FF in
both modes and power below rel-2's 80.1 mW. All five were met (hold buffers 1,955, placed cells
78,503, setup +6.5 ps, hold +8.0 and +5.8 ps, power 79.5 mW with 1.50 mW of
leakage), and every own check passed. The power saving is small because the
ten SRAMs take about 49 mW of the total and a ``BUFx2`` leaks little.

Views delivered
~~~~~~~~~~~~~~~

``make handoff`` writes every view into ``build/handoff/`` and reads each one
back. On rel-3's layout every read-back passed (13 min 37 s on 8
threads). The small views are committed under ``views/``, and the others are
identified by their SHA-256 digests:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - SHA-256
   * - GDS, with the SRAMs as empty abstracts
     - ``xpc.gds``
     - ``9408b072ed576fc291482029cf5aa6928f93a0228445954ddfc67d90fb2d0f5b``
   * - Netlist without fill
     - ``xpc.v``
     - ``4739fca6e03a933d41fc0effdab856f906db8d7c8d8b5f94e618eefb4a87c950``
   * - Netlist with supply pins
     - ``xpc.pg.v``
     - ``9beca8d1e2ae7e23c669f23f6166ab5bc9386330cec3e548f79d271f26030f5e``
   * - Parasitics, one extraction for all corners
     - ``xpc.spef``
     - ``e61dd1fcbf6aae16300b3daca1dcbd2d8567481ba1c861139160ca734096d599``
   * - LEF abstract, Liberty (both modes, SS, TT and FF, late and early) and
       stand-alone constraints
     - ``views/``
     - committed

Open items
~~~~~~~~~~

* The clock branch nets read about 20% more capacitance per micron at global
  route than once extracted, and the estimate takes one value per layer for
  every net, so this part of the error is not corrected. The engine's gated
  tree still reads about 9 ps later against the free tree than sign-off
  finds, and the 271 scan steps between trees keep a 24 ps margin.
* The engine's, lane's and rotator's gated trees stay 7 to 8 ps ahead of the
  free tree at FF. The balancing step reads the placement estimate, which
  put them under its 6 ps threshold.
* The correction of M2 and M3 made the global-route setup view optimistic.
  val-4 missed setup by up to 10.3 ps on its routed database, and the ECO
  stage repaired it. A setup margin sized from that error at global route
  was not tried.
* The ECO stage's detailed route goes over the whole block (about 28 GB and
  27 minutes a round); this OpenROAD's router has no incremental mode. The
  ``DRT-1231`` fallback was not needed in any run since its cause was
  fixed, so it has not been seen to work.
* The repair log of global routing in val-4 reports 154 fewer hold buffers
  than the database gained, which we have not traced.
* One lane is built, so a frame takes 1,024 cycles, the accepted end of the
  requirement (512 planned with two lanes).
* The placed cell count is about 51% above the estimate of 52,000.
* Three control-logic mutants survive; what they change reaches no port
  (``runs/mutants_directed.rst``).
* The SRAMs have typical-only timing views and no layout. Power, IR drop and
  every path through an SRAM are estimates, and the GDS holds the SRAMs as
  empty abstracts.

Release 1.1
-----------

This is release 1.1 of the ``xpc`` slice, commit ``9d03417``. Its layout is
the one that run ``rel-2`` built: ``make signoff NUM_CORES=8`` from a clean
clone of commit ``ffb3e8f``, uninterrupted, in 1 h 51 min with a peak of
26.6 GB. The release commit differs from ``ffb3e8f`` only in ``views/``,
``signoff/pending`` and ``runs/signoff.csv``, which are no input of any flow
stage. Later commits add records and documents only.

Verdict
~~~~~~~

The block signs off. ``signoff run signoff/xpc.toml --release`` on
``rel-2``'s build at the release commit ends ``SIGNOFF PASS xpc: 29
passed; not applicable: lock, frozen, antenna, levels, faults`` (14 min 24 s),
with nothing pending. ``rel-2``'s own ``make signoff`` ended ``SIGNOFF FAIL`` on
bookkeeping alone: its commit still held release 1.0's views and two pending
rows for hold at FF, which the run met. Every design check passed in that
run, and so did the project's own checks. A clean ``make signoff`` of the
release commit itself has not been run.

What changed since 1.0
~~~~~~~~~~~~~~~~~~~~~~

* Hold at FF is met on the routed database, without the ECO stage. The flow
  repairs hold with margins sized from the error between its global-route
  view and sign-off's extracted view, measured endpoint by endpoint on
  ``rel-1`` and ``route-2`` (``runs/hold_correlation.rst``): 8 ps on every
  endpoint, 16 ps from data input ports and 24 ps on scan inputs, the last
  two as flow-only minimum delays.
* The ECO stage repairs in rounds, judges each round in a session of its
  own and repairs once more if a miss is left (``runs/eco_stage.rst``). In
  ``rel-2`` it found nothing to fix.
* The Liberty models carry the block's OCV derates, as a ``-max`` and a
  ``-min`` file for each mode and corner, and the shift mode has models of
  its own (``runs/handoff_views.rst``).
* The LEF, the twelve Liberty files and the six stand-alone SDCs are
  committed under ``views/`` and checked by every sign-off run.
* The integration notes take every figure from ``rel-2``.

Views delivered
~~~~~~~~~~~~~~~

``make handoff`` writes every view into ``build/handoff/`` and reads each one
back. On ``rel-2``'s layout every read-back passed, in 14 min 14 s on 8
threads. The small views are committed under ``views/``. The others are
identified by their SHA-256 digests:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - SHA-256
   * - GDS, with the SRAMs as empty abstracts
     - ``xpc.gds``
     - ``284d612d6db4868b44285eb1cea8427fcf381b2bf019404cff51d15543001ae9``
   * - Netlist without fill
     - ``xpc.v``
     - ``a356164735373fa891374c6712b621e6e593cb07ce0fc9974d9d268273b67ae1``
   * - Netlist with supply pins
     - ``xpc.pg.v``
     - ``849eb53a569c5be9f051a82985d6c58441ba057fad53e19f9a358955b040f19a``
   * - Parasitics, one extraction for all corners
     - ``xpc.spef``
     - ``1749f61ae52b717f5d2e362f8a595375a51b45b9abce2aab985f85d086960b6e``
   * - LEF abstract
     - ``views/xpc.lef``
     - committed
   * - Liberty, both modes, SS, TT and FF, late and early
     - ``views/xpc_func_SS.lib``, ``views/xpc_func_SS_min.lib`` and the others
     - committed
   * - Constraints, standing alone, both modes, SS, TT and FF
     - ``views/xpc_func_SS.sdc`` and the others
     - committed

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - rel-2
   * - Setup WNS, func, SS
     - +11.3 ps
   * - Hold WNS, FF, both modes
     - +3.0 ps
   * - Clock-pin slew, TT
     - 49.8 ps (limit 60)
   * - Cells, synthesis and placed
     - 76,374 and 86,104 (9,558 hold buffers)
   * - Utilization, routed
     - 59.5% of a 330.48 x 82.62 um core
   * - SLVT share
     - 13.6%
   * - Power at TT on the workload (estimate)
     - 80.1 mW
   * - Static IR drop (estimate)
     - 2.04%
   * - Latency, frame period
     - 4,544 cycles, 1,024 cycles with one lane

Open items
~~~~~~~~~~

* The margin on scan inputs puts hold buffers on all 9,802 of them, 8,676
  buffers in all, although only the 243 steps between clock trees carry the
  large error. A narrower margin was tried in run ``val-3`` but not routed to
  the end (``runs/hold_buffers.rst``).
* The ECO stage's detailed route goes over the whole block and takes 28 GB.
  Its two trials in this release (``val-1``, ``val-2``) stopped with
  ``DRT-1231`` on a pin that the ECO had not touched, and the retry that the
  stage then makes was not seen to finish.
* One lane is built, so a frame takes 1,024 cycles, the accepted end of the
  requirement (512 planned with two lanes).
* The cell count is about 66% above the estimate of 52,000.
* Three control-logic mutants survive; what they change reaches no port
  (``runs/mutants_directed.rst``).
* The SRAMs have typical-only timing views and no layout. Power, IR drop and
  every path through an SRAM are estimates, and the GDS holds the SRAMs as
  empty abstracts.

Release 1.0
-----------

This is release 1.0 of the ``xpc`` slice, built from commit ``75244da``.
Run ``rel-1`` made it: ``make signoff`` from a clean checkout of that commit
on 8 threads (about 2 h of stages and checks, resumed once after the ECO stage was killed for memory, 30.0 GB at the peak), then ``make handoff`` on its
final layout. The later commits add only the records and documents of that
run.

Verdict
~~~~~~~

The block is not signed off. Sign-off on ``rel-1`` ended ``SIGNOFF FAIL``
with one real miss: hold at FF is 3.1 ps short on one scan input
(``u_engine/u_span32/out_q[13]`` to ``u_input/forward_data[8]`` SI), in the
functional and the shift mode. Every other check passes, and so do the
project's own checks and the hand-off read-backs. ``signoff run --release``
was not run, because the block did not pass. The release goes out from this
routed database with the item in ``signoff/pending``.

Views delivered
~~~~~~~~~~~~~~~

``make handoff`` writes these into ``build/handoff/`` and reads each one back
(every read-back passed on ``rel-1``, in 9 min 48 s). They are built, not committed.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - GDS, with the SRAMs as empty abstracts
     - ``xpc.gds``
   * - LEF abstract
     - ``xpc.lef``
   * - Liberty, functional mode, nominal delays
     - ``xpc_SS.lib``, ``xpc_TT.lib``, ``xpc_FF.lib``
   * - Netlists
     - ``xpc.v`` (without fill), ``xpc.pg.v`` (with supply pins)
   * - Parasitics
     - ``xpc.spef``
   * - Constraints, standing alone
     - ``xpc_func_SS.sdc`` to ``xpc_shift_FF.sdc``
   * - Digests
     - ``SHA256SUMS``

The specification (``doc/specification.rst``), the interface
(``doc/interface.rst``), the integration notes (``doc/integration.rst``) and
the reference model (``model/``, ``make model``) are part of the release.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - rel-1
   * - Setup WNS, func, SS
     - +14.2 ps
   * - Hold WNS, FF, both modes
     - -3.1 ps, one endpoint
   * - Clock-pin slew, TT
     - 54.3 ps (limit 60)
   * - Cells, synthesis and placed
     - 76,374 and 77,558
   * - Utilization, routed
     - 57.2% of a 330.48 x 82.62 um core
   * - SLVT share
     - 15.1%
   * - Power at TT on the workload (estimate)
     - 79.4 mW
   * - Static IR drop (estimate)
     - 2.04%
   * - Latency, frame period
     - 4,544 cycles, 1,024 cycles with one lane

Open items
~~~~~~~~~~

* Hold at FF on one scan input, -3.1 ps in both modes. Four runs missed hold
  at FF on scan inputs after different fixes (``runs/hold_buffers.rst``,
  ``runs/eco_stage.rst``). The ECO's repair of this endpoint reached +4.1 ps
  on global-route parasitics and lost 7 ps once its rerouted net was
  extracted. A second ECO round judged on extracted parasitics is the next
  step.
* One lane is built, so a frame takes 1,024 cycles, the accepted end of the
  requirement (512 planned with two lanes).
* The cell count is about 47% above the estimate of 52,000.
* Three control-logic mutants survive; what they change reaches no port
  (``runs/mutants_directed.rst``).
* The SRAMs have typical-only timing views and no layout. Power, IR drop and
  every path through an SRAM are estimates, and the GDS holds the SRAMs as
  empty abstracts.
* The Liberty models carry nominal delays without on-chip variation, and
  there is no model of the shift mode.
