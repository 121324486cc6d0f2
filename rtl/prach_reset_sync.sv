// Reset synchronizer

module prach_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic [1:0] stages;

  // Assert at once, release on the second clock edge
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Let the tester assert the reset directly in test mode
  // Written as one AND so that synthesis adds no consensus term that would join the pin to the
  // reset in function mode, where the crossing check must see only the synchronizer.
  assign reset = ~(stages[1] & (reset_n | ~test_mode));

endmodule
