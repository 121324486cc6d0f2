// CIC integrator of one stream

module prach_cic_integrator
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [35:0] addend_i,
  input  logic [35:0] addend_q,
  output logic [35:0] sum_i,
  output logic [35:0] sum_q
);

  logic gated_clk;

  // Clock the stage only for its own stream's samples
  prach_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (gated_clk)
  );

  // Accumulate, wrapping at 36 bits
  // The reset gating is the only logic besides the adder in this one-cycle
  // loop. It clears the sum so that four-state simulation leaves no unknown
  // behind.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= sum_i + addend_i;
      sum_q <= sum_q + addend_q;
    end
  end

endmodule
