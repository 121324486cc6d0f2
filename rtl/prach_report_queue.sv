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

  localparam int BUFFER_DEPTH = 7;

  logic [63:0] buffer [BUFFER_DEPTH];
  logic [2:0]  read_pointer;
  logic [2:0]  write_pointer;
  logic [2:0]  buffer_count;
  logic [2:0]  event_flags;
  logic [2:0]  carried_flags;
  logic [63:0] flagged_report;
  logic        queue_full;
  logic        accept;
  logic        load;
  logic        has_report;
  logic        take_buffered;
  logic        bypass;
  logic        buffer_write;
  logic        output_clk;
  logic        output_valid;

  // Admission and output stage control
  assign queue_full    = output_valid && (buffer_count == 3'(BUFFER_DEPTH));
  assign accept        = report_valid && !queue_full;
  assign load          = !output_valid || rpt_ready;
  assign has_report    = (buffer_count != 3'd0) || report_valid;
  assign take_buffered = load && (buffer_count != 3'd0);
  assign bypass        = load && (buffer_count == 3'd0) && accept;
  assign buffer_write  = accept && !bypass;

  // Attach pending event flags
  // Events of the current cycle ride on a report entering in the same cycle, so each is flagged once.
  assign carried_flags  = event_flags | {dropped_occasion, ignored_strobe, 1'b0};
  assign flagged_report = report_data | {2'b00, carried_flags, 59'd0};

  // Track events and lost reports
  always_ff @(posedge clk) begin
    if (reset) begin
      event_flags <= 3'b000;
      lost_report <= 1'b0;
    end else begin
      lost_report <= report_valid && queue_full;
      if (accept) begin
        event_flags <= 3'b000;
      end else begin
        event_flags <= event_flags | {dropped_occasion, ignored_strobe, report_valid && queue_full};
      end
    end
  end

  // Advance buffer pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= 3'd0;
      write_pointer <= 3'd0;
      buffer_count  <= 3'd0;
    end else begin
      if (take_buffered) begin
        read_pointer <= (read_pointer == 3'(BUFFER_DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      if (buffer_write) begin
        write_pointer <= (write_pointer == 3'(BUFFER_DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      buffer_count <= buffer_count + 3'(buffer_write) - 3'(take_buffered);
    end
  end

  // Buffer entries, each clocked only when written
  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry_data;

    prach_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (buffer_write && (write_pointer == 3'(entry))),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        entry_data <= '0;
      end else begin
        entry_data <= flagged_report;
      end
    end

    assign buffer[entry] = entry_data;
  end

  // Output stage
  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
    end else if (load) begin
      output_valid <= take_buffered || bypass;
    end
  end

  // Force valid low from the moment the reset is asserted, so that no report leaves during it
  assign rpt_valid = output_valid && !reset;

  prach_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load && has_report),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      rpt_data <= '0;
    end else begin
      rpt_data <= take_buffered ? buffer[read_pointer] : flagged_report;
    end
  end

endmodule
