// Two nodes on one ring

`timescale 1ns / 1ps

module ring_pair_tb;

  localparam real CORE_PERIOD = 0.8138;
  localparam real RING_PERIOD = 10.0;
  localparam int POINTS_PER_CYCLE = 2;
  localparam int NODE_DELAY = 2;
  localparam int NODES = 2;
  localparam int WATCHDOG_RING_CYCLES = 2000;

  // Register map
  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_CAPABILITY   = 8'h03;
  localparam logic [7:0] ADDR_NCO_WORD     = 8'h04;
  localparam logic [7:0] ADDR_ANTENNA_MASK = 8'h08;
  localparam logic [7:0] ADDR_START_OFFSET = 8'h09;
  localparam logic [7:0] ADDR_ROOT_COUNT   = 8'h0a;
  localparam logic [7:0] ADDR_CYCLIC_SHIFT = 8'h0b;
  localparam logic [7:0] ADDR_THRESHOLD    = 8'h0c;
  localparam logic [7:0] ADDR_SCALE        = 8'h0d;
  localparam logic [7:0] ADDR_ROOT         = 8'h10;

  localparam logic [31:0] BLOCK_ID = 32'h5052_4143;

  // Frame bytes, byte 0 (hop count) in bits 7:0
  typedef logic [6:0][7:0] frame_t;

  // Clocks and resets
  logic   core_clk = 1'b0;
  logic   ring_clk = 1'b0;
  logic   core_rst_n = 1'b0;
  logic   ring_rst_n = 1'b0;
  longint ring_cycle = 0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // Count ring edges before each rising edge, so every process sees one number at that edge
  initial begin
    forever begin
      #(RING_PERIOD / 2.0);
      if (!ring_clk)
        ring_cycle = ring_cycle + 1;
      ring_clk = ~ring_clk;
    end
  end

  // Ring points: controller to first node, first to second, second back to the controller
  logic [7:0] ring_in_data = '0;
  logic       ring_in_frame = 1'b0;
  wire  [7:0] link_data;
  wire        link_frame;
  wire  [7:0] ring_out_data;
  wire        ring_out_frame;

  wire [NODES-1:0][63:0] rpt_data;
  wire [NODES-1:0]       rpt_valid;
  wire [NODES-1:0][15:0] scan_out;

  prach #(
    .POINTS_PER_CYCLE (POINTS_PER_CYCLE)
  ) u_first (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_clk       (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out[0]),
    .smp_i          (16'h0000),
    .smp_q          (16'h0000),
    .smp_stream     (2'b00),
    .smp_valid      (1'b0),
    .smp_occasion   (1'b0),
    .rpt_data       (rpt_data[0]),
    .rpt_valid      (rpt_valid[0]),
    .rpt_ready      (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (link_data),
    .ring_out_frame (link_frame)
  );

  prach #(
    .POINTS_PER_CYCLE (POINTS_PER_CYCLE)
  ) u_second (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_clk       (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out[1]),
    .smp_i          (16'h0000),
    .smp_q          (16'h0000),
    .smp_stream     (2'b00),
    .smp_valid      (1'b0),
    .smp_occasion   (1'b0),
    .rpt_data       (rpt_data[1]),
    .rpt_valid      (rpt_valid[1]),
    .rpt_ready      (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (link_data),
    .ring_in_frame  (link_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  // Error count and end of run
  int error_count = 0;
  int frames_sent = 0;

  function automatic void report_error(string message);
    error_count++;
    $display("ERROR at ring cycle %0d: %s", ring_cycle, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("RING PAIR PASS (%0d frames, each checked at the link and at the controller)", frames_sent);
      $finish;
    end else begin
      $display("RING PAIR FAIL (%0d errors)", error_count);
      $fatal(1, "ring pair test failed");
    end
  endtask

  // Register model of each node's staging copy
  logic [31:0] registers [NODES][256];

  function automatic logic [31:0] field_mask(logic [7:0] address);
    if (address >= ADDR_NCO_WORD && address < ADDR_NCO_WORD + 4)
      return 32'hffff_ffff;
    if (address >= ADDR_ROOT && address < ADDR_ROOT + 16)
      return 32'h0000_03ff;
    case (address)
      ADDR_ANTENNA_MASK: return 32'h0000_000f;
      ADDR_START_OFFSET: return 32'h0000_ffff;
      ADDR_ROOT_COUNT:   return 32'h0000_001f;
      ADDR_CYCLIC_SHIFT: return 32'h0000_03ff;
      ADDR_THRESHOLD:    return 32'h0000_ffff;
      ADDR_SCALE:        return 32'h0000_03ff;
      default:           return 32'h0000_0000;
    endcase
  endfunction

  function automatic void reset_registers();
    for (int node = 0; node < NODES; node++) begin
      for (int address = 0; address < 256; address++)
        registers[node][address] = '0;
      registers[node][ADDR_ANTENNA_MASK] = 32'hf;
      registers[node][ADDR_START_OFFSET] = 32'd132;
      registers[node][ADDR_ROOT_COUNT] = 32'd1;
      registers[node][ADDR_CYCLIC_SHIFT] = 32'd13;
      registers[node][ADDR_THRESHOLD] = 32'h0a00;
      registers[node][ADDR_ROOT] = 32'd1;
    end
  endfunction

  function automatic logic [31:0] read_value(int node, logic [7:0] address);
    if (address == ADDR_ID)
      return BLOCK_ID;
    if (address == ADDR_CAPABILITY)
      return POINTS_PER_CYCLE;
    return registers[node][address];
  endfunction

  // Apply one node's rule to a frame, updating that node's registers
  function automatic frame_t pass_node(int node, frame_t frame);
    frame_t     result;
    logic [7:0] address;
    logic [31:0] value;
    result = frame;
    result[0] = frame[0] - 8'd1;
    if (frame[0] == 8'h00 && !frame[1][7]) begin
      result[1] = frame[1] | 8'h80;
      address = frame[2];
      if (frame[1][0]) begin
        value = {frame[6], frame[5], frame[4], frame[3]};
        if (field_mask(address) != 0)
          registers[node][address] = value & field_mask(address);
      end else begin
        value = read_value(node, address);
        result[6:3] = value;
      end
    end
    return result;
  endfunction

  function automatic frame_t make_frame(logic [7:0] hops, logic [7:0] command, logic [7:0] address,
                                        logic [31:0] data);
    frame_t frame;
    frame[0] = hops;
    frame[1] = command;
    frame[2] = address;
    frame[6:3] = data;
    return frame;
  endfunction

  // Expected frames at the link (point 0) and at the controller (point 1)
  frame_t expected_frames [2][$];
  longint expected_starts [2][$];
  frame_t seen_frame [2];
  int     seen_length [2];
  longint seen_start [2];
  int     checked_count [2];
  bit     monitoring = 1'b0;

  function automatic string point_name(int point);
    return point == 0 ? "link" : "controller";
  endfunction

  function automatic void complete_frame(int point);
    frame_t frame;
    longint start;
    if (expected_frames[point].size() == 0) begin
      report_error($sformatf("%s: frame %h of %0d bytes with none expected", point_name(point),
                             seen_frame[point], seen_length[point]));
      return;
    end
    frame = expected_frames[point].pop_front();
    start = expected_starts[point].pop_front();
    checked_count[point]++;
    if (seen_length[point] != 7)
      report_error($sformatf("%s: frame of %0d bytes", point_name(point), seen_length[point]));
    if (seen_start[point] != start)
      report_error($sformatf("%s: frame starts at ring cycle %0d, expected %0d", point_name(point),
                             seen_start[point], start));
    if (seen_frame[point] !== frame)
      report_error($sformatf("%s: frame %h, expected %h (bytes 6 to 0)", point_name(point),
                             seen_frame[point], frame));
  endfunction

  // Collect one frame at a ring point
  function automatic void observe(int point, logic frame_bit, logic [7:0] data);
    if (!monitoring)
      return;
    if ($isunknown(frame_bit)) begin
      report_error($sformatf("%s: frame bit unknown", point_name(point)));
      return;
    end
    if (frame_bit) begin
      if ($isunknown(data))
        report_error($sformatf("%s: data %b unknown in a frame", point_name(point), data));
      if (seen_length[point] == 0)
        seen_start[point] = ring_cycle + 1;
      if (seen_length[point] < 7)
        seen_frame[point][seen_length[point]] = data;
      seen_length[point]++;
      return;
    end
    if (data !== 8'h00)
      report_error($sformatf("%s: data %b outside a frame", point_name(point), data));
    if (seen_length[point] != 0)
      complete_frame(point);
    seen_length[point] = 0;
  endfunction

  // Sample and drive the ring on falling edges, so a byte seen here is taken at the next rising edge.
  // The node's clock passes the clock multiplexer, and a drive on the rising edge can reach it at that same edge.
  always @(negedge ring_clk) begin
    observe(0, link_frame, link_data);
    observe(1, ring_out_frame, ring_out_data);
  end

  // Send a frame and queue what each point must show
  task automatic send_frame(frame_t frame, int gap);
    frame_t at_link;
    frame_t at_controller;
    at_link = pass_node(0, frame);
    at_controller = pass_node(1, at_link);
    for (int i = 0; i < 7; i++) begin
      @(negedge ring_clk);
      ring_in_data = frame[i];
      ring_in_frame = 1'b1;
      if (i == 0) begin
        expected_frames[0].push_back(at_link);
        expected_starts[0].push_back(ring_cycle + 1 + longint'(NODE_DELAY));
        expected_frames[1].push_back(at_controller);
        expected_starts[1].push_back(ring_cycle + 1 + longint'(2 * NODE_DELAY));
      end
    end
    for (int i = 0; i < gap; i++) begin
      @(negedge ring_clk);
      ring_in_data = 8'h00;
      ring_in_frame = 1'b0;
    end
    frames_sent++;
  endtask

  task automatic write_node(int node, logic [7:0] address, logic [31:0] value);
    $display("ring cycle %0d: write %h to register %h of node %0d", ring_cycle, value, address, node);
    send_frame(make_frame(8'(node), 8'h01, address, value), 1);
  endtask

  task automatic read_node(int node, logic [7:0] address);
    $display("ring cycle %0d: read register %h of node %0d, expecting %h", ring_cycle, address, node,
             read_value(node, address));
    send_frame(make_frame(8'(node), 8'h00, address, 32'ha55a_c33c), 1);
  endtask

  task automatic read_both(logic [7:0] address);
    read_node(0, address);
    read_node(1, address);
  endtask

  // Stop a run that hangs
  always @(posedge ring_clk) begin
    if (ring_cycle > longint'(WATCHDOG_RING_CYCLES)) begin
      report_error("watchdog expired");
      finish_run();
    end
  end

  initial begin
    reset_registers();

    // Reset both copies
    $display("ring pair: resets asserted");
    repeat (8) @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    monitoring = 1'b1;
    repeat (8) @(negedge ring_clk);

    // Read identity and reset values of both copies
    $display("ring pair: identity and reset values");
    read_both(ADDR_ID);
    read_both(ADDR_CAPABILITY);
    read_both(ADDR_START_OFFSET);
    read_both(ADDR_ROOT);

    // Write each copy on its own, with one idle cycle between frames
    $display("ring pair: writes addressed by position");
    write_node(0, ADDR_NCO_WORD, 32'h1234_5678);
    write_node(1, ADDR_NCO_WORD, 32'h9abc_def0);
    write_node(0, ADDR_THRESHOLD, 32'h0000_0123);
    write_node(1, ADDR_ROOT + 5, 32'h0000_02ab);
    write_node(1, ADDR_CYCLIC_SHIFT, 32'hffff_fc15);
    write_node(0, ADDR_NCO_WORD + 3, 32'h0f0f_a5a5);

    // Read every written register back from both copies
    $display("ring pair: read back from both copies");
    read_both(ADDR_NCO_WORD);
    read_both(ADDR_THRESHOLD);
    read_both(ADDR_ROOT + 5);
    read_both(ADDR_CYCLIC_SHIFT);
    read_both(ADDR_NCO_WORD + 3);

    // Read a register in the frame right after its write, one idle cycle apart
    $display("ring pair: read right after write");
    write_node(0, ADDR_ROOT_COUNT, 32'h0000_0009);
    read_node(0, ADDR_ROOT_COUNT);
    write_node(1, ADDR_ROOT_COUNT, 32'h0000_0011);
    read_node(1, ADDR_ROOT_COUNT);
    read_node(0, ADDR_ROOT_COUNT);

    // Check that bits 6 to 1 of the command pass and still select read or write
    $display("ring pair: commands with bits 6 to 1 set");
    send_frame(make_frame(8'd0, 8'h27, ADDR_ROOT + 7, 32'h0000_0155), 1);
    send_frame(make_frame(8'd1, 8'h5a, ADDR_ROOT + 7, 32'h1111_2222), 1);
    read_both(ADDR_ROOT + 7);

    // Send responses, which no node may execute, even at hop count 0
    $display("ring pair: responses pass both nodes unexecuted");
    send_frame(make_frame(8'd0, 8'h81, ADDR_NCO_WORD + 1, 32'hdead_beef), 1);
    send_frame(make_frame(8'd1, 8'h81, ADDR_NCO_WORD + 1, 32'hcafe_f00d), 1);
    send_frame(make_frame(8'd1, 8'h80, ADDR_ID, 32'h7654_3210), 1);
    send_frame(make_frame(8'd255, 8'h01, ADDR_NCO_WORD + 2, 32'h5555_aaaa), 1);
    read_both(ADDR_NCO_WORD + 1);
    read_both(ADDR_NCO_WORD + 2);

    // Send a request for a third node, which passes both
    $display("ring pair: request beyond the second node");
    send_frame(make_frame(8'd2, 8'h01, ADDR_SCALE, 32'h0000_03ff), 3);
    read_both(ADDR_SCALE);

    // Drain the ring
    repeat (16) @(negedge ring_clk);
    for (int point = 0; point < 2; point++) begin
      if (expected_frames[point].size() != 0)
        report_error($sformatf("%s: %0d frames never arrived", point_name(point),
                               expected_frames[point].size()));
      if (checked_count[point] != frames_sent)
        report_error($sformatf("%s: %0d frames checked of %0d sent", point_name(point),
                               checked_count[point], frames_sent));
    end
    finish_run();
  end

endmodule
