// Error derotator

module eq_derotator (
  input  logic               clk,
  input  logic signed [11:0] e_real,
  input  logic signed [11:0] e_imag,
  input  logic signed  [9:0] cosine,
  input  logic signed  [9:0] sine,
  output logic signed [11:0] err_real,
  output logic signed [11:0] err_imag
);

  logic signed [21:0] real_cosine;
  logic signed [21:0] imag_sine;
  logic signed [21:0] imag_cosine;
  logic signed [21:0] real_sine;
  logic signed [22:0] real_sum;
  logic signed [22:0] imag_sum;
  logic signed [14:0] real_rounded;
  logic signed [14:0] imag_rounded;

  function automatic logic signed [11:0] saturate(input logic signed [14:0] value);
    if (value[14:11] != {4{value[14]}}) begin
      return {value[14], {11{~value[14]}}};
    end
    return value[11:0];
  endfunction

  // Multiply by the error lane phase
  always_ff @(posedge clk) begin
    real_cosine <= 22'(e_real) * 22'(cosine);
    imag_sine <= 22'(e_imag) * 22'(sine);
    imag_cosine <= 22'(e_imag) * 22'(cosine);
    real_sine <= 22'(e_real) * 22'(sine);
  end

  // Turn back by the phase, round and saturate
  assign real_sum = 23'(real_cosine) - 23'(imag_sine);
  assign imag_sum = 23'(imag_cosine) + 23'(real_sine);
  assign real_rounded = 15'((real_sum + 23'sd128) >>> 8);
  assign imag_rounded = 15'((imag_sum + 23'sd128) >>> 8);

  always_ff @(posedge clk) begin
    err_real <= saturate(real_rounded);
    err_imag <= saturate(imag_rounded);
  end

endmodule
