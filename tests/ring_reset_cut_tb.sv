// Ring frame cut by a ring reset

`timescale 1ns/1ps

module ring_reset_cut_tb;

  localparam real RING_PERIOD = 5.0;
  localparam int FRAME_LENGTH = 12;
  localparam int HOP_COUNT = 7;
  localparam int FIRST_CUT = 1;
  localparam int LAST_CUT = 10;
  localparam int RESET_CYCLES = 4;

  logic             ring_clk = 1'b0;
  logic             ring_rst_n = 1'b0;
  logic             reset;
  logic [7:0]       ring_in_data = '0;
  logic             ring_in_frame = 1'b0;
  logic [7:0]       ring_out_data;
  logic             ring_out_frame;
  logic             ring_ack;
  logic             ring_new_set;
  prach_pkg::config_t ring_set;

  int errors = 0;
  int checked = 0;

  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  prach_reset_sync u_sync (
    .clk       (ring_clk),
    .reset_n   (ring_rst_n),
    .test_mode (1'b0),
    .reset     (reset)
  );

  prach_ring_node u_node (
    .clk            (ring_clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .core_request   (1'b0),
    .status_gray    ('0),
    .ring_set       (ring_set),
    .ring_ack       (ring_ack),
    .ring_new_set   (ring_new_set)
  );

  // Byte of the frame as it arrives and as the node forwards it
  function automatic logic [7:0] frame_byte(int index);
    return index == 0 ? 8'(HOP_COUNT) : 8'(16 * index);
  endfunction

  function automatic logic [7:0] forwarded_byte(int index);
    return index == 0 ? 8'(HOP_COUNT - 1) : frame_byte(index);
  endfunction

  // Drive the inputs just after an edge, so that the next edge takes them
  task automatic next_cycle();
    @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
  endtask

  // Send a frame, holding the pin low for RESET_CYCLES from the cycle of byte cut_index (none when negative)
  task automatic send_frame(int cut_index);
    for (int index = 0; index < FRAME_LENGTH + RESET_CYCLES; index++) begin
      ring_in_data = index < FRAME_LENGTH ? frame_byte(index) : 8'h00;
      ring_in_frame = index < FRAME_LENGTH;
      ring_rst_n = !(cut_index >= 0 && index >= cut_index && index < cut_index + RESET_CYCLES);
      next_cycle();
    end
    ring_in_data = '0;
    ring_in_frame = 1'b0;
    ring_rst_n = 1'b1;
  endtask

  // Record what the node sends, one byte a cycle while the frame bit is 1
  logic [7:0] sent [0:31];
  int sent_length = 0;
  bit recording = 1'b0;
  always @(posedge ring_clk) begin
    #(RING_PERIOD / 8.0);
    if (recording && ring_out_frame === 1'b1 && sent_length < 32) begin
      sent[sent_length] = ring_out_data;
      sent_length++;
    end else if (recording && ring_out_frame !== 1'b0) begin
      $display("ERROR %0.3f ns: ring_out_frame %b", $realtime, ring_out_frame);
      errors++;
    end
  end

  // Check one frame: the bytes up to the one that arrived at the first edge that saw the pin low, or all of them
  task automatic check_frame(string name, int expected_length);
    int length_errors;
    length_errors = errors;
    if (sent_length != expected_length) begin
      $display("ERROR %0.3f ns: %s: %0d bytes forwarded, expected %0d", $realtime, name, sent_length, expected_length);
      errors++;
    end
    for (int index = 0; index < sent_length && index < expected_length; index++) begin
      checked++;
      if (sent[index] !== forwarded_byte(index)) begin
        $display("ERROR %0.3f ns: %s: byte %0d forwarded as %h, expected %h", $realtime, name, index, sent[index],
                 forwarded_byte(index));
        errors++;
      end
    end
    if (errors == length_errors)
      $display("%0.3f ns: %s: %0d bytes forwarded, as expected", $realtime, name, sent_length);
  endtask

  // Run one cut and the whole frame after it
  task automatic run_cut(int cut_index);
    sent_length = 0;
    recording = 1'b1;
    send_frame(cut_index);
    repeat (8) next_cycle();
    check_frame($sformatf("pin low at byte %0d", cut_index), cut_index + 1);
    sent_length = 0;
    send_frame(-1);
    repeat (8) next_cycle();
    check_frame($sformatf("whole frame after the cut at byte %0d", cut_index), FRAME_LENGTH);
    recording = 1'b0;
  endtask

  initial begin
    $display("ring cut: reset, then idle");
    repeat (RESET_CYCLES + 2) next_cycle();
    ring_rst_n = 1'b1;
    repeat (8) next_cycle();
    for (int cut_index = FIRST_CUT; cut_index <= LAST_CUT; cut_index++)
      run_cut(cut_index);
    $display("ring cut: %0d cuts, %0d bytes checked, %0d errors", LAST_CUT - FIRST_CUT + 1, checked, errors);
    if (errors == 0)
      $display("RING CUT PASS");
    else
      $display("RING CUT FAIL");
    $finish;
  end

endmodule
