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

  logic signed [SAMPLE_BITS-1:0] low_value;
  logic signed [SAMPLE_BITS-1:0] high_value;
  logic        [16:0] power_low_sum;
  logic        [16:0] power_high_sum;
  logic        [16:0] power_low;
  logic        [16:0] power_high;
  logic        [17:0] power;
  logic               power_valid;
  logic        [17:0] agc_target;
  logic        [3:0]  agc_shift;
  logic               target_clk;
  logic signed [18:0] power_error;
  logic signed [18:0] level_step;
  logic signed [21:0] level_sum;
  logic        [19:0] level_next;
  logic        [19:0] level;
  logic               level_valid;

  // Sum the squares of each half word as one sum of products.
  // The word power is registered as two half sums and added in the level stage,
  // because one tree of all eight squares misses the period from the input register.
  always_comb begin
    power_low_sum = '0;
    power_high_sum = '0;
    for (int part = 0; part < 4; part++) begin
      low_value = input_sample[SAMPLE_BITS*part +: SAMPLE_BITS];
      high_value = input_sample[SAMPLE_BITS*(part+4) +: SAMPLE_BITS];
      power_low_sum = power_low_sum + 17'(16'(low_value * low_value));
      power_high_sum = power_high_sum + 17'(16'(high_value * high_value));
    end
  end

  // Word power as two half sums
  always_ff @(posedge clk) begin
    power_low <= power_low_sum;
    power_high <= power_high_sum;
  end

  assign power = 18'(power_low) + 18'(power_high);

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

  // Step the level towards the target
  assign power_error = $signed({1'b0, agc_target}) - $signed({1'b0, power});
  assign level_step = power_error >>> agc_shift;
  assign level_sum = $signed({2'b00, level}) + 22'(level_step);

  // Clamp to the unsigned range
  always_comb begin
    if (level_sum[21]) begin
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
      level_valid <= 1'b0;
    end else begin
      if (power_valid) begin
        level <= level_next;
      end
      level_valid <= power_valid;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fe_agc_valid_o <= 1'b0;
      fe_agc_level_o <= '0;
    end else begin
      fe_agc_valid_o <= level_valid;
      fe_agc_level_o <= level[19:10];
    end
  end

endmodule
