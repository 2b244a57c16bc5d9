=========================
Skagit-LPH design review
=========================

The plan was reviewed before any design work, from the requirements and the plan alone, by working
concrete cases through it. Findings R1 to R12 come from that review and S1 to S5 from a second one.
Every finding was shown with a failing case and led to a change in the specification. The last column
names the testbench run (bench top and ``+test`` value) or the flow run that covers it.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Once ``ENABLE`` was low, ``pix_ready`` was low, so the start of line that was meant to apply a
       new ``ENABLE`` never came and the block stayed off, even after reset.
     - Critical
     - ``ENABLE`` acts at once while no line is open, a clear during a line waits for its end.
     - ``lph_reset_tb`` ``enable``
   * - R2
     - Slot changes cost a cycle each, so with eight slots a readout took 1,031 cycles and a line
       after a gapped line got its first code 21 cycles after its last pixel.
     - High
     - Readout without bubbles at block, slot and line changes, 1,024 cycles a line.
     - ``lph_tb`` ``r2_latency``, latency assertion in ``lph_tb`` ``workload``
   * - R3
     - A new ``PEAK_LIMIT`` placed the previous line's last block, a new ``SLOTS`` cut its readout
       short, and a new ``USAGE`` or ``EXPOSURE`` reached its last beats.
     - High
     - One parameter set per line, latched at its start-of-line beat and kept to the end of its
       readout.
     - ``lph_tb`` ``r3_params``
   * - R4
     - The slot search stopped before the last slot, so with one slot every block overflowed and an
       exact fit in the last slot was flagged.
     - High
     - Search slots 0 to ``SLOTS`` and flag only a block that fits none.
     - ``lph_tb`` ``r4_slots``
   * - R5
     - The SRAM read path was budgeted without the capture flop's setup and with the best table
       entry. The tree allowed ``A_CLK`` 0.6 ns late (about −0.2 ns slack), and port registers could
       sit far from the mean arrival.
     - High
     - Ungated capture registers on their SRAM's branch, ``A_CLK`` 0.1 to 0.3 ns early, port
       registers within 0.3 ns of the mean.
     - Clock tree check on the built tree at every corner, SRAM read paths in the placement and
       routing timing reports at slow
   * - R6
     - A core reset flipped a status toggle (false ``OVERFLOW``), a register side reset loaded reset
       values into the core, a refused coefficient write was still performed, and a reset edge moved
       SRAM controls inside their hold window.
     - High
     - Receivers reload on reset without acting, refused accesses are dropped, SRAM controls have no
       asynchronous reset, minimum reset length of eight ``cfg_clk`` periods.
     - ``lph_reset_tb`` ``resets`` and ``reset_xfer``
   * - R7
     - An early start of line was accepted while 924 beats still needed padding in a pipeline that
       cannot stall, got the old line's coefficient address and could write a bank still being read.
     - Medium
     - One-beat holding register, padding at density zero, entry as beat 0 once its bank is free.
     - ``lph_tb`` ``r7_framing``
   * - R8
     - A four-entry FIFO exactly matched the four-cycle credit loop, so one repeater stage would stretch
       a readout, and with it the line period, to 1,280 cycles.
     - Medium
     - Six entries, depth derived from the loop in the specification.
     - ``lph_tb`` ``r8_fifo`` and ``workload`` (line period)
   * - R9
     - Rows of four SRAMs left 1.6 µm of core height, gaps vanished below about 1.87 mm² of cells,
       and the lane band would have been packed to 84 to 99%.
     - High
     - ``LUM`` row packed at the north edge, two rows of three with wide gaps, lane band sized from
       the first synthesis.
     - Trial floorplan at the measured area (run record), CI floorplan check
   * - R10
     - Every port passes a 0.18 to 0.24 ns buffer in the array top, so a block port closed within
       0.2 ns of its budget fails at the top.
     - Medium
     - Block SDC 0.25 ns tighter on spine and chain ports.
     - Array top port budgets in sign-off, Liberty against routed macro comparison
   * - R11
     - Two ``NO_SOL`` beats in consecutive cycles toggled the crossing there and back within 8.77 ns,
       and ``cfg_clk`` caught it about one time in five.
     - Medium
     - Sticky pending bit per event and one flip in flight.
     - ``lph_reset_tb`` ``events``
   * - R12
     - With 12 lanes a block ends inside beat 10, so one word belongs to two blocks.
     - Medium
     - ``LANES`` is 8 or 16, other values stop elaboration, listed as a limitation.
     - CI elaboration at ``LANES`` = 8, elaboration error at 12
   * - S1
     - A core reset just before a ``clk`` edge cleared the access state, so the SRAM address switched
       to the pixel address while the write enable stayed set, and another element was overwritten.
       A register side reset could clear the address and data while the core captured them.
     - High
     - SRAM access state reset synchronously from a synchronised reset, payload registers on both
       sides without reset.
     - ``lph_reset_tb`` ``reset_xfer``
   * - S2
     - With 3.35 ns external delay on both chain sides each half could use 5.16 ns, so an abutted hop
       could take 10.32 ns of an 8.51 ns cycle while both instances met their own constraints.
     - High
     - Block SDC uses 4.5 ns each way on the chain, 4.01 ns a half, about 0.5 ns left for the two
       trees.
     - Block constraints, flat timing of the array top
   * - S3
     - After a core reset alone, parameters written during the reset were acknowledged but never
       reached the core, so ``CTRL`` read ``ENABLE`` = 1 while the core kept ``pix_ready`` low.
     - High
     - The register side sends the full set again when it sees the core leave reset and after its own
       reset, ``UPDATE_BUSY`` and ``pix_ready`` follow the transfer.
     - ``lph_reset_tb`` ``core_reset_params``
   * - S4
     - Resetting only the sender of a toggle flipped it back, so the receiver saw a false
       ``OVERFLOW``, a cleared parameter set or an unrequested coefficient access, depending on the
       parity of earlier traffic.
     - High
     - Each receiver sees the sender's reset through a synchroniser one flop shorter than the
       toggle's, ignores flips while it lasts and for four cycles after.
     - ``lph_reset_tb`` ``sender_reset``
   * - S5
     - A ``COEF`` write acknowledged during a fill was performed at once and then overwritten by the
       older fill.
     - Medium
     - ``COEF`` and ``COEF_FILL`` accesses wait for a running fill to end before they are performed
       and acknowledged.
     - ``lph_tb`` ``coef_stream``

Findings from the layout
========================

Two more findings came from the layout runs rather than from the plan. Each is recorded in runs/.

.. list-table:: Findings from the layout
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - At 62% the measured cell area gives a core 3,082 µm wide, which cannot hold the ``LUM`` row of
       four (3,138 µm). With one SRAM turned the arrangement fits, but global routing overflowed on
       a fifth of the die.
     - High
     - After two failed attempts the lowest row is flipped to face the lane band, ``LUM3`` turned
       into the north-east corner, and lanes 12 and 13 fenced into the pocket beside it. The 62%
       outline (3,112.7 × 1,556.4 µm) then routed.
     - run record "Outline at 62% starting utilization", CI floorplan check
   * - L2
     - The array has no registers, so its port budgets count from its ``clk`` port, and the macro's
       2.1 ns of insertion delay fell on the outputs. The first routed array missed them by 1.03 ns.
     - High
     - Block outputs closed 1.31 ns from their registers (7.2 ns outside, 6.4 ns on the chain), scan
       chains ending at the flop nearest their ``scan_out`` pin, the router's repair kept from
       rebuilding broadcast logic, flat timing counted from the array's ``clk`` port.
     - run record "Array outputs: closing the block's outputs for the array", array sign-off, ``make flat_timing``

Review of the 62% arrangement
=============================

The arrangement of the third attempt at the 62% outline changes the architecture, so it was reviewed
from the requirements, the specification and a description of the floorplan alone, while the first
layout runs on it were under way. Figures in the review are estimates from the kit's LEF and Liberty; the
measured figures in the fix column come from the flow runs named there.

.. list-table:: Findings on the 62% arrangement
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The pocket fence for lanes 12 and 13 has 120,534 µm² of rows, and the two lanes start at 82.8%
       of it, against 69.7% for the rest of the die. After placement it was 87.2% full.
     - High
     - The fence also takes the middle row's east gap below the pocket: 69% full after placement,
       and global routing reports no overflow.
     - run record "Outline at 62% starting utilization" (3c), CI floorplan check (lanes inside the
       fence)
   * - A2
     - Lanes 12 and 13 still need about 80 nets across the middle row (pins, ``AGE1`` words, codes,
       beat parameters), which the stated reason for the pocket denied, and the east gap had no
       blockage.
     - Medium
     - The specification gives the crossing nets and their path through the east gap; the fence now
       covers that gap. The track budget counts the east gap (110 to 130 nets of 510 tracks).
     - track budget report, run record "Outline at 62% starting utilization"
   * - A3
     - The 40 µm channel under the north row was estimated to hold four rows, two of them taken by the
       capture registers, too few for the write-side registers and their hold delays.
     - Medium
     - None needed: the middle row snaps to the row grid so that the channel holds five rows under
       each ``LUM`` SRAM (1,171.8 to 1,186.9 µm), and the routed block met hold.
     - whole sign-off of ``lph`` (hold), floorplan check (channel width)
   * - A4
     - The spine pins no longer stand under their lanes, so an output register left in its lane's
       column is up to 1.47 mm from its pin and misses the 1.31 ns output budget (1.43 ns).
     - Medium
     - Every south output register is fixed in its pin's gap in the floorplan (175 registers), and the
       scan chains start and end at the flops nearest their pins.
     - whole sign-off of ``lph`` (port budgets, port skew)
   * - A5
     - The array top must follow the pins' four clusters under each macro, or its input port paths
       miss by up to 0.41 ns.
     - Medium
     - The array's floorplan places each port under the macro pin that its net reaches, so the
       clusters carry over without a change to its scripts.
     - whole sign-off of ``lph_array`` (port budgets), ``make flat_timing``
   * - A6
     - The arrangement changes the outline that the specification froze at RTL freeze.
     - Medium
     - Adopted as a change of the architecture, because the frozen outline missed the 62% target. The
       specification's floorplan section, the integration notes and the array follow it, and the
       specification's outline goal of 4.845 mm² is met.
     - signoff goals, floorplan check
   * - A7
     - By the specification's definition the utilization is 61.998%, and 3,112.7 / 1,556.4 is not
       exactly 2.
     - Low
     - None: this is the specification's outline. The floorplan check reports 62.00%, and the aspect
       ratio of 1.9999 lies inside the goal's 1.999 to 2.001.
     - floorplan check, signoff goals
   * - A8
     - Each orientation puts the SRAM's short ``VDD!`` fingers elsewhere, and a strap pattern kept
       from the R0 design could miss them on the flipped row or on ``LUM3``.
     - Low
     - The floorplan check now requires a via of its own net on every SRAM supply finger: 2,000
       fingers, none bare. It fails on a layout without the grid.
     - CI floorplan check
   * - A9
     - The specification asked for inner gaps of 150 µm, and the middle row's are 88 µm.
     - Low
     - The specification sizes gaps by the track budget instead.
     - track budget report
   * - A10
     - Lanes 12 and 13 leave their columns in the lane band without a stated use.
     - Low
     - The specification says that the placer fills that part of the band with the other logic.
     - specification, floorplan section

Review of the 120 MHz grade
===========================

The 120 MHz grade (release 2.0) changes the timing of the architecture, so its part of the plan was
reviewed once, from the requirements and the plan alone, for faults against its budgets. Every finding
was shown with a failing case and led to a change in the specification (section Speed grade: 120 MHz).
The last column names the check or run that covers each finding. A further case was checked and is
not a fault, because the reset tests hold each reset for the specification's 320 ns rather than for a
number of ``clk`` cycles, so the shorter period does not shorten them.

.. list-table:: Findings on the speed grade
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The grade's floorplan still put the four ``LUM`` SRAMs side by side, 3,137.9 µm of SRAM in a
       core 3,082.7 µm wide.
     - Blocking as written
     - None needed in the layout, because release 1.1 already turns ``LUM3`` into the north-east
       corner. The grade keeps that arrangement, and the specification says so.
     - The grade's floorplan check, the sign-off's macro check on ``lph_120``
   * - G2
     - Each chain port had 4.72 ns inside the block, but a hop is one copy's output half and the next
       copy's input half, 9.45 ns against 8.07 ns less about 0.30 ns of insertion derate. Moving the
       register changes nothing between identical copies.
     - High
     - The inside shares of a chain output and a chain input add up to one hop. The block SDC asks
       1.8 ns on the outputs and 4.0 ns on the inputs, 5.8 ns of the 7.77 ns hop.
     - Flat timing of ``lph_array_120`` with the chain hops at slow and fast (``make grade-checks``,
       ``flat_timing``), chain budgets derived in the specification
   * - G3
     - A lead of 0.2 to 0.4 ns at every corner cannot be built. It is buffer delay, about half as long
       at fast, so 0.2 ns at fast needs about 0.4 ns at slow and leaves the registers little of the
       0.6 ns skew.
     - Medium
     - The window of 0.2 to 0.4 ns after derate holds at slow only, as the read needs. At typical and
       fast the lead stays positive, and the fast hold into the SRAM inputs (up to 0.64 ns) closes
       with the smaller lead.
     - Clock tree check at three corners, SRAM read slack at slow and SRAM input hold at fast (whole
       sign-off of ``lph_120``)
   * - G4
     - The fixed core holds 1.281 mm² of cells at 62%. One more lane stage adds about 580 scan flops
       (0.040 mm²), which gives 63.9% before any upsizing, all of it in the lane band.
     - Medium
     - The outline stays, because the grade is a drop-in. Its starting utilization is reported beside
       release 1.x's 62%, every added cell comes from a timing report, and the lane band's packing is
       checked.
     - The grade's floorplan check (utilization and lane-band density)
   * - G5
     - At the kit's 91.83 pJ a read and 110.92 pJ a write (typical), the workload's eight reads and
       two writes a cycle cost over 100 mW a block, while release 1.0's power run gave the SRAMs
       25.0 mW of 81.47 mW. The power figure and the current behind the IR drop were too low.
     - Low for IR, high for the power figure
     - The SRAM accesses in the power run's window are counted and priced at the kit's energy. A
       shortfall in the run is traced to the lost activity and corrected, or listed as an open item
       with its cause while the estimate stands in. The static IR drop is computed again with the
       corrected current.
     - SRAM and logic power apart on the workload against the access-count estimate, and the IR check
       with that current, for releases 1.1 and 2.0 (run record "SRAM power")

The grade's changes to the pipeline, the clock plan and the core reset were then reviewed once more, by
one reviewer, from the requirements and the specification's section Speed grade: 120 MHz alone,
while the first layouts of the grade were built. Findings V1 to V11 come from that review. Each was
checked against the grade's constraints and its layout runs, and the fix column says what changed.

.. list-table:: Findings on the grade's changes
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The output budgets took the array's trunk and the block's insertion (2.89 ns) without their 5%
       late derate, so 0.89 ns rather than 1.03 ns would be left after the register's clock, and the
       chain outputs 1.69 ns rather than 1.83 ns.
     - High
     - Partly taken. The specification now counts both ways (1.09 ns with the measured 0.78 ns trunk,
       0.89 ns with the full derate on it). The block keeps 1.0 ns and 1.8 ns, because the array top
       on release 1.1's views met the 3.9 ns at 8.333 ns with 0.22 ns to spare while those outputs took
       1.03 ns. The array's own runs judge the outputs.
     - Whole sign-off of ``lph_array_120`` (port budgets), flat timing of the array
       (``make grade-checks``)
   * - V2
     - The tree targets allow 3.0 ns of insertion, which the output budgets, set on 2.05 ns, cannot
       absorb, and a port register may arrive 0.3 ns after the mean.
     - High
     - The block's timing views carry the insertion and each port register's own arrival, so the
       array's sign-off times every output with them. The clock tree check reports the insertion at
       every corner.
     - Whole sign-off of ``lph_array_120``, clock tree check of the grade
   * - V3
     - Eight-way splits at every level down to leaves of at most eight pins would give thousands of
       buffers driving two or three pins each, none of them from a timing report.
     - Medium
     - Each split now takes as many groups as the next level needs, so the leaves drive up to eight
       pins. The core reset reaches 222 pins (the other flops have no asynchronous reset), through
       33 buffers on three levels.
     - Placement log of the grade (core reset tree), recovery and removal in the whole sign-off of
       ``lph_120``
   * - V4
     - A buffer at the middle of its group can land on an SRAM, and the legalizer then moves it, so
       equal depth no longer means equal delay.
     - Medium
     - Not changed. Equal depth keeps every pin within one cycle, and the tree is judged by recovery
       and removal at every corner, not by balance. The upper levels are routed at twice the width and
       spacing, because their long wires run beside switching nets.
     - Recovery and removal in the whole sign-off of ``lph_120``
   * - V5
     - The fence of lanes 12 and 13 has no density figure, and the grade adds about 6,500 µm² to it.
     - Medium
     - The floorplan check measures the lane band's packing on the placed grade. The fence's own
       density is not measured (open item).
     - Floorplan check of the grade
   * - V6
     - The section drops the 62% target without saying why, and its release 1.x column is release
       1.0's floorplan.
     - Low
     - The section says that the grade's limit is the frozen outline, that 62% sized release 1.x's
       outline, and that release 1.1 keeps release 1.0's floorplan.
     - Floorplan check of the grade
   * - V7
     - At the array's west and east edges the chain register's place decides whether the output share
       holds.
     - Low
     - Not changed. The chain registers stay where placement puts them, and the chain outputs meet
       their budget in the block's sign-off.
     - Whole sign-off of ``lph_120`` (chain outputs), flat timing of the array
   * - V8
     - The section gives no slack of the grade at edges 6 and 7.
     - Low
     - The section gives the grade's slack at both edges from its sign-off run.
     - Whole sign-off of ``lph_120``
   * - V9
     - The ``ID.VERSION`` sentence could be read as a new version number.
     - Low
     - The section says that the grade reads 2, as release 1.1 does.
     - ``lph_reset_tb`` ``regs`` at the grade's period
   * - V10
     - The power section is empty, and the grid's drop-in status is not stated.
     - Medium
     - The section gives the grade's power with the SRAMs apart and its static drop, and says that the
       grid and its TopMetal1 pins are release 1.1's.
     - Power and IR checks of ``lph_120``, run record "SRAM power of the block"
   * - V11
     - The section does not say that the Liberty views are checked again.
     - Low
     - The section names the Liberty comparison on ``lph_array_120`` and the frozen pins.
     - ``make grade-checks`` (Liberty against the routed macro), frozen check of ``lph_120``

Review of the core reset against crosstalk
==========================================

The plan of release 2.1 was reviewed once, from the requirements, the plan, the specification's reset
and test sections and the run record on the grade's crosstalk, for faults in operation, at mode changes
and against the budgets. Each finding was checked against the plan and the released 2.0 layout's
records, and the plan was fixed. The figures in the last two columns come from the release 2.1 ECO
stage's records (run record "Release 2.1, the core reset against crosstalk") and the runs named there.

.. list-table:: Findings on the core reset against crosstalk
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R21-1
     - Leaves grouped by distance would drive the 56 output registers of ``code_data[55:0]`` in the west
       pin gap from one buffer, against the fanout of eight that the Liberty allows.
     - High
     - At most eight pins a leaf, and a box buffer over several leaves where a box holds more pins; every
       branch has its box buffer, so that all 222 reset pins stand 13 buffers below the bypass. The west
       gap's 56 registers take seven leaves under one box buffer.
     - Sign-off fanout and slew checks of ``lph_120_eco1``; the ECO stage's depth check and plan report
       (2 to 8 pins a leaf)
   * - R21-2
     - The ECO's route moves neighbouring wires and the clock trunks even when they are held.
     - High
     - Every other net is held as fixed wiring during the route and restored after it. A first trial that
       held the nets by ``dont_touch`` alone moved 722 of them; with fixed wiring only the 12 signal nets
       beside the route's last violations were let go, 10 of them changed, and no clock net.
     - ``make grade-eco-wiring`` (nets whose wiring changed), the sign-off's frozen clock tree check, the
       clock tree check at three corners against release 2.0's figures
   * - R21-3
     - A repeater fixed at its mark lands on a cell of the band, packed to about 0.78, and a free one is
       moved off its path.
     - Medium-high
     - Each new cell takes a site that release 2.0 leaves free and that no other net's Metal1 or Via1
       covers, within a stated bound of its mark (60 µm for repeaters, 100 µm for the arms' ends, 200
       µm for box and leaf buffers beside the packed pin gaps); the plan fails where none fits.
     - The plan report (offsets at most 36 µm for repeaters, 74 µm for the arms' ends, 135 µm for
       leaves) and the crosstalk figures at global route (worst 0.48)
   * - R21-4
     - The check can fail on the array's nets, which release 2.1 was to leave alone, and clock nets have
       no figure.
     - Medium
     - The crosstalk check runs on the array of every release. Its test controls were flagged (1.39 and
       1.28 of the supply), so release 2.1 repeats the array's own reset and test nets (70 repeaters),
       whose frozen check keeps the release's pins, placement and clock tree, and gives the chip's top a
       routing rule. Clock nets are listed apart as not estimated.
     - ``make crosstalk`` on all eight levels; the frozen check of ``lph_array_120_eco1``; integration
       notes, section Resets and test controls
   * - R21-5
     - The fallback's region registers would shift chain data onto the reset pins in ``shift``.
     - Medium
     - Not taken: the ECO placed and routed the distribution, so the fallback and its bypasses were not
       built.
     - Not applicable; the scan flush and four-state checks run on release 2.1 as on 2.0
