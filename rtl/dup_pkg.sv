// Minette-DUP shared types

package dup_pkg;

  // descriptor kinds
  localparam logic [1:0] KIND_RECORD = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [1:0] KIND_STATUS = 2'd2;
  localparam logic [1:0] KIND_END    = 2'd3;

  // configuration addresses
  localparam logic [7:0] ADDR_WINDOW     = 8'h00;
  localparam logic [7:0] ADDR_MAX_INSERT = 8'h01;
  localparam logic [7:0] ADDR_CONTROL    = 8'h02;

  localparam logic [8:0]  WINDOW_MAX         = 9'd384;
  localparam logic [8:0]  WINDOW_RESET       = 9'd384;
  localparam logic [15:0] MAX_INSERT_RESET   = 16'd1000;

  localparam int LANES       = 4;
  localparam int ROB_DEPTH   = 8;
  localparam int SEQ_BITS    = 8;
  localparam int BUFFER_SIZE = 4;

  // descriptor as it arrives, bit 0 first
  typedef struct packed {
    logic signed [13:0] sort_offset;
    logic [47:0] name_hash;
    logic [31:0] index;
    logic [15:0] quality;
    logic [31:0] mate_position;
    logic [31:0] position;
    logic        mate_strand;
    logic        strand;
    logic [7:0]  library_id;
    logic        qc_fail;
    logic        unmapped;
    logic        secondary;
    logic        first;
    logic        mate_mapped;
    logic        paired;
    logic [1:0]  kind;
  } descriptor_t;

  // pending entry as stored in the 256x128 macro
  typedef struct packed {
    logic        spare;
    logic [7:0]  library_id;
    logic        mate_strand;
    logic        strand;
    logic [31:0] mate_position;
    logic [15:0] quality;
    logic [31:0] index;
    logic [35:0] tag;
    logic        valid;
  } pending_entry_t;

  // pending outcomes
  localparam logic [2:0] OUT_NONE      = 3'd0;
  localparam logic [2:0] OUT_PARK      = 3'd1;
  localparam logic [2:0] OUT_PARK_EVICT = 3'd2;
  localparam logic [2:0] OUT_HIT       = 3'd3;
  localparam logic [2:0] OUT_COLLISION = 3'd4;
  localparam logic [2:0] OUT_VISIT_KEEP  = 3'd5;
  localparam logic [2:0] OUT_VISIT_EVICT = 3'd6;

  // group operation kinds
  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_MARK = 3'd1;
  localparam logic [2:0] OP_REG  = 3'd2;
  localparam logic [2:0] OP_FRAG = 3'd3;
  localparam logic [2:0] OP_PAIR = 3'd4;

  // count: a REG that counts an unpaired mate at its key, or a PAIR that takes one off
  typedef struct packed {
    logic        count;
    logic [15:0] index_delta;
    logic        other_strand;
    logic [15:0] other_delta;
    logic [16:0] score;
    logic [31:0] index;
    logic [31:0] sort_position;
    logic        strand;
    logic [31:0] position;
    logic [7:0]  library_id;
    logic [2:0]  kind;
  } group_op_t;

  // group entry kinds
  localparam logic [1:0] GROUP_PRESENCE = 2'd1;
  localparam logic [1:0] GROUP_FRAG     = 2'd2;
  localparam logic [1:0] GROUP_PAIR     = 2'd3;

  // group entry as stored in the 256x128 macro
  typedef struct packed {
    logic [13:0] unpaired;
    logic [15:0] index_delta;
    logic [31:0] winner_index;
    logic [16:0] score;
    logic        other_strand;
    logic [15:0] other_delta;
    logic [21:0] anchor_high;
    logic [7:0]  library_id;
    logic [1:0]  kind;
  } group_entry_t;

  // anchor list entry as stored in the 256x32 macro
  typedef struct packed {
    logic [6:0]  spare;
    logic [21:0] anchor_high;
    logic [1:0]  kind;
    logic        valid;
  } list_entry_t;

  // spill kinds and reasons
  localparam logic [3:0] SPILL_RECORD   = 4'd1;
  localparam logic [3:0] SPILL_PARKED   = 4'd2;
  localparam logic [3:0] SPILL_PAIR     = 4'd3;
  localparam logic [3:0] SPILL_FRAGMENT = 4'd4;
  localparam logic [3:0] SPILL_NOTICE   = 4'd5;

  localparam logic [3:0] REASON_UNSORTED  = 4'd1;
  localparam logic [3:0] REASON_WINDOW    = 4'd2;
  localparam logic [3:0] REASON_INSERT    = 4'd3;
  localparam logic [3:0] REASON_COLLISION = 4'd4;
  localparam logic [3:0] REASON_STALE     = 4'd5;
  localparam logic [3:0] REASON_SWEEP     = 4'd6;
  localparam logic [3:0] REASON_DRAIN     = 4'd7;
  localparam logic [3:0] REASON_INDEX     = 4'd8;
  localparam logic [3:0] REASON_REFUSED   = 4'd9;
  localparam logic [3:0] REASON_SIGNATURE = 4'd10;
  localparam logic [3:0] REASON_UNPAIRED  = 4'd11;

  typedef struct packed {
    logic [7:0]  zero;
    logic [47:0] name_hash;
    logic [31:0] index;
    logic [15:0] quality;
    logic [31:0] mate_position;
    logic [31:0] position;
    logic        mate_strand;
    logic        strand;
    logic [7:0]  library_id;
    logic [5:0]  flags;
    logic [3:0]  reason;
    logic [3:0]  kind;
  } spill_record_t;

  typedef struct packed {
    logic [45:0] zero;
    logic [7:0]  library_id;
    logic        mate_strand;
    logic        strand;
    logic [31:0] mate_position;
    logic [15:0] quality;
    logic [31:0] index;
    logic [35:0] tag;
    logic [7:0]  set;
    logic [3:0]  bank;
    logic [3:0]  reason;
    logic [3:0]  kind;
  } spill_parked_t;

  typedef struct packed {
    logic [28:0] zero;
    logic [31:0] index_high;
    logic [31:0] index_low;
    logic [16:0] score;
    logic        other_strand;
    logic [31:0] other_position;
    logic        strand;
    logic [31:0] position;
    logic [7:0]  library_id;
    logic [3:0]  reason;
    logic [3:0]  kind;
  } spill_pair_t;

  typedef struct packed {
    logic [94:0] zero;
    logic [31:0] index;
    logic [15:0] quality;
    logic        strand;
    logic [31:0] position;
    logic [7:0]  library_id;
    logic [3:0]  reason;
    logic [3:0]  kind;
  } spill_fragment_t;

  typedef struct packed {
    logic [110:0] zero;
    logic [31:0] index;
    logic        strand;
    logic [31:0] position;
    logic [7:0]  library_id;
    logic [3:0]  reason;
    logic [3:0]  kind;
  } spill_notice_t;

  // pending bank select: name_hash[10:8] picks the bank, name_hash[11] its macro
  localparam int BANK_BITS = 3;
  localparam int SET_BITS  = 9;

endpackage
