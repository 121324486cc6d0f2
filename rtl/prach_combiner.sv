// Power-delay profile combiner

module prach_combiner (
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,

  // Root being built
  input  logic           profile,
  input  logic           first,
  input  logic           row_valid,
  input  logic [7:0]     row_address,
  input  logic [3:0][31:0] row_data,
  output logic           busy,

  // Detector read port on the other profile
  input  logic           det_rd_ce,
  input  logic [7:0]     det_rd_addr,
  output logic [127:0]   det_rd_data
);

  // Square each component by nibbles, then reduce and add
  logic               power_clock;
  logic [20:0]        partial [4][8];
  logic [31:0]        save [4][2];
  logic [3:0][31:0]   power;
  logic [3:0][31:0]   power_held;
  logic               part_valid;
  logic               save_valid;
  logic               power_valid;
  logic               held_valid;
  logic [7:0]         part_address;
  logic [7:0]         save_address;
  logic [7:0]         power_address;
  logic [7:0]         held_address;

  function automatic logic signed [4:0] nibble(input logic [15:0] value, input int index);
    if (index == 3) begin
      nibble = {value[15], value[15:12]};
    end else begin
      nibble = {1'b0, value[4 * index +: 4]};
    end
  endfunction

  function automatic logic [63:0] carry_save(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    carry_save = {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  function automatic logic [63:0] reduce(input logic [7:0][31:0] terms);
    logic [31:0] level1 [6];
    logic [31:0] level2 [4];
    logic [31:0] level3 [2];
    {level1[1], level1[0]} = carry_save(terms[0], terms[1], terms[2]);
    {level1[3], level1[2]} = carry_save(terms[3], terms[4], terms[5]);
    level1[4] = terms[6];
    level1[5] = terms[7];
    {level2[1], level2[0]} = carry_save(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = carry_save(level1[3], level1[4], level1[5]);
    {level3[1], level3[0]} = carry_save(level2[0], level2[1], level2[2]);
    reduce = carry_save(level3[0], level3[1], level2[3]);
  endfunction

  prach_clock_gate u_power_gate (
    .clk         (clk),
    .enable      (row_valid | part_valid | save_valid | power_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (power_clock)
  );

  always_ff @(posedge power_clock) begin
    if (row_valid) begin
      for (int slot = 0; slot < 4; slot++) begin
        for (int index = 0; index < 4; index++) begin
          partial[slot][index]     <= 21'($signed(row_data[slot][15:0]) * nibble(row_data[slot][15:0], index));
          partial[slot][index + 4] <= 21'($signed(row_data[slot][31:16]) * nibble(row_data[slot][31:16], index));
        end
      end
    end
    if (part_valid) begin
      for (int slot = 0; slot < 4; slot++) begin
        logic [7:0][31:0] terms;
        for (int index = 0; index < 4; index++) begin
          terms[index]     = 32'($signed(partial[slot][index])) << (4 * index);
          terms[index + 4] = 32'($signed(partial[slot][index + 4])) << (4 * index);
        end
        {save[slot][1], save[slot][0]} <= reduce(terms);
      end
    end
    if (save_valid) begin
      for (int slot = 0; slot < 4; slot++) begin
        power[slot] <= save[slot][0] + save[slot][1];
      end
    end
    if (power_valid) begin
      power_held <= power;
    end
  end

  // Carry the row address along with the data
  always_ff @(posedge clk) begin
    part_address  <= row_address;
    save_address  <= part_address;
    power_address <= save_address;
    held_address  <= power_address;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      part_valid  <= 1'b0;
      save_valid  <= 1'b0;
      power_valid <= 1'b0;
      held_valid  <= 1'b0;
    end else begin
      part_valid  <= row_valid;
      save_valid  <= part_valid;
      power_valid <= save_valid;
      held_valid  <= power_valid;
    end
  end

  // Profile port: read four cycles after the row and write three cycles after the read.
  // Rows come every other cycle, so reads and writes fall in alternate cycles.
  logic         port_ce;
  logic         port_we;
  logic [7:0]   port_address;
  logic [127:0] port_rdata;
  logic [127:0] total;
  logic         total_valid;
  logic [7:0]   total_address;
  logic         write_pending;
  logic [7:0]   write_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_ce       <= 1'b0;
      port_we       <= 1'b0;
      total_valid   <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      port_ce       <= (power_valid & ~first) | write_pending;
      port_we       <= write_pending;
      total_valid   <= held_valid;
      write_pending <= total_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_pending) begin
      port_address <= write_address;
    end else if (power_valid) begin
      port_address <= power_address;
    end
    total_address <= held_address;
    write_address <= total_address;
  end

  // Add the new powers to the stored profile with saturation
  always_ff @(posedge clk) begin
    if (total_valid) begin
      for (int slot = 0; slot < 4; slot++) begin
        logic [32:0] sum;
        sum = {1'b0, port_rdata[32 * slot +: 32]} + {1'b0, power_held[slot]};
        if (first) begin
          total[32 * slot +: 32] <= power_held[slot];
        end else begin
          total[32 * slot +: 32] <= sum[32] ? 32'hffff_ffff : sum[31:0];
        end
      end
    end
  end

  assign busy = row_valid | part_valid | save_valid | power_valid | held_valid | total_valid | write_pending | port_we;

  // Profile macros, one for the combiner and one for the detector
  logic [127:0] profile_rdata [2];
  logic         macro_ce [2];
  logic         macro_we [2];
  logic [7:0]   macro_address [2];

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      if (profile == 1'(index)) begin
        macro_ce[index]      = port_ce;
        macro_we[index]      = port_we;
        macro_address[index] = port_address;
      end else begin
        macro_ce[index]      = det_rd_ce;
        macro_we[index]      = 1'b0;
        macro_address[index] = det_rd_addr;
      end
    end
  end

  prach_sram_256x128 u_pdp_mem0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_address[0]),
    .wdata (total),
    .rdata (profile_rdata[0])
  );

  prach_sram_256x128 u_pdp_mem1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_address[1]),
    .wdata (total),
    .rdata (profile_rdata[1])
  );

  assign port_rdata  = profile_rdata[profile];
  assign det_rd_data = profile_rdata[~profile];

  // A profile word is read again only after its write-back
  assert property (@(posedge clk) disable iff (reset)
    (port_ce && !port_we) |->
      !(($past(port_ce && !port_we, 1) && $past(port_address, 1) == port_address) ||
        ($past(port_ce && !port_we, 2) && $past(port_address, 2) == port_address) ||
        ($past(port_ce && !port_we, 3) && $past(port_address, 3) == port_address)));

endmodule
