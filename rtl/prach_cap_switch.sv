// Capture macro switch

module prach_cap_switch (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [1:0]   filling,
  input  logic         fill_buffer,
  input  logic         processing_buffer,

  // Capture port on the fill buffer
  input  logic         cap_ce,
  input  logic         cap_we,
  input  logic         cap_pair,
  input  logic [7:0]   cap_addr,
  input  logic [255:0] cap_wdata,
  output logic [255:0] cap_rdata,

  // Engine port on the processing buffer
  input  logic         engine_ce,
  input  logic         engine_we,
  input  logic         engine_pair,
  input  logic [7:0]   engine_address,
  input  logic [255:0] engine_wdata,
  output logic [255:0] engine_rdata
);

  logic [255:0] macro_rdata [2][2];
  logic         macro_ce [2][2];
  logic         macro_we [2][2];
  logic [7:0]   macro_address [2][2];
  logic [255:0] macro_wdata [2][2];

  // Route each macro to its buffer's owner
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int pair = 0; pair < 2; pair++) begin
        if (filling[buffer]) begin
          macro_ce[buffer][pair]      = cap_ce && cap_pair == 1'(pair);
          macro_we[buffer][pair]      = cap_we;
          macro_address[buffer][pair] = cap_addr;
          macro_wdata[buffer][pair]   = cap_wdata;
        end else begin
          macro_ce[buffer][pair]      = engine_ce && processing_buffer == 1'(buffer) && engine_pair == 1'(pair);
          macro_we[buffer][pair]      = engine_we;
          macro_address[buffer][pair] = engine_address;
          macro_wdata[buffer][pair]   = engine_wdata;
        end
      end
    end
  end

  prach_sram_256x256 u_cap_mem_b0p0 (
    .clk   (clk),
    .ce    (macro_ce[0][0]),
    .we    (macro_we[0][0]),
    .addr  (macro_address[0][0]),
    .wdata (macro_wdata[0][0]),
    .rdata (macro_rdata[0][0])
  );

  prach_sram_256x256 u_cap_mem_b0p1 (
    .clk   (clk),
    .ce    (macro_ce[0][1]),
    .we    (macro_we[0][1]),
    .addr  (macro_address[0][1]),
    .wdata (macro_wdata[0][1]),
    .rdata (macro_rdata[0][1])
  );

  prach_sram_256x256 u_cap_mem_b1p0 (
    .clk   (clk),
    .ce    (macro_ce[1][0]),
    .we    (macro_we[1][0]),
    .addr  (macro_address[1][0]),
    .wdata (macro_wdata[1][0]),
    .rdata (macro_rdata[1][0])
  );

  prach_sram_256x256 u_cap_mem_b1p1 (
    .clk   (clk),
    .ce    (macro_ce[1][1]),
    .we    (macro_we[1][1]),
    .addr  (macro_address[1][1]),
    .wdata (macro_wdata[1][1]),
    .rdata (macro_rdata[1][1])
  );

  // Remember which macro each port read
  logic select_clock;
  logic capture_buffer;
  logic capture_pair;
  logic engine_buffer;
  logic engine_pair_read;

  prach_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (cap_ce | engine_ce),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (select_clock)
  );

  always_ff @(posedge select_clock) begin
    if (cap_ce) begin
      capture_buffer <= fill_buffer;
      capture_pair   <= cap_pair;
    end
    if (engine_ce) begin
      engine_buffer    <= processing_buffer;
      engine_pair_read <= engine_pair;
    end
  end

  assign cap_rdata    = macro_rdata[capture_buffer][capture_pair];
  assign engine_rdata = macro_rdata[engine_buffer][engine_pair_read];

  // The capture and the engine never share a buffer
  assert property (@(posedge clk) disable iff (reset)
    !(engine_ce && filling[processing_buffer]));

endmodule
