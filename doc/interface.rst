====================
Skagit-LPH interface
====================

An ``lph`` instance talks to the head-interface spine through two streams on ``clk``, a pixel stream
in and a code stream out, and to the engine's controller through a register port on ``cfg_clk``. The
chain ports pass the line strobe, the slot timebase, the instance index and the bar overflow on to the
east neighbour. Every port on ``clk`` or ``cfg_clk`` is sampled or driven at the rising edge of its
clock, and every output comes straight from a register, so no output depends on an input in the same
cycle. The figures here are for ``LANES`` = 16. With 8 lanes the data buses are 64 bits wide and a
line has 64 blocks of 16 words.

Ports
=====

.. list-table:: Ports of ``lph``
   :header-rows: 1
   :widths: 20 7 7 11 12 43

   * - Port
     - Dir
     - Width
     - Clock
     - In reset
     - Function
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 114 MHz
   * - ``rst_n``
     - in
     - 1
     -
     -
     - Core reset, active low, asynchronous assertion
   * - ``cfg_clk``
     - in
     - 1
     -
     -
     - Register clock, 25 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     -
     -
     - Register side reset, active low, asynchronous assertion
   * - ``pix_valid``
     - in
     - 1
     - ``clk``
     -
     - A pixel beat is offered
   * - ``pix_ready``
     - out
     - 1
     - ``clk``
     - 0
     - The block accepts a beat at this edge
   * - ``pix_sol``
     - in
     - 1
     - ``clk``
     -
     - The beat starts a line
   * - ``pix_data``
     - in
     - 128
     - ``clk``
     -
     - Density of lane *l* in bits 8\ *l* + 7 to 8\ *l*
   * - ``code_valid``
     - out
     - 1
     - ``clk``
     - 0
     - A code word is offered
   * - ``code_ready``
     - in
     - 1
     - ``clk``
     -
     - The spine takes the word at this edge
   * - ``code_sol``
     - out
     - 1
     - ``clk``
     -
     - First word of a line
   * - ``code_data``
     - out
     - 128
     - ``clk``
     -
     - Code of lane *l* in bits 8\ *l* + 7 to 8\ *l*
   * - ``code_block``
     - out
     - 7
     - ``clk``
     -
     - Block index *b* of the word
   * - ``code_slot``
     - out
     - 3
     - ``clk``
     -
     - Strobe slot of the block
   * - ``reg_req``
     - in
     - 1
     - ``cfg_clk``
     -
     - Access request
   * - ``reg_we``
     - in
     - 1
     - ``cfg_clk``
     -
     - Write (1) or read (0)
   * - ``reg_addr``
     - in
     - 16
     - ``cfg_clk``
     -
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     -
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - 0
     - Access complete
   * - ``reg_err``
     - out
     - 1
     - ``cfg_clk``
     - 0
     - Access refused, valid with ``reg_ack``
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - 0
     - Read data, valid with ``reg_ack``
   * - ``chain_w_strobe``
     - in
     - 1
     - ``clk``
     -
     - Line strobe from the west neighbour
   * - ``chain_w_slot``
     - in
     - 3
     - ``clk``
     -
     - Slot timebase from the west neighbour
   * - ``chain_w_index``
     - in
     - 3
     - ``clk``
     -
     - Index of this instance
   * - ``chain_w_overflow``
     - in
     - 1
     - ``clk``
     -
     - Bar overflow of the instances to the west
   * - ``chain_e_strobe``
     - out
     - 1
     - ``clk``
     - 0
     - ``chain_w_strobe``, one cycle later
   * - ``chain_e_slot``
     - out
     - 3
     - ``clk``
     - 0
     - ``chain_w_slot``, one cycle later
   * - ``chain_e_index``
     - out
     - 3
     - ``clk``
     - 0
     - ``chain_w_index`` + 1 (modulo 8), one cycle later
   * - ``chain_e_overflow``
     - out
     - 1
     - ``clk``
     - 0
     - ``chain_w_overflow`` OR the overflow flag of this instance's last scheduled line, one cycle
       later
   * - ``scan_en``
     - in
     - 1
     -
     -
     - Scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     -
     -
     - Resets straight from the pins and clock gates open, 0 in ``func``
   * - ``scan_in``
     - in
     - 9
     -
     -
     - Scan chain inputs, chains 0 to 7 on ``clk``, chain 8 on ``cfg_clk``
   * - ``scan_out``
     - out
     - 9
     -
     -
     - Scan chain outputs

The control outputs are ``pix_ready``, ``code_valid``, ``reg_ack``, ``reg_err``, ``reg_rdata`` and the
four ``chain_e_*`` outputs. They take the value in the "In reset" column while their own domain is in
reset and are never unknown after reset. ``code_data``, ``code_sol``, ``code_block`` and ``code_slot``
carry meaning only while ``code_valid`` is high.

``lph_array`` has the same port names. The pixel and code buses and the per-instance handshakes, tags
and register ports are three times as wide, with instance *i* in the bits of index *i* (``u_lph0`` in
the low bits), and ``scan_in`` and ``scan_out`` have 27 bits. ``clk``, ``cfg_clk``, both resets,
``scan_en`` and ``test_mode`` are shared. The chain runs from the array's ``chain_w_*`` ports into
``u_lph0``, through ``u_lph1`` and ``u_lph2``, and out of the array's ``chain_e_*`` ports.


Pixel stream
============

A beat is transferred at a rising ``clk`` edge at which ``pix_valid`` and ``pix_ready`` are both high.
Once the spine raises ``pix_valid`` it holds ``pix_valid``, ``pix_sol`` and ``pix_data`` stable until
the transfer. Beat *k* of a line carries the densities of elements ``LANES``\ ·\ *k* to
``LANES``\ ·\ *k* + ``LANES`` − 1, lane *l* in bits 8\ *l* + 7 to 8\ *l*.

``pix_ready`` is high unless one of these holds.

.. list-table:: Reasons for ``pix_ready`` low
   :header-rows: 1
   :widths: 60 40

   * - Condition
     - Duration
   * - The core is in reset, or has not yet received a parameter set since its reset
     - See Resets
   * - ``ENABLE`` is 0 in the core and no line is open
     - Until ``ENABLE`` is written 1
   * - No line is open and the bank of the next line still holds an unread line
     - Until its last read is issued
   * - A coefficient access is performed
     - One cycle
   * - A fill runs
     - 1,024 cycles
   * - A line closed early is being padded, or its held start-of-line beat has not yet entered
     - 1,025 − *c* cycles after a start of line that closes a line of *c* beats (up to 1,024), the
       padding and the cycle in which the held beat enters, plus the wait for the bank

Because ``pix_ready`` cannot see the offered beat, it is held low between lines for a busy bank
whether the waiting beat has ``pix_sol`` set or not.

A line counts as open from the acceptance of its start-of-line beat (an early one included, while it
waits in the holding register) until its 1,024th beat has been accepted or generated. Accepted beats
have these outcomes.

.. list-table:: Line framing
   :header-rows: 1
   :widths: 35 65

   * - Accepted beat
     - Outcome
   * - ``pix_sol`` = 1, no line open
     - Opens a line as beat 0 and latches the parameter set for it
   * - ``pix_sol`` = 0, line open
     - Next beat of the line, the 1,024th closes it
   * - ``pix_sol`` = 1 after *c* beats of the open line (*c* = 1 to 1,023)
     - The open line is padded with 1,024 − *c* beats of density 0 and closes, ``SHORT_LINE`` is
       flagged, and the beat becomes beat 0 of the next line with the parameter set latched now
   * - ``pix_sol`` = 0, no line open
     - Dropped, ``NO_SOL`` is flagged

For example, a start of line followed at once by another gives a line of one beat and 1,023 padding
beats. A start of line offered as the 1,024th beat of a line makes that line 1,023 beats long with one
padding beat. Padding beats give code 0 in every lane and are sent like other beats. A start of line
cannot arrive during padding, because ``pix_ready`` is low then.

``CTRL.ENABLE`` = 0 does not cut an open line. The line, and a line whose start-of-line beat is
already held, runs to its end, and ``pix_ready`` then stays low. While no line is open, a write of
``ENABLE`` takes effect as soon as the core has received it.


Code stream
===========

A word is transferred at a rising ``clk`` edge at which ``code_valid`` and ``code_ready`` are both
high. Once ``code_valid`` is high, the word and its tags stay unchanged until the transfer. The spine
may hold ``code_ready`` low for any time, and no word is lost.

Every accepted line is sent as exactly 1,024 words, in the order of the lines. The words follow the
readout order of the specification (section Readout and output FIFO): slots 0 to ``SLOTS`` of the
line, within a slot its blocks in ascending index, and within a block its eight words in beat order.
Word *w* (0 to 7) of block *b* carries the codes of beat 8\ *b* + *w*, with lane *l* in bits
8\ *l* + 7 to 8\ *l*. ``code_block`` is *b*, ``code_slot`` is the block's slot, and ``code_sol`` is 1
on the first word of the line only. Which slot a block gets is decided by the first-fit rule in the
specification (section Strobe scheduler), with the ``SLOTS`` and ``PEAK_LIMIT`` latched for the line.

With ``code_ready`` high the stream delivers one word every cycle within a line, and runs on into the
next line without a gap when that line's input is already complete. While ``code_ready`` has been
high, the first word of a line is offered at most 16 cycles after its last beat is accepted (14 in
this design).


Register port
=============

The port is a four-phase handshake on ``cfg_clk``.

#. The controller raises ``reg_req`` with ``reg_we``, ``reg_addr`` and, for a write, ``reg_wdata``, and
   holds all of them stable.
#. The block raises ``reg_ack``. ``reg_err`` and ``reg_rdata`` are valid for as long as ``reg_ack``
   is high.
#. The controller drops ``reg_req``.
#. The block drops ``reg_ack``. The controller may raise ``reg_req`` for the next access once it has
   seen ``reg_ack`` low.

Counting from edge 0, the first ``cfg_clk`` edge that samples ``reg_req`` high, the block answers as
follows.

.. list-table:: Register port timing
   :header-rows: 1
   :widths: 55 45

   * - Access
     - ``reg_ack`` high after
   * - Registers 0x0000 to 0x0009 (a ``COEF_FILL`` write excepted), unmapped addresses, and
       coefficient accesses refused because the core is in reset
     - Edge 1, except in one case just after ``cfg_rst_n`` rises (see Accesses during and after a
       reset)
   * - ``COEF`` read or write, ``COEF_FILL`` write, with no fill running
     - About edge 10, at the latest edge 32
   * - The same while a fill runs
     - As above, counted from the end of the fill
   * - Dropping ``reg_ack``
     - The edge that samples ``reg_req`` low

A ``COEF_FILL`` write is acknowledged when the fill starts, not when it ends. ``reg_rdata`` is 0 for
writes and for refused accesses.

.. list-table:: Responses other than a plain read or write
   :header-rows: 1
   :widths: 50 14 36

   * - Access
     - ``reg_err``
     - Effect
   * - Unmapped address (0x000A to 0x3FFF, 0x8000 to 0xFFFF, 0x6000 to 0x7FFF with 8 lanes, and
       0x0009 in design version 1)
     - 1
     - None, ``reg_rdata`` 0
   * - ``COEF`` or ``COEF_FILL`` while the register side sees the core in reset, or when the core
       enters reset before the access is answered
     - 1
     - None, ``reg_rdata`` 0 (see Resets for a write already performed)
   * - Write to ``ID``, ``INFO``, ``LINE_COUNT`` or ``OVERFLOW_LINES``
     - 0
     - None
   * - Read of ``COEF_FILL``
     - 0
     - None, ``reg_rdata`` 0


Registers
=========

Addresses, bit positions and reset values are in the register map of the specification. Design
version 2 (release 1.1) adds ``OVERFLOW_LINES`` at 0x0009, whose ``COUNT`` field resets to 0, and
reads ``VERSION`` = 0x02. In design version 1 (release 1.0) address 0x0009 is unmapped and answers
with ``reg_err``. Everything else is the same in both versions. Parameter registers read back the
value last written, which the core receives shortly after the write (see ``INFO`` and Conflicts).

.. list-table:: Register behaviour
   :header-rows: 1
   :widths: 18 82

   * - Register
     - Behaviour
   * - ``ID``
     - ``PART`` = 0x4C50, ``LANES`` = 16 or 8, ``VERSION`` = 0x02 (0x01 in design version 1)
   * - ``CTRL``
     - ``ENABLE`` lets the block accept lines (see Pixel stream). ``SLOTS`` is the slot count minus
       one, used from the next line that starts after the core has received it
   * - ``PEAK_LIMIT``
     - Lit elements allowed in one slot, used from the next line that starts after the core has
       received it
   * - ``USAGE``
     - Usage term of the age factor (u8.8), same timing as ``PEAK_LIMIT``
   * - ``EXPOSURE``
     - Exposure scale (u1.11), same timing as ``PEAK_LIMIT``
   * - ``STATUS``
     - Sticky flags, a written 1 clears a flag. ``OVERFLOW`` is set for a line with a block that fit
       no slot, ``SHORT_LINE`` for a line closed early, ``NO_SOL`` for a beat dropped with no line
       open. ``CORE_RESET`` is set in every cycle in which the register side sees the core in reset,
       so it cannot be cleared until the core is out of reset. A flag is set at the latest 16
       ``cfg_clk`` cycles after its event
   * - ``INFO``
     - ``INDEX`` is ``chain_w_index``. ``CORE_IN_RESET`` is 1 while the register side sees the core
       in reset. ``UPDATE_BUSY`` is 1 while a parameter set waits to be sent or is in transfer. With
       neither side in reset, ``UPDATE_BUSY`` reads 0 at the latest 16 ``cfg_clk`` cycles after the
       last parameter write has been acknowledged. ``FILL_BUSY`` is 1 from the acknowledge of
       ``COEF_FILL`` until its last word is written. ``INDEX`` and ``FILL_BUSY`` are valid in every
       read that shows ``CORE_IN_RESET`` and ``UPDATE_BUSY`` 0 after the last reset's release, until
       ``rst_n`` falls again
   * - ``LINE_COUNT``
     - Lines scheduled since the core's reset, wrapping at 2\ :sup:`32`. It follows the core at the
       latest 16 ``cfg_clk`` cycles after each line has been scheduled
   * - ``OVERFLOW_LINES``
     - Lines that set ``STATUS.OVERFLOW`` since the core's reset, wrapping at 2\ :sup:`16`, in bits
       15:0. Bits 31:16 read 0. Both counts come over from the core in one transfer, so it follows
       the core within the same 16 ``cfg_clk`` cycles as ``LINE_COUNT``, and the two read after the
       stream has stopped count the same lines. Design version 2 only
   * - ``COEF_FILL``
     - A write starts a fill, which writes ``WORD`` to all 1,024 addresses of every coefficient SRAM,
       so every element gets the same ``lum`` and ``aging``
   * - ``COEF``
     - Element *e* = address − 0x4000 (beat *e* / ``LANES``, lane *e* mod ``LANES``). ``LUM`` in
       bits 15:0, ``AGING`` in bits 23:16, bits 31:24 read 0. The coefficients have no reset and are
       unknown until written


Conflicts
=========

The table gives the outcome wherever two requests can meet on one register, address or resource.
Where the outcome depends on where a crossing lands in time, both results are allowed and the case
says so.

.. list-table:: Conflicts and their outcomes
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Coefficient access against the pixel stream
     - The access takes one ``clk`` cycle in which ``pix_ready`` is low. No beat is lost or
       reordered. Beats accepted before that cycle were computed with the old word, beats after it
       with the new one. Where the cycle falls within a line is free. A held start-of-line beat
       counts as accepted when it enters.
   * - ``COEF`` write to an element of the open line
     - The line uses the new word if the element's beat is accepted after the access cycle, else the
       old word (free). Only that element of that line can differ. Lines that start after the write
       is acknowledged use the new word. A held start-of-line beat counts as accepted when it enters.
   * - ``COEF_FILL`` during streaming
     - ``pix_ready`` is low for the 1,024 cycles of the fill. The open line stays open, and its
       beats accepted after the fill use the fill word. Beats already accepted, and the readout, are
       not affected. A fill during padding may run beside it, and the held beat enters after the fill.
       A held start-of-line beat counts as accepted when it enters.
   * - ``COEF`` or ``COEF_FILL`` while a fill runs
     - Waits for the fill to end, then is performed and acknowledged. A ``COEF`` write acknowledged
       after a ``COEF_FILL`` therefore always overrides the fill word.
   * - ``STATUS`` clear in the same cycle as a set of that flag
     - The set wins and the flag reads 1. An event that happens after the clear has been acknowledged
       always leaves its flag set. For an event shortly before the clear, either result is allowed.
   * - Parameter write during a line
     - The open line keeps the set latched at its start. A line whose start-of-line beat is accepted
       after ``UPDATE_BUSY`` has read 0 uses the new values. A line that starts while
       ``UPDATE_BUSY`` is 1 uses the old or the new values (free).
   * - Several parameter writes in a row
     - Writes during a transfer are merged and the newest values are sent. A line may start between
       two transfers, so a controller that needs several new values in one line waits for
       ``UPDATE_BUSY`` = 0 before offering its start-of-line beat.
   * - ``SLOTS`` or ``PEAK_LIMIT`` changed during a line's readout
     - No effect on that line, which uses the values latched at its start.
   * - ``ENABLE`` cleared during a line
     - The open line, and a held early start of line, run to their ends. Then ``pix_ready`` stays low.
   * - ``code_ready`` held low
     - The FIFO fills and reads stop. Once both banks hold unread lines, ``pix_ready`` stays low
       before the next line. Nothing is lost.


Resets
======

Each reset must be held low for the minimum length given in the specification (section Resets),
with both clocks running, and the two may be released in either order. ``cfg_clk`` may stop while both
resets are high. Streaming goes on, and status events and counts are reported once ``cfg_clk`` runs
again. No port accepts a transfer while the logic behind it is in reset.

Core reset alone
----------------

.. list-table:: ``rst_n`` alone
   :header-rows: 1
   :widths: 22 78

   * - Port
     - What is seen
   * - Pixel stream
     - ``pix_ready`` drops at the assertion. After the release it rises once the core has received the
       parameter set that the register side sends again, at the latest 16 ``cfg_clk`` cycles after
       ``rst_n`` rises (with ``ENABLE`` = 1). The spine restarts with a start-of-line beat. Any other
       first beat is dropped and flags ``NO_SOL``.
   * - Code stream
     - ``code_valid`` drops at the assertion and lines in flight are lost, so a line may end short.
       The next word with ``code_sol`` = 1 starts a complete line.
   * - Register port
     - Keeps working. ``CORE_IN_RESET`` reads 1 and ``CORE_RESET`` is set. ``UPDATE_BUSY`` stays 1 until
       the core has taken the set sent after its release. Registers keep their values, and the core
       ends up with them. ``LINE_COUNT`` and ``OVERFLOW_LINES`` read 0 once the core has its new set.
   * - Chain
     - ``chain_e_*`` are 0 during the reset and follow their inputs again two ``clk`` cycles after the
       release.
   * - Coefficients
     - Kept, except that a running fill stops (see Reset in mid-transfer).

Register side reset alone
-------------------------

.. list-table:: ``cfg_rst_n`` alone
   :header-rows: 1
   :widths: 22 78

   * - Port
     - What is seen
   * - Register port
     - ``reg_ack`` is low during the reset and for at least two cycles after it. An open access gets
       no acknowledge. A ``reg_req`` still high after the release is taken as a new access. All
       registers return to their reset values and ``STATUS`` reads 0. ``LINE_COUNT`` and
       ``OVERFLOW_LINES`` read 0 until the core's counts arrive, at the latest 24 cycles after the
       release.
   * - Pixel and code streams
     - Streaming goes on with the core's current parameter set. After the release the register side
       sends its reset values, so ``ENABLE`` becomes 0: the open line completes, and then
       ``pix_ready`` stays low until the registers are written again.
   * - Coefficients
     - An access that the core has already started completes, and one that was still waiting (during a
       fill) is withdrawn. No access is started that was not requested.
   * - Status events
     - Events that the core had not yet sent are reported after the release. An event in transfer at
       the assertion may be lost. No flag is set without an event.
   * - Chain
     - Not affected.

Both resets
-----------

Every register and all core state take their reset values, and the coefficients are kept, except that
a running fill stops (see Reset in mid-transfer). After the release the core receives the register
side's reset values, so ``pix_ready`` stays low until ``ENABLE`` is written 1. ``CORE_RESET`` reads 1
if ``rst_n`` rises four or more ``cfg_clk`` periods after ``cfg_rst_n``, and 0 if it rises no later than
``cfg_rst_n``. In between, either value is allowed.

Reset in mid-transfer
---------------------

.. list-table:: Reset during a transfer between the clocks
   :header-rows: 1
   :widths: 16 42 42

   * - Transfer
     - ``rst_n`` asserted
     - ``cfg_rst_n`` asserted
   * - Parameter set
     - Abandoned. The register values are sent again after the release.
     - The core keeps its set or takes the one in transfer (free), never a mixture. After the release
       it receives the reset values.
   * - ``COEF`` write
     - Answered with ``reg_err`` and the element holds its old or its new word, or answered as usual
       if the write had already completed (free). No other element changes.
     - No acknowledge. The element holds its old or its new word (free). No other element changes.
   * - ``COEF`` read
     - Answered with ``reg_err`` and ``reg_rdata`` 0, or as usual if the read had already completed
       (free). No element changes.
     - No acknowledge. No element changes.
   * - ``COEF_FILL``
     - Answered with ``reg_err`` if not yet acknowledged. The fill stops, and a leading run of
       addresses, in ascending order, holds the fill word while the rest keep their old words.
       ``FILL_BUSY`` clears.
     - A fill that has started runs to its end. A fill still waiting is withdrawn.
   * - Status event
     - Reported or lost (free). No other flag is set, and ``CORE_RESET`` is set.
     - ``STATUS`` reads 0. The event is reported after the release or lost (free).
   * - Line counts
     - ``LINE_COUNT`` and ``OVERFLOW_LINES`` read 0 once the core has its new set.
     - ``LINE_COUNT`` and ``OVERFLOW_LINES`` read 0, then the core's counts.

Accesses during and after a reset
---------------------------------

While the register side sees the core in reset, local registers are read and written as usual.
Parameter writes are kept and sent once the core is back. ``COEF`` and ``COEF_FILL`` are answered at
edge 1 with ``reg_err`` and have no effect.

After ``rst_n`` rises, the register side sees the release at most four ``cfg_clk`` periods later. An
access first sampled within those four periods may be answered with ``reg_err`` and no effect, or
performed as usual. Every later access is performed as usual.

After ``cfg_rst_n`` rises, the register side's release synchroniser holds it in reset for two more
cycles. A ``reg_req`` raised in the first cycle after the release is sampled once that ends and is
answered with the timing of Register port, coefficient accesses included. A core reset that is asserted
when ``cfg_rst_n`` rises is seen by the register side within four ``cfg_clk`` periods of the release.
Until then ``INFO`` may read ``CORE_IN_RESET`` 0, and a coefficient access is refused with ``reg_err``
at edge 2.
