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

endmodule
