// Report queue

module prach_report_queue
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        report_valid,
  input  logic [63:0] report_data,
  input  logic        dropped_occasion,
  input  logic        ignored_strobe,
  output logic        lost_report,
  output logic [63:0] rpt_data,
  output logic        rpt_valid,
  input  logic        rpt_ready
);

endmodule
