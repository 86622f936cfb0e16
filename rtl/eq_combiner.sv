// Partial sum combiner

module eq_combiner (
  input  logic               clk,
  input  logic        [59:0] psum_real0,
  input  logic        [59:0] psum_imag0,
  input  logic        [59:0] psum_real1,
  input  logic        [59:0] psum_imag1,
  input  logic               error_lane,
  output logic signed [11:0] y_real0,
  output logic signed [11:0] y_imag0,
  output logic signed [11:0] y_real1,
  output logic signed [11:0] y_imag1,
  output logic signed [11:0] error_real,
  output logic signed [11:0] error_imag
);

  // Parts in the order real0, imag0, real1, imag1
  logic signed [14:0] psum [4][4];
  logic signed [15:0] pair_outer [4];
  logic signed [15:0] pair_inner [4];
  logic signed [16:0] total [4];
  logic signed [11:0] y [4];

  function automatic logic signed [11:0] saturate(input logic signed [16:0] value);
    if (value[16:11] != {6{value[16]}}) begin
      return {value[16], {11{~value[16]}}};
    end
    return value[11:0];
  endfunction

  // Split the slice fields
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      psum[0][s] = psum_real0[15*s +: 15];
      psum[1][s] = psum_imag0[15*s +: 15];
      psum[2][s] = psum_real1[15*s +: 15];
      psum[3][s] = psum_imag1[15*s +: 15];
    end
  end

  // Add facing slices, 0 with 3 and 1 with 2
  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      pair_outer[part] <= 16'(psum[part][0]) + 16'(psum[part][3]);
      pair_inner[part] <= 16'(psum[part][1]) + 16'(psum[part][2]);
    end
  end

  // Add the pair sums and saturate
  always_comb begin
    for (int part = 0; part < 4; part++) begin
      total[part] = 17'(pair_outer[part]) + 17'(pair_inner[part]);
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      y[part] <= saturate(total[part]);
    end
  end

  // Keep a copy of the error lane
  // The squares and the vectoring of stage 3 then start straight from a register, without
  // the lane select in front of them.
  always_ff @(posedge clk) begin
    error_real <= error_lane ? saturate(total[2]) : saturate(total[0]);
    error_imag <= error_lane ? saturate(total[3]) : saturate(total[1]);
  end

  assign y_real0 = y[0];
  assign y_imag0 = y[1];
  assign y_real1 = y[2];
  assign y_imag1 = y[3];

endmodule
