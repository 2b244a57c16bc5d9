========================
Skagit-LPH specification
========================

Skagit-LPH computes the LED on-times for one third of a 2,400 dpi, 520 mm LED print bar of 49,152
elements. Every line, an instance takes 16,384 densities from the head-interface spine, corrects each
element for its luminous efficiency and its ageing, turns the result into an 8-bit on-time code, and
sends the codes back to the spine grouped into strobe slots, so that no slot draws more than a
programmed peak current. The block is hardened once as the macro ``lph`` on IHP SG13G2, and the chip
places three instances side by side along the spine.

The core runs at 114 MHz and handles 16 elements a cycle. A line is 1,024 beats, and the line period is
1,035 cycles (see `Line buffers and line period`_). The specification's limit is 1,056 cycles, and the
engine needs one line per 1,100 cycles at top speed. A 120 MHz grade of the block, release 2.0, is
described in `Speed grade: 120 MHz`_.

.. list-table:: Levels
   :header-rows: 1
   :widths: 20 80

   * - Name
     - Content
   * - ``lph``
     - The hardened block, 16 lanes (parameter ``LANES``, 8 or 16)
   * - ``lph_array``
     - Three ``lph`` abutted west to east (``u_lph0`` to ``u_lph2``) and a strip of port buffers along
       the south edge

Port behaviour, the register port protocol and the outcome of every conflict between requests are
specified in the Skagit-LPH interface document. The integration notes cover what the chip team needs
to place and time the macro.


Elements, beats and blocks
==========================

Beat *k* of the pixel stream (*k* = 0 to 1,023) carries elements 16\ *k* to 16\ *k* + 15, one per
lane. Lane *l* therefore handles elements 16\ *k* + *l* and covers 1,024 elements, and its logic sits
in its own column of the die above its own pins. The coefficient banks and the line buffers are both
addressed by *k*.

A block is 128 consecutive elements. Block *b* is made of beats 8\ *b* to 8\ *b* + 7, so a line has
128 blocks and a block is eight consecutive line-buffer words. For example, element 5,000 is lane 8 of
beat 312 (16 × 312 + 8), lies in block 39, and has its coefficients at register address 0x5388
(0x4000 + 5,000).


Pipeline
========

Every stage is a register stage on ``clk``. The lane pipeline never stalls. Back-pressure from the
output acts on ``pix_ready`` only, through the line-buffer banks, and the output has its own FIFO.
The coefficient banks are read at address *k* at the same edge that captures beat *k*. That read is
issued speculatively whenever ``pix_ready`` is high and its result is dropped if no beat came.

.. list-table:: Pipeline stages
   :header-rows: 1
   :widths: 8 62 30

   * - Edge
     - Stage
     - Placed in
   * - 0
     - Pixel beat captured, coefficient banks read at address *k*
     - South I/O band, coefficient rows
   * - 1
     - Coefficient words captured at the SRAM pins, pixel delayed
     - SRAM channels
   * - 2
     - ``aging × USAGE`` (8 × 16) and ``density × EXPOSURE`` (8 × 12, exact)
     - Lane
   * - 3
     - Age factor rounded and saturated to u1.15
     - Lane
   * - 4
     - ``lum × age`` (16 × 16)
     - Lane
   * - 5
     - Gain rounded and saturated to u1.15
     - Lane
   * - 6
     - ``gain × exposed density`` (16 × 20)
     - Lane
   * - 7
     - Code rounded and saturated to u8, lit bit (code not zero)
     - Lane
   * - 8
     - Code written to the line buffer at address *k*, lit bits of the beat summed
     - Line-buffer row, scheduler
   * - 9
     - Block count complete (last beat of the block)
     - Scheduler
   * - 10
     - Block placed first-fit into a slot
     - Scheduler
   * - 11
     - First block of the line's readout chosen
     - Scheduler
   * - 12
     - Line buffer read at word 8\ *b*
     - Line-buffer row
   * - 13
     - Read word captured at the SRAM pins
     - Line-buffer channel
   * - 14
     - Word in the output FIFO, ``code_valid`` high
     - South I/O band

From the edge that accepts a line's last pixel beat to the edge that presents its first code word is
14 cycles, against the specification's limit of 16. The two spare cycles are kept for one repeater
stage on the longest bus, should the layout need it. A change to the depth of any stage above must be
followed by a new latency measurement. The testbench's sustained workload reports the largest figure
as ``latency_cycles``.


Arithmetic
==========

All values are unsigned fixed point (u\ *i*.\ *f* has *i* integer and *f* fraction bits). Each
narrowing adds one half of the last kept bit, shifts right, and saturates to the all-ones value of the
narrower format. The reference model implements the same four steps, and the codes must match it bit
for bit.

.. list-table:: Narrowings
   :header-rows: 1
   :widths: 16 40 22 22

   * - Step
     - Operation
     - Product
     - Result
   * - Age factor
     - ``aging`` (u0.8) × ``USAGE`` (u8.8), add 2\ :sup:`0`, shift right 1
     - u8.16, 24 bits
     - u1.15
   * - Gain
     - ``lum`` (u1.15) × age factor (u1.15), add 2\ :sup:`14`, shift right 15
     - u2.30, 32 bits
     - u1.15
   * - Exposed density
     - density (u8) × ``EXPOSURE`` (u1.11)
     - u9.11, 20 bits
     - exact
   * - Code
     - gain (u1.15) × exposed density (u9.11), add 2\ :sup:`25`, shift right 26
     - u10.26, 36 bits
     - u8

As a worked example, take ``lum`` = 0x8CCD (1.100006), ``aging`` = 0xC3 (0.761719), ``USAGE`` =
0x0181 (1.503906), ``EXPOSURE`` = 0x600 (0.75) and a density of 200.

.. list-table:: Worked example
   :header-rows: 1
   :widths: 18 50 32

   * - Step
     - Integer arithmetic
     - Result
   * - Age factor
     - 195 × 385 = 75,075, then (75,075 + 1) >> 1 = 37,538
     - 0x92A2 (1.145569)
   * - Gain
     - 36,045 × 37,538 = 1,353,057,210, then (… + 16,384) >> 15 = 41,292
     - 0xA14C (1.260132)
   * - Exposed density
     - 200 × 1,536 = 307,200
     - 0x4B000 (150.0)
   * - Code
     - 41,292 × 307,200 = 12,684,902,400, then (… + 2\ :sup:`25`) >> 26 = 189
     - 189

The age-factor product is odd, so it lies exactly half-way between two u1.15 values, and the rule
rounds it up (truncation would give 37,537). In real numbers the code is 189.017.

Saturation happens in practice. With ``aging`` = 0xFF and ``USAGE`` = 0x0300 (3.0) the age factor
would be 97,920, which is above 0xFFFF, so it becomes 0xFFFF. With every value at its maximum
(``lum`` and the age factor 0xFFFF, density 255, ``EXPOSURE`` 0xFFF) the code would be 1,019.7 and
becomes 255.


Line framing
============

A line is exactly 1,024 beats. It opens when a beat with ``pix_sol`` set is accepted and closes after
its 1,024th beat. ``USAGE``, ``EXPOSURE``, ``SLOTS`` and ``PEAK_LIMIT`` form the line's parameter set,
which is latched when the start-of-line beat is accepted and kept to the end of the line's readout.
``USAGE`` and ``EXPOSURE`` travel with the beats to the multipliers, while ``SLOTS`` and
``PEAK_LIMIT`` are stored in the line's scheduler copy.

A start of line before the 1,024th beat closes the current line early. The lanes cannot stall, so the
early start-of-line beat is parked in a one-beat holding register, used only for this case, and
``pix_ready`` drops. The missing beats are then generated inside the block at density zero, one per
cycle. They need no coefficient, because a density of zero gives code zero whatever the coefficients
are. ``SHORT_LINE`` is flagged. Once the padding is done and the new line's bank is free, the held beat
enters as beat 0 of the new line with its coefficient read at address 0. Because ``pix_ready`` stays
low during the padding, no second start of line can arrive in that time. The held beat takes its
parameter set at its own acceptance, not when it enters.

A beat without ``pix_sol`` while no line is open is accepted, dropped, and flags ``NO_SOL``. With
``ENABLE`` low, ``pix_ready`` is low. The pin-level outcomes of all these cases are listed in the
interface document, under Pixel stream.


Strobe scheduler
================

Each line has ``SLOTS`` + 1 strobe slots (``SLOTS`` holds the slot count minus one, so 1 to 8 slots).
The scheduler counts the lit elements of every block (0 to 128) and places the blocks in index order.
Block *b* goes into the first slot *s*, searching *s* = 0 to ``SLOTS`` with the last slot included,
whose running sum plus the block's count does not exceed ``PEAK_LIMIT``. If no slot has room, the
block goes into the last slot, that slot then exceeds the limit, and the line is flagged as
overflowed. A block with no lit element always lands in slot 0, and it is sent like every other
block.

As an example, take three slots (``SLOTS`` = 2), ``PEAK_LIMIT`` = 300 and these block counts.

.. list-table:: First-fit example
   :header-rows: 1
   :widths: 12 12 46 30

   * - Block
     - Count
     - Decision
     - Sums of slots 0, 1, 2
   * - 0
     - 128
     - Slot 0
     - 128, 0, 0
   * - 1
     - 128
     - Slot 0
     - 256, 0, 0
   * - 2
     - 60
     - Slot 0 would reach 316, so slot 1
     - 256, 60, 0
   * - 3
     - 100
     - Slot 1
     - 256, 160, 0
   * - 4
     - 128
     - Slot 1 (288)
     - 256, 288, 0
   * - 5
     - 20
     - Slot 0 still has room (276)
     - 276, 288, 0
   * - 6
     - 128
     - Slot 2
     - 276, 288, 128
   * - 7
     - 128
     - Slot 2
     - 276, 288, 256
   * - 8
     - 128
     - Fits nowhere, last slot, line overflows
     - 276, 288, 384

Note that block 5 goes back into slot 0. The slot of every block and the first block of each slot are
kept per line, in two copies, because one line is placed while the previous one is read out. Each
copy also holds its line's ``SLOTS`` and ``PEAK_LIMIT``. When the last block of a line has been
placed, the line counts as scheduled (``LINE_COUNT``), and the overflow flag of that line becomes the
instance's contribution to the chain's bar overflow.


Readout and output FIFO
=======================

The readout walks the slots in order, 0 to ``SLOTS``, and within a slot the blocks in index order,
eight words a block in beat order. A slot without blocks produces no words. In the example above the
order is blocks 0, 1, 5, then 2, 3, 4, then 6, 7, 8. Every block is sent exactly once, so a line is
always 1,024 words.

The readout has no bubbles. While the eight words of a block are read, the next block of the slot,
the first block of the next non-empty slot and the first block of the next line are all looked up,
which gives eight cycles of lead for each decision. With ``code_ready`` high a line's readout
therefore takes 1,024 consecutive cycles, whatever the slot pattern. A readout is never longer than
the line's input, because a line needs 1,024 beats, so the next line's first read is never held up by
the previous readout and the 14-cycle latency holds at any line spacing.

Reads are issued against credits for the output FIFO. A credit is taken when the read is issued and
comes back when the word leaves the FIFO. The loop is four cycles long.

.. list-table:: Credit loop
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - 12
     - Read issued, credit taken
   * - 13
     - Word captured at the SRAM pins
   * - 14
     - Word in the FIFO, ``code_valid`` high
   * - 15
     - Earliest transfer to the spine
   * - 16
     - Credit available for the next read

A FIFO of *D* entries on a loop of *L* cycles delivers at most *D* / *L* words a cycle, so one word a
cycle needs *D* ≥ *L* = 4. The FIFO has six entries. The two extra entries cover one repeater stage on
the read bus and one on the ``code_ready`` return, each of which lengthens the loop by one cycle. With
only four entries, one such stage would cut the rate to 4/5 and stretch a readout, and with it the line
period, to 1,280 cycles.


Line buffers and line period
============================

The line buffers are two banks, A and B, each made of two SRAMs (lanes 0 to 7 and lanes 8 to 15). Line
*n*, counted from the core's reset, is written into bank *n* mod 2 while line *n* − 1 is read from the
other bank. A bank becomes free when the last read of its line has been issued, and the first beat of
a line is accepted only when the line's bank is free.

For a gapless line that starts at cycle 0 with ``code_ready`` high, the bank timeline is as follows.

.. list-table:: Bank timeline
   :header-rows: 1
   :widths: 70 30

   * - Event
     - Cycle
   * - First beat accepted
     - 0
   * - Last beat accepted
     - 1,023
   * - First read issued (edge 12 of the last beat)
     - 1,035
   * - Last read issued
     - 2,058
   * - Bank free again
     - 2,059

Line *n* + 2 uses the bank of line *n*, so two lines together need at least 2,059 cycles. Successive
lines start 1,024 and 1,035 cycles apart in turn, 1,029.5 on average. The line period, reported as
``line_cycles``, is the larger spacing, 1,035 cycles, which leaves 21 cycles against the
specification's limit of 1,056. The testbench takes the largest spacing of first accepted beats in the
sustained workload as ``line_cycles``.


Register port and crossings
===========================

The register port is a four-phase request/acknowledge handshake on ``cfg_clk`` with 16-bit word
addresses and 32-bit data. The registers themselves live on ``cfg_clk``. Their protocol, cycle counts
and conflicts are specified in the interface document, and the map is in `Register map`_ below. One
plain-text register description generates the RTL package, the model's map and the register table.

Everything that passes between ``cfg_clk`` and ``clk`` goes through one of the crossings below. Every
crossing is bounded in the SDC by one period of the destination clock, with the clock latency left out.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 22 14 30 34

   * - Crossing
     - Direction
     - Payload
     - Mechanism
   * - Parameter set
     - to core
     - ``ENABLE``, ``SLOTS``, ``PEAK_LIMIT``, ``USAGE``, ``EXPOSURE`` (48 bits)
     - Held payload, request toggle, acknowledge toggle back
   * - Coefficient access
     - to core
     - Write, fill, element index (14 bits), word (24 bits), read word back
     - Held payload, request toggle, acknowledge toggle back
   * - Status events
     - to register side
     - ``OVERFLOW``, ``SHORT_LINE``, ``NO_SOL``
     - Sticky pending bit per event, one toggle flip in flight
   * - Line count
     - to register side
     - 32-bit snapshot
     - Held snapshot, toggle, acknowledge toggle back
   * - Levels
     - to register side
     - Fill busy, instance index
     - Two-flop synchroniser
   * - Reset state
     - both
     - The other side's reset
     - Two-flop synchroniser

A parameter write updates the register at once and marks the set as pending. The register side sends
the whole set when no transfer is in flight, so writes that come while one is in flight are merged
and the newest values win. The core puts a received set into its current parameters, where the next
start-of-line beat latches it for its line. ``ENABLE`` is handled apart from the line's set. It takes
effect at once while no line is open, and a clear during a line takes effect when the line closes.

A coefficient access is performed by the core in one cycle taken from the pixel stream
(``pix_ready`` low for that cycle). ``COEF_FILL`` writes one element word to all 1,024 addresses of
every coefficient SRAM in ascending address order, one a cycle, with ``pix_ready`` low throughout. Its
acknowledge is returned when the fill starts. Coefficient accesses that arrive during a fill wait for
its end.

A status event sets a sticky pending bit in the core. The event's toggle flips for a pending event
only after the previous flip has come back through the return synchroniser, so events closer together
than the round trip merge into one flip instead of being lost.

Payload and snapshot registers on the sending side have no reset and change only while no transfer is
open. Toggle synchronisers are three flops deep, one more than the reset-state synchronisers, so a
receiver sees the other side's reset no later than any flip that the reset causes.


Resets
======

Each domain has its own active-low reset, asserted asynchronously and released through a synchroniser
in the domain (``rst_n`` for the core, ``cfg_rst_n`` for the register side). In ``test_mode`` the pins
drive the flops' resets directly. No port accepts a transfer while the logic behind it is in reset.

The registers that drive the SRAMs' address, data, mask and enable pins have no asynchronous reset.
The state that decides an SRAM write (the coefficient access and the fill engine) is reset
synchronously from a synchronised copy of ``rst_n``. An asynchronous reset of that state could change
the address while the write enable is still set up, and the SRAM would then write the access's word
into the pixel address. The same reasoning keeps the register side's coefficient payload free of reset.

.. list-table:: What each reset does
   :header-rows: 1
   :widths: 24 38 38

   * - State
     - ``rst_n`` alone
     - ``cfg_rst_n`` alone
   * - Lane pipeline, scheduler, readout, FIFO, line counter and bank order
     - Cleared, lines in flight are dropped
     - Unchanged, streaming goes on
   * - Coefficient banks and line buffers
     - Contents kept, except that a running fill stops
     - Contents kept
   * - Core parameter set
     - Cleared, ``pix_ready`` low until a set has been received
     - Kept while the register side is in reset, then replaced by the register side's reset values
   * - Registers, ``STATUS``, ``LINE_COUNT``
     - Kept, ``CORE_RESET`` set
     - Reset values
   * - Open register access
     - Coefficient access answered with ``reg_err``
     - Dropped without an acknowledge
   * - Chain register
     - Outputs 0
     - Unchanged

When a resetting side comes back, the register side sends the full parameter set again, both after
its own reset and after it has seen the core leave reset, so the core always ends up with the values
that the registers read back. A receiver ignores flips while it sees the other side in reset and for
four cycles after that ends, and reloads its edge register from the synchronised toggle in that time.
A receiver leaving its own reset loads its edge register from the synchronised level and does not act
on it. The core sends no status event and no line count until it has received a parameter set after
the last reset of either side, which shows that the register side listens again. Both resets together
give the reset state of both columns, and the parameters then sent are the reset values.

Both clocks must run while either reset is asserted. ``cfg_clk`` may stop while both resets are high.
Streaming goes on, and status events and counts are reported once ``cfg_clk`` runs again. Each reset
must be held low for at least eight ``cfg_clk`` periods (320 ns, 37 ``clk`` periods). The longest chain
that a reset has to pass is the register side noticing a core reset. The table counts it from the
assertion of ``rst_n``, with every wait taken at its worst phase.

.. list-table:: Reset length, core reset seen by the register side
   :header-rows: 1
   :widths: 76 24

   * - Step
     - Time (ns)
   * - The core's own reset synchroniser, up to three ``clk`` periods
     - 26
   * - Wait for the next ``cfg_clk`` edge
     - 40
   * - That edge may leave the first flop metastable and resolve to the old level
     - 40
   * - Second synchroniser flop, the register side sees the core in reset
     - 40
   * - The core's reset toggle levels leave the three-flop toggle synchronisers, edge registers reload
     - 40
   * - The register side acts (``CORE_RESET`` set, open access answered with ``reg_err``, parameter
       set marked for sending)
     - 40
   * - Total
     - 226

The same chain for ``cfg_rst_n`` ends on ``clk`` and takes five ``clk`` periods (44 ns), because the
register side's reset is asserted without waiting for a clock edge. The core's synchronously reset SRAM
state is quiet after at most five ``clk`` periods (the wait for an edge, two synchroniser flops, the
reset itself and the SRAM pin registers). We require 320 ns rather than 226 ns. The spare 94 ns keeps
the requirement at the pins unchanged if a synchroniser is made one flop deeper, because the chip's
reset generator is designed against this figure.

The outcomes at the ports, for resets in mid-transfer and for the first access after each reset, are
listed in the interface document, under Resets.


Chain
=====

The chain carries the line strobe, the slot timebase, the instance index and the bar overflow from
west to east through one register per instance. ``chain_e_strobe`` and ``chain_e_slot`` copy their
west inputs, ``chain_e_index`` is ``chain_w_index`` plus one (three bits, wrapping), and
``chain_e_overflow`` is ``chain_w_overflow`` OR the overflow flag of this instance's last scheduled
line. An instance's own index is its ``chain_w_index``, which ``INFO.INDEX`` reads back. Each hop
takes one ``clk`` cycle.

The chain register is placed near the middle of the die, so a hop from one instance's register to
the next crosses one die width (about 3.1 mm) with repeaters along the lane band. Each east pin is at
the same height as its west partner.


Memories
========

The block contains ten ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` SRAMs, 784.48 × 336.46 µm each
(0.264 mm²). Their signal pins are on the bottom edge on Metal2 and their supplies on Metal4. The
element word is split by field, so that every SRAM serves the lanes below it.

.. list-table:: SRAMs
   :header-rows: 1
   :widths: 26 34 20 20

   * - Instances
     - Content
     - Lanes
     - Row
   * - ``LUM0`` to ``LUM3``
     - Luminous correction, 16 bits a lane
     - 4\ *j* to 4\ *j* + 3
     - North
   * - ``LBA0``, ``AGE0``, ``LBA1``
     - Line buffer bank A, 8 bits a lane, and ageing, 8 bits a lane
     - 0 to 7, 0 to 7, 8 to 15
     - Middle
   * - ``LBB0``, ``AGE1``, ``LBB1``
     - Line buffer bank B and ageing
     - 0 to 7, 8 to 15, 8 to 15
     - Lowest

A coefficient write touches one ``LUM`` and one ``AGE`` SRAM and uses the bit masks, so no element word
straddles two SRAMs. Every SRAM sits behind the wrapper ``lph_sram_1024x64``, which ties the BIST port
off and ``A_DLY`` high. Every ``A_DOUT`` is captured by a plain register at the pin, with no logic in
between. The capture registers are never clock-gated.


Clocking
========

.. list-table:: Clocks and modes
   :header-rows: 1
   :widths: 16 16 68

   * - Mode
     - Clock
     - Setting
   * - ``func``
     - ``clk``
     - 114 MHz, SDC period 8.771 ns
   * - ``func``
     - ``cfg_clk``
     - 25 MHz (40 ns), asynchronous to ``clk``
   * - ``shift``
     - both
     - 20 MHz (50 ns), ``scan_en`` = 1 and ``test_mode`` = 1

Setup is closed at the slow corner (1.08 V, 125 °C) and hold at the slow and fast corners (1.32 V,
−40 °C). The kit's fast SRAM model is characterised at −55 °C and is used with the fast cells. The
uncertainty is 0.26 ns for setup and 0.05 ns for hold, with a 5% early and late derate on cells and
nets.

The SRAM read path sets the clock tree's rules. At the slow corner the clock to ``A_DOUT`` is up to
7.44 ns, or 7.81 ns with the derate, and the capture flop needs about 0.30 ns of setup. Out of 8.51 ns
(the period less the uncertainty) that leaves about 0.4 ns for skew and derate on the clock branch
that the SRAM does not share with its capture registers. The capture registers therefore hang on the
same branch as their SRAM, and each ``A_CLK`` arrives 0.1 to 0.3 ns before its capture registers. The
early SRAM clock also helps hold into ``A_DIN``, ``A_BM`` and ``A_ADDR``, which needs up to 1.05 ns at
the slow corner. The lead costs setup time on those inputs, which is why it is capped at 0.3 ns, and
that cost is small because the SRAM input registers sit at the pins.

.. list-table:: Clock tree targets, every corner
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Value
   * - Insertion delay, registers and SRAM clock pins
     - At most 3.0 ns
   * - Skew, registers and SRAM clock pins
     - Within 0.6 ns
   * - Registers on port paths
     - Within 0.3 ns of the mean arrival
   * - Each ``A_CLK`` against its capture registers
     - Earlier by 0.1 to 0.3 ns

The insertion delay and skew limits let the chain hops close against the chip's tree. The port
registers are held near the mean because the port budgets are counted from the mean arrival. The
clock enters at the south-east corner, as the spine's pin order puts it there. Its trunk runs to the
middle of the lane band and fans out from there.

Clock gates (``sg13g2_slgcp_1`` behind ``lph_clock_gate``) enable the lane stages by their valid bits
and the readout by its activity.


Port budgets
============

Port delays count from the mean clock arrival at the registers. Drivers are ``sg13g2_buf_4``. The loads
are 20 fF on the spine and the register port and 10 fF on the chain. The hold budget is zero external
delay on every port.

.. list-table:: Port budgets in ``func``
   :header-rows: 1
   :widths: 26 22 22 30

   * - Group
     - Specification's limit (ns)
     - Block SDC (ns)
     - Left inside the block at slow (ns)
   * - Pixel and code inputs
     - 3.5
     - 3.75
     - 4.76
   * - Pixel, code and scan outputs
     - 3.9
     - 7.2
     - 1.31
   * - Chain inputs
     - 3.1
     - 4.5
     - 4.01
   * - Chain outputs
     - 3.1
     - 6.4
     - 2.11
   * - Register port (``cfg_clk``)
     - 20
     - 20
     - 19.74

In ``shift`` every port has 10 ns each way on the 50 ns clocks. The scan ports carry the spine budgets
in ``func``, and each scan chain ends on the flop nearest its ``scan_out`` pin.

The outputs are closed far tighter than the limits, because the array top has no registers of its own.
Its sign-off counts its port budgets from its ``clk`` port, so the array's clock trunk (up to 0.71 ns at
slow, to an outer instance) and the block's insertion delay (a mean of 2.07 ns at its registers) come
before every output of the array. With 3.9 ns outside and 0.26 ns of uncertainty an output leaves
4.61 ns from the array's ``clk`` port, and after the trunk, the insertion delay and the array's port
buffer (0.19 ns) about 1.6 ns remain from a register's clock to its pin. The block's SDC asks 1.31 ns.
These figures are those of the whole sign-off runs on the 62% outline; the budget was set on the first
array layout, whose trunk took 0.84 ns. The chain outputs of the last instance are the array's, with
3.1 ns outside, which leaves them 2.11 ns.

The block's SDC is tighter than the specification's limits in two places. In the array top every
top-level port passes a buffer of its own, 0.18 to 0.24 ns at the slow corner, before it reaches the
macro. A spine port that closed within 0.2 ns of the limit in the block would then fail at the top,
so the block's SDC takes 0.25 ns more on every spine port.

The chain needs more. Both sides of an abutted hop are closed separately, each against an assumed
neighbour. With an external delay of *X* ns on both chain sides, the launching half may use
8.771 − 0.26 − *X* ns and so may the capturing half. With *X* = 3.35 ns (the specification's 3.1 ns
plus 0.25 ns) the halves could add up to 10.32 ns in a cycle of 8.51 ns, and the array would fail by
1.8 ns after the macro is hardened. With *X* = 4.5 ns each half gets 4.01 ns, a hop needs at most
8.02 ns, and about 0.5 ns is left for the difference between the two instances' clock arrivals and
the derate on their trees. The specification's 3.1 ns limit is met as well, because 4.5 ns is the
stricter budget. With the chain outputs at 6.4 ns for the array's sake a hop needs at most 6.12 ns.


Floorplan
=========

The die is a rectangle twice as wide as tall, fixed at RTL freeze from the measured cell area. The
starting utilization is the area of the placed cells (after scan insertion, before any repair) over
the core area less the SRAM footprints, and it is 62%. The core is inset 15 µm from the die edge.

.. list-table:: Outline at RTL freeze
   :header-rows: 1
   :widths: 46 30 24

   * - Quantity
     - Derivation
     - Value
   * - Cells after the scan swap
     - Frozen netlist (commit f03dfe6)
     - 1.281 mm²
   * - SRAM footprints
     - 10 × 784.48 × 336.46 µm
     - 2.639 mm²
   * - Core area
     - 1.281 / 0.62 + 2.639
     - 4.705 mm²
   * - Core, width = 2 × height + 30 µm
     - Solved for the core area
     - 3,082.7 × 1,526.4 µm
   * - Die
     - Core plus 2 × 15 µm
     - 3,112.7 × 1,556.4 µm (4.845 mm²)

The SRAMs fill 56% of this core, and a row of four of them (3,138 µm) is wider than it. The ten SRAMs
therefore stand in three rows and a corner, each with its pin edge towards the logic that it serves.

.. list-table:: SRAM arrangement, west to east
   :header-rows: 1
   :widths: 22 30 16 32

   * - Row
     - SRAMs
     - Orientation
     - Place
   * - North
     - ``LUM0``, ``LUM1``, ``LUM2``, 20 µm apart
     - R0, pins south
     - Against the north edge, from the west edge
   * - Corner
     - ``LUM3``
     - R270, pins west
     - North-east corner, 784 µm tall
   * - Middle
     - ``LBA0``, ``AGE0``, ``LBA1``, gaps of 88 µm
     - R0, pins south
     - 41.5 µm under the north row
   * - Lowest
     - ``LBB0``, ``AGE1``, ``LBB1``, gaps of 182 µm
     - MX, pins north
     - Against the south edge

The lanes fill the band between the middle row and the lowest row, 472 µm high. Both rows face the
band, so their buses never pass between SRAMs. Only two kinds of net cross an SRAM row in numbers:
the ``LUM`` buses, which pass the two inner gaps of the middle row (kept free of cells), and the 380
spine nets, which pass the gaps of the lowest row. The channel under the north row holds the ``LUM``
capture and pin registers in five rows, and a 128 µm channel west of ``LUM3`` holds its own.

The pocket between ``LUM2`` and ``LUM3`` (312 × 368 µm) and the middle row's east gap below it form an
exclusive fence for the whole of lanes 12 and 13, whose ``LUM3`` is beside it. Any other logic placed
north of the middle row talks to the lane band across the row, and with it the middle row's gaps ran
out of vertical tracks (run record "Outline at 62% starting utilization"). Lanes 12 and 13 still cross
the row with about 80 nets each way (pins, ``AGE1`` words, codes to the line buffer, beat parameters),
which take the east gap and ``LUM3``'s channel. The other fourteen lanes, the scheduler, the readout,
the output FIFO and the register side share the lane band and the gaps of the lowest row, where the
placer puts them.

The gaps are sized by tracks rather than by a fixed width. ``scripts/track_budget.tcl`` counts the
nets that must pass each gap and the cell area on each side of a row, and the middle row's worst gap
takes 158 of its 354 Metal2 and Metal4 tracks.

Pins are placed as follows.

* South edge, Metal4, in the four gaps of the lowest row only, at a 1.44 µm pitch and at least 10 µm
  from any SRAM: for lanes 0 to 15 from west to east, ``pix_data[8l+7:8l]`` then
  ``code_data[8l+7:8l]``, then the handshakes, tags, register port, scan and clock groups. The pins no
  longer stand under their lanes, so every output register is fixed in its pin's gap just above the
  south edge, and each scan chain starts and ends at the flop nearest its ``scan_in`` and ``scan_out``
  pins.
* West edge, Metal3: the ``chain_w_*`` inputs, at the middle height of the lane band.
* East edge, Metal3: the ``chain_e_*`` outputs, each at the offset of its west partner.


Power grid
==========

.. list-table:: Grid layers
   :header-rows: 1
   :widths: 22 22 56

   * - Layer
     - Direction
     - Use
   * - Metal1
     - horizontal
     - Rails along the cell rows
   * - Metal5
     - horizontal
     - Straps, also crossing the SRAMs' Metal4 supply pins
   * - TopMetal1
     - vertical
     - Straps, which are the block's supply pins
   * - TopMetal2
     - none
     - Left to the chip

Signals stay on Metal1 to Metal5. The SRAMs' ``VDD!`` and ``VDDARRAY!`` are both joined to the core
supply, so the block has two supply nets. The specification's static IR-drop limit of 3% per rail is
shared between the levels, because their drops add. The block gets 2% and the array top's grid 1%.


Test
====

Scan uses ``sg13g2_sdfrbp`` flops in nine chains, eight on ``clk`` (``scan_in[7:0]``,
``scan_out[7:0]``) and one on ``cfg_clk`` (``scan_in[8]``, ``scan_out[8]``). The chains are stitched by
location after a first global placement, and the eight ``clk`` chains are balanced in length. No chain
ends on the first flop of a synchroniser. ``scan_out`` is tied to zero in the RTL until the chains are
stitched. ``test_mode`` lets ``rst_n`` and ``cfg_rst_n`` drive the flops' resets directly and, together
with ``scan_en``, holds every clock gate open. The SRAM capture registers are scanned but never gated.


The LANES parameter
===================

``LANES`` sets the number of lanes and with it the size of the block. The requirements accept 8 to 16
lanes. Only 8 and 16 are built, because with 12 lanes a 128-element block would end inside beat 10
(10.67 beats a block) and a word would belong to two blocks. Any value other than 8 or 16 stops
elaboration.

.. list-table:: Sizes by LANES
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - ``LANES`` = 16
     - ``LANES`` = 8
   * - Elements per instance
     - 16,384
     - 8,192
   * - Element in lane *l* of beat *k*
     - 16\ *k* + *l*
     - 8\ *k* + *l*
   * - Beats per block, blocks per line
     - 8, 128
     - 16, 64
   * - ``pix_data``, ``code_data``
     - 128 bits
     - 64 bits
   * - SRAMs
     - 10
     - 5 (``LUM0``, ``LUM1``, ``AGE0``, ``LBA0``, ``LBB0``)
   * - Valid ``COEF`` addresses
     - 0x4000 to 0x7FFF
     - 0x4000 to 0x5FFF
   * - Instances for the full bar
     - 3
     - 6

A line is 1,024 beats in both cases, so the line time is the same.


Speed grade: 120 MHz
====================

Release 2.0 is the block at 120 MHz for the engine's faster model. It contains exactly the function
and the register map of release 1.1, with ``OVERFLOW_LINES``, and ``ID.VERSION`` reads 2 as in release
1.1, so no register tells the two releases apart. Their views and release notes do. The grade is a drop-in. The chip team
swaps the macro's views and keeps its array top, so the outline, the pins and the pin order are those
of release 1.1. Placement, clock tree and routing are new, and the RTL differs in one stage of the lane
(see `Product stage`_ below).

.. list-table:: Levels of the 120 MHz grade
   :header-rows: 1
   :widths: 20 80

   * - Name
     - Content
   * - ``lph_120``
     - The block at 120 MHz, with the outline (3,112.7 × 1,556.4 µm), pins and pin order of release 1.1
   * - ``lph_array_120``
     - Three ``lph_120`` abutted, with the cell strip and port names of ``lph_array``

Of the specification's targets only the core clock's period changes. The uncertainty, the derate,
``cfg_clk``, the ``shift`` mode and every other limit stay as they are at 114 MHz. The LEF of the grade
has release 1.1's size, pins, obstructions and supply straps, and differs only in the antenna figures of
its pins. Its Liberty views are written again at the three corners and compared with the routed macro
on ``lph_array_120``, as for release 1.x.

.. list-table:: Core clock by release
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Release 1.x
     - 120 MHz grade
   * - ``clk`` in ``func``
     - 114 MHz, 8.771 ns
     - 120 MHz, 8.333 ns
   * - Setup budget (period less 0.26 ns)
     - 8.51 ns
     - 8.07 ns
   * - Line time at 1,035 cycles
     - 9.08 µs
     - 8.63 µs

Latency and line period count in cycles and are those of release 1.1, 14 and 1,035 cycles in the
sustained workload. The testbench is release 1.1's, run at the grade's period.

Port budgets at 8.333 ns
------------------------

The outside delays of the spine and chain ports belong to the chip's wiring, which does not get faster
with the block. They keep their nanoseconds, so the block's share of every spine path shrinks by the
whole 0.438 ns of the shorter period. The register port runs on ``cfg_clk`` and does not change.

A pixel input has 8.333 − 3.5 − 0.26 − 0.25 = 4.32 ns inside the block (4.76 ns at 114 MHz). The
0.25 ns is kept for the array's port buffers, as at 114 MHz.

A code output has 8.333 − 3.9 − 0.26 − 0.25 = 3.92 ns. The array top has no registers, so this counts
from the array's ``clk`` port, and the array's clock trunk (0.78 ns measured on release 1.1's array)
and the block's insertion delay (2.05 ns at slow in release 1.x) come first. That leaves 1.09 ns from
the output register's clock to its pin, or 0.89 ns if the trunk and the insertion also take the full 5%
late derate. The block's SDC asks for 1.0 ns, where release 1.x asked for 1.31 ns at 8.771 ns. Timed
at 8.333 ns, the array top on release 1.1's views met the 3.9 ns with 0.22 ns to spare while release
1.1's outputs took 1.03 ns, so the array's own sign-off and the flat timing of the array judge the
outputs (run record "Release 1.1 at the grade's period"). Note that the figure takes release 1.x's
insertion delay, so any extra delay in the grade's tree comes straight off the outputs, and the array's
run sees it, since the block's timing views carry the insertion.

A chain hop runs from the chain register in one copy of the block to the chain register in the next
copy. The inside share of one copy's chain output and the inside share of the next copy's chain input
therefore add up to one hop, and the hop has 8.333 − 0.26 = 8.07 ns less about 0.30 ns of derate on
the two copies' unshared insertion, 7.77 ns. Between identical abutted copies a hop spans one die
width wherever the register sits, so moving the register does not help. The chain outputs of the last
copy are the array's, with 3.1 ns outside, and after the trunk and the insertion delay
8.333 − 3.1 − 0.26 − 0.25 − 0.78 − 2.05 = 1.89 ns remain from the register's clock. The block's SDC
therefore asks for 1.8 ns on the chain outputs and keeps release 1.x's 4.0 ns on the chain inputs, so
a hop takes at most 5.8 ns of its 7.77 ns. Giving each side what the array's 3.1 ns leaves it,
8.333 − 3.1 − 0.26 − 0.25 = 4.723 ns, would let one hop take 9.45 ns, and that cannot fit (design
review, finding G2).

.. list-table:: Port budgets of the 120 MHz grade in ``func``
   :header-rows: 1
   :widths: 26 16 16 24 18

   * - Group
     - Specification's limit (ns)
     - Block SDC (ns)
     - Left inside the block at slow (ns)
     - At 114 MHz (ns)
   * - Pixel and code inputs
     - 3.5
     - 3.75
     - 4.32
     - 4.76
   * - Pixel, code and scan outputs
     - 3.9
     - 7.07
     - 1.0 from the register's clock
     - 1.31
   * - Chain inputs
     - 3.1
     - 4.07
     - 4.0
     - 4.01
   * - Chain outputs
     - 3.1
     - 6.27
     - 1.8 from the register's clock
     - 2.11
   * - Register port (``cfg_clk``)
     - 20
     - 20
     - 19.74
     - 19.74

SRAM read
---------

The SRAM read sets the grade's clock. At slow the clock to ``A_DOUT`` takes 7.81 ns with the derate,
and the capture flop needs about 0.30 ns of setup, against 8.07 ns. Without a lead the read misses by
0.04 ns, and the derate on the SRAM's clock branch that its capture registers do not share takes about
0.05 ns more. Each ``A_CLK`` must therefore lead its capture registers by 0.2 to 0.4 ns at slow, after
derate, where 0.1 to 0.3 ns was enough at 114 MHz. At 0.2 ns the read keeps about 0.11 ns.

.. list-table:: SRAM read at slow
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Time (ns)
   * - Clock to ``A_DOUT``, with the 5% derate
     - 7.81
   * - Capture flop setup
     - 0.30
   * - Setup uncertainty
     - 0.26
   * - Derate on the SRAM's unshared clock branch
     - 0.05
   * - Total, which the period and the lead must cover
     - 8.42
   * - Lead needed at 8.333 ns
     - 0.09 at least, 0.2 to 0.4 asked

The lead is made of buffer delay, and a buffer is about twice as fast at the fast corner. The table
gives ``sg13g2_buf_8`` driving 39 fF, read from the kit's Liberty tables (rising output).

.. list-table:: Delay of sg13g2_buf_8 at 39 fF
   :header-rows: 1
   :widths: 40 20 20 20

   * - Input slew
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - 0.097 ns
     - 0.151
     - 0.109
     - 0.080
   * - 0.329 ns
     - 0.237
     - 0.170
     - 0.125

A lead of 0.2 ns at fast would thus need about 0.4 ns at slow and leave the registers little of the
skew. The window of 0.2 to 0.4 ns therefore holds at slow only. At typical and fast the lead follows
from the same tree and only has to stay positive (design review, finding G3).

The lead costs setup on ``A_ADDR``, ``A_DIN``, ``A_BM`` and the enables. Their setup is at most
1.0 ns at slow, and their registers sit at the pins, so the cost is small. The lead helps their hold,
which needs up to 1.05 ns at slow and 0.64 ns at fast, and fast hold closes with the smaller lead that
the tree gives at fast.

With one read a cycle per SRAM, the period must cover the total above less the largest lead,
8.42 − 0.40 = 8.02 ns, so this memory allows at most about 124 MHz. A faster grade would need
two-cycle reads from doubled coefficient SRAMs, which is a different memory plan.

Clock tree of the grade
-----------------------

The tree keeps the targets of release 1.x except for the SRAM lead.

.. list-table:: Clock tree targets of the 120 MHz grade
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Value
   * - Insertion delay, registers and SRAM clock pins
     - At most 3.0 ns at every corner
   * - Skew, registers and SRAM clock pins
     - Within 0.6 ns at every corner
   * - Registers on port paths
     - Within 0.3 ns of the mean arrival at every corner
   * - Each ``A_CLK`` against its capture registers
     - Earlier by 0.2 to 0.4 ns at slow after derate, earlier at typical and fast

The SRAM clock pins lead their capture registers by up to 0.4 ns inside the 0.6 ns of skew. Were the
SRAM pins the earliest sinks with their capture registers among the earliest registers, the registers
among themselves would have to stay within about 0.2 to 0.4 ns of each other, and release 1.1's tree,
with 0.552 ns of skew at slow in its clock tree check, would not do. The target is the spread over both
kinds of sink, however, and it depends on where the SRAM branches sit in the tree.

In the grade's tree the registers of lanes 12 and 13, in the north-east fence far from the clock pin,
come last, and the SRAM clock pins come first, so the two ends stood 0.60 ns apart at slow. A buffer
ahead of each SRAM branch, added after the tree is built, moves each SRAM clock pin and its capture
registers later together. The read lead does not change, and the skew falls to 0.56 ns. The tree
builder's own skew bound does not help here, because the spread lies between gated and free branches.
The registers among themselves then spread by 0.53 ns at slow (1.67 to 2.20 ns), because the capture
registers, now the latest, move with their SRAM pins. The earliest SRAM pin stands only 0.03 ns ahead of
the earliest register, so the 0.6 ns over both kinds of sink holds (clock tree check of the grade,
development build of commit 65cb441).

Three figures of skew are reported, and only the first is held to the 0.6 ns.

.. list-table:: Skew of ``clk`` at slow
   :header-rows: 1
   :widths: 34 36 15 15

   * - Figure
     - Sinks and derate
     - Release 2.0
     - Release 2.1
   * - Clock tree check (``make grade-checks``)
     - 9,135 register and 10 SRAM clock pins, each at the mean of its early and late arrival, so the
       derates cancel
     - 0.565 ns
     - 0.565 ns
   * - Same check, with the derates
     - the same pins, latest late arrival against earliest early arrival
     - 0.757 ns
     - 0.757 ns
   * - Sign-off's ``clock_skew_ns``
     - the 9,451 clock pins of its tree check (both clocks' registers and the SRAMs), by the sign-off's
       own measure, which it reports without a limit
     - 0.609 ns
     - 0.609 ns

The release 2.0 figures come from its release build; release 2.1's from the clock tree check of its
development build and the whole sign-off run of ``lph_120_eco1``. Release 2.1 leaves the clock tree as
it is, so its first two figures equal release 2.0's.

Product stage
-------------

Timed at 8.333 ns, the routed block of release 1.1 missed setup by 0.21 ns in the lane's last
multiplier, gain × exposed density (16 × 20 bits) at edge 6. Its worst path ended on
``code_product_6[35]`` of lane 1 at −0.210 ns, in a run of the grade's sign-off configuration on
that block (slack only, run record "Release 1.1 at the grade's period").

The grade splits that product into two partial products at edge 6, gain × ``exposed[19:10]`` and
gain × ``exposed[9:0]``, each 26 bits. Edge 7 adds them, the first shifted left by 10 bits, and then
rounds and saturates as before. The sum is exactly the 36-bit product, so the rounding and every code
are unchanged and the model needs no change. No stage is added, so the latency (14 cycles) and the
line period (1,035 cycles) stay. In the grade's whole sign-off run the worst path into edge 6 has
+0.588 ns at slow and the worst into edge 7 +0.520 ns.

As an example, take the gain of the worked example above (41,292) with a density of 201. The exposed
density is 201 × 1,536 = 308,736 (0x4B600), so ``exposed[19:10]`` is 301 and ``exposed[9:0]`` is 512.

.. list-table:: Split product example
   :header-rows: 1
   :widths: 40 30 30

   * - Term
     - Value
     - Shifted
   * - 41,292 × 301
     - 12,428,892
     - 12,727,185,408 (× 1,024)
   * - 41,292 × 512
     - 21,141,504
     - 21,141,504
   * - Sum, equal to 41,292 × 308,736
     -
     - 12,748,326,912
   * - Code, (sum + 2\ :sup:`25`) >> 26
     -
     - 190

The split costs flops. Only bits 35:25 of the whole product reach the code, so synthesis kept 11 of
its flops a lane in release 1.1. Of the partial products it keeps all 26 bits of the high one and bits
25:10 of the low one, since bits 9:0 of the low product never reach bit 25 of the sum. That is 42
flops a lane instead of 11, or 496 more in the block (synthesis register reports of release 1.1 and of
the grade). Release 1.1's own change had added 48 flops to release 1.0's 8,897.

Floorplan of the grade
----------------------

The outline does not move, because the grade is a drop-in. The grade keeps release 1.1's SRAM
arrangement, with ``LUM0`` to ``LUM2`` along the north edge and ``LUM3`` turned into the north-east
corner, so its macros are legal on the same outline (design review, finding G1). Every cell that the
grade adds must come from a timing report. The 62% rule sized release 1.x's outline, and for the grade
the limit is that frozen outline, so its starting utilization is a figure of the grade, reported beside
release 1.x's 62%, and not a target. Release 1.1 kept release 1.0's floorplan, so the release 1.x column
below is release 1.0's floorplan stage.

.. list-table:: Starting utilization on the fixed outline
   :header-rows: 1
   :widths: 46 27 27

   * - Quantity
     - Release 1.x
     - 120 MHz grade
   * - Scan flops at the floorplan
     - 8,897
     - 9,441
   * - Cells after the scan swap
     - 1,280,865 µm²
     - 1,337,706 µm²
   * - Utilization, core as snapped to the site grid (floorplan stage report)
     - 62.31%
     - 65.08%
   * - Utilization, core of 3,082.7 × 1,526.4 µm less the SRAMs (2,065,972 µm²)
     - 62.00%
     - 64.75%

The figures of the grade come from the floorplan stage of its build, and those of release 1.x from
release 1.0's build, whose floorplan release 1.1 keeps. The last row uses the core of the outline
derivation in `Floorplan`_, by which release 1.x has its 62.00%. The floorplan check measures the
density of the lane band on the grade's placement.

The floorplan check of the grade measured the lane band, the 452.5 µm of rows between the lowest
row's halo and the middle row's, on the placed grade: 70,621 cells with 1,057,625 µm² in 1,361,491 µm²
of rows, a packing of 0.777 against the placement's own density of 0.80. Release 1.x's placement held
0.749 there, and release 1.1's final layout 0.789. The fence of lanes 12 and 13 has no figure of its own.

Core reset
----------

The core reset leaves its synchroniser (``u_core_reset_sync``) through the test-mode bypass and
drives the asynchronous resets of the core's 222 flops; the other flops have no asynchronous reset. In
release 1.x the layout's timing repair strung this net through chains of up to 35 buffers, about 7 ns
at slow, so the grade plans the net as a buffer tree instead, like a clock branch, and release 2.1
plans it again from the floorplan.

Release 2.0 cut its tree by sink count into three levels of 33 buffers. That put the root net across
2.2 mm of the die (3,185 µm of wire) and let one leaf group spread over 850 µm, and the timing repair
then shrank the cells (the first buffer to ``sg13g2_buf_4``, 23 of the 28 leaves to ``sg13g2_buf_1``).
The router's crosstalk estimate flags five of its nets, the root at 0.77 of the supply, and a glitch of
that size on an asynchronous reset would reset the core in operation. Release 2.1 keeps every other
cell and wire of release 2.0 and replaces the tree with the distribution below, as an ECO on the routed
block (run record "Release 2.1, the core reset against crosstalk").

.. list-table:: Core reset distribution of release 2.1, from the bypass down
   :header-rows: 1
   :widths: 22 14 26 38

   * - Level
     - Cells
     - Cell
     - Routed wire a net
   * - Root, at the bypass
     - 1
     - ``sg13g2_buf_16``
     - 408 µm, to the five arms' first repeaters
   * - Arm repeaters, along the lane band
     - 5 × 9
     - ``sg13g2_buf_8``
     - 21 to 671 µm, 314 µm or less on all but two nets (385 and 671 µm)
   * - Arm ends
     - 5
     - ``sg13g2_buf_16``
     - 118 to 541 µm, to the box buffers
   * - Box buffers
     - 9
     - ``sg13g2_buf_8``
     - 15 to 406 µm, to their leaves
   * - Leaves
     - 31
     - ``sg13g2_buf_4``
     - 73 to 368 µm, to 2 to 8 reset pins

The pins are grouped by distance into nine boxes of at most 300 µm a side, none of which reaches across
an SRAM. Each leaf drives at most eight pins of one box and stands at their centre, or at the nearest
free site where the pin gaps are packed (up to 135 µm away, in the west gap and the two lowest-row gaps
that hold the output registers). A box buffer drives the leaves of its box (the west gap's 56 output
registers take seven), and every branch has one, so every reset pin sits 13 buffers below the
synchroniser. The five arms leave the root along the lane band at their own levels 30 µm apart, each
with the same ten repeaters, spaced evenly along its path (259 µm apart on the longest arm, to the west
gap, and closer on the shorter ones). Every cell stands on a site that release 2.0 leaves free, and its
size is held through the routing. The upper nets carry a double-width, double-spacing rule where the
route keeps it (five of them give it up beside their pins), and every other net of the block is held
while the distribution is routed.

At slow the release reaches the reset pins 4.19 to 4.67 ns after the clock edge at the synchroniser's
source, a spread of 0.49 ns (release 2.0: 3.79 to 4.59 ns, 0.80 ns). Every flop therefore leaves reset
on the same clock edge. The router's estimate puts every net of the distribution under 0.52 of the
supply against its threshold of 0.6.

The test-mode port's net, which selects both bypasses, ran unbuffered for 820 µm from its pin to the
core bypass (0.73 of the supply). Release 2.1 gives it three ``sg13g2_buf_8`` repeaters, the first beside
the pin. One net of the scan-enable tree (``net23468``, 0.84 with ``scan_en`` switching) takes two
repeater chains through the channel between ``AGE0`` and ``LBA1``. Neither changes the logic.

Power of the grade
------------------

The grade's whole sign-off run (``lph_120``, release build of this release) gives 212.91 mW at the
typical corner on the sustained workload at 8.333 ns: 115.08 mW in the SRAMs and 97.83 mW in the logic,
of which 29.78 mW is the clock tree. The SRAM figure holds the same added share for the power run's
activity model as release 1.1's (integration notes, section Power), 1.05 mW on each SRAM, so that it
equals the count of the workload's accesses priced at the kit's energy (114.15 mW). At the fast corner
the same count gives 146.30 mW in the SRAMs, and a power run there gives 118.76 mW in the logic (``make
grade-power-fast``). The static drop of the block is 0.237% (2.85 mV) against its 2%. The grid, its
Metal5 straps over the SRAMs and its TopMetal1 pins are release 1.1's, so the array's grid joins the
grade unchanged.


Register map
============

The table below is generated from the register description. Bits not covered by a field read as zero
and ignore writes. The behaviour of each register is specified in the interface document. The table is
that of design version 1 (release 1.0). Design version 2 (release 1.1) adds the read-only register
``OVERFLOW_LINES`` at 0x0009 (``COUNT`` in bits 15:0, reset 0) and reads ``ID.VERSION`` = 0x02. Its
table is generated from the patched description into ``build/lph_eco1/src/doc/register_table.rst``.

.. include:: register_table.rst
