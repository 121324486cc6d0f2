// Test clock multiplexer

module prach_clock_mux (
  input  logic function_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk
);

  // test_mode is static in both modes, so no glitch-free switch is needed
  assign clk = test_mode ? test_clk : function_clk;

endmodule
