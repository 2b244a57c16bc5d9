diff --git a/designs/lph.json b/designs/lph.json
index 0dcf68d..95e96d4 100644
--- a/designs/lph.json
+++ b/designs/lph.json
@@ -67,7 +67,8 @@
       "+test=r4_slots",
       "+test=r7_framing",
       "+test=r8_fifo",
-      "+test=coef_stream"
+      "+test=coef_stream",
+      "+test=overflow_lines"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/lph_model.py b/model/lph_model.py
index 80ed006..db851c8 100644
--- a/model/lph_model.py
+++ b/model/lph_model.py
@@ -45,6 +45,7 @@ EXPOSURE = register_address("EXPOSURE")
 STATUS = register_address("STATUS")
 INFO = register_address("INFO")
 LINE_COUNT = register_address("LINE_COUNT")
+OVERFLOW_LINES = register_address("OVERFLOW_LINES")
 COEF_FILL = register_address("COEF_FILL")
 COEF = register_address("COEF")
 COEF_LAST = lph_regmap.REGISTERS["COEF"]["last"]
@@ -183,6 +184,7 @@ class Lph:
         self.exposure = lph_regmap.REGISTERS["EXPOSURE"]["reset"]
         self.status = 0
         self.line_count = 0
+        self.overflow_lines = 0
         self.coef = [None] * (LINE_BEATS * lanes)
         self.open_line = None
         self.lines = []
@@ -200,7 +202,7 @@ class Lph:
 
     def id_word(self):
         return (field_bits("ID", "PART", 0x4C50) | field_bits("ID", "LANES", self.lanes)
-                | field_bits("ID", "VERSION", 0x01))
+                | field_bits("ID", "VERSION", lph_regmap.REGISTERS["ID"]["fields"]["VERSION"]["reset"]))
 
     def coef_element(self, address):
         element = address - COEF
@@ -221,7 +223,7 @@ class Lph:
             self.exposure = data & register_mask("EXPOSURE")
         elif address == STATUS:
             self.status &= ~data & register_mask("STATUS")
-        elif address in (ID, INFO, LINE_COUNT):
+        elif address in (ID, INFO, LINE_COUNT, OVERFLOW_LINES):
             pass
         elif address == COEF_FILL:
             word = data & register_mask("COEF_FILL")
@@ -250,6 +252,8 @@ class Lph:
             return field_bits("INFO", "INDEX", self.index), False
         if address == LINE_COUNT:
             return self.line_count, False
+        if address == OVERFLOW_LINES:
+            return field_bits("OVERFLOW_LINES", "COUNT", self.overflow_lines), False
         if address == COEF_FILL:
             return 0, False
         element = self.coef_element(address)
@@ -312,6 +316,7 @@ class Lph:
         line.schedule()
         if line.overflow:
             self.status |= OVERFLOW
+            self.overflow_lines = (self.overflow_lines + 1) & 0xFFFF
         self.line_count = (self.line_count + 1) & 0xFFFFFFFF
         self.lines.append(line)
         self.words.extend(line.readout())
diff --git a/model/make_cases.py b/model/make_cases.py
index 8ea3000..3b0f2e6 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -211,6 +211,7 @@ class Case:
         self.drain()
         self.read(lm.STATUS, 0xF)
         self.read(lm.LINE_COUNT)
+        self.read(lm.OVERFLOW_LINES)
         self.command(OP_CHAIN, data=int(self.model.last_overflow))
         if self.model.status:
             self.write(lm.STATUS, self.model.status)
@@ -613,7 +614,47 @@ def coef_stream():
     return case
 
 
-RUNS = [workload, r2_latency, r3_params, r4_slots, r7_framing, r8_fifo, coef_stream]
+def overflow_lines():
+    case = Case("overflow_lines", 909, 2)
+    rng = case.rng
+    prologue(case, 0x808000, 32, lum_floor=0x4000, aging_floor=0x40,
+             slots=1, peak_limit=6000, usage=0x0100, exposure=0x800)
+    case.ready(READY_HIGH)
+    case.read(lm.OVERFLOW_LINES)
+
+    # Full lines overflow two slots of 6,000 and sparse ones fit, so the flag stays set over a run of
+    # overflowing lines while the count goes on
+    sparse = (0.0, 0.05, 0.3)
+    order = "OCOOCCOOCO"
+    for number, kind in enumerate(order):
+        case.line(full_rows(rng) if kind == "O" else line_rows(rng, sparse))
+        if number % 4 == 3:
+            case.check_status()
+    case.check_status()
+
+    # A short overflowing line, a short clean one, a clean one, then a dropped beat
+    case.line(full_rows(rng)[:900])
+    case.line(line_rows(rng, sparse)[:500])
+    case.line(line_rows(rng, sparse))
+    case.beat(rng.getrandbits(128))
+    case.check_status()
+
+    # Read-only counts ignore writes, and a new limit makes every line clean
+    case.write(lm.OVERFLOW_LINES, 0xFFFFFFFF)
+    case.write(lm.LINE_COUNT, 0)
+    case.read(lm.OVERFLOW_LINES)
+    case.read(lm.LINE_COUNT)
+    case.set_params(slots=7)
+    case.line(full_rows(rng))
+    case.end()
+
+    lines = case.model.lines
+    if [line.overflow for line in lines] != [kind == "O" for kind in order + "OCCC"]:
+        raise ValueError("overflow_lines: lines do not overflow as intended")
+    return case
+
+
+RUNS = [workload, r2_latency, r3_params, r4_slots, r7_framing, r8_fifo, coef_stream, overflow_lines]
 TRAFFIC = [("traffic", 202, 6), ("traffic_2", 2002, 3), ("traffic_3", 3003, 1)]
 
 
diff --git a/tb/lph_array_tb.sv b/tb/lph_array_tb.sv
index f8716d9..a590864 100644
--- a/tb/lph_array_tb.sv
+++ b/tb/lph_array_tb.sv
@@ -24,9 +24,10 @@ module lph_array_tb;
   localparam logic [15:0] ADDR_INFO = 16'h0006;
   localparam logic [15:0] ADDR_LINE_COUNT = 16'h0007;
   localparam logic [15:0] ADDR_COEF_FILL = 16'h0008;
+  localparam logic [15:0] ADDR_OVERFLOW_LINES = 16'h0009;
   localparam logic [15:0] ADDR_COEF = 16'h4000;
 
-  localparam logic [31:0] ID_VALUE = {8'h01, 8'(LANES), 16'h4C50};
+  localparam logic [31:0] ID_VALUE = {8'h02, 8'(LANES), 16'h4C50};
   localparam logic [31:0] STATUS_OVERFLOW = 32'h1;
   localparam logic [31:0] STATUS_EVENTS = 32'h7;
   localparam logic [31:0] INFO_INDEX = 32'h7;
@@ -381,6 +382,7 @@ module lph_array_tb;
   int pattern_of [INSTANCES] = '{default: 0};
   int lines_queued [INSTANCES] = '{default: 0};
   bit lines_overflowed [INSTANCES] = '{default: 1'b0};
+  int lines_overflowing [INSTANCES] = '{default: 0};
 
   function automatic void queue_line(int unit, int pattern);
     line_job_t job;
@@ -395,6 +397,7 @@ module lph_array_tb;
     job_tail[unit]++;
     lines_queued[unit]++;
     lines_overflowed[unit] |= job.overflow;
+    lines_overflowing[unit] += int'(job.overflow);
   endfunction
 
   function automatic bit streams_busy();
@@ -449,6 +452,7 @@ module lph_array_tb;
 
   bit replaying = 1'b0;
   string case_name [INSTANCES];
+  string cases_folder;
   command_t case_commands [INSTANCES][COMMAND_DEPTH];
   logic [143:0] case_beats [INSTANCES][VECTOR_DEPTH];
   logic [143:0] case_words [INSTANCES][VECTOR_DEPTH];
@@ -937,6 +941,7 @@ module lph_array_tb;
 
   task automatic finish_unit(input int unit);
     expect_register(unit, ADDR_LINE_COUNT, 32'hFFFF_FFFF, 32'(lines_queued[unit]));
+    expect_register(unit, ADDR_OVERFLOW_LINES, 32'hFFFF_FFFF, 32'(lines_overflowing[unit]));
     expect_register(unit, ADDR_STATUS, STATUS_EVENTS, lines_overflowed[unit] ? STATUS_OVERFLOW : 32'd0);
   endtask
 
@@ -964,7 +969,7 @@ module lph_array_tb;
     for (int s = 0; s <= int'(unit_params[unit].slots); s++)
       text = {text, $sformatf(" %0d", slot_blocks[unit][s])};
     if (lines_overflowed[unit])
-      text = {text, ", overflow"};
+      text = {text, $sformatf(", %0d of %0d lines overflowing", lines_overflowing[unit], lines_queued[unit])};
     $display("[%s] instance %0d: blocks per slot over %0d lines:%s", test_name, unit, lines, text);
   endfunction
 
@@ -1094,6 +1099,7 @@ module lph_array_tb;
       fail("chain_e_overflow kept the overflow of instance 1 after a clean line");
     expect_register(1, ADDR_STATUS, STATUS_EVENTS, 32'd0);
     expect_register(1, ADDR_LINE_COUNT, 32'hFFFF_FFFF, 32'd2);
+    expect_register(1, ADDR_OVERFLOW_LINES, 32'hFFFF_FFFF, 32'd1);
     repeat (100) @(posedge clk);
   endtask
 
@@ -1120,9 +1126,12 @@ module lph_array_tb;
     case_name[unit] = name;
     for (int index = 0; index < COMMAND_DEPTH; index++)
       load_commands[index] = '1;
-    $readmemh($sformatf("tests/cases/%s.cmd", name), load_commands);
+    // A patched copy of the design reads its own vectors (+cases=FOLDER).
+    if (!$value$plusargs("cases=%s", cases_folder))
+      cases_folder = "tests/cases";
+    $readmemh($sformatf("%s/%s.cmd", cases_folder, name), load_commands);
     if (load_commands[0].op !== OP_CONFIG) begin
-      fail($sformatf("no vectors for case '%s' in tests/cases", name));
+      fail($sformatf("no vectors for case '%s' in %s", name, cases_folder));
       return 1'b0;
     end
     case_words_expected[unit] = -1;
@@ -1138,13 +1147,13 @@ module lph_array_tb;
 
     for (int index = 0; index < VECTOR_DEPTH; index++)
       load_vectors[index] = 'x;
-    $readmemh($sformatf("tests/cases/%s.pix", name), load_vectors);
+    $readmemh($sformatf("%s/%s.pix", cases_folder, name), load_vectors);
     for (int index = 0; index < VECTOR_DEPTH; index++)
       case_beats[unit][index] = load_vectors[index];
 
     for (int index = 0; index < VECTOR_DEPTH; index++)
       load_vectors[index] = 'x;
-    $readmemh($sformatf("tests/cases/%s.exp", name), load_vectors);
+    $readmemh($sformatf("%s/%s.exp", cases_folder, name), load_vectors);
     for (int index = 0; index < VECTOR_DEPTH; index++)
       case_words[unit][index] = load_vectors[index];
     return 1'b1;
diff --git a/tb/lph_bench.svh b/tb/lph_bench.svh
index f58dc1c..3e30657 100644
--- a/tb/lph_bench.svh
+++ b/tb/lph_bench.svh
@@ -16,9 +16,10 @@ localparam logic [15:0] ADDR_STATUS = 16'h0005;
 localparam logic [15:0] ADDR_INFO = 16'h0006;
 localparam logic [15:0] ADDR_LINE_COUNT = 16'h0007;
 localparam logic [15:0] ADDR_COEF_FILL = 16'h0008;
+localparam logic [15:0] ADDR_OVERFLOW_LINES = 16'h0009;
 localparam logic [15:0] ADDR_COEF = 16'h4000;
 
-localparam logic [31:0] ID_VALUE = 32'h0110_4C50;
+localparam logic [31:0] ID_VALUE = 32'h0210_4C50;
 
 localparam logic [31:0] STATUS_OVERFLOW = 32'h1;
 localparam logic [31:0] STATUS_SHORT_LINE = 32'h2;
diff --git a/tb/lph_reset_tb.sv b/tb/lph_reset_tb.sv
index c8834d7..2eb39e9 100644
--- a/tb/lph_reset_tb.sv
+++ b/tb/lph_reset_tb.sv
@@ -121,6 +121,7 @@ module lph_reset_tb;
   realtime cfg_reset_rise = 0;
   int core_up_cycles = 0;
   int lines_since_core_reset = 0;
+  int overflows_since_core_reset = 0;
 
   always @(posedge rst_n) core_reset_rise = $realtime;
   always @(posedge cfg_rst_n) cfg_reset_rise = $realtime;
@@ -134,6 +135,7 @@ module lph_reset_tb;
     core_reset_fall = $realtime;
     model.forget(0);
     lines_since_core_reset = 0;
+    overflows_since_core_reset = 0;
     placed_overflow_known = 1;
     placed_overflow = 0;
   end
@@ -150,6 +152,7 @@ module lph_reset_tb;
 
   // Output stream check
   bit check_codes = 1;
+  bit follow_stream = 1;
   int words_out = 0;
   bit last_line_overflow = 0;
 
@@ -166,7 +169,7 @@ module lph_reset_tb;
         if (pix_ready) fail("pix_ready high during core reset");
         if (code_valid) fail("code_valid high during core reset");
       end
-    end else if (armed && code_valid && code_ready) begin
+    end else if (armed && follow_stream && code_valid && code_ready) begin
       check_word();
     end
   end
@@ -406,7 +409,10 @@ module lph_reset_tb;
   longint accept_cycle = 0;
   realtime accept_time = 0;
   longint sol_cycles [$];
+  realtime sol_times [$];
   longint last_beat_cycle = 0;
+  realtime line_close_time = 0;
+  bit line_overflow = 0;
 
   task automatic send_beat(input logic [WIDTH-1:0] data, input bit sol, input bit through_reset,
                            output bit accepted);
@@ -443,12 +449,15 @@ module lph_reset_tb;
       send_beat(beat_data(pattern, beat), beat == 0, through_reset && beat == 0, accepted);
       if (!accepted) return;
       if (beat == 0) begin
-        void'(model.add_line(0, pattern, beats, core_params));
+        line_overflow = model.add_line(0, pattern, beats, core_params);
         sol_cycles.push_back(accept_cycle);
+        sol_times.push_back(accept_time);
       end
     end
     last_beat_cycle = accept_cycle;
+    line_close_time = accept_time;
     lines_since_core_reset++;
+    overflows_since_core_reset += int'(line_overflow);
     placed_overflow_known = 0;
     complete = 1;
   endtask
@@ -576,6 +585,45 @@ module lph_reset_tb;
     end
   end
 
+  // Wrap stream. Every beat starts a line, so a line is one beat and 1,023 padding beats, and one line
+  // in WRAP_CLEAN_EVERY is dark. Always blocks drive it rather than tasks, because the run is 68 million
+  // clk cycles long.
+  localparam int WRAP_CLEAN_EVERY = 64;
+  localparam logic [WIDTH-1:0] WRAP_LIT = WIDTH'(8'hFF);
+
+  bit wrap_drive = 0;
+  int wrap_target = 0;
+  int wrap_lines = 0;
+  int wrap_tail = 0;
+  int wrap_lines_out = 0;
+
+  function automatic int wrap_overflows(int lines);
+    return lines - lines / WRAP_CLEAN_EVERY;
+  endfunction
+
+  always @(posedge clk) begin
+    if (wrap_drive && pix_valid && pix_ready) begin
+      if (pix_sol) wrap_lines++;
+      else wrap_tail++;
+    end
+    if (wrap_drive && code_valid && code_ready && code_sol) wrap_lines_out++;
+  end
+
+  // The last line is completed with beats without start of line, so that it is scheduled too
+  always @(negedge clk) begin
+    if (wrap_drive) begin
+      if (wrap_overflows(wrap_lines) < wrap_target) begin
+        pix_valid = 1'b1;
+        pix_sol = 1'b1;
+        pix_data = (wrap_lines % WRAP_CLEAN_EVERY == WRAP_CLEAN_EVERY - 1) ? '0 : WRAP_LIT;
+      end else begin
+        pix_valid = wrap_tail < BEATS - 1;
+        pix_sol = 1'b0;
+        pix_data = '0;
+      end
+    end
+  end
+
   `include "lph_reset_tests.svh"
 
   // Run selection
@@ -595,6 +643,8 @@ module lph_reset_tb;
       "sender_reset": test_sender_reset();
       "events": test_events();
       "chain": test_chain();
+      "bounds": test_bounds();
+      "overflow_wrap": test_overflow_wrap();
       default: fail("unknown +test");
     endcase
 
diff --git a/tb/lph_reset_tests.svh b/tb/lph_reset_tests.svh
index 1eb1613..905d102 100644
--- a/tb/lph_reset_tests.svh
+++ b/tb/lph_reset_tests.svh
@@ -3,7 +3,7 @@
 // Register port
 task automatic test_regs();
   logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
-  logic [15:0] unmapped [13] = '{16'h0009, 16'h000A, 16'h000F, 16'h0010, 16'h00FF, 16'h0100, 16'h1000,
+  logic [15:0] unmapped [13] = '{16'h000B, 16'h000A, 16'h000F, 16'h0010, 16'h00FF, 16'h0100, 16'h1000,
                                  16'h2000, 16'h3FFF, 16'h8000, 16'h8001, 16'hC000, 16'hFFFF};
   int touched [6] = '{0, 17, 8200, 16383, 1000, 5};
   int neighbours [10] = '{1, 16, 18, 33, 8199, 8201, 8216, 8184, 16382, 16367};
@@ -33,6 +33,7 @@ task automatic test_regs();
   reg_expect(ADDR_STATUS, 0, ~STATUS_CORE_RESET, "STATUS after reset");
   reg_expect(ADDR_INFO, 32'(chain_w_index), '1, "INFO after reset");
   reg_expect(ADDR_LINE_COUNT, 0, '1, "LINE_COUNT after reset");
+  reg_expect(ADDR_OVERFLOW_LINES, 0, '1, "OVERFLOW_LINES after reset");
   reg_expect(ADDR_COEF_FILL, 0, '1, "COEF_FILL read");
   clear_status();
 
@@ -61,10 +62,12 @@ task automatic test_regs();
   reg_write(ADDR_ID, 32'h0);
   reg_write(ADDR_INFO, 32'hFFFF_FFFF);
   reg_write(ADDR_LINE_COUNT, 32'h1234_5678);
+  reg_write(ADDR_OVERFLOW_LINES, 32'hFFFF_FFFF);
   reg_write(ADDR_STATUS, 32'h0);
   reg_expect(ADDR_ID, ID_VALUE, '1, "ID after a write");
   reg_expect(ADDR_INFO, 32'(chain_w_index), '1, "INFO after a write");
   reg_expect(ADDR_LINE_COUNT, 0, '1, "LINE_COUNT after a write");
+  reg_expect(ADDR_OVERFLOW_LINES, 0, '1, "OVERFLOW_LINES after a write");
   expect_registers(PARAMS_RESET, "after read-only writes,");
 
   // Fill, then single elements
@@ -140,6 +143,7 @@ task automatic test_regs();
   line(4);
   wait_drained(40000);
   wait_register(ADDR_LINE_COUNT, '1, 2, 2000, "LINE_COUNT after two lines");
+  reg_expect(ADDR_OVERFLOW_LINES, 32'(overflows_since_core_reset), '1, "OVERFLOW_LINES after two lines");
   reg_write(ADDR_STATUS, STATUS_OVERFLOW);
   expect_status(0, "STATUS after two lines");
 
@@ -266,6 +270,7 @@ task automatic test_enable();
   line(23);
   wait_drained(40000);
   wait_register(ADDR_LINE_COUNT, '1, 3, 2000, "LINE_COUNT after three lines");
+  reg_expect(ADDR_OVERFLOW_LINES, 0, '1, "OVERFLOW_LINES after three clean lines");
   expect_status(0, "STATUS after the ENABLE sequence");
 endtask
 
@@ -307,6 +312,7 @@ task automatic test_resets();
   bit aborted;
   bit complete;
   int lines_before;
+  params_t limited;
 
   // Both resets at their minimum length from the start state, stimulus running on the clk side
   fork
@@ -334,6 +340,7 @@ task automatic test_resets();
   reg_expect(ADDR_STATUS, 0, '1, "STATUS after reset from a random state");
   reg_expect(ADDR_INFO, 32'd5, '1, "INFO after reset from a random state");
   reg_expect(ADDR_LINE_COUNT, 0, '1, "LINE_COUNT after reset from a random state");
+  reg_expect(ADDR_OVERFLOW_LINES, 0, '1, "OVERFLOW_LINES after reset from a random state");
   expect_pix_ready(0, 100, "ENABLE low after reset from a random state");
   coef_fill(FILL_WORD);
   configure(PARAMS_RUN);
@@ -399,7 +406,12 @@ task automatic test_resets();
   expect_status(STATUS_CORE_RESET, "STATUS after rst_n released four periods after cfg_rst_n");
   clear_status();
   reg_expect(ADDR_LINE_COUNT, 0, '1, "LINE_COUNT after both resets");
-  configure(PARAMS_RUN);
+  reg_expect(ADDR_OVERFLOW_LINES, 0, '1, "OVERFLOW_LINES after both resets");
+
+  // Every element of lines 40 to 43 is lit, which overflows eight slots of 2,000, and line 50 fits
+  limited = PARAMS_RUN;
+  limited.peak_limit = 16'd2000;
+  configure(limited);
 
   // rst_n alone in mid-traffic, then a register access and a beat in the first cycle after it
   coef_write(4242, 24'h30_2000);
@@ -446,11 +458,13 @@ task automatic test_resets();
   join
   wait_drained(30000);
   wait_update();
-  expect_status(STATUS_CORE_RESET, "STATUS after a core reset in mid-traffic");
+  expect_status(STATUS_CORE_RESET | STATUS_OVERFLOW, "STATUS after a core reset in mid-traffic");
   clear_status();
   #(16 * CFG_PERIOD);
   reg_expect(ADDR_LINE_COUNT, 32'(lines_since_core_reset), '1, "LINE_COUNT after a core reset in mid-traffic");
-  expect_registers(PARAMS_RUN, "after a core reset in mid-traffic,");
+  reg_expect(ADDR_OVERFLOW_LINES, 32'(overflows_since_core_reset), '1, "OVERFLOW_LINES after a core reset in mid-traffic");
+  if (overflows_since_core_reset != 1) fail("bench setup: line 42 should overflow");
+  expect_registers(limited, "after a core reset in mid-traffic,");
   line(43);
   wait_drained(30000);
   coef_expect(4242, "after a core reset in mid-traffic,");
@@ -491,6 +505,8 @@ task automatic test_resets();
   wait_drained(30000);
   expect_status(0, "STATUS after a register reset in mid-traffic");
   reg_expect(ADDR_LINE_COUNT, 32'(lines_since_core_reset), '1, "LINE_COUNT after a register reset in mid-traffic");
+  reg_expect(ADDR_OVERFLOW_LINES, 32'(overflows_since_core_reset), '1, "OVERFLOW_LINES after a register reset in mid-traffic");
+  if (lines_since_core_reset != 3 || overflows_since_core_reset != 2) fail("bench setup: lines 42 and 43 should overflow, line 50 not");
   configure(PARAMS_RUN);
   line(51);
   wait_drained(30000);
@@ -514,8 +530,13 @@ task automatic recover(input bit core, input bit cfg, input logic [31:0] allowed
   if ((data & ~allowed & STATUS_EVENTS) != 0) fail($sformatf("%s: spurious STATUS %h", what, data));
   clear_status();
   expect_registers(reg_params, what);
-  if (core) reg_expect(ADDR_LINE_COUNT, 0, '1, $sformatf("%s, LINE_COUNT", what));
-  else reg_expect(ADDR_LINE_COUNT, 32'(lines_since_core_reset), '1, $sformatf("%s, LINE_COUNT", what));
+  if (core) begin
+    reg_expect(ADDR_LINE_COUNT, 0, '1, $sformatf("%s, LINE_COUNT", what));
+    reg_expect(ADDR_OVERFLOW_LINES, 0, '1, $sformatf("%s, OVERFLOW_LINES", what));
+  end else begin
+    reg_expect(ADDR_LINE_COUNT, 32'(lines_since_core_reset), '1, $sformatf("%s, LINE_COUNT", what));
+    reg_expect(ADDR_OVERFLOW_LINES, 32'(overflows_since_core_reset), '1, $sformatf("%s, OVERFLOW_LINES", what));
+  end
   expect_pix_ready(reg_params.enable, 16, $sformatf("%s, ENABLE %b", what, reg_params.enable));
 endtask
 
@@ -899,6 +920,7 @@ task automatic test_events();
   #2000;
   expect_status(0, "STATUS after three overflowing lines");
   reg_expect(ADDR_LINE_COUNT, count_before + 3, '1, "LINE_COUNT after three lines");
+  reg_expect(ADDR_OVERFLOW_LINES, 32'(overflows_since_core_reset), '1, "OVERFLOW_LINES after three overflowing lines");
 
   // Three kinds of event within a few cycles
   @(negedge clk);
@@ -913,6 +935,7 @@ task automatic test_events();
   expect_status(STATUS_EVENTS, "STATUS after a short overflowing line and a burst");
   clear_status();
   reg_expect(ADDR_LINE_COUNT, count_before + 5, '1, "LINE_COUNT after five lines");
+  reg_expect(ADDR_OVERFLOW_LINES, 32'(overflows_since_core_reset), '1, "OVERFLOW_LINES after five lines");
 endtask
 
 // Chain through one register
@@ -964,3 +987,284 @@ task automatic test_chain();
   chain_random = 0;
   expect_status(STATUS_OVERFLOW | STATUS_CORE_RESET, "STATUS after the chain test");
 endtask
+
+// Bound of 16 cfg_clk cycles from an event to the register that reports it
+localparam int BOUND_CYCLES = 16;
+localparam int COUNT_ARRIVAL_CYCLES = 24;
+
+real bound_worst [string];
+int bound_events [string];
+
+// A local read is answered at cfg_clk edge 1 and holds the register as it stood at that edge at the
+// latest, so the edge of the first read that shows an event is no earlier than the register update.
+// Each measurement starts from the earliest port event that can cause the update, so the figure is an
+// upper bound of the specified interval.
+task automatic bound_note(input string what, input realtime cause, input realtime seen);
+  real cycles;
+
+  cycles = (seen - cause) / CFG_PERIOD;
+  if (!bound_worst.exists(what)) begin
+    bound_worst[what] = cycles;
+    bound_events[what] = 0;
+  end
+  if (cycles > bound_worst[what]) bound_worst[what] = cycles;
+  bound_events[what]++;
+  if (cycles > BOUND_CYCLES)
+    fail($sformatf("%s seen %0.2f cfg_clk cycles after its event, limit %0d", what, cycles, BOUND_CYCLES));
+endtask
+
+// Reads until the register shows the value, and gives the edge that answered the first such read
+task automatic poll_seen(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] value,
+                         input string what, output realtime seen);
+  logic [31:0] data;
+  realtime start;
+
+  start = $realtime;
+  forever begin
+    reg_read(addr, data);
+    if ((data & mask) == value) break;
+    if ($realtime - start > 4 * BOUND_CYCLES * CFG_PERIOD) begin
+      fail($sformatf("%s: register %h still %h, waiting for %h", what, addr, data & mask, value));
+      break;
+    end
+  end
+  seen = last_ack_time - CFG_PERIOD / 2;
+endtask
+
+// The two counts read as one: OVERFLOW_LINES matches a line count between the LINE_COUNT reads around it
+task automatic expect_counts_agree(input int prefix [$], input string what, output int lines);
+  logic [31:0] count_first;
+  logic [31:0] overflows;
+  logic [31:0] count_last;
+
+  reg_read(ADDR_LINE_COUNT, count_first);
+  reg_read(ADDR_OVERFLOW_LINES, overflows);
+  reg_read(ADDR_LINE_COUNT, count_last);
+  lines = int'(count_last);
+  if (count_first > count_last || count_last >= prefix.size()) begin
+    fail($sformatf("%s: LINE_COUNT read %0d then %0d with %0d lines sent", what, count_first, count_last, prefix.size() - 1));
+  end else if (overflows > 32'hFFFF || int'(overflows) < prefix[count_first] || int'(overflows) > prefix[count_last]) begin
+    fail($sformatf("%s: OVERFLOW_LINES %0d between LINE_COUNT reads of %0d and %0d, which give %0d to %0d",
+                   what, overflows, count_first, count_last, prefix[count_first], prefix[count_last]));
+  end
+endtask
+
+task automatic test_bounds();
+  params_t p;
+  int prefix [$];
+  int probe;
+  int lines;
+  bit wanted;
+  bit complete;
+  bit accepted;
+  int lines_before;
+  int count_before;
+  int overflows_before;
+  logic [31:0] data;
+  realtime seen;
+  realtime released;
+
+  // Lines of pattern below 256 light every element and overflow eight slots of 2,000, the others fit
+  p = PARAMS_RUN;
+  p.peak_limit = 16'd2000;
+  bring_up(FILL_WORD, p);
+  reg_expect(ADDR_LINE_COUNT, 0, '1, "LINE_COUNT after both resets");
+  reg_expect(ADDR_OVERFLOW_LINES, 0, '1, "OVERFLOW_LINES after both resets");
+  prefix.push_back(0);
+
+  // Counts and STATUS.OVERFLOW, from the last beat of a line
+  for (int number = 0; number < 32; number++) begin
+    probe = number % 4;
+    wanted = (probe == 1 || probe == 2) ? 1'b1 : number % 8 >= 4;
+    if (probe == 2) begin
+      #(BOUND_CYCLES * CFG_PERIOD);
+      clear_status();
+    end
+    #(real'(number) * 6.1);
+    line(wanted ? 40 + number : 512 + 40 + number);
+    if (line_overflow != wanted) fail($sformatf("bench setup: line %0d overflow %b", number, line_overflow));
+    prefix.push_back(overflows_since_core_reset);
+    case (probe)
+      0: begin
+        poll_seen(ADDR_LINE_COUNT, '1, 32'(lines_since_core_reset), "LINE_COUNT", seen);
+        bound_note("LINE_COUNT", line_close_time, seen);
+      end
+      1: begin
+        poll_seen(ADDR_OVERFLOW_LINES, '1, 32'(overflows_since_core_reset), "OVERFLOW_LINES", seen);
+        bound_note("OVERFLOW_LINES", line_close_time, seen);
+      end
+      2: begin
+        poll_seen(ADDR_STATUS, STATUS_OVERFLOW, STATUS_OVERFLOW, "STATUS.OVERFLOW", seen);
+        bound_note("STATUS.OVERFLOW", line_close_time, seen);
+      end
+      default: begin
+        do expect_counts_agree(prefix, $sformatf("line %0d", number), lines);
+        while (lines < lines_since_core_reset && $realtime - line_close_time < 4 * BOUND_CYCLES * CFG_PERIOD);
+        expect_counts_agree(prefix, $sformatf("line %0d settled", number), lines);
+      end
+    endcase
+  end
+  wait_drained(30000);
+  reg_expect(ADDR_LINE_COUNT, 32'(lines_since_core_reset), '1, "LINE_COUNT after the stream stopped");
+  reg_expect(ADDR_OVERFLOW_LINES, 32'(overflows_since_core_reset), '1, "OVERFLOW_LINES after the stream stopped");
+
+  // SHORT_LINE, from the start of line that cuts the line before. Cut at its last beat, so that the
+  // padding is one beat and the bound holds whether the flag is raised at the cut or at the padding's end.
+  for (int round = 0; round < 4; round++) begin
+    clear_status();
+    #(real'(round) * 9.7);
+    @(negedge clk);
+    send_line(512 + 60 + round, BEATS - 1, 0, complete);
+    prefix.push_back(overflows_since_core_reset);
+    lines_before = sol_times.size();
+    fork
+      line(512 + 70 + round);
+      begin
+        wait (sol_times.size() > lines_before);
+        poll_seen(ADDR_STATUS, STATUS_SHORT_LINE, STATUS_SHORT_LINE, "STATUS.SHORT_LINE", seen);
+        bound_note("STATUS.SHORT_LINE", sol_times[lines_before], seen);
+      end
+    join
+    prefix.push_back(overflows_since_core_reset);
+  end
+
+  // NO_SOL, from the dropped beat
+  for (int round = 0; round < 6; round++) begin
+    clear_status();
+    #(real'(round) * 7.3);
+    no_sol_beat();
+    poll_seen(ADDR_STATUS, STATUS_NO_SOL, STATUS_NO_SOL, "STATUS.NO_SOL", seen);
+    bound_note("STATUS.NO_SOL", accept_time, seen);
+  end
+  wait_drained(30000);
+  expect_counts_agree(prefix, "before the core resets", lines);
+
+  // CORE_RESET, from the fall of rst_n. The first access after the release finds the old counts or 0.
+  for (int round = 0; round < 3; round++) begin
+    line(90 + round);
+    wait_drained(30000);
+    count_before = lines_since_core_reset;
+    overflows_before = overflows_since_core_reset;
+    wait_register(ADDR_LINE_COUNT, '1, 32'(count_before), 2000, "LINE_COUNT before a core reset");
+    clear_status();
+    #(real'(round) * 13.9);
+    @(negedge clk);
+    #1.3;
+    rst_n = 1'b0;
+    fork
+      begin
+        #(20 * CFG_PERIOD);
+        rst_n = 1'b1;
+      end
+      begin
+        poll_seen(ADDR_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET, "STATUS.CORE_RESET", seen);
+        bound_note("STATUS.CORE_RESET", core_reset_fall, seen);
+      end
+    join
+    released = $realtime;
+    reg_read(ADDR_OVERFLOW_LINES, data);
+    if (data != 0 && data != 32'(overflows_before))
+      fail($sformatf("first OVERFLOW_LINES read after a core reset gave %0d, expected %0d or 0", data, overflows_before));
+    wait_register(ADDR_OVERFLOW_LINES, '1, 0, 4000, "OVERFLOW_LINES cleared by the core reset");
+    reg_expect(ADDR_LINE_COUNT, 0, '1, "LINE_COUNT once OVERFLOW_LINES reads 0 after a core reset");
+    $display("core reset %0d: counts read 0 %0.1f cfg_clk cycles after the release, first read %0d of %0d and %0d",
+             round, ($realtime - released) / CFG_PERIOD, data, count_before, overflows_before);
+    wait_register(ADDR_INFO, INFO_CORE_IN_RESET | INFO_UPDATE_BUSY, 0, 3000, "core out of reset");
+    core_params = reg_params;
+    clear_status();
+  end
+
+  // The register side alone in reset: the first access finds 0 or the counts, which arrive within 24 cycles
+  prefix.delete();
+  prefix.push_back(0);
+  for (int number = 0; number < 3; number++) begin
+    line(number == 1 ? 512 + 95 : 95 + number);
+    prefix.push_back(overflows_since_core_reset);
+  end
+  wait_drained(30000);
+  wait_register(ADDR_LINE_COUNT, '1, 32'(lines_since_core_reset), 2000, "LINE_COUNT before a register reset");
+  @(negedge clk);
+  #1.3;
+  reset_pulse(0, 1, RESET_MIN);
+  released = $realtime;
+  reg_params = PARAMS_RESET;
+  reg_read(ADDR_OVERFLOW_LINES, data);
+  if (data != 0 && data != 32'(overflows_since_core_reset))
+    fail($sformatf("first OVERFLOW_LINES read after a register reset gave %0d, expected 0 or %0d",
+                   data, overflows_since_core_reset));
+  poll_seen(ADDR_OVERFLOW_LINES, '1, 32'(overflows_since_core_reset), "OVERFLOW_LINES after a register reset", seen);
+  $display("register reset: first OVERFLOW_LINES read %0d, counts back %0.2f cfg_clk cycles after the release (limit %0d)",
+           data, (seen - released) / CFG_PERIOD, COUNT_ARRIVAL_CYCLES);
+  if (seen - released > COUNT_ARRIVAL_CYCLES * CFG_PERIOD)
+    fail($sformatf("OVERFLOW_LINES back %0.2f cfg_clk cycles after the register reset", (seen - released) / CFG_PERIOD));
+  expect_counts_agree(prefix, "after a register reset", lines);
+  reg_expect(ADDR_LINE_COUNT, 32'(lines_since_core_reset), '1, "LINE_COUNT after a register reset");
+  wait_update();
+  core_params = PARAMS_RESET;
+
+  foreach (bound_worst[what])
+    $display("bound %s: worst %0.2f cfg_clk cycles over %0d events (limit %0d)", what, bound_worst[what],
+             bound_events[what], BOUND_CYCLES);
+  if (bound_worst.size() != 6) fail($sformatf("%0d of 6 bounds measured", bound_worst.size()));
+endtask
+
+// OVERFLOW_LINES through its wrap at 2^16, with LINE_COUNT read around each read of it
+task automatic test_overflow_wrap();
+  params_t p;
+  logic [31:0] count_first;
+  logic [31:0] overflows;
+  logic [31:0] count_last;
+  int low;
+  int high;
+  int reads;
+  bit seen_top;
+  bit seen_wrap;
+  realtime start;
+
+  watchdog_ns = 7.5e8;
+  p = PARAMS_RUN;
+  p.slots = 3'd0;
+  p.peak_limit = 16'd0;
+  bring_up(FILL_WORD, p);
+  follow_stream = 0;
+  wrap_target = 32'h1_0000 + 2;
+  @(negedge clk);
+  wrap_drive = 1;
+
+  reads = 0;
+  seen_top = 0;
+  seen_wrap = 0;
+  while (wrap_tail < BEATS - 1) begin
+    reg_read(ADDR_LINE_COUNT, count_first);
+    reg_read(ADDR_OVERFLOW_LINES, overflows);
+    reg_read(ADDR_LINE_COUNT, count_last);
+    reads++;
+    low = wrap_overflows(int'(count_first));
+    high = wrap_overflows(int'(count_last));
+    if (count_first > count_last || int'(count_last) > wrap_lines || overflows > 32'hFFFF || 32'(overflows - low) % 32'h1_0000 > high - low)
+      fail($sformatf("OVERFLOW_LINES %0d between LINE_COUNT reads of %0d and %0d, which give %0d to %0d",
+                     overflows, count_first, count_last, low % 32'h1_0000, high % 32'h1_0000));
+    if (overflows == 32'hFFFF) seen_top = 1;
+    if (seen_top && overflows == 0 && count_first == count_last) seen_wrap = 1;
+
+    // Reads go on without a pause only around the wrap
+    if (wrap_overflows(wrap_lines) < 32'hFFF0 || wrap_overflows(wrap_lines) > 32'h1_0000) #(100 * CFG_PERIOD);
+  end
+
+  start = $realtime;
+  while (wrap_lines_out < wrap_lines || code_valid) begin
+    @(negedge clk);
+    if ($realtime - start > 100000) begin
+      fail($sformatf("%0d of %0d lines came out", wrap_lines_out, wrap_lines));
+      break;
+    end
+  end
+  wrap_drive = 0;
+  #(BOUND_CYCLES * CFG_PERIOD);
+  reg_expect(ADDR_LINE_COUNT, 32'(wrap_lines), '1, "LINE_COUNT after the wrap");
+  reg_expect(ADDR_OVERFLOW_LINES, 32'(wrap_target % 32'h1_0000), '1, "OVERFLOW_LINES after the wrap");
+  reg_expect(ADDR_STATUS, STATUS_OVERFLOW | STATUS_SHORT_LINE, '1, "STATUS after the wrap");
+  if (!seen_top || !seen_wrap) fail($sformatf("OVERFLOW_LINES not seen at 65535 (%b) and then 0 (%b)", seen_top, seen_wrap));
+  $display("wrap: %0d lines, %0d of them overflowing, %0d sets of count reads, %0d clk cycles",
+           wrap_lines, wrap_overflows(wrap_lines), reads, cycle);
+endtask
diff --git a/tb/lph_tb.sv b/tb/lph_tb.sv
index 58959e0..81b69ae 100644
--- a/tb/lph_tb.sv
+++ b/tb/lph_tb.sv
@@ -151,6 +151,7 @@ module lph_tb;
 
   // vectors
   string test_name;
+  string cases_folder;
   int seed;
   command_t commands [COMMAND_DEPTH];
   logic [143:0] beats [BEAT_DEPTH];
@@ -559,11 +560,14 @@ module lph_tb;
       test_name = $sformatf("%s_%0d", test_name, seed);
     for (int i = 0; i < COMMAND_DEPTH; i++)
       commands[i] = '1;
-    $readmemh($sformatf("tests/cases/%s.cmd", test_name), commands);
-    $readmemh($sformatf("tests/cases/%s.pix", test_name), beats);
-    $readmemh($sformatf("tests/cases/%s.exp", test_name), words);
+    // A patched copy of the design reads its own vectors (+cases=FOLDER).
+    if (!$value$plusargs("cases=%s", cases_folder))
+      cases_folder = "tests/cases";
+    $readmemh($sformatf("%s/%s.cmd", cases_folder, test_name), commands);
+    $readmemh($sformatf("%s/%s.pix", cases_folder, test_name), beats);
+    $readmemh($sformatf("%s/%s.exp", cases_folder, test_name), words);
     if (commands[0].op !== OP_CONFIG) begin
-      fail($sformatf("no vectors for test '%s' in tests/cases", test_name));
+      fail($sformatf("no vectors for test '%s' in %s", test_name, cases_folder));
       $finish;
     end
     for (int i = 0; i < COMMAND_DEPTH; i++)
