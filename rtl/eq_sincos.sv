// Sine and cosine table

module eq_sincos (
  input  logic        [7:0] index,
  output logic        [8:0] sine_magnitude,
  output logic              sine_negative,
  output logic        [8:0] cosine_magnitude,
  output logic              cosine_negative
);

  logic [1:0] quadrant;
  logic [5:0] position;
  logic [8:0] near;
  logic [8:0] far;

  // Look up the quarter wave, 8 fractional bits
  function automatic logic [8:0] quarter_wave(input logic [6:0] step);
    case (step)
      7'd0: return 9'd0;
      7'd1: return 9'd6;
      7'd2: return 9'd13;
      7'd3: return 9'd19;
      7'd4: return 9'd25;
      7'd5: return 9'd31;
      7'd6: return 9'd38;
      7'd7: return 9'd44;
      7'd8: return 9'd50;
      7'd9: return 9'd56;
      7'd10: return 9'd62;
      7'd11: return 9'd68;
      7'd12: return 9'd74;
      7'd13: return 9'd80;
      7'd14: return 9'd86;
      7'd15: return 9'd92;
      7'd16: return 9'd98;
      7'd17: return 9'd104;
      7'd18: return 9'd109;
      7'd19: return 9'd115;
      7'd20: return 9'd121;
      7'd21: return 9'd126;
      7'd22: return 9'd132;
      7'd23: return 9'd137;
      7'd24: return 9'd142;
      7'd25: return 9'd147;
      7'd26: return 9'd152;
      7'd27: return 9'd157;
      7'd28: return 9'd162;
      7'd29: return 9'd167;
      7'd30: return 9'd172;
      7'd31: return 9'd177;
      7'd32: return 9'd181;
      7'd33: return 9'd185;
      7'd34: return 9'd190;
      7'd35: return 9'd194;
      7'd36: return 9'd198;
      7'd37: return 9'd202;
      7'd38: return 9'd206;
      7'd39: return 9'd209;
      7'd40: return 9'd213;
      7'd41: return 9'd216;
      7'd42: return 9'd220;
      7'd43: return 9'd223;
      7'd44: return 9'd226;
      7'd45: return 9'd229;
      7'd46: return 9'd231;
      7'd47: return 9'd234;
      7'd48: return 9'd237;
      7'd49: return 9'd239;
      7'd50: return 9'd241;
      7'd51: return 9'd243;
      7'd52: return 9'd245;
      7'd53: return 9'd247;
      7'd54: return 9'd248;
      7'd55: return 9'd250;
      7'd56: return 9'd251;
      7'd57: return 9'd252;
      7'd58: return 9'd253;
      7'd59: return 9'd254;
      7'd60: return 9'd255;
      7'd61: return 9'd255;
      7'd62: return 9'd256;
      7'd63: return 9'd256;
      default: return 9'd256;
    endcase
  endfunction

  assign quadrant = index[7:6];
  assign position = index[5:0];

  // Read the table forwards and backwards
  assign near = quarter_wave({1'b0, position});
  assign far = quarter_wave(7'd64 - {1'b0, position});

  // Fold by quadrant
  assign sine_magnitude = quadrant[0] ? far : near;
  assign cosine_magnitude = quadrant[0] ? near : far;
  assign sine_negative = quadrant[1];
  assign cosine_negative = quadrant[1] ^ quadrant[0];

endmodule
