// Slice sample store

module slice_store
  import jaluit_pkg::*;
#(
  localparam int SAMPLE_WIDTH = 2 * SAMPLE_BITS,
  localparam int STORE_BITS = (TAPS + 2) * SAMPLE_WIDTH,
  localparam int LANE_BITS = TAPS * SAMPLE_WIDTH
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [1:0]            slice_index,
  input  logic                  chain_lane_i,
  input  logic [STORE_BITS-1:0] window_i,
  input  logic                  cfg_load_i,
  input  logic [4:0]            cfg_delay_i,
  input  logic                  lane_i,
  output logic [LANE_BITS-1:0]  window_o,
  output logic                  filled_o
);

  localparam int ADDRESS_BITS = 5;
  localparam logic [ADDRESS_BITS-1:0] LAST_ADDRESS = '1;
  localparam int READ_STAGE = 12;

  logic                            config_clk;
  logic [ADDRESS_BITS-1:0]         delay;
  logic [STORE_BITS-1:0]           write_data;
  logic [ADDRESS_BITS-1:0]         write_address;
  logic [ADDRESS_BITS-1:0]         read_address;
  logic [WORD_BITS-1:0]            write_word;
  logic [WORD_BITS-1:0]            read_word;
  logic [READ_STAGE:0]             slot_lane;
  logic                            lane_phase;
  logic                            read_lane;

  // Load the delay in force
  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (cfg_load_i || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      delay <= ADDRESS_BITS'(RESET_DELAY);
    end else begin
      delay <= cfg_delay_i;
    end
  end

  // Register the write data, the whole window of both lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= window_i;
    end
  end

  // Advance the addresses in every cycle, holds included
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address <= -ADDRESS_BITS'(RESET_DELAY);
    end else begin
      write_address <= write_address + 1'b1;
      read_address <= write_address + 1'b1 - delay;
    end
  end

  // Mark the store filled once every address was written after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled_o <= 1'b0;
    end else if (write_address == LAST_ADDRESS) begin
      filled_o <= 1'b1;
    end
  end

  // Carry each slot's error lane from stage 0 to the read at stage 12. The chain's lane register holds the lane of
  // word a-s while the slot is in stage -1, and the error lane is that of word a-3, an odd number of words away
  // in slices 0 and 2. The read data register needs only that lane's SRAM, so the other one is not read.
  // The line holds the lane XOR a phase that toggles in every cycle, so that its registers change only at holds
  // and not with the lane in every cycle. After 13 edges the phase is inverted, which the read undoes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_phase <= 1'b0;
      slot_lane <= '0;
    end else begin
      lane_phase <= !lane_phase;
      slot_lane <= {slot_lane[READ_STAGE-1:0], chain_lane_i ^ !slice_index[0] ^ lane_phase};
    end
  end

  assign read_lane = slot_lane[READ_STAGE] ^ !lane_phase;

  // Split the word over the two SRAMs. At TAPS = 2 the window of TAPS + 2 samples fills the 64-bit word exactly.
  assign write_word = write_data;

  sram_2p_256x32 u_sram_low (
    .clk        (clk),
    .write_en   (1'b1),
    .write_addr (8'(write_address)),
    .write_data (write_word[31:0]),
    .read_en    (!read_lane),
    .read_addr  (8'(read_address)),
    .read_data  (read_word[31:0])
  );

  sram_2p_256x32 u_sram_high (
    .clk        (clk),
    .write_en   (1'b1),
    .write_addr (8'(write_address)),
    .write_data (write_word[63:32]),
    .read_en    (read_lane),
    .read_addr  (8'(read_address)),
    .read_data  (read_word[63:32])
  );

  // Register the error lane's samples at the SRAM pins, window samples 2L to 2L + TAPS - 1 of lane L.
  // The select is the unregistered lane port, which is valid in the same cycle as B_DOUT. B_DOUT arrives
  // about 5.6 ns after the clock at the slow corner, so no more than this one multiplexer may follow it.
  always_ff @(posedge clk) begin
    window_o <= lane_i ? read_word[LANE_SAMPLES*SAMPLE_WIDTH +: LANE_BITS] : read_word[LANE_BITS-1:0];
  end

endmodule
