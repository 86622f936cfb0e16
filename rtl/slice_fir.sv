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

  localparam int PRODUCT_BITS = COEFFICIENT_BITS + SAMPLE_BITS + 1;
  localparam int SUM_BITS = PRODUCT_BITS + 2;
  localparam int PSUM_SHIFT = 5;

  logic signed [SAMPLE_BITS-1:0]  sample_real [TAPS+2];
  logic signed [SAMPLE_BITS-1:0]  sample_imag [TAPS+2];
  logic signed [PRODUCT_BITS-1:0] product_real [2][TAPS];
  logic signed [PRODUCT_BITS-1:0] product_imag [2][TAPS];
  logic signed [SUM_BITS-1:0]     sum_real [2];
  logic signed [SUM_BITS-1:0]     sum_imag [2];

  // Split the window into parts
  for (genvar index = 0; index < TAPS + 2; index++) begin : g_sample
    assign sample_real[index] = window_i[index][SAMPLE_BITS-1:0];
    assign sample_imag[index] = window_i[index][SAMPLE_WIDTH-1:SAMPLE_BITS];
  end

  // Register the tap products of both lanes
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      localparam int INDEX = TAPS - 1 + 2 * lane - tap;

      always_ff @(posedge clk) begin
        product_real[lane][tap] <= PRODUCT_BITS'(coefficient_real_i[tap]) * PRODUCT_BITS'(sample_real[INDEX])
                                 - PRODUCT_BITS'(coefficient_imag_i[tap]) * PRODUCT_BITS'(sample_imag[INDEX]);
        product_imag[lane][tap] <= PRODUCT_BITS'(coefficient_real_i[tap]) * PRODUCT_BITS'(sample_imag[INDEX])
                                 + PRODUCT_BITS'(coefficient_imag_i[tap]) * PRODUCT_BITS'(sample_real[INDEX]);
      end
    end
  end

  // Add the products of each lane
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      sum_real[lane] = '0;
      sum_imag[lane] = '0;
      for (int tap = 0; tap < TAPS; tap++) begin
        sum_real[lane] = sum_real[lane] + SUM_BITS'(product_real[lane][tap]);
        sum_imag[lane] = sum_imag[lane] + SUM_BITS'(product_imag[lane][tap]);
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
