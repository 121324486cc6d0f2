// NCO and mixer

module prach_nco_mixer
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             sample_valid,
  input  logic [1:0]       sample_stream,
  input  logic [15:0]      sample_i,
  input  logic [15:0]      sample_q,
  input  logic             occasion_start,
  input  logic [3:0][31:0] nco_word,
  output logic             mixed_valid,
  output logic [1:0]       mixed_stream,
  output logic [15:0]      mixed_i,
  output logic [15:0]      mixed_q,
  output logic             mixed_start
);

endmodule
