// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int CYCLES = 2 * MAX_LENGTH + 16;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic pattern [CHAINS][CYCLES];
  int checked [CHAINS];
  int errors = 0;

  prach dut (
    .core_clk       (1'b0),
    .core_rst_n     (1'b1),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b1),
    .scan_clk       (scan_clk),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .smp_i          (16'd0),
    .smp_q          (16'd0),
    .smp_stream     (2'd0),
    .smp_valid      (1'b0),
    .smp_occasion   (1'b0),
    .rpt_ready      (1'b0),
    .rpt_valid      (),
    .rpt_data       (),
    .ring_in_data   (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (),
    .ring_out_frame ()
  );

  always #(SCAN_PERIOD_NS / 2) scan_clk = ~scan_clk;

  initial begin
    // Draw a random pattern for every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = $urandom_range(0, 1);
      end
    end
    $display("scan shift: %0d chains, longest %0d flip-flops, %0d shift cycles", CHAINS, MAX_LENGTH, CYCLES);

    // Shift, comparing scan_out before each rising edge
    // A bit driven before edge c reaches scan_out after edge c + length - 1, inverted once per inverting stage.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 20) begin
              $display("ERROR chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
          checked[chain]++;
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 500 == 0) begin
        $display("scan shift: cycle %0d of %0d, %0d bits mismatching so far", cycle, CYCLES, errors);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d, %0d flip-flops, %0d bits checked at scan_out", chain, CHAIN_LENGTH[chain], checked[chain]);
    end
    if (errors != 0) begin
      $display("SCAN SHIFT FAIL: %0d mismatches", errors);
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
