// Vectoring equivalence testbench

`timescale 1ns / 1ps

module vectoring_equiv_tb;

  localparam int Pairs = 1 << 24;
  localparam int RandomCycles = 1 << 22;
  localparam int Latency = 4;
  localparam int ProgressStep = 1 << 21;
  localparam int ReportLimit = 10;
  localparam int Seed = 1375;

  logic               clk;
  logic signed [11:0] y_real;
  logic signed [11:0] y_imag;
  logic         [7:0] phase_index;
  logic         [9:0] angle;
  logic         [9:0] reference_angle;
  logic        [31:0] history [Latency];
  logic               checking;
  int                 stages_compared;
  int                 angles_compared;
  int                 stage_mismatches;
  int                 angle_mismatches;

  eq_vectoring u_vectoring (
    .clk         (clk),
    .y_real      (y_real),
    .y_imag      (y_imag),
    .phase_index (phase_index),
    .angle       (angle)
  );

  // Reference with the two-adder stage 3, renamed
  eq_vectoring_reference u_reference (
    .clk         (clk),
    .y_real      (y_real),
    .y_imag      (y_imag),
    .phase_index (phase_index),
    .angle       (reference_angle)
  );

  // Compare the stage 3 registers with the last pair
  task automatic compare_stage();
    stages_compared++;
    if (u_vectoring.early_real !== u_reference.early_real
        || u_vectoring.early_imag !== u_reference.early_imag
        || u_vectoring.early_turns !== u_reference.early_turns) begin
      stage_mismatches++;
      if (stage_mismatches <= ReportLimit) begin
        $display("vectoring: y_real %0d y_imag %0d, early %0d %0d %b, reference %0d %0d %b",
                 $signed(history[0][23:12]), $signed(history[0][11:0]), u_vectoring.early_real,
                 u_vectoring.early_imag, u_vectoring.early_turns, u_reference.early_real,
                 u_reference.early_imag, u_reference.early_turns);
      end
    end
  endtask

  // Compare the angle with the pair and phase index applied three cycles before the last
  task automatic compare_angle();
    angles_compared++;
    if (angle !== reference_angle) begin
      angle_mismatches++;
      if (angle_mismatches <= ReportLimit) begin
        $display("vectoring: y_real %0d y_imag %0d phase_index %0d, angle %0d, reference %0d",
                 $signed(history[Latency - 1][23:12]), $signed(history[Latency - 1][11:0]),
                 history[Latency - 1][31:24], angle, reference_angle);
      end
    end
  endtask

  // Apply a pair and a phase index, clock once and compare
  task automatic clock_in(input logic [31:0] word);
    {phase_index, y_real, y_imag} = word;
    for (int delay = Latency - 1; delay > 0; delay--) begin
      history[delay] = history[delay - 1];
    end
    history[0] = word;
    #1 clk = 1'b1;
    #1 clk = 1'b0;
    if (checking) begin
      compare_stage();
      compare_angle();
    end
  endtask

  // Report the running counts
  task automatic report(input string phase, input int done, input int total);
    $display("vectoring: %s %0d of %0d, %0d stage and %0d angle mismatches", phase, done, total,
             stage_mismatches, angle_mismatches);
  endtask

  initial begin
    clk = 1'b0;
    checking = 1'b0;
    stages_compared = 0;
    angles_compared = 0;
    stage_mismatches = 0;
    angle_mismatches = 0;
    for (int delay = 0; delay < Latency; delay++) begin
      history[delay] = '0;
    end

    // Fill both pipelines
    for (int fill = 0; fill < Latency; fill++) begin
      clock_in(32'd0);
    end
    checking = 1'b1;

    // Sweep every pair of 12-bit inputs
    $display("vectoring: every pair, %0d cycles", Pairs);
    for (int pair = 0; pair < Pairs; pair++) begin
      clock_in({pair[7:0] ^ pair[23:16], pair[23:0]});
      if ((pair + 1) % ProgressStep == 0) begin
        report("pair", pair + 1, Pairs);
      end
    end

    // Draw random pairs and phase indices
    $display("vectoring: random pairs, %0d cycles from seed %0d", RandomCycles, Seed);
    void'($urandom(Seed));
    for (int draw = 0; draw < RandomCycles; draw++) begin
      clock_in($urandom());
      if ((draw + 1) % ProgressStep == 0) begin
        report("random", draw + 1, RandomCycles);
      end
    end

    // Flush the last pairs through to the angle
    for (int flush = 0; flush < Latency; flush++) begin
      clock_in(32'd0);
    end

    $display("vectoring: %0d stage 3 results and %0d angles compared", stages_compared, angles_compared);
    if (stage_mismatches == 0 && angle_mismatches == 0 && stages_compared >= Pairs + RandomCycles) begin
      $display("vectoring: PASS");
    end else begin
      $display("vectoring: FAIL");
      $fatal(1);
    end
    $finish;
  end

endmodule
