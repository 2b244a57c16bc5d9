// Random pattern into every scan_in, checked at each scan_out after exactly its chain's length
`timescale 1ns / 1ps

module scan_flush_check #(
  parameter int CHAINS = 9,
  parameter logic [CHAINS-1:0] CFG_CHAINS = '0
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MAX_LENGTH = 4096;
  localparam int WINDOW = 128;

  int length [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + WINDOW];
  int checked [CHAINS];
  int wrong [CHAINS];
  int longest;
  int seed;
  int failed;

  initial begin
    scan_in = '0;

    // chain lengths from the flow's chain report
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
        $error("no length given for chain %0d", chain);
        $finish;
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $error("chain %0d: length %0d out of range", chain, length[chain]);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < MAX_LENGTH + WINDOW; bit_index++) begin
        pattern[chain][bit_index] = $urandom_range(1, 0);
      end
      checked[chain] = 0;
      wrong[chain] = 0;
    end

    // Bit k is driven in cycle k and has to show at scan_out exactly length cycles later. Until the
    // first bit arrives, scan_out shows the flops' power-up X, which is not checked.
    for (int cycle = 0; cycle < longest + WINDOW; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + WINDOW) begin
          checked[chain]++;
          if (scan_out[chain] !== pattern[chain][cycle - length[chain]]) begin
            if (wrong[chain] == 0) begin
              $display("chain %0d: scan_out is %b in cycle %0d, expected %b", chain,
                       scan_out[chain], cycle, pattern[chain][cycle - length[chain]]);
            end
            wrong[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // results
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d  %7s  %4d flops  %3d bits checked  %3d wrong", chain,
               CFG_CHAINS[chain] ? "cfg_clk" : "clk", length[chain], checked[chain], wrong[chain]);
      if (wrong[chain] != 0 || checked[chain] != WINDOW) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("scan flush: %0d of %0d chains failed", failed, CHAINS);
    end else begin
      $display("scan flush: all %0d chains passed", CHAINS);
    end
    $finish;
  end

endmodule
