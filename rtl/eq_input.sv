// Input register and configuration parser

module eq_input
  import jaluit_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Front-end pins
  input  logic        fe_valid_i,
  input  logic [1:0]  fe_tag_i,
  input  logic [63:0] fe_sample_i,

  // Input register and decode
  output logic [63:0] input_sample,
  output logic        sample_word,
  output logic        marker_launch,

  // Launch register and hold flag
  output logic        hold,
  output logic        hold_config,
  output logic [63:0] launch_sample,
  output logic        launch_lane,
  output logic [1:0]  launch_tag,
  output logic        launch_marker,

  // Status of the decoded configuration word
  output logic [3:0]  status_address,
  output logic        status_illegal,
  output logic        status_busy,
  output logic [31:0] status_value,

  // End of flight
  input  logic        err_load,

  // Pending fields
  output logic        cfg_modulation,
  output logic [1:0]  cfg_adaptation,
  output logic        cfg_update_enable,
  output logic        cfg_clear,
  output logic        cfg_phase_tracking,
  output logic [3:0]  cfg_step,
  output logic [2:0]  cfg_cma_shift,
  output logic [2:0]  cfg_rde_shift,
  output logic [2:0]  cfg_dd_shift,
  output logic [9:0]  cfg_radius0,
  output logic [9:0]  cfg_radius1,
  output logic [9:0]  cfg_radius2,
  output logic [9:0]  cfg_radius3,
  output logic [9:0]  cfg_cma_radius,
  output logic [4:0]  cfg_delay,
  output logic [3:0]  cfg_phase_gain,
  output logic [3:0]  cfg_frequency_gain,
  output logic [19:0] cfg_frequency,
  output logic        cfg_frequency_write,
  output logic [7:0]  cfg_lock_count,
  output logic [11:0] cfg_ring_threshold,
  output logic [11:0] cfg_point_threshold,
  output logic [17:0] cfg_agc_target,
  output logic [3:0]  cfg_agc_shift
);

  logic        input_valid;
  logic [1:0]  input_tag;
  logic        config_word;
  logic [3:0]  address;
  logic [31:0] value;
  logic        delay_legal;
  logic        address_legal;
  logic        accept;
  logic        packet_open;
  logic        busy;
  logic        write_control;
  logic        write_step;
  logic        write_radii_low;
  logic        write_radii_high;
  logic        write_delay;
  logic        write_phase;
  logic        write_frequency;
  logic        write_lock;
  logic        write_agc;
  logic        launch_clk;
  logic        control_clk;
  logic        step_clk;
  logic        radii_low_clk;
  logic        radii_high_clk;
  logic        delay_clk;
  logic        phase_clk;
  logic        frequency_clk;
  logic        lock_clk;
  logic        agc_clk;

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= fe_valid_i;
    end
  end

  always_ff @(posedge clk) begin
    input_tag <= fe_tag_i;
    input_sample <= fe_sample_i;
  end

  // Decode word kind and address
  assign sample_word = input_valid && (input_tag != TAG_CONFIG);
  assign config_word = input_valid && (input_tag == TAG_CONFIG);
  assign address = input_sample[3:0];
  assign value = input_sample[39:8];

  // Check legality
  assign address_legal = (address <= ADDR_AGC);
  assign delay_legal = !value[5] && (value[4:0] != 5'd0);

  // Select the register to write
  assign accept = config_word && !busy;
  assign write_control = accept && (address == ADDR_CONTROL);
  assign write_step = accept && (address == ADDR_STEP);
  assign write_radii_low = accept && (address == ADDR_RADII_LOW);
  assign write_radii_high = accept && (address == ADDR_RADII_HIGH);
  assign write_delay = accept && (address == ADDR_DELAY) && delay_legal;
  assign write_phase = accept && (address == ADDR_PHASE);
  assign write_frequency = accept && (address == ADDR_FREQUENCY);
  assign write_lock = accept && (address == ADDR_LOCK);
  assign write_agc = accept && (address == ADDR_AGC);

  // Track packet and flight
  assign marker_launch = sample_word && packet_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      busy <= 1'b0;
    end else begin
      packet_open <= accept || (packet_open && !sample_word);
      busy <= marker_launch || (busy && !err_load);
    end
  end

  // Hold flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b1;
      hold_config <= 1'b0;
    end else begin
      hold <= !sample_word;
      hold_config <= config_word;
    end
  end

  // Launch register
  clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (sample_word || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    launch_sample <= input_sample;
  end

  // Reset the lane to 1 so that the first sample word after reset launches with lane 0.
  always_ff @(posedge launch_clk) begin
    if (!rst_n) begin
      launch_lane <= 1'b1;
      launch_tag <= TAG_DATA;
      launch_marker <= 1'b0;
    end else begin
      launch_lane <= !launch_lane;
      launch_tag <= input_tag;
      launch_marker <= packet_open;
    end
  end

  // Status of the word
  always_ff @(posedge clk) begin
    status_address <= address;
    status_illegal <= !address_legal || ((address == ADDR_DELAY) && !delay_legal);
    status_busy <= busy;
  end

  // Command flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_clear <= 1'b0;
      cfg_frequency_write <= 1'b0;
    end else begin
      cfg_clear <= write_control ? value[4] : (cfg_clear && !err_load);
      cfg_frequency_write <= write_frequency || (cfg_frequency_write && !err_load);
    end
  end

  // CONTROL
  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (write_control || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      cfg_modulation <= RESET_MODULATION;
      cfg_adaptation <= RESET_ADAPTATION;
      cfg_update_enable <= RESET_UPDATE_ENABLE;
      cfg_phase_tracking <= RESET_PHASE_TRACKING;
    end else begin
      cfg_modulation <= value[0];
      cfg_adaptation <= value[2:1];
      cfg_update_enable <= value[3];
      cfg_phase_tracking <= value[5];
    end
  end

  // STEP
  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (write_step || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (!rst_n) begin
      cfg_step <= RESET_STEP;
      cfg_cma_shift <= RESET_CMA_SHIFT;
      cfg_rde_shift <= RESET_RDE_SHIFT;
      cfg_dd_shift <= RESET_DD_SHIFT;
    end else begin
      cfg_step <= value[3:0];
      cfg_cma_shift <= value[6:4];
      cfg_rde_shift <= value[10:8];
      cfg_dd_shift <= value[14:12];
    end
  end

  // RADII_LOW
  clock_gate u_radii_low_gate (
    .clk         (clk),
    .enable      (write_radii_low || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (radii_low_clk)
  );

  always_ff @(posedge radii_low_clk) begin
    if (!rst_n) begin
      cfg_radius0 <= RESET_RADIUS0;
      cfg_radius1 <= RESET_RADIUS1;
      cfg_radius2 <= RESET_RADIUS2;
    end else begin
      cfg_radius0 <= value[9:0];
      cfg_radius1 <= value[19:10];
      cfg_radius2 <= value[29:20];
    end
  end

  // RADII_HIGH
  clock_gate u_radii_high_gate (
    .clk         (clk),
    .enable      (write_radii_high || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (radii_high_clk)
  );

  always_ff @(posedge radii_high_clk) begin
    if (!rst_n) begin
      cfg_radius3 <= RESET_RADIUS3;
      cfg_cma_radius <= RESET_CMA_RADIUS;
    end else begin
      cfg_radius3 <= value[9:0];
      cfg_cma_radius <= value[19:10];
    end
  end

  // DELAY
  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (write_delay || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    if (!rst_n) begin
      cfg_delay <= RESET_DELAY[4:0];
    end else begin
      cfg_delay <= value[4:0];
    end
  end

  // PHASE
  clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (write_phase || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (!rst_n) begin
      cfg_phase_gain <= RESET_PHASE_GAIN;
      cfg_frequency_gain <= RESET_FREQUENCY_GAIN;
    end else begin
      cfg_phase_gain <= value[3:0];
      cfg_frequency_gain <= value[7:4];
    end
  end

  // FREQUENCY
  clock_gate u_frequency_gate (
    .clk         (clk),
    .enable      (write_frequency || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (frequency_clk)
  );

  always_ff @(posedge frequency_clk) begin
    if (!rst_n) begin
      cfg_frequency <= RESET_FREQUENCY;
    end else begin
      cfg_frequency <= value[19:0];
    end
  end

  // LOCK
  clock_gate u_lock_gate (
    .clk         (clk),
    .enable      (write_lock || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (lock_clk)
  );

  always_ff @(posedge lock_clk) begin
    if (!rst_n) begin
      cfg_lock_count <= RESET_LOCK_COUNT;
      cfg_ring_threshold <= RESET_RING_THRESHOLD;
      cfg_point_threshold <= RESET_POINT_THRESHOLD;
    end else begin
      cfg_lock_count <= value[7:0];
      cfg_ring_threshold <= value[19:8];
      cfg_point_threshold <= value[31:20];
    end
  end

  // AGC
  clock_gate u_agc_gate (
    .clk         (clk),
    .enable      (write_agc || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (agc_clk)
  );

  always_ff @(posedge agc_clk) begin
    if (!rst_n) begin
      cfg_agc_target <= RESET_AGC_TARGET;
      cfg_agc_shift <= RESET_AGC_SHIFT;
    end else begin
      cfg_agc_target <= value[17:0];
      cfg_agc_shift <= value[21:18];
    end
  end

  // Read back the addressed register
  always_comb begin
    status_value = '0;
    case (status_address)
      ADDR_CONTROL: begin
        status_value[0] = cfg_modulation;
        status_value[2:1] = cfg_adaptation;
        status_value[3] = cfg_update_enable;
        status_value[4] = cfg_clear;
        status_value[5] = cfg_phase_tracking;
      end
      ADDR_STEP: begin
        status_value[3:0] = cfg_step;
        status_value[6:4] = cfg_cma_shift;
        status_value[10:8] = cfg_rde_shift;
        status_value[14:12] = cfg_dd_shift;
      end
      ADDR_RADII_LOW: begin
        status_value[9:0] = cfg_radius0;
        status_value[19:10] = cfg_radius1;
        status_value[29:20] = cfg_radius2;
      end
      ADDR_RADII_HIGH: begin
        status_value[9:0] = cfg_radius3;
        status_value[19:10] = cfg_cma_radius;
      end
      ADDR_DELAY: begin
        status_value[4:0] = cfg_delay;
      end
      ADDR_PHASE: begin
        status_value[3:0] = cfg_phase_gain;
        status_value[7:4] = cfg_frequency_gain;
      end
      ADDR_FREQUENCY: begin
        status_value[19:0] = cfg_frequency;
      end
      ADDR_LOCK: begin
        status_value[7:0] = cfg_lock_count;
        status_value[19:8] = cfg_ring_threshold;
        status_value[31:20] = cfg_point_threshold;
      end
      ADDR_AGC: begin
        status_value[17:0] = cfg_agc_target;
        status_value[21:18] = cfg_agc_shift;
      end
      default: begin
        status_value = '0;
      end
    endcase
  end

endmodule
