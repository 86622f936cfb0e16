// Squared magnitude

module eq_magnitude (
  input  logic               clk,
  input  logic signed [11:0] y_real,
  input  logic signed [11:0] y_imag,
  output logic        [19:0] magnitude
);

  logic        [22:0] real_square;
  logic        [22:0] imag_square;

  // Square both parts
  always_ff @(posedge clk) begin
    real_square <= 23'(y_real) * 23'(y_real);
    imag_square <= 23'(y_imag) * 23'(y_imag);
  end

  // Sum the squares and drop four fractional bits
  always_ff @(posedge clk) begin
    magnitude <= 20'((24'(real_square) + 24'(imag_square)) >> 4);
  end

endmodule
