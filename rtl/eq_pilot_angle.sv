// Pilot angle of the other lane

module eq_pilot_angle (
  input  logic               clk,
  input  logic               error_lane_early,
  input  logic signed  [9:0] z_real0,
  input  logic signed  [9:0] z_imag0,
  input  logic signed  [9:0] z_real1,
  input  logic signed  [9:0] z_imag1,
  output logic signed  [9:0] pilot_error
);

  localparam logic signed [13:0] ARCTANGENT [5] = '{
    14'sd2048, 14'sd1209, 14'sd639, 14'sd324, 14'sd163
  };

  typedef logic signed [9:0] errors_t [32];

  // Tabulate the angle of every set of five turns, truncated to units of 2 pi / 1024
  function automatic errors_t turn_errors();
    errors_t errors;
    for (int turns = 0; turns < 32; turns++) begin
      logic signed [13:0] total;
      total = 14'sd0;
      for (int i = 0; i < 5; i++) begin
        total = turns[i] ? total + ARCTANGENT[i] : total - ARCTANGENT[i];
      end
      errors[turns] = 10'(total >>> 4);
    end
    return errors;
  endfunction

  localparam errors_t ERRORS = turn_errors();

  logic               error_lane;
  logic signed  [9:0] real_part;
  logic signed  [9:0] imag_part;
  logic signed [10:0] negated_real;
  logic signed [10:0] negated_imag;
  logic               upward;
  logic               first_turn;
  logic signed [10:0] start_real;
  logic signed [10:0] start_imag;
  logic signed [10:0] start_real_negated;
  logic signed [10:0] start_imag_negated;
  logic signed [10:0] held_real;
  logic signed [10:0] held_imag;
  logic signed [10:0] held_real_negated;
  logic signed [10:0] held_imag_negated;
  logic         [1:0] early_turns;
  logic signed [11:0] early_real;
  logic signed [11:0] early_imag;
  logic               second_turn;
  logic signed [11:0] real_step;
  logic signed [11:0] imag_step;
  logic signed [11:0] next_real;
  logic signed [11:0] next_imag;
  logic signed [11:0] middle_real;
  logic signed [11:0] middle_imag;
  logic         [2:0] middle_turns;
  logic               third_turn;
  logic               fourth_turn;

  // Register the error lane beside the select
  // The lane bit of stage 4 is taken from stage 3 into a register of this unit, which holds the same value
  // as the loop's own, so that the select does not wait for that register's fanout tree across the spine.
  always_ff @(posedge clk) begin
    error_lane <= error_lane_early;
  end

  // Select the lane other than the error lane
  assign real_part = error_lane ? z_real0 : z_real1;
  assign imag_part = error_lane ? z_imag0 : z_imag1;

  // Negate both parts beside the turn of iteration 0
  assign negated_real = -11'(real_part);
  assign negated_imag = -11'(imag_part);

  // Turn by -45 degrees and run iteration 0
  // The turn by -45 degrees gives (I + Q, Q - I), and iteration 0 shifts by nothing, so the two
  // together give exactly 2 (Q, -I) when Q >= I and 2 (I, Q) otherwise. Only the comparison is
  // formed, and the factor 2 is a wire.
  assign upward = imag_part >= real_part;
  assign start_real = upward ? 11'(imag_part) : 11'(real_part);
  assign start_imag = upward ? negated_real : 11'(imag_part);
  assign start_real_negated = upward ? negated_imag : negated_real;
  assign start_imag_negated = upward ? 11'(real_part) : negated_imag;
  assign first_turn = upward ? (real_part[9] || real_part == 10'sd0) : !imag_part[9];

  // Register the vector after iteration 0 with its negations and the first two turns
  always_ff @(posedge clk) begin
    held_real <= start_real;
    held_imag <= start_imag;
    held_real_negated <= start_real_negated;
    held_imag_negated <= start_imag_negated;
    early_turns <= {first_turn, upward};
  end

  // Run iteration 1 with one sum for each part
  assign early_real = {held_real, 1'b0} + 12'(early_turns[1] ? held_imag : held_imag_negated);
  assign early_imag = {held_imag, 1'b0} + 12'(early_turns[1] ? held_real_negated : held_real);

  // Run iteration 2
  // Each part takes one adder, which subtracts by inverting the shifted operand and carrying in 1.
  assign second_turn = !early_imag[11];
  assign real_step = early_imag >>> 2;
  assign imag_step = early_real >>> 2;
  assign next_real = early_real + (second_turn ? real_step : ~real_step) + 12'(!second_turn);
  assign next_imag = early_imag + (second_turn ? ~imag_step : imag_step) + 12'(second_turn);

  always_ff @(posedge clk) begin
    middle_real <= next_real;
    middle_imag <= next_imag;
    middle_turns <= {second_turn, early_turns};
  end

  // Run iteration 3 for the turn of iteration 4 alone, in stage 7 ahead of the table
  // The vector after iteration 3 is not needed, so the sign of its imaginary part is formed as a
  // comparison.
  assign third_turn = !middle_imag[11];
  assign fourth_turn = third_turn ? middle_imag >= (middle_real >>> 3) : middle_imag >= -(middle_real >>> 3);

  // Look up the angle of the turns
  assign pilot_error = ERRORS[{fourth_turn, third_turn, middle_turns}];

endmodule
