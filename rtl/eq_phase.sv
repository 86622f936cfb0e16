// Pilot-aided phase estimator

module eq_phase
  import jaluit_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               symbol,
  input  logic               error_lane,
  input  logic               load,
  input  logic signed  [9:0] epsilon,
  input  logic               epsilon_valid,
  input  logic               cfg_phase_tracking,
  input  logic         [3:0] cfg_phase_gain,
  input  logic         [3:0] cfg_frequency_gain,
  input  logic        [19:0] cfg_frequency,
  input  logic               cfg_frequency_write,
  output logic signed  [9:0] cosine0,
  output logic signed  [9:0] sine0,
  output logic signed  [9:0] cosine1,
  output logic signed  [9:0] sine1,
  output logic         [7:0] error_index
);

  logic               config_clk;
  logic               phase_tracking;
  logic         [3:0] phase_gain;
  logic         [3:0] frequency_gain;
  logic               theta_round_enable;
  logic         [3:0] theta_round_bit;
  logic               omega_round_enable;
  logic         [3:0] omega_round_bit;
  logic        [19:0] theta_biased;   // theta + 2048, the rounding of the table index
  logic        [19:0] omega;
  logic        [19:0] lane_phase1;
  logic         [7:0] index0;
  logic         [7:0] index1;
  logic         [8:0] sine_magnitude [2];
  logic               sine_negative [2];
  logic         [8:0] cosine_magnitude [2];
  logic               cosine_negative [2];
  logic signed  [9:0] table_sine [2];
  logic signed  [9:0] table_cosine [2];
  logic               correct;
  logic signed [19:0] scaled_error;
  logic signed [19:0] theta_correction;
  logic signed [19:0] omega_correction;
  logic               theta_round;
  logic               omega_round;
  logic        [19:0] theta_step;

  // Gate the in-force configuration
  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      phase_tracking <= RESET_PHASE_TRACKING;
      phase_gain <= RESET_PHASE_GAIN;
      frequency_gain <= RESET_FREQUENCY_GAIN;
      theta_round_enable <= RESET_PHASE_GAIN != 4'd0;
      theta_round_bit <= RESET_PHASE_GAIN - 4'd1;
      omega_round_enable <= RESET_FREQUENCY_GAIN != 4'd0;
      omega_round_bit <= RESET_FREQUENCY_GAIN - 4'd1;
    end else begin
      phase_tracking <= cfg_phase_tracking;
      phase_gain <= cfg_phase_gain;
      frequency_gain <= cfg_frequency_gain;
      theta_round_enable <= cfg_phase_gain != 4'd0;
      theta_round_bit <= cfg_phase_gain - 4'd1;
      omega_round_enable <= cfg_frequency_gain != 4'd0;
      omega_round_bit <= cfg_frequency_gain - 4'd1;
    end
  end

  // Index the table for both lanes
  // The phase register holds theta plus the rounding offset of the index, so that lane 0 reads
  // its index straight from the register and lane 1 after one addition.
  assign lane_phase1 = theta_biased + omega;
  assign index0 = theta_biased[19:12];
  assign index1 = lane_phase1[19:12];

  eq_sincos u_sincos0 (
    .index            (index0),
    .sine_magnitude   (sine_magnitude[0]),
    .sine_negative    (sine_negative[0]),
    .cosine_magnitude (cosine_magnitude[0]),
    .cosine_negative  (cosine_negative[0])
  );

  eq_sincos u_sincos1 (
    .index            (index1),
    .sine_magnitude   (sine_magnitude[1]),
    .sine_negative    (sine_negative[1]),
    .cosine_magnitude (cosine_magnitude[1]),
    .cosine_negative  (cosine_negative[1])
  );

  // Apply the signs of the table values
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      table_sine[lane] = sine_negative[lane] ? -10'(sine_magnitude[lane]) : 10'(sine_magnitude[lane]);
      table_cosine[lane] = cosine_negative[lane] ? -10'(cosine_magnitude[lane]) : 10'(cosine_magnitude[lane]);
    end
  end

  always_ff @(posedge clk) begin
    cosine0 <= table_cosine[0];
    sine0 <= table_sine[0];
    cosine1 <= table_cosine[1];
    sine1 <= table_sine[1];
    error_index <= error_lane ? index1 : index0;
  end

  // Scale the pilot phase error
  assign correct = epsilon_valid & phase_tracking;
  assign scaled_error = {epsilon, 10'd0};
  assign theta_correction = correct ? scaled_error >>> phase_gain : 20'sd0;
  assign omega_correction = correct ? scaled_error >>> frequency_gain : 20'sd0;

  // Round to nearest by adding the last bit shifted out
  // Which bit that is, and whether a gain of 0 leaves the product unshifted, changes only when the
  // configuration loads, so both are registered with the gains.
  assign theta_round = correct && theta_round_enable && scaled_error[theta_round_bit];
  assign omega_round = correct && omega_round_enable && scaled_error[omega_round_bit];

  // Advance the phase by two symbols
  assign theta_step = symbol ? {omega[18:0], 1'b0} : 20'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      theta_biased <= 20'd2048;
      omega <= 20'd0;
    end else begin
      theta_biased <= theta_biased + theta_step + theta_correction + 20'(theta_round);
      if (load && cfg_frequency_write) begin
        omega <= cfg_frequency;
      end else begin
        omega <= omega + omega_correction + 20'(omega_round);
      end
    end
  end

endmodule
