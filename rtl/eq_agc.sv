// Automatic gain control

module eq_agc
  import jaluit_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sample_word,
  input  logic [63:0] input_sample,
  input  logic        marker_launch,
  input  logic [17:0] cfg_agc_target,
  input  logic [3:0]  cfg_agc_shift,
  output logic        fe_agc_valid_o,
  output logic [9:0]  fe_agc_level_o
);

  localparam logic [19:0] LEVEL_RESET = 20'h80000;
  localparam logic [19:0] LEVEL_MAX = 20'hfffff;

  logic signed [SAMPLE_BITS-1:0] real_part;
  logic signed [SAMPLE_BITS-1:0] imag_part;
  logic        [15:0] sample_power_next [4];
  logic        [15:0] sample_power [4];
  logic        [17:0] power;
  logic               power_valid;
  logic        [17:0] agc_target;
  logic        [3:0]  agc_shift;
  logic               target_clk;
  logic signed [18:0] power_error;
  logic signed [18:0] level_step;
  logic               step_valid;
  logic signed [21:0] level_sum;
  logic        [19:0] level_next;
  logic        [19:0] level;

  // Square each complex sample
  // The input register fans out across the spine, so the word power is registered as the
  // power of each sample, and the sum of the four, the error and the shift follow in the next
  // stage. One tree of all eight squares, or of four, missed the period from the input register.
  always_comb begin
    for (int sample = 0; sample < 4; sample++) begin
      real_part = input_sample[2*SAMPLE_BITS*sample +: SAMPLE_BITS];
      imag_part = input_sample[2*SAMPLE_BITS*sample+SAMPLE_BITS +: SAMPLE_BITS];
      sample_power_next[sample] = 16'(real_part * real_part) + 16'(imag_part * imag_part);
    end
  end

  always_ff @(posedge clk) begin
    sample_power <= sample_power_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= sample_word;
    end
  end

  // In-force target and shift
  clock_gate u_target_gate (
    .clk         (clk),
    .enable      (marker_launch || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk) begin
    if (!rst_n) begin
      agc_target <= RESET_AGC_TARGET;
      agc_shift <= RESET_AGC_SHIFT;
    end else begin
      agc_target <= cfg_agc_target;
      agc_shift <= cfg_agc_shift;
    end
  end

  // Register the step towards the target
  assign power = 18'(sample_power[0]) + 18'(sample_power[1]) + 18'(sample_power[2]) + 18'(sample_power[3]);
  assign power_error = $signed({1'b0, agc_target}) - $signed({1'b0, power});

  always_ff @(posedge clk) begin
    level_step <= power_error >>> agc_shift;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= power_valid;
    end
  end

  // Step the level and clamp it to the unsigned range
  assign level_sum = $signed({2'b00, level}) + 22'(level_step);

  always_comb begin
    if (!step_valid) begin
      level_next = level;
    end else if (level_sum[21]) begin
      level_next = '0;
    end else if (level_sum[20]) begin
      level_next = LEVEL_MAX;
    end else begin
      level_next = level_sum[19:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= LEVEL_RESET;
    end else begin
      level <= level_next;
    end
  end

  // Output register, which takes the level of the same edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fe_agc_valid_o <= 1'b0;
      fe_agc_level_o <= '0;
    end else begin
      fe_agc_valid_o <= step_valid;
      fe_agc_level_o <= level_next[19:10];
    end
  end

endmodule
