module jaluit_eq (clk);
 input clk;
 sg13g2_tiehi tie_hi_0 (.L_HI(one_0));
 sg13g2_tiehi tie_hi_1 (.L_HI(one_1));
 sg13g2_tielo tie_lo_0 (.L_LO(zero_0));
 sg13g2_tielo tie_lo_1 (.L_LO(zero_1));
 tap_slice u_slice0 (.clk(clk),
    .slice_index({zero_0,
    zero_1}));
 tap_slice u_slice1 (.clk(clk),
    .slice_index({zero_0,
    one_0}));
 tap_slice u_slice2 (.clk(clk),
    .slice_index({one_1,
    zero_1}));
 tap_slice u_slice3 (.clk(clk),
    .slice_index({one_0,
    one_1}));
endmodule
