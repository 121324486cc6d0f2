// Configuration transfer, core side

module prach_config_sync
  import prach_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  config_t          ring_set,
  input  logic             ring_ack,
  input  logic             ring_new_set,
  output logic             core_request,
  output config_t          armed,
  output logic             config_ready,
  input  logic             accepted_occasion,
  input  logic             dropped_occasion,
  input  logic             ignored_strobe,
  input  logic             lost_report,
  output logic [3:0][15:0] status_gray
);

  logic       ack_seen;
  logic       new_set_seen;
  logic [1:0] settle;
  logic       fetch_after_reset;
  logic       load;
  logic       raise;
  logic       armed_clk;
  logic [3:0] count_event;

  // Synchronize the ring handshake
  prach_sync #(
    .WIDTH (2)
  ) u_handshake_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in ({ring_new_set, ring_ack}),
    .sync_out ({new_set_seen, ack_seen})
  );

  // Ignore the synchronizer until it has refilled after reset
  // Its reset value reads as a low acknowledge, and a request raised on that could fetch a stale hold register.
  always_ff @(posedge clk) begin
    if (reset) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // Four-phase request
  assign load  = core_request && ack_seen;
  assign raise = !core_request && !ack_seen && settle[1] && (fetch_after_reset || new_set_seen);

  always_ff @(posedge clk) begin
    if (reset) begin
      core_request      <= 1'b0;
      fetch_after_reset <= 1'b1;
      config_ready      <= 1'b0;
    end else begin
      if (load) begin
        core_request <= 1'b0;
        config_ready <= 1'b1;
      end else if (raise) begin
        core_request      <= 1'b1;
        fetch_after_reset <= 1'b0;
      end
    end
  end

  // Armed copy, loaded while the hold register is stable
  prach_clock_gate u_armed_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (armed_clk)
  );

  always_ff @(posedge armed_clk) begin
    if (reset) begin
      armed <= CONFIG_DEFAULT;
    end else begin
      armed <= ring_set;
    end
  end

  // Status counters in Gray code
  assign count_event = {lost_report, ignored_strobe, dropped_occasion, accepted_occasion};

  for (genvar index = 0; index < 4; index++) begin : g_counter
    logic        counter_clk;
    logic [15:0] binary;
    logic [15:0] binary_next;
    logic [15:0] gray;

    prach_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (count_event[index]),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (counter_clk)
    );

    assign binary_next = binary + 16'd1;

    always_ff @(posedge counter_clk) begin
      if (reset) begin
        binary <= '0;
        gray   <= '0;
      end else begin
        binary <= binary_next;
        gray   <= binary_next ^ (binary_next >> 1);
      end
    end

    assign status_gray[index] = gray;
  end

endmodule
