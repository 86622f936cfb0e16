// Slice sample delay chain

module slice_chain
  import jaluit_pkg::*;
#(
  localparam int SAMPLE_WIDTH = 2 * SAMPLE_BITS
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [1:0]                        slice_index,
  input  logic                              hold_i,
  input  logic                              lane_i,
  input  logic [WORD_BITS-1:0]              sample_i,
  output logic                              lane_o,
  output logic [WORD_BITS-1:0]              sample_o,
  output logic [TAPS+1:0][SAMPLE_WIDTH-1:0] window_o
);

  // Slice 0's window, offsets -WORD_SAMPLES * WINDOW_DEPTH_WORDS - (TAPS - 1) to -WORD_SAMPLES * WINDOW_DEPTH_WORDS
  // + LANE_SAMPLES, must fit in the history, whose oldest word starts at offset -WORD_SAMPLES * (HISTORY_WORDS - 1)
  localparam int HISTORY_WORDS = WINDOW_DEPTH_WORDS + 1 + (TAPS - 1 + WORD_SAMPLES - 1) / WORD_SAMPLES;

  // Start the window of slice 0 at its oldest sample, counted from the oldest history sample
  localparam int WINDOW_BASE = WORD_SAMPLES * (HISTORY_WORDS - 1 - WINDOW_DEPTH_WORDS) - (TAPS - 1);
  localparam int WINDOW_STEP = WORD_SAMPLES - TAPS;
  localparam int WINDOW_BITS = (TAPS + 2) * SAMPLE_WIDTH;

  logic                                    chain_clk;
  logic                                    lane;
  logic [HISTORY_WORDS-1:0][WORD_BITS-1:0] history;
  logic [HISTORY_WORDS*WORD_BITS-1:0]      next_history_bits;
  logic [TAPS+1:0][SAMPLE_WIDTH-1:0]       window;

  // Freeze the chain in a hold cycle
  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (!hold_i || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  // Order the samples of the shifted history by offset, oldest at bit 0
  assign next_history_bits[(HISTORY_WORDS-1)*WORD_BITS +: WORD_BITS] = sample_i;
  for (genvar word = 0; word < HISTORY_WORDS - 1; word++) begin : g_next_history
    assign next_history_bits[(HISTORY_WORDS-2-word)*WORD_BITS +: WORD_BITS] = history[word];
  end

  // Shift the history, and register the window of slice s, WINDOW_STEP * s samples newer than slice 0's, with it.
  // The window register keeps the slice_index multiplexer out of the product stage. Reset clears both, so that
  // the sample store is written with defined words only.
  always_ff @(posedge chain_clk) begin
    if (!rst_n) begin
      history <= '0;
      window <= '0;
    end else begin
      history <= {history[HISTORY_WORDS-2:0], sample_i};
      window <= next_history_bits[(WINDOW_BASE + WINDOW_STEP * int'(slice_index)) * SAMPLE_WIDTH +: WINDOW_BITS];
    end
  end

  // Reset the lane too, because the store's lane line reads it for the SRAM read enables
  always_ff @(posedge chain_clk) begin
    if (!rst_n) begin
      lane <= 1'b0;
    end else begin
      lane <= lane_i;
    end
  end

  assign sample_o = history[0];
  assign lane_o = lane;
  assign window_o = window;

endmodule
