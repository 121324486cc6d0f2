// Sample port registers

module prach_ingress
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic [1:0]  smp_stream,
  input  logic        smp_valid,
  input  logic        smp_occasion,
  output logic        sample_valid,
  output logic [1:0]  sample_stream,
  output logic [15:0] sample_i,
  output logic [15:0] sample_q,
  output logic        strobe
);

  logic data_clk;

  // Register the control flags
  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid <= 1'b0;
      strobe       <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
      strobe       <= smp_occasion;
    end
  end

  // Register the sample only when one is present
  prach_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (smp_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    sample_stream <= smp_stream;
    sample_i      <= smp_i;
    sample_q      <= smp_q;
  end

endmodule
