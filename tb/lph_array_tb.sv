// Testbench of lph_array, three instances streaming side by side and the chain through them

`timescale 1ns/1ps

module lph_array_tb;

  localparam int INSTANCES = 3;
  localparam int LANES = 16;
  localparam int WIDTH = 8 * LANES;
  localparam int BEATS = 1024;
  localparam int ELEMENTS = BEATS * LANES;
  localparam int BLOCK_BEATS = 128 / LANES;
  localparam int BLOCKS = BEATS / BLOCK_BEATS;
  localparam int RING_WORDS = 8 * BEATS;
  localparam realtime CFG_PERIOD = 40.0;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_PEAK_LIMIT = 16'h0002;
  localparam logic [15:0] ADDR_USAGE = 16'h0003;
  localparam logic [15:0] ADDR_EXPOSURE = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0005;
  localparam logic [15:0] ADDR_INFO = 16'h0006;
  localparam logic [15:0] ADDR_LINE_COUNT = 16'h0007;
  localparam logic [15:0] ADDR_COEF_FILL = 16'h0008;
  localparam logic [15:0] ADDR_COEF = 16'h4000;

  localparam logic [31:0] ID_VALUE = {8'h01, 8'(LANES), 16'h4C50};
  localparam logic [31:0] STATUS_OVERFLOW = 32'h1;
  localparam logic [31:0] STATUS_EVENTS = 32'h7;
  localparam logic [31:0] INFO_INDEX = 32'h7;
  localparam logic [31:0] INFO_UPDATE_BUSY = 32'h200;
  localparam logic [31:0] INFO_FILL_BUSY = 32'h400;

  typedef struct packed {
    logic        enable;
    logic [2:0]  slots;
    logic [15:0] peak_limit;
    logic [15:0] usage;
    logic [11:0] exposure;
  } params_t;

  localparam params_t PARAMS_RESET = '{enable: 1'b0, slots: 3'd7, peak_limit: 16'hFFFF,
                                       usage: 16'h0100, exposure: 12'h800};

  localparam int LINE_CYCLES_LIMIT = 1056;
  localparam int CHAIN_HOPS = 3;
  localparam int OVERFLOW_WINDOW = 32;
  localparam int ACK_LIMIT = 2000;
  localparam int POLL_LIMIT = 200;
  localparam int DRAIN_LIMIT = 20000;
  localparam int ERROR_LIMIT = 20;
  localparam int JOB_DEPTH = 8;
  localparam int PERIOD_DEPTH = 16;
  localparam int PHASE_LINES = 6;
  localparam int LIMITED_LINES = 2;
  localparam int COEF_WRITES = 4;
  localparam realtime WATCHDOG_NS = 1.0e6;

  // Model vectors, in the formats that model/make_cases.py writes
  localparam int COMMAND_DEPTH = 4096;
  localparam int VECTOR_DEPTH = 16384;
  localparam int LATENCY_LIMIT = 16;
  localparam int STALL_LIMIT = 60000;
  localparam int CASE_POLL_LIMIT = 400;
  localparam int CASE_ROUNDS = 3;
  localparam int LINE_END_DEPTH = 64;
  localparam realtime ROUND_WATCHDOG_NS = 3.0e6;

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

  // Per-instance programming
  localparam logic [23:0] FILL_WORD [INSTANCES] = '{24'h1F_57E3, 24'h61_41CA, 24'h01_FFFF};
  localparam logic [15:0] USAGE_OF [INSTANCES] = '{16'h0181, 16'h02FF, 16'h7FFF};
  localparam logic [11:0] EXPOSURE_OF [INSTANCES] = '{12'h600, 12'hFFF, 12'hA5B};
  localparam logic [2:0] SLOTS_OF [INSTANCES] = '{3'd7, 3'd3, 3'd0};

  localparam int COEF_ELEMENT [INSTANCES][COEF_WRITES] = '{
    '{0, 5000, 16383, 129},
    '{1, 8191, 8192, 12345},
    '{2, 1023, 1024, 16000}
  };
  localparam logic [23:0] COEF_WORD [INSTANCES][COEF_WRITES] = '{
    '{24'hC3_8CCD, 24'hFF_FFFF, 24'h00_FFFF, 24'h01_0001},
    '{24'h00_0000, 24'h20_4000, 24'hFF_FFFF, 24'h7F_1234},
    '{24'h02_8000, 24'hFF_0000, 24'h10_2222, 24'h03_ABCD}
  };

  // Line patterns
  localparam int STREAM_PATTERN [INSTANCES][PHASE_LINES] = '{
    '{256 + 200, 3, 512 + 1, 40, 512 + 2, 77},
    '{5, 512 + 3, 256 + 255, 9, 512 + 4, 11},
    '{512 + 5, 256 + 1, 13, 512 + 6, 100, 200}
  };
  localparam int LIMITED_PATTERN [INSTANCES][LIMITED_LINES] = '{
    '{512 + 7, 512 + 8},
    '{512 + 9, 2},
    '{512 + 10, 256 + 255}
  };
  localparam logic [2:0] LIMITED_SLOTS [INSTANCES] = '{3'd7, 3'd2, 3'd4};
  localparam logic [15:0] LIMITED_PEAK [INSTANCES] = '{16'd1400, 16'd2500, 16'd256};

  // Clocks
  real period_ns = 8.771;
  realtime clk_high;
  realtime clk_low;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high = $floor(period_ns * 500.0) / 1000.0;
    clk_low = period_ns - clk_high;
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  // cfg_clk is offset so that its edges fall between those of clk
  initial begin
    #13;
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2);
    end
  end

  // Device under test
  logic [INSTANCES-1:0]       pix_valid = '0;
  logic [INSTANCES-1:0]       pix_ready;
  logic [INSTANCES-1:0]       pix_sol = '0;
  logic [INSTANCES*WIDTH-1:0] pix_data = '0;
  logic [INSTANCES-1:0]       code_valid;
  logic [INSTANCES-1:0]       code_ready = '1;
  logic [INSTANCES-1:0]       code_sol;
  logic [INSTANCES*WIDTH-1:0] code_data;
  logic [INSTANCES*7-1:0]     code_block;
  logic [INSTANCES*3-1:0]     code_slot;
  logic [INSTANCES-1:0]       reg_req;
  logic [INSTANCES-1:0]       reg_we;
  logic [INSTANCES*16-1:0]    reg_addr;
  logic [INSTANCES*32-1:0]    reg_wdata;
  logic [INSTANCES-1:0]       reg_ack;
  logic [INSTANCES-1:0]       reg_err;
  logic [INSTANCES*32-1:0]    reg_rdata;
  logic                       chain_w_strobe = 1'b0;
  logic [2:0]                 chain_w_slot = '0;
  logic [2:0]                 chain_w_index = '0;
  logic                       chain_w_overflow = 1'b0;
  logic                       chain_e_strobe;
  logic [2:0]                 chain_e_slot;
  logic [2:0]                 chain_e_index;
  logic                       chain_e_overflow;
  logic [INSTANCES*9-1:0]     scan_out;

  lph_array dut (
    .clk, .rst_n, .cfg_clk, .cfg_rst_n,
    .pix_valid, .pix_ready, .pix_sol, .pix_data,
    .code_valid, .code_ready, .code_sol, .code_data, .code_block, .code_slot,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_err, .reg_rdata,
    .chain_w_strobe, .chain_w_slot, .chain_w_index, .chain_w_overflow,
    .chain_e_strobe, .chain_e_slot, .chain_e_index, .chain_e_overflow,
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   ('0),
    .scan_out
  );

  // Register ports, one requester each
  logic        request [INSTANCES] = '{default: 1'b0};
  logic        request_write [INSTANCES] = '{default: 1'b0};
  logic [15:0] request_address [INSTANCES] = '{default: 16'd0};
  logic [31:0] request_data [INSTANCES] = '{default: 32'd0};

  assign reg_req = {request[2], request[1], request[0]};
  assign reg_we = {request_write[2], request_write[1], request_write[0]};
  assign reg_addr = {request_address[2], request_address[1], request_address[0]};
  assign reg_wdata = {request_data[2], request_data[1], request_data[0]};

  // Run state
  string test_name = "array_workload";
  longint cycle = 0;
  int errors = 0;
  int register_accesses = 0;
  bit armed = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("BENCH FAIL [%s] cycle %0d: %s", test_name, cycle, message);
  endfunction

  // A replayed case gets a longer watchdog for each of its rounds
  initial begin
    string name;

    if ($value$plusargs("test=%s", name) && name.substr(0, 10) == "array_cases")
      #(CASE_ROUNDS * ROUND_WATCHDOG_NS);
    else
      #(WATCHDOG_NS);
    fail("watchdog expired");
    $finish;
  end

  // Reference arithmetic, each narrowing rounds half up and saturates
  function automatic logic [7:0] code_of(logic [15:0] lum, logic [7:0] aging, logic [15:0] usage,
                                         logic [11:0] exposure, logic [7:0] density);
    longint unsigned age;
    longint unsigned gain;
    longint unsigned exposed;
    longint unsigned code;

    age = (64'(aging) * 64'(usage) + 64'd1) >> 1;
    if (age > 64'hFFFF)
      age = 64'hFFFF;
    gain = (64'(lum) * age + 64'h4000) >> 15;
    if (gain > 64'hFFFF)
      gain = 64'hFFFF;
    exposed = 64'(density) * 64'(exposure);
    code = (gain * exposed + 64'h200_0000) >> 26;
    if (code > 64'hFF)
      code = 64'hFF;
    return code[7:0];
  endfunction

  // Density patterns: 256 + d is the constant d, 512 + s leaves about a third of the elements dark,
  // and below 256 every element has a density of 1 to 255
  function automatic logic [7:0] density_of(int pattern, int beat, int lane);
    int hash;

    if (pattern >= 512) begin
      hash = (beat * 53 + lane * 97 + (beat / 8) * 11 + (pattern - 512) * 37) % 253;
      return (hash % 3 == 0) ? 8'd0 : 8'(hash + 1);
    end
    if (pattern >= 256)
      return 8'(pattern - 256);
    hash = (beat * 131 + lane * 29 + pattern * 71) % 255;
    return 8'(hash + 1);
  endfunction

  function automatic logic [WIDTH-1:0] beat_data(int pattern, int beat);
    logic [WIDTH-1:0] data;

    for (int lane = 0; lane < LANES; lane++)
      data[8*lane +: 8] = density_of(pattern, beat, lane);
    return data;
  endfunction

  function automatic logic [31:0] ctrl_word(params_t p);
    return {25'd0, p.slots, 3'd0, p.enable};
  endfunction

  // Expected words, a ring per instance, with sol, slot and block in the tag
  logic [23:0] coef_model [INSTANCES][ELEMENTS];
  logic [WIDTH-1:0] ring_data [INSTANCES][RING_WORDS];
  logic [10:0] ring_tag [INSTANCES][RING_WORDS];
  int ring_head [INSTANCES] = '{default: 0};
  int ring_count [INSTANCES] = '{default: 0};
  logic [7:0] line_codes [ELEMENTS];
  int slot_blocks [INSTANCES][8] = '{default: '{default: 0}};

  function automatic void expect_word(int unit, logic [WIDTH-1:0] data, logic sol, logic [2:0] slot,
                                      logic [6:0] block);
    int index;

    index = (ring_head[unit] + ring_count[unit]) % RING_WORDS;
    ring_data[unit][index] = data;
    ring_tag[unit][index] = {sol, slot, block};
    ring_count[unit]++;
  endfunction

  // Codes of one line, first-fit placement, then the words in readout order. Returns the line's overflow.
  function automatic bit expect_line(int unit, int pattern, params_t p);
    int count [BLOCKS];
    logic [2:0] slot_of [BLOCKS];
    int load [8];
    logic [23:0] word;
    logic [WIDTH-1:0] data;
    bit overflow;
    bit placed;
    bit first;
    int element;

    for (int block = 0; block < BLOCKS; block++)
      count[block] = 0;
    for (int beat = 0; beat < BEATS; beat++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        element = beat * LANES + lane;
        word = coef_model[unit][element];
        line_codes[element] = code_of(word[15:0], word[23:16], p.usage, p.exposure, density_of(pattern, beat, lane));
        if (line_codes[element] != 8'd0)
          count[beat / BLOCK_BEATS]++;
      end
    end

    for (int s = 0; s < 8; s++)
      load[s] = 0;
    overflow = 1'b0;
    for (int block = 0; block < BLOCKS; block++) begin
      placed = 1'b0;
      for (int s = 0; s <= int'(p.slots) && !placed; s++) begin
        if (load[s] + count[block] <= int'(p.peak_limit)) begin
          load[s] += count[block];
          slot_of[block] = 3'(s);
          placed = 1'b1;
        end
      end
      if (!placed) begin
        load[p.slots] += count[block];
        slot_of[block] = p.slots;
        overflow = 1'b1;
      end
      slot_blocks[unit][slot_of[block]]++;
    end

    if (ring_count[unit] + BEATS > RING_WORDS) begin
      fail($sformatf("instance %0d: more than %0d code words expected", unit, RING_WORDS));
      return overflow;
    end
    first = 1'b1;
    for (int s = 0; s <= int'(p.slots); s++) begin
      for (int block = 0; block < BLOCKS; block++) begin
        if (slot_of[block] != 3'(s))
          continue;
        for (int w = 0; w < BLOCK_BEATS; w++) begin
          for (int lane = 0; lane < LANES; lane++)
            data[8*lane +: 8] = line_codes[(block * BLOCK_BEATS + w) * LANES + lane];
          expect_word(unit, data, first, 3'(s), 7'(block));
          first = 1'b0;
        end
      end
    end
    return overflow;
  endfunction

  // Line jobs of the pixel driver
  typedef struct packed {
    int   pattern;
    logic overflow;
  } line_job_t;

  params_t unit_params [INSTANCES];
  line_job_t jobs [INSTANCES][JOB_DEPTH];
  int job_head [INSTANCES] = '{default: 0};
  int job_tail [INSTANCES] = '{default: 0};
  bit sending [INSTANCES] = '{default: 1'b0};
  int beat_of [INSTANCES] = '{default: 0};
  int pattern_of [INSTANCES] = '{default: 0};
  int lines_queued [INSTANCES] = '{default: 0};
  bit lines_overflowed [INSTANCES] = '{default: 1'b0};

  function automatic void queue_line(int unit, int pattern);
    line_job_t job;

    if (job_tail[unit] - job_head[unit] >= JOB_DEPTH) begin
      fail($sformatf("instance %0d: more than %0d lines queued", unit, JOB_DEPTH));
      return;
    end
    job.pattern = pattern;
    job.overflow = expect_line(unit, pattern, unit_params[unit]);
    jobs[unit][job_tail[unit] % JOB_DEPTH] = job;
    job_tail[unit]++;
    lines_queued[unit]++;
    lines_overflowed[unit] |= job.overflow;
  endfunction

  function automatic bit streams_busy();
    for (int unit = 0; unit < INSTANCES; unit++)
      if (job_head[unit] != job_tail[unit] || sending[unit] || ring_count[unit] != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // Line period of instance 0
  bit measure_period = 1'b0;
  longint first_beats [PERIOD_DEPTH];
  int first_beat_count = 0;

  // Chain model
  typedef struct packed {
    logic       strobe;
    logic [2:0] slot;
    logic [2:0] index;
    logic       overflow;
  } chain_t;

  chain_t west_history [CHAIN_HOPS] = '{default: '0};
  bit chain_check = 1'b0;
  bit chain_random_index = 1'b0;
  bit chain_random_overflow = 1'b0;
  logic [2:0] chain_index_hold = 3'd0;
  bit overflow_flag [INSTANCES] = '{default: 1'b0};
  bit overflow_pending [INSTANCES] = '{default: 1'b0};
  longint overflow_since [INSTANCES] = '{default: 0};

  // Code stream state
  int words_out [INSTANCES] = '{default: 0};
  int lines_out [INSTANCES] = '{default: 0};
  int words_left [INSTANCES] = '{default: 0};
  int bubbles = 0;

  // Replay of the model's cases, one case per instance and round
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

  bit replaying = 1'b0;
  string case_name [INSTANCES];
  command_t case_commands [INSTANCES][COMMAND_DEPTH];
  logic [143:0] case_beats [INSTANCES][VECTOR_DEPTH];
  logic [143:0] case_words [INSTANCES][VECTOR_DEPTH];
  int case_words_expected [INSTANCES];
  command_t load_commands [COMMAND_DEPTH];
  logic [143:0] load_vectors [VECTOR_DEPTH];

  bit case_running [INSTANCES] = '{default: 1'b0};
  int case_beat_index [INSTANCES];
  int case_beats_accepted [INSTANCES];
  int case_word_index [INSTANCES];
  int case_lines_out [INSTANCES];
  line_end_t line_ends [INSTANCES][LINE_END_DEPTH];
  int line_end_head [INSTANCES];
  int line_end_tail [INSTANCES];
  bit case_stalled [INSTANCES];
  logic [143:0] case_stalled_word [INSTANCES];
  int case_words_left [INSTANCES];
  int latency_max [INSTANCES];
  int latency_lines [INSTANCES];

  // code_ready generator of each instance
  int unsigned ready_mode [INSTANCES];
  int ready_epoch [INSTANCES];
  int unsigned ready_argument [INSTANCES];
  logic [31:0] ready_pattern [INSTANCES];
  logic [31:0] ready_random [INSTANCES];
  logic ready_level [INSTANCES];
  int unsigned ready_run [INSTANCES];

  // Pixel side of each instance
  int line_end_epoch [INSTANCES];
  longint holdoff_from [INSTANCES];
  int holdoff_minimum [INSTANCES];
  bit holdoff_armed [INSTANCES];
  longint period_previous [INSTANCES];
  int case_line_cycles_max [INSTANCES];
  bit stall_window [INSTANCES];
  int stall_budget [INSTANCES];
  int stall_cycles [INSTANCES];

  // Register queue of each instance
  command_t register_queue [INSTANCES][COMMAND_DEPTH];
  int register_head [INSTANCES] = '{default: 0};
  int register_tail [INSTANCES] = '{default: 0};
  bit register_busy [INSTANCES] = '{default: 1'b0};

  // Overflow flag of each instance as far as the vectors tell it: -1 while a line may change it
  int overflow_known [INSTANCES];
  int west_quiet = 0;
  int chain_checks = 0;

  function automatic void check_word(int unit);
    logic [WIDTH-1:0] data;
    logic [10:0] tag;
    logic [10:0] expected_tag;
    logic [WIDTH-1:0] expected_data;

    data = code_data[WIDTH*unit +: WIDTH];
    tag = {code_sol[unit], code_slot[3*unit +: 3], code_block[7*unit +: 7]};

    if (ring_count[unit] == 0) begin
      fail($sformatf("instance %0d: code word with none expected (sol %0b slot %0d block %0d)",
                     unit, tag[10], tag[9:7], tag[6:0]));
    end else begin
      expected_data = ring_data[unit][ring_head[unit]];
      expected_tag = ring_tag[unit][ring_head[unit]];
      ring_head[unit] = (ring_head[unit] + 1) % RING_WORDS;
      ring_count[unit]--;
      if (tag !== expected_tag)
        fail($sformatf("instance %0d word %0d of line %0d: sol %0b slot %0d block %0d, expected sol %0b slot %0d block %0d",
                       unit, words_out[unit] % BEATS, words_out[unit] / BEATS, tag[10], tag[9:7], tag[6:0],
                       expected_tag[10], expected_tag[9:7], expected_tag[6:0]));
      else if (data !== expected_data)
        fail($sformatf("instance %0d word %0d of line %0d (block %0d): codes %h, expected %h",
                       unit, words_out[unit] % BEATS, words_out[unit] / BEATS, tag[6:0], data, expected_data));
    end
    words_out[unit]++;

    if (tag[10] === 1'b1) begin
      if (words_left[unit] != 0)
        fail($sformatf("instance %0d: code_sol with %0d words of the line before still owed", unit, words_left[unit]));
      words_left[unit] = BEATS - 1;
      lines_out[unit]++;
    end else if (words_left[unit] > 0) begin
      words_left[unit]--;
    end
  endfunction

  // code_ready is held high, so a line must come out without a gap
  function automatic void watch_codes(int unit);
    if ($isunknown(code_valid[unit])) begin
      fail($sformatf("instance %0d: code_valid unknown", unit));
    end else if (code_valid[unit] && code_ready[unit]) begin
      check_word(unit);
    end else if (words_left[unit] > 0) begin
      bubbles++;
      if (bubbles <= 4)
        fail($sformatf("instance %0d: readout gap with %0d words of the line left", unit, words_left[unit]));
    end
  endfunction

  function automatic void line_closed(int unit);
    line_job_t job;

    job = jobs[unit][job_head[unit] % JOB_DEPTH];
    if (chain_check && job.overflow != overflow_flag[unit]) begin
      overflow_pending[unit] = 1'b1;
      overflow_since[unit] = cycle;
    end
  endfunction

  function automatic void drive_pixels(int unit);
    if (!sending[unit] && job_head[unit] != job_tail[unit]) begin
      sending[unit] = 1'b1;
      beat_of[unit] = 0;
      pattern_of[unit] = jobs[unit][job_head[unit] % JOB_DEPTH].pattern;
    end

    if (sending[unit]) begin
      pix_valid[unit] = 1'b1;
      pix_sol[unit] = beat_of[unit] == 0;
      pix_data[WIDTH*unit +: WIDTH] = beat_data(pattern_of[unit], beat_of[unit]);
    end else begin
      pix_valid[unit] = 1'b0;
      pix_sol[unit] = 1'($urandom);
      pix_data[WIDTH*unit +: WIDTH] = {$urandom, $urandom, $urandom, $urandom};
    end

    // taken at the next rising edge
    if (pix_valid[unit] && pix_ready[unit] === 1'b1) begin
      if (unit == 0 && beat_of[unit] == 0 && measure_period && first_beat_count < PERIOD_DEPTH) begin
        first_beats[first_beat_count] = cycle;
        first_beat_count++;
      end
      beat_of[unit]++;
      if (beat_of[unit] == BEATS) begin
        line_closed(unit);
        sending[unit] = 1'b0;
        job_head[unit]++;
      end
    end
  endfunction

  // The chain is compared with the west inputs driven three falling edges earlier, one hop per instance
  function automatic void watch_chain();
    chain_t west;
    logic settled;
    bit pending;

    west = west_history[CHAIN_HOPS-1];
    if (chain_e_strobe !== west.strobe || chain_e_slot !== west.slot)
      fail($sformatf("chain_e strobe/slot %0b/%0d, expected %0b/%0d from three cycles before",
                     chain_e_strobe, chain_e_slot, west.strobe, west.slot));
    if (chain_e_index !== west.index + 3'(CHAIN_HOPS))
      fail($sformatf("chain_e_index %0d, expected %0d from chain_w_index %0d three cycles before",
                     chain_e_index, west.index + 3'(CHAIN_HOPS), west.index));

    // During a replay the flags are checked by the vectors' chain commands
    if (replaying) begin
      if (west.overflow && chain_e_overflow !== 1'b1)
        fail("chain_e_overflow low three cycles after chain_w_overflow");
      return;
    end

    settled = west.overflow;
    pending = 1'b0;
    for (int unit = 0; unit < INSTANCES; unit++) begin
      if (overflow_pending[unit])
        pending = 1'b1;
      else
        settled |= overflow_flag[unit];
    end

    if (!pending) begin
      if (chain_e_overflow !== settled)
        fail($sformatf("chain_e_overflow %b, expected %b", chain_e_overflow, settled));
      return;
    end

    // An instance whose last line changes its flag may show the change anywhere in the window
    if (settled && chain_e_overflow !== 1'b1)
      fail("chain_e_overflow low while an overflow is known to the west or in an instance");
    for (int unit = 0; unit < INSTANCES; unit++) begin
      if (!overflow_pending[unit])
        continue;
      if (!settled && chain_e_overflow === !overflow_flag[unit]) begin
        $display("[%s] chain_e_overflow seen at %0b %0d cycles after the last beat of instance %0d's line",
                 test_name, !overflow_flag[unit], cycle - overflow_since[unit], unit);
        overflow_flag[unit] = !overflow_flag[unit];
        overflow_pending[unit] = 1'b0;
      end else if (cycle - overflow_since[unit] > OVERFLOW_WINDOW) begin
        fail($sformatf("chain_e_overflow did not follow instance %0d's line to %0b within %0d cycles",
                       unit, !overflow_flag[unit], OVERFLOW_WINDOW));
        overflow_flag[unit] = !overflow_flag[unit];
        overflow_pending[unit] = 1'b0;
      end
    end
  endfunction

  function automatic void drive_chain();
    chain_t west;

    west.strobe = 1'($urandom);
    west.slot = 3'($urandom);
    west.index = chain_random_index ? 3'($urandom) : chain_index_hold;
    west.overflow = (chain_random_overflow && west_quiet == 0) ? 1'($urandom) : 1'b0;
    chain_w_strobe = west.strobe;
    chain_w_slot = west.slot;
    chain_w_index = west.index;
    chain_w_overflow = west.overflow;
    for (int hop = CHAIN_HOPS - 1; hop > 0; hop--)
      west_history[hop] = west_history[hop-1];
    west_history[0] = west;
  endfunction

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic void drive_code_ready(int unit);
    ready_random[unit] = xorshift(ready_random[unit]);
    case (ready_mode[unit])
      READY_RANDOM: code_ready[unit] = ready_random[unit][7:0] < ready_argument[unit][7:0];
      READY_PATTERN: begin
        code_ready[unit] = ready_pattern[unit][0];
        ready_pattern[unit] = {ready_pattern[unit][0], ready_pattern[unit][31:1]};
      end
      READY_BURSTS: begin
        if (ready_run[unit] == 0) begin
          ready_level[unit] = ~ready_level[unit];
          ready_run[unit] = 1 + ready_random[unit][15:0] % ready_argument[unit];
        end else begin
          ready_run[unit] = ready_run[unit] - 1;
        end
        code_ready[unit] = ready_level[unit];
      end
      READY_LOW: code_ready[unit] = 1'b0;
      default: code_ready[unit] = 1'b1;
    endcase
  endfunction

  // Code words of a replayed case against its .exp file. code_ready is driven first, so that the
  // word is judged with the value that the next rising edge will see.
  function automatic void watch_case_codes(int unit);
    logic [143:0] seen;
    logic [143:0] expected;
    line_end_t line_end;
    int latency;
    string where;

    drive_code_ready(unit);
    if (!case_running[unit])
      return;

    seen = {4'd0, code_sol[unit], code_slot[3*unit +: 3], 1'b0, code_block[7*unit +: 7],
            code_data[WIDTH*unit +: WIDTH]};
    where = $sformatf("instance %0d (%s)", unit, case_name[unit]);

    if ($isunknown(code_valid[unit]))
      fail($sformatf("%s: code_valid unknown", where));
    if (case_stalled[unit] && (code_valid[unit] !== 1'b1 || seen !== case_stalled_word[unit]))
      fail($sformatf("%s: code word dropped or changed while code_ready was low", where));

    if (case_words_left[unit] > 0 && code_valid[unit] !== 1'b1) begin
      bubbles++;
      if (bubbles <= 4)
        fail($sformatf("%s: readout gap in line %0d with %0d words left", where, case_lines_out[unit] - 1,
                       case_words_left[unit]));
    end

    // First word of a line, timed from the line's last accepted beat
    if (code_valid[unit] === 1'b1 && !case_stalled[unit] && code_sol[unit] === 1'b1) begin
      if (line_end_head[unit] == line_end_tail[unit]) begin
        fail($sformatf("%s: code_sol with no line closed", where));
      end else begin
        line_end = line_ends[unit][line_end_head[unit] % LINE_END_DEPTH];
        line_end_head[unit]++;
        latency = int'(cycle - 1 - line_end.cycle);
        if (line_end.measure && line_end.ready_epoch == ready_epoch[unit] && ready_mode[unit] == READY_HIGH) begin
          latency_lines[unit]++;
          if (latency > latency_max[unit])
            latency_max[unit] = latency;
          if (latency > LATENCY_LIMIT)
            fail($sformatf("%s line %0d: %0d cycles from the last pixel beat to the first code word (limit %0d)",
                           where, case_lines_out[unit], latency, LATENCY_LIMIT));
        end
      end
      case_lines_out[unit]++;
      lines_out[unit]++;
    end

    if (code_valid[unit] === 1'b1 && code_ready[unit] === 1'b1) begin
      if (case_word_index[unit] >= case_words_expected[unit] || case_word_index[unit] >= VECTOR_DEPTH) begin
        fail($sformatf("%s: unexpected code word %0d (block %0d slot %0d)", where, case_word_index[unit],
                       seen[134:128], seen[138:136]));
      end else begin
        expected = case_words[unit][case_word_index[unit]];
        if (seen !== expected)
          fail($sformatf("%s word %0d (line %0d word %0d): seen sol %0b slot %0d block %0d data %h, expected sol %0b slot %0d block %0d data %h",
                         where, case_word_index[unit], case_word_index[unit] / BEATS, case_word_index[unit] % BEATS,
                         seen[139], seen[138:136], seen[134:128], seen[127:0],
                         expected[139], expected[138:136], expected[134:128], expected[127:0]));
      end
      case_word_index[unit]++;
      words_out[unit]++;
      if (code_sol[unit] === 1'b1) begin
        if (case_words_left[unit] != 0)
          fail($sformatf("%s: code_sol with %0d words of the line before still owed", where, case_words_left[unit]));
        case_words_left[unit] = BEATS - 1;
      end else if (case_words_left[unit] > 0) begin
        case_words_left[unit]--;
      end
    end

    case_stalled[unit] = code_valid[unit] === 1'b1 && code_ready[unit] !== 1'b1;
    case_stalled_word[unit] = seen;
  endfunction

  // Counted at the rising edge, where the design decides on the beat offered since the falling edge
  always @(posedge clk) begin
    for (int unit = 0; unit < INSTANCES; unit++)
      if (stall_window[unit] && pix_valid[unit] === 1'b1 && pix_ready[unit] !== 1'b1)
        stall_cycles[unit]++;
  end

  // Every clk input is driven and every clk output judged here, at the falling edge, in one fixed
  // order. A beat or word seen valid and ready is transferred at the next rising edge.
  always @(negedge clk) begin
    if (rst_n === 1'b0) begin
      if (pix_ready !== '0 || code_valid !== '0)
        fail($sformatf("pix_ready %b code_valid %b during core reset", pix_ready, code_valid));
      if ({chain_e_strobe, chain_e_slot, chain_e_index, chain_e_overflow} !== '0)
        fail("chain_e outputs not 0 during core reset");
    end

    for (int unit = 0; unit < INSTANCES; unit++) begin
      if (replaying) begin
        watch_case_codes(unit);
      end else begin
        if (armed)
          watch_codes(unit);
        drive_pixels(unit);
      end
    end

    if (chain_check)
      watch_chain();
    drive_chain();
  end

  // Register access, four-phase, driven at cfg_clk falling edges
  task automatic register_access(input int unit, input logic write, input logic [15:0] address,
                                 input logic [31:0] wdata, output logic [31:0] rdata, output logic error);
    int waited;

    @(negedge cfg_clk);
    request_write[unit] = write;
    request_address[unit] = address;
    request_data[unit] = wdata;
    request[unit] = 1'b1;

    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > ACK_LIMIT) begin
        fail($sformatf("instance %0d: no reg_ack for %s of 0x%04h", unit, write ? "write" : "read", address));
        $finish;
      end
    end while (reg_ack[unit] !== 1'b1);
    rdata = reg_rdata[32*unit +: 32];
    error = reg_err[unit];

    request[unit] = 1'b0;
    request_write[unit] = 1'($urandom);
    request_address[unit] = 16'($urandom);
    request_data[unit] = $urandom;

    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > ACK_LIMIT) begin
        fail($sformatf("instance %0d: reg_ack stuck high after 0x%04h", unit, address));
        $finish;
      end
    end while (reg_ack[unit] !== 1'b0);
    register_accesses++;
  endtask

  task automatic write_register(input int unit, input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;

    register_access(unit, 1'b1, address, data, rdata, error);
    if (error !== 1'b0) begin
      fail($sformatf("instance %0d: write of 0x%08h to 0x%04h refused", unit, data, address));
      return;
    end

    if (address == ADDR_COEF_FILL) begin
      for (int element = 0; element < ELEMENTS; element++)
        coef_model[unit][element] = data[23:0];
    end else if (address >= ADDR_COEF && address < ADDR_COEF + 16'(ELEMENTS)) begin
      coef_model[unit][address - ADDR_COEF] = data[23:0];
    end
  endtask

  task automatic expect_register(input int unit, input logic [15:0] address, input logic [31:0] mask,
                                 input logic [31:0] value);
    logic [31:0] rdata;
    logic error;

    register_access(unit, 1'b0, address, 32'd0, rdata, error);
    if (error !== 1'b0)
      fail($sformatf("instance %0d: read of 0x%04h refused", unit, address));
    else if ((rdata & mask) !== value)
      fail($sformatf("instance %0d: 0x%04h reads 0x%08h under mask 0x%08h, expected 0x%08h",
                     unit, address, rdata & mask, mask, value));
  endtask

  task automatic poll_register(input int unit, input logic [15:0] address, input logic [31:0] mask,
                               input logic [31:0] value);
    logic [31:0] rdata;
    logic error;
    int tries;

    tries = 0;
    do begin
      register_access(unit, 1'b0, address, 32'd0, rdata, error);
      tries++;
      if (tries > POLL_LIMIT) begin
        fail($sformatf("instance %0d: 0x%04h still 0x%08h under mask 0x%08h, waiting for 0x%08h",
                       unit, address, rdata & mask, mask, value));
        return;
      end
    end while (error !== 1'b0 || (rdata & mask) !== value);
  endtask

  task automatic write_parameters(input int unit, input params_t p);
    write_register(unit, ADDR_PEAK_LIMIT, {16'd0, p.peak_limit});
    write_register(unit, ADDR_USAGE, {16'd0, p.usage});
    write_register(unit, ADDR_EXPOSURE, {20'd0, p.exposure});
    write_register(unit, ADDR_CTRL, ctrl_word(p));
    poll_register(unit, ADDR_INFO, INFO_UPDATE_BUSY | INFO_FILL_BUSY, 32'd0);
    unit_params[unit] = p;
  endtask

  // Workload programming
  task automatic program_unit(input int unit);
    params_t p;
    int element;

    expect_register(unit, ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);

    // These writes queue behind the fill and must override its word
    write_register(unit, ADDR_COEF_FILL, {8'd0, FILL_WORD[unit]});
    for (int index = 0; index < COEF_WRITES; index++)
      write_register(unit, ADDR_COEF + 16'(COEF_ELEMENT[unit][index]), {8'd0, COEF_WORD[unit][index]});
    element = COEF_ELEMENT[unit][1];
    expect_register(unit, ADDR_COEF + 16'(element), 32'hFFFF_FFFF, {8'd0, COEF_WORD[unit][1]});
    expect_register(unit, ADDR_COEF + 16'(element - 1), 32'hFFFF_FFFF, {8'd0, FILL_WORD[unit]});

    p = PARAMS_RESET;
    p.enable = 1'b1;
    p.slots = SLOTS_OF[unit];
    p.usage = USAGE_OF[unit];
    p.exposure = EXPOSURE_OF[unit];
    write_parameters(unit, p);
  endtask

  task automatic limit_unit(input int unit);
    params_t p;

    p = unit_params[unit];
    p.slots = LIMITED_SLOTS[unit];
    p.peak_limit = LIMITED_PEAK[unit];
    if (unit == 0)
      p.exposure = 12'hFFF;
    write_parameters(unit, p);
  endtask

  task automatic finish_unit(input int unit);
    expect_register(unit, ADDR_LINE_COUNT, 32'hFFFF_FFFF, 32'(lines_queued[unit]));
    expect_register(unit, ADDR_STATUS, STATUS_EVENTS, lines_overflowed[unit] ? STATUS_OVERFLOW : 32'd0);
  endtask

  task automatic wait_drained();
    int waited;

    waited = 0;
    while (streams_busy()) begin
      @(posedge clk);
      waited++;
      if (waited > DRAIN_LIMIT) begin
        for (int unit = 0; unit < INSTANCES; unit++)
          fail($sformatf("instance %0d: %0d beats into the line, %0d lines queued, %0d words still expected",
                         unit, beat_of[unit], job_tail[unit] - job_head[unit], ring_count[unit]));
        $finish;
      end
    end
  endtask

  // Slot use of the lines just queued, for the log
  function automatic void show_slots(int unit, int lines);
    string text;

    text = "";
    for (int s = 0; s <= int'(unit_params[unit].slots); s++)
      text = {text, $sformatf(" %0d", slot_blocks[unit][s])};
    if (lines_overflowed[unit])
      text = {text, ", overflow"};
    $display("[%s] instance %0d: blocks per slot over %0d lines:%s", test_name, unit, lines, text);
  endfunction

  task automatic run_workload();
    longint spacing;
    longint spacing_max;
    longint steady_cycles;

    fork
      program_unit(0);
      program_unit(1);
      program_unit(2);
    join
    @(posedge clk);

    // Back-to-back lines with every block in slot 0
    for (int unit = 0; unit < INSTANCES; unit++)
      for (int line = 0; line < PHASE_LINES; line++)
        queue_line(unit, STREAM_PATTERN[unit][line]);
    measure_period = 1'b1;
    wait_drained();
    measure_period = 1'b0;

    // Small peak limits, placed first-fit
    fork
      limit_unit(0);
      limit_unit(1);
      limit_unit(2);
    join
    @(posedge clk);
    for (int unit = 0; unit < INSTANCES; unit++) begin
      for (int s = 0; s < 8; s++)
        slot_blocks[unit][s] = 0;
      for (int line = 0; line < LIMITED_LINES; line++)
        queue_line(unit, LIMITED_PATTERN[unit][line]);
      show_slots(unit, LIMITED_LINES);
    end
    wait_drained();

    fork
      finish_unit(0);
      finish_unit(1);
      finish_unit(2);
    join

    // The first spacing is short because the second bank starts empty
    if (first_beat_count != PHASE_LINES) begin
      fail($sformatf("%0d line starts measured on instance 0, expected %0d", first_beat_count, PHASE_LINES));
    end else begin
      spacing_max = 0;
      for (int line = 2; line < PHASE_LINES; line++) begin
        spacing = first_beats[line] - first_beats[line-1];
        if (spacing > spacing_max)
          spacing_max = spacing;
      end
      steady_cycles = first_beats[PHASE_LINES-1] - first_beats[1];
      $display("[%s] first beats of instance 0 at cycles %0d %0d %0d %0d %0d %0d, %0.1f cycles a line in steady state",
               test_name, first_beats[0], first_beats[1], first_beats[2], first_beats[3], first_beats[4],
               first_beats[5], real'(steady_cycles) / real'(PHASE_LINES - 2));
      $display("FIGURE line_cycles %0d", spacing_max);
      if (spacing_max > LINE_CYCLES_LIMIT)
        fail($sformatf("line period %0d cycles, limit %0d", spacing_max, LINE_CYCLES_LIMIT));
    end
  endtask

  // Chain run
  task automatic expect_index(input logic [2:0] west_index);
    logic [2:0] index [INSTANCES];

    for (int unit = 0; unit < INSTANCES; unit++)
      index[unit] = west_index + 3'(unit);
    fork
      expect_register(0, ADDR_INFO, INFO_INDEX, {29'd0, index[0]});
      expect_register(1, ADDR_INFO, INFO_INDEX, {29'd0, index[1]});
      expect_register(2, ADDR_INFO, INFO_INDEX, {29'd0, index[2]});
    join
  endtask

  task automatic run_chain();
    params_t p;

    chain_random_overflow = 1'b1;
    repeat (8) @(posedge clk);
    chain_check = 1'b1;

    expect_index(chain_index_hold);

    // Instance 1 gets one line that overflows its only slot
    write_register(1, ADDR_COEF_FILL, {8'd0, FILL_WORD[1]});
    p = PARAMS_RESET;
    p.enable = 1'b1;
    p.slots = 3'd0;
    p.peak_limit = 16'd100;
    write_parameters(1, p);

    chain_random_index = 1'b1;
    repeat (300) @(posedge clk);
    chain_index_hold = 3'd3;
    chain_random_index = 1'b0;
    repeat (4) @(posedge cfg_clk);
    expect_index(chain_index_hold);

    @(posedge clk);
    queue_line(1, 7);
    if (!lines_overflowed[1])
      fail("bench setup: the overflow line of instance 1 fits its slot");
    wait_drained();
    repeat (OVERFLOW_WINDOW + 8) @(posedge clk);
    if (overflow_pending[1] || !overflow_flag[1])
      fail("chain_e_overflow never showed the overflow of instance 1");
    fork
      expect_register(0, ADDR_STATUS, STATUS_EVENTS, 32'd0);
      expect_register(1, ADDR_STATUS, STATUS_EVENTS, STATUS_OVERFLOW);
      expect_register(2, ADDR_STATUS, STATUS_EVENTS, 32'd0);
    join

    // A clean line takes the instance's contribution away again
    write_register(1, ADDR_STATUS, STATUS_OVERFLOW);
    expect_register(1, ADDR_STATUS, STATUS_EVENTS, 32'd0);
    p.peak_limit = 16'hFFFF;
    write_parameters(1, p);
    @(posedge clk);
    queue_line(1, 8);
    wait_drained();
    repeat (OVERFLOW_WINDOW + 8) @(posedge clk);
    if (overflow_pending[1] || overflow_flag[1])
      fail("chain_e_overflow kept the overflow of instance 1 after a clean line");
    expect_register(1, ADDR_STATUS, STATUS_EVENTS, 32'd0);
    expect_register(1, ADDR_LINE_COUNT, 32'hFFFF_FFFF, 32'd2);
    repeat (100) @(posedge clk);
  endtask

  // Cases of each replay test, rotated so that every instance plays each of them once. The framing
  // case releases the core late, and the resets are shared, so it plays on all three in one round.
  function automatic int rounds_of(string test);
    return (test == "array_cases_framing") ? 1 : CASE_ROUNDS;
  endfunction

  function automatic string case_of(string test, int round, int unit);
    string cases [INSTANCES];

    case (test)
      "array_cases_traffic": cases = '{"traffic", "traffic_2", "traffic_3"};
      "array_cases_params": cases = '{"r3_params", "r4_slots", "r8_fifo"};
      "array_cases_stream": cases = '{"coef_stream", "workload", "r2_latency"};
      "array_cases_framing": cases = '{"r7_framing", "r7_framing", "r7_framing"};
      default: cases = '{"", "", ""};
    endcase
    return cases[(unit + round) % INSTANCES];
  endfunction

  function automatic bit load_case(int unit, string name);
    case_name[unit] = name;
    for (int index = 0; index < COMMAND_DEPTH; index++)
      load_commands[index] = '1;
    $readmemh($sformatf("tests/cases/%s.cmd", name), load_commands);
    if (load_commands[0].op !== OP_CONFIG) begin
      fail($sformatf("no vectors for case '%s' in tests/cases", name));
      return 1'b0;
    end
    case_words_expected[unit] = -1;
    for (int index = 0; index < COMMAND_DEPTH; index++) begin
      case_commands[unit][index] = load_commands[index];
      if (case_words_expected[unit] < 0 && load_commands[index].op === OP_END)
        case_words_expected[unit] = int'(load_commands[index].aux);
    end
    if (case_words_expected[unit] < 0) begin
      fail($sformatf("case '%s' has no end command", name));
      return 1'b0;
    end

    for (int index = 0; index < VECTOR_DEPTH; index++)
      load_vectors[index] = 'x;
    $readmemh($sformatf("tests/cases/%s.pix", name), load_vectors);
    for (int index = 0; index < VECTOR_DEPTH; index++)
      case_beats[unit][index] = load_vectors[index];

    for (int index = 0; index < VECTOR_DEPTH; index++)
      load_vectors[index] = 'x;
    $readmemh($sformatf("tests/cases/%s.exp", name), load_vectors);
    for (int index = 0; index < VECTOR_DEPTH; index++)
      case_words[unit][index] = load_vectors[index];
    return 1'b1;
  endfunction

  // Register side of a replayed case
  task automatic case_register_command(input int unit, input command_t command);
    logic [31:0] rdata;
    logic [31:0] expected;
    logic error;
    int tries;
    string where;

    where = $sformatf("instance %0d (%s)", unit, case_name[unit]);

    // The vectors expect the index of a lone block. Here instance i reads chain_w_index + i.
    expected = command.data;
    if (command.address == ADDR_INFO)
      expected = (expected & ~INFO_INDEX) | ({29'd0, chain_index_hold + 3'(unit)} & command.aux & INFO_INDEX);

    case (command.op)
      OP_WRITE: begin
        register_access(unit, 1'b1, command.address, command.data, rdata, error);
        if (error !== command.flags[FLAG_ERR])
          fail($sformatf("%s: write 0x%04h, reg_err %b, expected %b", where, command.address, error,
                         command.flags[FLAG_ERR]));
        if (command.aux != 0 && case_beats_accepted[unit] >= int'(command.aux))
          fail($sformatf("%s vectors: coefficient write 0x%04h landed after beat %0d", where, command.address,
                         command.aux));
      end
      OP_READ: begin
        register_access(unit, 1'b0, command.address, 32'd0, rdata, error);
        if (error !== command.flags[FLAG_ERR])
          fail($sformatf("%s: read 0x%04h, reg_err %b, expected %b", where, command.address, error,
                         command.flags[FLAG_ERR]));
        if ((rdata & command.aux) !== expected)
          fail($sformatf("%s: read 0x%04h, 0x%08h under mask 0x%08h, expected 0x%08h", where, command.address,
                         rdata & command.aux, command.aux, expected));
      end
      OP_POLL: begin
        tries = 0;
        do begin
          register_access(unit, 1'b0, command.address, 32'd0, rdata, error);
          tries++;
          if (tries > CASE_POLL_LIMIT) begin
            fail($sformatf("%s: poll 0x%04h still 0x%08h under mask 0x%08h, waiting for 0x%08h", where,
                           command.address, rdata & command.aux, command.aux, expected));
            break;
          end
        end while (error !== 1'b0 || (rdata & command.aux) !== expected);
      end
      default: fail($sformatf("%s: bad register command %h", where, command));
    endcase
  endtask

  task automatic case_register_thread(input int unit);
    command_t command;

    forever begin
      if (register_head[unit] != register_tail[unit] && cfg_rst_n === 1'b1) begin
        register_busy[unit] = 1'b1;
        command = register_queue[unit][register_head[unit] % COMMAND_DEPTH];
        register_head[unit]++;
        case_register_command(unit, command);
        register_busy[unit] = 1'b0;
      end else begin
        @(negedge cfg_clk);
      end
    end
  endtask

  initial case_register_thread(0);
  initial case_register_thread(1);
  initial case_register_thread(2);

  task automatic wait_registers_idle(input int unit);
    int waited;

    waited = 0;
    while (register_head[unit] != register_tail[unit] || register_busy[unit]) begin
      @(negedge clk);
      waited++;
      if (waited > 40 * STALL_LIMIT) begin
        fail($sformatf("instance %0d: register port never went idle", unit));
        $finish;
      end
    end
  endtask

  // Pixel side of a replayed case, one beat at a time from a falling edge
  task automatic push_case_beat(input int unit, input logic [143:0] entry);
    logic [7:0] flags;
    int waited;
    longint taken;
    line_end_t line_end;

    flags = entry[143:136];
    if (entry[135:128] != 0) begin
      pix_valid[unit] = 1'b0;
      repeat (int'(entry[135:128])) @(negedge clk);
    end
    pix_valid[unit] = 1'b1;
    pix_sol[unit] = flags[BEAT_SOL];
    pix_data[WIDTH*unit +: WIDTH] = entry[127:0];
    overflow_known[unit] = -1;
    waited = 0;
    while (pix_ready[unit] !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > STALL_LIMIT) begin
        fail($sformatf("instance %0d (%s): pix_ready low for %0d cycles at beat %0d", unit, case_name[unit],
                       waited, case_beat_index[unit]));
        $finish;
      end
    end
    taken = cycle;
    case_beats_accepted[unit]++;

    if (holdoff_armed[unit]) begin
      holdoff_armed[unit] = 1'b0;
      if (taken - holdoff_from[unit] < holdoff_minimum[unit])
        fail($sformatf("instance %0d (%s): beat %0d accepted %0d cycles after the hold-off began, expected at least %0d",
                       unit, case_name[unit], case_beat_index[unit], taken - holdoff_from[unit], holdoff_minimum[unit]));
    end
    if (flags[BEAT_EARLY] || flags[BEAT_LAST]) begin
      line_end.cycle = taken;
      line_end.measure = flags[BEAT_LAST];
      line_end.ready_epoch = line_end_epoch[unit];
      if (line_end_tail[unit] - line_end_head[unit] >= LINE_END_DEPTH)
        fail($sformatf("instance %0d (%s): more than %0d lines closed and not read out", unit, case_name[unit],
                       LINE_END_DEPTH));
      line_ends[unit][line_end_tail[unit] % LINE_END_DEPTH] = line_end;
      line_end_tail[unit]++;
      lines_queued[unit]++;
      line_end_epoch[unit] = ready_epoch[unit];
    end
    if (flags[BEAT_PERIOD]) begin
      if (period_previous[unit] >= 0 && int'(taken - period_previous[unit]) > case_line_cycles_max[unit])
        case_line_cycles_max[unit] = int'(taken - period_previous[unit]);
      period_previous[unit] = taken;
    end

    @(negedge clk);
    pix_valid[unit] = 1'b0;
    pix_sol[unit] = 1'($urandom);
    pix_data[WIDTH*unit +: WIDTH] = {$urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic drain_case(input int unit, input int count);
    int waited;

    waited = 0;
    while (case_word_index[unit] < count) begin
      @(negedge clk);
      waited++;
      if (waited > 10 * STALL_LIMIT) begin
        fail($sformatf("instance %0d (%s): %0d code words after %0d cycles, expected %0d", unit, case_name[unit],
                       case_word_index[unit], waited, count));
        $finish;
      end
    end
  endtask

  // The chain carries the OR of every instance's flag, so a flag of 0 is checked only while every
  // other instance's flag is known.
  task automatic check_case_chain(input int unit, input logic expected);
    bit any_set;
    bit all_known;

    west_quiet++;
    repeat (CHAIN_HOPS + 2) @(negedge clk);
    overflow_known[unit] = int'(expected);
    any_set = 1'b0;
    all_known = 1'b1;
    for (int other = 0; other < INSTANCES; other++) begin
      if (overflow_known[other] == 1)
        any_set = 1'b1;
      if (overflow_known[other] < 0)
        all_known = 1'b0;
    end
    if (any_set || all_known) begin
      chain_checks++;
      if (chain_e_overflow !== any_set)
        fail($sformatf("instance %0d (%s): chain_e_overflow %b after its last placed line, expected %b",
                       unit, case_name[unit], chain_e_overflow, any_set));
    end
    west_quiet--;
  endtask

  task automatic replay_case(input int unit);
    command_t command;
    string where;

    where = $sformatf("instance %0d (%s)", unit, case_name[unit]);
    case_running[unit] = 1'b1;
    for (int index = 1; index < COMMAND_DEPTH; index++) begin
      command = case_commands[unit][index];
      case (command.op)
        OP_PIX: begin
          repeat (int'(command.aux)) begin
            push_case_beat(unit, case_beats[unit][case_beat_index[unit]]);
            case_beat_index[unit]++;
          end
        end
        OP_WRITE, OP_READ, OP_POLL: begin
          register_queue[unit][register_tail[unit] % COMMAND_DEPTH] = command;
          register_tail[unit]++;
          if (!command.flags[FLAG_ASYNC])
            wait_registers_idle(unit);
        end
        OP_BARRIER: wait_registers_idle(unit);
        OP_DRAIN: begin
          drain_case(unit, int'(command.aux));
          repeat (int'(command.data)) @(negedge cfg_clk);
          @(negedge clk);
        end
        OP_READY: begin
          ready_argument[unit] = command.aux;
          ready_pattern[unit] = command.data;
          ready_random[unit] = command.data | 32'h1;
          ready_mode[unit] = int'(command.address);
          ready_epoch[unit]++;
        end
        OP_HOLDOFF: begin
          holdoff_from[unit] = cycle;
          holdoff_minimum[unit] = int'(command.aux);
          holdoff_armed[unit] = 1'b1;
        end
        OP_CHAIN: check_case_chain(unit, command.data[0]);
        OP_STALLS: begin
          if (command.data[0]) begin
            stall_cycles[unit] = 0;
            stall_budget[unit] = int'(command.aux);
            stall_window[unit] = 1'b1;
          end else begin
            stall_window[unit] = 1'b0;
            if (stall_cycles[unit] > stall_budget[unit])
              fail($sformatf("%s: pix_ready low for %0d cycles with a beat offered, at most %0d expected",
                             where, stall_cycles[unit], stall_budget[unit]));
          end
        end
        OP_END: break;
        default: begin
          fail($sformatf("%s: bad command %0d: %h", where, index, command));
          $finish;
        end
      endcase
    end

    // wind-down
    drain_case(unit, case_words_expected[unit]);
    wait_registers_idle(unit);
    repeat (2000) @(negedge clk);
    if (line_end_tail[unit] != line_end_head[unit])
      fail($sformatf("%s: %0d closed lines never came out", where, line_end_tail[unit] - line_end_head[unit]));
    if (holdoff_armed[unit])
      fail($sformatf("%s: hold-off check never saw its beat", where));
    if (stall_window[unit])
      fail($sformatf("%s: stall window never closed", where));
    if (case_line_cycles_max[unit] > LINE_CYCLES_LIMIT)
      fail($sformatf("%s: line period %0d cycles, limit %0d", where, case_line_cycles_max[unit], LINE_CYCLES_LIMIT));
    $display("[%s] instance %0d (%s): %0d beats, %0d code words in %0d lines, latency %0d cycles over %0d lines",
             test_name, unit, case_name[unit], case_beats_accepted[unit], case_word_index[unit],
             case_lines_out[unit], latency_max[unit], latency_lines[unit]);
    case_running[unit] = 1'b0;
  endtask

  function automatic void clear_case_state(int unit);
    case_beat_index[unit] = 0;
    case_beats_accepted[unit] = 0;
    case_word_index[unit] = 0;
    case_lines_out[unit] = 0;
    line_end_head[unit] = 0;
    line_end_tail[unit] = 0;
    case_stalled[unit] = 1'b0;
    case_words_left[unit] = 0;
    latency_max[unit] = -1;
    latency_lines[unit] = 0;
    ready_mode[unit] = READY_HIGH;
    ready_epoch[unit] = 0;
    ready_argument[unit] = 0;
    ready_pattern[unit] = '1;
    ready_random[unit] = 32'h1;
    ready_level[unit] = 1'b1;
    ready_run[unit] = 0;
    line_end_epoch[unit] = 0;
    holdoff_armed[unit] = 1'b0;
    period_previous[unit] = -1;
    case_line_cycles_max[unit] = -1;
    stall_window[unit] = 1'b0;
    stall_cycles[unit] = 0;
    overflow_known[unit] = 0;
    pix_valid[unit] = 1'b0;
  endfunction

  // Each round resets the array and plays one case on every instance at once. The resets are shared,
  // so the cases of a round must release the core at the same time.
  task automatic run_cases();
    int core_release;

    for (int round = 0; round < rounds_of(test_name); round++) begin
      for (int unit = 0; unit < INSTANCES; unit++)
        if (!load_case(unit, case_of(test_name, round, unit)))
          return;
      core_release = int'(case_commands[0][0].address);
      for (int unit = 1; unit < INSTANCES; unit++)
        if (int'(case_commands[unit][0].address) != core_release)
          fail($sformatf("round %0d: cases release the core at different times", round));
      chain_index_hold = case_commands[0][0].data[2:0];
      $display("[%s] round %0d: %s, %s and %s, chain_w_index %0d", test_name, round, case_name[0], case_name[1],
               case_name[2], chain_index_hold);

      // Resets held for ten cfg_clk periods, above the minimum of eight. They fall clear of a clk edge,
      // so that the falling-edge checks see the design already in reset.
      chain_check = 1'b0;
      @(negedge clk);
      for (int unit = 0; unit < INSTANCES; unit++)
        clear_case_state(unit);
      replaying = 1'b1;
      #1;
      rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      repeat (10) @(posedge cfg_clk);
      #3;
      cfg_rst_n = 1'b1;
      if (core_release != 0) begin
        repeat (core_release) @(posedge cfg_clk);
        #3;
      end
      rst_n = 1'b1;
      repeat (4) @(negedge cfg_clk);
      @(negedge clk);
      chain_check = 1'b1;

      fork
        replay_case(0);
        replay_case(1);
        replay_case(2);
      join
    end
    $display("[%s] %0d chain_e_overflow checks", test_name, chain_checks);
    if (chain_checks == 0)
      fail("no chain_e_overflow check was made");
  endtask

  // Sequencer
  initial begin : sequencer
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "array_chain")
      chain_index_hold = 3'd6;

    // Reference arithmetic against the worked example and the all-ones case
    if (code_of(16'h8CCD, 8'hC3, 16'h0181, 12'h600, 8'd200) != 8'd189)
      fail("reference arithmetic misses the worked example (189)");
    if (code_of(16'hFFFF, 8'hFF, 16'hFFFF, 12'hFFF, 8'd255) != 8'd255)
      fail("reference arithmetic does not saturate to 255");

    // Both resets fall after time zero so that the asynchronous resets see an edge
    #1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (10) @(posedge cfg_clk);
    #3;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(negedge cfg_clk);
    @(posedge clk);
    armed = 1'b1;

    case (test_name)
      "array_workload": run_workload();
      "array_chain": run_chain();
      "array_cases_traffic", "array_cases_params", "array_cases_stream", "array_cases_framing": run_cases();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    repeat (20) @(posedge clk);
    for (int unit = 0; unit < INSTANCES; unit++) begin
      if (ring_count[unit] != 0)
        fail($sformatf("instance %0d: %0d code words never came out", unit, ring_count[unit]));
      $display("[%s] instance %0d: %0d lines in, %0d lines and %0d words out", test_name, unit,
               lines_queued[unit], lines_out[unit], words_out[unit]);
    end
    if (bubbles != 0)
      fail($sformatf("%0d readout gaps", bubbles));
    $display("[%s] %0d register accesses, %0d cycles", test_name, register_accesses, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL [%s] %0d errors", test_name, errors);
    $finish;
  end

endmodule
