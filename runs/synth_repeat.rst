Synthesis that repeats
======================

The synthesis stage runs ORFS's Yosys flow (Yosys 0.69 with the slang front
end) and copies ``1_2_yosys.v`` to ``1_synth.v``. The floorplan stage and
every stage after it run again whenever the sha256 of that file changes, and
sign-off's rebuilt check compares netlists, so the same inputs must give the
same bytes. In run l2-pass-1 a second synthesis of ``xpc_l2`` gave a file
with other bytes and the same placement, and the placement stages ran twice.

Cause
-----

Yosys writes the path of each RTL file into the ``src`` attributes, relative
to the folder it runs in. ORFS ran it in its own folder (``/opt/orfs/flow``),
so the netlist named the RTL ``../../../work/main/rtl/xpc.sv`` and carried
the checkout's location. The stage's digest leaves that location out on
purpose (``flow/run_stage.sh``), so that a clone elsewhere can reuse what it
has. A clone at another path therefore had the same digest and wrote other
bytes. We copied the checkout to ``build/synthrep_copy/xpc``. From there,
``make synth`` on a folder built in ``/work/main`` answered
``inputs unchanged``, and a synthesis into an empty folder differed from
run l2_a in 8,919 ``src`` lines and nowhere else (table below).

Nothing else moved the bytes. Yosys maps the 35 modules one after another,
each in a yosys-abc process of its own, and only one of them runs at a time
(``ps`` every 2 s through run xpc_abcwatch). The size of Yosys's thread pool
(``YOSYS_MAX_THREADS`` 1, 4 and the default, the machine's 15 cores) made no
difference. ORFS passes ``NUM_CORES`` only to OpenROAD, and ``NUM_CORES=4``
gave the same bytes as 8. Yosys keeps the merged Liberty files as an SCL
file in a cache under the temporary folder, and a cold cache, a warm one and
an unusable one (Yosys then reads the Liberty files) gave equal netlists. The
netlist holds no date and no temporary path.

The first netlist of l2-pass-1 was overwritten, so its difference cannot be
shown now. That run's second synthesis did not start with unchanged inputs.
It ran because ``designs/xpc_l2.json``, an input of the stage, had just
gained the twelfth bench run (commit ``80ba8cd``). ``runtimes.txt`` of
``build/flow_l2`` also lists stages of a second make invocation that worked
in the same folder while ``make cts`` ran there.

Fix
---

The synthesis rule of the Makefile now runs ORFS's make with the checkout as
its working folder (``-C $(CURDIR) -f $(FLOW_HOME)/Makefile``), so the
attributes name the RTL ``rtl/xpc.sv`` in every clone. The rest of the ORFS
call is unchanged. The cells and connections are those of before
(``scripts/compare_netlists.sh`` reports ``NETLISTS EQUAL`` against the old
netlist of each grade), ``1_synth_stat.txt`` is byte for byte the same, and
the synthesis time stays within the spread of the runs.

We also tried ORFS's ``SYNTH_REPEATABLE_BUILD``, which drops the RTL's
``src`` attributes altogether. It changed the mapping of ``xpc_l2`` (its
statistics report differed in 390 lines, and one module went from 3,954 to
3,977 cells), so we did not keep it.

Runs
----

Every run is ``make GRADE=<grade> NUM_CORES=8 BUILD=<folder> synth`` into an
empty folder ``build/synthrep_<run>`` (BUILD given as the folder's full
path), from ``/work/main`` unless the copy is named. Two runs at most ran at
a time, beside other jobs on the machine, so the times carry some noise.
Time is the stage's own figure from ``flow/run_stage.sh``. Cells are the
total of the design hierarchy in ``1_synth_stat.txt``, the ten macros
included. Runs in one group have byte-equal netlists (``cmp``).

.. list-table::
   :header-rows: 1

   * - Run
     - Variation
     - Time (s)
     - Cells
     - sha256 of ``1_synth.v``
   * - l2_a, l2_b
     - ``xpc_l2`` before the fix, started together
     - 162, 162
     - 98,373
     - ``5e13779f3d908d4ca75300a7fc681c3037a8b3f8af17247a268b86834a499799``
   * - l2_t1, l2_t4
     - ``YOSYS_MAX_THREADS`` 1 and 4
     - 181, 180
     - 98,373
     - same as l2_a
   * - l2_cold, l2_fallback
     - empty SCL cache, unusable SCL cache
     - 176, 203
     - 98,373
     - same as l2_a
   * - l2_copy
     - the copy, before the fix
     - 161
     - 98,373
     - ``61a5bcc9e9d0e77d4ed122f8f6ebef827a82d17e0a0467dc203fde495b8c03da``
   * - xpc_a, xpc_b
     - ``xpc`` before the fix
     - 123, 124
     - 76,384
     - ``a7aca8a568b454acb86d9382bcca2d77d297997b882c90ee39a1b6912dc398e1``
   * - l2_fix_a, l2_fix_b
     - ``xpc_l2`` with the fix
     - 168, 169
     - 98,373
     - ``492d1f7cf4f0e99e0e218a469b0726ed01bd83d47bd6f9e3d88409981d44e3eb``
   * - l2_fix_copy
     - the copy, with the fix
     - 160
     - 98,373
     - same as l2_fix_a
   * - l2_fix_cores4
     - ``NUM_CORES=4``, with the fix
     - 159
     - 98,373
     - same as l2_fix_a
   * - xpc_fix_a, xpc_fix_b, xpc_abcwatch
     - ``xpc`` with the fix
     - 128, 130, 132
     - 76,384
     - ``6eda1ae309ce9ac478547d24a34c23971ed39d579d92bcd1bb6aea4c6f8271af``

The netlist of l2_a equals the one that ``build/flow_l2`` holds now (its
last synthesis, after l2-pass-1), and xpc_a's equals the one in
``build/flow``. Each run's synthesis stage also passed the lane count check.

Release netlist
---------------

The one-lane netlist still equals the release netlist apart from ``src``
attributes. Against rel-3's ``build/rel3/flow/1_synth.v`` (release 1.2, built
in a fresh clone) the script reports::

   NETLISTS EQUAL: rel3/flow/1_synth.v and synthrep_xpc_fix_a/1_synth.v differ in src attributes at most

It said the same for xpc_a, and it reports ``NETLISTS DIFFER`` (exit status
1) for xpc_fix_a against l2_fix_a, as it should.

What is left
------------

The stage's command has changed, so the next synthesis in every build folder
runs again and writes the new ``src`` paths, and each grade's floorplan and
later stages then run once more on the same logic. The attributes keep the
RTL's line numbers, so a comment edit still gives other bytes (it changes the
digest too). They also keep Yosys's own files by their installed path
(``/usr/local/bin/../share/yosys/techmap.v``), which a machine with Yosys
elsewhere would write differently. Two make invocations in one build folder
share ORFS's work folder, where ``clean_synth`` of one deletes the other's
files, and nothing guards against that. We ran no stage after synthesis and
no sign-off on the new netlists.
