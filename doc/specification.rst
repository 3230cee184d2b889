=========================
Coypu-DEMOD Specification
=========================

Coypu-DEMOD is the frequency-comb demodulator of a circular-ranging OCT
processor. It turns every A-line of 512 complex samples from the probe's
dual-quadrature receiver into 512 complex depth samples, one A-line every 128
cycles of a 160 MHz core clock, which is 1.25 million A-lines per second. Four
lanes carry four samples per cycle from the west edge, where the receiver and
ADC capture sit, to the east edge, where image formation takes the depth
samples. The block is implemented flat in IHP SG13G2 as the single level
``coypu_demod`` and contains eleven SRAM macros.

The block is built in two revisions with one outline, one pin order and one
latency. The base revision has a plain delay in the roll-off slot, and the
final drop replaces it with a depth-dependent roll-off gain. Unless a revision
is named, a statement holds for both. You find the ports, the stream rules and
the register map in the *Coypu-DEMOD Interface*.

Data path
=========

The input register captures the pins, and the framer decides in each cycle
whether the registered beat belongs to an accepted A-line. Six units follow as
fixed pipelines that advance every cycle, and every unit output is a flip-flop.
Between units the stream carries the data lanes, a start flag on beat 0, a
frame flag on the 128 beats of an A-line, and the A-line's tag.

.. list-table::
   :header-rows: 1
   :widths: 18 16 14 52

   * - Unit
     - Module
     - Instance
     - Function
   * - Input register
     - ``coypu_demod``
     -
     - Flops at the west pins
   * - Framer
     - ``stream_framer``
     - ``u_framer``
     - Accepts starts, counts beats, zeroes holes, captures the tag
   * - IQ correction
     - ``iq_correct``
     - ``u_iq``
     - Gain and phase correction of I against Q with the calibration loop
   * - Window
     - ``window_mult``
     - ``u_window``
     - Real coefficient per sample from the window memory
   * - Transform
     - ``fft512``
     - ``u_fft``
     - Four 128-point lane transforms, then a twiddle and a radix-4 exchange
       across the lanes
   * - Unwrap
     - ``fold_unwrap``
     - ``u_unwrap``
     - Reorders the bit-reversed, folded bins into depth order
   * - Phase correction
     - ``phase_correct``
     - ``u_phase``
     - Complex dispersion coefficient per depth
   * - Roll-off slot
     - ``rolloff_delay`` (base), ``rolloff`` (final drop)
     - ``u_rolloff``
     - Four-cycle delay, or the 16-segment roll-off gain
   * - Output register
     - ``coypu_demod``
     -
     - Flops at the east pins
   * - Register port
     - ``reg_bridge``, ``reg_file``
     - ``u_bridge``, ``u_regs``
     - Request/acknowledge port, control, status and table access

Latency
-------

The latency runs from the accepted start on the input pins to ``out_start``
on the output pins, as defined in the *Coypu-DEMOD Interface*, section "Depth
stream". A unit's latency is the number of clock edges from a beat on its input
ports to the same beat on its output ports. The framer is combinational logic
with its own state and adds no cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Instance
     - Cycles
   * - Input register
     -
     - 1
   * - IQ correction
     - ``u_iq``
     - 2
   * - Window
     - ``u_window``
     - 4
   * - Transform
     - ``u_fft``
     - 153
   * - Unwrap
     - ``u_unwrap``
     - 132
   * - Phase correction
     - ``u_phase``
     - 5
   * - Roll-off slot
     - ``u_rolloff``
     - 4
   * - Output register
     -
     - 1
   * - Total
     -
     - 302

Two terms are inherent. The lane transform needs all 128 samples of a lane
before its first bin, so it fills for 127 cycles, and the unwrap holds a whole
A-line (128 cycles) because any bin can be the first depth. The requirement's
limit is 340 cycles, which leaves 38 cycles for pipeline registers that timing
closure may still need. The base revision carries the roll-off stages as plain
delay registers, so both revisions have exactly the same latency.

Tag
---

The settings of an A-line are captured once, in the cycle in which its start
is accepted, from the core-domain register values of that cycle. They travel
with the start flag as a 12-bit tag, and every unit uses only the tag of the
A-line that it is processing.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Tag bits
     - Source
     - Used by
   * - [0]
     - ``CTRL.WIN_PAGE``
     - Window
   * - [1]
     - ``CTRL.PHASE_PAGE``
     - Phase correction
   * - [10:2]
     - ``FOLD.OFFSET``
     - Unwrap
   * - [11]
     - ``CTRL.ROLLOFF_ENABLE`` (always 0 in the base)
     - Roll-off slot

Numeric formats
===============

Every unit is bit-exact to the reference model. In the formulas ``>>>`` is an
arithmetic right shift (rounding towards minus infinity), ``satN(x)`` clamps
``x`` to the signed N-bit range from -2^(N-1) to 2^(N-1)-1, and
``neg16(x) = sat16(-x)``, so ``neg16(-32768) = 32767``. All arithmetic is
exact before a clamp.

IQ correction
-------------

Each lane *k* is corrected with the same two coefficients. For a hole the
samples are taken as 0.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Quantity
     - Format
     - Definition
   * - ``x_i``, ``x_q``
     - 12-bit signed
     - Sample of lane *k*, 0 for a hole
   * - ``g``, ``p``
     - 10-bit signed
     - ``acc_g >>> 12`` and ``acc_p >>> 12``, real value g/4096 (from -0.125
       to 0.1248)
   * - ``t_i``, ``t_q``
     - exact
     - ``x_i*g + x_q*p`` and ``x_i*p - x_q*g``
   * - ``y_i``, ``y_q``
     - 12-bit signed
     - ``sat12(x_i + (t_i >>> 12))`` and ``sat12(x_q + (t_q >>> 12))``
   * - ``e_i``, ``e_q``
     - 8-bit signed
     - ``y_i >>> 4`` and ``y_q >>> 4``
   * - ``d_g``, ``d_p``
     - 16-bit signed
     - ``e_i*e_i - e_q*e_q`` and ``e_i*e_q``, forced to 0 for a hole and
       outside an accepted A-line
   * - ``S_g``, ``S_p``
     - 18-bit signed
     - Sum of ``d_g`` (``d_p``) over the four lanes
   * - ``acc_g``, ``acc_p``
     - 22-bit signed
     - Reset to 0. With ``CTRL.CAL_ENABLE`` = 1 every cycle
       ``acc_g <= sat22(acc_g - S_g)`` and ``acc_p <= sat22(acc_p - S_p)``

In real terms the corrected sample is ``yi = xi(1+g) + p xq`` and
``yq = xq(1-g) + p xi``. Stage 1 registers ``x`` with its frame, start, sample
and tag flags, and stage 2 is the ``y`` register, which is the unit's output.

Window
------

The window memory ``u_window.u_mem`` holds two pages of 128 words. The word
address is ``{page, n}``, with the page from tag bit 0 and *n* the beat. Bits
[16k+15:16k] of a word hold the unsigned coefficient *w* of lane *k*, which
weights sample 4n+k with the real value w/32768. Each component becomes
``z = sat16((y*w) >>> 11)``, a 16-bit signed value. The memory is read once in
every beat of an A-line, on the first clock edge of the window unit, and is free
in every other cycle. With a start on the pins in cycle *c* the reads fall in
cycles *c* + 3 to *c* + 130.

Transform
---------

Lane *k* (0 to 3) receives the samples ``z[4n+k]``, one per beat, and computes
a 128-point radix-2² decimation-in-frequency transform in single-path delay
feedback form, with stage delays of 64, 32, 16, 8, 4, 2 and 1. Every component
is 16 bits wide throughout. The 64-deep feedback delay of stage 1 is the
two-port memory ``u_fft.u_lane[k].u_delay``, with the real part in bits [15:0]
and the imaginary part in bits [31:16] of a word. The other delays are flops.

The arithmetic of a lane is defined as a flow graph on a block ``x[0..N-1]``.
It is applied for N = 128, then recursively to each quarter for N = 32 and
N = 8, and ends with a radix-2 stage on pairs.

1. BF2I. For n from 0 to N/2-1, ``u[n] = (x[n] + x[n+N/2]) >>> 1`` and
   ``u[n+N/2] = (x[n] - x[n+N/2]) >>> 1``, per real and imaginary component.
2. Trivial rotation. For n from 3N/4 to N-1, ``u[n]`` is multiplied by -j,
   which maps ``(re, im)`` to ``(im, neg16(re))``.
3. BF2II. For each half h (0 or 1) with ``b = h*N/2`` and n from 0 to N/4-1,
   ``v[b+n] = (u[b+n] + u[b+n+N/4]) >>> 1`` and
   ``v[b+n+N/4] = (u[b+n] - u[b+n+N/4]) >>> 1``.
4. Twiddle. For quarter q (0 to 3) and n from 0 to N/4-1,
   ``v[q*N/4+n]`` becomes ``cmul(v[q*N/4+n], W_N^(n*r(q)))`` with
   r = (0, 2, 1, 3) and ``W_N^m = W_128^(m*128/N)``.
5. Each quarter of N/4 points then passes through the next stage pair on its
   own. After N = 8 the quarters have 2 points.
6. The final stage maps each pair (a, b) to ``(a + b) >>> 1`` and
   ``(a - b) >>> 1``, without a twiddle.

The lane emits its 128 results in bit-reversed order, so output position *c*
holds bin ``Y_k[bitrev7(c)]``, where ``Y_k`` is the 128-point DFT of lane *k*
divided by 128 up to rounding.

The complex multiply, used here and in phase correction, is

| ``re = sat16((ar*wr - ai*wi + 8192) >>> 14)``
| ``im = sat16((ar*wi + ai*wr + 8192) >>> 14)``

Twiddles are ``W_N^m = exp(-j 2 pi m / N)``, quantized to 16-bit signed values
as ``wr = floor(16384*cos(2 pi m/N) + 0.5)`` and
``wi = floor(-16384*sin(2 pi m/N) + 0.5)``, so 1.0 is 16384.
``scripts/gen_twiddle.py`` generates the twiddle tables into
``rtl/fft_twiddle_rom.sv``.

The lane exchange is a radix-4 step across the lanes. At output position *c*
all four lanes deliver the same bin ``b1 = bitrev7(c)``, and the exchange forms

1. ``Z_0 = Y_0[b1]`` and ``Z_k = cmul(Y_k[b1], W_512^(k*b1))`` for k = 1, 2, 3
   (k*b1 is at most 381, quantized as above with N = 512),
2. ``e0 = (Z0 + Z2) >>> 1``, ``e1 = (Z0 - Z2) >>> 1``,
   ``e2 = (Z1 + Z3) >>> 1``, ``e3 = (Z1 - Z3) >>> 1`` and
   ``f3 = (e3.im, neg16(e3.re))``,
3. the four outputs below.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Output lane m
     - Bin
     - Value
   * - 0
     - ``X[b1]``
     - ``(e0 + e2) >>> 1``
   * - 1
     - ``X[b1 + 128]``
     - ``(e1 + f3) >>> 1``
   * - 2
     - ``X[b1 + 256]``
     - ``(e0 - e2) >>> 1``
   * - 3
     - ``X[b1 + 384]``
     - ``(e1 - f3) >>> 1``

X is approximately the 512-point DFT of ``z`` divided by 512, and output lane
*m* at position *c* carries ``X[bitrev7(c) + 128m]``.

Each stage's mode (fill or butterfly), each -j rotation and each twiddle index
comes from a counter that is started by the start flag delayed to that stage's
own position and runs for 128 cycles. Outside those cycles a stage is in its
fill mode, and the delay-line pointers run freely. A gap of any length between
A-lines, including none, therefore leaves the earlier A-line untouched. The
unit is padded with delay registers to exactly 153 cycles.

Unwrap
------

In cycle *c* of an A-line the unit receives the bins ``X[k + 128m]`` for
m = 0 to 3, with ``k = bitrev7(c)``. Bin ``b = 128m + k`` is written to bank
``(k + m) mod 4`` (``u_unwrap.u_bank[0..3]``) at address
``{page, 32m + (k >> 2)}``, in the word format of the transform's delay memory.
The page is the A-line's parity and toggles with every A-line that reaches the
unit.

With the fold offset ``F = tag[10:2]``, depth *d* is bin ``(d + F) mod 512``, so
output beat *j*, lane *l* carries bin ``(4j + l + F) mod 512``. Group *g* (0 to
127) holds bins 4g to 4g+3 at address *g* of every bank, bin 4g+i in bank
``(i + (g >> 5)) mod 4``. Reading starts exactly 128 cycles after the A-line's
first write. Read step *j* (0 to 127) reads group ``(G + j) mod 128`` with
``G = F >> 2``. Output beat *j* takes its lanes from groups G+j and G+j+1,
rotated by ``F mod 4``, and the first group read is kept for the wrap at the
last beat, so every A-line takes exactly 128 reads. The read sequence is
started by its own delayed start and always runs for 128 cycles.

The two-port macros have no collision logic, and no address is read and written
in the same cycle. An A-line writes its page for 128 cycles and reads it for the
next 128, while the following A-line writes the other page. The A-line after
that writes the first page again only once the reads have ended, even with
A-lines back to back.

Phase correction
----------------

The memories ``u_phase.u_mem[0]`` (lanes 0 and 1) and ``u_phase.u_mem[1]``
(lanes 2 and 3) hold two pages of 128 words each. The word address is
``{page, j}``, with the page from tag bit 1 and *j* the output beat. The
coefficients are signed Q1.14 values.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Word bits of memory u
     - Contents
   * - [15:0]
     - Real part of the coefficient for lane 2u
   * - [31:16]
     - Imaginary part of the coefficient for lane 2u
   * - [47:32]
     - Real part of the coefficient for lane 2u+1
   * - [63:48]
     - Imaginary part of the coefficient for lane 2u+1

Each depth sample becomes ``cmul(in, c)`` with the complex multiply of the
transform. Both memories are read in every beat of an A-line, on the second
clock edge of the phase unit. With a start on the pins in cycle *c* the reads
fall in cycles *c* + 293 to *c* + 420.

Roll-off slot
-------------

In the base revision ``rolloff_delay`` delays data, start, frame and tag by
four cycles. In the final drop ``rolloff`` scales the depth samples of A-lines
whose tag bit 11 is 1 and passes all others unchanged, in the same four cycles.
For depth *d* the curve register ``ROLLOFF_CURVE[s]`` with ``s = d >> 5``
supplies an unsigned ``BASE`` (16384 is 1.0) and a signed ``SLOPE``, and

| ``gain = clamp_u16(BASE[s] + ((SLOPE[s] * (d & 31)) >>> 5))``
| ``out = sat16((x * gain + 8192) >>> 14)`` per component,

where ``clamp_u16`` clamps to the range 0 to 65535.

A core reset sets every curve register to ``BASE`` = 16384 and ``SLOPE`` = 0,
the unity curve, which returns every sample unchanged until a curve is
loaded. This is ECO 1 of the final drop. In release 1.0 the registers reset
to 0, which gave an A-line with the roll-off enabled before loading a gain of
0. The ``ID`` register reads 0x434F_4403 after ECO 1 and 0x434F_4401 before.

The four stages of ``rolloff`` are the segment select with the slope product,
the gain's interpolation and clamp (16384 for an A-line without the roll-off,
which returns every sample unchanged), the products of the gain's low and high
bytes, and the rounding and saturation. The revision is chosen by the file
list alone: ``rtl/files_base.f`` and ``rtl/files_rolloff.f`` differ in the
revision package, which builds either unit as ``u_rolloff`` together with its
registers, and in ``rtl/rolloff.sv``.

Output register
---------------

The output register holds ``out_valid``, ``out_start``, ``out_i`` and
``out_q``. The data is forced to 0 in every cycle without a valid beat.

Calibration loop
================

The calibration loop estimates the gain and phase error between I and Q over
all four lanes and updates ``acc_g`` and ``acc_p``. It has exactly four
registers:

1. the coefficient accumulators ``acc_g`` and ``acc_p``,
2. the corrected samples ``y``,
3. the error products ``d_g`` and ``d_p`` of each lane,
4. the four-lane sums ``S_g`` and ``S_p``.

In register contents per cycle, ``y(t)`` uses ``acc(t)``,
``d(t+1) = f(y(t))``, ``S(t+2)`` is the lane sum of ``d(t+1)``, and
``acc(t+3) = acc(t+2) - S(t+2)``. The sample corrected in cycle *t* therefore
changes the coefficient of the sample corrected in cycle *t* + 4. The reference
model's step size and stability assume this delay, so nothing may add a
register inside the loop.

The update subtracts the sum, so the loop is negative feedback. One unit of the
four-lane sum moves the coefficient by 2^-24, because the accumulator carries
12 bits below the applied coefficient's LSB of 1/4096. A hole, or a beat
outside an accepted A-line, contributes nothing. With ``CTRL.CAL_ENABLE`` = 0
the accumulators hold. A write to ``CAL_G`` or ``CAL_P`` loads the accumulator
with the written 10-bit value, sign-extended and shifted left by 12, in the
cycle after the access and replaces that cycle's update, after which the loop
continues from the written value.

For small errors the coefficient follows ``acc[n+1] = acc[n] - K acc[n-3]``,
whose characteristic polynomial ``z^4 - z^3 + K`` is stable for
0 < K < 2 sin(pi/14), about 0.445. The loop gain of g is
``K = 2 sum(e_i^2 + e_q^2) / 2^24`` over the four lanes, and that of p is half
of it. Even with every lane at full scale K stays below 0.016, so the loop
behaves as a first-order loop with a time constant of about 1/K cycles. The run
record *Calibration loop in the reference model* gives the convergence on the
testbench's calibration stream, the final coefficients and the margin to the
stability limit.

Every stage of the loop must close at the slow corner, and each coefficient
drives eight multipliers. The sample side is recoded before the loop, so that
coefficient bits only select partial products, and the ``x`` term joins the
same adder tree. ``e_i*e_i - e_q*e_q`` comes from two squarers in one tree
without a pre-adder.

Framing and errors
==================

The framer works on the registered pins and has two states, outside and inside
an A-line. Outside, a start with ``CTRL.ENABLE`` = 1 is accepted and becomes
beat 0. Inside, the next 127 cycles are beats 1 to 127 whatever the pins show,
and the cycle after beat 127 can carry the next accepted start. The framer
passes a sample flag to IQ correction, which is 1 only for a valid beat inside
an accepted A-line, and zeroes the samples of every other beat. The rules at
the pins, the error bits and the counters are given in the *Coypu-DEMOD
Interface*, section "Sample stream".

The output frame does not copy the input's valid flag. The frame flag that
travels with the data is 1 for all 128 beats of an accepted A-line, so
``out_valid`` is high for exactly 128 consecutive cycles whatever holes the
input had.

Memories
========

Every SRAM sits behind a wrapper (``sram_sp_256x64``, ``sram_tp_256x32``) that
contains the macro as ``u_macro``, ties the BIST pins inactive and the byte
masks to all ones, and sets ``A_DLY`` (and ``B_DLY``) to 1. In the two-port
wrapper port A writes and port B reads.

.. list-table::
   :header-rows: 1
   :widths: 30 32 38

   * - Instances
     - Macro
     - Contents
   * - ``u_window.u_mem``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - Four 16-bit window coefficients per word, two pages
   * - ``u_fft.u_lane[0..3].u_delay``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - Stage 1 feedback delay of each lane, 64 words used
   * - ``u_unwrap.u_bank[0..3]``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - One complex bin per word, two pages
   * - ``u_phase.u_mem[0..1]``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - Two complex Q1.14 coefficients per word, two pages

The window and phase memories are single-port and are read in every beat of an
A-line. The register file reaches them through a table port that is granted
only in cycles in which the data path does not read, which is why table writes
are posted (*Coypu-DEMOD Interface*, section "Table access"). Every read port is
captured by a flop at the macro's pins with no logic before it. The memories
keep their contents across both resets.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 15 15 25 45

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 6.25 ns (func), 20 ns (shift)
     - Core, data path and register file
   * - ``reg_clk``
     - ``reg_clk``
     - 25 ns (func), 20 ns (shift)
     - Register side of the bridge, asynchronous to ``clk``

The two domains meet only in the register bridge and in the reset
synchronizers. The bridge is a four-phase handshake. The register side holds
``req`` and the payload (address, write flag, write data) until it sees
``ack``, and the core side holds ``ack`` and the read data until ``req`` falls.

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - Signal
     - Direction
     - Crossing
   * - ``req_hold``
     - to ``clk``
     - Two flops without reset
   * - Payload
     - to ``clk``
     - No synchronizer. It is stable while ``req_hold`` is high, and the core
       uses it no earlier than two ``clk`` cycles after the request first
       reaches the synchronizer, so its path is held to one ``clk`` period.
   * - ``ack``
     - to ``reg_clk``
     - Two flops that reset to 1
   * - Read data
     - to ``reg_clk``
     - No synchronizer. It is stable while ``ack`` is high and is sampled two
       ``reg_clk`` cycles after ``ack`` first reaches the synchronizer, so its
       path is held to one ``reg_clk`` period.

The SRAM read paths set the period. A single-port macro has a clock-to-output
of 5.15 to 5.29 ns at the slow corner and a two-port macro 5.25 to 5.57 ns,
which leaves about 0.3 ns for wire and setup once OCV and uncertainty are
counted. The SRAM clock pins therefore hang on a branch of the clock tree about
0.4 ns earlier than the flops. The paths into the macros have several
nanoseconds to spare and give up those 0.4 ns.

Resets
------

Each domain has its own active-low reset, ``rst_n`` for the core and
``reg_rst_n`` for the register side. Each is asserted asynchronously and
released through a two-flop synchronizer of its own clock, and ``test_mode`` = 1
bypasses both synchronizers.

A core reset returns every control flop of the core to its reset value. It
clears the registers of the register map, the framer and every frame and start
flag, so an A-line in flight is lost and ``out_valid`` falls at once.

Two groups of flops have no asynchronous reset. The first drives the window
and phase memories' enables, write enables and addresses: the posted buffer,
the granted read, the window unit's frame, start, tag and beat count and the
phase unit's read enable and address. The second is what the posted buffer
loads from: the ``TABLE`` and ``WORD`` fields of ``TABLE_ADDR``,
``TABLE_DATA_LO`` and the bridge's core-side busy flags. Both take the core
reset through one flop, ``table_rst_n``, on the first clock edge after it is
asserted, and are released one edge after the rest of the core, before the
first access or memory read can reach them. ``READ_BUSY``, bit 31 of
``TABLE_ADDR``, keeps its asynchronous reset. ``table_rst_n`` also enables the
core's register accesses. So every input of the buffer and of the window and
phase memories changes on clock edges alone, and a reset never writes a table
word or a mixed one. The table requests drop from that first edge, and the
posted buffer is emptied on the next, so a pending word is lost. Only a word
whose memory write falls in the cycle in which the reset is asserted is still
written, whole. The stream is ignored while the core is in reset, and
afterwards until you set ``CTRL.ENABLE`` again. The core side of the bridge
keeps its request synchronizer, ``ack`` and read data, which have no core
reset.

A register-side reset returns that side of the bridge to idle
(``req_hold`` = 0, ``reg_ack`` = 0) and sets its ``ack`` synchronizer to 1, so
that it takes a new request only after it has seen the core's ``ack`` low. The
payload registers have no reset and load only when the side is idle. Nothing
in the core changes, and a posted table write stays pending.

The minimum lengths follow from the synchronizer depths. The assertion reaches
the flops with an asynchronous reset at once and the two groups above on the
first clock edge, and the constraints hold the reset pin's path to one period
of its own clock. Two more edges then pass with both
synchronizer stages held low, so the release is always retimed by both stages.
At power-up the core side's request synchronizer (two stages) and ``ack`` flop
(one stage) have no reset and are flushed by clocking the register side's
cleared request through them, which takes three ``clk`` edges. Three
``reg_clk`` cycles are twelve ``clk`` cycles and cover the flush with margin.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Reset
     - Minimum length
   * - ``rst_n`` alone
     - 3 ``clk`` cycles
   * - ``reg_rst_n`` alone
     - 3 ``reg_clk`` cycles
   * - Both together, at power-up and at any other time
     - 3 ``reg_clk`` cycles, with both clocks running

Resets during a register transfer
---------------------------------

A transfer passes the phases below. The core performs an access in the first
cycle in which it sees the synchronized request with ``ack`` low and
``table_rst_n`` high, which is one whole cycle after the core leaves reset, so
with the core running the second and third phases together last two to three
``clk`` cycles. The third phase lasts longer only while the core is in reset
or busy with a granted table read. An access in the cycle in which the core
reset is asserted is still performed, at that cycle's end. A write in it
counts in the table below as performed before the reset. A read in it returns
its register's reset value, except the ``TABLE`` and ``WORD`` fields of
``TABLE_ADDR``, ``STATUS.TABLE_BUSY`` and, in the speed grade, ``CAL_G`` and
``CAL_P``, which read as before the reset. A ``TABLE_DATA_LO`` read with
``TABLE`` 0 to 2 is cut by the reset before it is answered and is performed
after the reset, with ``TABLE_ADDR`` at its reset value; with ``TABLE`` = 3 it
is refused with 0xBAD0_BAD0, as at any other time.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Phase
     - Register-side reset
     - Core reset
     - Both together
   * - Before the register side takes the request
     - Not taken, no ``reg_ack``. A request that the host still holds after
       the reset is taken as a new one.
     - Taken, and performed after the core reset ends, so a read returns the
       value after the reset. ``reg_ack`` follows.
     - Not taken, no ``reg_ack``.
   * - Taken, before the core samples ``req``
     - Dropped, no ``reg_ack``. If the core samples the request as it falls,
       the access is performed intact.
     - Waits, and is performed after the core reset ends. ``reg_ack`` follows.
     - Dropped, no ``reg_ack``, because ``req`` falls before the core leaves
       reset.
   * - Sampled, before the core performs it
     - Performed intact or not at all, no ``reg_ack``.
     - Performed after the core reset ends. ``reg_ack`` follows.
     - Dropped, no ``reg_ack``.
   * - Performed, before the register side sees ``ack``
     - The access has taken effect. No ``reg_ack``, and the side takes a new
       request once ``ack`` has fallen.
     - ``reg_ack`` follows with the access's own read data. A write has taken
       effect, and the core reset then returns the register to its reset
       value.
     - No ``reg_ack``. A write has taken effect and is cleared by the core
       reset.
   * - After ``reg_ack``
     - The transfer is complete. The next one waits until ``ack`` is seen low.
     - The transfer is complete.
     - The transfer is complete.

An access is never performed with a changed address, write flag or data,
because the payload registers have no reset and load only while the register
side is idle. No access is performed twice. The testbench's ``resets`` run
sweeps each kind of reset, at its minimum length, over every cycle of a
transfer.

Modes and scan
==============

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk`` at 160 MHz, ``reg_clk`` at 40 MHz
   * - shift
     - 1
     - 1
     - Both clock pins carry the 50 MHz shift clock

The design has full scan with 16 chains. The RTL has no scan muxes. The layout
flow swaps every flop for its scan twin after the floorplan and stitches the
chains by location after global placement, in bands 40 µm high that run west
to east and back. Chain 0 holds the ``reg_clk`` domain and chains 1 to 15 hold
the core, cut to equal lengths, so no chain crosses a domain. No chain ends on
the first stage of a synchronizer, and each ``scan_out`` pin is driven by a
buffer after the chain's last flop. Until stitching, ``scan_in`` is unused and
``scan_out`` is tied to 0.

The scan ports have an input delay of 8 ns and an output delay of 8 ns within
the 20 ns shift period, on the clock of their chain.

Clock gating
============

Each unit's data path registers sit behind a ``clock_gate`` wrapper around
``sg13g2_slgcp_1``. Its enable is high from the cycle in which an A-line's
first beat reaches the unit until its last beat has left, and a pending table
read keeps the window and phase gates open as well. The test enable is
``scan_en``, so every gate is open during shift. Control state (counters,
start and frame delay chains) stays on the free clock, as do the SRAM clock
pins, which use their enables instead. Synthesis infers gates for register
banks with enables.

``make check-gating`` checks the gates with a monitor on each of them during
testbench runs. It fails on a gated clock edge while the block holds no A-line
and no table read is pending, and it must catch copies of the RTL in which one
gate is held open.

Floorplan
=========

The floorplan follows the data flow from west to east. The eleven macros line
the south and north edges and two back-to-back spine pairs on the centre line,
with their pin edges facing the logic that they serve. They block Metal1 to
Metal4, and Metal5 runs east to west, so no signal crosses a macro north to
south. The figures below come from the first synthesis of the base revision
with synthesis aimed at 88% of the period (run R2 in the run table). The
outline they give is frozen at RTL freeze and held by ``flow/settings.tcl``
for both revisions.

Utilization
-----------

Utilization is the standard-cell area of the netlist entering placement,
with every flop counted at the size of its scan twin, over the placeable core
area. The placeable area is the core less the macros, their halos and the
channel blockages. Under this definition 8% more logic moves the base's 58% to
the final drop's 63% (0.58 × 1.08 = 0.626). Sign-off's ``utilisation_pct``
counts the macros as used area, so it reads higher than this figure.

Outline
-------

The macros take 1.050 mm² as drawn. A 40 µm halo on each macro's pin edge adds
0.319 mm², and the channels between the edge-row macros add the channel width
times the two-port macro height for each of the five channels. The core area
is therefore

| core area = macro area + halo area + channel area + standard-cell area / 0.58

with an aspect of 2:1, rounded up to whole sites (0.48 µm) and rows (3.78 µm).
The channel width is what the south row leaves of the core width, shared by its
three channels, and it must be at least 20 µm.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Run R2
   * - Standard cells entering placement (scan twins)
     - 2.266 mm²
   * - Placeable area at 58%
     - 3.877 mm² (58.4% used)
   * - Macros
     - 1.050 mm²
   * - Halos
     - 0.319 mm²
   * - Channels
     - 0.087 mm²
   * - Core
     - 3275.04 × 1640.52 µm (5.373 mm²)
   * - Die, with 10.08 µm and 11.34 µm margins
     - 3295.20 × 1663.20 µm (5.480 mm²)

The outline is frozen and stays within the requirement's 7 mm². The two
memories of each spine pair stand 2 µm apart, since abutted they break the
kit's Metal2 and well spacing rules.
The south row holds 2.89 mm of macros and the north row 2.11 mm beside its pin
window. If the cells grow, the channels and the pin window shrink before any
macro moves.

Zones
-----

The core is cut from west to east into four zones that run the full height.
Their edges are placed where the placeable area counted from the west reaches
each zone's share, and the shares come from the cell area of each zone in the
final drop, with the roll-off's 8% in the east. About two thirds of the
placeable area lies west of the lane exchange because two thirds of the cells
are there. The shares below are the plan's. In run R2 the zones measured 13%,
54%, 13% and 21% of the placeable area, at 62.9%, 62.5%, 61.9% and 45.2%
placed utilization.

.. list-table::
   :header-rows: 1
   :widths: 14 12 44 30

   * - Zone
     - Share
     - Logic
     - Macros
   * - west
     - about 15%
     - Input flops, framer, IQ correction, window, register file and bridge
       under the north pin window
     - window memory on the south edge
   * - lanes
     - about 50%
     - Lane transforms, lanes 0 and 1 in the south band, 2 and 3 in the north
       band
     - lane 0 on the south edge, lanes 1 and 2 as the lane spine, lane 3 on
       the north edge
   * - exchange
     - about 10%
     - Lane exchange, unwrap writes and read rotation
     - unwrap banks 0 and 1 on the south edge, 2 and 3 on the north edge
   * - east
     - about 25%
     - Phase correction (lanes 0 and 1 south of the spine, 2 and 3 north),
       roll-off room, output flops
     - phase spine

Macros
------

A single-port macro measures 784.48 × 118.78 µm and a two-port macro
702.83 × 136.97 µm. The pins of both lie on the bottom edge in R0. Every macro
is R0 or MX, so that its pin edge faces the logic it serves and never the back
of another macro.

.. list-table::
   :header-rows: 1
   :widths: 30 14 10 46

   * - Instance
     - Macro
     - Orient.
     - Row and position
   * - ``u_window.u_mem``
     - 1P 256x64
     - MX
     - South edge, at the west edge
   * - ``u_fft.u_lane[0].u_delay``
     - 2P 256x32
     - MX
     - South edge, one channel east of the window memory
   * - ``u_unwrap.u_bank[0]``
     - 2P 256x32
     - MX
     - South edge, one channel east of lane 0
   * - ``u_unwrap.u_bank[1]``
     - 2P 256x32
     - MX
     - South edge, at the east edge
   * - ``u_fft.u_lane[3].u_delay``
     - 2P 256x32
     - R0
     - North edge, above lane 0
   * - ``u_unwrap.u_bank[2]``
     - 2P 256x32
     - R0
     - North edge, above bank 0
   * - ``u_unwrap.u_bank[3]``
     - 2P 256x32
     - R0
     - North edge, above bank 1
   * - ``u_fft.u_lane[1].u_delay``
     - 2P 256x32
     - R0
     - Lane spine, below the centre line, centred in the lanes zone
   * - ``u_fft.u_lane[2].u_delay``
     - 2P 256x32
     - MX
     - Lane spine, above the centre line
   * - ``u_phase.u_mem[0]``
     - 1P 256x64
     - R0
     - Phase spine, below the centre line, against the roll-off room
   * - ``u_phase.u_mem[1]``
     - 1P 256x64
     - MX
     - Phase spine, above the centre line

The centre line is the row boundary nearest half the core height. Soft
blockages keep the channels between edge-row macros clear for routing, and the
floorplan stage stops if a south-row channel is narrower than 20 µm or the two
spines come closer than that.

Pins and roll-off room
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 38 12 28

   * - Edge
     - Ports
     - Count
     - Layer and span
   * - West
     - ``in_*``, above the window memory's halo
     - 98
     - Metal3, about 82 µm
   * - East
     - ``out_*``, between the edge rows' halos
     - 130
     - Metal3, about 109 µm
   * - North, west part
     - ``reg_*``, ``scan_*``, ``test_mode``, over the west zone
     - 111
     - Metal2, about 107 µm
   * - North, centre
     - ``clk``, ``rst_n``, in the channel between lane 3 and bank 2
     - 2
     - Metal2
   * - South
     - none
     - 0
     -

Pins are at least two tracks apart and 20 µm from the corners. The clock and
reset pins sit near the core's centre, so the clock tree starts there.

A room at the east edge, between the halos of the edge rows, is held at a
maximum placement density of 25% in the base so that the roll-off logic of the
final drop lands beside the output flops in the same outline. It is sized to
hold 8% of the cell area at 63% utilization.

Compact derivative
------------------

The compact derivative is the final drop after ECO 1 laid out afresh for a
chip that takes only the final drop. Its netlist is the synthesis of ECO 1's
patched RTL, so its function, registers, ``ID`` (0x434F_4403), latency of
exactly 302 cycles and 128 cycles per A-line are ECO 1's, and its bench is
ECO 1's. The base and the final drop keep their own outline, pins and 58% and
63%; what this section states holds for the derivative alone.

Its requirement: a die of at most 5.0 mm² with an aspect of 1.8 to 2.2 and
the long axis west to east, which replaces the released outline and nothing
else. Its pins keep their edges (none on the south edge) and their released
order along each edge, with their positions spread over the shorter west and
east edges. Every other target holds unchanged: the clocks, the 190 ps setup
and 50 ps hold uncertainty, 5% OCV, the port budgets, the ``func`` and
``shift`` modes, Metal1 to Metal5 for signals, 2% static drop per rail, DRC,
LVS and the bench bars.

The derivation is from the derivative's first synthesis (ECO 1's netlist,
148,134 cells) and its first floorplan, run C0, measured by
``scripts/check_floorplan.tcl`` under the definition of utilization above.
The core keeps the released width of 3275.04 µm, so that the south row keeps
its 2.89 mm of macros and its three channels at the released width, and the
north row and the north pins keep their places. The outline was fixed once, a
little under the cap, at 393 rows:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Run C0
   * - Standard cells entering placement (scan twins)
     - 2.437 mm²
   * - Macros, halos and channel blockages
     - 1.050, 0.319 and 0.087 mm²
   * - Core
     - 3275.04 × 1485.54 µm (4.865 mm²)
   * - Placeable area
     - 3.364 mm²
   * - Utilization entering placement
     - 72.5%
   * - Die, with the released margins
     - 3295.20 × 1508.22 µm (4.970 mm², aspect 2.185)

Utilization is the result of that outline, not a target that sizes it: a
synthesis 1% larger still fits the die, where sizing the core at exactly 72%
would leave no margin under the cap. An aspect nearer 2.0 (a core about
3.15 mm wide) would need a macro off the south row, whose 2.89 mm of macros
leave too little room for three channels of at least 20 µm in that width. The
south row follows the data flow (window memory, lane 0, unwrap banks 0 and
1), and moving any of them north or onto a spine would put its pins away from
the logic that it serves, so the derivative keeps the row and takes the
aspect of 2.185.

The lost height is not shared evenly. Under the lane spine the south and
north bands between the halos fall from 465.3 µm to 389.7 µm and 385.9 µm
(16 and 17%), and the
west zone, with only the window memory, from 1481.7 µm to 1326.8 µm (10%).
The zones are therefore sized again from the netlist in hand at the new
height: each zone's share is its measured cell area over the whole, and its
edges fall where the placeable area counted from the west reaches that
share. The roll-off's cells (0.170 mm², measured apart) size the east room at
the derivative's own utilization, 207.4 µm wide against the final drop's
223.7 µm. In run C0 the zones came out as below, every one at 71.5% entering
placement, and each has its own ceiling in the floorplan check; the lanes
and exchange zones, which hold the lane bands and the crossing between lanes
and unwrap, have the lowest.

.. list-table::
   :header-rows: 1
   :widths: 16 24 14 16 30

   * - Zone
     - x in the core
     - Share
     - Placed (C0)
     - Ceiling, entering and placed
   * - west
     - 0 to 394 µm
     - 15.4%
     - 74.2%
     - 78%, 82%
   * - lanes
     - 394 to 2113 µm
     - 53.1%
     - 72.5%
     - 76%, 80%
   * - exchange
     - 2113 to 2586 µm
     - 13.2%
     - 72.4%
     - 76%, 80%
   * - east
     - 2586 to 3275 µm
     - 18.4%
     - 73.7%
     - 78%, 82%

The macros keep their rows, orientations and pin edges. The north row moves
down with the north edge, and the spines stay on the centre line, now
744.66 µm above the core's south edge; the lane spine is centred in its zone
again (902.40 µm from the core's west edge) and the phase spine stands
against the narrower roll-off room (2283.36 µm). The channels start at the
released widths and widen only where global routing shows overflow, within
the 55 µm that the south row has to spare; in run C0 global routing ended with
no overflow, so they stay at the released widths.

The pins keep the released order on the same edges. North pins keep their x.
On the west and east edges each pin's height maps piecewise linearly between
the same landmarks of both floorplans (the south row's halo, the spine and
the north row's halo), is snapped to the tracks, and keeps at least two
tracks to its neighbour; pins below the south row's halo keep their places.
The west pins then span 543 to 756 µm and the east pins 556 to 1312 µm, at
least 0.84 µm apart, and the largest move is 154 µm. ``doc/pin_order_compact.rst``
lists every position. The grid keeps its structure and pitch, and the clock
tree the memories' lead of 0.3 to 0.5 ns. The derivative's outline, zones,
room and pin spreading are in ``flow/settings_compact.tcl``, so that the
released revisions' settings and layouts stay as released.

Speed grade
===========

The speed grade is ECO 1's function at 175 MHz, for a faster part that drops
into the final drop's place on the chip and into the scan converter's
setting of the released part. It is the configuration
``coypu_demod_rolloff_175``, built with ``make REVISION=rolloff_175``.
The base, the final drop, ECO 1 and the compact derivative keep their own
RTL, netlists, layouts and clocks; what this section states holds for the
grade alone.

Requirement
-----------

The grade keeps ECO 1's function, registers and ``ID`` (0x434F_4403), its
latency of exactly 302 cycles and its 128 cycles per A-line, which at
175 MHz is 1.367 M A-lines per second. Its bench is ECO 1's. ``clk`` runs at
5.714 ns in ``func``. Every other target holds unchanged:

- ``reg_clk`` at 25 ns, shift at 20 ns on every clock,
- 190 ps setup and 50 ps hold uncertainty and 5% OCV,
- the port budgets in nanoseconds (input 2.5 ns, output 3.1 ns, register
  port 11 ns), since they are the neighbouring blocks' figures and do not
  follow this block's clock,
- Metal1 to Metal5 for signals and 2% static drop per rail,
- the final drop's outline, pins and pin order of release 1.0,
- DRC, LVS and the bench bars.

The crossing bounds of the register port (the payload into the core and
``rst_n``) are one ``clk`` period, 5.714 ns, for the reasons given in the
constraints.

Timing budget
-------------

Every path loses 0.536 ns against 160 MHz. The budget starts from ECO 1's
figures, since the grade has ECO 1's function.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Path, sign-off at the slow corner
     - At 6.25 ns
     - Less 0.536 ns
     - Grade's fix
   * - Register-port crossing into ``core_rdata[1]`` (ECO 1)
     - +0.029
     - -0.507
     - read path split
   * - The same into ``core_rdata[21]`` (ECO 1)
     - +0.278
     - -0.258
     - read path split
   * - Two-port memory read (final drop, lead 0.37 ns)
     - +0.340
     - -0.196
     - memory lead
   * - Calibration loop, stages 1 to 4 (trial placement, after the tree)
     - +0.31, +0.51, +0.97, +1.12
     - -0.23, -0.03, +0.43, +0.58
     - work moved into stages 3 and 4

Memory reads. The two-port memory's clock-to-output is up to 5.57 ns at the
slow corner in the kit's Liberty view (5.46 ns for the single-port memory).
With the 5% late derate that is 5.85 ns, and with the uncertainty, the
capture flop's setup of about 0.3 ns and the short wire to the capture flop,
6.2 ns or more, against a period of 5.714 ns. The memories' clock branch
must therefore lead the flops' mean arrival by at least 0.5 ns plus the
branch's own variation. The grade aims its lead at 0.85 ns at placement and
accepts 0.7 to 0.9 ns routed. The memories' address, enable and write-data
paths lose the same time, so each is checked at 5.714 ns less the lead, and
any that failed would be registered again nearer the macro. The macros'
datasheets give a clock-to-output but no minimum cycle time, and the Liberty
views give none either, so the grade's memory timing rests on the Liberty
view's clock-to-output and setup figures alone.

Calibration loop. Four stages at 5.714 ns leave about 0.77 ns for the whole
loop on the trial figures, about 0.19 ns a stage once balanced. The loop
keeps exactly four registers and the model is unchanged, so work moves out
of stages 1 and 2, which fail, into stages 3 and 4, which keep about 0.43 and
0.58 ns.

Register port. The core's read path from the held address through the decode
and the read multiplexer into ``core_rdata`` fails by about 0.5 ns in ECO 1's
layout and about 0.12 ns laid out afresh. It is split so that the decode and
the multiplexer each close in one period, with the register-port timing of
the *Coypu-DEMOD Interface* unchanged at the ports.

Other logic. Multipliers outside the loop split their partial-product trees
again between their two stages. A register may move within a unit, and one
added in a unit is paid for by one removed in another, so the latency table
above holds for the grade unit by unit.

Grade's RTL
-----------

The grade keeps the released RTL and netlists as they are. Its changed
modules are files of their own in ``rtl/grade_175/``, selected by its file
list ``rtl/files_rolloff_175.f``, which names ECO 1's patched copy of every
other module. Its ``reg_file`` carries ECO 1's change (the ``ID`` and the
curve's reset values). Every unit keeps its cycles in the latency table
above, so the grade's latency is 302 cycles unit by unit, and no register
moved between units.

Calibration loop. The loop keeps its four registers and the model's
arithmetic, and only the work between them moves. The accumulator stage
loads, together with ``acc_g`` and ``acc_p``, two copies of ``g`` and ``p``
for every lane (``acc_g_lane``, ``acc_p_lane``), one for each of the lane's
two sums, so a coefficient bit drives the partial-product selects of one sum
in place of all four lanes. Before the loop the sample side recodes ``x_i``
and ``x_q`` into one-hot radix-4 digits and registers, below ``x``, the +1 of
every negative digit. Stage 1 then only selects each partial product from
the copy or its complement (0 for a zero digit), with its sign bit inverted,
and adds the thirteen rows of each sum and one constant for the inverted sign
bits before the saturation. Stage 2 registers each lane's error products in
four parts (``d_square_i``, ``d_square_q`` and the products of ``e_i`` with the
low and high halves of ``e_q``), and stage 3 adds the sixteen parts of the
four lanes into ``S_g`` and ``S_p``. The copies and the parts are registers of
the existing stages, so a sample still changes the coefficient of the sample
corrected four cycles later.

Multipliers. The phase correction's complex multiply (``cmul16``) recodes each
sample into radix-4 digits, so that the coefficient from the memories only
passes the partial-product selects; its first stage reduces each part's
partial products and the rounding constant to three rows, and its second
stage adds them and saturates. The transform's complex multiplier
(``fft_cmul``) recodes the data operands of its three products in its first
stage, beside the sum of the real and imaginary parts, so that its product
stage starts at the partial-product selects. The eight-point twiddle
(``fft_twiddle8``) adds the 14 fraction bits of its three rounded
combinations in its first stage and holds only their carries with the upper
18 bits, so its second stage adds 20-bit words. The roll-off gain reduces its
partial products and the rounding constant to two rows in its third stage,
and its fourth adds them, rounds and saturates.

Register read path. The core registers every access before it performs it.
While no access is presented, the register file copies the bridge's payload
into an access register on every ``clk`` cycle: the write flag, the write
data, one select for each register (sixteen for ``ROLLOFF_CURVE``) and the
coefficient that a read of ``CAL_G`` or ``CAL_P`` returns. The copy stops on
the edge on which the synchronized request presents the access, and the
register holds until the access is answered. That edge comes one ``clk``
period after the first synchronizer stage can first see ``req_hold``, so the
payload's bound of one period settles the access register, and the
constraints bound the path into it to 4.714 ns to keep 1 ns whatever the
phase of the two clocks. The read multiplexer is then an AND-OR of the
registered selects, and it and every write have a whole ``clk`` period. The
core side's read data follows the multiplexer until ``ack`` rises and holds
from then on. A read of ``CAL_G`` or ``CAL_P`` returns the coefficient of the
cycle before the access cycle, one cycle older than in the other
configurations. The access is performed in the same cycle as in the other
configurations, so the handshake, its bound of 10 ``reg_clk`` cycles (13 with
a core reset) and the outcomes in "Resets during a register transfer" hold
unchanged.

Grade's layout
--------------

The grade starts from the final drop's floorplan: the same outline, macros,
channels, pins and grid. Its settings are in ``flow/settings_175.tcl``, so the
released settings and layouts stay as released. The spines stay where the
final drop has them, and the zones are sized from the grade's own netlist, so
the east zone gives room westward: its share of the placeable area falls from
the final drop's 20.6% to 17.8%, and the west zone's rises from 13.2% to 17.0%.
Utilization entering placement is the grade's result in the fixed core,
64.9%, and each zone has its own ceiling in the floorplan check (68% entering
and 70% placed for the lanes and exchange zones, 69% and 71% for the west
and east zones).

The clock tree changes only in the memories' branch. Their own tree takes the
two largest buffers and a skew bound of 0.4 ns, and its placement aim is a
lead of 0.85 ns. Placement times the memories with that lead, so that it
neither chases the memory reads nor spends the memories' input time. The
routed lead that the clock check accepts is 0.7 to 0.9 ns. Scan chain hops
longer than 100 µm get a buffer beside the flop that drives them, so that the
flop's functional loads do not wait on the hop's wire.

Spare cells
-----------

The grade is the layout that a chip would take to tape-out, so it carries
spare cells for metal-only changes. Sixty clusters on a grid of 12 columns
by 5 rows are placed and fixed before the logic, each in two rows of
70.08 × 7.56 µm, so that every placed cell is within 300 µm of a cluster's
centre. A cluster holds 25 spare cells and 8 tie cells:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Cells
     - Count in a cluster
   * - ``sg13g2_sdfrbpq_1`` (scan flop)
     - 4
   * - ``sg13g2_nand2_1``, ``sg13g2_nand2_2``
     - 2, 1
   * - ``sg13g2_nor2_1``, ``sg13g2_nor2_2``
     - 2, 1
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_xor2_1``
     - 1 each
   * - ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``
     - 2, 1
   * - ``sg13g2_o21ai_1``
     - 2
   * - ``sg13g2_inv_2``, ``sg13g2_inv_4``
     - 2, 1
   * - ``sg13g2_buf_2``, ``sg13g2_buf_4``
     - 1 each
   * - ``sg13g2_mux2_1``
     - 2
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 7, 1

Every input is tied, with at most 8 loads on a tie cell, and every output is
open. The spare scan flops are the exception: their clock pin is on ``clk``
before the tree is built, their scan enable on ``scan_en``, and they are
stitched into the core chains in place order with only their data input tied
low and their reset tied inactive, so that the scan checks hold for every flop
and a later change can use them without a new clock connection. The 1,980
cells count in the grade's cells, area and power. The floorplan check checks
the clusters, their ties, their flops on the chains and the reach.

ECO 2 of the speed grade
========================

ECO 2 adds one error bit to the speed grade. It is the configuration
``coypu_demod_rolloff_175_eco2``, built with ``make REVISION=rolloff_175_eco2``.
What this section states holds for ECO 2 alone. The base, the final drop, ECO
1, the compact derivative and the grade keep their own RTL, netlists and
layouts.

Requirement
-----------

``ERROR`` bit 4, ``START_DISABLED``, is set in every cycle in which the
registered pins show ``in_start`` = 1 outside an A-line with ``CTRL.ENABLE``
= 0, whatever ``in_valid`` is, while the core is out of reset. Today such a
start is dropped without a trace, so a bring-up that enables the block late
loses A-lines silently. The bit is sticky and write-1-to-clear like bits 0 to
3, a set in the cycle of a clearing write wins, the core reset clears it and
the register-side reset leaves it. It has no counter.

The framer flags the start in the cycle in which it would accept one, from
the ``CTRL.ENABLE`` of that cycle, and the bit is set at the end of it, as
bits 0 to 3 are. A start in the core cycle of the write that sets ``ENABLE``
therefore sees the old value, is not accepted and sets the bit, the same
boundary that the interface gives for a write that clears ``ENABLE``. ``ID``
becomes 0x434F_4407, with bit 2 showing that the bit exists. The data path,
the other registers, the latency of 302 cycles, the 128 cycles per A-line,
the clocks, ports and pins do not change. The register map and the
sample-stream rules are in the *Coypu-DEMOD Interface*.

Implementation
--------------

The RTL patch is ``eco/eco2/rtl.patch``, applied with ECO 2's model, bench,
case and xcheck patches to a copy of the grade's sources. The framer flags
the event in the cycle of the start, and the register file ORs it into
``ERROR`` bit 4 as it does bits 0 to 3, so the bit sets in the same cycle as
in the model. ECO 2's netlist is synthesized with the grade's constraints and
laid out through every stage with the grade's settings, in the grade's
outline, pin positions, macro places and power grid, and with the grade's 60
spare-cell clusters, none of them in use. Sign-off's frozen check compares
its outline, ports, pins and pin order with the grade's routed layout.

Power grid
==========

.. list-table::
   :header-rows: 1
   :widths: 18 20 22 40

   * - Layer
     - Direction
     - Width and pitch
     - Use
   * - Metal1
     - east-west
     - 0.44 µm, every row
     - Standard-cell rails
   * - Metal5
     - east-west
     - 1.2 µm at 75.6 µm
     - Core straps, about 3% of the Metal5 tracks
   * - Metal5
     - east-west
     - 2.0 µm at 20 µm
     - Over each macro, crossing its Metal4 ``VDD!``, ``VDDARRAY!`` and
       ``VSS!`` pins
   * - TopMetal1
     - north-south
     - 2.2 µm at 75.6 µm
     - Straps that are the block's ``VDD`` and ``VSS`` pins
   * - TopMetal2
     -
     -
     - Left to the chip

The static drop is at most 2% per rail at the workload's power. It is analysed
with the supply fed at points that model the chip's TopMetal2 crossings rather
than at every strap, and it is the block's own share of the chip's drop.
