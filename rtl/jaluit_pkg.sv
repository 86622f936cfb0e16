// Jaluit-EQ constants

package jaluit_pkg;

  // Filter size
  localparam int TAPS = 2;
  localparam int SLICES = 4;
  localparam int WORD_SAMPLES = 4;
  localparam int LANE_SAMPLES = 2;

  // Filter geometry, all derived from TAPS (doc/spec.rst, Filter)
  // Tap of the whole filter that holds the reset spike, 4 * round(TAPS / 2)
  localparam int MAIN_TAP = WORD_SAMPLES * ((TAPS + 1) / 2);
  // Whole words between the newest word of slice 0 and the word that holds its lane 0, tap 0 sample, the least
  // that keeps the window of slice 3, (SLICES - 1) * (WORD_SAMPLES - TAPS) samples newer, inside its own history
  localparam int WINDOW_DEPTH_WORDS = ((SLICES - 1) * (WORD_SAMPLES - TAPS) + LANE_SAMPLES) / WORD_SAMPLES;
  // Words between word a, the newest in slice 0, and the word whose symbols leave the filter
  localparam int TAG_LINE_WORDS = MAIN_TAP / WORD_SAMPLES + WINDOW_DEPTH_WORDS;
  // Sample words accepted after reset before the filter span holds none from before it
  localparam int VALID_WORDS = WINDOW_DEPTH_WORDS + TAPS + 1;

  // Word formats
  localparam int SAMPLE_BITS = 8;
  localparam int WORD_BITS = 64;
  localparam int PSUM_BITS = 15;
  localparam int ERROR_BITS = 12;
  localparam int SYMBOL_BITS = 10;

  // Word tags
  localparam logic [1:0] TAG_DATA = 2'd0;
  localparam logic [1:0] TAG_PILOT = 2'd1;
  localparam logic [1:0] TAG_CONFIG = 2'd3;

  // Register addresses
  localparam logic [3:0] ADDR_CONTROL = 4'd0;
  localparam logic [3:0] ADDR_STEP = 4'd1;
  localparam logic [3:0] ADDR_RADII_LOW = 4'd2;
  localparam logic [3:0] ADDR_RADII_HIGH = 4'd3;
  localparam logic [3:0] ADDR_DELAY = 4'd4;
  localparam logic [3:0] ADDR_PHASE = 4'd5;
  localparam logic [3:0] ADDR_FREQUENCY = 4'd6;
  localparam logic [3:0] ADDR_LOCK = 4'd7;
  localparam logic [3:0] ADDR_AGC = 4'd8;

  // Adaptation states
  localparam logic [1:0] STATE_CMA = 2'd1;
  localparam logic [1:0] STATE_RDE = 2'd2;
  localparam logic [1:0] STATE_DD = 2'd3;

  // Reset values of the configuration fields
  localparam logic RESET_MODULATION = 1'b0;
  localparam logic [1:0] RESET_ADAPTATION = 2'd0;
  localparam logic RESET_UPDATE_ENABLE = 1'b1;
  localparam logic RESET_PHASE_TRACKING = 1'b1;
  localparam logic [3:0] RESET_STEP = 4'd4;
  localparam logic [2:0] RESET_CMA_SHIFT = 3'd0;
  localparam logic [2:0] RESET_RDE_SHIFT = 3'd1;
  localparam logic [2:0] RESET_DD_SHIFT = 3'd1;
  localparam logic [9:0] RESET_RADIUS0 = 10'd46;
  localparam logic [9:0] RESET_RADIUS1 = 10'd131;
  localparam logic [9:0] RESET_RADIUS2 = 10'd243;
  localparam logic [9:0] RESET_RADIUS3 = 10'd0;
  localparam logic [9:0] RESET_CMA_RADIUS = 10'd226;
  localparam logic [5:0] RESET_DELAY = 6'd12;
  localparam logic [3:0] RESET_PHASE_GAIN = 4'd5;
  localparam logic [3:0] RESET_FREQUENCY_GAIN = 4'd13;
  localparam logic [19:0] RESET_FREQUENCY = 20'd0;
  localparam logic [7:0] RESET_LOCK_COUNT = 8'd192;
  localparam logic [11:0] RESET_RING_THRESHOLD = 12'd128;
  localparam logic [11:0] RESET_POINT_THRESHOLD = 12'd48;
  localparam logic [17:0] RESET_AGC_TARGET = 18'd16384;
  localparam logic [3:0] RESET_AGC_SHIFT = 4'd8;

endpackage
