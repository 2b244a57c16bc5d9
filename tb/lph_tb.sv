// Self-checking testbench of lph, driven by the reference model's vectors in tests/cases

`timescale 1ns/1ps

module lph_tb;

  localparam int LANES = 16;
  localparam int COMMAND_DEPTH = 4096;
  localparam int BEAT_DEPTH = 16384;
  localparam int WORD_DEPTH = 16384;
  localparam int LINE_WORDS = 1024;
  localparam int LATENCY_LIMIT = 16;
  localparam int LINE_CYCLES_LIMIT = 1056;
  localparam int STALL_LIMIT = 60000;
  localparam int ACK_LIMIT = 2000;
  localparam int POLL_LIMIT = 400;
  localparam int ERROR_LIMIT = 12;
  localparam real CFG_PERIOD_NS = 40.0;
  localparam real WATCHDOG_NS = 3.0e6;

  // vector formats, as written by model/make_cases.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_CONFIG = 8'h01;
  localparam logic [7:0] OP_PIX = 8'h02;
  localparam logic [7:0] OP_WRITE = 8'h03;
  localparam logic [7:0] OP_READ = 8'h04;
  localparam logic [7:0] OP_POLL = 8'h05;
  localparam logic [7:0] OP_BARRIER = 8'h06;
  localparam logic [7:0] OP_DRAIN = 8'h07;
  localparam logic [7:0] OP_READY = 8'h08;
  localparam logic [7:0] OP_HOLDOFF = 8'h09;
  localparam logic [7:0] OP_CHAIN = 8'h0A;
  localparam logic [7:0] OP_STALLS = 8'h0B;

  localparam int FLAG_ASYNC = 0;
  localparam int FLAG_ERR = 1;

  localparam int BEAT_SOL = 0;
  localparam int BEAT_LAST = 1;
  localparam int BEAT_EARLY = 2;
  localparam int BEAT_PERIOD = 3;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_PATTERN = 2;
  localparam int READY_BURSTS = 3;
  localparam int READY_LOW = 4;

  typedef struct packed {
    logic [7:0]  op;
    logic [7:0]  flags;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] aux;
  } command_t;

  typedef struct {
    longint cycle;
    bit     measure;
    int     ready_epoch;
  } line_end_t;

  // clocks and resets
  real period_ns = 8.771;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;

  // device under test
  logic                 pix_valid = 1'b0;
  logic                 pix_ready;
  logic                 pix_sol = 1'b0;
  logic [8*LANES-1:0]   pix_data = '0;
  logic                 code_valid;
  logic                 code_ready = 1'b0;
  logic                 code_sol;
  logic [8*LANES-1:0]   code_data;
  logic [6:0]           code_block;
  logic [2:0]           code_slot;
  logic                 reg_req = 1'b0;
  logic                 reg_we = 1'b0;
  logic [15:0]          reg_addr = '0;
  logic [31:0]          reg_wdata = '0;
  logic                 reg_ack;
  logic                 reg_err;
  logic [31:0]          reg_rdata;
  logic                 chain_w_strobe = 1'b0;
  logic [2:0]           chain_w_slot = '0;
  logic [2:0]           chain_w_index = '0;
  logic                 chain_w_overflow = 1'b0;
  logic                 chain_e_strobe;
  logic [2:0]           chain_e_slot;
  logic [2:0]           chain_e_index;
  logic                 chain_e_overflow;
  logic [8:0]           scan_out;

  // A run with +test_mode=1 holds test_mode high, which opens every clock gate and takes the resets
  // straight from the pins. scan_en stays low because on the stitched netlist it selects every flop's
  // scan input.
  logic                 test_mode = 1'b0;

  initial begin
    int value;
    if ($value$plusargs("test_mode=%d", value))
      test_mode = value != 0;
  end

  lph dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .pix_valid        (pix_valid),
    .pix_ready        (pix_ready),
    .pix_sol          (pix_sol),
    .pix_data         (pix_data),
    .code_valid       (code_valid),
    .code_ready       (code_ready),
    .code_sol         (code_sol),
    .code_data        (code_data),
    .code_block       (code_block),
    .code_slot        (code_slot),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_err          (reg_err),
    .reg_rdata        (reg_rdata),
    .chain_w_strobe   (chain_w_strobe),
    .chain_w_slot     (chain_w_slot),
    .chain_w_index    (chain_w_index),
    .chain_w_overflow (chain_w_overflow),
    .chain_e_strobe   (chain_e_strobe),
    .chain_e_slot     (chain_e_slot),
    .chain_e_index    (chain_e_index),
    .chain_e_overflow (chain_e_overflow),
    .scan_en          (1'b0),
    .test_mode        (test_mode),
    .scan_in          (9'd0),
    .scan_out         (scan_out)
  );

  // vectors
  string test_name;
  int seed;
  command_t commands [COMMAND_DEPTH];
  logic [143:0] beats [BEAT_DEPTH];
  logic [143:0] words [WORD_DEPTH];
  int expected_words = -1;

  // run state
  longint cycle = 0;
  int errors = 0;
  int beat_index = 0;
  int accepted_beats = 0;
  int word_index = 0;
  int register_accesses = 0;
  bit running = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL [%s] cycle %0d: %s", test_name, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL [%s] stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: run did not finish");
    $finish;
  end

  // code_ready generator
  int unsigned ready_mode = READY_HIGH;
  int ready_epoch = 0;
  int unsigned ready_argument = 0;
  logic [31:0] ready_pattern = '1;
  logic [31:0] ready_random = 32'h1;
  logic ready_level = 1'b1;
  int unsigned ready_run = 0;

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  task automatic drive_code_ready();
    ready_random = xorshift(ready_random);
    case (ready_mode)
      READY_RANDOM: code_ready = ready_random[7:0] < ready_argument[7:0];
      READY_PATTERN: begin
        code_ready = ready_pattern[0];
        ready_pattern = {ready_pattern[0], ready_pattern[31:1]};
      end
      READY_BURSTS: begin
        if (ready_run == 0) begin
          ready_level = ~ready_level;
          ready_run = 1 + ready_random[15:0] % ready_argument;
        end else begin
          ready_run = ready_run - 1;
        end
        code_ready = ready_level;
      end
      READY_LOW: code_ready = 1'b0;
      default: code_ready = 1'b1;
    endcase
  endtask

  // chain, checked every cycle
  bit chain_random_overflow = 1'b1;
  int chain_quiet = 0;
  logic previous_strobe;
  logic [2:0] previous_slot;
  logic [2:0] previous_index;
  logic previous_overflow;

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      chain_quiet = 0;
    end else if (chain_quiet < 8) begin
      chain_quiet++;
    end else begin
      if (chain_e_strobe !== previous_strobe || chain_e_slot !== previous_slot)
        fail($sformatf("chain strobe/slot %0b/%0d, expected the west inputs of the cycle before (%0b/%0d)",
                       chain_e_strobe, chain_e_slot, previous_strobe, previous_slot));
      if (chain_e_index !== previous_index + 3'd1)
        fail($sformatf("chain_e_index %0d with chain_w_index %0d", chain_e_index, previous_index));
      if (previous_overflow && chain_e_overflow !== 1'b1)
        fail("chain_e_overflow low one cycle after chain_w_overflow");
    end
    chain_w_strobe = 1'($urandom);
    chain_w_slot = 3'($urandom);
    chain_w_overflow = chain_random_overflow ? 1'($urandom) : 1'b0;
    previous_strobe = chain_w_strobe;
    previous_slot = chain_w_slot;
    previous_index = chain_w_index;
    previous_overflow = chain_w_overflow;
  end

  // code stream monitor
  line_end_t line_ends [$];
  bit stalled = 1'b0;
  logic [143:0] stalled_word;
  int line_words_left = 0;
  int lines_out = 0;
  int bubbles = 0;
  int latency_max = -1;
  int latency_lines = 0;

  always @(negedge clk) begin
    logic [143:0] seen;
    logic [143:0] expected;
    line_end_t line_end;
    int latency;

    // Drive code_ready for the next rising edge before judging the word. The monitor pairs the word with
    // this new value, and a separate falling-edge process writing it would race with this one.
    drive_code_ready();

    seen = {4'd0, code_sol, code_slot, 1'b0, code_block, code_data};

    if (running) begin
      if (stalled && (code_valid !== 1'b1 || seen !== stalled_word))
        fail("code word dropped or changed while code_ready was low");

      if (line_words_left > 0 && code_valid !== 1'b1) begin
        bubbles++;
        if (bubbles <= 4)
          fail($sformatf("readout bubble in line %0d with %0d words left", lines_out - 1, line_words_left));
      end

      // first word of a line: latency from the line's last accepted beat
      if (code_valid === 1'b1 && !stalled && code_sol === 1'b1) begin
        if (line_ends.size() == 0) begin
          fail("code_sol with no line closed");
        end else begin
          line_end = line_ends.pop_front();
          latency = int'(cycle - 1 - line_end.cycle);
          // The limit holds without back-pressure, so a line is measured only when code_ready has been
          // high since the line before it closed.
          if (line_end.measure && line_end.ready_epoch == ready_epoch && ready_mode == READY_HIGH) begin
            latency_lines++;
            if (latency > latency_max)
              latency_max = latency;
            if (latency > LATENCY_LIMIT)
              fail($sformatf("line %0d: %0d cycles from the last pixel beat to the first code word (limit %0d)",
                             lines_out, latency, LATENCY_LIMIT));
          end
          if (line_end.measure)
            $display("[%s] line %0d: first code word %0d cycles after its last beat", test_name, lines_out, latency);
          else
            $display("[%s] line %0d: first code word %0d cycles after the start of line that cut it short",
                     test_name, lines_out, latency);
        end
        lines_out++;
      end

      if (code_valid === 1'b1 && code_ready === 1'b1) begin
        if (expected_words >= 0 && word_index >= expected_words) begin
          fail($sformatf("unexpected code word %0d (block %0d slot %0d)", word_index, code_block, code_slot));
        end else begin
          expected = words[word_index];
          if (seen !== expected)
            fail($sformatf("word %0d (line %0d word %0d): seen sol %0b slot %0d block %0d data %h, expected sol %0b slot %0d block %0d data %h",
                           word_index, word_index / LINE_WORDS, word_index % LINE_WORDS,
                           seen[139], seen[138:136], seen[134:128], seen[127:0],
                           expected[139], expected[138:136], expected[134:128], expected[127:0]));
        end
        word_index++;
        if (code_sol === 1'b1) begin
          if (line_words_left != 0)
            fail($sformatf("code_sol with %0d words of the line before still owed", line_words_left));
          line_words_left = LINE_WORDS - 1;
        end else if (line_words_left > 0) begin
          line_words_left--;
        end
      end
    end

    stalled = code_valid === 1'b1 && code_ready !== 1'b1;
    stalled_word = seen;
  end

  // register port
  command_t register_queue [$];
  bit register_busy = 1'b0;

  function automatic bit registers_idle();
    return register_queue.size() == 0 && !register_busy;
  endfunction

  // Four-phase access; starts and ends just after a cfg_clk falling edge.
  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                                 output logic [31:0] rdata, output logic error);
    int waited;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = wdata;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > ACK_LIMIT) begin
        fail($sformatf("no reg_ack for %s of 0x%04h", write ? "write" : "read", address));
        $finish;
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    error = reg_err;
    reg_req = 1'b0;
    reg_we = 1'($urandom);
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > ACK_LIMIT) begin
        fail($sformatf("reg_ack stuck high after 0x%04h", address));
        $finish;
      end
    end while (reg_ack !== 1'b0);
    register_accesses++;
  endtask

  task automatic register_command(input command_t command);
    logic [31:0] rdata;
    logic error;
    int tries;
    case (command.op)
      OP_WRITE: begin
        register_access(1'b1, command.address, command.data, rdata, error);
        if (error !== command.flags[FLAG_ERR])
          fail($sformatf("write 0x%04h: reg_err %b, expected %b", command.address, error, command.flags[FLAG_ERR]));
        // An asynchronous coefficient write must land before the pixel stream reads its element again;
        // this guards the vectors' timing, not the design.
        if (command.aux != 0 && accepted_beats >= int'(command.aux))
          fail($sformatf("vectors: coefficient write 0x%04h landed after beat %0d", command.address, command.aux));
      end
      OP_READ: begin
        register_access(1'b0, command.address, 32'd0, rdata, error);
        if (error !== command.flags[FLAG_ERR])
          fail($sformatf("read 0x%04h: reg_err %b, expected %b", command.address, error, command.flags[FLAG_ERR]));
        if ((rdata & command.aux) !== command.data)
          fail($sformatf("read 0x%04h: 0x%08h under mask 0x%08h, expected 0x%08h",
                         command.address, rdata & command.aux, command.aux, command.data));
      end
      OP_POLL: begin
        tries = 0;
        do begin
          register_access(1'b0, command.address, 32'd0, rdata, error);
          tries++;
          if (tries > POLL_LIMIT) begin
            fail($sformatf("poll 0x%04h: still 0x%08h under mask 0x%08h, waiting for 0x%08h",
                           command.address, rdata & command.aux, command.aux, command.data));
            break;
          end
        end while (error !== 1'b0 || (rdata & command.aux) !== command.data);
      end
      default: fail($sformatf("bad register command %h", command));
    endcase
  endtask

  initial begin : register_thread
    command_t command;
    forever begin
      @(negedge cfg_clk);
      if (register_queue.size() != 0 && cfg_rst_n === 1'b1) begin
        register_busy = 1'b1;
        command = register_queue.pop_front();
        register_command(command);
        register_busy = 1'b0;
      end
    end
  end

  // Chain register at the release of rst_n. In test_mode the pin resets it directly, so it loads at the
  // first clk edge, and otherwise the reset synchroniser holds it at 0 for two edges.
  task automatic check_chain_release();
    logic [7:0] west;
    logic [7:0] expected;
    int held;

    held = test_mode ? 0 : 2;
    for (int clock_edge = 0; clock_edge < 4; clock_edge++) begin
      @(posedge clk);
      west = {chain_w_strobe, chain_w_slot, chain_w_index + 3'd1, chain_w_overflow};
      @(negedge clk);
      expected = (clock_edge < held) ? 8'd0 : west;
      if ({chain_e_strobe, chain_e_slot, chain_e_index, chain_e_overflow} !== expected)
        fail($sformatf("clk edge %0d after the release of rst_n (test_mode %b): chain_e %b_%03b_%03b_%b, expected %b_%03b_%03b_%b",
                       clock_edge + 1, test_mode, chain_e_strobe, chain_e_slot, chain_e_index, chain_e_overflow,
                       expected[7], expected[6:4], expected[3:1], expected[0]));
    end
  endtask

  // pixel stream
  line_end_t line_end_entry;
  int line_end_epoch = 0;
  longint holdoff_from = 0;
  int holdoff_minimum = 0;
  bit holdoff_armed = 1'b0;
  longint period_previous = -1;
  int line_cycles_max = -1;

  task automatic wait_clk_until_idle();
    int waited = 0;
    while (!registers_idle()) begin
      @(negedge clk);
      waited++;
      if (waited > 40 * STALL_LIMIT) begin
        fail("register port never went idle");
        $finish;
      end
    end
  endtask

  // Inputs change and outputs are sampled at falling edges, so every value is settled around the
  // rising edge that the design samples. A beat seen valid and ready here is taken at the next rising edge.
  task automatic push_beat(input logic [143:0] entry);
    logic [7:0] flags;
    int waited;
    longint taken;
    flags = entry[143:136];
    if (entry[135:128] != 0) begin
      pix_valid = 1'b0;
      repeat (int'(entry[135:128])) @(negedge clk);
    end
    pix_valid = 1'b1;
    pix_sol = flags[BEAT_SOL];
    pix_data = entry[127:0];
    waited = 0;
    while (pix_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > STALL_LIMIT) begin
        fail($sformatf("pix_ready low for %0d cycles at beat %0d", waited, beat_index));
        $finish;
      end
    end
    taken = cycle;
    accepted_beats++;

    if (holdoff_armed) begin
      holdoff_armed = 1'b0;
      $display("[%s] beat %0d held off for %0d cycles (at least %0d expected)",
               test_name, beat_index, taken - holdoff_from, holdoff_minimum);
      if (taken - holdoff_from < holdoff_minimum)
        fail($sformatf("beat %0d accepted %0d cycles after the hold-off began, expected at least %0d",
                       beat_index, taken - holdoff_from, holdoff_minimum));
    end
    if (flags[BEAT_EARLY] || flags[BEAT_LAST]) begin
      line_end_entry.cycle = taken;
      line_end_entry.measure = flags[BEAT_LAST];
      line_end_entry.ready_epoch = line_end_epoch;
      line_ends.push_back(line_end_entry);
      line_end_epoch = ready_epoch;
    end
    if (flags[BEAT_PERIOD]) begin
      if (period_previous >= 0 && int'(taken - period_previous) > line_cycles_max)
        line_cycles_max = int'(taken - period_previous);
      period_previous = taken;
    end

    @(negedge clk);
    pix_valid = 1'b0;
    pix_sol = 1'($urandom);
    pix_data = {$urandom, $urandom, $urandom, $urandom};
  endtask

  // stall window
  bit stall_window = 1'b0;
  int stall_budget = 0;
  int stall_cycles = 0;

  // Counted at the rising edge, where the design decides on the beat offered since the falling edge.
  always @(posedge clk) begin
    if (stall_window && pix_valid === 1'b1 && pix_ready !== 1'b1)
      stall_cycles++;
  end

  task automatic drain(input int count);
    int waited = 0;
    while (word_index < count) begin
      @(negedge clk);
      waited++;
      if (waited > 10 * STALL_LIMIT) begin
        fail($sformatf("%0d code words after %0d cycles, expected %0d", word_index, waited, count));
        $finish;
      end
    end
  endtask

  // sequencer
  initial begin : sequencer
    command_t command;
    int index;
    int settle;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      test_name = $sformatf("%s_%0d", test_name, seed);
    for (int i = 0; i < COMMAND_DEPTH; i++)
      commands[i] = '1;
    $readmemh($sformatf("tests/cases/%s.cmd", test_name), commands);
    $readmemh($sformatf("tests/cases/%s.pix", test_name), beats);
    $readmemh($sformatf("tests/cases/%s.exp", test_name), words);
    if (commands[0].op !== OP_CONFIG) begin
      fail($sformatf("no vectors for test '%s' in tests/cases", test_name));
      $finish;
    end
    for (int i = 0; i < COMMAND_DEPTH; i++)
      if (commands[i].op === OP_END) begin
        expected_words = int'(commands[i].aux);
        break;
      end
    if (expected_words < 0) begin
      fail("vectors have no end command");
      $finish;
    end
    chain_w_index = commands[0].data[2:0];

    // Both resets fall at 1 ns rather than start low, so that the asynchronous resets see an edge
    // and act before the first clock. They are held for ten cfg_clk periods, above the minimum of eight.
    // Vectors may release rst_n some cfg_clk periods after cfg_rst_n, which leaves CORE_RESET set.
    #1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (10) @(posedge cfg_clk);
    #3;
    cfg_rst_n = 1'b1;
    if (commands[0].address != 0) begin
      repeat (int'(commands[0].address)) @(posedge cfg_clk);
      #3;
    end
    rst_n = 1'b1;
    fork
      check_chain_release();
    join_none
    repeat (4) @(negedge cfg_clk);
    @(negedge clk);
    running = 1'b1;

    for (index = 1; index < COMMAND_DEPTH; index++) begin
      command = commands[index];
      case (command.op)
        OP_PIX: begin
          repeat (int'(command.aux)) begin
            push_beat(beats[beat_index]);
            beat_index++;
          end
        end
        OP_WRITE, OP_READ, OP_POLL: begin
          register_queue.push_back(command);
          if (!command.flags[FLAG_ASYNC])
            wait_clk_until_idle();
        end
        OP_BARRIER: wait_clk_until_idle();
        OP_DRAIN: begin
          drain(int'(command.aux));
          settle = int'(command.data);
          repeat (settle) @(negedge cfg_clk);
          @(negedge clk);
        end
        OP_READY: begin
          ready_argument = command.aux;
          ready_pattern = command.data;
          ready_random = command.data | 32'h1;
          ready_mode = int'(command.address);
          ready_epoch++;
        end
        OP_HOLDOFF: begin
          holdoff_from = cycle;
          holdoff_minimum = int'(command.aux);
          holdoff_armed = 1'b1;
        end
        OP_CHAIN: begin
          chain_random_overflow = 1'b0;
          repeat (3) @(negedge clk);
          if (chain_e_overflow !== command.data[0])
            fail($sformatf("chain_e_overflow %b after the last placed line, expected %b",
                           chain_e_overflow, command.data[0]));
          chain_random_overflow = 1'b1;
        end
        OP_STALLS: begin
          if (command.data[0]) begin
            stall_cycles = 0;
            stall_budget = int'(command.aux);
            stall_window = 1'b1;
          end else begin
            stall_window = 1'b0;
            $display("[%s] pix_ready low for %0d cycles with a beat offered, %0d coefficient accesses",
                     test_name, stall_cycles, stall_budget);
            if (stall_cycles > stall_budget)
              fail($sformatf("pix_ready low for %0d cycles with a beat offered, at most %0d expected",
                             stall_cycles, stall_budget));
          end
        end
        OP_END: break;
        default: begin
          fail($sformatf("bad command %0d: %h", index, command));
          $finish;
        end
      endcase
    end

    // wind-down
    drain(expected_words);
    wait_clk_until_idle();
    repeat (2000) @(negedge clk);
    if (line_ends.size() != 0)
      fail($sformatf("%0d closed lines never came out", line_ends.size()));
    if (holdoff_armed)
      fail("hold-off check never saw its beat");
    if (stall_window)
      fail("stall window never closed");
    if (bubbles != 0)
      fail($sformatf("%0d readout bubbles", bubbles));
    if (line_cycles_max >= 0) begin
      $display("FIGURE line_cycles %0d", line_cycles_max);
      if (line_cycles_max > LINE_CYCLES_LIMIT)
        fail($sformatf("line period %0d cycles, limit %0d", line_cycles_max, LINE_CYCLES_LIMIT));
    end
    if (latency_lines > 0)
      $display("FIGURE latency_cycles %0d", latency_max);
    $display("[%s] %0d beats, %0d code words in %0d lines, %0d register accesses, %0d cycles, test_mode %b",
             test_name, accepted_beats, word_index, lines_out, register_accesses, cycle, test_mode);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL [%s] %0d errors", test_name, errors);
    $finish;
  end

endmodule
