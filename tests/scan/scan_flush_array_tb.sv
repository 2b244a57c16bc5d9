// Scan flush of the routed lph_array netlist: a pattern through all 27 chains at the array's own pins
`timescale 1ns / 1ps

module scan_flush_array_tb;

  localparam int INSTANCES = 3;
  localparam int CHAINS = 9 * INSTANCES;
  localparam real SHIFT_PERIOD = 50.0;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // functional outputs are left open
  logic [2:0] pix_ready;
  logic [2:0] code_valid;
  logic [2:0] code_sol;
  logic [383:0] code_data;
  logic [20:0] code_block;
  logic [8:0] code_slot;
  logic [2:0] reg_ack;
  logic [2:0] reg_err;
  logic [95:0] reg_rdata;
  logic chain_e_strobe;
  logic [2:0] chain_e_slot;
  logic [2:0] chain_e_index;
  logic chain_e_overflow;

  lph_array dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .pix_valid        (3'd0),
    .pix_ready        (pix_ready),
    .pix_sol          (3'd0),
    .pix_data         (384'd0),
    .code_valid       (code_valid),
    .code_ready       (3'd0),
    .code_sol         (code_sol),
    .code_data        (code_data),
    .code_block       (code_block),
    .code_slot        (code_slot),
    .reg_req          (3'd0),
    .reg_we           (3'd0),
    .reg_addr         (48'd0),
    .reg_wdata        (96'd0),
    .reg_ack          (reg_ack),
    .reg_err          (reg_err),
    .reg_rdata        (reg_rdata),
    .chain_w_strobe   (1'b0),
    .chain_w_slot     (3'd0),
    .chain_w_index    (3'd0),
    .chain_w_overflow (1'b0),
    .chain_e_strobe   (chain_e_strobe),
    .chain_e_slot     (chain_e_slot),
    .chain_e_index    (chain_e_index),
    .chain_e_overflow (chain_e_overflow),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Both clocks shift at the scan rate and in phase, as in the block's flush.
  always #(SHIFT_PERIOD / 2.0) clk = ~clk;
  always #(SHIFT_PERIOD / 2.0) cfg_clk = ~cfg_clk;

  // The last chain of every instance runs on cfg_clk.
  scan_flush_check #(
    .CHAINS     (CHAINS),
    .CFG_CHAINS ({INSTANCES{9'b1_0000_0000}})
  ) check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
