// Vectoring angle

module eq_vectoring (
  input  logic               clk,
  input  logic signed [11:0] y_real,
  input  logic signed [11:0] y_imag,
  input  logic         [7:0] phase_index,
  output logic         [9:0] angle
);

  localparam logic [13:0] ARCTANGENT [10] = '{
    14'd2048, 14'd1209, 14'd639, 14'd324, 14'd163,
    14'd81, 14'd41, 14'd20, 14'd10, 14'd5
  };

  // Width of the imaginary part after each iteration
  // The ranges were found exhaustively over every 12-bit input, so the narrowed parts are
  // exact. The real part stays within 0 to 4770. Narrowing shortens the carry chain that
  // decides the next direction, which is the critical path of stages 4 and 5.
  localparam int IMAG_BITS [8] = '{12, 12, 11, 10, 10, 9, 8, 7};

  logic               fold;
  logic               upward;
  logic signed [13:0] sum;
  logic signed [13:0] difference;
  logic signed [13:0] negated_sum;
  logic signed [13:0] negated_difference;
  logic signed [13:0] start_real;
  logic signed [11:0] start_imag;

  logic signed [13:0] early_real;
  logic signed [11:0] early_imag;
  logic         [2:0] early_turns;
  logic signed [13:0] middle_real;
  logic signed  [9:0] middle_imag;
  logic         [1:0] middle_turns;
  logic        [13:0] middle_angle;
  logic signed [13:0] late_real;
  logic signed  [7:0] late_imag;
  logic         [1:0] late_turns;
  logic        [13:0] late_angle;
  logic               seventh_turn;
  logic signed  [5:0] last_imag;
  logic        [13:0] last_angle;
  logic        [13:0] rounded [4];
  logic        [13:0] chosen;
  logic         [7:0] index [3:5];

  // Sum the angle steps of iterations, each added when the iteration turned clockwise
  function automatic logic [13:0] turned_angle(input logic [2:0] turns, input int first, input int count);
    logic [13:0] total;
    total = 14'd0;
    for (int i = 0; i < count; i++) begin
      total = turns[i] ? total + ARCTANGENT[first + i] : total - ARCTANGENT[first + i];
    end
    return total;
  endfunction

  // Fold the left half plane and run iteration 0
  // Iteration 0 shifts by nothing, so the fold and the first step reduce to the sums and
  // differences of the parts. They are formed in parallel to keep the negation off the path.
  assign fold = y_real[11];
  assign sum = 14'(y_real) + 14'(y_imag);
  assign difference = 14'(y_real) - 14'(y_imag);
  assign negated_sum = -14'(y_real) - 14'(y_imag);
  assign negated_difference = 14'(y_imag) - 14'(y_real);
  assign upward = fold ? (y_imag[11] || y_imag == 12'd0) : !y_imag[11];

  always_comb begin
    case ({fold, upward})
      2'b01: begin
        start_real = sum;
        start_imag = 12'(negated_difference);
      end
      2'b00: begin
        start_real = difference;
        start_imag = 12'(sum);
      end
      2'b11: begin
        start_real = negated_sum;
        start_imag = 12'(difference);
      end
      default: begin
        start_real = negated_difference;
        start_imag = 12'(negated_sum);
      end
    endcase
  end

  // Run iterations 2 and 3 of stage 4 as one step
  // Iteration 2 turns by the sign of the stage register, so both turns of iteration 3 can be
  // formed from the register alone, each as one sum with X - (Y >> 3) = (8X - Y + 7) >> 3 and
  // X + (Y >> 3) = (8X + Y) >> 3. The turn of iteration 2 only inverts operands (an inverted
  // operand is its negation less 1, which the constants make up), and the turn of iteration 3
  // picks one of the two sums. The chain of the stage is one multi-operand sum and one
  // iteration shorter. The sums are exact: the parts stay within the widths of the iterations
  // they replace.
  logic               second_turn;
  logic               third_turn;
  logic signed [17:0] pair_real;
  logic signed [17:0] pair_imag;
  logic signed [17:0] pair_real_shifted;
  logic signed [17:0] pair_imag_shifted;
  logic signed [17:0] turned_real;          // -s (R >> 2), less 1 when turning clockwise
  logic signed [17:0] turned_real_times8;   // -8 s (R >> 2), less 1 when turning clockwise
  logic signed [17:0] turned_imag;          // -s (I >> 2), less 1 when turning clockwise
  logic signed [17:0] turned_imag_times8;   // 8 s (I >> 2), less 1 when turning anticlockwise
  logic signed [17:0] third_imag;
  logic signed [17:0] fourth_real [2];
  logic signed [17:0] fourth_imag [2];
  logic signed [13:0] pair_result_real;
  logic signed  [9:0] pair_result_imag;

  assign pair_real = 18'(early_real);
  assign pair_imag = 18'(early_imag);
  assign pair_real_shifted = 18'(early_real >>> 2);
  assign pair_imag_shifted = 18'(early_imag >>> 2);
  assign second_turn = !early_imag[11];

  assign turned_real = second_turn ? ~pair_real_shifted : pair_real_shifted;
  assign turned_real_times8 = second_turn ? ~(pair_real_shifted <<< 3) : (pair_real_shifted <<< 3);
  assign turned_imag = second_turn ? ~pair_imag_shifted : pair_imag_shifted;
  assign turned_imag_times8 = second_turn ? (pair_imag_shifted <<< 3) : ~(pair_imag_shifted <<< 3);

  // Index the turn of iteration 3
  assign fourth_imag[1] = ((pair_imag <<< 3) + turned_real_times8 - pair_real + turned_imag
                           + (second_turn ? 18'sd9 : 18'sd7)) >>> 3;
  assign fourth_imag[0] = ((pair_imag <<< 3) + turned_real_times8 + pair_real - turned_imag) >>> 3;
  assign fourth_real[1] = ((pair_real <<< 3) + turned_imag_times8 + pair_imag + turned_real + 18'sd1) >>> 3;
  assign fourth_real[0] = ((pair_real <<< 3) + turned_imag_times8 - pair_imag - turned_real
                           + (second_turn ? 18'sd6 : 18'sd8)) >>> 3;

  assign third_imag = second_turn ? pair_imag - pair_real_shifted : pair_imag + pair_real_shifted;
  assign third_turn = !third_imag[17];
  assign pair_result_real = 14'(fourth_real[third_turn]);
  assign pair_result_imag = 10'(fourth_imag[third_turn]);

  // Run iterations 1 and 4 to 7: 1 in stage 3, 4 to 6 in stage 5, 7 in stage 6
  for (genvar step = 1; step <= 7; step++) begin : g_iteration
   if (step != 2 && step != 3) begin : g_step
    localparam int IN_BITS = IMAG_BITS[step - 1];
    localparam int OUT_BITS = IMAG_BITS[step];

    logic signed         [13:0] entry_real;
    logic signed  [IN_BITS-1:0] entry_imag;
    logic                       turn;
    logic signed         [13:0] result_real;
    logic signed [OUT_BITS-1:0] result_imag;

    // Take the vector from the stage register or the iteration before
    if (step == 1) begin : g_start
      assign entry_real = start_real;
      assign entry_imag = start_imag;
    end else if (step == 4) begin : g_middle
      assign entry_real = middle_real;
      assign entry_imag = middle_imag;
    end else if (step == 7) begin : g_late
      assign entry_real = late_real;
      assign entry_imag = late_imag;
    end else begin : g_chain
      assign entry_real = g_iteration[step - 1].g_step.result_real;
      assign entry_imag = g_iteration[step - 1].g_step.result_imag;
    end

    // Turn towards the positive real axis
    assign turn = !entry_imag[IN_BITS-1];

    always_comb begin
      if (turn) begin
        result_real = entry_real + 14'(entry_imag >>> step);
        result_imag = OUT_BITS'(entry_imag) - OUT_BITS'(entry_real >>> step);
      end else begin
        result_real = entry_real - 14'(entry_imag >>> step);
        result_imag = OUT_BITS'(entry_imag) + OUT_BITS'(entry_real >>> step);
      end
    end
   end
  end

  // Register iterations 0 and 1 in stage 3
  always_ff @(posedge clk) begin
    early_real <= g_iteration[1].g_step.result_real;
    early_imag <= g_iteration[1].g_step.result_imag;
    early_turns <= {g_iteration[1].g_step.turn, upward, fold};
  end

  // Register iterations 2 and 3 in stage 4
  // The angle runs one stage behind the vector and adds the turns that the stage before
  // registered, which keeps the angle adders off the direction chain. Iteration 4 moved to
  // stage 5: with it, this stage missed setup by 0.23 ns on the routed top, where stage 5 had
  // 2.51 ns to spare.
  always_ff @(posedge clk) begin
    middle_real <= pair_result_real;
    middle_imag <= pair_result_imag;
    middle_turns <= {third_turn, second_turn};
    middle_angle <= {early_turns[0], 13'd0} + turned_angle({1'b0, early_turns[2:1]}, 0, 2);
  end

  // Register iterations 4 to 6 in stage 5
  // Iteration 7 moved to stage 6, which had only the direction of iteration 9 and the angle.
  // The turn of iteration 4 is the sign of the stage register, so its angle step is added here.
  always_ff @(posedge clk) begin
    late_real <= g_iteration[6].g_step.result_real;
    late_imag <= g_iteration[6].g_step.result_imag;
    late_turns <= {g_iteration[6].g_step.turn, g_iteration[5].g_step.turn};
    late_angle <= middle_angle + turned_angle({1'b0, middle_turns}, 2, 2)
                + turned_angle({2'b00, g_iteration[4].g_step.turn}, 4, 1);
  end

  // Carry the lane phase index
  always_ff @(posedge clk) begin
    index[3] <= phase_index;
    index[4] <= index[3];
    index[5] <= index[4];
  end

  // Run iteration 7 and then iteration 8 in stage 6
  // The vector is not needed after iteration 8, so only its direction is formed.
  assign seventh_turn = g_iteration[7].g_step.turn;
  assign last_imag = g_iteration[7].g_step.result_imag[6]
                   ? 6'(g_iteration[7].g_step.result_imag) + 6'(g_iteration[7].g_step.result_real >>> 8)
                   : 6'(g_iteration[7].g_step.result_imag) - 6'(g_iteration[7].g_step.result_real >>> 8);

  // Add the turns of iterations 5 to 7, the rounding and the lane phase from registers, then
  // the four sums with the turns of iterations 8 and 9, which the vector decides last
  assign last_angle = late_angle + turned_angle({1'b0, late_turns}, 5, 2) + turned_angle({2'b00, seventh_turn}, 7, 1)
                    + 14'd8 - {index[5], 6'd0};

  always_comb begin
    for (int turns = 0; turns < 4; turns++) begin
      rounded[turns] = last_angle + (turns[1] ? ARCTANGENT[8] : -ARCTANGENT[8])
                                  + (turns[0] ? ARCTANGENT[9] : -ARCTANGENT[9]);
    end
  end

  assign chosen = rounded[{!g_iteration[7].g_step.result_imag[6], !last_imag[5]}];

  always_ff @(posedge clk) begin
    angle <= 10'(chosen >> 4);
  end

endmodule
