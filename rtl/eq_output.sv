// Output register

module eq_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot_hold,
  input  logic        slot_valid,
  input  logic [1:0]  slot_tag,
  input  logic [37:0] slot_status,
  input  logic [1:0]  adaptation_state,
  input  logic [9:0]  symbol_real0,
  input  logic [9:0]  symbol_imag0,
  input  logic [9:0]  symbol_real1,
  input  logic [9:0]  symbol_imag1,
  output logic        sym_valid_o,
  output logic [1:0]  sym_tag_o,
  output logic [39:0] sym_data_o
);

  logic [39:0] data_next;

  // Select symbols or status word
  always_comb begin
    if (!slot_valid) begin
      data_next = '0;
    end else if (slot_hold) begin
      data_next = {adaptation_state, slot_status};
    end else begin
      data_next = {symbol_imag1, symbol_real1, symbol_imag0, symbol_real0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_valid_o <= 1'b0;
      sym_tag_o <= '0;
      sym_data_o <= '0;
    end else begin
      sym_valid_o <= slot_valid;
      sym_tag_o <= slot_tag;
      sym_data_o <= data_next;
    end
  end

endmodule
