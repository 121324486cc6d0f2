// Root parameter unit against the root spectrum

`timescale 1ns / 1ps

module prach_correlator_root_tb;

  localparam real PERIOD = 0.8138;
  localparam longint MODULUS = 839;
  localparam longint WATCHDOG_CYCLES = 400000;

  // Longest time from a start to ready, with a margin over the unit's 113
  localparam int READY_LIMIT = 200;

  logic            clk = 1'b0;
  logic            reset = 1'b1;
  logic            start = 1'b0;
  logic [9:0]      root = '0;
  wire             ready;
  wire  [9:0]      inverse;
  wire  [3:0][9:0] phase_start;
  wire  [3:0][9:0] step_start;

  prach_correlator_root dut (
    .clk         (clk),
    .reset       (reset),
    .start       (start),
    .root        (root),
    .ready       (ready),
    .inverse     (inverse),
    .phase_start (phase_start),
    .step_start  (step_start)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  longint cycle = 0;
  int     error_count = 0;
  int     roots_checked = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      $display("ERROR watchdog expired after %0d cycles", WATCHDOG_CYCLES);
      finish_run();
    end
  end

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 20)
      $display("ERROR [%0d] %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("ROOT UNIT PASS (%0d roots, each at its first ready cycle and the next)", roots_checked);
      $finish;
    end else begin
      $display("ROOT UNIT FAIL (%0d errors)", error_count);
      $fatal(1, "root unit test failed");
    end
  endtask

  // Inverse of u mod 839 as u**837, 0 for u = 0
  function automatic int inverse_of(int u);
    longint result;
    longint base;
    result = 1;
    base = longint'(u) % MODULUS;
    for (int exponent = 837; exponent > 0; exponent = exponent >> 1) begin
      if ((exponent & 1) != 0)
        result = (result * base) % MODULUS;
      base = (base * base) % MODULUS;
    end
    return int'(result);
  endfunction

  // Stream t feeds input t of the first IFFT pass, whose butterfly 0 reads
  // bin 256*t. Bins 512 and 768 are the signed bins -512 and -256, so the
  // streams start at subcarriers 419, 675, -93 and 163, taken mod 839.
  function automatic int first_subcarrier(int stream);
    int bin;
    bin = 256 * stream;
    if (bin >= 512)
      bin -= 1024;
    return int'((longint'(bin) + 419 + MODULUS) % MODULUS);
  endfunction

  // Compare the outputs with phi(m) and d(m) of the specification
  function automatic void check_outputs(int u, string when);
    int     expected_inverse;
    longint a;
    longint m;
    int     phase;
    int     step;
    expected_inverse = inverse_of(u);
    a = (420 * longint'(expected_inverse)) % MODULUS;
    if (inverse !== 10'(expected_inverse))
      report_error($sformatf("root %0d %s: inverse %0d, expected %0d", u, when, inverse,
                             expected_inverse));
    for (int stream = 0; stream < 4; stream++) begin
      m = longint'(first_subcarrier(stream));
      phase = int'((a * m * m + 420 * m) % MODULUS);
      step = int'((a * (2 * m + 1) + 420) % MODULUS);
      if (phase_start[stream] !== 10'(phase))
        report_error($sformatf("root %0d %s: stream %0d phase %0d, expected %0d", u, when, stream,
                               phase_start[stream], phase));
      if (step_start[stream] !== 10'(step))
        report_error($sformatf("root %0d %s: stream %0d step %0d, expected %0d", u, when, stream,
                               step_start[stream], step));
    end
  endfunction

  // Start the unit on a root and check it in the first cycle that shows ready
  task automatic prepare(int u);
    int waited;
    @(negedge clk);
    root = 10'(u);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    root = 10'(u ^ 10'h3ff);
    @(negedge clk);
    if (ready !== 1'b0)
      report_error($sformatf("root %0d: ready still high after the start", u));
    waited = 0;
    while (ready !== 1'b1 && waited < READY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (ready !== 1'b1) begin
      report_error($sformatf("root %0d: not ready %0d cycles after the start", u, READY_LIMIT));
      return;
    end
    check_outputs(u, "first ready cycle");
    @(negedge clk);
    check_outputs(u, "second ready cycle");
    roots_checked++;
  endtask

  initial begin
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);

    // Every 10-bit root value, 839 and above reduced by the unit
    for (int u = 0; u < 1024; u++) begin
      prepare(u);
      if (u % 256 == 255)
        $display("[%0d] roots 0 to %0d checked, %0d mismatching", cycle, u, error_count);
    end
    finish_run();
  end

endmodule
