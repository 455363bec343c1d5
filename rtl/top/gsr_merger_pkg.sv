package gsr_merger_pkg;

  // work items from the planner to the issuer
  typedef enum logic [2:0] {
    ITEM_RING  = 3'd0,
    ITEM_CLOSE = 3'd1,
    ITEM_SPILL = 3'd2,
    ITEM_SKIP  = 3'd3,
    ITEM_GRANT = 3'd4,
    ITEM_STATE = 3'd5
  } item_kind_t;

  typedef struct packed {
    item_kind_t  kind;
    logic [1:0]  slice;
    logic [5:0]  count;
    logic        open;
    logic        grant;
    logic        risky;
    logic        after_pass;
    logic        after_two;
    logic        after_three;
    logic        lead_empty;
    logic [11:0] invocations;
  } item_t;

  // merged state tokens, applied in order at the beat stage
  typedef struct packed {
    logic        base_set;
    logic [34:0] base;
    logic        size_set;
    logic [26:0] size;
    logic        offset_set;
    logic [26:0] offset;
    logic        control;
    logic        so_enable;
    logic        rast_enable;
    logic        clear;
    logic        report;
  } settings_t;

  // one issue slot on its way to the beat stage
  typedef struct packed {
    logic       valid;
    logic [4:0] source;
    logic       tracked;
    logic       expected;
    logic       credit;
    logic       slot;
    logic       spill_last;
    logic       marker;
  } slot_tag_t;

  localparam logic [3:0] OP_ORDER = 4'd1;
  localparam logic [3:0] OP_SO_BASE = 4'd5;
  localparam logic [3:0] OP_SO_SIZE = 4'd6;
  localparam logic [3:0] OP_SO_OFFSET = 4'd7;
  localparam logic [3:0] OP_DRAW_CTRL = 4'd8;
  localparam logic [3:0] OP_SO_REPORT = 4'd9;

endpackage
