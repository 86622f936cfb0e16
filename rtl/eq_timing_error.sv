// Gardner timing error detector

module eq_timing_error (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_word,
  input  logic [47:0] input_sample,
  input  logic [63:32] previous_sample,
  output logic        fe_timing_valid_o,
  output logic [11:0] fe_timing_error_o
);

  logic signed [7:0]  current_real0;
  logic signed [7:0]  current_imag0;
  logic signed [7:0]  current_real1;
  logic signed [7:0]  current_imag1;
  logic signed [7:0]  current_real2;
  logic signed [7:0]  current_imag2;
  logic signed [7:0]  previous_real2;
  logic signed [7:0]  previous_imag2;
  logic signed [7:0]  previous_real3;
  logic signed [7:0]  previous_imag3;
  logic signed [8:0]  difference [4];
  logic signed [7:0]  midpoint [4];
  logic signed [15:0] product [4];
  logic               previous_valid;
  logic               difference_valid;
  logic               product_valid;
  logic signed [17:0] sum;

  // Unpack samples
  assign current_real0 = input_sample[7:0];
  assign current_imag0 = input_sample[15:8];
  assign current_real1 = input_sample[23:16];
  assign current_imag1 = input_sample[31:24];
  assign current_real2 = input_sample[39:32];
  assign current_imag2 = input_sample[47:40];
  assign previous_real2 = previous_sample[39:32];
  assign previous_imag2 = previous_sample[47:40];
  assign previous_real3 = previous_sample[55:48];
  assign previous_imag3 = previous_sample[63:56];

  // Register the differences across each midpoint and the midpoint samples
  // The sample registers fan out across the spine, so the subtraction and the multiply of one
  // cycle missed the period. The differences and the multiplier operands are registered first.
  always_ff @(posedge clk) begin
    difference[0] <= 9'(current_real0) - 9'(previous_real2);
    difference[1] <= 9'(current_imag0) - 9'(previous_imag2);
    difference[2] <= 9'(current_real2) - 9'(current_real0);
    difference[3] <= 9'(current_imag2) - 9'(current_imag0);
    midpoint[0] <= previous_real3;
    midpoint[1] <= previous_imag3;
    midpoint[2] <= current_real1;
    midpoint[3] <= current_imag1;
  end

  // Products
  // Every product lies within +-32640 (255 times 128), so 16 bits are enough.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      product[k] <= 16'(difference[k] * midpoint[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
      difference_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      previous_valid <= previous_valid || sample_word;
      difference_valid <= sample_word && previous_valid;
      product_valid <= difference_valid;
    end
  end

  // Sum, scale and register the output
  // The scaled sum lies within -2025 to 2040, so sat_12 never clips and is left out.
  assign sum = 18'(product[0]) + 18'(product[1]) + 18'(product[2]) + 18'(product[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fe_timing_valid_o <= 1'b0;
      fe_timing_error_o <= '0;
    end else begin
      fe_timing_valid_o <= product_valid;
      fe_timing_error_o <= product_valid ? 12'(sum >>> 6) : 12'd0;
    end
  end

endmodule
