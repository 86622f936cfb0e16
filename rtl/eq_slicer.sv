// Ring and point slicer

module eq_slicer
  import jaluit_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               load,
  input  logic               marker_launch,
  input  logic               cfg_modulation,
  input  logic         [9:0] cfg_radius0,
  input  logic         [9:0] cfg_radius1,
  input  logic         [9:0] cfg_radius2,
  input  logic         [9:0] cfg_radius3,
  input  logic         [9:0] cfg_cma_radius,
  input  logic        [11:0] cfg_ring_threshold,
  input  logic               constant_modulus,
  input  logic        [19:0] magnitude,
  input  logic         [9:0] angle,
  input  logic signed  [9:0] pilot_error,
  input  logic               pilot,
  output logic signed [11:0] magnitude_error,
  output logic signed  [9:0] epsilon,
  output logic               epsilon_valid,
  output logic signed [19:0] point_real,
  output logic signed [19:0] point_imag,
  output logic               good_ring
);

  localparam int RESET_SQUARE0 = int'(RESET_RADIUS0) * int'(RESET_RADIUS0);
  localparam int RESET_SQUARE1 = int'(RESET_RADIUS1) * int'(RESET_RADIUS1);
  localparam int RESET_SQUARE2 = int'(RESET_RADIUS2) * int'(RESET_RADIUS2);
  localparam int RESET_SQUARE3 = int'(RESET_RADIUS3) * int'(RESET_RADIUS3);
  localparam int RESET_CMA_SQUARE = int'(RESET_CMA_RADIUS) * int'(RESET_CMA_RADIUS);
  localparam int RESET_SPAN0 = int'(RESET_RADIUS0) + int'(RESET_RADIUS1);
  localparam int RESET_SPAN1 = int'(RESET_RADIUS1) + int'(RESET_RADIUS2);
  localparam int RESET_SPAN2 = int'(RESET_RADIUS2) + int'(RESET_RADIUS3);

  typedef logic [7:0] angles_t [28];

  // Tabulate the point angles (2k + 1) P / 128 of a ring, rounded, in units of 2 pi / 256
  function automatic angles_t point_angles(input int step);
    angles_t angles;
    for (int point = 0; point < 28; point++) begin
      angles[point] = 8'(((2 * point + 1) * step + 64) >> 7);
    end
    return angles;
  endfunction

  localparam angles_t ANGLES4 = point_angles(4096);
  localparam angles_t ANGLES12 = point_angles(1365);
  localparam angles_t ANGLES16 = point_angles(1024);
  localparam angles_t ANGLES20 = point_angles(819);
  localparam angles_t ANGLES28 = point_angles(585);

  logic               config_clk;
  logic               square_clk;
  logic         [9:0] pending_radius [4];
  logic        [10:0] pending_span [3];
  logic        [10:0] square_operand_next;
  logic               square_run;
  logic         [2:0] square_count;
  logic               square_operand_valid;
  logic         [2:0] square_operand_index;
  logic        [10:0] square_operand;
  logic        [21:0] staged_square [8];
  logic               modulation;
  logic         [9:0] radius [4];
  logic        [19:0] radius_square [4];
  logic        [19:0] cma_square;
  logic        [21:0] threshold [3];
  logic        [11:0] ring_threshold;

  logic        [21:0] scaled_magnitude;
  logic         [1:0] ring;
  logic         [3:0] ring_good;
  logic         [4:0] point_count;

  logic         [4:0] ring_point_count [5:6];
  logic         [9:0] ring_radius [5:8];
  logic        [19:0] ring_square [5:6];
  logic        [19:0] ring_magnitude [5:6];
  logic               ring_good_flag [5:8];

  logic         [7:0] nearest_angle;
  logic signed [20:0] magnitude_offset;
  logic signed [14:0] scaled_offset;
  logic         [7:0] point_angle;
  logic         [9:0] lane_error;
  logic signed [10:0] pilot_sum;
  logic signed [10:0] pilot_even;

  logic         [8:0] sine_magnitude;
  logic               sine_negative;
  logic         [8:0] cosine_magnitude;
  logic               cosine_negative;
  logic signed  [9:0] point_cosine;
  logic signed  [9:0] point_sine;

  function automatic logic signed [11:0] saturate(input logic signed [14:0] value);
    if (value[14:11] != {4{value[14]}}) begin
      return {value[14], {11{~value[14]}}};
    end
    return value[11:0];
  endfunction

  // Collect the pending radii and their sums
  assign pending_radius[0] = cfg_radius0;
  assign pending_radius[1] = cfg_radius1;
  assign pending_radius[2] = cfg_radius2;
  assign pending_radius[3] = cfg_radius3;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      pending_span[i] = 11'(pending_radius[i]) + 11'(pending_radius[i + 1]);
    end
  end

  // Square the pending radii, their sums and the constant-modulus radius while the packet loads
  // The squares change only when a configuration loads, so one squarer forms them one a cycle
  // from the edge that launches the packet's marker: operands 0 to 3 are R0 to R3, 4 to 6 the
  // sums R_i + R_(i+1), and 7 is cma_radius. The pending fields stay steady from that edge until
  // the slices load, the last square is staged at the ninth edge after it, and the marked slot
  // reaches the load edge of this unit no earlier than the tenth (three more sample words
  // through the tag line, then stages 0 to 4).
  always_comb begin
    case (square_count)
      3'd0, 3'd1, 3'd2, 3'd3: square_operand_next = 11'(pending_radius[square_count[1:0]]);
      3'd4, 3'd5, 3'd6: square_operand_next = pending_span[2'(square_count - 3'd4)];
      default: square_operand_next = 11'(cfg_cma_radius);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_run <= 1'b0;
      square_count <= 3'd0;
      square_operand_valid <= 1'b0;
    end else begin
      if (marker_launch) begin
        square_run <= 1'b1;
        square_count <= 3'd0;
      end else if (square_run) begin
        square_run <= square_count != 3'd7;
        square_count <= square_count + 3'd1;
      end
      square_operand_valid <= square_run;
    end
  end

  always_ff @(posedge clk) begin
    square_operand <= square_operand_next;
    square_operand_index <= square_count;
  end

  // Gate the staged squares, which load only while a configuration is squared
  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (square_operand_valid),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    staged_square[square_operand_index] <= 22'(square_operand) * 22'(square_operand);
  end

  // Gate the in-force configuration
  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      modulation <= RESET_MODULATION;
      radius[0] <= RESET_RADIUS0;
      radius[1] <= RESET_RADIUS1;
      radius[2] <= RESET_RADIUS2;
      radius[3] <= RESET_RADIUS3;
      radius_square[0] <= 20'(RESET_SQUARE0);
      radius_square[1] <= 20'(RESET_SQUARE1);
      radius_square[2] <= 20'(RESET_SQUARE2);
      radius_square[3] <= 20'(RESET_SQUARE3);
      cma_square <= 20'(RESET_CMA_SQUARE);
      threshold[0] <= 22'(RESET_SPAN0 * RESET_SPAN0);
      threshold[1] <= 22'(RESET_SPAN1 * RESET_SPAN1);
      threshold[2] <= 22'(RESET_SPAN2 * RESET_SPAN2);
      ring_threshold <= RESET_RING_THRESHOLD;
    end else begin
      modulation <= cfg_modulation;
      for (int i = 0; i < 4; i++) begin
        radius[i] <= pending_radius[i];
        radius_square[i] <= staged_square[i][19:0];
      end
      cma_square <= staged_square[7][19:0];
      for (int i = 0; i < 3; i++) begin
        threshold[i] <= staged_square[4 + i];
      end
      ring_threshold <= cfg_ring_threshold;
    end
  end

  // Count the thresholds at or below the magnitude
  assign scaled_magnitude = {magnitude, 2'b00};

  always_comb begin
    ring = 2'd0;
    for (int i = 0; i < 3; i++) begin
      if ((i < 2 || modulation) && scaled_magnitude >= threshold[i]) begin
        ring = ring + 2'd1;
      end
    end
  end

  // Check the ring error of every ring in parallel with the decision
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic signed [20:0] offset;
      logic        [20:0] distance;
      offset = 21'(magnitude) - 21'(radius_square[i]);
      distance = offset[20] ? 21'(-offset) : 21'(offset);
      ring_good[i] = (distance >> 6) <= 21'(ring_threshold);
    end
  end

  // Look up the point count, which also selects the angle step
  always_comb begin
    case (ring)
      2'd0: point_count = 5'd4;
      2'd1: point_count = 5'd12;
      2'd2: point_count = modulation ? 5'd20 : 5'd16;
      default: point_count = 5'd28;
    endcase
  end

  always_ff @(posedge clk) begin
    ring_point_count[5] <= point_count;
    ring_radius[5] <= radius[ring];
    ring_square[5] <= constant_modulus ? cma_square : radius_square[ring];
    ring_magnitude[5] <= magnitude;
    ring_good_flag[5] <= ring_good[ring];
  end

  // Carry the ring with the slot
  always_ff @(posedge clk) begin
    ring_point_count[6] <= ring_point_count[5];
    ring_square[6] <= ring_square[5];
    ring_magnitude[6] <= ring_magnitude[5];
    for (int stage = 6; stage <= 8; stage++) begin
      ring_radius[stage] <= ring_radius[stage - 1];
      ring_good_flag[stage] <= ring_good_flag[stage - 1];
    end
  end

  // Decide the point on the ring
  // Each point count has its own constant multiplier and angle table, which keeps the two
  // products of the decision out of the stage.
  always_comb begin
    case (ring_point_count[6])
      5'd4: nearest_angle = ANGLES4[5'((15'(angle) * 15'd4) >> 10)];
      5'd12: nearest_angle = ANGLES12[5'((15'(angle) * 15'd12) >> 10)];
      5'd16: nearest_angle = ANGLES16[5'((15'(angle) * 15'd16) >> 10)];
      5'd20: nearest_angle = ANGLES20[5'((15'(angle) * 15'd20) >> 10)];
      default: nearest_angle = ANGLES28[5'((15'(angle) * 15'd28) >> 10)];
    endcase
  end

  // Form the magnitude error
  assign magnitude_offset = 21'(ring_magnitude[6]) - 21'(ring_square[6]);
  assign scaled_offset = 15'(magnitude_offset >>> 6);

  // Average the pilot errors of both lanes
  // The sum is halved with round half to even, which adds its second bit before the shift, so that the
  // mean carries no bias into omega.
  assign lane_error = angle - 10'd128;
  assign pilot_sum = {lane_error[9], lane_error} + 11'(pilot_error);
  assign pilot_even = pilot_sum + $signed({10'd0, pilot_sum[1]});

  always_ff @(posedge clk) begin
    point_angle <= nearest_angle;
    magnitude_error <= saturate(scaled_offset);
    epsilon <= pilot_even[10:1];
  end

  // Flag the pilot phase error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epsilon_valid <= 1'b0;
    end else begin
      epsilon_valid <= pilot;
    end
  end

  // Look up the decided point
  eq_sincos u_sincos (
    .index            (point_angle),
    .sine_magnitude   (sine_magnitude),
    .sine_negative    (sine_negative),
    .cosine_magnitude (cosine_magnitude),
    .cosine_negative  (cosine_negative)
  );

  always_ff @(posedge clk) begin
    point_cosine <= cosine_negative ? -10'(cosine_magnitude) : 10'(cosine_magnitude);
    point_sine <= sine_negative ? -10'(sine_magnitude) : 10'(sine_magnitude);
  end

  // Scale the point by its ring radius
  always_ff @(posedge clk) begin
    point_real <= 20'(signed'({1'b0, ring_radius[8]})) * 20'(point_cosine);
    point_imag <= 20'(signed'({1'b0, ring_radius[8]})) * 20'(point_sine);
    good_ring <= ring_good_flag[8];
  end

endmodule
