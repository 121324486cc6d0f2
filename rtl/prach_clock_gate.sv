// Clock gate wrapper

module prach_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset,
  output logic gated_clk
);

  logic cell_enable;

  // Open the gate during reset so that synchronous resets see clock edges
  assign cell_enable = enable | reset;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (cell_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
