// Ring node and registers

module prach_ring_node
  import prach_pkg::*;
#(
  parameter int POINTS_PER_CYCLE = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [7:0]       ring_in_data,
  input  logic             ring_in_frame,
  output logic [7:0]       ring_out_data,
  output logic             ring_out_frame,
  input  logic             core_request,
  input  logic [3:0][15:0] status_gray,
  output config_t          ring_set,
  output logic             ring_ack,
  output logic             ring_new_set
);

  localparam logic [31:0] BLOCK_ID = 32'h5052_4143;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam int FRAME_BYTES = 7;

  logic [7:0]       in_data;
  logic             in_frame;
  logic             in_sampled;
  logic             frame_enable;
  logic [3:0]       byte_count;
  logic             forward;
  logic             addressed;
  logic             execute;
  logic             write;
  logic [7:0]       address;
  logic [31:0]      read_data;
  logic [31:0]      write_data;
  logic [7:0]       out_byte;
  logic             frame_end;
  logic             register_write;
  logic             staging_write;
  logic             commit;
  logic             request_seen;
  logic             request_rise;
  logic [3:0][15:0] status_seen;
  config_t          staging;
  config_t          staging_next;
  config_t          pending;
  logic             staging_clk;
  logic             pending_clk;
  logic             hold_clk;

  // Input pin registers
  always_ff @(posedge clk) begin
    if (reset) begin
      in_data  <= '0;
      in_frame <= 1'b0;
    end else begin
      in_data  <= ring_in_data;
      in_frame <= ring_in_frame;
    end
  end

  // Drop a frame that is already under way when reset ends
  // The pin register holds its reset value in the first cycle, so an idle line is trusted only from the second.
  always_ff @(posedge clk) begin
    if (reset) begin
      in_sampled   <= 1'b0;
      frame_enable <= 1'b0;
    end else begin
      in_sampled <= 1'b1;
      if (in_sampled && !in_frame) begin
        frame_enable <= 1'b1;
      end
    end
  end

  assign forward = in_frame && frame_enable;

  // Count bytes of the current frame, saturating past the seventh
  always_ff @(posedge clk) begin
    if (reset || !in_frame) begin
      byte_count <= 4'd0;
    end else if (byte_count != 4'(FRAME_BYTES + 1)) begin
      byte_count <= byte_count + 4'd1;
    end
  end

  // Decode hop count, command and address
  always_ff @(posedge clk) begin
    if (reset) begin
      addressed <= 1'b0;
      execute   <= 1'b0;
      write     <= 1'b0;
      address   <= '0;
      read_data <= '0;
    end else if (forward) begin
      case (byte_count)
        4'd0: begin
          addressed <= (in_data == 8'd0);
        end
        4'd1: begin
          execute <= addressed && !in_data[7];
          write   <= in_data[0];
        end
        4'd2: begin
          address   <= in_data;
          read_data <= register_value(in_data);
        end
        default: begin
        end
      endcase
    end
  end

  // Collect write data, least significant byte first
  always_ff @(posedge clk) begin
    if (reset) begin
      write_data <= '0;
    end else if (forward && (byte_count >= 4'd3) && (byte_count <= 4'd6)) begin
      write_data <= {in_data, write_data[31:8]};
    end
  end

  // Build the forwarded byte
  always_comb begin
    out_byte = in_data;
    case (byte_count)
      4'd0: begin
        out_byte = in_data - 8'd1;
      end
      4'd1: begin
        if (addressed && !in_data[7]) begin
          out_byte[7] = 1'b1;
        end
      end
      4'd3, 4'd4, 4'd5, 4'd6: begin
        if (execute && !write) begin
          out_byte = read_data[8 * (byte_count - 4'd3) +: 8];
        end
      end
      default: begin
      end
    endcase
  end

  // Output pin registers
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_out_data  <= '0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data  <= forward ? out_byte : 8'd0;
      ring_out_frame <= forward;
    end
  end

  // Execute a write once a frame of exactly seven bytes has ended
  assign frame_end      = !in_frame && frame_enable && (byte_count == 4'(FRAME_BYTES));
  assign register_write = frame_end && execute && write;
  assign staging_write  = register_write && is_staged(address);
  assign commit         = register_write && (address == ADDRESS_CONTROL) && write_data[0];

  // Staging copy
  always_comb begin
    staging_next = staging;
    case (address) inside
      8'h04, 8'h05, 8'h06, 8'h07: staging_next.nco_word[address[1:0]] = write_data;
      8'h08: staging_next.antenna_mask = write_data[3:0];
      8'h09: staging_next.start_offset = write_data[15:0];
      8'h0a: staging_next.root_count = write_data[4:0];
      8'h0b: staging_next.cyclic_shift = write_data[9:0];
      8'h0c: staging_next.threshold = write_data[15:0];
      8'h0d: staging_next.scale = write_data[9:0];
      [8'h10:8'h1f]: staging_next.root[address[3:0]] = write_data[9:0];
      default: begin
      end
    endcase
  end

  prach_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (staging_write),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (reset) begin
      staging <= CONFIG_DEFAULT;
    end else begin
      staging <= staging_next;
    end
  end

  // Pending set, made at commit
  prach_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (reset) begin
      pending <= CONFIG_DEFAULT;
    end else begin
      pending <= staging;
    end
  end

  // Synchronize the core request and the status counters
  prach_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (core_request),
    .sync_out (request_seen)
  );

  prach_sync #(
    .WIDTH (64)
  ) u_status_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (status_gray),
    .sync_out (status_seen)
  );

  // Hold register and handshake
  assign request_rise = request_seen && !ring_ack;

  prach_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (request_rise),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (reset) begin
      ring_set <= CONFIG_DEFAULT;
    end else begin
      ring_set <= pending;
    end
  end

  // A commit in the cycle of a copy keeps the new-set flag, so the core fetches again
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_ack     <= 1'b0;
      ring_new_set <= 1'b0;
    end else begin
      ring_ack <= request_seen;
      if (commit) begin
        ring_new_set <= 1'b1;
      end else if (request_rise) begin
        ring_new_set <= 1'b0;
      end
    end
  end

  // Registers that a write may change
  function automatic logic is_staged(input logic [7:0] register_address);
    is_staged = ((register_address >= 8'h04) && (register_address <= 8'h0d))
             || ((register_address >= 8'h10) && (register_address <= 8'h1f));
  endfunction

  // Gray code to binary
  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    gray_to_binary[15] = gray[15];
    for (int bit_index = 14; bit_index >= 0; bit_index--) begin
      gray_to_binary[bit_index] = gray_to_binary[bit_index + 1] ^ gray[bit_index];
    end
  endfunction

  // Read multiplexer
  function automatic logic [31:0] register_value(input logic [7:0] register_address);
    register_value = '0;
    case (register_address) inside
      8'h00: register_value = BLOCK_ID;
      8'h02: register_value[0] = ring_new_set;
      8'h03: register_value[2:0] = 3'(POINTS_PER_CYCLE);
      8'h04, 8'h05, 8'h06, 8'h07: register_value = staging.nco_word[register_address[1:0]];
      8'h08: register_value[3:0] = staging.antenna_mask;
      8'h09: register_value[15:0] = staging.start_offset;
      8'h0a: register_value[4:0] = staging.root_count;
      8'h0b: register_value[9:0] = staging.cyclic_shift;
      8'h0c: register_value[15:0] = staging.threshold;
      8'h0d: register_value[9:0] = staging.scale;
      [8'h10:8'h1f]: register_value[9:0] = staging.root[register_address[3:0]];
      8'h20, 8'h21, 8'h22, 8'h23: register_value[15:0] = gray_to_binary(status_seen[register_address[1:0]]);
      default: begin
      end
    endcase
  endfunction

endmodule
