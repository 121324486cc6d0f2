// PRACH detector testbench

`timescale 1ns / 1ps

module prach_tb;

  // Register map
  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_CONTROL      = 8'h01;
  localparam logic [7:0] ADDR_STATUS       = 8'h02;
  localparam logic [7:0] ADDR_CAPABILITY   = 8'h03;
  localparam logic [7:0] ADDR_NCO_WORD     = 8'h04;
  localparam logic [7:0] ADDR_ANTENNA_MASK = 8'h08;
  localparam logic [7:0] ADDR_START_OFFSET = 8'h09;
  localparam logic [7:0] ADDR_ROOT_COUNT   = 8'h0a;
  localparam logic [7:0] ADDR_CYCLIC_SHIFT = 8'h0b;
  localparam logic [7:0] ADDR_THRESHOLD    = 8'h0c;
  localparam logic [7:0] ADDR_SCALE        = 8'h0d;
  localparam logic [7:0] ADDR_ROOT         = 8'h10;
  localparam logic [7:0] ADDR_OCCASIONS    = 8'h20;
  localparam logic [7:0] ADDR_DROPPED      = 8'h21;
  localparam logic [7:0] ADDR_IGNORED      = 8'h22;
  localparam logic [7:0] ADDR_LOST         = 8'h23;

  localparam logic [31:0] BLOCK_ID = 32'h5052_4143;
  localparam logic [63:0] FLAG_BITS = 64'h3800_0000_0000_0000;
  localparam int FLAG_LOST = 0;
  localparam int FLAG_IGNORED = 1;
  localparam int FLAG_DROPPED = 2;
  localparam int QUEUE_DEPTH = 8;
  localparam int OCCASION_BUDGET = 480000;

  // The workload's last needed samples leave the channel FIR as four queued
  // jobs, one per stream, so the capture completes this long after the last.
  localparam int DECIMATOR_TAIL = 258;

  // Allowed distance of the workload's cycle count from the schedule. The
  // order of the streams' last samples moves the decimator tail by up to
  // 171 cycles, and one more cycle in each of the occasion's 340 passes
  // would add 340.
  localparam int SCHEDULE_TOLERANCE = 200;

  // The last captured sample is computed a few hundred cycles after the
  // input sample that completes it. A strobe before then falls inside the
  // capture and is ignored, so the next occasion waits this long.
  localparam int CAPTURE_SETTLE = 1000;

  // A commit is armed within 20 ring cycles of its seventh byte.
  localparam int ARM_RING_CYCLES = 21;

  // First edge, counted from the reset's rise, at which a port takes a
  // sample or strobe (after the two synchronizer stages) or a ring byte
  // (after the ring node's input register as well)
  localparam int CORE_FIRST_EDGE = 3;
  localparam int RING_FIRST_EDGE = 4;

  // Wait for the core's fetch of the pending set after a reset
  localparam int RESET_FETCH_RING_CYCLES = 30;

  localparam int ORDER_ROUND = 0;
  localparam int ORDER_NOMINAL = 1;
  localparam int ORDER_RANDOM = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_RANDOM = 3;

  // Clocks and resets
  real  core_period_ns;
  real  ring_period_ns = 10.0;
  real  ring_phase_ns;
  real  reset_phase;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // Sample port
  logic [15:0] smp_i = '0;
  logic [15:0] smp_q = '0;
  logic [1:0]  smp_stream = '0;
  logic        smp_valid = 1'b0;
  logic        strobe_main = 1'b0;
  logic        strobe_extra = 1'b0;
  wire         smp_occasion = strobe_main | strobe_extra;

  // Report port
  wire  [63:0] rpt_data;
  wire         rpt_valid;
  logic        rpt_ready = 1'b0;

  // Register ring
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_frame = 1'b0;
  wire  [7:0]  ring_out_data;
  wire         ring_out_frame;
  wire  [15:0] scan_out;

  prach dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_clk       (scan_clk),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_stream     (smp_stream),
    .smp_valid      (smp_valid),
    .smp_occasion   (smp_occasion),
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

  // Run settings
  string       test_name;
  int unsigned seed;
  longint      watchdog_cycles = 3000000;
  longint      core_cycle = 0;
  longint      ring_cycle = 0;
  int          error_count = 0;

  // Random numbers
  logic [63:0] random_state;
  logic [31:0] ready_state = 32'h1234_5679;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // Messages
  function automatic void note(string message);
    $display("[%0d] %s", core_cycle, message);
  endfunction

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 30)
      $display("ERROR [%0d] %s", core_cycle, message);
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  task automatic fatal(string message);
    report_error(message);
    finish_run();
  endtask

  // Read the plusargs
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.8138;
    random_state = {32'h9e37_79b9 ^ seed, 32'h7f4a_7c15 + seed};
    void'(random_word());
    void'(random_word());
    ring_phase_ns = (random_word() % 10000) / 1000.0;
    ready_state = random_word() | 32'h1;
    reset_phase = 0.1 + (random_word() % 300) / 1000.0;
  end

  // Generate the clocks. The edge counters step before each rising edge,
  // so every process sees the same number at that edge, whatever order
  // the simulator resumes them in.
  initial begin
    #0.001;
    forever begin
      #(core_period_ns / 2.0);
      if (!core_clk)
        core_cycle = core_cycle + 1;
      core_clk = ~core_clk;
    end
  end

  initial begin
    #0.001;
    #(ring_phase_ns);
    forever begin
      #(ring_period_ns / 2.0);
      if (!ring_clk)
        ring_cycle = ring_cycle + 1;
      ring_clk = ~ring_clk;
    end
  end

  // Stop a run that hangs
  always @(negedge core_clk) begin
    if (core_cycle > watchdog_cycles)
      fatal($sformatf("watchdog expired after %0d cycles", watchdog_cycles));
    if (error_count > 30)
      finish_run();
  end

  // Sine table of the specification
  int sine_table [0:1023];
  real sine_margin = 1.0;

  initial begin
    real scaled;
    real fraction;
    for (int k = 0; k < 1024; k++) begin
      scaled = 32767.0 * $sin(2.0 * 3.141592653589793 * k / 1024.0) + 0.5;
      sine_table[k] = $rtoi($floor(scaled));
      fraction = scaled - $floor(scaled);
      if (fraction < sine_margin)
        sine_margin = fraction;
      if (1.0 - fraction < sine_margin)
        sine_margin = 1.0 - fraction;
    end
  end

  function automatic int sine(logic [31:0] index);
    return sine_table[index[9:0]];
  endfunction

  function automatic int cosine(logic [31:0] index);
    return sine_table[index[9:0] + 10'd256];
  endfunction

  // Case files
  logic [31:0] case_words [0:1023];
  logic [31:0] wave_words [0:65535];
  logic [63:0] expected_words [0:4095];
  int          case_occasions;
  int          occasion_first_report [0:7];
  int          occasion_report_count [0:7];

  function automatic logic [31:0] case_field(int occasion, int index);
    return case_words[1 + 64 * occasion + index];
  endfunction

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string folder;
    int report_total;
    int occasion;
    folder = {"tests/cases/", name, "/"};
    if (!file_exists({folder, "case.hex"}) || !file_exists({folder, "wave.hex"})
        || !file_exists({folder, "expected.hex"}))
      fatal({"case files missing in ", folder});
    foreach (case_words[i])
      case_words[i] = '0;
    foreach (wave_words[i])
      wave_words[i] = '0;
    foreach (expected_words[i])
      expected_words[i] = '0;
    $readmemh({folder, "case.hex"}, case_words);
    $readmemh({folder, "wave.hex"}, wave_words);
    $readmemh({folder, "expected.hex"}, expected_words);
    case_occasions = int'(case_words[0]);
    if (case_occasions < 1 || case_occasions > 8)
      fatal($sformatf("%s: %0d occasions in case.hex", name, case_occasions));

    // Split the expected reports at each occasion-end report
    report_total = int'(expected_words[0]);
    occasion = 0;
    foreach (occasion_report_count[i])
      occasion_report_count[i] = 0;
    occasion_first_report[0] = 1;
    for (int i = 1; i <= report_total; i++) begin
      if (occasion >= case_occasions)
        fatal($sformatf("%s: expected.hex has reports after the last occasion", name));
      occasion_report_count[occasion]++;
      if (expected_words[i][63:62] == 2'b10) begin
        if (expected_words[i][57:52] != 6'(occasion))
          fatal($sformatf("%s: occasion-end report %0d numbers occasion %0d", name, i,
                          expected_words[i][57:52]));
        occasion++;
        if (occasion < 8)
          occasion_first_report[occasion] = i + 1;
      end
    end
    if (occasion != case_occasions)
      fatal($sformatf("%s: %0d occasion-end reports for %0d occasions", name, occasion,
                      case_occasions));
    note($sformatf("case %s: %0d occasions, %0d reports", name, case_occasions, report_total));
  endtask

  // Stimulus state of the occasion being driven
  logic [31:0] noise_state [0:3];
  logic [31:0] rotation_phase [0:3];
  int          sample_count [0:3];
  longint      last_needed_cycle = 0;
  longint      next_strobe_cycle = 0;

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic longint saturate16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic longint round_shift(longint value, int bits);
    return (value + (longint'(1) <<< (bits - 1))) >>> bits;
  endfunction

  function automatic void start_stimulus(int occasion);
    logic [31:0] noise_seed;
    noise_seed = case_field(occasion, 26);
    for (int s = 0; s < 4; s++) begin
      noise_state[s] = noise_seed + 32'(s) * 32'h9e37_79b9;
      if (noise_state[s] == 0)
        noise_state[s] = 32'd1;
      rotation_phase[s] = '0;
      sample_count[s] = 0;
    end
  endfunction

  // Build the next sample of a stream, I in bits 15:0 and Q in 31:16
  function automatic logic [31:0] build_sample(int occasion, int stream);
    logic [31:0] state;
    logic [31:0] wave;
    logic [31:0] rotation;
    int unsigned noise_shift;
    int          users;
    longint      n;
    longint      start;
    longint      index;
    longint      gain;
    longint      noise_i;
    longint      noise_q;
    longint      sum_i;
    longint      sum_q;
    longint      c;
    longint      sn;
    n = sample_count[stream];

    // Step the noise generator twice
    state = xorshift(noise_state[stream]);
    noise_i = longint'($signed(state[31:16]));
    state = xorshift(state);
    noise_q = longint'($signed(state[31:16]));
    noise_state[stream] = state;
    noise_shift = case_field(occasion, 27);
    if (noise_shift >= 16) begin
      sum_i = 0;
      sum_q = 0;
    end else begin
      sum_i = noise_i >>> noise_shift;
      sum_q = noise_q >>> noise_shift;
    end

    // Add the UEs active at this sample
    users = int'(case_field(occasion, 29));
    for (int k = 0; k < users && k < 4; k++) begin
      start = longint'(case_field(occasion, 34 + 8 * k));
      if (n >= start && (n - start) / 192 < longint'(case_field(occasion, 33 + 8 * k))) begin
        index = longint'(case_field(occasion, 32 + 8 * k)) + (n - start) / 192;
        wave = wave_words[index[15:0]];
        gain = longint'(case_field(occasion, 35 + 8 * k + stream));
        sum_i = sum_i + ((longint'($signed(wave[15:0])) * gain) >>> 8);
        sum_q = sum_q + ((longint'($signed(wave[31:16])) * gain) >>> 8);
      end
    end
    sum_i = saturate16(sum_i);
    sum_q = saturate16(sum_q);

    // Rotate by the negative phase
    rotation = case_field(occasion, 28);
    if (rotation != 0) begin
      c = longint'(cosine(rotation_phase[stream] >> 22));
      sn = longint'(sine(rotation_phase[stream] >> 22));
      noise_i = saturate16(round_shift(sum_i * c + sum_q * sn, 15));
      noise_q = saturate16(round_shift(sum_q * c - sum_i * sn, 15));
      sum_i = noise_i;
      sum_q = noise_q;
      rotation_phase[stream] = rotation_phase[stream] + rotation;
    end
    sample_count[stream]++;
    return {sum_q[15:0], sum_i[15:0]};
  endfunction

  // Sample driver
  task automatic drive_idle();
    smp_valid <= 1'b0;
    smp_stream <= 2'd0;
    smp_i <= 16'h0000;
    smp_q <= 16'h0000;
    strobe_main <= 1'b0;
  endtask

  task automatic drive_sample(int stream, logic [31:0] word, bit strobe);
    smp_valid <= 1'b1;
    smp_stream <= 2'(stream);
    smp_i <= word[15:0];
    smp_q <= word[31:16];
    strobe_main <= strobe;
  endtask

  // Free samples before a strobe, a different number for each stream
  task automatic drive_free_samples(int most);
    int left [0:3];
    int total;
    int stream;
    total = 0;
    for (int s = 0; s < 4; s++) begin
      left[s] = random_below(most + 1);
      total += left[s];
    end
    note($sformatf("free samples before the strobe: %0d %0d %0d %0d",
                   left[0], left[1], left[2], left[3]));
    while (total > 0) begin
      @(negedge core_clk);
      stream = random_below(4);
      if (left[stream] > 0) begin
        drive_sample(stream, random_word(), 1'b0);
        left[stream]--;
        total--;
      end else begin
        drive_idle();
      end
    end
    @(negedge core_clk);
    drive_idle();
  endtask

  // Drive one occasion from its strobe. Streams outside the mask get no
  // samples, except in random order, where they carry unrelated samples.
  task automatic drive_occasion(int occasion, int order, int stop_cycles, int early_cycle,
                                bit repeat_strobe);
    int          mask;
    int          length;
    int          needed;
    int          cycle_index;
    int          stream;
    int          burst_stream;
    int          burst_left;
    int          fewest;
    int          candidates;
    int          pick;
    bit          strobe;
    bit          done;
    logic [31:0] word;
    mask = int'(case_field(occasion, 5) & 32'hf);
    length = int'(case_field(occasion, 30));
    needed = 192 * (int'(case_field(occasion, 4)) + 1024);
    if (mask != 0 && length < needed)
      fatal($sformatf("occasion %0d sends %0d samples but needs %0d", occasion, length, needed));
    start_stimulus(occasion);
    cycle_index = 0;
    burst_stream = 0;
    burst_left = 0;
    done = (mask == 0);
    if (done) begin
      @(negedge core_clk);
      drive_idle();
      strobe_main <= 1'b1;
      last_needed_cycle = core_cycle + 1;
    end
    while (!done) begin
      @(negedge core_clk);
      strobe = (cycle_index == 0) || (repeat_strobe && cycle_index == 1)
               || (cycle_index == early_cycle);
      stream = -1;

      // Choose the stream of this cycle
      if (order == ORDER_NOMINAL) begin
        if (cycle_index % 5 != 4 && mask[cycle_index % 5] && sample_count[cycle_index % 5] < length)
          stream = cycle_index % 5;
      end else if (order == ORDER_ROUND) begin
        for (int step = 1; step <= 4 && stream < 0; step++) begin
          pick = (burst_stream + step) % 4;
          if (mask[pick] && sample_count[pick] < length)
            stream = pick;
        end
        if (stream >= 0)
          burst_stream = stream;
      end else begin
        if (burst_left == 0 || sample_count[burst_stream] >= length) begin
          fewest = length;
          for (int s = 0; s < 4; s++)
            if (mask[s] && sample_count[s] < fewest)
              fewest = sample_count[s];
          candidates = 0;
          for (int s = 0; s < 4; s++)
            if (mask[s] && sample_count[s] < length && sample_count[s] <= fewest + 48)
              candidates++;
          pick = random_below(candidates);
          for (int s = 0; s < 4; s++)
            if (mask[s] && sample_count[s] < length && sample_count[s] <= fewest + 48) begin
              if (pick == 0)
                burst_stream = s;
              pick--;
            end
          burst_left = 1 + random_below(12);
        end
        if (random_below(8) != 0) begin
          stream = burst_stream;
          burst_left--;
        end
      end

      // Present the sample, or an unrelated one on a masked stream
      if (stream >= 0) begin
        word = build_sample(occasion, stream);
        drive_sample(stream, word, strobe);
        if (sample_count[stream] == needed)
          last_needed_cycle = core_cycle + 1;
      end else if (order == ORDER_RANDOM && mask != 4'hf && random_below(3) == 0) begin
        pick = random_below(4);
        while (mask[pick])
          pick = (pick + 1) % 4;
        drive_sample(pick, random_word(), strobe);
      end else begin
        drive_idle();
        strobe_main <= strobe;
      end
      cycle_index++;

      // Stop when every enabled stream has its samples
      done = 1'b1;
      for (int s = 0; s < 4; s++)
        if (mask[s] && sample_count[s] < length)
          done = 1'b0;
      if (stop_cycles >= 0 && cycle_index >= stop_cycles)
        done = 1'b1;
    end
    @(negedge core_clk);
    drive_idle();
  endtask

  // Strobe with no sample, for occasions with no enabled antenna
  task automatic strobe_alone();
    @(negedge core_clk);
    strobe_main <= 1'b1;
    @(negedge core_clk);
    strobe_main <= 1'b0;
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic wait_until_cycle(longint cycle);
    while (core_cycle < cycle)
      @(negedge core_clk);
  endtask

  // Expected reports
  logic [63:0] expected_queue [0:8191];
  int          expected_head = 0;
  int          expected_tail = 0;
  logic [63:0] held_reports [0:255];
  int          held_count = 0;
  bit          hold_expected = 1'b0;
  int          occasion_number = 0;
  int          flag_pending [0:2];
  int          count_occasions = 0;
  int          count_dropped = 0;
  int          count_ignored = 0;
  int          count_lost = 0;
  int          received_count = 0;
  longint      end_report_cycle = 0;
  bit          print_reports = 1'b1;

  function automatic void expect_report(logic [63:0] report);
    if (hold_expected) begin
      held_reports[held_count] = report;
      held_count++;
    end else begin
      expected_queue[expected_tail % 8192] = report;
      expected_tail++;
    end
  endfunction

  function automatic void expect_occasion(int occasion);
    logic [63:0] report;
    for (int i = 0; i < occasion_report_count[occasion]; i++) begin
      report = expected_words[occasion_first_report[occasion] + i];
      report[57:52] = 6'(occasion_number);
      expect_report(report);
    end
    occasion_number++;
    count_occasions++;
  endfunction

  function automatic void expect_empty_occasion();
    expect_report({2'b10, 3'b000, 1'b0, 6'(occasion_number), 4'h0, 16'h0000, 32'h0});
    occasion_number++;
    count_occasions++;
  endfunction

  function automatic void note_event(int flag);
    flag_pending[flag]++;
  endfunction

  // Reset of the core domain clears its queue, flags and counters
  function automatic void forget_core_state();
    expected_head = expected_tail;
    held_count = 0;
    occasion_number = 0;
    count_occasions = 0;
    count_dropped = 0;
    count_ignored = 0;
    count_lost = 0;
    for (int f = 0; f < 3; f++)
      flag_pending[f] = 0;
  endfunction

  task automatic wait_reports(int timeout_cycles);
    longint limit;
    limit = core_cycle + timeout_cycles;
    while (expected_head != expected_tail && core_cycle < limit)
      @(negedge core_clk);
    if (expected_head != expected_tail)
      report_error($sformatf("%0d reports missing, next %h", expected_tail - expected_head,
                             expected_queue[expected_head % 8192]));
    expected_head = expected_tail;
  endtask

  task automatic check_flags_settled();
    if (flag_pending[FLAG_LOST] != 0 || flag_pending[FLAG_IGNORED] != 0
        || flag_pending[FLAG_DROPPED] != 0)
      report_error($sformatf("events not flagged: lost %0d, ignored %0d, dropped %0d",
                             flag_pending[FLAG_LOST], flag_pending[FLAG_IGNORED],
                             flag_pending[FLAG_DROPPED]));
  endtask

  // Report monitor
  int          ready_mode = READY_HIGH;
  bit          core_judge = 1'b0;
  logic [1:0]  core_reset_history = 2'b00;
  bit          report_held = 1'b0;
  logic [63:0] report_held_data;

  function automatic void receive_report(logic [63:0] report);
    logic [63:0] expected;
    received_count++;
    for (int f = 0; f < 3; f++)
      if (report[59 + f]) begin
        if (flag_pending[f] > 0)
          flag_pending[f]--;
        else
          report_error($sformatf("report %h carries flag %0d with no event", report, 59 + f));
      end
    if (report[63:62] == 2'b10)
      end_report_cycle = core_cycle + 1;
    if (expected_head == expected_tail) begin
      report_error($sformatf("unexpected report %h", report));
      return;
    end
    expected = expected_queue[expected_head % 8192];
    expected_head++;
    if ((report & ~FLAG_BITS) !== (expected & ~FLAG_BITS))
      report_error($sformatf("report %h, expected %h (flags aside)", report, expected));
    else if (print_reports)
      note($sformatf("report %h", report));
  endfunction

  always @(negedge core_clk) begin
    core_reset_history <= {core_reset_history[0], core_rst_n};

    // Drive rpt_ready for the coming edge
    ready_state = xorshift(ready_state);
    case (ready_mode)
      READY_HIGH:   rpt_ready = 1'b1;
      READY_LOW:    rpt_ready = 1'b0;
      READY_TOGGLE: rpt_ready = ~rpt_ready;
      default:      rpt_ready = ready_state[31:30] != 2'b00;
    endcase

    // Check the report presented to the same edge
    if (core_judge) begin
      if (scan_out !== 16'h0000)
        report_error($sformatf("scan_out %h in function mode", scan_out));
      if (core_rst_n !== 1'b1 || core_reset_history != 2'b11) begin
        if (rpt_valid !== 1'b0)
          report_error("rpt_valid not 0 in or just after a core reset");
        report_held = 1'b0;
      end else begin
        if ($isunknown(rpt_valid))
          report_error("rpt_valid unknown");
        if (report_held && (rpt_valid !== 1'b1 || rpt_data !== report_held_data))
          report_error($sformatf("report %h withdrawn or changed before its transfer",
                                 report_held_data));
        report_held = 1'b0;
        if (rpt_valid === 1'b1) begin
          if ($isunknown(rpt_data))
            report_error("rpt_data unknown while rpt_valid is 1");
          if (rpt_ready) begin
            receive_report(rpt_data);
          end else begin
            report_held = 1'b1;
            report_held_data = rpt_data;
          end
        end
      end
    end
  end


  // Ring bookkeeping
  logic [31:0] register_model [0:255];
  logic [63:0] response_expected [0:255];
  logic [63:0] response_care [0:255];
  int          response_length [0:255];
  longint      request_start [0:255];
  logic [31:0] response_data [0:255];
  int          request_count = 0;
  int          response_count = 0;
  longint      commit_ring_cycle = 0;
  bit          ring_judge = 1'b0;
  logic [1:0]  ring_reset_history = 2'b00;
  logic [7:0]  frame_bytes [0:15];
  int          frame_length = 0;
  longint      frame_start = 0;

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

  function automatic void reset_register_model();
    foreach (register_model[i])
      register_model[i] = '0;
    register_model[ADDR_ID] = BLOCK_ID;
    register_model[ADDR_ANTENNA_MASK] = 32'hf;
    register_model[ADDR_START_OFFSET] = 32'd132;
    register_model[ADDR_ROOT_COUNT] = 32'd1;
    register_model[ADDR_CYCLIC_SHIFT] = 32'd13;
    register_model[ADDR_THRESHOLD] = 32'h0a00;
    register_model[ADDR_ROOT] = 32'd1;
  endfunction

  // Bits that a read must return as the model holds them
  function automatic logic [31:0] read_care(logic [7:0] address);
    case (address)
      ADDR_STATUS:     return 32'hffff_fffe;
      ADDR_CAPABILITY: return 32'hffff_fff8;
      ADDR_OCCASIONS,
      ADDR_DROPPED,
      ADDR_IGNORED,
      ADDR_LOST:       return 32'hffff_0000;
      default:         return 32'hffff_ffff;
    endcase
  endfunction

  function automatic void complete_ring_frame();
    int          index;
    logic [63:0] bytes;
    index = response_count % 256;
    for (int i = 0; i < 8; i++)
      bytes[8 * i +: 8] = frame_bytes[i];
    if (response_count >= request_count) begin
      report_error($sformatf("ring frame of %0d bytes with no request", frame_length));
    end else begin
      if (frame_length != response_length[index])
        report_error($sformatf("ring frame of %0d bytes back for %0d sent", frame_length,
                               response_length[index]));
      else if (frame_start - request_start[index] != 2)
        report_error($sformatf("ring response %0d cycles after its request",
                               frame_start - request_start[index]));
      else if ((bytes & response_care[index]) !== (response_expected[index] & response_care[index]))
        report_error($sformatf("ring response %h, expected %h", bytes, response_expected[index]));
      response_data[index] = bytes[55:24];
      response_count++;
    end
    frame_length = 0;
  endfunction

  always @(negedge ring_clk) begin
    ring_reset_history <= {ring_reset_history[0], ring_rst_n};
    if (ring_judge) begin
      if (ring_rst_n !== 1'b1 || ring_reset_history != 2'b11) begin

        // The output register clears at the first edge inside the reset
        if (ring_out_frame !== 1'b0 && ring_reset_history[0] == 1'b0)
          report_error("ring_out_frame not 0 in or just after a ring reset");
        frame_length = 0;
      end else if ($isunknown(ring_out_frame)) begin
        report_error("ring_out_frame unknown");
      end else if (ring_out_frame) begin
        if ($isunknown(ring_out_data))
          report_error("ring_out_data unknown in a frame");
        if (frame_length == 0)
          frame_start = ring_cycle + 1;
        if (frame_length < 16)
          frame_bytes[frame_length] = ring_out_data;
        frame_length++;
      end else begin
        if (ring_out_data !== 8'h00)
          report_error($sformatf("ring_out_data %h outside a frame", ring_out_data));
        if (frame_length > 0)
          complete_ring_frame();
      end
    end
  end

  // Send a frame of any length and queue the frame expected back
  task automatic send_frame(logic [63:0] frame, int length, logic [63:0] expected,
                            logic [63:0] care, output int index);
    index = request_count;
    response_expected[index % 256] = expected;
    response_care[index % 256] = care;
    response_length[index % 256] = length;
    request_count++;
    for (int i = 0; i < length; i++) begin
      @(negedge ring_clk);
      ring_in_data <= frame[8 * i +: 8];
      ring_in_frame <= 1'b1;
      if (i == 0)
        request_start[index % 256] = ring_cycle + 1;
    end
    @(negedge ring_clk);
    ring_in_data <= 8'h00;
    ring_in_frame <= 1'b0;
  endtask

  // Send one frame to this node (hop count 0), which answers it
  task automatic ring_frame(logic [7:0] command, logic [7:0] address, logic [31:0] data,
                            logic [31:0] expected_data, logic [31:0] care, output int index);
    send_frame({8'h00, data, address, command, 8'h00}, 7,
               {8'h00, expected_data, address, command | 8'h80, 8'hff}, {8'h00, care, 24'hff_ffff},
               index);
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] value);
    int index;
    if (field_mask(address) != 0)
      register_model[address] = value & field_mask(address);
    ring_frame(8'h01, address, value, value, 32'hffff_ffff, index);
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] value);
    int index;
    ring_frame(8'h00, address, 32'h0, register_model[address], read_care(address), index);
    for (int wait_cycles = 0; wait_cycles < 8 && response_count <= index; wait_cycles++)
      @(negedge ring_clk);
    if (response_count <= index) begin
      report_error($sformatf("no response to the read of %h", address));
      response_count = request_count;
      value = '0;
    end else begin
      value = response_data[index % 256];
    end
  endtask

  task automatic commit();
    ring_write(ADDR_CONTROL, 32'h1);
    commit_ring_cycle = ring_cycle;
  endtask

  task automatic wait_armed();
    while (ring_cycle < commit_ring_cycle + ARM_RING_CYCLES)
      @(negedge ring_clk);
    wait_core(2);
  endtask

  // Write an occasion's set: part 1 is the NCO words and roots, part 2 the rest
  task automatic write_configuration(int occasion, int part);
    if (part != 2) begin
      for (int s = 0; s < 4; s++)
        ring_write(ADDR_NCO_WORD + 8'(s), case_field(occasion, s));
      for (int r = 0; r < 16; r++)
        ring_write(ADDR_ROOT + 8'(r), case_field(occasion, 10 + r));
    end
    if (part != 1) begin
      ring_write(ADDR_START_OFFSET, case_field(occasion, 4));
      ring_write(ADDR_ANTENNA_MASK, case_field(occasion, 5));
      ring_write(ADDR_ROOT_COUNT, case_field(occasion, 6));
      ring_write(ADDR_CYCLIC_SHIFT, case_field(occasion, 7));
      ring_write(ADDR_THRESHOLD, case_field(occasion, 8));
      ring_write(ADDR_SCALE, case_field(occasion, 9));
    end
  endtask

  // Read back every register and compare with the model
  task automatic check_registers();
    logic [31:0] value;
    for (int address = 0; address < 8'h24; address++)
      ring_read(8'(address), value);
    ring_read(8'h3f, value);
  endtask

  task automatic configure(int occasion);
    write_configuration(occasion, 0);
    check_registers();
    commit();
  endtask

  int points_per_cycle = 0;

  task automatic read_capability(bit print_figure);
    logic [31:0] value;
    ring_read(ADDR_CAPABILITY, value);
    points_per_cycle = int'(value[2:0]);
    if (value[2:0] != 3'd2 && value[2:0] != 3'd4)
      report_error($sformatf("CAPABILITY reads %0d points per cycle", value[2:0]));
    if (print_figure)
      $display("FIGURE points_per_cycle %0d", value[2:0]);
  endtask

  task automatic check_counters();
    logic [31:0] occasions;
    logic [31:0] dropped;
    logic [31:0] ignored;
    logic [31:0] lost;
    wait_ring(6);
    ring_read(ADDR_OCCASIONS, occasions);
    ring_read(ADDR_DROPPED, dropped);
    ring_read(ADDR_IGNORED, ignored);
    ring_read(ADDR_LOST, lost);
    note($sformatf("counters: occasions %0d, dropped %0d, ignored %0d, lost %0d",
                   occasions, dropped, ignored, lost));
    if (occasions[15:0] != 16'(count_occasions) || dropped[15:0] != 16'(count_dropped)
        || ignored[15:0] != 16'(count_ignored) || lost[15:0] != 16'(count_lost))
      report_error($sformatf("counters should read %0d %0d %0d %0d", count_occasions,
                             count_dropped, count_ignored, count_lost));
  endtask

  // Resets. Both are asserted part way into a cycle and last a whole number
  // of periods, so every edge of the pulse sees the reset low.
  longint core_release_cycle = 0;
  longint ring_release_cycle = 0;

  task automatic pulse_core_reset(int cycles);
    @(posedge core_clk);
    #(reset_phase * core_period_ns);
    core_rst_n = 1'b0;
    forget_core_state();
    repeat (cycles) @(posedge core_clk);
    #(reset_phase * core_period_ns);
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle + 1;
  endtask

  task automatic pulse_ring_reset(int cycles);
    @(posedge ring_clk);
    #(reset_phase * ring_period_ns);
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #(reset_phase * ring_period_ns);
    ring_rst_n = 1'b1;
    ring_release_cycle = ring_cycle + 1;
    response_count = request_count;
    reset_register_model();
  endtask

  // Present a strobe at the given edge after the release (1 is the first).
  // Called between the release and the first edge.
  task automatic strobe_after_core_release(int edge_number);
    while (core_cycle < core_release_cycle + edge_number - 2)
      @(negedge core_clk);
    strobe_extra <= 1'b1;
    @(negedge core_clk);
    strobe_extra <= 1'b0;
  endtask

  // Return where the next ring frame has its first byte taken at the given
  // edge after the ring reset's rise
  task automatic wait_ring_release(int edge_number);
    while (ring_cycle < ring_release_cycle + edge_number - 3)
      @(negedge ring_clk);
  endtask

  // Hold both resets from time 0, so that their assertion is an edge
  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  task automatic release_core_reset(int cycles);
    repeat (cycles) @(posedge core_clk);
    #(reset_phase * core_period_ns);
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle + 1;
  endtask

  task automatic release_ring_reset(int cycles);
    repeat (cycles) @(posedge ring_clk);
    #(reset_phase * ring_period_ns);
    ring_rst_n = 1'b1;
    ring_release_cycle = ring_cycle + 1;
  endtask

  task automatic start_run(string name, int reset_cycles);
    reset_register_model();
    for (int f = 0; f < 3; f++)
      flag_pending[f] = 0;
    note($sformatf("test %s, seed %0d, core period %0.4f ns, ring phase %0.3f ns", test_name,
                   seed, core_period_ns, ring_phase_ns));
    if (name != "")
      load_case(name);
    fork
      release_core_reset(reset_cycles);
      release_ring_reset(reset_cycles);
      begin
        @(posedge core_clk);
        @(posedge core_clk);
        core_judge = 1'b1;
      end
      begin
        @(posedge ring_clk);
        @(posedge ring_clk);
        ring_judge = 1'b1;
      end
    join
    wait_ring(RESET_FETCH_RING_CYCLES);
    note("out of reset");
  endtask

  // Random traffic on every port
  task automatic disturb(int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      if (random_below(2) == 0)
        drive_sample(random_below(4), random_word(), random_below(64) == 0);
      else
        drive_idle();
      ring_in_frame <= random_word() % 4 != 0;
      ring_in_data <= 8'(random_word());
    end
    @(negedge core_clk);
    drive_idle();
    @(negedge ring_clk);
    ring_in_frame <= 1'b0;
    ring_in_data <= 8'h00;
  endtask

  // Run an occasion of the case from its strobe
  task automatic run_occasion(int occasion, int order, int early_cycle, bit repeat_strobe);
    wait_until_cycle(next_strobe_cycle);
    note($sformatf("occasion %0d of the case starts, number %0d, mask %h, %0d samples a stream",
                   occasion, occasion_number, case_field(occasion, 5) & 32'hf,
                   case_field(occasion, 30)));
    expect_occasion(occasion);
    drive_occasion(occasion, order, -1, early_cycle, repeat_strobe);
    next_strobe_cycle = last_needed_cycle + CAPTURE_SETTLE;
    note($sformatf("occasion %0d of the case sent, last needed sample at cycle %0d", occasion,
                   last_needed_cycle));
  endtask

  // Cycles the specification allows for an occasion's processing
  function automatic int processing_budget(int occasion);
    int antennas;
    int roots;
    antennas = 0;
    for (int s = 0; s < 4; s++)
      antennas += int'(case_field(occasion, 5) >> s) & 1;
    roots = int'(case_field(occasion, 6) & 32'h1f);
    if (roots > 16)
      roots = 16;
    return OCCASION_BUDGET / 64 * antennas * roots + 20000;
  endfunction

  // Cycles from the last needed sample to the end report in the schedule of
  // the specification, for an occasion with at least one antenna and root
  function automatic int scheduled_cycles(int occasion);
    int antennas;
    int roots;
    int shift;
    int windows;
    int fft;
    int ifft;
    int detection;
    antennas = 0;
    for (int s = 0; s < 4; s++)
      antennas += int'(case_field(occasion, 5) >> s) & 1;
    roots = int'(case_field(occasion, 6) & 32'h1f);
    if (roots > 16)
      roots = 16;
    shift = int'(case_field(occasion, 7) & 32'h3ff);
    if (antennas == 0 || roots == 0 || shift == 0 || shift > 839 || points_per_cycle == 0) begin
      report_error($sformatf("no scheduled cycle count for %0d antennas, %0d roots, N_cs %0d, P %0d",
                             antennas, roots, shift, points_per_cycle));
      return 0;
    end
    windows = 839 / shift;
    if (windows > 64)
      windows = 64;

    // Transforms with their pass overheads and the combiner's last row
    fft = 5 * (1024 / points_per_cycle + 16) + 2;
    ifft = 1024 / points_per_cycle + (points_per_cycle == 4 ? 22 : 30) + 4 * (512 + 24) + 10;

    // Root steps, then the last root's detection
    detection = 2120 + windows;
    return DECIMATOR_TAIL + antennas * fft + antennas * roots * ifft + 2 * roots - 1 + detection;
  endfunction

  // Every occasion of the loaded case, each configured during the previous capture
  task automatic run_case(int order);
    configure(0);
    wait_armed();
    for (int k = 0; k < case_occasions; k++) begin
      fork
        run_occasion(k, order, -1, 1'b0);
        if (k + 1 < case_occasions) begin
          wait_core(2000);
          configure(k + 1);
          wait_armed();
        end
      join

      // An empty occasion's buffer waits behind the occasion in process, so
      // drain it first, or the next strobe finds no free buffer.
      if ((case_field(k, 5) & 32'hf) == 0)
        wait_reports(OCCASION_BUDGET + 20000);
    end
    wait_reports(OCCASION_BUDGET + 20000);
  endtask

  // Tests
  task automatic test_workload();
    longint cycles;
    longint scheduled;
    watchdog_cycles = 2500000;
    start_run("workload", 8);
    read_capability(1'b1);
    ready_mode = READY_HIGH;
    configure(0);
    wait_armed();

    // Four samples in five cycles, each stream at 245.76 Msps
    for (int k = 0; k < case_occasions; k++)
      run_occasion(k, ORDER_NOMINAL, -1, 1'b0);
    wait_reports(OCCASION_BUDGET + 20000);
    cycles = end_report_cycle - last_needed_cycle;
    $display("FIGURE occasion_cycles %0d", cycles);
    if (cycles > OCCASION_BUDGET)
      report_error($sformatf("occasion took %0d cycles after its last sample", cycles));

    // Compare with the specification's schedule
    scheduled = scheduled_cycles(0);
    note($sformatf("schedule gives %0d cycles, measured %0d, tolerance %0d", scheduled, cycles,
                   SCHEDULE_TOLERANCE));
    if (cycles > scheduled + SCHEDULE_TOLERANCE || cycles < scheduled - SCHEDULE_TOLERANCE)
      report_error($sformatf("occasion took %0d cycles, the schedule gives %0d", cycles, scheduled));
    check_counters();
  endtask

  task automatic test_random_order();
    watchdog_cycles = 1000000;
    start_run("short", 8);
    read_capability(1'b0);
    ready_mode = READY_TOGGLE;
    configure(0);
    wait_armed();
    drive_free_samples(400);
    for (int k = 0; k < case_occasions; k++)
      run_occasion(k, ORDER_RANDOM, -1, 1'b0);
    wait_reports(OCCASION_BUDGET + 20000);
    check_counters();
  endtask

  // The first new set is written in frames on both sides of a strobe and
  // committed after it, so its occasion must still run on the old set whole.
  // Occasion 1 fills buffer 1, and an empty occasion strobed while the engine
  // processes it fills buffer 0, which must wait and then go next.
  task automatic test_back_to_back();
    watchdog_cycles = 2000000;
    start_run("back_to_back", 8);
    if (case_occasions < 3)
      fatal("back_to_back needs three occasions or more");
    read_capability(1'b0);
    ready_mode = READY_RANDOM;
    configure(0);
    wait_armed();
    note("NCO words and roots of the next set written before the strobe");
    write_configuration(1, 1);
    for (int k = 0; k < case_occasions; k++) begin
      fork
        run_occasion(k, ORDER_ROUND, -1, 1'b0);
        if (k == 0) begin
          wait_ring(3);
          note("rest of the next set written after the strobe, then committed");
          write_configuration(1, 2);
          check_registers();
          commit();
          wait_armed();
        end else if (k == 1) begin

          // Arm the next set with no antenna for the empty occasion
          wait_core(2000);
          write_configuration(2, 0);
          ring_write(ADDR_ANTENNA_MASK, 32'h0);
          check_registers();
          commit();
          wait_armed();
        end else if (k + 1 < case_occasions) begin
          wait_core(2000);
          configure(k + 1);
          wait_armed();
        end
      join

      // Queue an empty occasion behind occasion 1
      if (k == 1) begin
        wait_until_cycle(next_strobe_cycle);
        note("empty occasion while occasion 1 is processed");
        strobe_alone();
        expect_empty_occasion();
        wait_reports(processing_budget(1));
        ring_write(ADDR_ANTENNA_MASK, case_field(2, 5));
        commit();
        wait_armed();
        next_strobe_cycle = core_cycle;
      end
    end
    wait_reports(OCCASION_BUDGET + 20000);
    check_counters();
  endtask

  task automatic test_ready_low();
    int length;
    int extra;
    watchdog_cycles = 1000000;
    start_run("short", 8);
    ready_mode = READY_LOW;
    hold_expected = 1'b1;
    configure(0);
    wait_armed();
    length = int'(case_field(0, 30));

    // Repeated strobe at the start, early strobe half way, empty set committed meanwhile
    note("rpt_ready low; repeated and early strobes");
    fork
      run_occasion(0, ORDER_ROUND, length / 2, 1'b1);
      begin
        wait_core(2000);
        ring_write(ADDR_ANTENNA_MASK, 32'h0);
        commit();
        wait_armed();
      end
    join
    count_ignored += 2;
    note_event(FLAG_IGNORED);

    // An empty occasion waits behind the first, so the next strobe finds no buffer
    wait_until_cycle(next_strobe_cycle);
    note("empty occasion, then a strobe that finds no free buffer");
    strobe_alone();
    expect_empty_occasion();
    wait_core(20);
    strobe_alone();
    count_dropped++;
    note_event(FLAG_DROPPED);
    wait_until_cycle(last_needed_cycle + processing_budget(0));

    // Fill the queue past its depth with empty occasions
    extra = QUEUE_DEPTH + 2 - held_count;
    if (extra < 2)
      extra = 2;
    for (int i = 0; i < extra; i++) begin
      strobe_alone();
      expect_empty_occasion();
      wait_core(500);
    end

    // Release rpt_ready: the first reports queued arrive, the rest were lost
    hold_expected = 1'b0;
    note($sformatf("rpt_ready released, %0d reports made, %0d kept", held_count, QUEUE_DEPTH));
    for (int i = 0; i < held_count && i < QUEUE_DEPTH; i++)
      expect_report(held_reports[i]);
    if (held_count > QUEUE_DEPTH) begin
      count_lost += held_count - QUEUE_DEPTH;
      note_event(FLAG_LOST);
    end
    ready_mode = READY_HIGH;
    wait_reports(10000);

    // The next report carries the lost-report flag
    strobe_alone();
    expect_empty_occasion();
    wait_reports(10000);
    check_counters();
  endtask

  // Bursts of queued occasion-end reports, drained with rpt_ready high,
  // toggling and random
  task automatic test_report_once();
    watchdog_cycles = 200000;
    start_run("", 8);
    ring_write(ADDR_ANTENNA_MASK, 32'h0);
    commit();
    wait_armed();
    for (int mode = 0; mode < 3; mode++) begin
      ready_mode = READY_LOW;
      for (int i = 0; i < 7; i++) begin
        strobe_alone();
        expect_empty_occasion();
        wait_core(200);
      end
      ready_mode = mode == 0 ? READY_HIGH : mode == 1 ? READY_TOGGLE : READY_RANDOM;
      note($sformatf("seven queued reports drained with rpt_ready mode %0d", ready_mode));
      wait_reports(2000);
    end
    ready_mode = READY_HIGH;
    for (int i = 0; i < 4; i++) begin
      strobe_alone();
      expect_empty_occasion();
      wait_core(200);
    end
    wait_reports(2000);
    check_counters();
  endtask

  task automatic test_reset_core();
    int          index;
    int          first_report;
    logic [31:0] value;
    watchdog_cycles = 1000000;
    start_run("short", 8);
    ready_mode = READY_HIGH;
    configure(0);
    wait_armed();

    // Core reset in mid capture, samples running; strobes at the first and third edge after it
    note("core reset in mid capture");
    fork
      drive_occasion(0, ORDER_ROUND, 20000, -1, 1'b0);
      begin
        wait_core(10000);
        fork
          pulse_core_reset(4);
          begin
            wait (core_rst_n == 1'b0);
            wait_core(2);
            strobe_extra <= 1'b1;
            @(negedge core_clk);
            strobe_extra <= 1'b0;
          end
        join
        fork
          strobe_after_core_release(1);
          strobe_after_core_release(CORE_FIRST_EDGE);
        join
        count_ignored++;
        note_event(FLAG_IGNORED);
      end
    join
    wait_ring(RESET_FETCH_RING_CYCLES);
    next_strobe_cycle = core_cycle + 100;

    // The committed set returns; a ring reset in mid frame leaves the occasion alone
    note("occasion after the core reset, with a ring reset in mid frame");
    first_report = received_count;
    fork
      run_occasion(0, ORDER_ROUND, -1, 1'b0);
      begin
        wait_core(20000);
        fork
          ring_frame(8'h01, ADDR_THRESHOLD, 32'h0000_0123, 32'h0000_0123, 32'hffff_ffff, index);
          begin
            wait_ring(4);
            pulse_ring_reset(4);
          end
        join

        // Read in the first cycle after the ring reset ends
        wait_ring_release(RING_FIRST_EDGE);
        ring_read(ADDR_ID, value);
        check_registers();
        ring_write(ADDR_ANTENNA_MASK, 32'h0);
        commit();
        wait_armed();
      end
    join

    // Core reset in mid processing, once the first report is out
    wait_until_cycle(last_needed_cycle + CAPTURE_SETTLE);
    while (received_count == first_report && core_cycle < last_needed_cycle + processing_budget(0))
      @(negedge core_clk);
    if (received_count == first_report)
      report_error("no report before the reset in mid processing");
    note("core reset in mid processing");
    pulse_core_reset(4);
    strobe_after_core_release(1);
    wait_ring(RESET_FETCH_RING_CYCLES);
    note("empty occasion from the set committed before the reset");
    strobe_alone();
    expect_empty_occasion();
    wait_reports(5000);
    check_counters();
  endtask

  // Strobe an armed set: the empty set gives its report at once, a set with
  // antenna 0 holds its capture open and gives none.
  task automatic probe_armed_set(bit empty_set);
    if (empty_set) begin
      strobe_alone();
      expect_empty_occasion();
      wait_reports(3000);
    end else begin
      strobe_alone();
      count_occasions++;
      occasion_number++;
      wait_core(1500);
    end
  endtask

  task automatic test_reset_sweep();
    logic [31:0] value;
    int          index;
    bit          empty_set;
    int          offset;
    watchdog_cycles = 2000000;
    start_run("", 4);
    ready_mode = READY_RANDOM;

    // Both resets together at their minimum length, from a disturbed state
    note("both resets at their minimum length after random traffic");
    core_judge = 1'b0;
    ring_judge = 1'b0;
    disturb(2000);
    fork
      pulse_core_reset(4);
      pulse_ring_reset(4);
      begin
        wait (core_rst_n == 1'b0);
        @(posedge core_clk);
        core_judge = 1'b1;
      end
      begin
        wait (ring_rst_n == 1'b0);
        @(posedge ring_clk);
        ring_judge = 1'b1;
      end
    join
    wait_ring(RESET_FETCH_RING_CYCLES);
    check_registers();
    read_capability(1'b0);
    ring_write(ADDR_ID, 32'h0);
    ring_write(8'h3f, 32'hffff_ffff);
    ring_write(ADDR_CONTROL, 32'h0000_0000);
    check_registers();
    check_counters();

    // Forward frames that this node must not execute. Bit 7 of a short or
    // long frame's command is not checked, because it leaves the node before
    // the frame's length is known.
    note("frames for the next node, responses, short and long frames pass through");
    send_frame({8'h00, 32'h0000_0044, ADDR_THRESHOLD, 8'h7f, 8'h00}, 7,
               {8'h00, 32'h0000_0044, ADDR_THRESHOLD, 8'hff, 8'hff}, 64'h00ff_ffff_ffff_ffff, index);
    register_model[ADDR_THRESHOLD] = 32'h44;
    send_frame({8'h00, 32'h0000_0077, ADDR_THRESHOLD, 8'h01, 8'h01}, 7,
               {8'h00, 32'h0000_0077, ADDR_THRESHOLD, 8'h01, 8'h00}, 64'h00ff_ffff_ffff_ffff, index);
    send_frame({8'h00, 32'h0000_0066, ADDR_THRESHOLD, 8'h81, 8'h00}, 7,
               {8'h00, 32'h0000_0066, ADDR_THRESHOLD, 8'h81, 8'hff}, 64'h00ff_ffff_ffff_ffff, index);
    send_frame({8'h00, 32'h0000_0055, ADDR_THRESHOLD, 8'h01, 8'h00}, 5,
               {8'h00, 32'h0000_0055, ADDR_THRESHOLD, 8'h01, 8'hff}, 64'h0000_00ff_ffff_7fff, index);
    send_frame({8'h5a, 32'h0000_0033, ADDR_THRESHOLD, 8'h01, 8'h00}, 8,
               {8'h5a, 32'h0000_0033, ADDR_THRESHOLD, 8'h01, 8'hff}, 64'hff00_0000_00ff_7fff, index);
    check_registers();

    // Sweep a core reset across the transfer after a commit
    note("core reset swept across the configuration transfer");
    for (int step = 0; step < 64; step++) begin
      empty_set = step % 2 == 0;
      ring_write(ADDR_ANTENNA_MASK, empty_set ? 32'h0 : 32'h1);
      commit();
      offset = step * 4 + random_below(4);
      wait_core(offset);
      pulse_core_reset(4);
      fork
        strobe_after_core_release(1);
        strobe_after_core_release(CORE_FIRST_EDGE);
      join
      count_ignored++;
      note_event(FLAG_IGNORED);
      wait_ring(RESET_FETCH_RING_CYCLES);
      ring_read(ADDR_STATUS, value);
      if (value[0] != 1'b0)
        report_error($sformatf("STATUS %h after the transfer, reset at offset %0d", value, offset));
      probe_armed_set(empty_set);
      check_counters();
    end
    pulse_core_reset(4);
    wait_ring(RESET_FETCH_RING_CYCLES);

    // Sweep a ring reset across the transfer after a commit
    note("ring reset swept across the configuration transfer");
    for (int step = 0; step < 24; step++) begin
      ring_write(ADDR_ANTENNA_MASK, 32'h0);
      ring_write(ADDR_THRESHOLD, 32'(step));
      commit();
      wait_ring(step);
      pulse_ring_reset(4);
      wait_ring_release(RING_FIRST_EDGE);
      ring_read(ADDR_ANTENNA_MASK, value);
      ring_read(ADDR_THRESHOLD, value);
      wait_ring(ARM_RING_CYCLES);
      ring_read(ADDR_STATUS, value);
      if (value[0] != 1'b0)
        report_error($sformatf("STATUS %h after a ring reset at step %0d", value, step));
      ring_write(ADDR_ANTENNA_MASK, 32'h0);
      commit();
      wait_armed();
      probe_armed_set(1'b1);
    end
    check_counters();

    // Both resets together, across a transfer
    note("both resets together across a transfer");
    for (int step = 0; step < 8; step++) begin
      ring_write(ADDR_ANTENNA_MASK, 32'h0);
      commit();
      wait_ring(2 * step);
      fork
        pulse_core_reset(4);
        pulse_ring_reset(4);
      join
      wait_ring(RESET_FETCH_RING_CYCLES);
      check_counters();
      ring_write(ADDR_ANTENNA_MASK, 32'h0);
      commit();
      wait_armed();
      probe_armed_set(1'b1);
    end
    check_counters();
  endtask

  // Any case of tests/cases by its name, every occasion in turn
  task automatic test_case(string name);
    watchdog_cycles = 3000000;
    start_run(name, 8);
    read_capability(1'b0);
    ready_mode = READY_RANDOM;
    run_case(ORDER_ROUND);
    check_counters();
  endtask

  // Stimulus builder on a made-up case, against values worked out by hand
  task automatic test_stimulus();
    logic [31:0] word;
    logic [31:0] checksum;
    int          checked;
    start_run("", 8);
    note($sformatf("sine table: SIN(0) %0d, SIN(85) %0d, SIN(128) %0d, SIN(256) %0d, SIN(700) %0d, margin %g",
                   sine_table[0], sine_table[85], sine_table[128], sine_table[256],
                   sine_table[700], sine_margin));
    if (sine_table[0] != 0 || sine_table[85] != 16325 || sine_table[128] != 23170
        || sine_table[256] != 32767 || sine_table[700] != -29956 || sine_table[768] != -32767)
      report_error("sine table differs from the specification");
    if (sine_margin < 1.0e-6)
      report_error($sformatf("sine table rounding margin %g too small", sine_margin));
    for (int k = 0; k < 1024; k++)
      if (sine_table[k] != -sine_table[(k + 512) % 1024] && k % 512 != 0)
        report_error($sformatf("sine table not odd at %0d", k));

    foreach (case_words[i])
      case_words[i] = '0;
    case_words[0] = 1;
    case_words[1 + 4] = 17;
    case_words[1 + 5] = 32'hf;
    case_words[1 + 26] = 32'hc391_0c8e;
    case_words[1 + 27] = 3;
    case_words[1 + 28] = 32'h0123_4567;
    case_words[1 + 29] = 2;
    case_words[1 + 30] = 600;
    case_words[1 + 32] = 0;
    case_words[1 + 33] = 2;
    case_words[1 + 34] = 3;
    case_words[1 + 35] = 32'h0100;
    case_words[1 + 36] = 32'h0280;
    case_words[1 + 37] = 32'h0040;
    case_words[1 + 38] = 32'hffff;
    case_words[1 + 40] = 2;
    case_words[1 + 41] = 1;
    case_words[1 + 42] = 0;
    case_words[1 + 43] = 32'h0300;
    case_words[1 + 44] = 32'h0001;
    case_words[1 + 45] = 32'h0000;
    case_words[1 + 46] = 32'h0155;
    wave_words[0] = {16'(-12000), 16'(23000)};
    wave_words[1] = {16'(30000), 16'(-30000)};
    wave_words[2] = {16'(20000), 16'(-5)};
    start_stimulus(0);
    checksum = '0;
    checked = 0;
    for (int n = 0; n < 600; n++)
      for (int s = 0; s < 4; s++) begin
        word = build_sample(0, s);
        checksum = (checksum << 5 | checksum >> 27) ^ word;
        if (s == 0 && n == 0 && word != 32'h7ffe_f433)
          report_error($sformatf("stream 0 sample 0 is %h", word));
        if (s == 2 && n == 0 && word != 32'h0081_0000)
          report_error($sformatf("stream 2 sample 0 is %h", word));
        if (s == 1 && n == 3 && word != 32'h8001_762b)
          report_error($sformatf("stream 1 sample 3 is %h", word));
        if (s == 3 && n == 200 && word != 32'h0f87_8000)
          report_error($sformatf("stream 3 sample 200 is %h", word));
        if (s == 0 && n == 387 && word != 32'h0713_f86a)
          report_error($sformatf("stream 0 sample 387 is %h", word));
        checked++;
      end
    note($sformatf("%0d samples built, checksum %h", checked, checksum));
    if (checksum != 32'h430c_ce81)
      report_error($sformatf("stimulus checksum %h, expected 430cce81", checksum));
  endtask

  // Main sequence
  initial begin
    #0.002;
    case (test_name)
      "workload":     test_workload();
      "random_order": test_random_order();
      "back_to_back": test_back_to_back();
      "ready_low":    test_ready_low();
      "report_once":  test_report_once();
      "reset_core":   test_reset_core();
      "reset_sweep":  test_reset_sweep();
      "stimulus":     test_stimulus();
      default:        test_case(test_name);
    endcase
    wait_core(2000);
    if (expected_head != expected_tail)
      report_error("reports still expected at the end");
    check_flags_settled();
    finish_run();
  end

endmodule
