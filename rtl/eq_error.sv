// Error and adaptation state machine

module eq_error
  import jaluit_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               load,
  input  logic         [1:0] cfg_adaptation,
  input  logic               cfg_clear,
  input  logic         [2:0] cfg_cma_shift,
  input  logic         [2:0] cfg_rde_shift,
  input  logic         [2:0] cfg_dd_shift,
  input  logic         [7:0] cfg_lock_count,
  input  logic        [11:0] cfg_point_threshold,
  input  logic signed  [9:0] z_real,
  input  logic signed  [9:0] z_imag,
  input  logic signed [11:0] magnitude_error,
  input  logic signed [19:0] point_real,
  input  logic signed [19:0] point_imag,
  input  logic               good_ring,
  input  logic               valid,
  output logic         [1:0] state_in_use,
  output logic signed [11:0] e_real,
  output logic signed [11:0] e_imag
);

  logic               config_clk;
  logic         [1:0] adaptation;
  logic         [2:0] cma_shift;
  logic         [2:0] rde_shift;
  logic         [2:0] dd_shift;
  logic         [7:0] lock_count;
  logic        [11:0] point_threshold;

  logic         [1:0] automatic_state;
  logic         [7:0] error_count;
  logic         [7:0] good_count;
  logic         [2:0] shift_in_use;

  logic         [1:0] slot_state [5:9];
  logic         [2:0] slot_shift [5:9];
  logic signed  [9:0] symbol_real [8:9];
  logic signed  [9:0] symbol_imag [8:9];
  logic signed [21:0] blind_real [8:9];
  logic signed [21:0] blind_imag [8:9];

  logic signed [19:0] offset_real;
  logic signed [19:0] offset_imag;
  logic signed [19:0] negated_offset_real;
  logic signed [19:0] negated_offset_imag;
  logic signed [11:0] decision_real;
  logic signed [11:0] decision_imag;
  logic        [11:0] distance_real;
  logic        [11:0] distance_imag;
  logic signed [13:0] margin;
  logic               good_point;
  logic signed [11:0] error_real;
  logic signed [11:0] error_imag;
  logic               counted;
  logic               good;
  logic               block_end;
  logic               locked;
  logic               clear;

  // Gate the in-force configuration
  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      adaptation <= RESET_ADAPTATION;
      cma_shift <= RESET_CMA_SHIFT;
      rde_shift <= RESET_RDE_SHIFT;
      dd_shift <= RESET_DD_SHIFT;
      lock_count <= RESET_LOCK_COUNT;
      point_threshold <= RESET_POINT_THRESHOLD;
    end else begin
      adaptation <= cfg_adaptation;
      cma_shift <= cfg_cma_shift;
      rde_shift <= cfg_rde_shift;
      dd_shift <= cfg_dd_shift;
      lock_count <= cfg_lock_count;
      point_threshold <= cfg_point_threshold;
    end
  end

  // Select the state in use and its shift
  assign state_in_use = (adaptation != 2'd0) ? adaptation : automatic_state;

  always_comb begin
    case (state_in_use)
      STATE_CMA: shift_in_use = cma_shift;
      STATE_RDE: shift_in_use = rde_shift;
      default: shift_in_use = dd_shift;
    endcase
  end

  // Sample the state in stage 5 and carry it with the slot
  always_ff @(posedge clk) begin
    slot_state[5] <= state_in_use;
    slot_shift[5] <= shift_in_use;
    for (int stage = 6; stage <= 9; stage++) begin
      slot_state[stage] <= slot_state[stage - 1];
      slot_shift[stage] <= slot_shift[stage - 1];
    end
  end

  // Form the blind error product
  always_ff @(posedge clk) begin
    blind_real[8] <= 22'(z_real) * 22'(magnitude_error);
    blind_imag[8] <= 22'(z_imag) * 22'(magnitude_error);
    symbol_real[8] <= z_real;
    symbol_imag[8] <= z_imag;
  end

  always_ff @(posedge clk) begin
    blind_real[9] <= blind_real[8];
    blind_imag[9] <= blind_imag[8];
    symbol_real[9] <= symbol_real[8];
    symbol_imag[9] <= symbol_imag[8];
  end

  // Subtract the rounded decided point
  // z - round_8(p) equals (256 z - p + 127) >>> 8 and d - z equals (p + 128 - 256 z) >>> 8, so
  // each difference and its negation come out of one adder each, without a carry chain between.
  assign offset_real = (20'(symbol_real[9]) <<< 8) - point_real + 20'sd127;
  assign offset_imag = (20'(symbol_imag[9]) <<< 8) - point_imag + 20'sd127;
  assign negated_offset_real = point_real - (20'(symbol_real[9]) <<< 8) + 20'sd128;
  assign negated_offset_imag = point_imag - (20'(symbol_imag[9]) <<< 8) + 20'sd128;
  assign decision_real = 12'(offset_real >>> 8);
  assign decision_imag = 12'(offset_imag >>> 8);

  // Check the decision distance
  assign distance_real = decision_real[11] ? 12'(negated_offset_real >>> 8) : 12'(decision_real);
  assign distance_imag = decision_imag[11] ? 12'(negated_offset_imag >>> 8) : 12'(decision_imag);
  assign margin = 14'(point_threshold) - 14'(distance_real) - 14'(distance_imag);
  assign good_point = margin >= 14'sd0;

  // Select the error and shift it
  always_comb begin
    if (slot_state[9] == STATE_DD) begin
      error_real = decision_real;
      error_imag = decision_imag;
    end else begin
      error_real = 12'(blind_real[9] >>> 10);
      error_imag = 12'(blind_imag[9] >>> 10);
    end
  end

  // Both errors stay within 1535 in magnitude, so the saturation to 12 bits never clips
  // and is left out.
  always_ff @(posedge clk) begin
    e_real <= error_real >>> slot_shift[9];
    e_imag <= error_imag >>> slot_shift[9];
  end

  // Count the errors of the blind states
  assign counted = valid && adaptation == 2'd0 && slot_state[9] != STATE_DD;
  assign good = (slot_state[9] == STATE_CMA) ? good_ring : good_point;
  assign block_end = error_count == 8'd255;
  assign locked = good ? 9'(good_count) + 9'd1 >= 9'(lock_count) : good_count >= lock_count;
  assign clear = load && cfg_clear;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      automatic_state <= STATE_CMA;
      error_count <= 8'd0;
      good_count <= 8'd0;
    end else if (counted) begin
      error_count <= error_count + 8'd1;
      if (block_end) begin
        good_count <= 8'd0;
        if (locked && automatic_state != STATE_DD) begin
          automatic_state <= automatic_state + 2'd1;
        end
      end else if (good) begin
        good_count <= good_count + 8'd1;
      end
    end
  end

endmodule
