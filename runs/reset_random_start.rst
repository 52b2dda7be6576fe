Resets from a random start state
================================

The top-level testbench had only ever run the RTL from zeros. Sign-off's
gate-level check runs the netlists from random and all-ones starts, but the
RTL's immediate assertions (the slot checks in the banks, the LMS and the
rotator) and the concurrent ones in the output unit had been seen to fire when
registers start random. ``tests/run_random_start.sh`` now builds the same bench
with Verilator ``--assert --x-initial unique --x-assign unique`` and runs every
bench run from zeros, from seeds 1, 2 and 3 (``+verilator+rand+reset+2``) and
from all ones (``+verilator+rand+reset+1``). A run passes when it exits
cleanly, its last line is ``BENCH PASS`` and its log has no ``BENCH FAIL``,
``%Error`` or failed assertion. The script ends in ``RANDOM-START PASS`` or
``RANDOM-START FAIL``. ``tests/run_random_start_broken.sh`` is its negative
run, and passes only when the check fails on both of its bad inputs.

Cause
-----

With the bench as committed, the first run of the script failed all seven runs
of seed 2, each on its first clk edge::

    [0] %Error: xpc_lms.sv:550: Assertion failed in xpc_tb.dut.u_lms.g_bank[0]: 'assert' failed.
    [0] %Error: xpc_banks.sv:414: Assertion failed in xpc_tb.dut.u_banks.g_bank[0]: 'assert' failed.
    [0] %Error: xpc_banks.sv:413: Assertion failed in xpc_tb.dut.u_banks.g_bank[2]: 'assert' failed.

With the error limit raised to 50 and seeds 1 to 20, 91 of the 140 runs had a
failed assertion. Every one came before any reset had acted. Verilator prints
whole nanoseconds here, so ``[3000]`` is clk edge 3 at 3.111 ns. In the runs
that hold ``rst_n`` low from time zero, the latest firing was on edge 3. The
pin's level passes the two synchronizer flops and the trunk copy on edges 0
to 2 and reaches the unit copies on edge 3, so up to and including edge 3 the
``rst`` that guards each assertion is itself still in its start state. In the
resets run, which powers up with both resets released for 40 cycles, the
latest firing was on edge 16. The
assertions compare reset flops (``engine_slot``, ``copy_slot``,
``corrected_slot``, ``turn_count`` and the like) that are random until the
reset reaches them. No assertion or output check failed after a reset had
acted, so there is no design fault and the RTL is unchanged.

Fix
---

The specification (Clocks, resets and modes) defines the slice only from a
reset on, and each assertion already disables itself while its unit is in
reset. Before the first core reset reaches the units, the bench now holds every
design assertion off with ``$assertoff``, and turns them on with ``$asserton``
as the first core reset ends. The log says when::

    [16] design assertions on

The bench's own variables no longer depend on their start values. Every
variable has an initializer, and the vector memories are cleared before they
are read. A new check looks at the ready and valid outputs of both domains
directly inside every reset window, the first reset from a random start
included. Before, those windows were checked only after the first reset, and
``smp_ready`` and ``lpb_ready`` only through offered handshakes. The AXI-side checks for responses that nobody
asked for now start once the AXI slave has been reset, so that ``rst_n`` can
be applied alone while the slave is still in its start state.

Tests added
-----------

The existing runs already cover most of what the requirements ask for. Both
resets at their least lengths (16 clk and 8 aclk) are applied alone and
together. Each one alone is applied in mid-traffic, ``rst_n`` with the LMS
adapting and a coefficient read waiting in the core. An access follows in the
first cycle after each mid-traffic reset. Three things were missing. A random
start was followed only by both resets together. The resets inside a table
transfer were timed from the address handshake, and the synchronizer and
copies take about four cycles more, so no reset landed on the cycles in which
the slave accepts the access and toggles its request to the core. No reset
was swept across a level request (FLUSH, CAPTURE). Three runs were added to
the bench:

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``power_core``
     - power-up with both resets released, ``rst_n`` alone (16 clk) with the
       AXI slave still in its start state, 64 idle cycles, ``aresetn`` alone
       (8 aclk), an ID read in the first cycle after it, register reads,
       tables and a bit-exact stream at latency D
   * - ``power_axi``
     - the same with ``aresetn`` first and the core still in its start state
   * - ``crossing``
     - ``rst_n`` at 28 offsets, and ``aresetn`` and both resets at 14 aclk
       offsets, from the start of a phasor read, phasor write, coefficient
       read, coefficient write and FLUSH write. Each is followed by a read of
       another entry (no stale answer) or a read-back of the written entry (old
       or new value). Then ``aresetn`` at 13 offsets, from 12 cycles before to
       12 after the pass start that takes an armed CAPTURE, and a bit-exact
       stream after each sweep

In ``crossing`` the table accesses hit by ``rst_n`` end with OKAY 16, 18, 16
and 14 times and with SLVERR 12, 10, 12 and 14 times, and those hit by an AXI
reset are dropped 8 to 10 times in 14. An ``aresetn`` that falls 10 or more
cycles before the pass start cancels the capture, and from 8 cycles before on
the capture is taken, so the sweep crosses that boundary.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Bench runs
     - 7
     - 10
   * - ``run_random_start.sh`` (zeros, seeds 1 to 3, all ones)
     - 28 of 35 pass, seed 2 fails all 7 runs on edge 0
     - 50 of 50 pass
   * - Random starts, error limit 50
     - 91 of 140 runs with an assertion (seeds 1 to 20)
     - none in 400 runs (seeds 4 to 43)
   * - Firings after a reset had acted
     - none
     - none
   * - Negative run
     - none
     - NEGATIVE PASS
   * - Sign-off bench check
     - 7 runs pass, 1.6 s of simulation
     - 10 runs pass, 2.5 s of simulation

The script takes about 40 s with 3 threads: 22 to 25 s for the Verilator
build and 15 s for the 50 simulations.

Not run
-------

``rst_n`` was not swept across a capture being taken, because every sweep point
would end a stream. A coefficient access that waits in the core for its commit
point meets a reset only at the single point of the resets run, not in a
sweep.
Every run here uses ``LANES`` = 1. The netlists from random starts are left to
sign-off's gate-level check, which was not run here. The script is not yet
called from CI.
