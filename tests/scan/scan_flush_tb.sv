// Scan flush of the stitched lph netlist: a random pattern through every chain at once
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 9;
  localparam int CFG_CHAIN = 8;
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
  logic pix_ready;
  logic code_valid;
  logic code_sol;
  logic [127:0] code_data;
  logic [6:0] code_block;
  logic [2:0] code_slot;
  logic reg_ack;
  logic reg_err;
  logic [31:0] reg_rdata;
  logic chain_e_strobe;
  logic [2:0] chain_e_slot;
  logic [2:0] chain_e_index;
  logic chain_e_overflow;

  lph dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .pix_valid        (1'b0),
    .pix_ready        (pix_ready),
    .pix_sol          (1'b0),
    .pix_data         (128'd0),
    .code_valid       (code_valid),
    .code_ready       (1'b0),
    .code_sol         (code_sol),
    .code_data        (code_data),
    .code_block       (code_block),
    .code_slot        (code_slot),
    .reg_req          (1'b0),
    .reg_we           (1'b0),
    .reg_addr         (16'd0),
    .reg_wdata        (32'd0),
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

  // Both clocks shift at the scan rate and in phase. No chain holds flops of both domains.
  always #(SHIFT_PERIOD / 2.0) clk = ~clk;
  always #(SHIFT_PERIOD / 2.0) cfg_clk = ~cfg_clk;

  scan_flush_check #(
    .CHAINS     (CHAINS),
    .CFG_CHAINS (CHAINS'(1) << CFG_CHAIN)
  ) check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
