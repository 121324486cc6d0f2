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

  // A job costs 1, 9 or 57 port cycles, so no input waits more than 228
  // cycles, in which at most 11 CIC outputs can arrive. One entry is spare.
  localparam int QUEUE_DEPTH = 12;

  localparam int HALF_BAND_TAPS = 7;
  localparam int CHANNEL_TAPS   = 48;

  typedef enum logic [1:0] {
    IDLE,
    HALF_BAND,
    CHANNEL
  } state_t;

  // Queue the CIC outputs
  logic        queue_pop;
  logic        queue_not_empty;
  logic        head_first;
  logic [1:0]  head_stream;
  logic [31:0] head_sample;

  prach_fir_queue #(
    .DEPTH (QUEUE_DEPTH),
    .WIDTH (35)
  ) u_queue (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (cic_valid),
    .push_data ({cic_first, cic_stream, cic_q, cic_i}),
    .pop       (queue_pop),
    .not_empty (queue_not_empty),
    .head      ({head_first, head_stream, head_sample})
  );

  // Write finished half-band outputs back first
  // A write-back takes the port from the job in progress for one cycle and
  // stalls it there.
  logic        result_valid;
  logic [15:0] result_i;
  logic [15:0] result_q;
  logic        result_channel;
  logic [1:0]  result_stream;
  logic [5:0]  result_position;
  logic        result_first;
  logic        write_back;

  assign write_back = result_valid & ~result_channel;

  // Sequence the jobs
  state_t     state;
  logic [5:0] tap;
  logic       issue_read;
  logic       last_tap;
  logic [1:0] job_stream;
  logic [3:0] job_newest;
  logic       job_channel;
  logic       job_first;
  logic [5:0] job_position;
  logic [5:0] channel_position;

  assign queue_pop  = (state == IDLE) & queue_not_empty & ~write_back;
  assign issue_read = (state != IDLE) & ~write_back;
  assign last_tap   = (state == HALF_BAND) ? (tap == 6'(HALF_BAND_TAPS - 1)) : (tap == 6'(CHANNEL_TAPS - 1));

  // Number each stream's outputs and place its history
  logic [3:0]      next_odd;
  logic [3:0][1:0] half_band_count;
  logic [3:0]      first_pending;
  logic [3:0][3:0] half_band_write;
  logic [3:0][5:0] channel_write;
  logic            head_odd;
  logic            head_channel;

  assign head_odd     = ~head_first & next_odd[head_stream];
  assign head_channel = (half_band_count[head_stream] == 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      next_odd        <= '0;
      half_band_count <= '0;
      first_pending   <= '0;
      half_band_write <= '0;
      channel_write   <= '0;
    end else if (queue_pop) begin
      half_band_write[head_stream] <= half_band_write[head_stream] + 4'd1;
      next_odd[head_stream]        <= ~head_odd;
      if (head_first) begin
        half_band_count[head_stream] <= 2'd0;
        first_pending[head_stream]   <= 1'b1;
      end
      if (head_odd) begin
        half_band_count[head_stream] <= head_channel ? 2'd0 : half_band_count[head_stream] + 2'd1;
        channel_write[head_stream]   <= wrap(channel_write[head_stream]);
        if (head_channel) begin
          first_pending[head_stream] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      tap   <= '0;
    end else if (queue_pop) begin
      state <= head_odd ? HALF_BAND : IDLE;
      tap   <= '0;
    end else if (issue_read) begin
      if (!last_tap) begin
        tap <= tap + 6'd1;
      end else if (state == HALF_BAND && job_channel) begin
        state <= CHANNEL;
        tap   <= '0;
      end else begin
        state <= IDLE;
      end
    end
  end

  // Hold the job's stream and positions
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      job_stream       <= head_stream;
      job_newest       <= half_band_write[head_stream];
      job_channel      <= head_channel;
      job_first        <= first_pending[head_stream];
      job_position     <= channel_write[head_stream];
      channel_position <= wrap(channel_write[head_stream]);
    end else if (issue_read && state == CHANNEL) begin
      channel_position <= wrap(channel_position);
    end
  end

  // Address the history of the tap
  // A stream owns 64 words: channel history in 0 to 47, half-band history
  // in 48 to 63. Half-band reads skip the zero taps and start with the
  // oldest sample, 10 places behind the newest.
  logic [3:0] half_band_offset;
  logic [5:0] read_address;

  always_comb begin
    case (tap[2:0])
      3'd0:    half_band_offset = 4'd6;
      3'd1:    half_band_offset = 4'd8;
      3'd2:    half_band_offset = 4'd10;
      3'd3:    half_band_offset = 4'd11;
      3'd4:    half_band_offset = 4'd12;
      3'd5:    half_band_offset = 4'd14;
      default: half_band_offset = 4'd0;
    endcase
  end

  assign read_address = (state == HALF_BAND) ? {2'b11, job_newest + half_band_offset} : channel_position;

  // Drive the memory port from registers
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [31:0] memory_data;
  logic [31:0] memory_sample;
  logic [31:0] memory_unused;

  always_ff @(posedge clk) begin
    if (reset) begin
      memory_enable <= 1'b0;
    end else begin
      memory_enable <= write_back | queue_pop | issue_read;
    end
  end

  always_ff @(posedge clk) begin
    memory_write <= write_back | queue_pop;
    if (write_back) begin
      memory_address <= {result_stream, result_position};
      memory_data    <= {result_q, result_i};
    end else if (queue_pop) begin
      memory_address <= {head_stream, 2'b11, half_band_write[head_stream]};
      memory_data    <= head_sample;
    end else begin
      memory_address <= {job_stream, read_address};
    end
  end

  prach_sram_256x64 u_fir_mem (
    .clk   (clk),
    .ce    (memory_enable),
    .we    (memory_write),
    .addr  (memory_address),
    .wdata ({32'd0, memory_data}),
    .rdata ({memory_unused, memory_sample})
  );

  // Carry each read's term flags to the returning data
  localparam int TAG_WIDTH = 10;

  logic [1:0]                term_valid;
  logic [1:0]                term_first;
  logic [1:0]                term_last;
  logic [1:0][5:0]           term_tap;
  logic [1:0][TAG_WIDTH-1:0] term_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      term_valid <= '0;
    end else begin
      term_valid <= {term_valid[0], issue_read};
    end
  end

  always_ff @(posedge clk) begin
    term_first   <= {term_first[0], tap == 6'd0};
    term_last    <= {term_last[0], last_tap};
    term_tap     <= {term_tap[0], tap};
    term_tag     <= {term_tag[0], {state == CHANNEL, job_stream, job_position, job_first}};
  end

  // Multiply and accumulate
  logic [15:0] coefficient;

  prach_fir_coefficients u_coefficients (
    .channel     (term_tag[1][TAG_WIDTH-1]),
    .tap         (term_tap[1]),
    .coefficient (coefficient)
  );

  prach_fir_mac #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_mac (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .term_valid   (term_valid[1]),
    .term_first   (term_first[1]),
    .term_last    (term_last[1]),
    .coefficient  (coefficient),
    .sample       (memory_sample),
    .tag          (term_tag[1]),
    .result_valid (result_valid),
    .result_i     (result_i),
    .result_q     (result_q),
    .result_tag   ({result_channel, result_stream, result_position, result_first})
  );

  // Send the channel outputs
  assign fir_valid  = result_valid & result_channel;
  assign fir_stream = result_stream;
  assign fir_i      = result_i;
  assign fir_q      = result_q;
  assign fir_first  = result_first;

  function automatic logic [5:0] wrap(logic [5:0] position);
    return (position == 6'd47) ? 6'd0 : position + 6'd1;
  endfunction

endmodule
