// Equalizer tap slice

module tap_slice
  import jaluit_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [3:0]                   scan_in,
  output logic [3:0]                   scan_out,
  input  logic [1:0]                   slice_index,
  input  logic                         chain_lane_i,
  input  logic [WORD_BITS-1:0]         chain_sample_i,
  output logic                         chain_lane_o,
  output logic [WORD_BITS-1:0]         chain_sample_o,
  output logic signed [PSUM_BITS-1:0]  psum_real0_o,
  output logic signed [PSUM_BITS-1:0]  psum_imag0_o,
  output logic signed [PSUM_BITS-1:0]  psum_real1_o,
  output logic signed [PSUM_BITS-1:0]  psum_imag1_o,
  input  logic                         err_valid_i,
  input  logic                         err_lane_i,
  input  logic signed [ERROR_BITS-1:0] err_real_i,
  input  logic signed [ERROR_BITS-1:0] err_imag_i,
  input  logic                         cfg_hold_i,
  input  logic                         cfg_load_i,
  input  logic                         cfg_update_en_i,
  input  logic                         cfg_clear_i,
  input  logic [3:0]                   cfg_step_i,
  input  logic [4:0]                   cfg_delay_i
);

  localparam int COEFFICIENT_BITS = 10;
  localparam int SAMPLE_WIDTH = 2 * SAMPLE_BITS;
  localparam int LANE_BITS = TAPS * SAMPLE_WIDTH;

  logic [TAPS+1:0][SAMPLE_WIDTH-1:0]  window;
  logic signed [COEFFICIENT_BITS-1:0] coefficient_real [TAPS];
  logic signed [COEFFICIENT_BITS-1:0] coefficient_imag [TAPS];
  logic signed [PSUM_BITS-1:0]        psum_real [2];
  logic signed [PSUM_BITS-1:0]        psum_imag [2];
  logic [LANE_BITS-1:0]               store_window;
  logic                               store_filled;
  logic [3:0]                         unused_scan_in;

  // Leave the scan chains to scan insertion
  assign scan_out = '0;
  assign unused_scan_in = scan_in;

  slice_chain u_chain (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .slice_index    (slice_index),
    .hold_i         (cfg_hold_i),
    .lane_i         (chain_lane_i),
    .sample_i       (chain_sample_i),
    .lane_o         (chain_lane_o),
    .sample_o       (chain_sample_o),
    .window_o       (window)
  );

  slice_fir u_fir (
    .clk                (clk),
    .window_i           (window),
    .coefficient_real_i (coefficient_real),
    .coefficient_imag_i (coefficient_imag),
    .psum_real_o        (psum_real),
    .psum_imag_o        (psum_imag)
  );

  assign psum_real0_o = psum_real[0];
  assign psum_imag0_o = psum_imag[0];
  assign psum_real1_o = psum_real[1];
  assign psum_imag1_o = psum_imag[1];

  slice_store u_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slice_index  (slice_index),
    .chain_lane_i (chain_lane_o),
    .window_i     (window),
    .cfg_load_i   (cfg_load_i),
    .cfg_delay_i  (cfg_delay_i),
    .lane_i       (err_lane_i),
    .window_o     (store_window),
    .filled_o     (store_filled)
  );

  slice_update u_update (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .slice_index        (slice_index),
    .err_valid_i        (err_valid_i),
    .err_real_i         (err_real_i),
    .err_imag_i         (err_imag_i),
    .cfg_load_i         (cfg_load_i),
    .cfg_update_en_i    (cfg_update_en_i),
    .cfg_clear_i        (cfg_clear_i),
    .cfg_step_i         (cfg_step_i),
    .store_filled_i     (store_filled),
    .store_window_i     (store_window),
    .coefficient_real_o (coefficient_real),
    .coefficient_imag_o (coefficient_imag)
  );

endmodule
