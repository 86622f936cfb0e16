// Symbol rotator

module eq_rotator (
  input  logic               clk,
  input  logic signed [11:0] y_real,
  input  logic signed [11:0] y_imag,
  input  logic signed  [9:0] cosine,
  input  logic signed  [9:0] sine,
  output logic signed  [9:0] z_real,
  output logic signed  [9:0] z_imag
);

  logic signed [21:0] real_cosine;
  logic signed [21:0] imag_sine;
  logic signed [21:0] imag_cosine;
  logic signed [21:0] real_sine;
  logic signed [22:0] real_sum;
  logic signed [22:0] imag_sum;
  logic signed [12:0] real_rounded;
  logic signed [12:0] imag_rounded;

  function automatic logic signed [9:0] saturate(input logic signed [12:0] value);
    if (value[12:9] != {4{value[12]}}) begin
      return {value[12], {9{~value[12]}}};
    end
    return value[9:0];
  endfunction

  // Multiply by the lane phase
  always_ff @(posedge clk) begin
    real_cosine <= 22'(y_real) * 22'(cosine);
    imag_sine <= 22'(y_imag) * 22'(sine);
    imag_cosine <= 22'(y_imag) * 22'(cosine);
    real_sine <= 22'(y_real) * 22'(sine);
  end

  // Turn by minus the phase, round and saturate
  assign real_sum = 23'(real_cosine) + 23'(imag_sine);
  assign imag_sum = 23'(imag_cosine) - 23'(real_sine);
  assign real_rounded = 13'((real_sum + 23'sd512) >>> 10);
  assign imag_rounded = 13'((imag_sum + 23'sd512) >>> 10);

  always_ff @(posedge clk) begin
    z_real <= saturate(real_rounded);
    z_imag <= saturate(imag_rounded);
  end

endmodule
