Tejat-XPC slice specification
=============================

The ``xpc`` block corrects crosstalk and skew between four adjacent DAC
channels of a 64-channel arbitrary waveform generator. Sixteen slices make up
the generator. Each slice cuts every channel's sample stream into 64-point
overlap-save blocks, transforms them, multiplies each frequency bin's
four-channel vector by a 4x4 complex matrix, rotates each channel by a skew
phasor and transforms back. An LMS unit adapts the matrices from loopback
spectra measured by the capture path. The block is one flat ASAP7 hard macro
clocked at 1.125 GHz (889 ps).

The port and register view, which is enough to verify against, is in the
interface description. This document covers the function, the arithmetic, the
schedule and the physical plan. The reference model in ``model/`` follows it
bit for bit.

Rates and sizes
---------------

A frame is one block of each of the four channels. A block takes 48 new
samples and keeps the last 16 samples of the block before it, so a frame
brings 192 new samples and yields 192 output samples.

.. list-table::
   :header-rows: 1

   * - Quantity
     - ``LANES`` = 2
     - ``LANES`` = 1
   * - Frame period P (cycles)
     - 512
     - 1,024
   * - Samples per cycle, all channels
     - 0.375
     - 0.1875
   * - Rate per channel at 1.125 GHz
     - 105.5 MS/s
     - 52.7 MS/s
   * - Lane steps per pass
     - 32
     - 64

The engine takes one point per cycle, and a frame needs eight 64-point
transforms (four forward and four inverse), so 512 cycles are the least
period. With two lanes a lane pass over the 64 bins also takes 512 cycles:
each lane spends 16 cycles on a bin, one complex multiply-accumulate per cycle
for the 16 matrix entries. With one lane the pass, and so the period, doubles.
The design is built with ``LANES`` = 1. At the first synthesis the slice
came to 88,891 cells with two lanes and 79,148 with one, against the
requirements' estimate of 52,000, because every 16-bit product costs about
twice what the plan allowed. One lane is the nearer, and the LMS's
multipliers then scale with the lane count, which brought the slice to
70,281 cells (runs/synth_lanes.rst). The frame rate is therefore 52.7 MS/s
per channel, which the requirements accept.
The full-rate grade ``xpc_l2`` builds the same RTL with ``LANES`` = 2 as a
second hard macro, at 105.5 MS/s per channel (section "Full-rate grade").

Number formats
--------------

Every stored value is a signed 16-bit pair, I in bits 31:16 and Q in bits
15:0 of a 32-bit word.

.. list-table::
   :header-rows: 1

   * - Value
     - Format
     - Example
   * - Samples, spectra, loopback data
     - 16-bit integers
     - full scale is -32,768 to 32,767
   * - Twiddles and phasors
     - Q1.15
     - 1.0 is written 32,767
   * - Matrix coefficients
     - Q2.14
     - 1.0 is 16,384
   * - Engine values
     - 23-bit integers, four bits below the sample's LSB
     - a sample of 1 enters as 16

Rounding is always half up: a right shift by s of an exact value v gives
floor((v + 2^(s-1)) / 2^s). Saturation to n bits clamps to
[-2^(n-1), 2^(n-1) - 1]. Every value written to a memory or to an output port
is rounded and then saturated to 16 bits. Products and sums inside a stage
are exact until the stage rounds.

Transform engine
----------------

The engine is a radix-2^2 single-path delay feedback pipeline for 64 points.
It takes points in natural order and gives bins in bit-reversed order. It
computes the decimation-in-frequency transform below, in which ``a`` holds 64
complex engine values and ``W(t)`` is the twiddle exp(-2 pi j t / 64).

.. code-block:: text

   for level in 0, 1, 2:
       L = 64 >> (2 * level); H = L / 2; Q = L / 4
       for each group g = 0, L, 2L, ... below 64:
           first butterfly, for i < H:
               (a[g+i], a[g+i+H]) = (a[g+i] + a[g+i+H], a[g+i] - a[g+i+H])
               saturate to 23 bits
           second butterfly, for i < Q, in both halves h = 0 and h = H:
               x = a[g+h+i]; y = a[g+h+i+Q]
               if h = H: y = -j * y, that is (y.Q, -y.I)
               (a[g+h+i], a[g+h+i+Q]) = (x + y, x - y)
               shift right by 1 with rounding, saturate to 23 bits
           if level < 2, twiddle, for q < 4 and m < Q:
               r = (0, 2, 1, 3)[q]
               a[g+q*Q+m] = a[g+q*Q+m] * W(m * r * 64 / L)
               shift right by 15 with rounding, saturate to 23 bits

The output at position i is bin bitrev6(i). The three halving steps give the
engine a gain of 1/8. A twiddle is W(t) = (round(32768 cos(2 pi t / 64)),
round(-32768 sin(2 pi t / 64))), each part saturated to 16 bits, so W(0) is
(32767, 0). The complex product is (aI wI - aQ wQ, aI wQ + aQ wI).

The forward transform of a block x enters as a = 16 x, which fits in 20 bits,
and leaves as X = round(a / 16) saturated to 16 bits. Six butterflies add six
bits and the halving steps take three back, so a full-scale constant block
peaks at 2^22 - 256 (W(0) is just below one) and does not saturate. A
full-scale complex tone that lines up with one bin reaches about 1.27 times
2^22, because the quantized twiddles and the 45-degree phase of a full-scale
(I, Q) pair add up, and it saturates in the last two butterflies. Full-scale
complex square waves also saturate the first two butterflies. The twiddle
products cannot saturate with 16-bit inputs. Because of the 1/8 gain, a
single tone with an amplitude above 4,096 saturates the 16-bit spectrum.

The inverse transform uses the same engine by conjugation. A spectrum Z enters
as a = (16 ZI, -16 ZQ). The output is y = (round(aI / 16), round(-aQ / 16)),
each saturated to 16 bits, where the negation is taken on the exact engine
value before rounding. With the 1/8 gain in each direction and 64 from the
unnormalized inverse, a forward and inverse transform together have a gain of
exactly one.

Matrix lanes and rotator
------------------------

For every bin b of a frame the lanes form, for each output channel c,

   Y_c[b] = round( sum over k of M[c][k][b] * X_k[b] / 2^14 )

with the four complex products and their sum exact, then rounded once and
saturated to 16 bits. The rotator then forms

   Z_c[b] = round( Y_c[b] * R_c[b] / 2^15 )

rounded and saturated to 16 bits, where R_c[b] is channel c's phasor for bin
b. An identity matrix (16,384 on the diagonal) and phasors of (32,767, 0) give
lane and rotator outputs equal to their inputs within one LSB, and a slice
output within two LSB of its input, because of the transforms' rounding.

Overlap-save and the sample streams
-----------------------------------

Channel c's block n holds the channel's samples 48n - 16 to 48n + 47, counted
from the first sample of the stream. After the inverse transform the first 16
points of each block are dropped, and points 16 to 63 are the output samples
48n to 48n + 47. In the first block of a stream the 16 overlap samples are
zeros.

A channel's samples are counted separately, so frame n is complete once every
channel has 48(n + 1) samples. The channels may come in any order, but no
channel's samples of frame n + 2 may be offered before every channel has sent
all of frame n. A channel that runs further ahead fills its part of the input
buffer and holds back the samples that frame n still needs, so frame n never
completes and the step slips every 64 cycles until a flush or a reset.

Each channel's part of the input buffer holds 128 samples, and all channels
share ``smp_ready``. A channel's part frees block n - 1 when step n - 1's
forward read of that channel ends, in cycle P/2 + 64c + 63 after t(n - 1) (see
"Frame schedule"). Until then, with block n - 1 and frame n in it, it takes
only the first 13 samples of frame n + 1 without back-pressure: 128 places
less the block's 64 samples, frame n's 48 and three places for the beats that
a registered ``smp_ready`` leaves uncounted. A channel that takes a 14th
sample of frame n + 1 holds ``smp_ready`` low for every channel until its read
ends. With two lanes the reads of channels 1 and 2 end 125 and 61 cycles
before t(n) - 4, and channel 3's read ends in the last cycle of the step,
after it. So with two lanes no channel may be offered more than the first 13
samples of frame n + 1 before every channel has sent all of frame n, or the
steps can slip in every frame. With one lane every read ends 253 cycles or
more before t(n) - 4, and one frame of skew between the channels is harmless
for a producer that offers a sample in each cycle that ``smp_ready`` is high;
for any other producer the two-lane bound holds.

The DAC stream sends frame n as 48 groups of four samples, one per channel in
channel order: point 16 of channels 0 to 3, then point 17 of channels 0 to 3,
and so on.

Frame schedule
--------------

A stream starts with a one-cycle pulse on ``smp_start``. The playback engine
sends that pulse to all sixteen slices in the same cycle, so the edge S at
which the pulse is sampled is the common time reference. The slice takes
samples from edge S + 3 on. The producer is expected to send frame n
during cycles S + Pn to S + P(n+1), and the slice starts step n at

   t(n) = S + P(n + 1) + M,    with M = 64

provided the last sample of frame n was taken by edge t(n) - 4. The margin
M absorbs producer jitter, so a frame that completes up to M - 4 cycles late
changes nothing. Every later step
follows P cycles after the one before.

One step drives the engine for 512 cycles:

.. list-table::
   :header-rows: 1

   * - Cycles after t(n)
     - Engine input
   * - 0 to 255
     - inverse transforms of frame n - 3, channel c in cycles 64c to 64c + 63,
       read from the spectrum banks
   * - P/2 to P/2 + 255
     - forward transforms of frame n, channel c in cycles P/2 + 64c on, read
       from the input buffer

The engine latency E is below 120 cycles, so the forward spectra of frame n
are in the spectrum banks by t(n+1) + 120. The lane pass of frame n starts at

   pass(n) = t(n + 1) + 128

and runs for P cycles. Its corrected spectra are written back in place by
pass(n) + P + 64, which is before t(n + 3), when frame n's inverse transform
starts. The inverse outputs of frame n are written to the reorder buffer
during t(n + 3) + E to t(n + 3) + E + 255, and the DAC stream presents the
first sample of frame n in cycle t(n + 3) + 384.

With the producer on time, jitter under M, no slip and ``dac_ready`` high,
the first output sample of frame n is therefore presented in cycle

   S + D + Pn,    with D = 4P + M + 384

which is 4,544 cycles for P = 1,024 (one lane) and 2,496 for P = 512.

D is the same for every frame, every stream, every reset and every slice,
because it counts from the common start pulse and nothing in between waits.

Slips
~~~~~

At t(n) the sequencer checks two things: that frame n was complete by edge
t(n) - 4, or that no sample of it had been taken by then, and that the half of the reorder buffer that the
step's inverse outputs need has been read out by the DAC. If either check
fails, the step waits and starts at the first t(n) + 64k, k = 1, 2, ..., at
which both hold. Every later step moves by the same amount, and
``STATUS.SLIP`` counts one. Slips are multiples of 64 cycles, so the engine's
block phase and the even and odd slot tables stay aligned. No data is lost
and the results stay bit-exact, but frames already in flight leave 64k
cycles late. A slip breaks the stream contract, and firmware restarts the
stream to bring the slice back into phase with the others.

End of a stream and flush
~~~~~~~~~~~~~~~~~~~~~~~~~

If no sample of frame n has been taken by t(n) - 4, the stream ends, and
``smp_ready`` is low from t(n) - 3 on. Steps n, n + 1 and n + 2 run on
cadence with their inverse windows only, which sends frames n - 3, n - 2 and
n - 1 to the DAC with the usual latency. Once the last inverse window has been written, the slice is
idle and waits for the next ``smp_start``. The next stream starts as after a
reset, except that frame numbers run on: its first block's overlap reads as
zeros, its first three steps have no inverse window and its latency is D.

``CTRL.FLUSH`` ends a stream that stops in the middle of a frame. The input
then fills every channel with zero samples up to the end of the last frame
that holds any sample, and accepts no further samples. The fill writes
channels 0 to 3 in turn, one zero a cycle while the input buffer has room, so
with the producer ahead ``FLUSH`` can read 1 until forward reads free room. It
needs no ``smp_valid``, so its result never depends on the producer or on
``dac_ready``. The next step then finds no new sample and
the stream ends as above. ``smp_start`` is ignored unless the slice is idle.

Memories and word layouts
-------------------------

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Words
     - Layout
   * - Input buffer
     - ``fakeram_256x64``
     - 4 channels x 64
     - address 64c + w holds samples 2w and 2w + 1 of a 128-sample ring
   * - Engine first delay line
     - ``fakeregfile_32x46``
     - 32
     - 23-bit I and Q of the first butterfly's delay
   * - Spectrum bank c
     - ``fakeram7_128x64``
     - 4 slots x 32
     - address 32s + w; frame n uses slot n mod 3, slot 3 is the held copy
   * - Coefficient bank 0 and 1
     - ``fakeram_256x64``
     - 32 bins x 8
     - bank b mod 2, address 8(b / 2) + w, word w holds M[w/2][2(w mod 2)]
       in bits 63:32 and M[w/2][2(w mod 2) + 1] in bits 31:0
   * - Phasor table
     - ``fakeram7_256x32``
     - 256
     - address 64c + b holds R_c[b]
   * - Reorder buffer
     - ``fakeram_256x64``
     - 2 halves x 4 channels x 32
     - address 128h + 32c + r holds points r and r + 32 of channel c's block

Forward spectra are written in the engine's order. Two consecutive outputs are
bins b and b + 32 with b = bitrev5(i), and the pair is word b of the slot:
X[b] in bits 63:32 and X[b + 32] in bits 31:0.

Lane step j of a pass (j = 0 to 31) handles bins 2m and 2m + 1, where m = j/2
for even j and m = 16 + (j - 1)/2 for odd j. Lane 0 takes bin 2m and lane 1
bin 2m + 1. Steps 2k and 2k + 1 both read words 2k and 2k + 1, for the low
and then the high halves. The corrected results go back into the same slot
as pairs (Z[2m], Z[2m + 1]): the pair of step 2k to word 2k and the pair of
step 2k + 1 to word 2k + 1, once step 2k + 1 has read both words. The inverse
then reads words 0, 2, ..., 30, 1, 3, ..., 31, which is the spectrum in
natural order. With one lane, steps 2j and 2j + 1 handle the two bins of
two-lane step j, lane 0's bin first, so the same word order holds.

A block's inverse output leaves the engine in bit-reversed order, and
consecutive points i = 2r', 2r' + 1 are points r and r + 32 with r =
bitrev5(r'), so the reorder buffer stores them as one word. The DAC side reads
one word for each sample it sends.

Slot tables
~~~~~~~~~~~

Every memory port is shared by fixed slots, never by a run-time arbiter.

.. list-table::
   :header-rows: 1

   * - Memory
     - Even cycles
     - Odd cycles
   * - Input buffer
     - forward reads, one word in two cycles
     - sample writes from a four-word queue; all cycles outside the forward
       windows
   * - Spectrum bank
     - forward writes and inverse reads in that channel's window
     - lane reads, corrected writes, held-copy writes, LMS reads of the held
       slot
   * - Coefficient bank
     - lane reads, eight a step
     - LMS writes, table writes and table reads
   * - Phasor table
     - rotator reads
     - table writes and reads
   * - Reorder buffer
     - inverse writes
     - DAC reads

In two lane steps (32 cycles, 16 odd cycles) a spectrum bank serves four lane
reads, two corrected writes, two held-copy writes and two LMS reads, 10 of 16.

Lane path and its bound
~~~~~~~~~~~~~~~~~~~~~~~

From the cycle in which a spectrum bank's address is presented to the
register that holds the first rotator output of that bin is at most 17
cycles. The plan for it:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - bank address and enable registered into the SRAM
   * - 1
     - SRAM read, data registered beside the bank
   * - 2
     - channel select and the lengthwise wires, lane vector register
   * - 3 to 5
     - 16x16 complex product, three stages
   * - 6 to 9
     - accumulate four products, a one-cycle loop
   * - 10
     - round and saturate
   * - 11
     - rotator operand register, the lane select and the wire to the rotator
   * - 12 to 14
     - rotator complex product
   * - 15
     - round and saturate, first output registered

That is 16 cycles and leaves one for a wire stage. The project's bound check
(``tests/run_bound_check.sh``) measures 16 for every bin at either lane
count. Lane 1 reads two cycles after lane 0, so one rotator serves both lanes
on alternate cycles.

LMS and update visibility
-------------------------

``CTRL.CAPTURE`` arms a copy of the next lane pass's input spectra, all four
channels, into the held slot. The held frame's number is kept and shown in
``STATUS.HELD_FRAME``. Frames are numbered modulo 256 in the order of their
forward steps. Frame numbers run on across streams, and only ``rst_n`` sets
them to 0. The capture path numbers the DAC
frames in the same way and tags each loopback beat with the number of the
frame it measured.

At the start of every pass the core takes ``CTRL.LMS_ENABLE`` and ``STEP``.
The pass adapts when the enable is set, a held copy exists and the pass is
not the one that captures. Each loopback beat waits in the loopback register
until the pass reaches its slot, which for lane l, channel c and lane step j
is cycle pass + 16j + 4c + 2l (with one lane, pass + 16(2j + l) + 4c). A beat that arrives
after its slot waits for the next pass. At its slot a beat (c, b, f) with
data L updates, when the pass adapts and f equals the held frame's number,

   e = Xh_c[b] - L
   M[c][k][b] = sat16( M[c][k][b] + round( e * conj(Xh_k[b]) / 2^(16 + STEP) ) ),  k = 0 to 3

where Xh is the held spectrum and each part of the complex product is exact
before the shift. Other beats are dropped. The old coefficients are those the
lane read in that pass, and the new ones are written in the odd slots behind
it, so an update made in the pass of frame p is first seen by frame p + 1.

Loopback beats arrive in the order in which the lanes finish: lane step, then
channel, then lane, eight beats in 16 cycles.

Table writes and reads from the AXI side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A phasor or coefficient write never changes a pass halfway. The core takes
a table request four ``clk`` cycles after its handshake, and pass cycles are
counted from the edge at which the pass starts (cycle c ends c edges later).

While a stream runs, a phasor write is committed in cycle 16 of a pass,
between the last rotator read of the pass before and the first of this pass,
and that pass's frame is the first to see it. The commit is decided in cycle
14, so a write that the core takes after cycle 13 waits for the next pass.

A coefficient write is committed in the last lane step of the pass that is
running when the core takes it, and is first seen by the next pass. The
commit is decided in cycle 16(J - 1) + 7 of the pass, where J is the number
of lane steps, and a write that the core takes in that cycle or later waits
for the end of the pass after. A coefficient write that waits for a later
commit completes with SLVERR, and writes nothing, once the LMS adapts or has
an update in flight. When no pass is running both kinds are committed at
once.

A table write is answered once it is committed, so while frames run one
table write completes per pass. Counted from the handshake, the write
response comes 12 ``clk`` cycles later for a phasor and 16 for a
coefficient when no pass runs, and within P + 10 and P + 18 cycles while
frames run.

A coefficient read takes its data from the lane's next read of that word, so
it returns the value that the pass sees and completes within P + 64 cycles. A
phasor read uses a free slot, and its data comes 14 ``clk`` cycles after its
handshake.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 889 ps
     - everything but the AXI slave
   * - ``aclk``
     - 1,778 ps
     - AXI4-Lite slave and its registers

``aclk`` is divided upstream from the source of ``clk``, with its rising
edges on every other rising edge of ``clk``. The two clocks are defined from
one zero edge and timed as related, so every path between them is timed in
one ``clk`` period and no synchronizer stands on them. A request from the
AXI side to the core is a level that stays put until the core answers, so a
one-cycle pulse never has to cross.

Each reset input is synchronized in its own clock domain for both assertion
and release by ``xpc_reset_sync``. Every flip-flop behind it uses a
synchronous reset from cloned copies of the synchronizer's output. The RTL
also holds ``xpc_sync``, a two-flop level synchronizer whose output follows
its input at the second clock edge. No unit instantiates it. The ready
and valid outputs of a port are cleared by the first copy, at a clock edge,
and the logic behind the port is reset by a later copy, so no handshake
completes while that logic is in reset. The outputs rise again only after the
logic has left reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Least length
     - Clears
     - Keeps
   * - ``rst_n``
     - 16 ``clk`` cycles
     - stream state, frame number, ``STATUS``, held copy, every pipeline and
       handshake of the core; an AXI access in flight to the core completes
       with SLVERR
     - phasor and coefficient tables, the AXI registers
   * - ``aresetn``
     - 8 ``aclk`` cycles
     - the AXI slave, ``CTRL``, ``STEP``; a table access in flight in the
       core is cancelled
     - the running stream and all of the core

The stream ports' ready and valid outputs fall at a clock edge within 4
``clk`` cycles after ``rst_n`` falls, and the AXI ready outputs within 6. A
table access taken before then completes with SLVERR. The slice is idle,
waiting for ``smp_start``, at most 8 cycles after ``rst_n`` rises. While the core is in reset the AXI slave holds
its ready outputs low. During an AXI reset the AXI ready outputs stay low
until the core has nothing outstanding.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - ``clk`` 889 ps, ``aclk`` 1,778 ps
     - ``scan_en`` = 0
   * - ``shift``
     - ``clk`` and ``aclk`` 10 ns
     - None. ``scan_en`` is a timed input with a 3 ns budget, so shift and
       capture cycles and the enable tree are all timed.

Test structures
---------------

Full scan uses eight chains. Chains 0 to 6 hold ``clk`` flip-flops and chain 7
the ``aclk`` ones. They are stitched in placement order and re-ordered once
the clock tree is built, so that flops of one clock leaf follow each other and
a chain steps to a later leaf as seldom as it can. Only the reset synchronizers
stay out of the chains. Clock gates (``ICGx1``, behind ``xpc_clock_gate``,
test enable on ``scan_en``) close the engine, each lane, the rotator and the
LMS while they are idle.

Block-wide controls are cloned registers with ``keep``, one copy per cluster
of loads and no copy driving more than 24 sinks: the synchronized resets, the
step start, engine direction, bank slot select, lane clear and LMS write
enable.

Floorplan
---------

The outline is 4:1, with the long edges north and south against the playback
engine and the DAC serializer. Data flows west to east on the forward path,
back west for the corrected write-back and south out of the reorder buffer.

.. list-table::
   :header-rows: 1

   * - Zone, west to east
     - Contents
   * - 0 to 8%
     - AXI slave, reset synchronizers, scan pins, ``axi_*`` pins on the west
       edge
   * - 8 to 35%
     - input buffer on the north edge, reorder buffer on the south edge,
       staggered, pins east; engine delay line and engine logic between and
       east of them; ``smp_*`` pins north, ``dac_*`` pins south
   * - 35 to 55%
     - spectrum banks in a pair on each edge, the west pair with pins west
       and the east pair with pins east; crossbar and slot control between
   * - 55 to 88%
     - coefficient bank 0 north and bank 1 south, staggered, each lane beside
       its bank, the LMS in the middle band, rotator and phasor table at the
       east end
   * - 88 to 100%
     - loopback register and the start of its pipeline, ``lpb_*`` pins on the
       east edge

Tall macros alternate between the north and south edges and never share an x
range. Macros are R0 (pins west) or MY (pins east), with a halo on the pin
side for hold buffers. ``clk`` and ``rst_n`` are at the centre of the north
edge.

The power grid has M1 and M2 rails, M5 and M6 straps (M5 crosses the SRAMs'
M4 supply pins), vertical M7 straps that join M6 to M8, and M8 and M9 straps
that carry power only. The block's supply pins are its M9 straps. Signals
route on M2 to M7.

Clock tree
----------

The ``clk`` tree starts at the ``clk`` pin in the middle of the north edge,
with a ``BUFx24`` root and ``BUFx12f``, ``BUFx8`` and ``BUFx4`` buffers
below it in sink clusters of at most 16 registers and 40 um. Clock wires are
routed on M4 to M7 and estimated on M5 while the tree is built. Each clock
gate starts a subtree of its own, and the tree builder balances those against
the free registers. The SRAM clock pins are not sinks of the tree builder,
because it would give them a separate tree clocked well ahead of the
registers that talk to them. Each SRAM clock pin instead gets a ``BUFx12f``
of its own beside the pin, driven from two levels above the nearest
register leaf of its clock (the free ``clk`` tree, or the engine's gated
tree for the delay line). Where that driver stands more than 60 um from the
pin, the buffer is driven instead from the net two levels above any leaf
whose driver is nearest to the pin. An SRAM is then clocked about one buffer stage ahead of its
registers, which eases the 50 ps hold of its inputs and gives its read paths
the same time, and no SRAM pin loads a register leaf.

The tree builder balances the clock gates' trees against the free tree only
coarsely, so each gate then gets ``BUFx2`` delay buffers ahead of its clock
pin until its registers' mean latency at the fast corner is within 6 ps of
the free tree's. On rel-2 the gates' registers were clocked 6 to 16 ps ahead
of the free tree's at FF once extracted, and every step from a gated tree to
the free tree lost that much hold. In run val-4 the three LMS gates took one
buffer each and the others none.

Once the tree is built, the scan chains are re-stitched leaf by leaf (see
Test structures), and hold is repaired only from then on, in the functional
mode and then in the shift mode. Global routing estimates the wires of M2
and M3 too long, because it joins each pin through the centre of its
0.57 um gcell, so the routing stage scales those layers' capacitance per
micron by the measured ratio of detailed to global length (0.65 and 0.71) and
keeps the platform's resistance. The margins are 5 ps after the tree and 10 ps at global
routing. Scan inputs whose chain step crosses from one clock tree to
another (271 in val-4) get 14 ps more, and paths from data input ports 6 ps
more, at both steps. They come from the error between the flow's view at
global routing and sign-off's extracted view, measured endpoint by endpoint
on run rel-2 (``runs/hold_correlation.rst``). The clock branch nets still
read about 20% more capacitance at global routing than once extracted, so
the engine's gated tree reads about 9 ps later against the free tree than
sign-off finds, and a port path loses hold the same way through the port
budget's reference register. The extra margins are flow-only minimum
delays, which the sign-off constraints do not contain, and setup is
repaired at global routing with a flow-only margin of 35 ps. An ECO stage on
the routed database then repairs what sign-off's extracted view still
shows, with an 8 ps margin, judges the result in a session of its own and
repairs once more if a miss is left.

``aclk`` reaches only about 200 registers, so its own tree is short. Every
path between ``clk`` and ``aclk`` is timed in one ``clk`` period, so delay
buffers go in ahead of the ``aclk`` root until its mean register latency at
the slow corner is within 12 ps of ``clk``'s. In run route-1 that took eight
``BUFx4`` and left 3.3 ps between the two means. The SDC is read again once
the tree is built, so that the port budgets count from the tree's mean
arrival, and timing is then repaired at both corners.

RTL freeze
----------

The RTL is frozen at commit ``21f2662``. Later RTL changes need a reason from
a timing or sign-off report, a review finding or a failing test, named in the
commit. One such change followed, at ``e7b4d57``: sign-off's RTL-to-netlist
proof found registers that synthesis renamed or dropped, so the butterflies'
delay lines became one register per tap, the pass control stores only the
upper bits of ``snoop_time`` (bit 0 is always 1) and keeps ``run_kind`` in
binary. The function is unchanged, and every bench run gives the same
results. A second change, at ``38ebfba``, answers failing tests of the
handshake bench (``make handshake``): the AXI slave acts on an access only
after its handshake edge, and the loopback logic takes its reset one cycle
after ``lpb_ready``. Both grades were laid out again from that commit.

Full-rate grade
---------------

The full-rate grade ``xpc_l2`` is the same RTL built with two lanes, so a
frame takes 512 cycles and each channel runs at 105.5 MS/s. The RTL top is
still ``xpc``. Its design description ``designs/xpc_l2.json`` defines
``XPC_LANES=2``, which the top takes as the default of ``LANES``, because the
testbench instantiates ``xpc`` and never overrides a parameter. The hand-off
views name the macro ``xpc_l2``, so that both grades can sit in one library.
In its GDS the top cell is ``xpc_l2`` and the vias that the layout's DEF
defines carry the prefix ``xpc_l2_``, so the two grades' GDS files share
only the kit's cells and the SRAM abstracts, with equal content
(``make handoff-merge``). Its small views are kept in ``views/xpc_l2/``,
apart from those of ``xpc``.

``make GRADE=xpc_l2`` builds the grade. It reads the grade's design
description, gives the define to synthesis and to the four-state and
random-start checks, and keeps its own build folders (``build/flow_l2`` and
``build/signoff_l2``). The synthesis stage counts the lanes in its netlist
and stops unless there are two, and every bench run prints
``FIGURE lanes 2``. Without the define the one-lane netlist equals the
release netlist apart from its ``src`` attributes
(``scripts/compare_netlists.sh``).

Everything above holds for both grades where it is given for either lane
count. Lane 0 reads coefficient bank 0 (even bins) and lane 1 bank 1 (odd
bins), the LMS adapts at the full loopback rate with its hold path in use,
and the rotator serves the two lanes on alternate cycles. The lane path is
16 cycles for every bin of both lanes. With two lanes the loopback register
has a second entry, so that a source can run one beat ahead of its slots
(the interface gives the exact timing).

Cells by unit at the grade's synthesis (``scripts/synth_units.py``; the
area includes each unit's SRAMs):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, ``xpc_l2``
     - Cells, ``xpc``
   * - LMS and coefficient banks (``u_lms``)
     - 25,682
     - 15,344
   * - transform engine (``u_engine``)
     - 24,639
     - 24,637
   * - lane 1 (``g_lane[1]``)
     - 11,162
     - none
   * - lane 0 (``g_lane[0]``)
     - 10,987
     - 11,022
   * - rotator and phasor table (``u_rotator``)
     - 9,884
     - 9,716
   * - spectrum banks and crossbar (``u_banks``)
     - 6,093
     - 6,055
   * - top, AXI slave, loopback and output logic
     - 4,387
     - 4,143
   * - input buffer (``u_input``)
     - 3,955
     - 3,926
   * - pass control and sequencer
     - 1,583
     - 1,540
   * - total
     - 98,373
     - 76,384

The grade stays under the specification's 104,000 cells, which is twice the
requirements' estimate for two lanes. The second lane adds 11,162 cells and
the LMS's second multiplier entry 10,338.

The floorplan keeps the zones and their order, with one change for the
second lane. The LMS, with its two multiplier entries and the 256-bit held
spectrum from the banks, takes the room next to the crossbar, and placement
puts both lanes east of it. With coefficient bank 1 beside bank 0, as in
``xpc``, lane 1 was placed 76 um past bank 1's pins, under the rotator (run
l2-pass-1). In the grade, bank 1 therefore stands at 80% of the core width on
the south edge, west of the phasor table, and each lane is centred about
25 um past its bank's pins (trial l2-place-m in "Lane 1 beside its bank").
Moving both banks 19 um west instead gave the room beside them to the LMS,
and both lanes were placed 75 um past their banks. Global placement has
regions in this OpenROAD, but a region for each lane made it diverge
(GPL-0305), because it counted 2,625 um2 of fixed cells in every region,
whatever its size. The floorplan check requires every lane to be centred
0 to 40 um past its bank's pin edge. The outline
follows the rule of ``xpc``, 4:1 with the core holding the synthesized cell
and macro area at 53%. The grade's RTL is frozen at commit ``09e36a5``, and
from its synthesis (17,054 um2 in the LEF areas) the core is
359.64 x 89.91 um and the die 361.80 x 92.07 um (33,310.93 um2). Later RTL
changes need a reason from a report, a review finding or a failing test.

