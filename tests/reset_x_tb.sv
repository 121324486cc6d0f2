// Outputs after reset from unknown state

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 0.8138;
  localparam real RING_PERIOD = 10.0;
  localparam int  RESET_CYCLES = 4;
  localparam int  CHECK_RING_CYCLES = 300;
  localparam int  REPORTED_PER_OUTPUT = 4;
  localparam logic [31:0] BLOCK_ID = 32'h5052_4143;

  // Start the clocks low and leave everything else unknown
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;
  real  ring_phase;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // Place the first ring edge after the resets are asserted, so that each reset spans exactly 4 edges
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

  // Hold control inputs idle and leave data inputs unknown
  logic [15:0] smp_i;
  logic [15:0] smp_q;
  logic [1:0]  smp_stream;
  logic [15:0] scan_in;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame = 1'b0;
  logic        rpt_ready = 1'b0;
  wire  [63:0] rpt_data;
  wire         rpt_valid;
  wire  [15:0] scan_out;
  wire  [7:0]  ring_out_data;
  wire         ring_out_frame;

  prach u_prach (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_clk       (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_stream     (smp_stream),
    .smp_valid      (1'b0),
    .smp_occasion   (1'b0),
    .rpt_data       (rpt_data),
    .rpt_valid      (rpt_valid),
    .rpt_ready      (rpt_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  // Failures by output
  typedef enum int {RPT_VALID, RPT_DATA, SCAN_OUT, RING_OUT_FRAME, RING_OUT_DATA, OUTPUTS} output_t;

  int    failures [OUTPUTS];
  string first_failure [OUTPUTS];

  function automatic string output_name(output_t which);
    case (which)
      RPT_VALID:      return "rpt_valid";
      RPT_DATA:       return "rpt_data";
      SCAN_OUT:       return "scan_out";
      RING_OUT_FRAME: return "ring_out_frame";
      default:        return "ring_out_data";
    endcase
  endfunction

  function automatic void fail(output_t which, string message);
    if (failures[which] < REPORTED_PER_OUTPUT)
      $display("%0.3f ns: %s %s", $realtime, output_name(which), message);
    if (failures[which] == 0)
      first_failure[which] = $sformatf("%0.3f ns", $realtime);
    failures[which]++;
  endfunction

  // Count cycles since each reset ended
  bit  core_started = 1'b0;
  bit  ring_started = 1'b0;
  bit  checking = 1'b0;
  int  core_cycles_after_reset = -1;
  int  ring_cycles_after_reset = -1;
  int  core_checks = 0;
  int  ring_checks = 0;

  always @(posedge core_clk) begin
    core_started <= 1'b1;
    if (core_rst_n === 1'b1)
      core_cycles_after_reset <= core_cycles_after_reset + 1;
  end

  always @(posedge ring_clk) begin
    ring_started <= 1'b1;
    if (ring_rst_n === 1'b1)
      ring_cycles_after_reset <= ring_cycles_after_reset + 1;
  end

  // Check the core outputs in the middle of each core cycle
  always @(negedge core_clk) begin
    if (core_started) begin
      if (core_rst_n !== 1'b1 || core_cycles_after_reset < 2) begin
        if (rpt_valid !== 1'b0)
          fail(RPT_VALID, $sformatf("is %b in or just after the core reset", rpt_valid));
      end else if (checking) begin
        core_checks++;
        if ($isunknown(rpt_valid))
          fail(RPT_VALID, "is unknown");
        else if (rpt_valid)
          fail(RPT_VALID, "is 1 with no occasion");
        if (rpt_valid === 1'b1 && $isunknown(rpt_data))
          fail(RPT_DATA, $sformatf("%b has unknown bits in a report", rpt_data));
      end
      if (checking && scan_out !== 16'h0000)
        fail(SCAN_OUT, $sformatf("is %b with scan_en 0", scan_out));
    end
  end

  // Check the ring outputs in the middle of each ring cycle
  always @(negedge ring_clk) begin
    if (ring_started) begin
      if (ring_rst_n !== 1'b1) begin
        if (ring_out_frame !== 1'b0)
          fail(RING_OUT_FRAME, $sformatf("is %b in the ring reset", ring_out_frame));
      end else if (checking) begin
        ring_checks++;
        if ($isunknown(ring_out_frame))
          fail(RING_OUT_FRAME, "is unknown");
        else if (ring_out_frame === 1'b1 && $isunknown(ring_out_data))
          fail(RING_OUT_DATA, $sformatf("%b has unknown bits in a frame", ring_out_data));
        else if (ring_out_frame === 1'b0 && ring_out_data !== 8'h00)
          fail(RING_OUT_DATA, $sformatf("is %b outside a frame", ring_out_data));
      end
    end
  end

  // Read the identifier once the ring is out of reset
  logic [6:0][7:0] request;
  logic [6:0][7:0] response;
  logic [6:0][7:0] expected;
  int              response_length = 0;
  bit              collecting = 1'b0;

  always @(negedge ring_clk) begin
    if (collecting && ring_out_frame === 1'b1) begin
      if (response_length < 7)
        response[response_length] = ring_out_data;
      response_length++;
    end
  end

  task automatic read_identifier();
    request = {BLOCK_ID ^ 32'hffff_ffff, 8'h00, 8'h00, 8'h00};
    expected = {BLOCK_ID, 8'h00, 8'h80, 8'hff};
    collecting = 1'b1;
    for (int i = 0; i < 7; i++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = request[i];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 8'hxx;
    repeat (8) @(negedge ring_clk);
    collecting = 1'b0;
    if (response_length != 7)
      fail(RING_OUT_FRAME, $sformatf("gave a response of %0d bytes to a read of ID", response_length));
    else if (response !== expected)
      fail(RING_OUT_DATA, $sformatf("gave response %h to a read of ID, expected %h", response, expected));
    else
      $display("reset x: ID read back over the ring");
  endtask

  initial begin
    int total;
    $display("reset x: ring clock phase %0.3f ns", ring_phase);

    // Assert both resets, from unknown, before the first clock edge
    #0.1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    checking = 1'b1;
    $display("reset x: both resets asserted");

    // Release each after its minimum length
    fork
      begin
        #(RESET_CYCLES * CORE_PERIOD);
        core_rst_n = 1'b1;
        $display("%0.3f ns: core reset released", $realtime);
      end
      begin
        #(RESET_CYCLES * RING_PERIOD);
        ring_rst_n = 1'b1;
        $display("%0.3f ns: ring reset released", $realtime);
      end
    join

    // Keep checking every cycle of both clocks
    $display("reset x: checking outputs for %0d ring cycles", CHECK_RING_CYCLES);
    // Hold rpt_ready low for the first half. With ready high, a valid flag that missed its reset
    // is cleared by the first load and the fault goes unseen.
    repeat (CHECK_RING_CYCLES / 2) @(negedge ring_clk);
    read_identifier();
    rpt_ready = 1'b1;
    $display("reset x: rpt_ready raised");
    wait (ring_cycles_after_reset >= CHECK_RING_CYCLES);
    checking = 1'b0;

    // Summarize
    $display("reset x: %0d core cycles and %0d ring cycles checked", core_checks, ring_checks);
    total = 0;
    foreach (failures[which])
      total += failures[which];
    if (core_checks == 0 || ring_checks == 0) begin
      $display("reset x: outputs were never checked");
      total++;
    end
    if (total == 0) begin
      $display("RESET X PASS");
      $finish;
    end else begin
      for (int which = 0; which < OUTPUTS; which++)
        if (failures[which] != 0)
          $display("reset x: %s failed %0d times, first at %s", output_name(output_t'(which)),
                   failures[which], first_failure[which]);
      $display("RESET X FAIL");
      $fatal(1, "reset x test failed");
    end
  end

endmodule
