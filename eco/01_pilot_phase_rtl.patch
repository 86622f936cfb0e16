diff --git a/rtl/eq_loop.sv b/rtl/eq_loop.sv
index 04181e4..a566d91 100644
--- a/rtl/eq_loop.sv
+++ b/rtl/eq_loop.sv
@@ -80,6 +80,7 @@ module eq_loop (
   logic        [19:0] magnitude;
   logic         [9:0] angle;
   logic signed [11:0] magnitude_error;
+  logic signed  [9:0] pilot_error;
   logic signed  [9:0] epsilon;
   logic               epsilon_valid;
   logic signed [19:0] point_real;
@@ -222,6 +223,17 @@ module eq_loop (
     end
   end
 
+  // Measure the pilot angle of the other lane
+  eq_pilot_angle u_pilot_angle (
+    .clk              (clk),
+    .error_lane_early (lane[3]),
+    .z_real0          (z_real0),
+    .z_imag0          (z_imag0),
+    .z_real1          (z_real1),
+    .z_imag1          (z_imag1),
+    .pilot_error      (pilot_error)
+  );
+
   // Decide ring and point
   eq_slicer u_slicer (
     .clk                (clk),
@@ -239,6 +251,7 @@ module eq_loop (
     .constant_modulus   (state_in_use == jaluit_pkg::STATE_CMA),
     .magnitude          (magnitude),
     .angle              (angle),
+    .pilot_error        (pilot_error),
     .pilot              (valid[6] & pilot[6]),
     .magnitude_error    (magnitude_error),
     .epsilon            (epsilon),
diff --git a/rtl/eq_pilot_angle.sv b/rtl/eq_pilot_angle.sv
new file mode 100644
index 0000000..1dda16c
--- /dev/null
+++ b/rtl/eq_pilot_angle.sv
@@ -0,0 +1,126 @@
+// Pilot angle of the other lane
+
+module eq_pilot_angle (
+  input  logic               clk,
+  input  logic               error_lane_early,
+  input  logic signed  [9:0] z_real0,
+  input  logic signed  [9:0] z_imag0,
+  input  logic signed  [9:0] z_real1,
+  input  logic signed  [9:0] z_imag1,
+  output logic signed  [9:0] pilot_error
+);
+
+  localparam logic signed [13:0] ARCTANGENT [5] = '{
+    14'sd2048, 14'sd1209, 14'sd639, 14'sd324, 14'sd163
+  };
+
+  typedef logic signed [9:0] errors_t [32];
+
+  // Tabulate the angle of every set of five turns, truncated to units of 2 pi / 1024
+  function automatic errors_t turn_errors();
+    errors_t errors;
+    for (int turns = 0; turns < 32; turns++) begin
+      logic signed [13:0] total;
+      total = 14'sd0;
+      for (int i = 0; i < 5; i++) begin
+        total = turns[i] ? total + ARCTANGENT[i] : total - ARCTANGENT[i];
+      end
+      errors[turns] = 10'(total >>> 4);
+    end
+    return errors;
+  endfunction
+
+  localparam errors_t ERRORS = turn_errors();
+
+  logic               error_lane;
+  logic signed  [9:0] real_part;
+  logic signed  [9:0] imag_part;
+  logic signed [10:0] negated_real;
+  logic signed [10:0] negated_imag;
+  logic               upward;
+  logic               first_turn;
+  logic signed [10:0] start_real;
+  logic signed [10:0] start_imag;
+  logic signed [10:0] start_real_negated;
+  logic signed [10:0] start_imag_negated;
+  logic signed [10:0] held_real;
+  logic signed [10:0] held_imag;
+  logic signed [10:0] held_real_negated;
+  logic signed [10:0] held_imag_negated;
+  logic         [1:0] early_turns;
+  logic signed [11:0] early_real;
+  logic signed [11:0] early_imag;
+  logic               second_turn;
+  logic signed [11:0] real_step;
+  logic signed [11:0] imag_step;
+  logic signed [11:0] next_real;
+  logic signed [11:0] next_imag;
+  logic signed [11:0] middle_real;
+  logic signed [11:0] middle_imag;
+  logic         [2:0] middle_turns;
+  logic               third_turn;
+  logic               fourth_turn;
+
+  // Register the error lane beside the select
+  // The lane bit of stage 4 is taken from stage 3 into a register of this unit, which holds the same value
+  // as the loop's own, so that the select does not wait for that register's fanout tree across the spine.
+  always_ff @(posedge clk) begin
+    error_lane <= error_lane_early;
+  end
+
+  // Select the lane other than the error lane
+  assign real_part = error_lane ? z_real0 : z_real1;
+  assign imag_part = error_lane ? z_imag0 : z_imag1;
+
+  // Negate both parts beside the turn of iteration 0
+  assign negated_real = -11'(real_part);
+  assign negated_imag = -11'(imag_part);
+
+  // Turn by -45 degrees and run iteration 0
+  // The turn by -45 degrees gives (I + Q, Q - I), and iteration 0 shifts by nothing, so the two
+  // together give exactly 2 (Q, -I) when Q >= I and 2 (I, Q) otherwise. Only the comparison is
+  // formed, and the factor 2 is a wire.
+  assign upward = imag_part >= real_part;
+  assign start_real = upward ? 11'(imag_part) : 11'(real_part);
+  assign start_imag = upward ? negated_real : 11'(imag_part);
+  assign start_real_negated = upward ? negated_imag : negated_real;
+  assign start_imag_negated = upward ? 11'(real_part) : negated_imag;
+  assign first_turn = upward ? (real_part[9] || real_part == 10'sd0) : !imag_part[9];
+
+  // Register the vector after iteration 0 with its negations and the first two turns
+  always_ff @(posedge clk) begin
+    held_real <= start_real;
+    held_imag <= start_imag;
+    held_real_negated <= start_real_negated;
+    held_imag_negated <= start_imag_negated;
+    early_turns <= {first_turn, upward};
+  end
+
+  // Run iteration 1 with one sum for each part
+  assign early_real = {held_real, 1'b0} + 12'(early_turns[1] ? held_imag : held_imag_negated);
+  assign early_imag = {held_imag, 1'b0} + 12'(early_turns[1] ? held_real_negated : held_real);
+
+  // Run iteration 2
+  // Each part takes one adder, which subtracts by inverting the shifted operand and carrying in 1.
+  assign second_turn = !early_imag[11];
+  assign real_step = early_imag >>> 2;
+  assign imag_step = early_real >>> 2;
+  assign next_real = early_real + (second_turn ? real_step : ~real_step) + 12'(!second_turn);
+  assign next_imag = early_imag + (second_turn ? ~imag_step : imag_step) + 12'(second_turn);
+
+  always_ff @(posedge clk) begin
+    middle_real <= next_real;
+    middle_imag <= next_imag;
+    middle_turns <= {second_turn, early_turns};
+  end
+
+  // Run iteration 3 for the turn of iteration 4 alone, in stage 7 ahead of the table
+  // The vector after iteration 3 is not needed, so the sign of its imaginary part is formed as a
+  // comparison.
+  assign third_turn = !middle_imag[11];
+  assign fourth_turn = third_turn ? middle_imag >= (middle_real >>> 3) : middle_imag >= -(middle_real >>> 3);
+
+  // Look up the angle of the turns
+  assign pilot_error = ERRORS[{fourth_turn, third_turn, middle_turns}];
+
+endmodule
diff --git a/rtl/eq_slicer.sv b/rtl/eq_slicer.sv
index 76e60d3..294e4a8 100644
--- a/rtl/eq_slicer.sv
+++ b/rtl/eq_slicer.sv
@@ -18,6 +18,7 @@ module eq_slicer
   input  logic               constant_modulus,
   input  logic        [19:0] magnitude,
   input  logic         [9:0] angle,
+  input  logic signed  [9:0] pilot_error,
   input  logic               pilot,
   output logic signed [11:0] magnitude_error,
   output logic signed  [9:0] epsilon,
@@ -85,6 +86,9 @@ module eq_slicer
   logic signed [20:0] magnitude_offset;
   logic signed [14:0] scaled_offset;
   logic         [7:0] point_angle;
+  logic         [9:0] lane_error;
+  logic signed [10:0] pilot_sum;
+  logic signed [10:0] pilot_even;
 
   logic         [8:0] sine_magnitude;
   logic               sine_negative;
@@ -262,10 +266,17 @@ module eq_slicer
   assign magnitude_offset = 21'(ring_magnitude[6]) - 21'(ring_square[6]);
   assign scaled_offset = 15'(magnitude_offset >>> 6);
 
+  // Average the pilot errors of both lanes
+  // The sum is halved with round half to even, which adds its second bit before the shift, so that the
+  // mean carries no bias into omega.
+  assign lane_error = angle - 10'd128;
+  assign pilot_sum = {lane_error[9], lane_error} + 11'(pilot_error);
+  assign pilot_even = pilot_sum + $signed({10'd0, pilot_sum[1]});
+
   always_ff @(posedge clk) begin
     point_angle <= nearest_angle;
     magnitude_error <= saturate(scaled_offset);
-    epsilon <= angle - 10'd128;
+    epsilon <= pilot_even[10:1];
   end
 
   // Flag the pilot phase error
