// CIC decimator

module prach_cic
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        mixed_valid,
  input  logic [1:0]  mixed_stream,
  input  logic [15:0] mixed_i,
  input  logic [15:0] mixed_q,
  input  logic        mixed_start,
  output logic        cic_valid,
  output logic [1:0]  cic_stream,
  output logic [15:0] cic_i,
  output logic [15:0] cic_q,
  output logic        cic_first
);

endmodule
