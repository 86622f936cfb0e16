// Slice coefficient update

module slice_update
  import jaluit_pkg::*;
#(
  localparam int COEFFICIENT_BITS = 10,
  localparam int LANE_BITS = TAPS * 2 * SAMPLE_BITS
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [1:0]                         slice_index,
  input  logic                               err_valid_i,
  input  logic signed [ERROR_BITS-1:0]       err_real_i,
  input  logic signed [ERROR_BITS-1:0]       err_imag_i,
  input  logic                               cfg_load_i,
  input  logic                               cfg_update_en_i,
  input  logic                               cfg_clear_i,
  input  logic [3:0]                         cfg_step_i,
  input  logic                               store_filled_i,
  input  logic [LANE_BITS-1:0]               store_window_i,
  output logic signed [COEFFICIENT_BITS-1:0] coefficient_real_o [TAPS],
  output logic signed [COEFFICIENT_BITS-1:0] coefficient_imag_o [TAPS]
);

  localparam int PRODUCT_BITS = ERROR_BITS + SAMPLE_BITS + 1;
  localparam int ACCUMULATOR_BITS = 22;
  localparam int COEFFICIENT_SHIFT = ACCUMULATOR_BITS - COEFFICIENT_BITS;
  localparam int SAMPLE_WIDTH = 2 * SAMPLE_BITS;

  // Place the reset spike of 1.0, half of full scale, on the filter's main tap
  localparam logic [1:0] SPIKE_SLICE = 2'(MAIN_TAP / TAPS);
  localparam int SPIKE_TAP = MAIN_TAP % TAPS;
  localparam logic signed [ACCUMULATOR_BITS-1:0] SPIKE = ACCUMULATOR_BITS'(256) <<< COEFFICIENT_SHIFT;

  logic                                config_clk;
  logic                                update_enable;
  logic [3:0]                          step;
  logic                                update_enable_now;
  logic [3:0]                          step_now;

  logic                                error_valid;
  logic                                error_clear;
  logic [3:0]                          error_step;
  logic signed [ERROR_BITS-1:0]        error_real;
  logic signed [ERROR_BITS-1:0]        error_imag;

  logic signed [SAMPLE_BITS-1:0]       sample_real [TAPS];
  logic signed [SAMPLE_BITS-1:0]       sample_imag [TAPS];
  logic signed [PRODUCT_BITS-1:0]      gradient_real [TAPS];
  logic signed [PRODUCT_BITS-1:0]      gradient_imag [TAPS];
  logic                                product_clk;
  logic                                product_valid;
  logic                                product_clear;
  logic [3:0]                          product_step;
  logic signed [PRODUCT_BITS-1:0]      product_real [TAPS];
  logic signed [PRODUCT_BITS-1:0]      product_imag [TAPS];

  logic                                shift_clk;
  logic                                shift_valid;
  logic                                shift_clear;
  logic signed [PRODUCT_BITS-1:0]      shifted_real [TAPS];
  logic signed [PRODUCT_BITS-1:0]      shifted_imag [TAPS];

  logic                                coefficient_clk;
  logic signed [ACCUMULATOR_BITS-1:0]  accumulator_real [TAPS];
  logic signed [ACCUMULATOR_BITS-1:0]  accumulator_imag [TAPS];
  logic signed [ACCUMULATOR_BITS-1:0]  next_real [TAPS];
  logic signed [ACCUMULATOR_BITS-1:0]  next_imag [TAPS];
  logic signed [ACCUMULATOR_BITS-1:0]  reset_real [TAPS];

  function automatic logic signed [ACCUMULATOR_BITS-1:0] subtract_saturated(
    logic signed [ACCUMULATOR_BITS-1:0] accumulator,
    logic signed [PRODUCT_BITS-1:0]     product
  );
    logic signed [ACCUMULATOR_BITS:0] difference;
    difference = (ACCUMULATOR_BITS + 1)'(accumulator) - (ACCUMULATOR_BITS + 1)'(product);
    if (difference[ACCUMULATOR_BITS] != difference[ACCUMULATOR_BITS-1]) begin
      subtract_saturated = {difference[ACCUMULATOR_BITS], {(ACCUMULATOR_BITS - 1){!difference[ACCUMULATOR_BITS]}}};
    end else begin
      subtract_saturated = difference[ACCUMULATOR_BITS-1:0];
    end
  endfunction

  // Load the configuration in force
  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (cfg_load_i || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      update_enable <= RESET_UPDATE_ENABLE;
      step <= RESET_STEP;
    end else begin
      update_enable <= cfg_update_en_i;
      step <= cfg_step_i;
    end
  end

  // Take the fields of the marked slot straight from the ports
  assign update_enable_now = cfg_load_i ? cfg_update_en_i : update_enable;
  assign step_now = cfg_load_i ? cfg_step_i : step;

  // Register the error input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_clear <= 1'b0;
    end else begin
      error_valid <= err_valid_i && update_enable_now && store_filled_i;
      error_clear <= cfg_load_i && cfg_clear_i;
    end
  end

  always_ff @(posedge clk) begin
    error_step <= step_now;
    error_real <= err_real_i;
    error_imag <= err_imag_i;
  end

  // Split the error lane's samples into parts: tap j takes lane sample TAPS - 1 - j
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_sample
    assign sample_real[tap] = store_window_i[SAMPLE_WIDTH*(TAPS-1-tap) +: SAMPLE_BITS];
    assign sample_imag[tap] = store_window_i[SAMPLE_WIDTH*(TAPS-1-tap)+SAMPLE_BITS +: SAMPLE_BITS];
  end

  // Multiply the error by the conjugate window
  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      gradient_real[tap] = PRODUCT_BITS'(error_real) * PRODUCT_BITS'(sample_real[tap])
                         + PRODUCT_BITS'(error_imag) * PRODUCT_BITS'(sample_imag[tap]);
      gradient_imag[tap] = PRODUCT_BITS'(error_imag) * PRODUCT_BITS'(sample_real[tap])
                         - PRODUCT_BITS'(error_real) * PRODUCT_BITS'(sample_imag[tap]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_clear <= 1'b0;
    end else begin
      product_valid <= error_valid;
      product_clear <= error_clear;
    end
  end

  always_ff @(posedge clk) begin
    product_step <= error_step;
  end

  // Clock the product registers only for a valid error, so that they never take a store word that was not
  // written since reset
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (error_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      if (!rst_n) begin
        product_real[tap] <= '0;
        product_imag[tap] <= '0;
      end else begin
        product_real[tap] <= gradient_real[tap];
        product_imag[tap] <= gradient_imag[tap];
      end
    end
  end

  // Shift the products by the step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
      shift_clear <= 1'b0;
    end else begin
      shift_valid <= product_valid;
      shift_clear <= product_clear;
    end
  end

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (product_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      if (!rst_n) begin
        shifted_real[tap] <= '0;
        shifted_imag[tap] <= '0;
      end else begin
        shifted_real[tap] <= product_real[tap] >>> product_step;
        shifted_imag[tap] <= product_imag[tap] >>> product_step;
      end
    end
  end

  // Accumulate with saturation
  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      next_real[tap] = subtract_saturated(accumulator_real[tap], shifted_real[tap]);
      next_imag[tap] = subtract_saturated(accumulator_imag[tap], shifted_imag[tap]);
    end
  end

  // Select the reset values
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_reset_value
    if (tap == SPIKE_TAP) begin : g_spike
      assign reset_real[tap] = (slice_index == SPIKE_SLICE) ? SPIKE : '0;
    end else begin : g_zero
      assign reset_real[tap] = '0;
    end
  end

  // Clock the accumulators only on an update, a clear or reset
  clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (shift_valid || shift_clear || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  // Let a clear win over the update of the same slot
  always_ff @(posedge coefficient_clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      if (!rst_n || shift_clear) begin
        accumulator_real[tap] <= reset_real[tap];
        accumulator_imag[tap] <= '0;
      end else begin
        accumulator_real[tap] <= next_real[tap];
        accumulator_imag[tap] <= next_imag[tap];
      end
    end
  end

  // Use the upper bits as the filter coefficients
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_coefficient
    assign coefficient_real_o[tap] = accumulator_real[tap][ACCUMULATOR_BITS-1:COEFFICIENT_SHIFT];
    assign coefficient_imag_o[tap] = accumulator_imag[tap][ACCUMULATOR_BITS-1:COEFFICIENT_SHIFT];
  end

endmodule
