// Four-state reset testbench

`timescale 1ns / 1ps

module reset_x_tb;

  localparam int ResetCycles = `XSIM_RESET_CYCLES;
  localparam int RunCycles = `XSIM_RUN_CYCLES;
  localparam int ReportLimit = 20;

  logic clk;
  logic rst_n;
  logic checking;
  int cycle;
  int unknowns;
  int bits_checked;
  bit passed;

  // Mission clock at 137.5 MHz
  initial clk = 1'b0;
  always #3.636 clk = !clk;

  // Count the outputs with an unknown bit from their first checked cycle on
  task automatic check(input string name, input logic [63:0] value, input int width, input int first_cycle);
    string bits;
    if (cycle >= first_cycle) begin
      bits_checked += width;
      if ($isunknown(value & ((64'd1 << width) - 64'd1))) begin
        unknowns++;
        if (unknowns <= ReportLimit) begin
          bits = "";
          for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
            bits = {bits, value[bit_index] === 1'bx ? "x" : value[bit_index] === 1'bz ? "z" : value[bit_index] ? "1" : "0"};
          end
          $display("xsim: cycle %0d %s = %s", cycle, name, bits);
        end
      end
    end
  endtask

  // Pick one of four fixed sample words
  function automatic logic [63:0] sample_word(input int index);
    case (index % 4)
      0: return 64'h1c2f_e4d1_d11c_2fe4;
      1: return 64'he4d1_1c2f_2fe4_d11c;
      2: return 64'h2fe4_d11c_e41c_1cd1;
      default: return 64'hd11c_2fe4_1ce4_d12f;
    endcase
  endfunction

`ifdef XSIM_TOP

  localparam int BubbleCycles = 8;
  localparam int ConfigCycle = 40;
  localparam int FlushCycles = 64;
  localparam logic [63:0] ControlResetWrite = {24'h0, 32'h0000_0028, 4'h0, 4'h0};

  logic        scan_en;
  logic [19:0] scan_in;
  wire  [19:0] scan_out;
  logic        fe_valid_i;
  logic [1:0]  fe_tag_i;
  logic [63:0] fe_sample_i;
  wire         fe_agc_valid_o;
  wire  [9:0]  fe_agc_level_o;
  wire         fe_timing_valid_o;
  wire  [11:0] fe_timing_error_o;
  wire         sym_valid_o;
  wire  [1:0]  sym_tag_o;
  wire  [39:0] sym_data_o;
  int          words;
  int          symbol_words;
  int          status_words;
  int          agc_updates;
  int          timing_errors;

  jaluit_eq dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .fe_valid_i        (fe_valid_i),
    .fe_tag_i          (fe_tag_i),
    .fe_sample_i       (fe_sample_i),
    .fe_agc_valid_o    (fe_agc_valid_o),
    .fe_agc_level_o    (fe_agc_level_o),
    .fe_timing_valid_o (fe_timing_valid_o),
    .fe_timing_error_o (fe_timing_error_o),
    .sym_valid_o       (sym_valid_o),
    .sym_tag_o         (sym_tag_o),
    .sym_data_o        (sym_data_o)
  );

  // Hold the inputs idle
  task automatic drive_idle();
    scan_en = 1'b0;
    scan_in = '0;
    fe_valid_i = 1'b0;
    fe_tag_i = 2'd0;
    fe_sample_i = '0;
  endtask

  // Present bubbles, then sample words with a frame start, pilots and one configuration word
  task automatic drive_cycle(input int index);
    drive_idle();
    if (index == ConfigCycle) begin
      fe_valid_i = 1'b1;
      fe_tag_i = 2'd3;
      fe_sample_i = ControlResetWrite;
    end else if (index >= BubbleCycles) begin
      fe_valid_i = 1'b1;
      fe_tag_i = words == 0 ? 2'd2 : words % 16 == 8 || words % 16 == 9 ? 2'd1 : 2'd0;
      fe_sample_i = sample_word(words);
      words++;
    end
  endtask

  // Check the functional outputs from the reset edge on, as the interface defines all of them in and after reset.
  // scan_out shows the last flop of each chain, which can be a data register that reset leaves alone, so it is
  // checked once the sample words have flushed the data path.
  task automatic check_outputs();
    check("sym_valid_o", sym_valid_o, 1, 0);
    check("sym_tag_o", sym_tag_o, 2, 0);
    check("fe_agc_valid_o", fe_agc_valid_o, 1, 0);
    check("fe_timing_valid_o", fe_timing_valid_o, 1, 0);
    check("sym_data_o", sym_data_o, 40, 0);
    check("fe_agc_level_o", fe_agc_level_o, 10, 0);
    check("fe_timing_error_o", fe_timing_error_o, 12, 0);
    check("scan_out", scan_out, 20, FlushCycles);
    check_read_enables();
    symbol_words += sym_valid_o === 1'b1 && sym_tag_o !== 2'd3;
    status_words += sym_valid_o === 1'b1 && sym_tag_o === 2'd3;
    agc_updates += fe_agc_valid_o === 1'b1;
    timing_errors += fe_timing_valid_o === 1'b1;
  endtask

  // Check the SRAM read enables of every slice from the reset edge on
  task automatic check_read_enables();
    check("u_slice0 B_MEN", {dut.u_slice0.\u_store/u_sram_high/u_macro .B_MEN,
                            dut.u_slice0.\u_store/u_sram_low/u_macro .B_MEN}, 2, 0);
    check("u_slice1 B_MEN", {dut.u_slice1.\u_store/u_sram_high/u_macro .B_MEN,
                            dut.u_slice1.\u_store/u_sram_low/u_macro .B_MEN}, 2, 0);
    check("u_slice2 B_MEN", {dut.u_slice2.\u_store/u_sram_high/u_macro .B_MEN,
                            dut.u_slice2.\u_store/u_sram_low/u_macro .B_MEN}, 2, 0);
    check("u_slice3 B_MEN", {dut.u_slice3.\u_store/u_sram_high/u_macro .B_MEN,
                            dut.u_slice3.\u_store/u_sram_low/u_macro .B_MEN}, 2, 0);
  endtask

  initial begin
    words = 0;
    symbol_words = 0;
    status_words = 0;
    agc_updates = 0;
    timing_errors = 0;
  end

`else

  localparam int FlushCycles = 16;

  logic        scan_en;
  logic [3:0]  scan_in;
  wire  [3:0]  scan_out;
  logic [1:0]  slice_index;
  logic        chain_lane_i;
  logic [63:0] chain_sample_i;
  wire         chain_lane_o;
  wire  [63:0] chain_sample_o;
  wire  [14:0] psum_real0_o;
  wire  [14:0] psum_imag0_o;
  wire  [14:0] psum_real1_o;
  wire  [14:0] psum_imag1_o;
  logic        err_valid_i;
  logic        err_lane_i;
  logic [11:0] err_real_i;
  logic [11:0] err_imag_i;
  logic        cfg_hold_i;
  logic        cfg_load_i;
  logic        cfg_update_en_i;
  logic        cfg_clear_i;
  logic [3:0]  cfg_step_i;
  logic [4:0]  cfg_delay_i;

  tap_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .slice_index     (slice_index),
    .chain_lane_i    (chain_lane_i),
    .chain_sample_i  (chain_sample_i),
    .chain_lane_o    (chain_lane_o),
    .chain_sample_o  (chain_sample_o),
    .psum_real0_o    (psum_real0_o),
    .psum_imag0_o    (psum_imag0_o),
    .psum_real1_o    (psum_real1_o),
    .psum_imag1_o    (psum_imag1_o),
    .err_valid_i     (err_valid_i),
    .err_lane_i      (err_lane_i),
    .err_real_i      (err_real_i),
    .err_imag_i      (err_imag_i),
    .cfg_hold_i      (cfg_hold_i),
    .cfg_load_i      (cfg_load_i),
    .cfg_update_en_i (cfg_update_en_i),
    .cfg_clear_i     (cfg_clear_i),
    .cfg_step_i      (cfg_step_i),
    .cfg_delay_i     (cfg_delay_i)
  );

  // Hold the sample input at a fixed word and every other input at 0.
  // A sample word of 0 would make every product 0 and hide unknown coefficients from the partial sums.
  task automatic drive_idle();
    scan_en = 1'b0;
    scan_in = '0;
    slice_index = 2'd0;
    chain_lane_i = 1'b0;
    chain_sample_i = sample_word(0);
    err_valid_i = 1'b0;
    err_lane_i = 1'b0;
    err_real_i = '0;
    err_imag_i = '0;
    cfg_hold_i = 1'b0;
    cfg_load_i = 1'b0;
    cfg_update_en_i = 1'b0;
    cfg_clear_i = 1'b0;
    cfg_step_i = '0;
    cfg_delay_i = '0;
  endtask

  task automatic drive_cycle(input int index);
    drive_idle();
  endtask

  // Check the lane bit and the SRAM read enables from the reset edge on, as every edge outside a hold loads the
  // lane from the input and the read enables come from the reset lane line.
  // The other outputs come from chain, product and scan registers that reset leaves alone, so they are checked once
  // the inputs have flushed the chain and the product pipeline.
  task automatic check_outputs();
    check("chain_lane_o", chain_lane_o, 1, 0);
    check("scan_out", scan_out, 4, FlushCycles);
    check("chain_sample_o", chain_sample_o, 64, FlushCycles);
    check("psum_real0_o", psum_real0_o, 15, FlushCycles);
    check("psum_imag0_o", psum_imag0_o, 15, FlushCycles);
    check("psum_real1_o", psum_real1_o, 15, FlushCycles);
    check("psum_imag1_o", psum_imag1_o, 15, FlushCycles);
    check("B_MEN", {dut.\u_store/u_sram_high/u_macro .B_MEN, dut.\u_store/u_sram_low/u_macro .B_MEN}, 2, 0);
  endtask

`endif

  // Sample the outputs in the middle of every cycle from the first cycle after the reset edges
  always @(negedge clk) begin
    if (checking) begin
      check_outputs();
    end
  end

  // Reset for the given cycles, then run with defined inputs
  initial begin
    checking = 1'b0;
    unknowns = 0;
    bits_checked = 0;
    cycle = 0;
    rst_n = 1'b0;
    drive_idle();
`ifndef XSIM_TOP

    // Leave the lane input unknown during reset, as the slice ahead gives it until its own lane register resets
    chain_lane_i = 1'bx;
`endif
    $display("xsim: reset for %0d cycles, then %0d cycles", ResetCycles, RunCycles);
    repeat (ResetCycles) @(posedge clk);
    #1;
    rst_n = 1'b1;
    checking = 1'b1;
    drive_cycle(0);
    for (cycle = 0; cycle < RunCycles; cycle++) begin
      @(posedge clk);
      #1;
      drive_cycle(cycle + 1);
      if ((cycle + 1) % 16 == 0) begin
        $display("xsim: cycle %0d, %0d unknown outputs so far", cycle + 1, unknowns);
      end
    end
    checking = 1'b0;

    $display("FIGURE xsim_bits_checked %0d", bits_checked);
    $display("FIGURE xsim_unknown_outputs %0d", unknowns);
    passed = unknowns == 0 && bits_checked > 0;
`ifdef XSIM_TOP

    // Require valid words of every kind, so that the data outputs were checked while they carried results
    $display("xsim: %0d symbol words, %0d status words, %0d AGC updates, %0d timing errors", symbol_words,
             status_words, agc_updates, timing_errors);
    passed &= symbol_words > 0 && status_words > 0 && agc_updates > 0 && timing_errors > 0;
`endif
    if (passed) begin
      $display("xsim: PASS");
      $finish;
    end else begin
      $display("xsim: FAIL");
      $fatal(1);
    end
  end

endmodule
