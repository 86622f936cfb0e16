// Jaluit-EQ top-level testbench

`timescale 1ns / 1ps

module jaluit_eq_tb;

  localparam int Depth = 32768;
  localparam int StatusLatency = 9;
  localparam int FeedbackLatency = 3;
  localparam int TagLineWords = 3;
  localparam int FillCycles = 16;
  localparam int MinimumWindow = 1024;
  localparam int MaxReported = 8;
  localparam int Windows = 4;
  localparam int TagPilot = 1;
  localparam real DefaultPeriodNs = 7.272;

  typedef struct packed {
    logic [1:0] tag;
    // Error window in bits 2 to 0, pilot phase measure in bit 3
    logic [3:0] window;
    logic [39:0] sent;
  } word_t;

  // Pins
  logic clk;
  logic rst_n;
  logic fe_valid_i;
  logic [1:0] fe_tag_i;
  logic [63:0] fe_sample_i;
  logic fe_agc_valid_o;
  logic [9:0] fe_agc_level_o;
  logic fe_timing_valid_o;
  logic [11:0] fe_timing_error_o;
  logic sym_valid_o;
  logic [1:0] sym_tag_o;
  logic [39:0] sym_data_o;
  logic [19:0] scan_out;

  jaluit_eq dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .scan_in           (20'd0),
    .scan_out          (scan_out),
    .fe_valid_i        (fe_valid_i),
    .fe_tag_i          (fe_tag_i),
    .fe_sample_i       (fe_sample_i),
    .fe_agc_valid_o    (fe_agc_valid_o),
    .fe_agc_level_o    (fe_agc_level_o),
    .fe_timing_valid_o (fe_timing_valid_o),
    .fe_timing_error_o (fe_timing_error_o),
    .sym_valid_o       (sym_valid_o),
    .sym_tag_o         (sym_tag_o),
    .sym_data_o        (sym_data_o)
  );

  // Case files
  logic [79:0] stimulus [Depth];
  logic [127:0] expected [Depth];

  string test;
  string cases;
  real period_ns;
  int length;
  int first_reset;
  int mismatches;
  int failures;

  // Own checks
  word_t pending[$];
  logic status_due [16];
  logic [3:0] status_address [16];
  logic [31:0] status_value [16];
  logic skip_first;
  logic feedback_due [8];
  logic timing_due [8];
  logic have_previous;
  int accepted;
  logic reset_status [16];
  logic reset_feedback [8];
  logic after_reset;
  int reset_edges;
  int short_resets;
  int presented_in_reset;
  int samples_after_reset;
  int configs_after_reset;
  logic random_start;
  int symbol_slots;
  int status_words;
  real error_sum [Windows];
  real energy_sum [Windows];
  int error_count [Windows];

  // Pilot phase measure
  real stretch_real;
  real stretch_imag;
  int stretch_symbols;
  int stretches;
  real angle_square_sum;
  real angle_sum;
  int phase_from;

  // Throughput window
  int window_start;
  int window_end;
  int window_slots;

  // Error levels of the measured windows, 0 for none
  function automatic real error_limit_db(string name, int window);
    case (name)
      "acquire32":       return window == 1 ? -24.0 : 0.0;
      "acquire64":       return window == 1 ? -27.0 : 0.0;
      "workload":        return window == 1 ? -24.0 : 0.0;
      "bubbles_packets": return window == 1 ? -24.0 : 0.0;
      "carrier_offset":  return window <= 2 ? -24.0 : 0.0;
      "clear_acquire":   return window <= 2 ? -24.0 : 0.0;
      "mode_change":     return window == 1 ? -24.0 : window == 2 ? -22.0 : 0.0;
      default:           return 0.0;
    endcase
  endfunction

  // Highest RMS phase error of the data words between pilot fields in degrees, 0 for none
  function automatic real phase_limit_deg(string name);
    case (name)
      "pilot_phase": return 4.8;
      default:       return 0.0;
    endcase
  endfunction

  task automatic fail(string message);
    failures++;
    $display("BENCH FAIL %s", message);
  endtask

  task automatic mismatch(int cycle, string pin, logic [63:0] want, logic [63:0] seen);
    mismatches++;
    if (mismatches <= MaxReported)
      $display("mismatch: cycle %0d pin %s expected %0h seen %0h", cycle, pin, want, seen);
  endtask

  function automatic real part(logic [9:0] value);
    return $itor($signed(value)) / 256.0;
  endfunction

  function automatic real distance(logic [19:0] seen, logic [19:0] sent);
    real real_part;
    real imag_part;
    real_part = part(seen[9:0]) - part(sent[9:0]);
    imag_part = part(seen[19:10]) - part(sent[19:10]);
    return real_part * real_part + imag_part * imag_part;
  endfunction

  function automatic real power(logic [19:0] sent);
    return part(sent[9:0]) * part(sent[9:0]) + part(sent[19:10]) * part(sent[19:10]);
  endfunction

  // Add z * conj(sent) of one symbol to the stretch
  task automatic add_to_stretch(logic [19:0] seen, logic [19:0] sent);
    stretch_real += part(seen[9:0]) * part(sent[9:0]) + part(seen[19:10]) * part(sent[19:10]);
    stretch_imag += part(seen[19:10]) * part(sent[9:0]) - part(seen[9:0]) * part(sent[19:10]);
    stretch_symbols++;
  endtask

  // Take the mean angle of a stretch of data words
  task automatic close_stretch();
    real angle;
    if (stretch_symbols == 0)
      return;
    angle = $atan2(stretch_imag, stretch_real) * 180.0 / 3.141592653589793;
    angle_square_sum += angle * angle;
    angle_sum += angle;
    stretches++;
    stretch_real = 0.0;
    stretch_imag = 0.0;
    stretch_symbols = 0;
  endtask

  // Compare every pin with the model
  task automatic compare(int cycle);
    logic [127:0] want;
    want = expected[cycle];
    if (sym_valid_o !== want[120])
      mismatch(cycle, "sym_valid_o", 64'(want[120]), 64'(sym_valid_o));
    if (sym_tag_o !== want[117:116])
      mismatch(cycle, "sym_tag_o", 64'(want[117:116]), 64'(sym_tag_o));
    if (sym_data_o !== want[115:76])
      mismatch(cycle, "sym_data_o", 64'(want[115:76]), 64'(sym_data_o));
    if (fe_agc_valid_o !== want[72])
      mismatch(cycle, "fe_agc_valid_o", 64'(want[72]), 64'(fe_agc_valid_o));
    if (fe_agc_level_o !== want[69:60])
      mismatch(cycle, "fe_agc_level_o", 64'(want[69:60]), 64'(fe_agc_level_o));
    if (fe_timing_valid_o !== want[56])
      mismatch(cycle, "fe_timing_valid_o", 64'(want[56]), 64'(fe_timing_valid_o));
    if (fe_timing_error_o !== want[55:44])
      mismatch(cycle, "fe_timing_error_o", 64'(want[55:44]), 64'(fe_timing_error_o));
  endtask

  // Check the outputs after one edge against the specification
  task automatic check_rules(int cycle);
    logic [79:0] line;
    logic due;
    word_t word;
    line = stimulus[cycle];

    // Words presented during reset must leave no trace
    if (reset_status[cycle % 16] && sym_valid_o === 1'b1 && sym_tag_o === 2'd3)
      fail($sformatf("cycle %0d: status word of the configuration word presented in reset at cycle %0d", cycle,
                     cycle - StatusLatency));
    if (reset_feedback[cycle % 8] && fe_agc_valid_o === 1'b1)
      fail($sformatf("cycle %0d: AGC update from the sample word presented in reset at cycle %0d", cycle,
                     cycle - FeedbackLatency));
    reset_status[cycle % 16] = 1'b0;
    reset_feedback[cycle % 8] = 1'b0;

    if (sym_valid_o !== 1'b1 && (sym_tag_o !== 2'd0 || sym_data_o !== 40'd0))
      fail($sformatf("cycle %0d: invalid symbol slot with nonzero tag or data", cycle));
    if (fe_timing_valid_o !== 1'b1 && fe_timing_error_o !== 12'd0)
      fail($sformatf("cycle %0d: timing error nonzero without its valid", cycle));

    // Reset edge
    if (line[72] == 1'b0) begin
      if (sym_valid_o !== 1'b0 || fe_agc_valid_o !== 1'b0 || fe_timing_valid_o !== 1'b0)
        fail($sformatf("cycle %0d: valid output during reset", cycle));
      if (fe_agc_level_o !== 10'd0)
        fail($sformatf("cycle %0d: AGC level not 0 during reset", cycle));
      pending.delete();
      skip_first = 1'b1;
      have_previous = 1'b0;
      accepted = 0;
      for (int k = 0; k < 16; k++)
        status_due[k] = 1'b0;
      for (int k = 0; k < 8; k++) begin
        feedback_due[k] = 1'b0;
        timing_due[k] = 1'b0;
      end

      // Count the reset and mark the word presented during it
      reset_edges++;
      if (cycle > 0 && stimulus[cycle - 1][72] && cycle + 1 < length && stimulus[cycle + 1][72])
        short_resets++;
      if (line[68] == 1'b1) begin
        presented_in_reset++;
        if (line[65:64] == 2'd3)
          reset_status[(cycle + StatusLatency) % 16] = 1'b1;
        else
          reset_feedback[(cycle + FeedbackLatency) % 8] = 1'b1;
      end
      after_reset = 1'b1;
      return;
    end

    // First word after reset
    if (after_reset && line[68] == 1'b1) begin
      if (line[65:64] == 2'd3)
        configs_after_reset++;
      else
        samples_after_reset++;
    end
    after_reset = 1'b0;

    // Accepted word
    if (line[68] == 1'b1 && line[65:64] == 2'd3) begin
      status_due[(cycle + StatusLatency) % 16] = 1'b1;
      status_address[(cycle + StatusLatency) % 16] = line[3:0];
      status_value[(cycle + StatusLatency) % 16] = line[39:8];
    end else if (line[68] == 1'b1) begin
      feedback_due[(cycle + FeedbackLatency) % 8] = 1'b1;
      timing_due[(cycle + FeedbackLatency) % 8] = have_previous;
      have_previous = 1'b1;
      accepted++;
      if (skip_first)
        skip_first = 1'b0;
      else
        pending.push_back(word_t'{tag: line[65:64], window: expected[cycle][43:40], sent: expected[cycle][39:0]});
    end

    // Front-end feedback
    if (fe_agc_valid_o !== feedback_due[cycle % 8] || fe_timing_valid_o !== timing_due[cycle % 8])
      fail($sformatf("cycle %0d: AGC valid %0d and timing valid %0d expected, %0d and %0d seen", cycle,
                     feedback_due[cycle % 8], timing_due[cycle % 8], fe_agc_valid_o, fe_timing_valid_o));
    feedback_due[cycle % 8] = 1'b0;
    timing_due[cycle % 8] = 1'b0;

    // Output slot
    due = status_due[cycle % 16];
    status_due[cycle % 16] = 1'b0;
    if (sym_valid_o === 1'b1 && sym_tag_o === 2'd3) begin
      status_words++;
      if (!due)
        fail($sformatf("cycle %0d: status word without a configuration word %0d cycles before", cycle,
                       StatusLatency));
      else if (sym_data_o[35:32] !== status_address[cycle % 16])
        fail($sformatf("cycle %0d: status word of address %0d expected, %0d seen", cycle,
                       status_address[cycle % 16], sym_data_o[35:32]));
      if (sym_data_o[39:38] == 2'd0)
        fail($sformatf("cycle %0d: status word reports no adaptation state", cycle));
      if (sym_data_o[35:32] >= 4'd9 && (sym_data_o[31:0] !== 32'd0 || sym_data_o[37:36] == 2'd0))
        fail($sformatf("cycle %0d: write to address %0d not flagged", cycle, sym_data_o[35:32]));
      if (sym_data_o[35:32] == 4'd4 && (sym_data_o[5:0] == 6'd0 || sym_data_o[5:0] > 6'd31))
        fail($sformatf("cycle %0d: status reports the illegal delay %0d in force", cycle, sym_data_o[5:0]));
      if (due && status_address[cycle % 16] == 4'd4 && sym_data_o[37] == 1'b0
          && (status_value[cycle % 16][5:0] == 6'd0 || status_value[cycle % 16][5:0] > 6'd31)
          && sym_data_o[36] !== 1'b1)
        fail($sformatf("cycle %0d: delay %0d not flagged illegal", cycle, status_value[cycle % 16][5:0]));
    end else if (due) begin
      fail($sformatf("cycle %0d: status word missing", cycle));
    end else if (sym_valid_o === 1'b1) begin
      symbol_slots++;
      if (pending.size() == 0) begin
        fail($sformatf("cycle %0d: symbol slot without an input word", cycle));
      end else begin
        word = pending.pop_front();
        if (sym_tag_o !== word.tag)
          fail($sformatf("cycle %0d: tag %0d expected on this symbol pair, %0d seen", cycle, word.tag,
                         sym_tag_o));
        if (word.window[2:0] != 3'd0 && word.window[2:0] < Windows) begin
          error_sum[word.window[2:0]] += distance(sym_data_o[19:0], word.sent[19:0])
                                         + distance(sym_data_o[39:20], word.sent[39:20]);
          energy_sum[word.window[2:0]] += power(word.sent[19:0]) + power(word.sent[39:20]);
          error_count[word.window[2:0]] += 2;
        end

        // Measure the phase over each stretch of data words between pilot fields
        if (word.window[3] && phase_from < 0)
          phase_from = cycle;
        if (word.window[3] && word.tag == 2'(TagPilot)) begin
          close_stretch();
        end else if (word.window[3]) begin
          add_to_stretch(sym_data_o[19:0], word.sent[19:0]);
          add_to_stretch(sym_data_o[39:20], word.sent[39:20]);
        end
      end
      if (cycle >= window_start && cycle <= window_end)
        window_slots++;
    end
  endtask

  // Find the longest stretch of sample words after the first reset
  task automatic find_window();
    int start;
    int best;
    start = -1;
    best = 0;
    window_start = 0;
    window_end = -1;
    for (int i = first_reset; i < length; i++) begin
      if (stimulus[i][72] && stimulus[i][68] && stimulus[i][65:64] != 2'd3) begin
        if (start < 0)
          start = i;
        if (i - start + 1 > best) begin
          best = i - start + 1;
          window_start = start + FillCycles;
          window_end = i;
        end
      end else begin
        start = -1;
      end
    end
  endtask

  task automatic report_errors();
    real level;
    real limit;
    for (int window = 1; window < Windows; window++) begin
      limit = error_limit_db(test, window);
      if (error_count[window] == 0) begin
        if (limit < 0.0)
          fail($sformatf("no symbol of window %0d left the design", window));
        continue;
      end
      if (limit == 0.0) begin
        fail($sformatf("window %0d has no error level", window));
        continue;
      end
      level = error_sum[window] > 0.0 ? 10.0 * $log10(error_sum[window] / energy_sum[window]) : -99.0;
      $display("window %0d: %0d symbols, error %.1f dB against the sent symbols (limit %.1f dB)", window,
               error_count[window], level, limit);
      $display("FIGURE %s_error%0d_db %.1f", test, window, level);
      if (level > limit)
        fail($sformatf("window %0d error %.1f dB above %.1f dB", window, level, limit));
    end
  endtask

  task automatic report_phase();
    real limit;
    real figure;
    close_stretch();
    limit = phase_limit_deg(test);
    if (stretches == 0) begin
      if (limit > 0.0)
        fail("no stretch of data words measured the pilot phase");
      return;
    end
    if (limit == 0.0) begin
      fail("pilot phase measured without a limit");
      return;
    end
    figure = $sqrt(angle_square_sum / stretches);
    $display("pilot phase: %0d stretches of data words from cycle %0d, mean %.2f deg, RMS %.2f deg (limit %.2f deg) %s",
             stretches, phase_from, angle_sum / stretches, figure, limit, figure > limit ? "FAIL" : "PASS");
    $display("FIGURE %s_rms_deg %.2f", test, figure);
    if (figure > limit)
      fail($sformatf("pilot phase error %.2f deg RMS above %.2f deg", figure, limit));
  endtask

  task automatic report_throughput();
    real figure;
    int cycles;
    cycles = window_end - window_start + 1;
    if (cycles < MinimumWindow) begin
      fail($sformatf("throughput window of %0d cycles is shorter than %0d", cycles, MinimumWindow));
      return;
    end
    figure = 2.0 * $itor(window_slots) / $itor(cycles);
    $display("throughput window: cycles %0d to %0d, %0d symbol pairs", window_start, window_end, window_slots);
    $display("FIGURE symbols_per_cycle %.3f", figure);
    $display("FIGURE sustained_from_ns %.1f", (window_start + 0.5) * period_ns);
    $display("FIGURE sustained_to_ns %.1f", (window_end + 0.5) * period_ns);
    if (window_slots != cycles)
      fail($sformatf("%0d symbol pairs in %0d cycles of sustained input", window_slots, cycles));
  endtask

  // Main sequence
  task automatic run();
    string stimulus_file;
    string expected_file;
    int expected_length;

    clk = 1'b0;
    rst_n = 1'b0;
    fe_valid_i = 1'b0;
    fe_tag_i = 2'd0;
    fe_sample_i = 64'd0;
    mismatches = 0;
    failures = 0;
    accepted = 0;
    symbol_slots = 0;
    status_words = 0;
    skip_first = 1'b1;
    have_previous = 1'b0;
    after_reset = 1'b0;
    reset_edges = 0;
    short_resets = 0;
    presented_in_reset = 0;
    samples_after_reset = 0;
    configs_after_reset = 0;
    for (int k = 0; k < 8; k++) begin
      feedback_due[k] = 1'b0;
      timing_due[k] = 1'b0;
      reset_feedback[k] = 1'b0;
    end
    for (int k = 0; k < 16; k++) begin
      status_due[k] = 1'b0;
      reset_status[k] = 1'b0;
      status_address[k] = 4'd0;
      status_value[k] = 32'd0;
    end
    for (int k = 0; k < Windows; k++) begin
      error_sum[k] = 0.0;
      energy_sum[k] = 0.0;
      error_count[k] = 0;
    end
    stretch_real = 0.0;
    stretch_imag = 0.0;
    stretch_symbols = 0;
    stretches = 0;
    angle_square_sum = 0.0;
    angle_sum = 0.0;
    phase_from = -1;
    window_slots = 0;

    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
      return;
    end
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = DefaultPeriodNs;

    // Load the case
    for (int i = 0; i < Depth; i++) begin
      stimulus[i] = '0;
      expected[i] = '0;
    end
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases/";
    stimulus_file = {cases, test, "_stimulus.mem"};
    expected_file = {cases, test, "_expected.mem"};
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected);
    length = 0;
    while (length < Depth && stimulus[length][79:76] == 4'h1)
      length++;
    expected_length = 0;
    while (expected_length < Depth && expected[expected_length][127:124] == 4'h1)
      expected_length++;
    first_reset = 0;
    while (first_reset < length && stimulus[first_reset][72] == 1'b1)
      first_reset++;
    if (length == 0 || expected_length != length || first_reset == length) begin
      $display("BENCH FAIL case %s unreadable: %0d stimulus lines, %0d expected lines", test, length,
               expected_length);
      $finish;
      return;
    end
    find_window();
    $display("bench: test %s, %0d cycles, clock period %.3f ns, first reset at cycle %0d", test, length,
             period_ns, first_reset);

    // Show the start state. A random start is asked with +start=random and set by the simulator's own option
    // (+verilator+rand+reset+2), which the outputs must then show, because a start of zeros would pass unseen.
    random_start = $test$plusargs("start=random");
    $display("bench: %0s start, outputs before the first edge %0h %0h %0h %0h %0h %0h %0h",
             random_start ? "random" : "zero", sym_valid_o, sym_tag_o, sym_data_o, fe_agc_valid_o,
             fe_agc_level_o, fe_timing_valid_o, fe_timing_error_o);
    if (random_start && {sym_valid_o, sym_tag_o, sym_data_o, fe_agc_valid_o, fe_agc_level_o, fe_timing_valid_o,
                         fe_timing_error_o} === '0)
      fail("random start asked, but every output starts at 0");

    // Clock and watchdog
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #((length + 100) * period_ns * 2.0);
        $display("BENCH FAIL watchdog: run did not end");
        $finish;
      end
    join_none

    // Drive each line before its edge and check the outputs after it
    {rst_n, fe_valid_i, fe_tag_i, fe_sample_i} = {stimulus[0][72], stimulus[0][68], stimulus[0][65:0]};
    for (int i = 0; i < length; i++) begin
      @(posedge clk);
      @(negedge clk);
      if (i >= first_reset) begin
        compare(i);
        check_rules(i);
      end
      // A phase run goes on after mismatches, so that its figure is judged on its own
      if ((mismatches >= MaxReported && phase_limit_deg(test) == 0.0) || failures >= MaxReported)
        break;
      if (i + 1 < length)
        {rst_n, fe_valid_i, fe_tag_i, fe_sample_i} = {stimulus[i + 1][72], stimulus[i + 1][68],
                                                      stimulus[i + 1][65:0]};
      if (i % 4096 == 4095 && stretches > 0)
        $display("cycle %0d: %0d symbol pairs, %0d status words, %0d mismatches, pilot phase %.2f deg RMS so far",
                 i + 1, symbol_slots, status_words, mismatches, $sqrt(angle_square_sum / stretches));
      else if (i % 4096 == 4095)
        $display("cycle %0d: %0d symbol pairs, %0d status words, %0d mismatches", i + 1, symbol_slots,
                 status_words, mismatches);
    end

    // End of run
    if ((mismatches < MaxReported || phase_limit_deg(test) > 0.0) && failures < MaxReported) begin
      if (pending.size() != (accepted > TagLineWords ? TagLineWords : (accepted > 0 ? accepted - 1 : 0)))
        fail($sformatf("%0d sample words still in the pipeline at the end, %0d expected", pending.size(),
                       TagLineWords));
      report_errors();
      report_phase();
      if (test == "workload")
        report_throughput();
    end
    $display("%0d reset edges, %0d of one cycle, %0d words presented in reset, %0d sample and %0d configuration %s",
             reset_edges, short_resets, presented_in_reset, samples_after_reset, configs_after_reset,
             "words in the first cycle after reset");
    $display("%0d cycles, %0d symbol pairs, %0d status words, %0d mismatches", length, symbol_slots,
             status_words, mismatches);
    $display("FIGURE cycles %0d", length);
    if (mismatches > 0 || failures > 0)
      $display("BENCH FAIL %0d mismatches, %0d failed checks", mismatches, failures);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  initial
    run();

endmodule
