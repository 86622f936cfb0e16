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
  output logic [TAPS+1:0][SAMPLE_WIDTH-1:0] window_o,
  output logic [TAPS-1:0][SAMPLE_WIDTH-1:0] error_window_o
);

  localparam int HISTORY_WORDS = 3;
  localparam int WORD_SAMPLES = WORD_BITS / SAMPLE_WIDTH;

  // Start the window of slice 0 at offset -6, which is history sample 2
  localparam int WINDOW_BASE = 2 * WORD_SAMPLES - 4 - (TAPS - 1);
  localparam int WINDOW_BITS = (TAPS + 2) * SAMPLE_WIDTH;

  logic                                    chain_clk;
  logic                                    lane;
  logic [HISTORY_WORDS-1:0][WORD_BITS-1:0] history;
  logic [HISTORY_WORDS*WORD_BITS-1:0]      next_history_bits;
  logic [TAPS+1:0][SAMPLE_WIDTH-1:0]       window;
  logic                                    error_lane;

  // Freeze the chain in a hold cycle
  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (!hold_i || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  // Order the samples of the shifted history by offset
  assign next_history_bits = {sample_i, history[0], history[1]};

  // Shift the history, and register the window at offsets s-6 to s-2 with it.
  // The window register keeps the slice_index multiplexer out of the product stage.
  always_ff @(posedge chain_clk) begin
    history[2] <= history[1];
    history[1] <= history[0];
    history[0] <= sample_i;
    lane <= lane_i;
    window <= next_history_bits[(WINDOW_BASE + int'(slice_index)) * SAMPLE_WIDTH +: WINDOW_BITS];
    error_lane <= lane_i ^ slice_index[0] ^ 1'b1;
  end

  assign sample_o = history[0];
  assign lane_o = lane;
  assign window_o = window;

  // Select the error lane window for the store
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_error_window
    assign error_window_o[tap] = error_lane ? window_o[TAPS + 1 - tap] : window_o[TAPS - 1 - tap];
  end

endmodule
