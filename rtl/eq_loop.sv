// Error loop of the equalizer top

module eq_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // stage 0: partial sums of slice s at bits [15*s +: 15], straight from the slice ports
  input  logic [59:0] psum_real0,
  input  logic [59:0] psum_imag0,
  input  logic [59:0] psum_real1,
  input  logic [59:0] psum_imag1,
  // stage 0: slot of these partial sums, from registers in the tag line
  input  logic        slot_hold,      // hold slot (configuration word or bubble)
  input  logic        slot_span,      // five sample words accepted since reset
  input  logic        slot_lane,      // error lane of the slot
  input  logic        slot_pilot,     // the slot's word is a pilot word
  input  logic        slot_marker,    // the slot's word carries a packet's marker
  input  logic        marker_launch,  // decode of the sample word that ends a packet, from the input unit
  // pending configuration fields, steady while a packet is in flight
  input  logic        cfg_modulation,
  input  logic [1:0]  cfg_adaptation,
  input  logic        cfg_phase_tracking,
  input  logic        cfg_clear,           // coefficient_clear of the packet in flight
  input  logic [2:0]  cfg_cma_shift,
  input  logic [2:0]  cfg_rde_shift,
  input  logic [2:0]  cfg_dd_shift,
  input  logic [9:0]  cfg_radius0,
  input  logic [9:0]  cfg_radius1,
  input  logic [9:0]  cfg_radius2,
  input  logic [9:0]  cfg_radius3,
  input  logic [9:0]  cfg_cma_radius,
  input  logic [3:0]  cfg_phase_gain,
  input  logic [3:0]  cfg_frequency_gain,
  input  logic [19:0] cfg_frequency,
  input  logic        cfg_frequency_write, // the packet in flight wrote FREQUENCY
  input  logic [7:0]  cfg_lock_count,
  input  logic [11:0] cfg_ring_threshold,
  input  logic [11:0] cfg_point_threshold,
  // stage 4: rotated symbols of both lanes, registered
  output logic [9:0]  symbol_real0,
  output logic [9:0]  symbol_imag0,
  output logic [9:0]  symbol_real1,
  output logic [9:0]  symbol_imag1,
  // stage 12: broadcast register to all four slices
  output logic        err_valid,
  output logic        err_lane,       // error lane of the slot in stage 12
  output logic [11:0] err_real,
  output logic [11:0] err_imag,
  output logic        err_load,       // marker of the slot in stage 12, drives cfg_load_i
  // adaptation state in use now (forced, else automatic), for the status word
  output logic [1:0]  adaptation_state
);

  // Slot pipeline, indexed by stage
  logic               symbol;
  logic               valid [1:12];
  logic               marker [1:12];
  logic               pilot [1:6];
  logic               lane [1:12];
  logic signed  [9:0] lane_cosine [3:10];
  logic signed  [9:0] lane_sine [3:10];
  logic signed  [9:0] error_z_real [5:7];
  logic signed  [9:0] error_z_imag [5:7];

  logic signed [11:0] y_real0;
  logic signed [11:0] y_imag0;
  logic signed [11:0] y_real1;
  logic signed [11:0] y_imag1;
  logic signed  [9:0] cosine0;
  logic signed  [9:0] sine0;
  logic signed  [9:0] cosine1;
  logic signed  [9:0] sine1;
  logic         [7:0] error_index;
  logic signed  [9:0] z_real0;
  logic signed  [9:0] z_imag0;
  logic signed  [9:0] z_real1;
  logic signed  [9:0] z_imag1;
  logic signed [11:0] error_y_real;
  logic signed [11:0] error_y_imag;
  logic        [19:0] magnitude;
  logic         [9:0] angle;
  logic signed [11:0] magnitude_error;
  logic signed  [9:0] pilot_error;
  logic signed  [9:0] epsilon;
  logic               epsilon_valid;
  logic signed [19:0] point_real;
  logic signed [19:0] point_imag;
  logic               good_ring;
  logic         [1:0] state_in_use;
  logic signed [11:0] e_real;
  logic signed [11:0] e_imag;

  // Track the slot through the stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol <= 1'b0;
      for (int stage = 1; stage <= 12; stage++) begin
        valid[stage] <= 1'b0;
        marker[stage] <= 1'b0;
      end
      for (int stage = 1; stage <= 6; stage++) begin
        pilot[stage] <= 1'b0;
      end
    end else begin
      symbol <= ~slot_hold;
      valid[1] <= ~slot_hold & slot_span;
      marker[1] <= slot_marker;
      pilot[1] <= slot_pilot;
      for (int stage = 2; stage <= 12; stage++) begin
        valid[stage] <= valid[stage - 1];
        marker[stage] <= marker[stage - 1];
      end
      for (int stage = 2; stage <= 6; stage++) begin
        pilot[stage] <= pilot[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    lane[1] <= slot_lane;
    for (int stage = 2; stage <= 12; stage++) begin
      lane[stage] <= lane[stage - 1];
    end
  end

  // Combine the partial sums
  eq_combiner u_combiner (
    .clk        (clk),
    .psum_real0 (psum_real0),
    .psum_imag0 (psum_imag0),
    .psum_real1 (psum_real1),
    .psum_imag1 (psum_imag1),
    .error_lane (lane[1]),
    .y_real0    (y_real0),
    .y_imag0    (y_imag0),
    .y_real1    (y_real1),
    .y_imag1    (y_imag1),
    .error_real (error_y_real),
    .error_imag (error_y_imag)
  );

  // Estimate the phase of both lanes
  eq_phase u_phase (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .symbol              (symbol),
    .error_lane          (lane[1]),
    .load                (marker[1]),
    .epsilon             (epsilon),
    .epsilon_valid       (epsilon_valid),
    .cfg_phase_tracking  (cfg_phase_tracking),
    .cfg_phase_gain      (cfg_phase_gain),
    .cfg_frequency_gain  (cfg_frequency_gain),
    .cfg_frequency       (cfg_frequency),
    .cfg_frequency_write (cfg_frequency_write),
    .cosine0             (cosine0),
    .sine0               (sine0),
    .cosine1             (cosine1),
    .sine1               (sine1),
    .error_index         (error_index)
  );

  // Rotate both lanes
  eq_rotator u_rotator0 (
    .clk    (clk),
    .y_real (y_real0),
    .y_imag (y_imag0),
    .cosine (cosine0),
    .sine   (sine0),
    .z_real (z_real0),
    .z_imag (z_imag0)
  );

  eq_rotator u_rotator1 (
    .clk    (clk),
    .y_real (y_real1),
    .y_imag (y_imag1),
    .cosine (cosine1),
    .sine   (sine1),
    .z_real (z_real1),
    .z_imag (z_imag1)
  );

  assign symbol_real0 = z_real0;
  assign symbol_imag0 = z_imag0;
  assign symbol_real1 = z_real1;
  assign symbol_imag1 = z_imag1;

  // Carry the phase of the error lane to the derotator
  always_ff @(posedge clk) begin
    lane_cosine[3] <= lane[2] ? cosine1 : cosine0;
    lane_sine[3] <= lane[2] ? sine1 : sine0;
    for (int stage = 4; stage <= 10; stage++) begin
      lane_cosine[stage] <= lane_cosine[stage - 1];
      lane_sine[stage] <= lane_sine[stage - 1];
    end
  end

  // Measure the error lane of y
  eq_magnitude u_magnitude (
    .clk       (clk),
    .y_real    (error_y_real),
    .y_imag    (error_y_imag),
    .magnitude (magnitude)
  );

  eq_vectoring u_vectoring (
    .clk         (clk),
    .y_real      (error_y_real),
    .y_imag      (error_y_imag),
    .phase_index (error_index),
    .angle       (angle)
  );

  // Carry the error lane of z to the blind error
  always_ff @(posedge clk) begin
    error_z_real[5] <= lane[4] ? z_real1 : z_real0;
    error_z_imag[5] <= lane[4] ? z_imag1 : z_imag0;
    for (int stage = 6; stage <= 7; stage++) begin
      error_z_real[stage] <= error_z_real[stage - 1];
      error_z_imag[stage] <= error_z_imag[stage - 1];
    end
  end

  // Measure the pilot angle of the other lane
  eq_pilot_angle u_pilot_angle (
    .clk              (clk),
    .error_lane_early (lane[3]),
    .z_real0          (z_real0),
    .z_imag0          (z_imag0),
    .z_real1          (z_real1),
    .z_imag1          (z_imag1),
    .pilot_error      (pilot_error)
  );

  // Decide ring and point
  eq_slicer u_slicer (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .load               (marker[3]),
    .marker_launch      (marker_launch),
    .cfg_modulation     (cfg_modulation),
    .cfg_radius0        (cfg_radius0),
    .cfg_radius1        (cfg_radius1),
    .cfg_radius2        (cfg_radius2),
    .cfg_radius3        (cfg_radius3),
    .cfg_cma_radius     (cfg_cma_radius),
    .cfg_ring_threshold (cfg_ring_threshold),
    .constant_modulus   (state_in_use == jaluit_pkg::STATE_CMA),
    .magnitude          (magnitude),
    .angle              (angle),
    .pilot_error        (pilot_error),
    .pilot              (valid[6] & pilot[6]),
    .magnitude_error    (magnitude_error),
    .epsilon            (epsilon),
    .epsilon_valid      (epsilon_valid),
    .point_real         (point_real),
    .point_imag         (point_imag),
    .good_ring          (good_ring)
  );

  // Form the error and adapt the state
  eq_error u_error (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .load                (marker[3]),
    .cfg_adaptation      (cfg_adaptation),
    .cfg_clear           (cfg_clear),
    .cfg_cma_shift       (cfg_cma_shift),
    .cfg_rde_shift       (cfg_rde_shift),
    .cfg_dd_shift        (cfg_dd_shift),
    .cfg_lock_count      (cfg_lock_count),
    .cfg_point_threshold (cfg_point_threshold),
    .z_real              (error_z_real[7]),
    .z_imag              (error_z_imag[7]),
    .magnitude_error     (magnitude_error),
    .point_real          (point_real),
    .point_imag          (point_imag),
    .good_ring           (good_ring),
    .valid               (valid[9]),
    .state_in_use        (state_in_use),
    .e_real              (e_real),
    .e_imag              (e_imag)
  );

  assign adaptation_state = state_in_use;

  // Turn the error back
  eq_derotator u_derotator (
    .clk      (clk),
    .e_real   (e_real),
    .e_imag   (e_imag),
    .cosine   (lane_cosine[10]),
    .sine     (lane_sine[10]),
    .err_real (err_real),
    .err_imag (err_imag)
  );

  assign err_valid = valid[12];
  assign err_lane = lane[12];
  assign err_load = marker[12];

endmodule
