// PRACH detector types

package prach_pkg;

  localparam int STREAMS = 4;
  localparam int ROOT_SLOTS = 16;

  // Configuration set as written over the ring
  typedef struct packed {
    logic [STREAMS-1:0][31:0]   nco_word;
    logic [15:0]                start_offset;
    logic [STREAMS-1:0]         antenna_mask;
    logic [4:0]                 root_count;
    logic [9:0]                 cyclic_shift;
    logic [15:0]                threshold;
    logic [9:0]                 scale;
    logic [ROOT_SLOTS-1:0][9:0] root;
  } config_t;

  // Fields that travel with a captured buffer
  typedef struct packed {
    logic [STREAMS-1:0]         antenna_mask;
    logic [4:0]                 root_count;
    logic [9:0]                 cyclic_shift;
    logic [15:0]                threshold;
    logic [9:0]                 scale;
    logic [ROOT_SLOTS-1:0][9:0] root;
  } engine_config_t;

  // Reset values of every configuration register
  localparam config_t CONFIG_DEFAULT = '{
    nco_word:     '0,
    start_offset: 16'd132,
    antenna_mask: 4'hf,
    root_count:   5'd1,
    cyclic_shift: 10'd13,
    threshold:    16'h0a00,
    scale:        10'd0,
    root:         {{(ROOT_SLOTS-1){10'd0}}, 10'd1}
  };

  function automatic engine_config_t engine_fields(config_t set);
    engine_fields.antenna_mask = set.antenna_mask;
    engine_fields.root_count   = set.root_count;
    engine_fields.cyclic_shift = set.cyclic_shift;
    engine_fields.threshold    = set.threshold;
    engine_fields.scale        = set.scale;
    engine_fields.root         = set.root;
  endfunction

  // Report kinds
  localparam logic [1:0] REPORT_DETECTION = 2'b01;
  localparam logic [1:0] REPORT_OCCASION_END = 2'b10;

endpackage
