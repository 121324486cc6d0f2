// Ring reset against a skewed reset tree

`timescale 1ns / 1ps

module reset_skew_tb;
  import prach_pkg::*;

  localparam real CORE_PERIOD = 0.8138;
  localparam real RING_PERIOD = 10.0;
  localparam int  RESET_CYCLES = 6;
  localparam int  RESET_HOLD_EDGES = 5;
  localparam int  FETCH_RING_CYCLES = 40;
  localparam int  FRAME_BYTES = 7;

  // The pin falls this long before the chosen ring edge, less than the 3 ns
  // by which the skewed registers see the reset late
  localparam real RESET_LEAD = 1.0;

  // Clocks
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real  ring_phase;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    ring_phase = 0.5 + $urandom_range(4000) / 1000.0;
    #(ring_phase);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // Ports
  logic [7:0]  ring_in_data = 8'h00;
  logic        ring_in_frame = 1'b0;
  logic        smp_occasion = 1'b0;
  wire  [63:0] rpt_data;
  wire         rpt_valid;
  wire  [15:0] scan_out;
  wire  [7:0]  ring_out_data;
  wire         ring_out_frame;

  prach dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_clk       (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out),
    .smp_i          (16'h0000),
    .smp_q          (16'h0000),
    .smp_stream     (2'd0),
    .smp_valid      (1'b0),
    .smp_occasion   (smp_occasion),
    .rpt_data       (rpt_data),
    .rpt_valid      (rpt_valid),
    .rpt_ready      (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  // Errors by case
  string current_case = "start";
  int    error_count = 0;
  int    configuration_errors = 0;
  int    ring_output_errors = 0;

  function automatic void report_error(string area, string message);
    error_count++;
    if (area == "configuration")
      configuration_errors++;
    if (area == "ring output")
      ring_output_errors++;
    if (error_count <= 20)
      $display("ERROR %0.3f ns: %s: %s", $realtime, area, message);
  endfunction

  // Frames expected on ring_out, in order, with the bytes that each must carry
  logic [FRAME_BYTES-1:0][7:0] expected_frames [0:63];
  int  expected_head = 0;
  int  expected_tail = 0;
  int  out_index = 0;
  bit  cut_allowed = 1'b0;
  int  frames_whole = 0;
  int  frames_cut = 0;
  int  bytes_checked = 0;

  // Check every byte on ring_out against the frame it belongs to
  always @(negedge ring_clk) begin
    if (ring_rst_n === 1'b1 || out_index > 0) begin
      if ($isunknown(ring_out_frame)) begin
        report_error("ring output", "ring_out_frame unknown");
      end else if (ring_out_frame) begin
        if (expected_head == expected_tail)
          report_error("ring output", $sformatf("byte %h with no frame expected", ring_out_data));
        else if (out_index >= FRAME_BYTES)
          report_error("ring output", $sformatf("byte %0d of a %0d-byte frame", out_index, FRAME_BYTES));
        else if (ring_out_data !== expected_frames[expected_head % 64][out_index])
          report_error("ring output", $sformatf("byte %0d of the frame is %h, expected %h", out_index,
                                                ring_out_data, expected_frames[expected_head % 64][out_index]));
        bytes_checked++;
        out_index++;
      end else if (out_index > 0) begin
        if (out_index == FRAME_BYTES) begin
          frames_whole++;
        end else if (cut_allowed) begin
          frames_cut++;
          $display("%0.3f ns: frame cut by the ring reset after %0d bytes", $realtime, out_index);
        end else begin
          report_error("ring output", $sformatf("frame of %0d bytes", out_index));
        end
        expected_head++;
        out_index = 0;
      end
    end
  end

  // Send a frame and queue the bytes that this node must forward
  task automatic send_frame(logic [FRAME_BYTES-1:0][7:0] frame, logic [FRAME_BYTES-1:0][7:0] forwarded);
    expected_frames[expected_tail % 64] = forwarded;
    expected_tail++;
    for (int i = 0; i < FRAME_BYTES; i++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = frame[i];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
  endtask

  // Write a register of this node, which answers with the write as a response
  task automatic ring_write(logic [7:0] address, logic [31:0] value);
    send_frame({value, address, 8'h01, 8'h00}, {value, address, 8'h81, 8'hff});
  endtask

  // Configuration sets: A, B and the reset values differ in every field
  config_t set_a;
  config_t set_b;

  function automatic config_t make_set(int base);
    config_t set;
    for (int s = 0; s < STREAMS; s++)
      set.nco_word[s] = 32'h1357_9bdf * (base + s) + 32'h0f0f_0001;
    set.start_offset = 16'(100 + 100 * base);
    set.antenna_mask = base == 1 ? 4'h3 : 4'h5;
    set.root_count = 5'(3 + 3 * base);
    set.cyclic_shift = 10'(20 + 20 * base);
    set.threshold = 16'(16'h0700 + 16'h0333 * base);
    set.scale = 10'(10'h021 * base);
    for (int r = 0; r < ROOT_SLOTS; r++)
      set.root[r] = 10'(100 * base + 7 * r + 5);
    return set;
  endfunction

  task automatic write_set(config_t set);
    for (int s = 0; s < STREAMS; s++)
      ring_write(8'h04 + 8'(s), set.nco_word[s]);
    ring_write(8'h08, 32'(set.antenna_mask));
    ring_write(8'h09, 32'(set.start_offset));
    ring_write(8'h0a, 32'(set.root_count));
    ring_write(8'h0b, 32'(set.cyclic_shift));
    ring_write(8'h0c, 32'(set.threshold));
    ring_write(8'h0d, 32'(set.scale));
    for (int r = 0; r < ROOT_SLOTS; r++)
      ring_write(8'h10 + 8'(r), 32'(set.root[r]));
  endtask

  // Name the set that a field came from
  function automatic string source_of(logic [511:0] value, logic [511:0] value_a, logic [511:0] value_b,
                                      logic [511:0] value_reset);
    if (value === value_b)
      return "B";
    if (value === value_a)
      return "A";
    if (value === value_reset)
      return "reset";
    return "none";
  endfunction

  // List each field with the set it matches
  function automatic string describe_fields(config_t set, output int torn_fields);
    string text;
    string source;
    config_t reset_set;
    reset_set = CONFIG_DEFAULT;
    text = "";
    torn_fields = 0;
    for (int s = 0; s < STREAMS; s++) begin
      source = source_of(set.nco_word[s], set_a.nco_word[s], set_b.nco_word[s], reset_set.nco_word[s]);
      text = {text, $sformatf(" nco_word%0d=%s", s, source)};
    end
    text = {text, " start_offset=", source_of(set.start_offset, set_a.start_offset, set_b.start_offset,
                                                 reset_set.start_offset)};
    text = {text, " antenna_mask=", source_of(set.antenna_mask, set_a.antenna_mask, set_b.antenna_mask,
                                                 reset_set.antenna_mask)};
    text = {text, " root_count=", source_of(set.root_count, set_a.root_count, set_b.root_count,
                                               reset_set.root_count)};
    text = {text, " cyclic_shift=", source_of(set.cyclic_shift, set_a.cyclic_shift, set_b.cyclic_shift,
                                                 reset_set.cyclic_shift)};
    text = {text, $sformatf(" threshold=%s(%h)", source_of(set.threshold, set_a.threshold, set_b.threshold,
                                                           reset_set.threshold), set.threshold)};
    text = {text, " scale=", source_of(set.scale, set_a.scale, set_b.scale, reset_set.scale)};
    for (int r = 0; r < ROOT_SLOTS; r++)
      text = {text, $sformatf(" root%0d=%s", r, source_of(set.root[r], set_a.root[r], set_b.root[r],
                                                           reset_set.root[r]))};
    return text;
  endfunction

  // Name the whole set, or "torn"
  function automatic string whole_set(config_t set);
    if (set === set_b)
      return "B";
    if (set === set_a)
      return "A";
    if (set === config_t'(CONFIG_DEFAULT))
      return "the reset values";
    return "torn";
  endfunction

  // Drop the ring reset RESET_LEAD before the next rising ring edge, hold it
  // over RESET_HOLD_EDGES edges and release it. Called at a falling edge.
  task automatic ring_reset_before_next_edge();
    #(RING_PERIOD / 2.0 - RESET_LEAD);
    ring_rst_n = 1'b0;
    cut_allowed = 1'b1;
    $display("%0.3f ns: ring_rst_n dropped %0.1f ns before the ring edge", $realtime, RESET_LEAD);
    repeat (RESET_HOLD_EDGES) @(posedge ring_clk);
    #3.0;
    ring_rst_n = 1'b1;
    $display("%0.3f ns: ring_rst_n released", $realtime);
  endtask

  // Frames still under way at the reset are lost
  task automatic settle_ring();
    repeat (FETCH_RING_CYCLES) @(negedge ring_clk);
    if (out_index == 0)
      expected_head = expected_tail;
    cut_allowed = 1'b0;
  endtask

  // Case 1: ring reset just before the edge at which the acknowledge rises
  task automatic configuration_case();
    config_t taken;
    int      torn_fields;
    bit      accepted;
    current_case = "configuration";
    set_a = make_set(1);
    set_b = make_set(2);
    $display("reset skew: case 1, set A committed and fetched");
    write_set(set_a);
    ring_write(8'h01, 32'h1);
    repeat (FETCH_RING_CYCLES) @(negedge ring_clk);
    if (dut.u_config_sync.armed !== set_a)
      report_error("configuration", $sformatf("set A not armed after its commit: %s",
                                              describe_fields(dut.u_config_sync.armed, torn_fields)));

    // Commit B and drop the ring reset before the edge at which the acknowledge rises
    $display("reset skew: case 1, set B written and committed");
    write_set(set_b);
    ring_write(8'h01, 32'h1);
    fork : watch_request
      begin
        forever begin
          @(negedge ring_clk);
          if (dut.u_ring_node.request_rise === 1'b1 && dut.u_ring_node.ring_ack === 1'b0)
            break;
        end
        $display("%0.3f ns: request_rise seen, the acknowledge rises at the next ring edge", $realtime);
        fork
          ring_reset_before_next_edge();
          begin
            #(RING_PERIOD / 2.0 + 0.5);
            if (dut.u_ring_node.ring_ack !== 1'b1)
              report_error("configuration", "the acknowledge did not rise at the edge after the pin fell");
            else
              $display("%0.3f ns: the acknowledge rose at that edge", $realtime);
          end
        join
      end
      begin
        repeat (40) @(negedge ring_clk);
        report_error("configuration", "no request_rise within 40 ring cycles of the commit");
      end
    join_any
    disable watch_request;
    settle_ring();
    $display("%0.3f ns: armed copy after the ring reset is %s", $realtime,
             whole_set(dut.u_config_sync.armed));

    // Strobe the next occasion and read the set that it takes
    @(negedge core_clk);
    smp_occasion = 1'b1;
    @(negedge core_clk);
    smp_occasion = 1'b0;
    accepted = 1'b0;
    for (int cycle = 0; cycle < 50 && !accepted; cycle++) begin
      if (dut.accepted_occasion === 1'b1) begin
        accepted = 1'b1;
        taken = dut.u_config_sync.armed;
      end
      @(negedge core_clk);
    end
    if (!accepted) begin
      report_error("configuration", "strobe not accepted");
    end else if (whole_set(taken) == "torn") begin
      report_error("configuration", $sformatf("the strobe took a torn set:%s", describe_fields(taken,
                                                                                              torn_fields)));
    end else begin
      $display("%0.3f ns: the strobe took set %s whole", $realtime, whole_set(taken));
    end
  endtask

  // Case 2: ring reset just before an edge inside a forwarded frame
  task automatic ring_output_case();
    int seen;
    current_case = "ring output";
    $display("reset skew: case 2, a frame for the next node forwarded through a ring reset");
    fork
      send_frame({32'ha5c3_96f1, 8'h0c, 8'h01, 8'h01}, {32'ha5c3_96f1, 8'h0c, 8'h01, 8'h00});
      begin
        seen = 0;
        while (seen < 3) begin
          @(negedge ring_clk);
          if (ring_out_frame === 1'b1)
            seen++;
        end
        ring_reset_before_next_edge();
      end
    join
    settle_ring();
    if (frames_cut == 0)
      report_error("ring output", "the frame was not cut by the ring reset");

    // The ring works again after the reset
    $display("reset skew: case 2, a read of ID after the reset");
    send_frame({32'h0, 8'h00, 8'h00, 8'h00}, {32'h5052_4143, 8'h00, 8'h80, 8'hff});
    repeat (8) @(negedge ring_clk);
  endtask

  // Start both reset synchronizers in reset until their first edge has passed.
  // From an unknown start they leave the reset unknown for two edges, and the
  // RTL's assertions fail at the first edge; the four-state reset test covers that start.
  initial begin
    force dut.u_core_reset_sync.stages = 2'b00;
    force dut.u_ring_reset_sync.stages = 2'b00;
    fork
      begin
        @(posedge core_clk);
        #(CORE_PERIOD / 4.0);
        release dut.u_core_reset_sync.stages;
      end
      begin
        @(posedge ring_clk);
        #1.0;
        release dut.u_ring_reset_sync.stages;
      end
    join
  end

  initial begin
    $display("reset skew: ring clock phase %0.3f ns", ring_phase);

    // Release both resets and wait for the fetch after the core reset
    fork
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        #(CORE_PERIOD / 4.0);
        core_rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge ring_clk);
        #3.0;
        ring_rst_n = 1'b1;
      end
    join
    repeat (FETCH_RING_CYCLES) @(negedge ring_clk);
    $display("%0.3f ns: out of reset", $realtime);

    configuration_case();
    $display("reset skew: case 1 done, %0d errors", configuration_errors);
    ring_output_case();
    $display("reset skew: case 2 done, %0d errors, %0d frames whole, %0d cut, %0d bytes checked",
             ring_output_errors, frames_whole, frames_cut, bytes_checked);

    if (expected_head != expected_tail)
      report_error("ring output", $sformatf("%0d frames never came back", expected_tail - expected_head));
    if (error_count == 0) begin
      $display("RESET SKEW PASS");
      $finish;
    end else begin
      $display("RESET SKEW FAIL (%0d errors: configuration %0d, ring output %0d)", error_count,
               configuration_errors, ring_output_errors);
      $fatal(1, "reset skew test failed");
    end
  end

endmodule
