=====================
Coypu-DEMOD Interface
=====================

Coypu-DEMOD takes A-lines of complex samples on a stream from the west edge and
returns complex depth samples on a stream at the east edge. You configure it,
load its window and phase tables and read its status through a
request/acknowledge register port on a clock of its own. Everything below
holds for both revisions unless the final drop is named.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 14 7 8 11 60

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 160 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - Register-port clock, 40 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register-side reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - The beat carries samples
   * - ``in_start``
     - in
     - 1
     - ``clk``
     - First beat of an A-line
   * - ``in_i``
     - in
     - 48
     - ``clk``
     - I samples, lane k in bits [12k+11:12k], signed
   * - ``in_q``
     - in
     - 48
     - ``clk``
     - Q samples, same layout
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - The beat carries depth samples
   * - ``out_start``
     - out
     - 1
     - ``clk``
     - First beat of an A-line
   * - ``out_i``
     - out
     - 64
     - ``clk``
     - I depth samples, lane l in bits [16l+15:16l], signed
   * - ``out_q``
     - out
     - 64
     - ``clk``
     - Q depth samples, same layout
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - Request
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - Byte address, registers at multiples of 4
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - Acknowledge, high for one cycle
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data, valid with ``reg_ack``
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     -
     - Bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs

Every output comes straight from a flip-flop. ``scan_in`` is unused and
``scan_out`` is tied to 0 in the RTL, because the chains are stitched in
layout. In functional use you hold ``scan_en`` and ``test_mode`` at 0.

The port budgets are given relative to the clock at the block's registers.
Every input is assumed to be driven by ``sg13g2_buf_4``, and every output
drives 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 32 18 25 25

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``in_*``
     - ``clk``
     - 2.5 ns
     -
   * - ``out_*``
     - ``clk``
     -
     - 3.1 ns
   * - ``reg_*``
     - ``reg_clk``
     - 11 ns
     - 11 ns
   * - ``scan_in``, ``scan_out``
     - shift, 20 ns
     - 8 ns
     - 8 ns

Sample stream
=============

The block samples the stream pins at the rising edge of ``clk``. A beat carries
four complex samples, and in beat *n* of an A-line lane *k* holds sample 4n+k.
An A-line is 128 consecutive cycles that begin with an accepted start. If the
start is on the pins in cycle *c*, beat *n* is the pins in cycle *c* + *n*,
whatever the pins show in those cycles. The cycle after beat 127 can carry the
next start, so A-lines can follow each other back to back at 128 cycles per
A-line, and any gap between them is allowed. ``in_start`` carries the framing
and ``in_valid`` the validity of the data, so a start is honoured with
``in_valid`` = 0 too.

.. list-table::
   :header-rows: 1
   :widths: 36 34 15 15

   * - Pins in a cycle
     - Effect
     - ERROR bit
     - Counter
   * - Outside an A-line, ``CTRL.ENABLE`` = 1, ``in_start`` = 1
     - Start accepted, this is beat 0 (a hole if ``in_valid`` = 0). The tag
       is taken from the registers in this cycle.
     -
     - ``ALINE_COUNT``
   * - Inside an A-line, ``in_valid`` = 1
     - Samples used
     -
     -
   * - Inside an A-line (beats 0 to 127), ``in_valid`` = 0
     - Hole. The samples are taken as 0 and do not update the calibration
       loop.
     - ``HOLE``
     - ``HOLE_COUNT``
   * - Inside an A-line (beats 1 to 127), ``in_start`` = 1
     - Misplaced start. The start is ignored, and the beat is used as data or
       as a hole by ``in_valid``.
     - ``START_IN_ALINE``
     - ``START_COUNT``
   * - Outside an A-line, ``CTRL.ENABLE`` = 1, ``in_valid`` = 1,
       ``in_start`` = 0
     - Stray beat, ignored
     - ``STRAY_BEAT``
     -
   * - Outside an A-line, ``CTRL.ENABLE`` = 0, ``in_start`` = 1
     - Ignored. After ECO 2 of the speed grade alone, the start is flagged,
       whatever ``in_valid`` is.
     - ``START_DISABLED`` (ECO 2 alone)
     -
   * - Outside an A-line, ``CTRL.ENABLE`` = 0, ``in_start`` = 0
     - Ignored without a flag
     -
     -

A beat can set two rows at once, for example a misplaced start with
``in_valid`` = 0, which counts as a hole and as a misplaced start. Clearing
``CTRL.ENABLE`` never cuts an accepted A-line short. It stops new starts from
being accepted, and holes and misplaced starts inside the last accepted A-line
are still flagged. While the core is in reset every input is ignored, and the
block samples the stream pins again from the third ``clk`` edge after ``rst_n``
rises. After a core reset ``CTRL.ENABLE`` is 0.

The ``START_DISABLED`` row holds for ECO 2 of the speed grade alone, so that
a bring-up that enables the block late sees the A-lines that it lost. A start
in the core cycle of the write that sets ``CTRL.ENABLE`` still sees the old
value, as for a write that clears it, so it is not accepted and sets
``START_DISABLED``. Every other configuration ignores a start while disabled
without a flag.

Depth stream
============

For every accepted A-line ``out_valid`` is high for exactly 128 consecutive
cycles, and ``out_start`` marks the first of them, whatever holes the input
had. If the accepted start was on the input pins in cycle *c*, ``out_start`` is
on the output pins in cycle *c* + 302 and output beat *j* in cycle
*c* + 302 + *j*. The latency is the same for every A-line, gap and revision, so
the output repeats the spacing of the accepted starts.

Output beat *j*, lane *l* carries depth *d* = 4j + l, which is transform bin
``(d + F) mod 512`` for the A-line's fold offset *F*. ``out_i`` and ``out_q``
are 0 in every cycle in which ``out_valid`` is 0. A core reset drops
``out_valid`` at once, and an A-line that was in flight is lost.

Register port
=============

A transfer is a four-phase handshake on ``reg_clk``. As the host you follow
these rules:

1. Raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``, and
   hold all four stable until the cycle in which ``reg_ack`` is high.
2. Drop ``reg_req`` after ``reg_ack`` and keep it low for at least one cycle
   before the next request.

The block answers every request that it takes with ``reg_ack`` high for
exactly one cycle, unless a register-side reset cuts the transfer off. ``reg_rdata`` carries the read data in that cycle and is 0
for a write. In every other cycle ``reg_rdata`` is 0. A request is taken only
when ``reg_req`` has been seen low since the previous ``reg_ack`` and the port
has finished the previous transfer, so a request that stays high after its
``reg_ack`` is not taken twice. The port takes no request while the register
side is in reset, and a request that is still held when that reset ends is
taken afterwards.

``reg_ack`` is high at most 10 ``reg_clk`` cycles after the first cycle in
which ``reg_req`` is high. For a request raised or held during a register-side
reset, the bound counts from the first ``reg_clk`` cycle after ``reg_rst_n``
rises. The bound includes the wait for the previous transfer to clear the port
and a granted table read. A core reset of minimum length during the transfer
raises the bound to 13 cycles, and a longer core reset holds the access until
it ends. No access waits for a memory cycle except a granted table read, so
``CTRL`` and ``STATUS`` can always be reached, also with A-lines back to back.

The outcome of a reset during a transfer is given for every phase of the
transfer in the *Coypu-DEMOD Specification*, section "Resets during a register
transfer". A transfer that a register-side reset cuts off gets no ``reg_ack``.
It may or may not have taken effect, so read ``TABLE_ADDR`` before you repeat a
write to ``TABLE_DATA_HI``.

Register map
============

Registers are 32 bits wide at byte addresses. Unlisted addresses read 0 and
ignore writes, and so do unlisted bits. The core reset sets every register to
the value in the table, and the register-side reset changes none.

.. list-table::
   :header-rows: 1
   :widths: 8 16 12 9 20 13 22

   * - Addr
     - Register
     - Access
     - Bits
     - Field
     - Reset
     - Notes
   * - 0x00
     - ``ID``
     - RO
     - [31:0]
     - ID
     - 0x434F_4400
     - 0x434F_4401 in the final drop of release 1.0, 0x434F_4403 after
       ECO 1 and in the speed grade, and 0x434F_4407 after ECO 2 of the
       speed grade alone. Bit 0 shows the roll-off, bit 1 that the curve
       resets to unity gain, bit 2 that ``ERROR`` has ``START_DISABLED``.
   * - 0x04
     - ``CTRL``
     - RW
     - [0]
     - ENABLE
     - 0
     - Accept starts
   * -
     -
     -
     - [1]
     - CAL_ENABLE
     - 0
     - Run the calibration loop
   * -
     -
     -
     - [2]
     - WIN_PAGE
     - 0
     - Window page of new A-lines
   * -
     -
     -
     - [3]
     - PHASE_PAGE
     - 0
     - Phase page of new A-lines
   * -
     -
     -
     - [4]
     - ROLLOFF_ENABLE
     - 0
     - Final drop only, reads 0 and ignores writes in the base
   * - 0x08
     - ``FOLD``
     - RW
     - [8:0]
     - OFFSET
     - 0
     - Fold offset of new A-lines
   * - 0x0C
     - ``STATUS``
     - RO
     - [0]
     - TABLE_BUSY
     - 0
     - The posted write buffer holds a word
   * -
     -
     -
     - [1]
     - IDLE
     - 1
     - No accepted A-line is in the pipeline
   * -
     -
     -
     - [2]
     - WIN_PAGE0_IN_USE
     - 0
     - See below
   * -
     -
     -
     - [3]
     - WIN_PAGE1_IN_USE
     - 0
     -
   * -
     -
     -
     - [4]
     - PHASE_PAGE0_IN_USE
     - 0
     -
   * -
     -
     -
     - [5]
     - PHASE_PAGE1_IN_USE
     - 0
     -
   * -
     -
     -
     - [6]
     - ROLLOFF_IN_USE
     - 0
     - Final drop only, reads 0 in the base
   * - 0x10
     - ``ERROR``
     - RW1C
     - [0]
     - START_IN_ALINE
     - 0
     - Sticky, writing 1 clears
   * -
     -
     -
     - [1]
     - HOLE
     - 0
     -
   * -
     -
     -
     - [2]
     - TABLE_DROP
     - 0
     -
   * -
     -
     -
     - [3]
     - STRAY_BEAT
     - 0
     -
   * -
     -
     -
     - [4]
     - START_DISABLED
     - 0
     - ECO 2 of the speed grade alone: a start while ``CTRL.ENABLE`` = 0,
       see "Sample stream". Reads 0 and ignores writes elsewhere.
   * - 0x14
     - ``COUNTS``
     - RO, write clears
     - [15:0]
     - HOLE_COUNT
     - 0
     - Saturates at 0xFFFF. Any write clears both counters.
   * -
     -
     -
     - [31:16]
     - START_COUNT
     - 0
     - Saturates at 0xFFFF
   * - 0x18
     - ``ALINE_COUNT``
     - RO
     - [31:0]
     - ALINE_COUNT
     - 0
     - Accepted A-lines, wraps
   * - 0x20
     - ``CAL_G``
     - RW
     - [9:0]
     - G
     - 0
     - Reads ``acc_g[21:12]`` sign-extended to 32 bits. A write loads
       ``acc_g = wdata[9:0] << 12``.
   * - 0x24
     - ``CAL_P``
     - RW
     - [9:0]
     - P
     - 0
     - The same for ``acc_p``
   * - 0x28
     - ``TABLE_ADDR``
     - RW
     - [7:0]
     - WORD
     - 0
     - Word of the next table access, wraps
   * -
     -
     -
     - [9:8]
     - TABLE
     - 0
     - Memory, see below
   * -
     -
     - RO
     - [31]
     - READ_BUSY
     - 0
     - The last table read was refused
   * - 0x2C
     - ``TABLE_DATA_LO``
     - RW
     - [31:0]
     - DATA_LO
     - 0
     - A write holds bits [31:0] of the next table word. A read is a table
       read.
   * - 0x30
     - ``TABLE_DATA_HI``
     - RW
     - [31:0]
     - DATA_HI
     - 0
     - A write posts the word. A read returns bits [63:32] of the word of the
       last served table read. Either access increments WORD.
   * - 0x40 + 4s
     - ``ROLLOFF_CURVE[s]``, s = 0 to 15
     - RW
     - [15:0]
     - BASE
     - 16384
     - Final drop only, unsigned, 16384 is 1.0. The whole register reads 0
       and ignores writes in the base. BASE reset to 0 in the final drop
       of release 1.0.
   * -
     -
     -
     - [31:16]
     - SLOPE
     - 0
     - Signed

After a core reset each ``ROLLOFF_CURVE`` register of the final drop reads
0x0000_4000, so an A-line whose roll-off is enabled before the curve is loaded
leaves the block unchanged. In the final drop of release 1.0 the registers
reset to 0, and such an A-line leaves as zeros with no error bit set; ECO 1
changed that, and the ``ID`` register tells the two apart.

After a core reset ``STATUS`` reads 0x0000_0002. The settings in ``CTRL`` and
``FOLD`` apply to A-lines whose start is accepted after the write, while
``CAL_ENABLE``, ``CAL_G`` and ``CAL_P`` act from the cycle after the access.
The calibration loop and its formats are described in the *Coypu-DEMOD
Specification*, section "Calibration loop".

The ``STATUS`` bits that follow A-lines are defined as below. Each bit is a
register and changes on the clock edge after the edge of its event: the edge
that samples the accepted start at the pins, the edge of the unit's last memory
read, the edge that puts the A-line's last beat on the roll-off unit's output,
or the edge that puts it on the output pins.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bit
     - High while
   * - IDLE
     - No A-line is between its accepted start and its last output beat on
       the pins
   * - WIN_PAGEp_IN_USE
     - An A-line with window page *p* is accepted and the window unit has not
       yet read its last beat
   * - PHASE_PAGEp_IN_USE
     - An A-line with phase page *p* is accepted and the phase unit has not yet
       read its last beat
   * - ROLLOFF_IN_USE
     - ``CTRL.ROLLOFF_ENABLE`` is 1, or an A-line with the roll-off enabled
       has not yet left the roll-off unit

Table access
============

``TABLE`` selects the memory, and ``WORD`` the word within it. Words 0 to 127
form page 0 and words 128 to 255 page 1. The word formats are given in the
*Coypu-DEMOD Specification*, sections "Window" and "Phase correction".

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - TABLE
     - Memory
   * - 0
     - Window memory
   * - 1
     - Phase memory 0 (lanes 0 and 1)
   * - 2
     - Phase memory 1 (lanes 2 and 3)
   * - 3
     - None. Writes are ignored without an error, also when the buffer is
       full, and reads are refused.

Posted writes
-------------

To write a table word, you write ``TABLE_ADDR`` once, then for every word
``TABLE_DATA_LO`` with bits [31:0] and ``TABLE_DATA_HI`` with bits [63:32]. The
write to ``TABLE_DATA_HI`` is acknowledged at once. If the one-word buffer is
empty, the word enters it with its memory and word address, ``TABLE_BUSY``
rises, and the word is committed in the first cycle in which the unit does not
read that memory. If the buffer is full, the write is dropped and
``ERROR.TABLE_DROP`` is set. With ``TABLE`` = 3 the write is ignored without an
error, also when the buffer is full. ``WORD`` increments in every case, so
consecutive words need no new ``TABLE_ADDR``.

The window and phase memories are read in every beat of an A-line, so with
A-lines back to back a posted word waits. You load a page while the stream has
gaps, or with ``CTRL.ENABLE`` cleared, and you read ``TABLE_BUSY`` as 0 before
each write to ``TABLE_DATA_HI`` when the stream is running. A register-side
reset keeps a pending word, and a core reset loses it. A write to
``TABLE_DATA_HI`` that a core reset holds back is performed after the reset,
with ``TABLE_ADDR`` and ``TABLE_DATA_LO`` at their reset values, so it writes
window word 0 with a low half of 0. After a core reset during a table load,
you load that table again from its start, and window word 0 with it.

Table reads
-----------

A read of ``TABLE_DATA_LO`` is served only while ``CTRL.ENABLE`` = 0,
``STATUS.IDLE`` = 1 and ``TABLE`` is not 3. It waits until the posted buffer is
empty, reads the memory, returns bits [31:0], keeps bits [63:32] for the next
read of ``TABLE_DATA_HI`` and clears ``READ_BUSY``. Otherwise it returns
0xBAD0_BAD0 at once and sets ``READ_BUSY``, the memory is not read and ``WORD``
is unchanged. A read of ``TABLE_DATA_HI`` then returns the kept half and
increments ``WORD``.

Contention
==========

The port carries one transfer at a time, so two register accesses never meet.
The table lists every place where requests meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - A posted word and the A-line reads of its memory
     - The A-line reads go first. The word is committed in the first cycle in
       which the unit does not read that memory, and the beats read before that
       cycle see the old word.
   * - A write to ``TABLE_DATA_HI`` with ``TABLE`` 0 to 2 and a full buffer
     - The write is dropped, ``TABLE_DROP`` is set and ``WORD`` increments. A
       buffer that commits its word in the cycle of the write still counts as
       full.
   * - A write to ``TABLE_ADDR`` or ``TABLE_DATA_LO`` and a pending word
     - The pending word keeps its own memory, address and data. The order is
       free.
   * - A table read and a pending word
     - The read waits until the word is committed, so a read of the same word
       returns the written value.
   * - A table read and ``CTRL.ENABLE`` = 1, an A-line in the pipeline or
       ``TABLE`` = 3
     - The read is refused with 0xBAD0_BAD0 and ``READ_BUSY``. The memory is
       not read.
   * - A posted word and a page that an A-line still reads
     - The word lands in the first free cycle, even in that page, so the
       A-line can use old and new words. Load the page that ``CTRL`` does not
       name and wait until its ``*_IN_USE`` bit is 0 before you load it again.
   * - A write of ``CTRL`` pages, ``CTRL.ROLLOFF_ENABLE`` or ``FOLD`` and an
       A-line in flight
     - The A-line keeps the settings of its start. The new value applies from
       the next accepted start. A start accepted in the core cycle of the write
       keeps the old value, so a start before ``reg_req`` rises takes the old
       value, one after ``reg_ack`` the new, and one in between either.
   * - A write that clears ``CTRL.ENABLE`` and an A-line in flight
     - The A-line completes. A start in the core cycle of the write is still
       accepted.
   * - A write that sets ``CTRL.ENABLE`` and a start outside an A-line in
       the core cycle of the write
     - The start is not accepted. After ECO 2 of the speed grade alone, it
       sets ``START_DISABLED``.
   * - A write of ``CAL_G`` or ``CAL_P`` and the loop update of the cycle
       after the access
     - The write wins, that update is lost, and the loop continues from the
       written value. The update of the access cycle is made. A change of
       ``CAL_ENABLE`` applies from the update of the cycle after the access.
   * - A read and an event that changes the register in the access cycle
       (``ALINE_COUNT`` and an accepted start, ``COUNTS`` or ``ERROR`` and a
       hole, ``CAL_G`` and a loop update)
     - The read returns the value that the register holds in the access
       cycle, before that cycle's events. In the speed grade and ECO 2 a read of
       ``CAL_G`` or ``CAL_P`` returns the coefficient of the cycle before
       (*Coypu-DEMOD Specification*, section "Speed grade").
   * - A write of 1 to an ``ERROR`` bit and a new error of that bit in the
       same cycle
     - The new error wins and the bit stays 1.
   * - A write to ``COUNTS`` and a hole or misplaced start in the same cycle
     - The old count is cleared and the event of that cycle is counted, so the
       counter reads 1.
   * - A write of ``ROLLOFF_CURVE`` and an A-line with the roll-off enabled in
       flight
     - Not allowed, because the A-line could use two curves. Write the curve
       only while ``STATUS.ROLLOFF_IN_USE`` = 0, which needs
       ``CTRL.ROLLOFF_ENABLE`` = 0 and no such A-line in flight.
   * - A register access and the stream
     - Neither waits for the other. Only a granted table read uses a memory
       cycle, and it is granted only while the stream is idle.
   * - A reset and a transfer in progress
     - See the *Coypu-DEMOD Specification*, section "Resets during a
       register transfer".
   * - A reset and a pending posted word
     - A register-side reset keeps the word, and a core reset loses it.
