// Half-band and channel FIR

module prach_fir
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        cic_valid,
  input  logic [1:0]  cic_stream,
  input  logic [15:0] cic_i,
  input  logic [15:0] cic_q,
  input  logic        cic_first,
  output logic        fir_valid,
  output logic [1:0]  fir_stream,
  output logic [15:0] fir_i,
  output logic [15:0] fir_q,
  output logic        fir_first
);

endmodule
