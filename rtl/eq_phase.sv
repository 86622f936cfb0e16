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

  typedef logic signed [9:0] wave_t [256];

  // Quarter-wave table Q[i] = round(256 sin(2 pi i / 256)), as in eq_sincos
  localparam int QUARTER [65] = '{
    0, 6, 13, 19, 25, 31, 38, 44, 50, 56, 62, 68, 74, 80, 86, 92, 98,
    104, 109, 115, 121, 126, 132, 137, 142, 147, 152, 157, 162, 167,
    172, 177, 181, 185, 190, 194, 198, 202, 206, 209, 213, 216, 220,
    223, 226, 229, 231, 234, 237, 239, 241, 243, 245, 247, 248, 250,
    251, 252, 253, 254, 255, 255, 256, 256, 256
  };

  // Unfold the quarter wave into the signed sine of every 8-bit index
  function automatic wave_t sine_wave();
    wave_t wave;
    for (int index = 0; index < 256; index++) begin
      case (index / 64)
        0: wave[index] = 10'(QUARTER[index % 64]);
        1: wave[index] = 10'(QUARTER[64 - index % 64]);
        2: wave[index] = 10'(-QUARTER[index % 64]);
        default: wave[index] = 10'(-QUARTER[64 - index % 64]);
      endcase
    end
    return wave;
  endfunction

  localparam wave_t SINE = sine_wave();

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

  // Read the signed sine and cosine of both lanes from one table of the whole turn
  // The quarter-wave table with its fold and negation took the longest path of stage 2 behind
  // the lane-1 index. A table of signed values over all 256 indexes reads in one step.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      table_sine[lane] = SINE[lane == 0 ? index0 : index1];
      table_cosine[lane] = SINE[8'((lane == 0 ? index0 : index1) + 8'd64)];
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
