// Sample capture

module prach_capture
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         fir_valid,
  input  logic [1:0]   fir_stream,
  input  logic [15:0]  fir_i,
  input  logic [15:0]  fir_q,
  input  logic         fir_first,
  input  logic         occasion_start,
  input  logic [15:0]  start_offset,
  input  logic [3:0]   antenna_mask,
  output logic         capture_busy,
  output logic         capture_done,
  output logic         cap_ce,
  output logic         cap_we,
  output logic         cap_pair,
  output logic [7:0]   cap_addr,
  output logic [255:0] cap_wdata,
  input  logic [255:0] cap_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    LOAD,
    MERGE,
    WRITE
  } step_t;

  // Take the window places of a stream's first two outputs at the start
  logic [16:0] first_index;
  logic [16:0] second_index;
  logic        offset_clk;

  prach_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (occasion_start),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    first_index  <= -{1'b0, start_offset};
    second_index <= 17'd1 - {1'b0, start_offset};
  end

  // Place the arriving output within its antenna's capture window
  // A stream's outputs before its first one of the occasion are ignored. A
  // repeated first output restarts the count.
  logic [3:0]       counting;
  logic [3:0]       complete;
  logic [3:0][16:0] position;
  logic [16:0]      sample_index;
  logic             in_window;
  logic             take;
  step_t            step;
  logic [1:0]       request_stream;
  logic             request_last;
  logic [7:0]       request_address;
  logic [2:0]       request_slot;
  logic [31:0]      request_sample;

  assign sample_index = fir_first ? first_index : position[fir_stream];
  assign in_window    = (sample_index[16:10] == 7'd0);
  assign take         = fir_valid & capture_busy & ~complete[fir_stream]
                      & (fir_first | counting[fir_stream]) & in_window;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_busy <= 1'b0;
      counting     <= '0;
      complete     <= '0;
    end else if (occasion_start) begin
      capture_busy <= 1'b1;
      counting     <= '0;
      complete     <= ~antenna_mask;
    end else begin
      if (capture_done) begin
        capture_busy <= 1'b0;
      end
      if (fir_valid && capture_busy && !complete[fir_stream]) begin
        counting[fir_stream] <= counting[fir_stream] | fir_first;
      end
      if (step == READ && request_last) begin
        complete[request_stream] <= 1'b1;
      end
    end
  end

  for (genvar stream = 0; stream < 4; stream++) begin : g_position
    always_ff @(posedge clk) begin
      if (fir_valid && fir_stream == 2'(stream)) begin
        position[stream] <= fir_first ? second_index : position[stream] + 17'd1;
      end
    end
  end

  // Hold the sample for its read-modify-write
  always_ff @(posedge clk) begin
    if (take) begin
      request_stream  <= fir_stream;
      request_last    <= (sample_index[9:0] == 10'd1023);
      request_address <= {fir_stream[0], sample_index[9:3]};
      request_slot    <= sample_index[2:0];
      request_sample  <= {fir_q, fir_i};
    end
  end

  // Step through read, load, merge and write
  always_ff @(posedge clk) begin
    if (reset) begin
      step <= IDLE;
    end else begin
      case (step)
        IDLE:    step <= take ? READ : IDLE;
        READ:    step <= LOAD;
        LOAD:    step <= MERGE;
        MERGE:   step <= WRITE;
        default: step <= IDLE;
      endcase
    end
  end

  assign capture_done = capture_busy & (&complete) & (step == IDLE);

  // Register the read word, then replace the sample's slot
  logic [7:0][31:0] word;

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic        slot_clk;
    logic [31:0] slot_word;

    prach_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((step == LOAD) || (step == MERGE && request_slot == 3'(slot))),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_word <= (step == MERGE) ? request_sample : cap_rdata[32*slot +: 32];
    end

    assign word[slot] = slot_word;
  end

  // Drive the capture port
  assign cap_ce    = (step == READ) | (step == WRITE);
  assign cap_we    = (step == WRITE);
  assign cap_pair  = request_stream[1];
  assign cap_addr  = request_address;
  assign cap_wdata = word;

  // Check that each read-modify-write ends before the next sample
  // Channel outputs come at least 56 cycles apart.
  a_one_at_a_time : assert property (@(posedge clk) disable iff (reset) !(take && step != IDLE));

endmodule
