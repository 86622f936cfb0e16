// Netlist simulation cell testbench

`timescale 1ns / 1ps

module netsim_cells_tb;

  localparam int Steps = 200000;

  logic clk;
  logic d;
  logic reset_b;
  logic scan_data;
  logic scan_enable;
  wire  kit_q;
  wire  model_q;
  int   mismatches;
  int   unknown_steps;

  sg13g2_sdfrbpq_1 u_kit (
    .Q       (kit_q),
    .CLK     (clk),
    .D       (d),
    .RESET_B (reset_b),
    .SCD     (scan_data),
    .SCE     (scan_enable)
  );

  netsim_sdfrbpq u_model (
    .Q       (model_q),
    .CLK     (clk),
    .D       (d),
    .RESET_B (reset_b),
    .SCD     (scan_data),
    .SCE     (scan_enable)
  );

  // Draw one of 0, 1, x and z, mostly 0 or 1
  function automatic logic draw();
    case ($urandom_range(7))
      0: return 1'bx;
      1: return 1'bz;
      2, 3, 4: return 1'b0;
      default: return 1'b1;
    endcase
  endfunction

  // Change one or more inputs at a time, then compare Q after the model's delay
  initial begin
    {clk, d, reset_b, scan_data, scan_enable} = 'x;
    mismatches = 0;
    unknown_steps = 0;
    $display("cells: %0d steps of four-state inputs", Steps);
    for (int step = 0; step < Steps; step++) begin
      if ($urandom_range(1)) clk = draw();
      if ($urandom_range(3) == 0) d = draw();
      if ($urandom_range(3) == 0) reset_b = draw();
      if ($urandom_range(3) == 0) scan_data = draw();
      if ($urandom_range(3) == 0) scan_enable = draw();
      #1;
      unknown_steps += $isunknown(kit_q);
      if (model_q !== kit_q) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("cells: step %0d CLK %b D %b RESET_B %b SCD %b SCE %b, kit Q %b, model Q %b", step, clk, d,
                   reset_b, scan_data, scan_enable, kit_q, model_q);
        end
      end
    end
    $display("FIGURE netsim_cell_mismatches %0d", mismatches);
    $display("cells: kit Q unknown in %0d steps", unknown_steps);
    if (mismatches == 0 && unknown_steps > 0) begin
      $display("cells: PASS");
    end else begin
      $display("cells: FAIL");
      $fatal(1);
    end
  end

endmodule
