Tejat-XPC slice interface
=========================

This is what the slice shows at its pins and through its registers. Function,
arithmetic and schedule are in the specification, which this document does
not repeat.

Ports
-----

Every stream uses valid and ready: a beat moves in a cycle in which both are
high at the rising edge of its clock. Data words carry I in bits 31:16 and Q
in bits 15:0. Every input goes into a register beside its pin, and every
ready and valid output comes from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``smp_start``
     - in
     - 1
     - ``clk``
     - north
     - one-cycle start pulse, common to all slices
   * - ``smp_valid``, ``smp_ready``
     - in, out
     - 1, 1
     - ``clk``
     - north
     - sample handshake
   * - ``smp_data``
     - in
     - 32
     - ``clk``
     - north
     - sample, I and Q
   * - ``smp_chan``
     - in
     - 2
     - ``clk``
     - north
     - channel of the sample
   * - ``dac_valid``, ``dac_ready``
     - out, in
     - 1, 1
     - ``clk``
     - south
     - DAC handshake
   * - ``dac_data``
     - out
     - 32
     - ``clk``
     - south
     - corrected sample, I and Q
   * - ``dac_chan``
     - out
     - 2
     - ``clk``
     - south
     - channel of the sample
   * - ``lpb_valid``, ``lpb_ready``
     - in, out
     - 1, 1
     - ``clk``
     - east
     - loopback handshake
   * - ``lpb_data``
     - in
     - 32
     - ``clk``
     - east
     - measured spectrum value L
   * - ``lpb_chan``, ``lpb_bin``
     - in
     - 2, 6
     - ``clk``
     - east
     - channel and bin of the value
   * - ``lpb_frame``
     - in
     - 8
     - ``clk``
     - east
     - number of the DAC frame that was measured
   * - ``aclk``
     - in
     - 1
     -
     - west
     - AXI clock, 1,778 ps, divided from the source of ``clk``
   * - ``aresetn``
     - in
     - 1
     - async
     - west
     - AXI reset, active low
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[15:0]``
     - in, out, in
     -
     - ``aclk``
     - west
     - write address; bits 1:0 are not used
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``aclk``
     - west
     - write data; ``axi_wstrb`` is not used
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     -
     - ``aclk``
     - west
     - write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[15:0]``
     - in, out, in
     -
     - ``aclk``
     - west
     - read address; bits 1:0 are not used
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``aclk``
     - west
     - read data
   * - ``scan_en``
     - in
     - 1
     - both
     - west
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - both
     - west
     - scan chains; chain 7 is on ``aclk``

Sample input
~~~~~~~~~~~~

``smp_ready`` is low while no stream runs, for two cycles after
``smp_start`` (the first sample is taken at edge S + 3), while the input
buffer has no room for every channel, during a flush and from the end of a
stream. A stream ends when no sample of frame n has been taken by edge
t(n) - 4, and ``smp_ready`` is then low from t(n) - 3. A producer ahead of
the cadence sees back-pressure while a channel's part of the input buffer is
full, and nothing is lost. The channels may come in any order, but no
channel's samples of frame n + 2 may be offered before every channel has sent
all of frame n. With two lanes, and with one lane for a producer that does
not offer a sample in each cycle that ``smp_ready`` is high, no channel may be
offered more than the first 13 samples of frame n + 1 before every channel has
sent all of frame n, or the steps can slip; with one lane, one frame of skew
between the channels is harmless for a producer that offers a sample in each
cycle that ``smp_ready`` is high. The specification, "Overlap-save and the
sample streams", gives the reason. ``smp_start`` is taken only while the
slice is idle, and a pulse at any other time is ignored.

DAC output
~~~~~~~~~~

``dac_valid`` rises for the first sample of frame n in cycle S + D + Pn (the
specification derives D = 4,544 for P = 1,024) when no slip has happened and
``dac_ready`` was high. ``dac_data`` and ``dac_chan`` hold while ``dac_valid``
is high and ``dac_ready`` is low. With ``dac_ready`` held high the slice sends
at most one sample every two cycles. Samples held back while ``dac_ready`` was
low wait in an eight-sample queue and may then follow in consecutive cycles.

Loopback input
~~~~~~~~~~~~~~

``lpb_ready`` is high when the loopback register can take a beat. A beat that
is taken waits for its slot in the current or the next pass. Beats that do
not match the held frame, or that meet a pass that does not adapt, are
dropped at their slot.

A beat's slot is the rising edge of ``clk`` that comes s cycles after the
pass start, where s is the slot cycle of the specification (16j + 4c + 2l
with two lanes, 16(2j + l) + 4c with one). In a full pass the slots are two
cycles apart with two lanes and four with one, and the first slot of a pass
follows the last slot of the pass before by the same step. A beat leaves at
the first occurrence of its slot after the edge at which it was taken, so it
must be taken at edge s - 1 at the latest to meet its slot in that pass. A
beat taken later waits a whole pass, and every beat behind it waits too.

How early a beat can be taken depends on the depth of the register, because
``lpb_ready`` comes from a register and rises only in the cycle after a beat
has left.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Entries
     - Beat taken from
     - Beat taken by
     - In a full pass
   * - 1
     - 1
     - the edge after the beat ahead of it has left
     - s - 1
     - s - 3 to s - 1
   * - 2
     - 2
     - the edge after the beat two ahead of it has left
     - s - 1
     - s - 3 to s - 1

A source that keeps ``lpb_valid`` high while it has beats in pass order
therefore runs one beat ahead with two lanes. Each beat is taken at s - 3,
into the second entry, while the beat ahead of it waits for its own slot.
If the source then offers nothing for one cycle in which ``lpb_ready`` is
high, the next beat is taken at s - 2, the edge at which the beat ahead
leaves, and the beat after it at s - 3 again. Every beat still meets its
slot. For example, with two lanes the beat of slot 100 can be taken at
pass cycles 97 to 99, because the beat of slot 96 leaves at cycle 96.

A single entry with two lanes would leave each beat only the edge s - 1,
since the beat ahead of it leaves at s - 2. One cycle without a beat would
then push the rest of the pass into the next one, so the two-lane register
has its second entry.

Registers
---------

AXI4-Lite with 16-bit byte addresses and 32-bit data. The slave handles one
access at a time. It picks the next access from the valids that it sampled
at the ``aclk`` edge before, and when ``AWVALID``, ``WVALID`` and ``ARVALID``
were all high there, the write goes first. The readies of the access rise
together for one cycle, and the edge that ends it is the handshake edge. The
slave acts on the access one cycle later, and only if the valids were still
high at that edge. A master drops a valid before its handshake only while
its reset falls, so such an access has no effect and gets no response. WSTRB
is ignored: every location is written whole.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5850_0101
     - 31:16 0x5850, 15:8 version 1, 3:0 ``LANES``
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - 0 ``LMS_ENABLE``; 1 ``CAPTURE``, write 1 to arm, reads 1 until the
       capture pass starts; 2 ``FLUSH``, write 1 to request, reads 1 until
       the fill is done
   * - 0x0008
     - ``STEP``
     - RW
     - 8
     - 3:0 step size s, updates scaled by 2^-(16+s)
   * - 0x000C
     - ``STATUS``
     - RO
     - 0
     - 15:0 ``SLIP``, saturating; 17:16 ``STATE`` (0 idle, 1 running, 2
       draining); 18 ``HELD_VALID``; 19 ``LMS_BUSY``; 31:24 ``HELD_FRAME``
   * - 0x0010
     - ``FRAME``
     - RO
     - 0
     - 7:0 number of the next frame to be transformed
   * - 0x1000 + 4(64c + b)
     - ``PHASOR``
     - RW
     - none
     - phasor R_c[b], Q1.15
   * - 0x4000 + 4(16b + 4c + k)
     - ``COEF``
     - RW
     - none
     - coefficient M[c][k][b], Q2.14

Writing 0 to ``CAPTURE`` or ``FLUSH`` changes nothing. An access outside the
map completes with DECERR, reads returning 0. The tables come out of power-up
undefined and keep their contents across both resets, so firmware writes them
before the first stream.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Response
     - Effect
   * - coefficient write while ``LMS_BUSY``
     - SLVERR
     - nothing written
   * - access outside the map
     - DECERR
     - none
   * - access in flight to the core when ``rst_n`` asserts
     - SLVERR
     - a table write may or may not have landed
   * - any other
     - OKAY
     -

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - LMS update and AXI write on one coefficient word
     - the AXI write completes with SLVERR while the LMS adapts or has an
       update in flight, and changes nothing
   * - AXI read of a coefficient while the LMS adapts
     - returns the value that the lane reads in that pass, before the pass's
       own update
   * - AXI write and the rotator on one phasor
     - the write is committed in cycle 16 of a pass, between two passes'
       rotator reads, so a pass sees either the old or the new phasor for
       all of its bins; a write that the core takes after cycle 13 waits for
       the next pass
   * - AXI write of a coefficient while frames run, LMS idle
     - committed in the pass's last lane step; the next pass sees it
   * - capture and the LMS on the held slot
     - the capturing pass never adapts, so the two never meet
   * - ``CAPTURE`` written while a capture is armed
     - no effect; one capture is made
   * - ``LMS_ENABLE`` or ``STEP`` changed in mid-pass
     - taken at the next pass start
   * - ``FLUSH`` and an incoming sample in the same cycle
     - the sample is taken if ``smp_ready`` was high; the fill follows it
   * - ``FLUSH`` while idle
     - clears at once, no effect
   * - ``rst_n`` during an AXI transfer
     - a transfer already handed to the core completes with SLVERR; new ones
       wait, ready low, until the core leaves reset
   * - ``aresetn`` during a core table access
     - the core drops the request; the AXI ready outputs stay low until the
       core reports none outstanding
   * - ``rst_n`` during a stream
     - the stream is lost, the DAC stream stops at a clock edge, and the
       slice waits for ``smp_start``
   * - ``smp_start`` while running or draining
     - ignored
