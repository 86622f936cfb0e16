// Tag line and slot pipeline

module eq_tag_line
  import jaluit_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Launch stage
  input  logic        hold,
  input  logic        hold_config,
  input  logic [1:0]  launch_tag,
  input  logic        launch_lane,
  input  logic        launch_marker,
  input  logic [3:0]  status_address,
  input  logic        status_illegal,
  input  logic        status_busy,
  input  logic [31:0] status_value,

  // Stage 0 towards the error loop
  output logic        slot_hold,
  output logic        slot_span,
  output logic        slot_lane,
  output logic        slot_pilot,
  output logic        slot_marker,

  // Stage 4 towards the output register
  output logic        output_hold,
  output logic        output_valid,
  output logic [1:0]  output_tag,
  output logic [37:0] output_status
);

  // Word a-TAG_LINE_WORDS leaves the filter while slice 0 holds word a (doc/spec.rst, Filter)
  localparam int ENTRIES = TAG_LINE_WORDS + 1;
  localparam int SPAN_BITS = $clog2(VALID_WORDS + 1);
  localparam logic [SPAN_BITS-1:0] SPAN_WORDS = SPAN_BITS'(VALID_WORDS);
  localparam logic LANE_FLIP = TAG_LINE_WORDS % 2 == 1;

  logic             line_clk;
  logic [ENTRIES-1:0][1:0] entry_tag;
  logic [ENTRIES-1:0]       entry_marker;
  logic             newest_lane;
  logic [SPAN_BITS-1:0] span_count;
  logic             history_hold;
  logic             history_config;
  logic [37:0]      history_status;
  logic             product_hold;
  logic [1:0]       product_tag;
  logic             product_lane;
  logic             product_marker;
  logic             product_span;
  logic [37:0]      product_status;
  logic [1:0]       slot_tag;
  logic [37:0]      slot_status;
  logic             slot_valid;
  logic [4:1]       pipe_hold;
  logic [4:1]       pipe_valid;
  logic [4:1][1:0]  pipe_tag;
  logic [4:1][37:0] pipe_status;
  logic             history_status_clk;
  logic             product_status_clk;
  logic             slot_status_clk;
  logic [4:1]       pipe_status_clk;
  logic [4:1]       pipe_config;

  // Word entries, in step with the history of slice 0
  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (!hold || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (!rst_n) begin
      entry_tag <= '0;
      entry_marker <= '0;
      newest_lane <= 1'b1;
      span_count <= '0;
    end else begin
      entry_tag <= {entry_tag[ENTRIES-2:0], launch_tag};
      entry_marker <= {entry_marker[ENTRIES-2:0], launch_marker};
      newest_lane <= launch_lane;
      if (span_count != SPAN_WORDS) begin
        span_count <= span_count + 1'b1;
      end
    end
  end

  // Stage -2, hold kind and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_hold <= 1'b1;
      history_config <= 1'b0;
    end else begin
      history_hold <= hold;
      history_config <= hold_config;
    end
  end

  // Gate each status register to the slots of configuration words, the only ones whose status leaves. A slot
  // that leaves as a status word is marked as a configuration slot in every stage, so each register still
  // holds its status when the output takes it.
  clock_gate u_history_status_gate (
    .clk         (clk),
    .enable      (hold_config),
    .test_enable (scan_en),
    .gated_clk   (history_status_clk)
  );

  always_ff @(posedge history_status_clk) begin
    history_status <= {status_busy, status_illegal, status_address, status_value};
  end

  // Stage -1, entry of word a-TAG_LINE_WORDS or the hold kind
  // That word is TAG_LINE_WORDS toggles away from word a, so its lane is the newest lane flipped for an odd count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_hold <= 1'b1;
      product_tag <= TAG_DATA;
      product_lane <= 1'b0;
      product_marker <= 1'b0;
      product_span <= 1'b0;
    end else begin
      product_hold <= history_hold;
      product_tag <= history_hold ? (history_config ? TAG_CONFIG : TAG_DATA) : entry_tag[TAG_LINE_WORDS];
      product_lane <= newest_lane ^ LANE_FLIP;
      product_marker <= !history_hold && entry_marker[TAG_LINE_WORDS];
      product_span <= (span_count == SPAN_WORDS);
    end
  end

  clock_gate u_product_status_gate (
    .clk         (clk),
    .enable      (history_config),
    .test_enable (scan_en),
    .gated_clk   (product_status_clk)
  );

  always_ff @(posedge product_status_clk) begin
    product_status <= history_status;
  end

  // Stage 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_hold <= 1'b1;
      slot_tag <= TAG_DATA;
      slot_lane <= 1'b0;
      slot_pilot <= 1'b0;
      slot_marker <= 1'b0;
      slot_span <= 1'b0;
    end else begin
      slot_hold <= product_hold;
      slot_tag <= product_tag;
      slot_lane <= product_lane;
      slot_pilot <= (product_tag == TAG_PILOT);
      slot_marker <= product_marker;
      slot_span <= product_span;
    end
  end

  clock_gate u_slot_status_gate (
    .clk         (clk),
    .enable      (product_tag == TAG_CONFIG),
    .test_enable (scan_en),
    .gated_clk   (slot_status_clk)
  );

  always_ff @(posedge slot_status_clk) begin
    slot_status <= product_status;
  end

  // Stages 1 to 4
  assign slot_valid = (slot_tag == TAG_CONFIG) || (!slot_hold && slot_span);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_hold <= '1;
      pipe_valid <= '0;
      pipe_tag <= '0;
    end else begin
      pipe_hold <= {pipe_hold[3:1], slot_hold};
      pipe_valid <= {pipe_valid[3:1], slot_valid};
      pipe_tag <= {pipe_tag[3:1], slot_valid ? slot_tag : TAG_DATA};
    end
  end

  assign pipe_config[1] = (slot_tag == TAG_CONFIG);
  for (genvar stage = 2; stage <= 4; stage++) begin : g_pipe_config
    assign pipe_config[stage] = (pipe_tag[stage - 1] == TAG_CONFIG);
  end

  for (genvar stage = 1; stage <= 4; stage++) begin : g_pipe_status
    clock_gate u_status_gate (
      .clk         (clk),
      .enable      (pipe_config[stage]),
      .test_enable (scan_en),
      .gated_clk   (pipe_status_clk[stage])
    );

    if (stage == 1) begin : g_first
      always_ff @(posedge pipe_status_clk[stage]) begin
        pipe_status[stage] <= slot_status;
      end
    end else begin : g_next
      always_ff @(posedge pipe_status_clk[stage]) begin
        pipe_status[stage] <= pipe_status[stage - 1];
      end
    end
  end

  assign output_hold = pipe_hold[4];
  assign output_valid = pipe_valid[4];
  assign output_tag = pipe_tag[4];
  assign output_status = pipe_status[4];

endmodule
