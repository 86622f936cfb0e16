// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = `SCAN_CHAINS;
  localparam int Cycles = `SCAN_CYCLES;
`ifdef SCAN_WINDOW
  localparam int Window = `SCAN_WINDOW;
`else
  localparam int Window = 200;
`endif

  logic clk;
  logic rst_n;
  logic scan_en;
  logic [Chains-1:0] scan_in;
  wire  [Chains-1:0] scan_out;
  logic [Chains-1:0] sent [Cycles];
  logic [Chains-1:0] seen [Cycles];
  logic [31:0] lfsr [Chains];
  int length [Chains];
  int total;
  bit failed;

  `SCAN_DUT dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
`ifdef SCAN_FRONT_END
    .fe_valid_i  (1'b0),
    .fe_tag_i    (2'd0),
    .fe_sample_i (64'd0),
`endif
    .scan_out (scan_out)
  );

  // Shift clock at 25 MHz
  initial clk = 1'b0;
  always #20 clk = !clk;

  // Shift a different pseudo-random stream into every chain
  initial begin
    rst_n = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    for (int chain = 0; chain < Chains; chain++) begin
      lfsr[chain] = 32'h1234_5678 + 32'h9e37_79b9 * chain;
    end
    $display("scan: shifting %0d cycles through %0d chains", Cycles, Chains);
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
      end
      sent[cycle] = scan_in;
      @(posedge clk);
      #1;
      seen[cycle] = scan_out;
      if ((cycle + 1) % 100 == 0) begin
        $display("scan: cycle %0d of %0d", cycle + 1, Cycles);
      end
    end

    // Find each chain's length as the delay at which the output repeats the input
    total = 0;
    failed = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      length[chain] = -1;
      for (int delay = 1; delay < Cycles - Window && length[chain] < 0; delay++) begin
        bit match;
        match = 1;
        for (int cycle = delay; cycle < Cycles && match; cycle++) begin
          if (seen[cycle - 1][chain] !== sent[cycle - delay][chain]) begin
            match = 0;
          end
        end
        if (match) begin
          length[chain] = delay;
        end
      end
      if (length[chain] < 0) begin
        $display("scan: FAIL chain %0d does not repeat its input", chain);
        failed = 1;
      end else begin
        $display("scan: chain %0d has %0d flops", chain, length[chain]);
        total += length[chain];
      end
    end
    $display("FIGURE scan_flops_in_chains %0d", total);
    if (failed) begin
      $display("scan: FAIL");
    end else begin
      $display("scan: PASS");
    end
    $finish;
  end

endmodule
