// Netlist simulation scan flop

`timescale 1ns / 1ps

// Stands in for sg13g2_sdfrbpq_1 and sg13g2_sdfrbpq_2, which the netsim recipes rename to this cell.
// The multiplexer and the state are the kit's own primitives, so unknowns propagate exactly as in the kit's
// cell. Q is delayed by 100 ps, because with zero-delay cells a flop behind a deeper clock branch would take
// the new value of the flop ahead of it in the same time step.
`celldefine
module netsim_sdfrbpq (Q, CLK, D, RESET_B, SCD, SCE);

  output Q;
  input CLK, D, RESET_B, SCD, SCE;

  wire data;
  wire reset;
  wire state;

  ihp_mux2 (data, D, SCD, SCE);
  not (reset, RESET_B);
  ihp_dff_r (state, 1'b0, CLK, data, reset, 1'b0);
  buf #0.1 (Q, state);

endmodule
`endcelldefine
