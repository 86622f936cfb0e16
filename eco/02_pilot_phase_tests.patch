diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -19,6 +19,7 @@
     "rtl/eq_rotator.sv",
     "rtl/eq_magnitude.sv",
     "rtl/eq_vectoring.sv",
+    "rtl/eq_pilot_angle.sv",
     "rtl/eq_slicer.sv",
     "rtl/eq_error.sv",
     "rtl/eq_derotator.sv",
diff -ruN a/model/jaluit_eq_model.py b/model/jaluit_eq_model.py
--- a/model/jaluit_eq_model.py
+++ b/model/jaluit_eq_model.py
@@ -61,6 +61,10 @@
 RING_POINTS = ((4, 12, 16), (4, 12, 20, 28))
 RING_STEP = {4: 4096, 12: 1365, 16: 1024, 20: 819, 28: 585}
 ARCTANGENT = (2048, 1209, 639, 324, 163, 81, 41, 20, 10, 5)
+# Iterations of the pilot vectoring of the other lane, two in stage 5 and three in stage 6
+PILOT_ITERATIONS = 5
+# Angle of the pilot point, 45 degrees in units of 2 pi / 1024
+PILOT_ANGLE = 128
 QUARTER_SINE = (
     0, 6, 13, 19, 25, 31, 38, 44, 50, 56, 62, 68, 74, 80, 86, 92, 98,
     104, 109, 115, 121, 126, 132, 137, 142, 147, 152, 157, 162, 167,
@@ -155,6 +159,32 @@
     return real, imag, angle
 
 
+def vector_angle(accumulated, index):
+    return ((accumulated + 8 - 64 * index) >> 4) % 1024
+
+
+def lane_error(angle):
+    return ((angle - PILOT_ANGLE + 512) % 1024) - 512
+
+
+def pilot_start(real, imag):
+    # Turn by -45 degrees onto the pilot's axis, exactly and with a gain of sqrt(2)
+    return real + imag, imag - real, 0
+
+
+# Truncate the pilot angle rather than round it
+# The floors of the short vectoring already bias its angle upwards by about half a unit, which the
+# truncation takes back.
+def pilot_error(accumulated):
+    return signed(accumulated >> 4, 10)
+
+
+# Halve the sum of both lanes' errors, rounding half to even so that the mean has no bias
+def pilot_mean(error_lane, other_lane):
+    total = error_lane + other_lane
+    return (total + ((total >> 1) & 1)) >> 1
+
+
 def register_image(fields, clear, address):
     if address == 0:
         return (fields["modulation"] | fields["adaptation"] << 1 | fields["update_enable"] << 3
@@ -480,6 +510,7 @@
         registers.phase = fields()
         registers.pilot_flag = bit()
         registers.epsilon = value(10)
+        registers.pilot_vector = [(value(12), value(12), rng.getrandbits(14)) for _ in range(2)]
         registers.error_phase = [pair(10) for _ in range(6)]
         registers.lane_index = [rng.getrandbits(8) for _ in range(2)]
         registers.error_index = [rng.getrandbits(8) for _ in range(3)]
@@ -673,6 +704,10 @@
         new.error_symbol = [old.symbols[symbol_lane]] + old.error_symbol[:4]
         new.error_phase = [old.lane_phase[2][symbol_lane]] + old.error_phase[:5]
 
+        # Vector the other lane of z towards the pilot point
+        new.pilot_vector = [vector_iterations(pilot_start(*old.symbols[1 - symbol_lane]), 0, 2),
+                            vector_iterations(old.pilot_vector[0], 2, PILOT_ITERATIONS)]
+
         # Load slicer configuration
         if slot(3).marker:
             new.slicer = old.pending
@@ -693,7 +728,7 @@
 
         # Finish angle of z
         _, _, accumulated = vector_iterations(old.vector[2], 7, 10)
-        new.angle = ((accumulated + 8 - 64 * old.error_index[2]) >> 4) % 1024
+        new.angle = vector_angle(accumulated, old.error_index[2])
 
         # Decide point
         ring_stage6 = old.ring[1]
@@ -701,7 +736,8 @@
         point = (old.angle * points) >> 10
         new.point_angle = (((2 * point + 1) * RING_STEP[points] + 64) >> 7) % 256
         new.magnitude_error = saturate((old.magnitude[2] - ring_stage6["square"]) >> 6, 12)
-        new.epsilon = ((old.angle - 128 + 512) % 1024) - 512
+        # Average the pilot phase errors of both lanes
+        new.epsilon = pilot_mean(lane_error(old.angle), pilot_error(old.pilot_vector[1][2]))
         new.pilot_flag = int(slot(6).symbol_valid and slot(6).tag == TAG_PILOT)
 
         # Look up decided point and form blind product
diff -ruN a/tb/jaluit_eq_tb.sv b/tb/jaluit_eq_tb.sv
--- a/tb/jaluit_eq_tb.sv
+++ b/tb/jaluit_eq_tb.sv
@@ -12,10 +12,12 @@
   localparam int MinimumWindow = 1024;
   localparam int MaxReported = 8;
   localparam int Windows = 4;
+  localparam int TagPilot = 1;
   localparam real DefaultPeriodNs = 7.272;
 
   typedef struct packed {
     logic [1:0] tag;
+    // Error window in bits 2 to 0, pilot phase measure in bit 3
     logic [3:0] window;
     logic [39:0] sent;
   } word_t;
@@ -58,6 +60,7 @@
   logic [127:0] expected [Depth];
 
   string test;
+  string cases;
   real period_ns;
   int length;
   int first_reset;
@@ -89,6 +92,15 @@
   real energy_sum [Windows];
   int error_count [Windows];
 
+  // Pilot phase measure
+  real stretch_real;
+  real stretch_imag;
+  int stretch_symbols;
+  int stretches;
+  real angle_square_sum;
+  real angle_sum;
+  int phase_from;
+
   // Throughput window
   int window_start;
   int window_end;
@@ -108,6 +120,14 @@
     endcase
   endfunction
 
+  // Highest RMS phase error of the data words between pilot fields in degrees, 0 for none
+  function automatic real phase_limit_deg(string name);
+    case (name)
+      "pilot_phase": return 4.8;
+      default:       return 0.0;
+    endcase
+  endfunction
+
   task automatic fail(string message);
     failures++;
     $display("BENCH FAIL %s", message);
@@ -135,6 +155,27 @@
     return part(sent[9:0]) * part(sent[9:0]) + part(sent[19:10]) * part(sent[19:10]);
   endfunction
 
+  // Add z * conj(sent) of one symbol to the stretch
+  task automatic add_to_stretch(logic [19:0] seen, logic [19:0] sent);
+    stretch_real += part(seen[9:0]) * part(sent[9:0]) + part(seen[19:10]) * part(sent[19:10]);
+    stretch_imag += part(seen[19:10]) * part(sent[9:0]) - part(seen[9:0]) * part(sent[19:10]);
+    stretch_symbols++;
+  endtask
+
+  // Take the mean angle of a stretch of data words
+  task automatic close_stretch();
+    real angle;
+    if (stretch_symbols == 0)
+      return;
+    angle = $atan2(stretch_imag, stretch_real) * 180.0 / 3.141592653589793;
+    angle_square_sum += angle * angle;
+    angle_sum += angle;
+    stretches++;
+    stretch_real = 0.0;
+    stretch_imag = 0.0;
+    stretch_symbols = 0;
+  endtask
+
   // Compare every pin with the model
   task automatic compare(int cycle);
     logic [127:0] want;
@@ -273,11 +314,21 @@
         if (sym_tag_o !== word.tag)
           fail($sformatf("cycle %0d: tag %0d expected on this symbol pair, %0d seen", cycle, word.tag,
                          sym_tag_o));
-        if (word.window != 4'd0 && word.window < Windows) begin
-          error_sum[word.window] += distance(sym_data_o[19:0], word.sent[19:0])
-                                    + distance(sym_data_o[39:20], word.sent[39:20]);
-          energy_sum[word.window] += power(word.sent[19:0]) + power(word.sent[39:20]);
-          error_count[word.window] += 2;
+        if (word.window[2:0] != 3'd0 && word.window[2:0] < Windows) begin
+          error_sum[word.window[2:0]] += distance(sym_data_o[19:0], word.sent[19:0])
+                                         + distance(sym_data_o[39:20], word.sent[39:20]);
+          energy_sum[word.window[2:0]] += power(word.sent[19:0]) + power(word.sent[39:20]);
+          error_count[word.window[2:0]] += 2;
+        end
+
+        // Measure the phase over each stretch of data words between pilot fields
+        if (word.window[3] && phase_from < 0)
+          phase_from = cycle;
+        if (word.window[3] && word.tag == 2'(TagPilot)) begin
+          close_stretch();
+        end else if (word.window[3]) begin
+          add_to_stretch(sym_data_o[19:0], word.sent[19:0]);
+          add_to_stretch(sym_data_o[39:20], word.sent[39:20]);
         end
       end
       if (cycle >= window_start && cycle <= window_end)
@@ -331,6 +382,28 @@
     end
   endtask
 
+  task automatic report_phase();
+    real limit;
+    real figure;
+    close_stretch();
+    limit = phase_limit_deg(test);
+    if (stretches == 0) begin
+      if (limit > 0.0)
+        fail("no stretch of data words measured the pilot phase");
+      return;
+    end
+    if (limit == 0.0) begin
+      fail("pilot phase measured without a limit");
+      return;
+    end
+    figure = $sqrt(angle_square_sum / stretches);
+    $display("pilot phase: %0d stretches of data words from cycle %0d, mean %.2f deg, RMS %.2f deg (limit %.2f deg) %s",
+             stretches, phase_from, angle_sum / stretches, figure, limit, figure > limit ? "FAIL" : "PASS");
+    $display("FIGURE %s_rms_deg %.2f", test, figure);
+    if (figure > limit)
+      fail($sformatf("pilot phase error %.2f deg RMS above %.2f deg", figure, limit));
+  endtask
+
   task automatic report_throughput();
     real figure;
     int cycles;
@@ -388,6 +461,13 @@
       energy_sum[k] = 0.0;
       error_count[k] = 0;
     end
+    stretch_real = 0.0;
+    stretch_imag = 0.0;
+    stretch_symbols = 0;
+    stretches = 0;
+    angle_square_sum = 0.0;
+    angle_sum = 0.0;
+    phase_from = -1;
     window_slots = 0;
 
     if (!$value$plusargs("test=%s", test)) begin
@@ -403,8 +483,10 @@
       stimulus[i] = '0;
       expected[i] = '0;
     end
-    stimulus_file = {"tests/cases/", test, "_stimulus.mem"};
-    expected_file = {"tests/cases/", test, "_expected.mem"};
+    if (!$value$plusargs("cases=%s", cases))
+      cases = "tests/cases/";
+    stimulus_file = {cases, test, "_stimulus.mem"};
+    expected_file = {cases, test, "_expected.mem"};
     $readmemh(stimulus_file, stimulus);
     $readmemh(expected_file, expected);
     length = 0;
@@ -455,22 +537,27 @@
         compare(i);
         check_rules(i);
       end
-      if (mismatches >= MaxReported || failures >= MaxReported)
+      // A phase run goes on after mismatches, so that its figure is judged on its own
+      if ((mismatches >= MaxReported && phase_limit_deg(test) == 0.0) || failures >= MaxReported)
         break;
       if (i + 1 < length)
         {rst_n, fe_valid_i, fe_tag_i, fe_sample_i} = {stimulus[i + 1][72], stimulus[i + 1][68],
                                                       stimulus[i + 1][65:0]};
-      if (i % 4096 == 4095)
+      if (i % 4096 == 4095 && stretches > 0)
+        $display("cycle %0d: %0d symbol pairs, %0d status words, %0d mismatches, pilot phase %.2f deg RMS so far",
+                 i + 1, symbol_slots, status_words, mismatches, $sqrt(angle_square_sum / stretches));
+      else if (i % 4096 == 4095)
         $display("cycle %0d: %0d symbol pairs, %0d status words, %0d mismatches", i + 1, symbol_slots,
                  status_words, mismatches);
     end
 
     // End of run
-    if (mismatches < MaxReported && failures < MaxReported) begin
+    if ((mismatches < MaxReported || phase_limit_deg(test) > 0.0) && failures < MaxReported) begin
       if (pending.size() != (accepted > TagLineWords ? TagLineWords : (accepted > 0 ? accepted - 1 : 0)))
         fail($sformatf("%0d sample words still in the pipeline at the end, %0d expected", pending.size(),
                        TagLineWords));
       report_errors();
+      report_phase();
       if (test == "workload")
         report_throughput();
     end
diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -39,6 +39,12 @@
     ("bubbles_packets", 1): -24.0,
 }
 
+# Highest RMS phase error of the data words between pilot fields, in degrees
+PHASE_LIMITS_DEG = {"pilot_phase": 4.8}
+
+# Window flag of the words whose symbols measure the pilot phase estimate
+PHASE_WINDOW = 8
+
 
 # Configuration words
 
@@ -236,7 +242,7 @@
             self.expect[len(self.cycles)] = expect
             self.cycle(1, 1, 3, word)
 
-    def play(self, words, events=None, bubble_rate=0.0, window=0, window_words=0):
+    def play(self, words, events=None, bubble_rate=0.0, window=0, window_words=0, phase_words=0):
         events = events or {}
         for index, word in enumerate(words):
             for event in events.get(index, ()):
@@ -244,6 +250,8 @@
             while bubble_rate and self.rng.random() < bubble_rate:
                 self.bubbles(1)
             measured = window if index >= len(words) - window_words else 0
+            if index >= len(words) - phase_words:
+                measured |= PHASE_WINDOW
             self.cycle(1, 1, word.tag, word.sample, measured, word.sent)
 
     def finish(self):
@@ -901,6 +909,31 @@
     return case
 
 
+# Measure the pilot phase estimate of 64APSK at 20 dB. The pilot sits on the inner ring, 14.5 dB below the mean
+# symbol energy, so its phase errors are large enough to show how many lanes the estimator takes.
+PHASE_WORDS = 28000
+PHASE_SETTLED_WORDS = 4096
+
+
+def case_pilot_phase(seed):
+    case = Case("pilot_phase", seed)
+    rng = case.rng
+    radius = cma_radius(1, RADII_64)
+    link = Link(rng, channel="flat", snr_db=20.0, gain=0.8, phase=0.9)
+    words = link.transmit(frames(rng, PHASE_WORDS, 1, RADII_64))
+    case.garbage(2)
+    case.reset(2)
+    case.packet([control(modulation=1), radii_low(RADII_64), radii_high(RADII_64[3], radius)] + ACQUIRE)
+
+    # Track with the reset step once decision-directed, then measure from a frame start. The reset phase gain
+    # averages over so many pilot words that the figure moves by about 20% from one noise draw to another, so
+    # the loop takes 1/8 of each pilot word's error.
+    events = {3072: [lambda: case.packet([step_sizes(), phase_gains(phase_gain=3)], state=3)]}
+    case.play(words, events, phase_words=PHASE_WORDS - PHASE_SETTLED_WORDS)
+    case.finish()
+    return case
+
+
 RUNS = {
     "workload": (case_workload, 11),
     "acquire32": (case_acquire32, 12),
@@ -918,22 +951,40 @@
     "reset_random": (case_reset_random, 24),
     "store_delays": (case_store_delays, 25),
     "frequency_pilot": (case_frequency_pilot, 26),
+    "pilot_phase": (case_pilot_phase, 27),
 }
 
 
 # Model
 
-def load_model(path):
-    spec = importlib.util.spec_from_file_location("jaluit_eq_model", path)
+def load_module(path, name):
+    spec = importlib.util.spec_from_file_location(name, path)
     if spec is None:
         raise SystemExit("cannot load the reference model from %s" % path)
     module = importlib.util.module_from_spec(spec)
     spec.loader.exec_module(module)
+    return module
+
+
+def load_model(path):
+    module = load_module(path, "jaluit_eq_model")
     for name in GEOMETRY:
         GEOMETRY[name] = getattr(module, name)
     return module.JaluitEqModel
 
 
+# Take the pilot phase error from the error lane alone, as release 1.1 did. That lane's error doubled, with the other
+# lane's error at 0, has a rounded mean of exactly the error lane's error, which gives the corrections of release 1.1.
+def one_lane_model(path):
+    module = load_module(path, "jaluit_eq_model_one_lane")
+    if not hasattr(module, "lane_error") or not hasattr(module, "pilot_error"):
+        raise CheckFailed("the reference model %s takes no pilot phase error from each lane" % path)
+    lane_error = module.lane_error
+    module.lane_error = lambda angle: 2 * lane_error(angle)
+    module.pilot_error = lambda accumulated: 0
+    return module.JaluitEqModel
+
+
 def simulate(case, model_class, seed):
     model = model_class(seed)
     outputs = []
@@ -967,6 +1018,8 @@
     windows = {}
     states = []
     readout = 0
+    stretch = [0j, 0]
+    angles = []
     for index, (rst_n, valid, tag, payload, window, sent) in enumerate(case.cycles):
         out = outputs[index]
         if index < first_reset:
@@ -1015,14 +1068,23 @@
                 readout += sum(1 for z in symbols_of(out["sym_data"]) if z)
             if out["sym_tag"] != tag_sent:
                 raise CheckFailed("%s: tag %d expected, %d seen" % (where, tag_sent, out["sym_tag"]))
-            if window:
-                error, energy, count = windows.get(window, (0.0, 0.0, 0))
+            if window & ~PHASE_WINDOW:
+                error, energy, count = windows.get(window & ~PHASE_WINDOW, (0.0, 0.0, 0))
                 for z, s in zip(symbols_of(out["sym_data"]), sent):
                     s = complex(quantize(s.real, 8, 10), quantize(s.imag, 8, 10)) / 256
                     error += abs(z - s) ** 2
                     energy += abs(s) ** 2
                     count += 1
-                windows[window] = (error, energy, count)
+                windows[window & ~PHASE_WINDOW] = (error, energy, count)
+
+            # Close a stretch of data words at each pilot word
+            if window & PHASE_WINDOW and tag_sent == 1:
+                close_stretch(stretch, angles)
+            elif window & PHASE_WINDOW:
+                for z, s in zip(symbols_of(out["sym_data"]), sent):
+                    s = complex(quantize(s.real, 8, 10), quantize(s.imag, 8, 10)) / 256
+                    stretch[0] += z * s.conjugate()
+                    stretch[1] += 1
 
     # Judge the run as a whole
     if readout < case.readout_symbols:
@@ -1042,7 +1104,46 @@
     for (name, window) in ERROR_LIMITS_DB:
         if name == case.name and window not in figures:
             raise CheckFailed("%s: window %d was not measured" % (case.name, window))
-    return figures, states
+    close_stretch(stretch, angles)
+    return figures, states, angles
+
+
+# Mean angle of z * conj(sent) over one stretch of data words
+def close_stretch(stretch, angles):
+    if stretch[1]:
+        angles.append(math.degrees(math.atan2(stretch[0].imag, stretch[0].real)))
+    stretch[:] = [0j, 0]
+
+
+def root_mean_square(angles):
+    return math.sqrt(sum(angle * angle for angle in angles) / len(angles))
+
+
+# Step the one-lane copy of the model through the same case, whose figure must be over the limit
+def require_phase_contrast(case, figure, model_path, seed):
+    outputs, _ = simulate(case, one_lane_model(model_path), seed)
+    _, _, angles = check(case, outputs)
+    one_lane = root_mean_square(angles)
+    limit = PHASE_LIMITS_DEG[case.name]
+    if one_lane <= limit:
+        raise CheckFailed("%s: with the error lane alone the pilot phase error of %.2f degrees RMS is within %.2f "
+                          "degrees" % (case.name, one_lane, limit))
+    return ("  error lane alone: %.2f degrees RMS, %.2f above the limit, where both lanes are %.2f below it"
+            % (one_lane, one_lane - limit, limit - figure))
+
+
+def judge_phase(name, angles):
+    limit = PHASE_LIMITS_DEG.get(name)
+    if limit is None and angles:
+        raise CheckFailed("%s: pilot phase measured without a stated limit" % name)
+    if limit is None:
+        return None
+    if not angles:
+        raise CheckFailed("%s: no stretch of data words measured the pilot phase" % name)
+    figure = root_mean_square(angles)
+    if figure > limit:
+        raise CheckFailed("%s: pilot phase error %.2f degrees RMS above %.2f degrees" % (name, figure, limit))
+    return figure
 
 
 # Files
@@ -1079,13 +1180,19 @@
     if len(case.cycles) > 32768:
         raise CheckFailed("%s: %d cycles exceed the bench depth" % (name, len(case.cycles)))
     outputs, phases = simulate(case, model_class, seed)
-    figures, states = check(case, outputs)
+    figures, states, angles = check(case, outputs)
+    phase = judge_phase(name, angles)
     notes = [requirement(case, outputs, phases, model_class, seed) for requirement in case.requirements]
+    if phase is not None:
+        notes.append(require_phase_contrast(case, phase, model_path, seed))
     size = write_files(case, outputs)
     lines = ["%-16s %6d cycles %5d kB" % (name, len(case.cycles), size // 1024)]
     for window, (level, count) in figures.items():
         lines.append("  window %d: %d symbols, error %.1f dB (limit %.1f dB)"
                      % (window, count, level, ERROR_LIMITS_DB[(name, window)]))
+    if phase is not None:
+        lines.append("  pilot phase: %d stretches, both lanes %.2f degrees RMS, mean %.2f (limit %.2f degrees)"
+                     % (len(angles), phase, sum(angles) / len(angles), PHASE_LIMITS_DEG[name]))
     changes = [(index, state) for k, (index, state) in enumerate(states) if k == 0 or states[k - 1][1] != state]
     if changes:
         steps = ", ".join("%d from cycle %d" % (state, index) for index, state in changes)
diff -ruN a/tests/phase_figure.py b/tests/phase_figure.py
--- a/tests/phase_figure.py
+++ b/tests/phase_figure.py
@@ -0,0 +1,122 @@
+#!/usr/bin/env python3
+# Pilot phase figure
+
+import argparse
+import cmath
+import importlib.util
+import math
+import os
+import random
+
+ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
+MODULATIONS = {
+    "32APSK": ((46, 131, 243), (4, 12, 16)),
+    "64APSK": ((35, 84, 150, 243), (4, 12, 20, 28)),
+}
+DATA_WORDS = 14
+PILOT_WORDS = 2
+
+
+def load_model(path):
+    spec = importlib.util.spec_from_file_location("jaluit_eq_model", path)
+    module = importlib.util.module_from_spec(spec)
+    spec.loader.exec_module(module)
+    return module
+
+
+# Mean symbol energy of the stream, pilots included, in units of the symbol's last bit squared
+def stream_energy(radii, counts):
+    data = sum(count * radius ** 2 for radius, count in zip(radii, counts)) / sum(counts)
+    return (DATA_WORDS * data + PILOT_WORDS * radii[0] ** 2) / (DATA_WORDS + PILOT_WORDS)
+
+
+# Filter output y (12 bits, 10 fractional) of one pilot symbol
+def pilot_symbol(model, rng, radius, phase, sigma):
+    value = radius * cmath.exp(1j * (math.pi / 4 + phase))
+    value += complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
+    return (model.saturate(math.floor(4 * value.real + 0.5), 12),
+            model.saturate(math.floor(4 * value.imag + 0.5), 12))
+
+
+# Error of the error lane, from y at lane phase 0
+def error_lane(model, y_real, y_imag):
+    _, _, accumulated = model.vector_iterations(model.vector_start(y_real, y_imag), 0, 10)
+    return model.lane_error(model.vector_angle(accumulated, 0))
+
+
+# Error of the other lane, from z of the rotator at table index 0
+def other_lane(model, y_real, y_imag):
+    cos, sin = model.cosine(0), model.sine(0)
+    z_real = model.saturate(model.round_shift(y_real * cos + y_imag * sin, 10), 10)
+    z_imag = model.saturate(model.round_shift(y_imag * cos - y_real * sin, 10), 10)
+    _, _, accumulated = model.vector_iterations(model.pilot_start(z_real, z_imag), 0, model.PILOT_ITERATIONS)
+    return model.pilot_error(accumulated)
+
+
+# RMS with its 95% interval, from the mean square and its standard error
+def summary(errors):
+    count = len(errors)
+    squares = [error * error for error in errors]
+    mean_square = sum(squares) / count
+    spread = math.sqrt(sum((square - mean_square) ** 2 for square in squares) / (count - 1) / count)
+    low = math.sqrt(max(mean_square - 1.96 * spread, 0.0))
+    high = math.sqrt(mean_square + 1.96 * spread)
+    return math.sqrt(mean_square), low, high, sum(errors) / count
+
+
+def measure(model, name, snr_db, fields, seed, true_range_deg):
+    radii, counts = MODULATIONS[name]
+    sigma = math.sqrt(stream_energy(radii, counts) / 10 ** (snr_db / 10) / 2)
+    rng = random.Random(seed)
+    one_lane = []
+    both_lanes = []
+    for field in range(fields):
+        phase = math.radians(rng.uniform(-true_range_deg, true_range_deg))
+
+        # Measure both pilot words, error lane 0 then 1
+        errors = []
+        means = []
+        for word in range(PILOT_WORDS):
+            symbols = [pilot_symbol(model, rng, radii[0], phase, sigma) for _ in range(2)]
+            error = error_lane(model, *symbols[word % 2])
+            errors.append(error)
+            means.append(model.pilot_mean(error, other_lane(model, *symbols[1 - word % 2])))
+
+        # Compare the mean error of the field with the true phase
+        one_lane.append(sum(errors) / PILOT_WORDS * 360 / 1024 - math.degrees(phase))
+        both_lanes.append(sum(means) / PILOT_WORDS * 360 / 1024 - math.degrees(phase))
+        if (field + 1) % (fields // 4) == 0:
+            print("  %s: %d of %d fields" % (name, field + 1, fields), flush=True)
+    return summary(one_lane), summary(both_lanes)
+
+
+def main():
+    parser = argparse.ArgumentParser(description="RMS error of the pilot phase estimate of one pilot field.")
+    parser.add_argument("--model", default=os.path.join(ROOT, "model", "jaluit_eq_model.py"))
+    parser.add_argument("--fields", type=int, default=100000)
+    parser.add_argument("--snr", type=float, default=20.0, help="symbol energy over noise in dB")
+    parser.add_argument("--seed", type=int, default=1)
+    parser.add_argument("--range", type=float, default=5.0, help="true phase drawn within this many degrees")
+    args = parser.parse_args()
+    if args.fields < 100:
+        raise SystemExit("at least 100 fields are needed")
+    if not os.path.exists(args.model):
+        raise SystemExit("reference model %s not found" % args.model)
+    model = load_model(args.model)
+
+    print("pilot phase figure: %d fields at %.1f dB, seed %d" % (args.fields, args.snr, args.seed), flush=True)
+    rows = []
+    for name in MODULATIONS:
+        print("measuring %s" % name, flush=True)
+        rows.append((name,) + measure(model, name, args.snr, args.fields, args.seed, args.range))
+
+    # Report both estimators side by side
+    print("RMS error in degrees, 95% interval in parentheses, and the mean error")
+    print("%-8s %-36s %-36s %s" % ("", "one lane (release 1.1)", "both lanes", "ratio"))
+    for name, one_lane, both_lanes in rows:
+        cells = ["%.2f (%.2f to %.2f), mean %+.2f" % figure for figure in (one_lane, both_lanes)]
+        print("%-8s %-36s %-36s %.3f" % (name, cells[0], cells[1], both_lanes[0] / one_lane[0]))
+
+
+if __name__ == "__main__":
+    main()
