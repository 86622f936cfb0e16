// Slice filter taps

module slice_fir
  import jaluit_pkg::*;
#(
  localparam int COEFFICIENT_BITS = 10,
  localparam int SAMPLE_WIDTH = 2 * SAMPLE_BITS
) (
  input  logic                               clk,
  input  logic [TAPS+1:0][SAMPLE_WIDTH-1:0]  window_i,
  input  logic signed [COEFFICIENT_BITS-1:0] coefficient_real_i [TAPS],
  input  logic signed [COEFFICIENT_BITS-1:0] coefficient_imag_i [TAPS],
  output logic signed [PSUM_BITS-1:0]        psum_real_o [2],
  output logic signed [PSUM_BITS-1:0]        psum_imag_o [2]
);

  localparam int PRODUCT_BITS = COEFFICIENT_BITS + SAMPLE_BITS;
  localparam int SUM_BITS = PRODUCT_BITS + 3;
  localparam int PSUM_SHIFT = 5;

  logic signed [SAMPLE_BITS-1:0]  sample_real [TAPS+2];
  logic signed [SAMPLE_BITS-1:0]  sample_imag [TAPS+2];
  logic signed [PRODUCT_BITS-1:0] product_real_real [2][TAPS];
  logic signed [PRODUCT_BITS-1:0] product_imag_imag [2][TAPS];
  logic signed [PRODUCT_BITS-1:0] product_real_imag [2][TAPS];
  logic signed [PRODUCT_BITS-1:0] product_imag_real [2][TAPS];
  logic signed [SUM_BITS-1:0]     sum_real [2];
  logic signed [SUM_BITS-1:0]     sum_imag [2];

  // Split the window into parts
  for (genvar index = 0; index < TAPS + 2; index++) begin : g_sample
    assign sample_real[index] = window_i[index][SAMPLE_BITS-1:0];
    assign sample_imag[index] = window_i[index][SAMPLE_WIDTH-1:SAMPLE_BITS];
  end

  // Register the four real products of each tap and lane. The complex sums wait for the next stage, because
  // two multiplies and their difference in one cycle missed the slow corner.
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      localparam int INDEX = TAPS - 1 + 2 * lane - tap;

      always_ff @(posedge clk) begin
        product_real_real[lane][tap] <= PRODUCT_BITS'(coefficient_real_i[tap]) * PRODUCT_BITS'(sample_real[INDEX]);
        product_imag_imag[lane][tap] <= PRODUCT_BITS'(coefficient_imag_i[tap]) * PRODUCT_BITS'(sample_imag[INDEX]);
        product_real_imag[lane][tap] <= PRODUCT_BITS'(coefficient_real_i[tap]) * PRODUCT_BITS'(sample_imag[INDEX]);
        product_imag_real[lane][tap] <= PRODUCT_BITS'(coefficient_imag_i[tap]) * PRODUCT_BITS'(sample_real[INDEX]);
      end
    end
  end

  // Form and add the complex products of each lane
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      sum_real[lane] = '0;
      sum_imag[lane] = '0;
      for (int tap = 0; tap < TAPS; tap++) begin
        sum_real[lane] = sum_real[lane] + SUM_BITS'(product_real_real[lane][tap])
                       - SUM_BITS'(product_imag_imag[lane][tap]);
        sum_imag[lane] = sum_imag[lane] + SUM_BITS'(product_real_imag[lane][tap])
                       + SUM_BITS'(product_imag_real[lane][tap]);
      end
    end
  end

  // Register the partial sums
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      psum_real_o[lane] <= PSUM_BITS'(sum_real[lane] >>> PSUM_SHIFT);
      psum_imag_o[lane] <= PSUM_BITS'(sum_imag[lane] >>> PSUM_SHIFT);
    end
  end

endmodule
