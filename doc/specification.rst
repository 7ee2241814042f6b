Pachanga-DEMOD specification
============================

Pachanga-DEMOD demodulates four fibers of 64 interferometric sensors each. Every fiber has its
own 14-bit ADC bus sampled at 133.33 MHz. A laser pulse gives a frame of 1024 samples, and each
sensor owns one 16-sample slot of it. The hardened partition ``fiber`` turns each slot into a
tracked phase and is placed four times. The top level ``demod`` removes the laser phase noise
with a reference interferometer, decimates each sensor by 32 and streams 256 words every 32,768
cycles. The process is IHP SG13G2 with its single-port SRAMs.

This document is the contract for the RTL, the reference model in ``model/`` and the testbenches.
The RTL is frozen at commit a709fde: both testbenches pass, coverage is above 90% of lines and
branches at both levels, and every later RTL change needs a reason from a report, a review or a
failing test, named in its commit. Four changes followed: the TAP's busy bit from a flop (the
crossing check of the top's first full sign-off, r08, f8a8d2d), the retiming of the decimator's
cycle 6 and of the canceller's change product (the setup misses of r11, b8ad944), the
decimator's write-back at cycle 9 (the setup misses of r15, 3c26532), and the register port's
and TAP's reset crossings with the clock gates of the top (failing reset-crossing tests and the
requirement of clock gating throughout, 22d776e).

This document describes revision 2, which changes the top level only. Its RTL is ``rtl/``, and
the section Revision 2 lists what differs from release 1.3.

Widths are in bits. ``wrapN(x)`` is ``x`` reduced modulo 2^N into the two's complement range.
``>>>`` is an arithmetic (floor) shift. All arithmetic wraps at the stated width unless said
otherwise.

Phase units
-----------

A phase is an angle in units of 2π/65536 rad. Sixteen bits hold one turn. The tracked phase
carries 24 bits (eight bits of whole turns) and wraps modulo 2^24. Loop state keeps eight
fraction bits below the unit (format Q.8).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 7.5 ns (40 ns in scan shift)
     - partitions, datapath, register block, memory BIST
   * - ``reg_clk``
     - 20 ns
     - register port front end
   * - ``tck``
     - 50 ns
     - JTAG TAP

The three clocks are mutually asynchronous. Resets are active low with asynchronous assertion.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``core_rst_n``
     - the whole ``core_clk`` domain and the core halves of the register and BIST crossings; the
       clear sweep runs after release
     - 4 ``tck`` cycles (200 ns)
   * - ``reg_rst_n``
     - the register port front end and the ``reg_clk`` half of the register crossing
     - 4 ``reg_clk`` cycles (80 ns)
   * - ``trst_n``
     - the TAP controller, its instruction and data registers, and the ``tck`` half of the BIST
       crossing
     - 4 ``tck`` cycles (200 ns)

``core_rst_n`` and ``reg_rst_n`` are released through two-flop reset synchronizers in their own
domains. A reset clears its own half of each crossing, and the other half sees it through the
crossing's synchronized levels and returns to idle without acting on it: the register front end
waits for the core side's acknowledge to fall, and the core side finishes an access whose request
fell early without acknowledging it. The TAP hands the core a ``ready`` level, so a TAP reset that
flips the start toggle back is never taken as a start. The minimum lengths give every
synchronizer involved two edges of its own clock plus margin. The TAP is reset directly by ``trst_n`` for both assertion
and release, with no synchronizer, because IEEE 1149.1 counts TCK edges from the release.
TMS must be high while ``trst_n`` is released. In ``test_mode`` every reset synchronizer is
bypassed by its reset pin.

No port accepts a transfer while the logic behind it is in reset: ``reg_ack`` stays low,
``phase_valid`` stays low and ``tdo_en`` stays low.

Partition ``fiber``
===================

Ports
-----

Every input and output is registered inside the partition. All of it runs on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - clock and synchronized reset (the top's synchronizer drives it)
   * - ``adc_data``
     - in
     - 14
     - sample, two's complement
   * - ``adc_frame``
     - in
     - 1
     - frame strobe, high for the first sample of a frame
   * - ``track_valid``
     - out
     - 1
     - one-cycle result strobe
   * - ``track_slot``
     - out
     - 6
     - slot index of the result
   * - ``track_phase``
     - out
     - 24
     - tracked phase of the result
   * - ``cfg_req``, ``cfg_write``
     - in
     - 1
     - four-phase request, write flag
   * - ``cfg_addr``
     - in
     - 9
     - word address (slot x 8 + word)
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid while ``cfg_ack`` is high
   * - ``bist_en``
     - in
     - 1
     - memory test mode
   * - ``bist_op``
     - in
     - 2
     - 0 idle, 1 write pattern, 2 read and compare, 3 idle
   * - ``bist_addr``
     - in
     - 8
     - test address (the partition's macros take addresses 0 to 63)
   * - ``bist_background``
     - in
     - 2
     - 0 solid, 1 checkerboard, 2 row stripe, 3 column stripe
   * - ``bist_invert``
     - in
     - 1
     - invert the background
   * - ``bist_fail``
     - out
     - 3
     - sticky fail per macro (0 ``config``, 1 ``state_a``, 2 ``state_b``)
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains (``scan_out`` is tied low in the RTL and stitched by the flow)

Pipeline and latency
--------------------

Cycle numbers count rising edges of ``core_clk`` from the edge that registers a slot's last
sample at the partition input (cycle 1). With N CORDIC iterations and H = ceil(N/2):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
     - Unit
   * - 1
     - input register (``adc_data``, ``adc_frame``)
     - ``fiber``
   * - 2
     - slot gate: sample, first/last flags, slot index, valid; NCO sine and cosine of this sample
     - ``slot_gate``, ``carrier_nco``
   * - 3
     - products I and Q
     - ``iq_mixer``
   * - 4
     - I and Q integrators
     - ``iq_mixer``
   * - 5
     - CORDIC quadrant fold
     - ``cordic``
   * - 6 to 5 + H
     - two CORDIC iterations a stage (one in the last stage when N is odd)
     - ``cordic``
   * - 6 + H
     - loop error
     - ``track_loop``
   * - 7 + H = L
     - loop update and output register (``track_valid``, ``track_slot``, ``track_phase``)
     - ``track_loop``

L is 13 for N = 12, 15 for N = 16 and 16 for N = 18. N is held in the parameter
``CORDIC_ITERATIONS`` of ``fiber``, whose default is the built value, and the top never overrides
it. The built value is N = 12 (L = 13). It was chosen at the first synthesis of the partition as
the setting that comes nearest 16,000 cells, counting cells other than buffers and ties in the
flow's synthesis: 15,864 at N = 12, 16,624 at N = 14 and 17,408 at N = 16. With 12 iterations the
CORDIC leaves a residual angle of at most atan(2^-11), about 5 phase units, which the tracking loop
and the decimator average down.

Frame strobe delay
------------------

The partition register ``frame_delay`` (0 to 1023) delays the registered strobe before the slot
gate. With ``frame_delay`` = D, the sample D samples after the strobe's own sample is sample 0 of
the frame as the slot gate sees it. D = 0 uses the strobe's own sample. A strobe that arrives while
a delayed strobe is still pending restarts the delay, and the pending one is lost, even if it was
due on the same sample. Losing it does not set ``strobe_drop``. A pending delay keeps the D that it
started with, so a write of ``frame_delay`` applies from the next strobe. This lets the
start offsets stay on the 16-sample grid while the returns arrive late by fiber length and ADC
pipeline (for example, returns 5 samples after the strobe use D = 5 and offsets 16 x s).

Slot gate
---------

The slot gate keeps ``position``, the sample number within the frame (0 at the delayed strobe,
stopping at 1023), and ``slot``, the next slot to serve (0 at the delayed strobe). Slot s opens on
the sample where ``slot`` = s and ``position`` = ``start_offset[s]``, and closes 15 samples later,
when ``slot`` steps to s + 1. Start offsets must ascend by at least 16 and stay at or below 1008.
An offset below the end of the previous slot is never reached, so that slot and the rest of the
frame are not served. A disabled slot is timed like an enabled one but produces no result and no
loop update. It still fetches the next slot's configuration, but it reads and writes no loop
state, so it is never in flight.

A delayed strobe on any of samples 2 to 16 of an open slot drops that slot (no result, no loop
update), restarts the count at the strobe's sample, and sets the sticky status bit
``strobe_drop``. A delayed strobe on a slot's first sample restarts the frame before the slot
opens, so nothing is dropped.
Slot 0 can open on the strobe's own sample, because its configuration is also held in flops
beside the gate, written together with ``config[0]``. The configuration of slot s + 1 is read
from the ``config`` SRAM when slot s opens.

The slot gate ignores strobes and serves nothing while ``bist_en`` is high (registered), and its
state, the strobe delay and the whole datapath are cleared then. After a reset or a BIST run
nothing is served until the first strobe. A result that leaves the partition at the edge that
registers ``bist_en`` still appears at the pins, but its loop state is not written back, because
the wrappers drop functional requests from then on. The memories are swept after every run, so
this is seen only when ``bist_en`` is pulsed at a partition alone.

Carrier NCO and mixer
---------------------

The carrier NCO keeps a 16-bit phase accumulator, ``acc <= first ? start_phase : acc +
carrier_frequency``, evaluated for the sample entering cycle 2, so that the sample's sine and
cosine are registered with it (the NCO runs one cycle ahead of the products).

The sine table has 128 entries, ``T[k] = round(2047 x sin(2π (k + 0.5) / 512))`` for k = 0 to
127 (Python ``round`` of the double value; no entry is at a tie). The phase index is ``p =
acc[15:7]``, with quadrant ``q = p[8:7]`` and ``k = p[6:0]``:

.. list-table::
   :header-rows: 1

   * - q
     - sin(p)
   * - 0
     - T[k]
   * - 1
     - T[127 - k]
   * - 2
     - -T[k]
   * - 3
     - -T[127 - k]

and cos(p) = sin(p + 128) modulo 512. Both are 12-bit signed values. The table lives in
``carrier_table``, generated by ``model/gen_carrier_table.py`` from this formula.

The products are ``pi = x * cos`` and ``pq = -(x * sin)``, with x the 14-bit sample, each 26 bits.
The integrators are 30 bits: ``i_sum <= first ? pi : i_sum + pi`` and likewise ``q_sum``. The
values after the last sample of the slot go to the CORDIC.

CORDIC
------

The CORDIC finds θ = atan2(q_sum, i_sum) in phase units. Its iterations run on 22-bit x and y,
so that two of them, each a carry-propagate add, fit one 7.5 ns stage at the slow corner (with
32-bit values they missed by about 1 ns in trial synthesis). The fold stage therefore first
normalizes I and Q (the 30-bit sums). Let m = (I ^ sI) | (Q ^ sQ), where sI and sQ are the sign
bits repeated over 30 bits, and p the position of the highest one in m. The shift is
s = max(0, p - 17), or 0 when m is 0, and In = I >>> s, Qn = Q >>> s, both within -2^18 to
2^18 - 1. The fold then sets, with In and Qn sign-extended to 22 bits: if In < 0 then x = -In,
y = -Qn, z = 2^19, else x = In, y = Qn, z = 0. z has 20 bits in units of 2π/2^20. The magnitude
stays below 2.33 x 2^18 through the iterations, which 22 bits hold with margin. Iteration i, for
i = 0 to N-1:

* if y < 0: x' = x - (y >>> i), y' = y + (x >>> i), z' = z - A[i]
* else: x' = x + (y >>> i), y' = y - (x >>> i), z' = z + A[i]

with x and y 22 bits and ``A[i] = round(atan(2^-i) x 2^20 / (2π))``. The output is
``θ = wrap16((z + 8) >>> 4)``. The table of A is written into ``cordic`` for i = 0 to 17.

Tracking loop
-------------

Each slot keeps a second-order loop in the ``state_a`` and ``state_b`` SRAMs:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - ``state_a``
     - 47:0
     - P, the unwrapped loop phase, Q40.8
   * - ``state_a``
     - 63:48
     - e, the last phase error, 16-bit signed
   * - ``state_b``
     - 31:0
     - F, the frequency, Q24.8 signed, phase units per frame
   * - ``state_b``
     - 63:32
     - I, the integrator, Q24.8 signed

For a slot result θ, with gains ``kp`` and ``ki`` (shifts 0 to 15) from the slot's configuration:

* pred = P + sext48(F)
* e = wrap16(θ - pred[23:8])
* E = sext32(e) << 8
* I' = I + (E >>> ki)
* F' = I' + (E >>> kp)
* P' = pred
* track_phase = wrap24(pred[31:8] + sext24(e))

and {e, P'} and {I', F'} are written back. The output is the unwrapped measurement: its low 16
bits equal θ, and its turns follow the prediction. The loop is a type-2 loop with characteristic
z^2 + (α + β - 2) z + (1 - α), α = 2^-kp, β = 2^-ki (for example kp = 1, ki = 3 gives poles of
radius 0.71).

The state of slot s is read at cycle 5 (the edge at which the SRAMs sample the read) and written
back at cycle L + 1, and the slot is in flight between the two. The next read of the same slot
comes at least 16 cycles later, so no bypass is needed.

Configuration word
------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - ``start_offset``, 0 to 1008
   * - 10
     - ``enable``
   * - 15:11
     - reserved, write 0, read back as written
   * - 31:16
     - ``carrier_frequency``, phase units per sample
   * - 47:32
     - ``start_phase``
   * - 51:48
     - ``kp``
   * - 55:52
     - ``ki``
   * - 63:56
     - reserved, read back as written

Partition register map
----------------------

``cfg_addr`` = slot x 8 + word. Every 64-bit word moves whole: a write of the low half is staged,
and a write of the high half commits {high, staged low} to the word at the high half's address. A
read of the low half reads the whole word and keeps its high half in a snapshot register, and a
read of any high half (words 1, 3 and 5) returns that snapshot. Words 6 and 7 are plain 32-bit
registers, outside these rules: word 6 of slot 0 reads {22'b0, ``frame_delay``} and word 7 reads
{31'b0, ``strobe_drop``}. A drop in the same cycle as the write-one-to-clear of ``strobe_drop``
leaves it set. ``cfg_rdata`` keeps its last value after a write.

.. list-table::
   :header-rows: 1

   * - Word
     - Access
     - Content
   * - 0, 1
     - R/W
     - ``config[slot]`` low, high
   * - 2, 3
     - R/W
     - ``state_a[slot]`` low, high
   * - 4, 5
     - R/W
     - ``state_b[slot]`` low, high
   * - 6 of slot 0
     - R/W
     - ``frame_delay`` (bits 9:0)
   * - 7 of slot 0
     - R/W1C
     - status: bit 0 ``strobe_drop``
   * - 6, 7 of other slots
     - R
     - zero

A configuration takes effect from the first read of that slot's configuration after its high half
is written (slot 0 from the next cycle, through its flops). A slot that is already open keeps the
configuration it opened with, so software writes slot 0 outside its window. A write to the loop
state of a slot that is in flight (between its state read and its write-back) is held until the
write-back has been done, then applied and acknowledged, so the register write wins. Reads are
not held: they return the SRAM
contents at the time of the read. The datapath has priority on each SRAM, and a register access
takes the next cycle in which its SRAM is free. Requests are not served while ``bist_en`` is
high and for two cycles after it falls (the wrappers' guard); they wait.

The handshake is four-phase on ``core_clk``: ``cfg_req`` rises with address and data stable,
``cfg_ack`` rises when the access is done (with ``cfg_rdata`` for a read), ``cfg_req`` falls,
then ``cfg_ack`` falls.

Top ``demod``
=============

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``adc0_data`` ... ``adc3_data``
     - in
     - 14
     - core_clk
     - samples of fibers 0 to 3
   * - ``adc0_frame`` ... ``adc3_frame``
     - in
     - 1
     - core_clk
     - frame strobes
   * - ``phase_valid``
     - out
     - 1
     - core_clk
     - stream word valid
   * - ``phase_data``
     - out
     - 32
     - core_clk
     - {sensor[7:0], phase[23:0]}, sensor = 64 x fiber + slot
   * - ``phase_ready``
     - in
     - 1
     - core_clk
     - receiver ready
   * - ``reg_req``, ``reg_write``
     - in
     - 1
     - reg_clk
     - four-phase request, write flag
   * - ``reg_addr``
     - in
     - 12
     - reg_clk
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``reg_ack`` is high
   * - ``tms``, ``tdi``
     - in
     - 1
     - tck
     - TAP inputs, sampled on the rising edge
   * - ``tdo``, ``tdo_en``
     - out
     - 1
     - tck
     - TAP output and its enable, changed on the falling edge
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - core_clk
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - core_clk
     - chains 4f to 4f+3 run through ``u_fiber<f>``, chains 16 to 19 through the top's own flops
   * - ``core_clk``, ``reg_clk``, ``tck``
     - in
     - 1
     -
     - clocks
   * - ``core_rst_n``, ``reg_rst_n``, ``trst_n``
     - in
     - 1
     -
     - resets

The phase stream is valid/ready: a word moves on a rising edge with both high, and once
``phase_valid`` is high, it and ``phase_data`` hold until the word moves.

Result path
-----------

``adc_capture`` registers the four buses and strobes next to the west pins and passes them to the
partitions. Each partition result lands in a holding register of its fiber, with its arrival
cycle and the reference generation current at arrival. The four fibers' paths from the pins to
their holding registers are equally long, so results of samples registered at the same edge
arrive in the same cycle. The canceller serves the holding registers on alternate cycles, taking
the lowest fiber number among those waiting. A burst of four clears in 8 cycles, well inside the
16-cycle slot period. Results of different fibers that arrive in different cycles can therefore
be served in either order, while the results of one sensor keep their order.

Reference canceller
-------------------

The reference is the result of fiber 0, slot 0, which is also corrected and decimated as sensor
0 like every other result. At each reference result ref_k the canceller
computes Δ_k = wrap24(ref_k - ref_(k-1)), adds it to the unwrapped reference R (40 bits), records
the arrival cycle T_k and steps the 6-bit reference generation g. It keeps R, Δ and T of the
current and previous generation, and Δ of the one before. A result that arrives in the same cycle
as the reference belongs to the new generation. The first reference after reset or a clear sets
R = sext40(ref_0) and Δ = 0.

For a result x of sensor n that arrived at cycle a under generation g:

* t = min(a - T_g, 1023)
* Rq = R_g x 1024 + Δ_g x t (the estimated reference with 10 fraction bits)
* c = (ratio[n] x Rq) >>> 24, where ``ratio`` is Q2.14 signed
* y = wrap24(x - c)

Only the low 48 bits of Rq and of the product matter for c modulo 2^24, which is why a 40-bit R is
enough. The arrival cycle comes from a 16-bit cycle counter, and a - T_g is taken modulo 2^16.
Results that arrive before the first reference after reset or a clear, and results whose
generation is more than one behind the current one when served (only possible with strobes less
than 8 cycles apart), are discarded.

The canceller's reads of ``ratio`` have priority, and a register access takes a free cycle.
Register accesses to ``ratio`` wait while the BIST owns the macros, for two cycles after
``bist_en`` falls and during the clear sweep. A new ratio is used from the sensor's next result
on, including the remainder that this result subtracts for the previous frame.

Decimator
---------

The decimator forms, for each sensor, a triangular window of 63 frames with weights 1, 2, ..., 32,
..., 2, 1 (sum 1024), and emits one word per sensor every 32 frames. A sensor's frame is its
reference generation. The window of a word spans two blocks of 32 frames: the older block with
rising weights 1 to 32 and the newer one with falling weights 31 to 0. Per sensor it keeps, in
``dec_a`` and ``dec_b``:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - ``dec_a``
     - 32:0
     - C, the rising-weight sum of the current block, carried into the next word, 33-bit signed
   * - ``dec_a``
     - 42:33
     - t of the previous contribution
   * - ``dec_a``
     - 47:43
     - i, the frame index in the block of the next contribution (0 to 31)
   * - ``dec_b``
     - 33:0
     - B, the window sum of the word being formed, 34-bit signed
   * - ``dec_b``
     - 39:34
     - anchor, in units of 2^18 (4 turns)
   * - ``dec_b``
     - 45:40
     - generation of the previous contribution
   * - ``dec_b``
     - 46
     - ``pending``: a previous contribution exists
   * - ``dec_b``
     - 47
     - ``primed``: a whole block lies behind the current one

An update for result y of generation g, time t and ratio r:

1. If ``pending`` is 0, or g is not the previous generation + 1 (modulo 64), the sensor starts
   over: B = C = 0, i = 0, ``primed`` = 0, anchor = y[23:18]. No remainder and no dump.
2. Otherwise the previous contribution's remainder is subtracted first. With j = i - 1 (31 when
   i = 0), Δ_new the Δ of generation g_prev + 1 and Δ_old that of g_prev,
   ``rem = (r x (Δ_new - Δ_old) x t_prev) >>> 24``, B -= (31 - j) x rem and C -= (j + 1) x rem.
3. If i = 0 and step 1 did not start over, a block is complete. The word
   ``w = wrap24((anchor << 18) + ((B + 512) >>> 10))`` is formed and, if ``primed`` is 1, sent to
   ``outbuf`` as {sensor, w}. Then the new anchor is w[23:18],
   ``B = C + wrap6(anchor_old - anchor_new) x 2^18 x 528``, C = 0 and ``primed`` = 1.
4. The contribution: d = wrap24(y - (anchor << 18)), B += (31 - i) x d, C += (i + 1) x d, then
   t_prev = t, g_prev = g, ``pending`` = 1, i = (i + 1) modulo 32.

For example, a sensor that starts over at frame 0 adds frames 0 to 31 with falling weights to B
(a word that is never sent) and rising weights to C. At frame 32 the unsent word is dropped, B
takes C, and frames 32 to 63 add falling weights to it, so the word formed at frame 64 weighs
frames 0 to 63 by 1, 2, ..., 32, 31, ..., 1, 0. A sensor therefore gives its first word at its
65th frame, and one every 32 frames after that.

A disabled or dropped slot leaves a gap, and the sensor starts over when it comes back, with its
output suppressed until a whole window has been collected. A write of a slot's configuration
(its high half) also makes the sensor start over, at the first of its results that the canceller
serves after the write has completed, so a slot that software
disables and enables again never mixes old sums, even when the gap is a multiple of 64 frames
and the generations would match. The phase must stay within ±112 turns (±7,340,032 units) of the
anchor over a window, so that B and C fit their widths.

Each update is a read-modify-write of the sensor's two words. ``dec_a`` is read in the second
cycle after the canceller selects the result, ``dec_b`` in the fourth, and both are written in the
ninth, so two results of one sensor must be selected at least 8 cycles apart. The canceller gives
at least 10: a slot's results are 16 cycles or more apart at its partition, a holding register
waits up to 7 cycles, and selects fall on alternate cycles. The restart entry of a configuration
write is not held to this. A result selected 2 or 4 cycles after its sensor's restart entry has
read ``dec_b`` before the entry's write, so it starts over.

Output buffer and stream
------------------------

``outbuf`` is a 256-word circular buffer. The stream registers ``phase_valid`` and ``phase_data``
and keeps a small prefetch queue so that it can send one word per cycle at its peak. ``outbuf``
has one port, so each word written into it can take one cycle from the stream. The capacity of
256 words counts the words in the ring, the reads in flight and the prefetch queue, and the
stream register holds one more. A word that finds the buffer full is dropped, and the sticky
status bit ``outbuf_overflow`` is set one cycle later. At the same edge the drop steps
``dropped_words`` (register 0x004), so the readout software knows how many words an overflow
cost. Read as section Reading the dropped-word count describes, it lets software keep each
sensor's 32-frame sequence aligned.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Access
     - Content
   * - 0x000
     - R
     - identification, 0x44454D32
   * - 0x001
     - W
     - control: bit 0 starts the memory BIST (reads as zero)
   * - 0x002
     - R/W1C
     - status: bit 0 ``reload_needed``, bit 1 ``outbuf_overflow``, bit 2 ``words_discarded``
       (sticky, write 1 to clear; an event in the same cycle as the clear wins); read-only bit 8
       ``bist_busy`` (a run, including its sweep, and from ``core_rst_n`` to the end of the sweep
       after it), bit 9 ``bist_done`` (cleared when a run starts), bit 10 ``bist_pass`` (done
       without a fail bit)
   * - 0x003
     - R
     - BIST result: bits 15:0 fail per macro (below)
   * - 0x004
     - R, write clears
     - ``dropped_words``, bits 15:0 (below)
   * - 0x100 + n
     - R/W
     - ``ratio[n]``, bits 15:0, Q2.14 (reads return bits 31:16 as zero)
   * - 0x200 + 0x200 f + w
     - per partition
     - partition f word w
   * - others
     - R
     - zero, writes ignored

Reads of 0x001 return zero, writes to read-only registers and bits are ignored, and bits that no
field occupies read zero. The BIST result changes only in the last cycle of a run, or of the
clear sweep after ``core_rst_n``, which clears it.

BIST fail bit order: 0 to 2 fiber 0 (``config``, ``state_a``, ``state_b``), 3 to 5 fiber 1, 6 to 8
fiber 2, 9 to 11 fiber 3, 12 ``ratio``, 13 ``dec_a``, 14 ``dec_b``, 15 ``outbuf``.

``dropped_words`` counts the words dropped at a full ``outbuf`` since the last clear. It sits in
the register block on ``core_clk`` and steps at the edge that sets ``outbuf_overflow``, one cycle
after the drop. Once at 65,535 it stays there. A write of any value to 0x004 clears it. When the
clear and a step fall on the same edge the count becomes 1, because the event wins, as with the
sticky status bits. A read returns the count as it stood before the read's own edge. The count
and ``outbuf_overflow`` are independent, so clearing one leaves the other as it is. Only the
register port reaches 0x004, because the TAP's instructions do not touch the register block.

Each reset alone does the following to the count:

* ``core_rst_n`` clears it at assertion through the core reset synchronizer, like the rest of the
  register block. Register accesses wait for the clear sweep after the release, and ``outbuf``
  starts empty, so the first access reads zero.
* ``reg_rst_n`` leaves it alone. A clear that this reset cuts is done at the latest at the second
  rising edge of ``core_clk`` after ``reg_rst_n`` falls, or not at all, so every step from that
  edge on is kept. The reset drops ``request_level`` at once, the request synchronizer of
  ``reg_block`` shows the fall by that edge, and a local access acts only in the cycle after the
  core side has taken it, and only while the synchronized request is still high.
* ``trst_n`` leaves it alone, and a TAP reset never starts a BIST run.

Reading the dropped-word count
------------------------------

The count is one running total for the whole block. It names no sensor and no time, and a stream
word carries no block number, so software learns how many words were lost, and where, only by
using the count as described here.

Software clears the count once before the strobes start (after ``core_rst_n`` it is zero already)
and from then on reads it without clearing. The difference between two successive reads is the
number of words dropped between their access edges. It is exact until 65,535 drops have
accumulated since the clear.

Reads must come often enough that no sensor can lose two words between them. Every enabled sensor
forms one word every 32 frames (32,768 cycles, 245.76 us), and its result can wait up to 7 cycles
in its holding register, so two words of one sensor are at least 32,761 cycles apart. From the
rise of ``reg_req`` for one read to the rise of ``reg_ack`` for the next, at most 32,760 cycles
(245.7 us) may pass. We read every 16 frames (122.9 us), which leaves the other half for the
accesses themselves. With S sensors enabled, a difference is then at most S, one word from each
of them: 256 with every sensor enabled, 64 with the slots of one fiber alone.

A word is dropped only while 257 words wait (256 in ``outbuf`` and one in the stream register),
in a cycle in which ``phase_ready`` is low or in the first cycle in which it is high again. A word
dropped after the receiver has taken m words in all therefore lies between words m + 257 and
m + 258 of the stream, and every word lost in one stall lies at that one place. A receiver that
counts the words it takes knows where each stall's loss lies, and the difference gives its size.
When two stalls fall between the same two reads, each of them has lost fewer than S words, and
the sensors missing on either side of each gap show how the difference splits. For example, with
all 256 sensors enabled, a stall that loses every word of one block and 10 of the next spans 32
frames, so reads every 16 frames split it into differences of at most 256, and a second stall
1 ms later has differences of its own.

Revision 2 leaves two limits, because the register is as the change request fixes it:

* The count saturates, and no single access reads and clears it. After a read of 65,535 the loss
  since the previous read is known only to be at least 65,535 less the previous value. From zero the count
  needs at least 65,535 / S blocks of 32 frames to get there: 256 blocks (62.9 ms) with all 256
  sensors enabled and the receiver stopped, 1,024 blocks (0.25 s) with 64 sensors. Software
  therefore clears it before then, for example after any read of 32,768 or more, and a clear
  loses the steps between the access edges of the read before it and of the clear. None are lost
  when the receiver holds ``phase_ready`` high from the rise of the read's ``reg_req`` to the rise
  of the clear's ``reg_ack``, because no word is dropped then. Otherwise at most
  4 x ceil((G + 7) / 16) words are lost, for G core cycles between those two rises, because the
  four partitions deliver one result each every 16 cycles at most and a result waits up to 7
  cycles in its holding register (20 words for G = 60 cycles, 450 ns).
* A loss can be placed only with the receiver's own count of the words it has taken. Without it,
  a loss of one word from every enabled sensor leaves the order of sensors in the stream unbroken,
  and neither the count nor the stream shows where it lies.

Register crossing
-----------------

The register port front end (``reg_port``, on ``reg_clk``) registers the request, passes a
request level through a two-flop synchronizer to ``core_clk`` with address, write flag and data
held, and returns an acknowledge level through a two-flop synchronizer with the read data held.
After ``reg_rst_n`` the front end keeps ``reg_ack`` low and ignores ``reg_req`` until the core side
reports idle (its acknowledge low). The front end sees ``core_rst_n`` through a reset synchronizer
of its own and takes no acknowledge while it is asserted. After ``core_rst_n`` a request that is
still held and not yet acknowledged is served once when the clear sweep has finished, even if it
had been done before the reset, so a held write is done then. One already acknowledged is not
served again. Requests from both the register port and the TAP wait for the clear sweep.

The held address, write flag and data have no reset. They load only while the front end is idle,
before it raises the request level, and stay as they are through either reset until the core side
shows its acknowledge low. An access that ``reg_rst_n`` cuts is therefore done as requested or not
at all, never to another address or with other data. ``core_rst_n`` clears the front end's copy
of the core's ready level at any moment, so only ``reg_ack`` samples it. The request level and
the state follow ``reg_ack`` one ``reg_clk`` edge later, and the read data loads on the
acknowledge alone, so an acknowledge is taken whole or not at all.

Memory BIST
===========

``mbist_ctrl`` runs a March C- test on all 16 macros at once, broadcast as one BIST bus: ⇕(w0),
⇑(r0,w1), ⇑(r1,w0), ⇓(r0,w1), ⇓(r1,w0), ⇕(r0), once for each of the four backgrounds (solid,
checkerboard, row stripe, column stripe), where 0 is the background and 1 its inverse. Addresses
run over 0 to 255; a macro ignores addresses at or beyond its depth. Bit b of address a has the
background value 0 (solid), a[0] ^ b[0] (checkerboard), a[0] (row stripe) or b[0] (column
stripe). These are logical backgrounds, because the macros' internal topology is not documented.
The checkerboard and stripe backgrounds follow Kim, Hong and Kim, "Parallel Accessible Design for
Detection of Neighborhood Pattern Sensitive Faults in High Density DRAMs", section 2.

A run starts from the register port (control bit 0) or from the TAP (instruction ``BIST_START``).
A start that comes while a run is active is dropped, so two starts at once give one run. A TAP
start during the sweep after a core reset is kept and served when the sweep ends, and one that
completes while ``core_rst_n`` is asserted is lost. Register writes wait for every sweep, the
run's own included, so a control write issued during a run's sweep starts a new run afterwards.
The ID, status and BIST result registers stay readable during the drain and the march, so
``bist_busy`` can be polled. A register access that arrives during the sweep waits for its end,
so a status read held by the sweep returns the state after the run (``bist_busy`` low,
``bist_done`` high). Accesses to the partitions and the ratio table wait until the run has ended.
The run:

1. raises ``bist_en`` to the partitions and the top's units, which stop taking frames and results;
2. waits 64 cycles, so the top's pipeline drains (results already past the holding registers
   complete);
3. discards the words in ``outbuf`` and its prefetch queue but keeps the word in the stream
   register, which is sent when the receiver takes it, and sets ``words_discarded`` one cycle
   later if any word was discarded. No word reaches ``outbuf`` in the discard cycle, because the
   discard waits until the canceller (held since step 1) and the decimator are idle. The discard
   never steps ``dropped_words``;
4. runs the march, then the clear sweep (below), then lowers ``bist_en``;
5. records the fail bits, sets ``bist_done`` and ``bist_pass``, and sets ``reload_needed``.

A run does not clear ``dropped_words``. Words dropped at a full ``outbuf`` during the drain are
counted as in normal operation. The words discarded in step 3 set ``words_discarded`` instead,
and ``outbuf`` drops nothing from the discard to the end of the run, because the canceller is
held, the decimator is idle before the discard, and the sweep holds the buffer in its clear.
Like the status register, 0x004 can be read and cleared during the drain and the march, and an
access to it waits during the sweep.

Clear sweep. After ``core_rst_n`` and after each BIST run, a 256-cycle sweep writes zero to every
address of all 16 macros through the BIST bus, the output buffer pointers, partition frame
counters, holding registers and reference pair are cleared, and ``reload_needed`` is set.
Strobes are ignored (the partitions hold ``bist_en`` high) and register accesses wait until the
sweep ends. The partitions also clear ``frame_delay``, ``strobe_drop`` and the slot 0
configuration flops, so they agree with the cleared ``config[0]``.

SRAM wrappers
-------------

Every macro sits in a wrapper (``sram_64x64``, ``sram_256x16``, ``sram_256x48``, ``sram_256x32``)
with the same ports, named for width W and depth D:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - clock, reset
   * - ``request``, ``write``, ``address``, ``write_data``
     - in
     - one access in this cycle; the macro samples them on the rising edge that ends the cycle
   * - ``read_data``
     - out
     - from a flop next to the macro; a read requested in cycle c is there from cycle c + 2 until
       the next read's data replaces it
   * - ``bist_en``, ``bist_op``, ``bist_addr``, ``bist_background``, ``bist_invert``
     - in
     - the BIST bus, registered inside the wrapper
   * - ``bist_fail``
     - out
     - sticky mismatch, cleared when ``bist_en`` rises

``A_BIST_EN`` follows ``bist_en`` one cycle later. Functional requests are ignored from the cycle
in which ``bist_en`` is high until two cycles after it falls, and ``mbist_ctrl`` issues no BIST
operation in the four cycles after it raises ``bist_en`` or before it lowers it, so no access
meets a change of ``A_BIST_EN`` (the SRAM datasheet's rule). ``A_DLY`` is tied to 1 and the bit
masks are all ones.

TAP
---

``jtag_tap`` is an IEEE 1149.1 controller with a 4-bit instruction register:

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0001 (also after reset)
     - 32 bits, 0x2DE30001: version 2 in bits 31:28, part 0xDE30 in 27:12, manufacturer 0x000 in
       11:1, and bit 0 set
   * - ``BIST_START``
     - 1000
     - 1 bit, captures 0; Update-DR starts a run whatever bit was shifted in
   * - ``BIST_RESULT``
     - 1001
     - 18 bits: 15:0 fail bits (zero while done is 0), 16 done, 17 busy (captured in Capture-DR)
   * - ``BYPASS``
     - 1111 and every other code
     - 1 bit

The start request crosses to ``core_clk`` as a toggle through a two-flop synchronizer, and the
result crosses back as held data qualified by a synchronized done level. The busy bit that the
TAP synchronizes comes from a ``core_clk`` flop of its own, one cycle behind ``bist_busy``,
because a decode of the controller's state can glitch when two state bits change at once. Capture-IR loads 0001.
``tdo`` and ``tdo_en`` change on the falling edge of ``tck``.

The manufacturer field of the IDCODE is 0x000 as the change request gives it. IEEE 1149.1 expects
a JEP106 code there, and 0x000 is not an assigned one, so a board test or BSDL file must expect
exactly 0x2DE30001 and not look the manufacturer up.

Port timing
===========

Port budgets count from the mean clock arrival at the port registers, so the chip must clock the
external devices in step with that arrival, not with the ``core_clk`` pin. The integration notes
give the arrival at each corner.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block
   * - sample buses, ``phase_ready``
     - input delay 3.4 ns of 7.5 ns
   * - ``phase_valid``, ``phase_data``
     - output delay 3.75 ns of 7.5 ns
   * - register port
     - 8 ns of 20 ns, in and out
   * - TAP
     - 20 ns of 50 ns, in and out
   * - partition ports (every one registered on both sides)
     - each side may use 40% of the period, so the partition is constrained with 4.5 ns of input
       and output delay (60% outside, which holds the top's flop and wire)

The scan ports have no budget here. They are timed in shift mode only, with the delays that the
flow's shift-mode constraints set. Shift mode leaves ``scan_en`` free, so its paths into the scan
flops and the clock gates' test enables, and the capture paths, are timed at the 40 ns shift
period.

Clock insertion through the hierarchy is at most 5.1 ns: top to partition pins at most 2.3 ns and
inside a partition at most 2.8 ns. Skew over every clock sink of all levels is at most 0.7 ns.

The skew limit counts every clock sink, the SRAM clock pins with the registers. The top's four
SRAMs are clocked a little early, inside that limit. Their read paths are among the top's
longest, while their inputs have hold to spare, so the clock tree aims each SRAM clock 0.1 ns
ahead of the mean register arrival. After routing, the ECO moves an SRAM's clock toward the
middle of its read and write slack where one side misses, by at most 0.5 ns, onto a register-tree
leaf within 150 um, and never earlier than 0.62 ns before the latest ``core_clk`` sink of both
levels nor later than the latest top register. Both ECO rounds then delay every part of the
tree with a sink more than 0.62 ns before that latest sink. The SRAM clocks therefore have no
budget of their own: they lie within the same 0.7 ns as every other sink, of which 0.08 ns is
left for the ECO's estimate against flat timing.

Floorplan
=========

The die is a 3:2 rectangle. The four partitions are stacked north to south with fiber 0 at the
north, each a long rectangle whose data flows west to east: slot gate, NCO and mixers at the west
end, CORDIC in the middle and the tracking loop at the east end. In a partition, ``config`` lies
along the north edge to the west and ``state_a`` to the east, both with their pin edge facing the
logic, and ``state_b`` lies along the south edge west of the pin corner. The ADC pins are on the
partition's west edge, and every other pin sits at its south-east corner, mostly on the south
edge.

The top's own logic and SRAMs fill the east column below the keep-out, at least 620 um wide to
take a 256x48 macro (596.48 um). The keep-out is the north-east quarter of the die's width and
height, for the chip's process monitor and its quiet supply, and nothing below TopMetal2 enters
it. The width east of the partitions beside fiber 0 is top placement area too. Channels between
partitions, and between them and the die edge and the top column, are at most 30 um. The top
registers the ADC buses in the west channel.

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Grid
     - Supply pins
   * - ``fiber``
     - Metal1 to Metal5
     - Metal5 (over the SRAM strips too) and TopMetal1
     - TopMetal1
   * - ``demod``
     - Metal1 to TopMetal1
     - TopMetal1 and TopMetal2 (power only), Metal5 over its own SRAMs
     - five taps per rail on TopMetal2, three on the south edge and two on the west

TopMetal2 lines keep 5 um apart where one is wider than 5 um over a parallel run above 50 um
(the kit's TM2.bR), in straps and rings too. The partition's core gives 53% standard-cell
utilization of the area outside its macros, counted on the scan-inserted netlist with the SRAM
inputs' hold buffers. The static IR drop at virus power is limited to 0.5% in a partition and
1.1% at the top, whose sum (1.6%) is 2% at 1.25 times virus power.

Test
====

Full scan covers every flop. Registers that load on an enable sit behind clock gates, at the
top as in the partition: the canceller's capture, reference, tag and operand registers, the
decimator's result lines and stage registers (each gated by its valid stage), the prefetch
queue, the register block's access capture, read data and dropped-word count, the register
port's held access and read data, the BIST result and the TAP's data register. The stream
register stays on the free clock, as a port register. In ``test_mode`` the ``reg_clk`` and
``tck`` domains are clocked from ``core_clk`` through clock muxes, reset synchronizers are
bypassed by the reset pins, and clock gates are held open by their test enable. Clock gates use ``clock_gate`` (sg13g2_slgcp_1), clock
muxes ``clock_mux`` and synchronizers ``sync_2ff`` and ``reset_sync``.

The flow stitches the top's own flops, the 16 of ``dropped_words`` among them, into chains 16 to
19 by location after global placement, in four chains of nearly equal length; no chain ends on
a synchronizer's first stage.

Revision 2
==========

Revision 2 adds the dropped-word count and new identification values, and nothing else changes in
function. The partition, the BIST, the stream and ``outbuf_overflow`` behave as in release 1.3.
Its top is laid out anew with the clock gates and the mended reset crossings (section Test and
Register crossing); the outline, pins, partition and budgets above are release 1.3's. The
count's 16 flops join the top's scan chains (section Test), and the limits that the fixed
register leaves are given in section Reading the dropped-word count.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision 1 (release 1.3)
     - Revision 2
   * - Register 0x004
     - reads zero, writes ignored
     - ``dropped_words`` in bits 15:0, bits 31:16 read zero, a write of any value clears it
   * - Identification (0x000)
     - 0x44454D31
     - 0x44454D32
   * - TAP ``IDCODE``
     - 0x1DE30001 (version 1)
     - 0x2DE30001 (version 2)
   * - Scan
     - chains 16 to 19 as built in release 1.3
     - chains 16 to 19 stitched again over the top's flops, the count's 16 among them
