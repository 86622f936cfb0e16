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
  logic [HISTORY_WORDS*WORD_BITS-1:0]      history_bits;

  // Freeze the chain in a hold cycle
  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (!hold_i || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  // Shift the history. Reset clears it, so that the sample store is written with defined words only.
  always_ff @(posedge chain_clk) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      history <= {history[HISTORY_WORDS-2:0], sample_i};
    end
  end

  // Order the samples of the history by offset, oldest at bit 0, and select the window of slice s, WINDOW_STEP * s
  // samples newer than slice 0's. The select is static in each instance and feeds the product registers directly.
  // A window register behind it would hold the same samples as the history, one more register on each of 64 bits.
  for (genvar word = 0; word < HISTORY_WORDS; word++) begin : g_history_bits
    assign history_bits[(HISTORY_WORDS-1-word)*WORD_BITS +: WORD_BITS] = history[word];
  end

  assign window_o = history_bits[(WINDOW_BASE + WINDOW_STEP * int'(slice_index)) * SAMPLE_WIDTH +: WINDOW_BITS];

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

endmodule
