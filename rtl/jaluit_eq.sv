// Jaluit-EQ top level

module jaluit_eq
  import jaluit_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // The top's own chains on bits 3 to 0 are stitched after synthesis and have no load in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out,
  input  logic        fe_valid_i,
  input  logic [1:0]  fe_tag_i,
  input  logic [63:0] fe_sample_i,
  output logic        fe_agc_valid_o,
  output logic [9:0]  fe_agc_level_o,
  output logic        fe_timing_valid_o,
  output logic [11:0] fe_timing_error_o,
  output logic        sym_valid_o,
  output logic [1:0]  sym_tag_o,
  output logic [39:0] sym_data_o
);

  // Input and launch
  logic [WORD_BITS-1:0]        input_sample;
  logic                        sample_word;
  logic                        marker_launch;
  logic                        hold;
  logic                        hold_config;
  logic [WORD_BITS-1:0]        launch_sample;
  logic                        launch_lane;
  logic [1:0]                  launch_tag;
  logic                        launch_marker;
  logic [3:0]                  status_address;
  logic                        status_illegal;
  logic                        status_busy;
  logic [31:0]                 status_value;

  // Pending fields
  logic                        cfg_modulation;
  logic [1:0]                  cfg_adaptation;
  logic                        cfg_update_enable;
  logic                        cfg_clear;
  logic                        cfg_phase_tracking;
  logic [3:0]                  cfg_step;
  logic [2:0]                  cfg_cma_shift;
  logic [2:0]                  cfg_rde_shift;
  logic [2:0]                  cfg_dd_shift;
  logic [9:0]                  cfg_radius0;
  logic [9:0]                  cfg_radius1;
  logic [9:0]                  cfg_radius2;
  logic [9:0]                  cfg_radius3;
  logic [9:0]                  cfg_cma_radius;
  logic [4:0]                  cfg_delay;
  logic [3:0]                  cfg_phase_gain;
  logic [3:0]                  cfg_frequency_gain;
  logic [19:0]                 cfg_frequency;
  logic                        cfg_frequency_write;
  logic [7:0]                  cfg_lock_count;
  logic [11:0]                 cfg_ring_threshold;
  logic [11:0]                 cfg_point_threshold;
  logic [17:0]                 cfg_agc_target;
  logic [3:0]                  cfg_agc_shift;

  // Slot pipeline
  logic                        slot_hold;
  logic                        slot_span;
  logic                        slot_lane;
  logic                        slot_pilot;
  logic                        slot_marker;
  logic                        output_hold;
  logic                        output_valid;
  logic [1:0]                  output_tag;
  logic [37:0]                 output_status;

  // Sample chain
  logic                        chain_lane01;
  logic [WORD_BITS-1:0]        chain_sample01;
  logic                        chain_lane12;
  logic [WORD_BITS-1:0]        chain_sample12;
  logic                        chain_lane23;
  logic [WORD_BITS-1:0]        chain_sample23;

  // Partial sums, slice s at bits 15s+14 to 15s
  logic [SLICES*PSUM_BITS-1:0] psum_real0;
  logic [SLICES*PSUM_BITS-1:0] psum_imag0;
  logic [SLICES*PSUM_BITS-1:0] psum_real1;
  logic [SLICES*PSUM_BITS-1:0] psum_imag1;

  // Error broadcast
  logic                        err_valid;
  logic                        err_lane;
  logic [ERROR_BITS-1:0]       err_real;
  logic [ERROR_BITS-1:0]       err_imag;
  logic                        err_load;

  // Symbols and adaptation state
  logic [SYMBOL_BITS-1:0]      symbol_real0;
  logic [SYMBOL_BITS-1:0]      symbol_imag0;
  logic [SYMBOL_BITS-1:0]      symbol_real1;
  logic [SYMBOL_BITS-1:0]      symbol_imag1;
  logic [1:0]                  adaptation_state;

  assign scan_out[3:0] = 4'd0;

  eq_input u_input (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .fe_valid_i          (fe_valid_i),
    .fe_tag_i            (fe_tag_i),
    .fe_sample_i         (fe_sample_i),
    .input_sample        (input_sample),
    .sample_word         (sample_word),
    .marker_launch       (marker_launch),
    .hold                (hold),
    .hold_config         (hold_config),
    .launch_sample       (launch_sample),
    .launch_lane         (launch_lane),
    .launch_tag          (launch_tag),
    .launch_marker       (launch_marker),
    .status_address      (status_address),
    .status_illegal      (status_illegal),
    .status_busy         (status_busy),
    .status_value        (status_value),
    .err_load            (err_load),
    .cfg_modulation      (cfg_modulation),
    .cfg_adaptation      (cfg_adaptation),
    .cfg_update_enable   (cfg_update_enable),
    .cfg_clear           (cfg_clear),
    .cfg_phase_tracking  (cfg_phase_tracking),
    .cfg_step            (cfg_step),
    .cfg_cma_shift       (cfg_cma_shift),
    .cfg_rde_shift       (cfg_rde_shift),
    .cfg_dd_shift        (cfg_dd_shift),
    .cfg_radius0         (cfg_radius0),
    .cfg_radius1         (cfg_radius1),
    .cfg_radius2         (cfg_radius2),
    .cfg_radius3         (cfg_radius3),
    .cfg_cma_radius      (cfg_cma_radius),
    .cfg_delay           (cfg_delay),
    .cfg_phase_gain      (cfg_phase_gain),
    .cfg_frequency_gain  (cfg_frequency_gain),
    .cfg_frequency       (cfg_frequency),
    .cfg_frequency_write (cfg_frequency_write),
    .cfg_lock_count      (cfg_lock_count),
    .cfg_ring_threshold  (cfg_ring_threshold),
    .cfg_point_threshold (cfg_point_threshold),
    .cfg_agc_target      (cfg_agc_target),
    .cfg_agc_shift       (cfg_agc_shift)
  );

  eq_agc u_agc (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sample_word    (sample_word),
    .input_sample   (input_sample),
    .marker_launch  (marker_launch),
    .cfg_agc_target (cfg_agc_target),
    .cfg_agc_shift  (cfg_agc_shift),
    .fe_agc_valid_o (fe_agc_valid_o),
    .fe_agc_level_o (fe_agc_level_o)
  );

  // Previous sample word from the launch register, which holds over hold cycles
  eq_timing_error u_timing (
    .clk               (clk),
    .rst_n             (rst_n),
    .sample_word       (sample_word),
    .input_sample      (input_sample[47:0]),
    .previous_sample   (launch_sample[63:32]),
    .fe_timing_valid_o (fe_timing_valid_o),
    .fe_timing_error_o (fe_timing_error_o)
  );

  eq_tag_line u_tag_line (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .hold           (hold),
    .hold_config    (hold_config),
    .launch_tag     (launch_tag),
    .launch_lane    (launch_lane),
    .launch_marker  (launch_marker),
    .status_address (status_address),
    .status_illegal (status_illegal),
    .status_busy    (status_busy),
    .status_value   (status_value),
    .slot_hold      (slot_hold),
    .slot_span      (slot_span),
    .slot_lane      (slot_lane),
    .slot_pilot     (slot_pilot),
    .slot_marker    (slot_marker),
    .output_hold    (output_hold),
    .output_valid   (output_valid),
    .output_tag     (output_tag),
    .output_status  (output_status)
  );

  tap_slice u_slice0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .slice_index     (2'd0),
    .chain_lane_i    (launch_lane),
    .chain_sample_i  (launch_sample),
    .chain_lane_o    (chain_lane01),
    .chain_sample_o  (chain_sample01),
    .psum_real0_o    (psum_real0[PSUM_BITS*0 +: PSUM_BITS]),
    .psum_imag0_o    (psum_imag0[PSUM_BITS*0 +: PSUM_BITS]),
    .psum_real1_o    (psum_real1[PSUM_BITS*0 +: PSUM_BITS]),
    .psum_imag1_o    (psum_imag1[PSUM_BITS*0 +: PSUM_BITS]),
    .err_valid_i     (err_valid),
    .err_lane_i      (err_lane),
    .err_real_i      (err_real),
    .err_imag_i      (err_imag),
    .cfg_hold_i      (hold),
    .cfg_load_i      (err_load),
    .cfg_update_en_i (cfg_update_enable),
    .cfg_clear_i     (cfg_clear),
    .cfg_step_i      (cfg_step),
    .cfg_delay_i     (cfg_delay)
  );

  tap_slice u_slice1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .slice_index     (2'd1),
    .chain_lane_i    (chain_lane01),
    .chain_sample_i  (chain_sample01),
    .chain_lane_o    (chain_lane12),
    .chain_sample_o  (chain_sample12),
    .psum_real0_o    (psum_real0[PSUM_BITS*1 +: PSUM_BITS]),
    .psum_imag0_o    (psum_imag0[PSUM_BITS*1 +: PSUM_BITS]),
    .psum_real1_o    (psum_real1[PSUM_BITS*1 +: PSUM_BITS]),
    .psum_imag1_o    (psum_imag1[PSUM_BITS*1 +: PSUM_BITS]),
    .err_valid_i     (err_valid),
    .err_lane_i      (err_lane),
    .err_real_i      (err_real),
    .err_imag_i      (err_imag),
    .cfg_hold_i      (hold),
    .cfg_load_i      (err_load),
    .cfg_update_en_i (cfg_update_enable),
    .cfg_clear_i     (cfg_clear),
    .cfg_step_i      (cfg_step),
    .cfg_delay_i     (cfg_delay)
  );

  tap_slice u_slice2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .slice_index     (2'd2),
    .chain_lane_i    (chain_lane12),
    .chain_sample_i  (chain_sample12),
    .chain_lane_o    (chain_lane23),
    .chain_sample_o  (chain_sample23),
    .psum_real0_o    (psum_real0[PSUM_BITS*2 +: PSUM_BITS]),
    .psum_imag0_o    (psum_imag0[PSUM_BITS*2 +: PSUM_BITS]),
    .psum_real1_o    (psum_real1[PSUM_BITS*2 +: PSUM_BITS]),
    .psum_imag1_o    (psum_imag1[PSUM_BITS*2 +: PSUM_BITS]),
    .err_valid_i     (err_valid),
    .err_lane_i      (err_lane),
    .err_real_i      (err_real),
    .err_imag_i      (err_imag),
    .cfg_hold_i      (hold),
    .cfg_load_i      (err_load),
    .cfg_update_en_i (cfg_update_enable),
    .cfg_clear_i     (cfg_clear),
    .cfg_step_i      (cfg_step),
    .cfg_delay_i     (cfg_delay)
  );

  // The chain ends at slice 3, so its chain outputs have no load.
  /* verilator lint_off PINCONNECTEMPTY */
  tap_slice u_slice3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .slice_index     (2'd3),
    .chain_lane_i    (chain_lane23),
    .chain_sample_i  (chain_sample23),
    .chain_lane_o    (),
    .chain_sample_o  (),
    .psum_real0_o    (psum_real0[PSUM_BITS*3 +: PSUM_BITS]),
    .psum_imag0_o    (psum_imag0[PSUM_BITS*3 +: PSUM_BITS]),
    .psum_real1_o    (psum_real1[PSUM_BITS*3 +: PSUM_BITS]),
    .psum_imag1_o    (psum_imag1[PSUM_BITS*3 +: PSUM_BITS]),
    .err_valid_i     (err_valid),
    .err_lane_i      (err_lane),
    .err_real_i      (err_real),
    .err_imag_i      (err_imag),
    .cfg_hold_i      (hold),
    .cfg_load_i      (err_load),
    .cfg_update_en_i (cfg_update_enable),
    .cfg_clear_i     (cfg_clear),
    .cfg_step_i      (cfg_step),
    .cfg_delay_i     (cfg_delay)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  eq_loop u_loop (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .psum_real0          (psum_real0),
    .psum_imag0          (psum_imag0),
    .psum_real1          (psum_real1),
    .psum_imag1          (psum_imag1),
    .slot_hold           (slot_hold),
    .slot_span           (slot_span),
    .slot_lane           (slot_lane),
    .slot_pilot          (slot_pilot),
    .slot_marker         (slot_marker),
    .marker_launch       (marker_launch),
    .cfg_modulation      (cfg_modulation),
    .cfg_adaptation      (cfg_adaptation),
    .cfg_phase_tracking  (cfg_phase_tracking),
    .cfg_clear           (cfg_clear),
    .cfg_cma_shift       (cfg_cma_shift),
    .cfg_rde_shift       (cfg_rde_shift),
    .cfg_dd_shift        (cfg_dd_shift),
    .cfg_radius0         (cfg_radius0),
    .cfg_radius1         (cfg_radius1),
    .cfg_radius2         (cfg_radius2),
    .cfg_radius3         (cfg_radius3),
    .cfg_cma_radius      (cfg_cma_radius),
    .cfg_phase_gain      (cfg_phase_gain),
    .cfg_frequency_gain  (cfg_frequency_gain),
    .cfg_frequency       (cfg_frequency),
    .cfg_frequency_write (cfg_frequency_write),
    .cfg_lock_count      (cfg_lock_count),
    .cfg_ring_threshold  (cfg_ring_threshold),
    .cfg_point_threshold (cfg_point_threshold),
    .symbol_real0        (symbol_real0),
    .symbol_imag0        (symbol_imag0),
    .symbol_real1        (symbol_real1),
    .symbol_imag1        (symbol_imag1),
    .err_valid           (err_valid),
    .err_lane            (err_lane),
    .err_real            (err_real),
    .err_imag            (err_imag),
    .err_load            (err_load),
    .adaptation_state    (adaptation_state)
  );

  eq_output u_output (
    .clk              (clk),
    .rst_n            (rst_n),
    .slot_hold        (output_hold),
    .slot_valid       (output_valid),
    .slot_tag         (output_tag),
    .slot_status      (output_status),
    .adaptation_state (adaptation_state),
    .symbol_real0     (symbol_real0),
    .symbol_imag0     (symbol_imag0),
    .symbol_real1     (symbol_real1),
    .symbol_imag1     (symbol_imag1),
    .sym_valid_o      (sym_valid_o),
    .sym_tag_o        (sym_tag_o),
    .sym_data_o       (sym_data_o)
  );

endmodule
