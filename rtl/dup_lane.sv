// Record lane

module dup_lane
  import dup_pkg::*;
#(
  parameter int LANE = 0
)
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // record port
  input  logic                      rec_load,
  input  descriptor_t               rec_descriptor,
  input  logic [7:0]                beat_seq,

  // settings in force
  input  logic [8:0]                window,
  input  logic [15:0]               max_insert,
  input  logic                      marking_enable,

  // stream order across the beat
  output logic                      in_present,
  output logic [1:0]                in_kind,
  output logic [7:0]                in_address,
  output logic [31:0]               in_data,
  output logic                      order_valid,
  output logic [31:0]               order_position,
  input  logic                      unsorted,

  // allocation
  output logic                      cand_valid,
  output logic [BANK_BITS-1:0]      cand_bank,
  output logic [SET_BITS-1:0]       cand_set,
  output logic [7:0]                cand_seq,
  input  logic [3:0][7:0]           peer_seq,
  output logic [3:0][7:0]           waiting_banks,
  input  logic                      grant,

  // sweeper visits
  input  logic                      visit_valid,
  input  logic [BANK_BITS-1:0]      visit_bank,
  input  logic [SET_BITS-1:0]       visit_set,
  input  logic                      visit_drain,
  input  logic [31:0]               visit_threshold,
  output logic                      evict_space,
  output logic                      evict_idle,

  // request bus
  output logic                      request_valid,
  output logic [BANK_BITS-1:0]      request_bank,
  output logic                      request_visit,
  output logic                      request_drain,
  output logic [SET_BITS-1:0]       request_set,
  output logic [125:0]              request_entry,
  output logic [31:0]               request_threshold,

  // return bus
  input  logic                      return_valid,
  input  logic [128:0]              return_data,

  // reorder buffer head
  output logic                      head_valid,
  output logic                      head_done,
  output logic [7:0]                head_seq,
  output logic [7:0]                head_seq_keep,
  output logic [7:0]                head_seq_go,
  output group_op_t                 head_op0,
  output group_op_t                 head_op1,
  output logic                      head_spill_valid,
  output logic [191:0]              head_spill,
  output logic                      head_status_request,
  output logic                      head_end_of_shard,
  output logic                      head_collision,
  output logic [7:0]                head_bank0,
  output logic [7:0]                head_bank1,
  input  logic                      retire,

  // oldest record with work in flight
  output logic                      oldest_valid,
  output logic [31:0]               oldest_pos,

  // eviction stream
  output logic                      evict_valid,
  output logic [191:0]              evict_word,
  input  logic                      evict_ready
);

  localparam logic [2:0] CATEGORY_NONE    = 3'd0;
  localparam logic [2:0] CATEGORY_MARK    = 3'd1;
  localparam logic [2:0] CATEGORY_SPILL   = 3'd2;
  localparam logic [2:0] CATEGORY_INSERT  = 3'd3;
  localparam logic [2:0] CATEGORY_FRAG    = 3'd4;
  localparam logic [2:0] CATEGORY_REQUEST = 3'd5;
  localparam logic [2:0] CATEGORY_STATUS  = 3'd6;
  localparam logic [2:0] CATEGORY_END     = 3'd7;

  localparam int DEPTH = ROB_DEPTH;
  localparam int EVICT_DEPTH = 2;

  // Fields that every record keeps. Only records with a group operation read the
  // sort offset, and they passed the window check, so |offset| <= W <= 384 fits
  // 10 bits.
  typedef struct packed {
    logic [7:0]         seq;
    logic [2:0]         category;
    logic               canonical;
    logic [7:0]         library_id;
    logic               strand;
    logic [31:0]        position;
    logic signed [9:0]  sort_offset;
    logic [11:0]        hash_low;
  } common_t;

  // Descriptor fields that the input register holds for classification. The
  // entry takes its index, tag, quality and common fields straight from the
  // record port as the beat is accepted, and the mate fields from here.
  typedef struct packed {
    logic signed [13:0] sort_offset;
    logic [11:0]        hash_low;
    logic [31:0]        mate_position;
    logic [31:0]        position;
    logic               mate_strand;
    logic               strand;
    logic [7:0]         library_id;
    logic               qc_fail;
    logic               unmapped;
    logic               secondary;
    logic               first;
    logic               mate_mapped;
    logic               paired;
    logic [1:0]         kind;
  } input_t;

  // Detail part of an entry, as the record writes it. The return of a request
  // rewrites tag and quality, with hit_t on a HIT, and the whole part on a
  // PARK_EVICT, which leaves the occupant in the layout of parked_t. The evicted
  // bits are written by that return alone. The staleness limit less the position
  // is read only at issue, so the occupant may overwrite it.
  typedef struct packed {
    logic [24:0]        evicted;
    logic signed [10:0] limit_offset;
    logic               unsorted;
    logic               equal;
    logic               paired;
    logic               mate_mapped;
    logic               first;
    logic               mate_strand;
    logic [31:0]        mate;
    logic [15:0]        quality;
    logic [35:0]        tag;
  } detail_t;

  typedef struct packed {
    logic [2:0]  zero;
    logic [16:0] score;
    logic [31:0] index;
  } hit_t;

  typedef struct packed {
    common_t     common;
    logic [31:0] index;
    logic [2:0]  outcome;
    detail_t     detail;
  } entry_t;

  // occupant as the bank returns it
  typedef struct packed {
    logic [7:0]  library_id;
    logic        mate_strand;
    logic        strand;
    logic [31:0] mate_position;
    logic [15:0] quality;
    logic [31:0] index;
    logic [35:0] tag;
  } parked_t;

  // bank and set of a visit, as the PARKED word names them
  typedef struct packed {
    logic        drain;
    logic [11:0] place;
  } visit_note_t;

  typedef struct packed {
    logic        drain;
    logic [11:0] place;
    parked_t     entry;
  } eviction_t;

  // Add a signed offset to a position
  function automatic logic [31:0] sort_position_of(input logic [31:0] position, input logic [13:0] offset);
    return position + {{18{offset[13]}}, offset};
  endfunction

  function automatic logic carries_position(input logic [2:0] category);
    return category == CATEGORY_REQUEST || category == CATEGORY_INSERT || category == CATEGORY_FRAG;
  endfunction

  function automatic logic [3:0] wrap(input logic [4:0] sum);
    return sum >= 5'(DEPTH) ? 4'(sum - 5'(DEPTH)) : sum[3:0];
  endfunction

  // Find the first set bit at or after a start, wrapping once, as a one-hot select
  function automatic logic [DEPTH-1:0] first_from(input logic [DEPTH-1:0] bits, input logic [DEPTH-1:0] upper);
    logic [DEPTH-1:0] pool;
    logic [DEPTH-1:0] below;

    pool = (bits & upper) != '0 ? bits & upper : bits;
    below[0] = 1'b0;
    for (int k = 1; k < DEPTH; k++) begin
      below[k] = below[k - 1] | pool[k - 1];
    end
    return pool & ~below;
  endfunction

  // input register
  logic        in_valid;
  logic        in_clock;
  input_t      in_descriptor;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rec_load;
    end
  end

  dup_clock_gate u_in_gate (
    .clock       (clk),
    .enable      (rec_load),
    .scan_en     (scan_en),
    .gated_clock (in_clock)
  );

  always_ff @(posedge in_clock) begin
    in_descriptor.sort_offset <= rec_descriptor.sort_offset;
    in_descriptor.hash_low <= rec_descriptor.name_hash[11:0];
    in_descriptor.mate_position <= rec_descriptor.mate_position;
    in_descriptor.position <= rec_descriptor.position;
    in_descriptor.mate_strand <= rec_descriptor.mate_strand;
    in_descriptor.strand <= rec_descriptor.strand;
    in_descriptor.library_id <= rec_descriptor.library_id;
    in_descriptor.qc_fail <= rec_descriptor.qc_fail;
    in_descriptor.unmapped <= rec_descriptor.unmapped;
    in_descriptor.secondary <= rec_descriptor.secondary;
    in_descriptor.first <= rec_descriptor.first;
    in_descriptor.mate_mapped <= rec_descriptor.mate_mapped;
    in_descriptor.paired <= rec_descriptor.paired;
    in_descriptor.kind <= rec_descriptor.kind;
  end

  assign in_present = in_valid;
  assign in_kind = in_descriptor.kind;
  assign in_address = in_descriptor.library_id;
  assign in_data = in_descriptor.position;

  // Classify the record in the input register
  logic               marked_at_once;
  logic               paired_mapped;
  logic signed [14:0] offset;
  logic               window_miss;
  logic signed [32:0] insert_gap;
  logic               insert_miss;
  logic [2:0]         in_category;
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t             in_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               input_request;

  assign marked_at_once = !marking_enable || in_descriptor.unmapped || in_descriptor.secondary
                        || in_descriptor.qc_fail;
  assign paired_mapped = in_descriptor.paired && in_descriptor.mate_mapped;
  assign order_valid = in_valid && in_descriptor.kind == KIND_RECORD && !marked_at_once;
  assign order_position = sort_position_of(in_descriptor.position, in_descriptor.sort_offset);
  assign offset = {in_descriptor.sort_offset[13], in_descriptor.sort_offset};
  assign window_miss = offset > $signed({6'd0, window}) || offset < -$signed({6'd0, window});
  assign insert_gap = $signed({1'b0, in_descriptor.mate_position}) - $signed({1'b0, in_descriptor.position});
  // Compare the gap with both limits at once, which keeps an absolute value off the
  // path to the category
  assign insert_miss = insert_gap > $signed({17'd0, max_insert}) || insert_gap < -$signed({17'd0, max_insert});

  // The staleness limit of a request is its sort position less W. Only requests read
  // it, and their offset lies within W, so 11 bits hold it.
  logic signed [10:0] limit_offset;

  assign limit_offset = 11'(offset - $signed({6'd0, window}));

  // Mark a record whose own end is its pair's canonical end: the higher of the two
  // ends by position, then by strand. Note also whether both ends are equal.
  logic in_canonical;
  logic in_equal;

  assign in_canonical = insert_gap < 0 || (insert_gap == 0 && in_descriptor.strand >= in_descriptor.mate_strand);
  assign in_equal = insert_gap == 0 && in_descriptor.strand == in_descriptor.mate_strand;

  always_comb begin
    case (in_descriptor.kind)
      KIND_RECORD: begin
        if (marked_at_once) begin
          in_category = CATEGORY_MARK;
        end else if (unsorted || window_miss) begin
          in_category = CATEGORY_SPILL;
        end else if (paired_mapped) begin
          in_category = insert_miss ? CATEGORY_INSERT : CATEGORY_REQUEST;
        end else begin
          in_category = CATEGORY_FRAG;
        end
      end
      KIND_CONFIG: in_category = CATEGORY_NONE;
      KIND_STATUS: in_category = CATEGORY_STATUS;
      default:     in_category = CATEGORY_END;
    endcase
  end

  // Form the entry's fields from the descriptor as the beat is accepted (edge 0)
  // and from the input register and the classification one edge later (edge 1).
  // Every field is filled, whatever the category, to keep muxes off these paths.
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t accepted;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    accepted = '0;
    accepted.common.library_id = rec_descriptor.library_id;
    accepted.common.strand = rec_descriptor.strand;
    accepted.common.position = rec_descriptor.position;
    accepted.common.sort_offset = rec_descriptor.sort_offset[9:0];
    accepted.common.hash_low = rec_descriptor.name_hash[11:0];
    accepted.index = rec_descriptor.index;
    accepted.detail.quality = rec_descriptor.quality;
    accepted.detail.tag = rec_descriptor.name_hash[47:12];
  end

  always_comb begin
    in_entry = '0;
    in_entry.common.seq = beat_seq;
    in_entry.common.category = in_category;
    in_entry.common.canonical = in_canonical;
    in_entry.outcome = OUT_NONE;
    in_entry.detail.limit_offset = limit_offset;
    in_entry.detail.unsorted = unsorted;
    in_entry.detail.equal = in_equal;
    in_entry.detail.paired = in_descriptor.paired;
    in_entry.detail.mate_mapped = in_descriptor.mate_mapped;
    in_entry.detail.first = in_descriptor.first;
    in_entry.detail.mate_strand = in_descriptor.mate_strand;
    in_entry.detail.mate = in_descriptor.mate_position;
  end

  assign input_request = in_valid && in_category == CATEGORY_REQUEST;

  // reorder buffer state
  entry_t           store [DEPTH];
  logic [DEPTH-1:0] done;
  logic [DEPTH-1:0] waiting;
  logic [DEPTH-1:0] relevant;
  logic [3:0]       alloc_ptr;
  logic [3:0]       move_ptr;
  // one-hot copy of move_ptr
  logic [DEPTH-1:0] move_at;
  // copy of !storage_empty
  logic             source_stored;
  logic [4:0]       storage_count;
  logic             storage_empty;
  logic [4:0]       storage_count_next;

  assign storage_empty = storage_count == 5'd0;

  // candidate register: the oldest request not yet issued
  logic       cand_held;
  logic [DEPTH-1:0] cand_at;

  assign cand_valid = cand_held;

  // Collect, for the candidate of each lane, the banks of the waiting requests here that
  // are older than it. The records held from acceptance to retire, at most 8 a lane,
  // come from beats that span at most 31 sequence numbers, so the low 6 bits order
  // them exactly. A candidate of a higher lane is also behind a request of its own beat.
  always_comb begin
    waiting_banks = '0;
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < DEPTH; k++) begin
        logic [5:0] age;
        logic       older;

        if (j < LANE) begin
          age = 6'(store[k].common.seq - peer_seq[j]);
          older = age[5];
        end else begin
          age = 6'(peer_seq[j] - store[k].common.seq);
          older = !age[5];
        end
        if (j != LANE && waiting[k] && older) begin
          waiting_banks[j][store[k].common.hash_low[10:8]] = 1'b1;
        end
      end
    end
  end

  // Find the next waiting request behind the candidate
  logic             next_found;
  logic [DEPTH-1:0] next_pick;
  logic [7:0]       next_seq;
  logic [11:0]      next_hash;

  always_comb begin
    logic [DEPTH-1:0] behind;

    behind[0] = 1'b0;
    for (int k = 1; k < DEPTH; k++) begin
      behind[k] = behind[k - 1] | cand_at[k - 1];
    end
    next_pick = first_from(waiting & ~cand_at, behind);
    next_found = next_pick != '0;
    next_seq = '0;
    next_hash = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (next_pick[k]) begin
        next_seq = next_seq | store[k].common.seq;
        next_hash = next_hash | store[k].common.hash_low;
      end
    end
  end

  // Load the candidate from the entry behind it, or from the input register
  logic cand_load;
  logic cand_from_storage;
  logic cand_clock;

  assign cand_from_storage = grant && next_found;
  assign cand_load = grant || (!cand_held && input_request);

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_held <= 1'b0;
    end else if (cand_load) begin
      cand_held <= next_found || input_request;
    end
  end

  dup_clock_gate u_cand_gate (
    .clock       (clk),
    .enable      (cand_load),
    .scan_en     (scan_en),
    .gated_clock (cand_clock)
  );

  always_ff @(posedge cand_clock) begin
    if (cand_from_storage) begin
      cand_at <= next_pick;
      cand_bank <= next_hash[10:8];
      cand_set <= {next_hash[11], next_hash[7:0]};
      cand_seq <= next_seq;
    end else begin
      cand_at <= DEPTH'(1) << alloc_ptr;
      cand_bank <= in_descriptor.hash_low[10:8];
      cand_set <= {in_descriptor.hash_low[11], in_descriptor.hash_low[7:0]};
      cand_seq <= beat_seq;
    end
  end

  // Form the candidate's staleness limit from its position. A limit below zero
  // is sent as zero.
  logic [31:0]        cand_position;
  logic signed [10:0] cand_limit_offset;
  logic signed [32:0] cand_limit_sum;
  logic [31:0]        cand_limit;

  always_comb begin
    cand_position = '0;
    cand_limit_offset = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (cand_at[k]) begin
        cand_position = cand_position | store[k].common.position;
        cand_limit_offset = cand_limit_offset | store[k].detail.limit_offset;
      end
    end
  end

  assign cand_limit_sum = $signed({1'b0, cand_position}) + $signed({{22{cand_limit_offset[10]}}, cand_limit_offset});
  assign cand_limit = cand_limit_sum[32] ? 32'd0 : cand_limit_sum[31:0];

  // issue register
  logic issue_load;
  logic issue_clock;

  assign issue_load = grant || visit_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= issue_load;
    end
  end

  dup_clock_gate u_issue_gate (
    .clock       (clk),
    .enable      (issue_load),
    .scan_en     (scan_en),
    .gated_clock (issue_clock)
  );

  // A visit goes only to a lane without a candidate, so the held candidate chooses the
  // data and the late grant only opens the gate
  always_ff @(posedge issue_clock) begin
    if (cand_held) begin
      request_bank <= cand_bank;
      request_visit <= 1'b0;
      request_drain <= 1'b0;
      request_set <= cand_set;
      request_threshold <= cand_limit;
    end else begin
      request_bank <= visit_bank;
      request_visit <= 1'b1;
      request_drain <= visit_drain;
      request_set <= visit_set;
      request_threshold <= visit_threshold;
    end
  end

  // Drive the rest of the request from the issued entry through a registered
  // one-hot select rather than copying it. The entry stays as it is until its
  // return, long after the relay has taken the request.
  logic [DEPTH-1:0] issue_at;
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t           issue_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  parked_t          issue_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_at <= '0;
    end else if (grant) begin
      issue_at <= cand_at;
    end
  end

  always_comb begin
    issue_entry = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (issue_at[k]) begin
        issue_entry = issue_entry | store[k];
      end
    end
  end

  always_comb begin
    issue_request.library_id = issue_entry.common.library_id;
    issue_request.mate_strand = issue_entry.detail.mate_strand;
    issue_request.strand = issue_entry.common.strand;
    issue_request.mate_position = issue_entry.detail.mate;
    issue_request.quality = issue_entry.detail.quality;
    issue_request.index = issue_entry.index;
    issue_request.tag = issue_entry.detail.tag;
  end

  assign request_entry = issue_request;

  // Write each return into its entry straight from the return bus (edge 7), and
  // mark the entry complete one edge later (edge 8), so that the round trip stays
  // at 9 cycles. Requests issue in record order and return after a fixed latency,
  // so a return belongs to the oldest issued request that has not returned yet.
  logic [2:0]       arriving_outcome;
  logic             arriving_visit;
  logic             arriving;
  logic             arriving_full;
  logic             evict_arriving;
  logic [DEPTH-1:0] arriving_at;
  logic             returned;
  logic             return_clock;
  logic [2:0]       returned_outcome;
  logic [DEPTH-1:0] complete_at;
  logic             returned_slot;
  logic             return_is_visit;
  logic             complete;
  logic             evict_push;
  logic             visit_kept;

  assign arriving_outcome = return_data[128:126];
  assign arriving_visit = arriving_outcome == OUT_VISIT_KEEP || arriving_outcome == OUT_VISIT_EVICT;
  assign arriving = return_valid && !arriving_visit;
  assign arriving_full = arriving_outcome == OUT_PARK_EVICT;
  assign evict_arriving = return_valid && arriving_outcome == OUT_VISIT_EVICT;

  // eviction slots
  eviction_t              evicted [EVICT_DEPTH];
  logic [EVICT_DEPTH-1:0] evict_busy;
  logic [EVICT_DEPTH-1:0] evict_flying;
  logic [EVICT_DEPTH-1:0] evict_held;
  logic                   evict_older;
  logic                   evict_free_pick;
  logic                   evict_arrive_pick;
  logic                   evict_out_pick;
  logic                   evict_pop;
  eviction_t              evict_out;

  // Skip the entry that the return before completes at this edge
  always_comb begin
    logic [DEPTH-1:0] from_oldest;
    logic [DEPTH-1:0] in_flight;

    for (int k = 0; k < DEPTH; k++) begin
      from_oldest[k] = 4'(k) >= move_ptr;
    end
    in_flight = ~done & ~waiting;
    if (complete) begin
      in_flight = in_flight & ~complete_at;
    end
    arriving_at = first_from(in_flight, from_oldest);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      returned <= 1'b0;
    end else begin
      returned <= return_valid;
    end
  end

  dup_clock_gate u_return_gate (
    .clock       (clk),
    .enable      (return_valid),
    .scan_en     (scan_en),
    .gated_clock (return_clock)
  );

  always_ff @(posedge return_clock) begin
    returned_outcome <= arriving_outcome;
    complete_at <= arriving_at;
    returned_slot <= evict_arrive_pick;
  end

  assign return_is_visit = returned_outcome == OUT_VISIT_KEEP || returned_outcome == OUT_VISIT_EVICT;
  assign complete = returned && !return_is_visit;
  assign evict_push = returned && returned_outcome == OUT_VISIT_EVICT;
  assign visit_kept = returned && returned_outcome == OUT_VISIT_KEEP;

  // Choose what enters the head slot: the oldest stored record, or the input record
  // when nothing is stored. The input record passes only into an empty slot, so that
  // the retire decision stays off the reorder buffer's write path.
  logic   slot_valid;
  logic   slot_free;
  logic   slot_load;
  logic   move;
  logic   bypass;
  entry_t source;

  assign slot_free = !slot_valid || retire;
  assign move = slot_free && !storage_empty && (done & move_at) != '0;
  assign bypass = !slot_valid && storage_empty && in_valid && in_category != CATEGORY_REQUEST;
  assign slot_load = move || bypass;

  // Read the oldest stored record through a one-hot copy of move_ptr
  entry_t stored_source;

  always_comb begin
    stored_source = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (move_at[k]) begin
        stored_source = stored_source | store[k];
      end
    end
  end

  // A record that passes to the slot finds its index, tag, quality and common
  // fields in its entry already, and takes the rest from the input register and
  // its classification
  always_comb begin
    source = stored_source;
    if (!source_stored) begin
      source.common.seq = in_entry.common.seq;
      source.common.category = in_entry.common.category;
      source.common.canonical = in_entry.common.canonical;
      source.outcome = OUT_NONE;
      source.detail.unsorted = in_entry.detail.unsorted;
      source.detail.paired = in_entry.detail.paired;
      source.detail.mate_mapped = in_entry.detail.mate_mapped;
      source.detail.first = in_entry.detail.first;
      source.detail.mate_strand = in_entry.detail.mate_strand;
      source.detail.mate = in_entry.detail.mate;
    end
  end

  // The pair fields come from storage alone, because a record that passes to the
  // slot made no request
  logic [31:0]        pair_mate_position;
  logic [31:0]        pair_position;
  logic               pair_strand;
  logic               pair_mate_strand;

  assign pair_position = stored_source.common.position;
  assign pair_mate_position = stored_source.detail.mate;
  assign pair_strand = stored_source.common.strand;
  assign pair_mate_strand = stored_source.detail.mate_strand;

  assert property (@(posedge clk) disable iff (rst !== 1'b0) source_stored != storage_empty);

  // storage control
  logic allocate;

  assign allocate = in_valid && !bypass;

  // Find the beat of the oldest stored record, for the retire order. It is read only
  // while the lane holds a record, when no input record passes to the slot.
  logic [3:0] after_move_ptr;
  logic [7:0] seq_in_place;

  assign after_move_ptr = wrap(5'(move_ptr) + 5'd1);

  // Every input record takes the entry at alloc_ptr. One that passes to the slot
  // leaves it at once, so both pointers step. A beat accepted meanwhile writes its
  // index, tag and quality into the entry after it.
  logic [3:0] early_ptr;

  assign early_ptr = in_valid ? wrap(5'(alloc_ptr) + 5'd1) : alloc_ptr;
  assign seq_in_place = in_valid && alloc_ptr == move_ptr ? beat_seq : store[move_ptr].common.seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ptr <= 4'd0;
      move_ptr <= 4'd0;
      move_at <= DEPTH'(1);
      source_stored <= 1'b0;
      storage_count <= 5'd0;
      done <= '1;
      waiting <= '0;
      relevant <= '0;
    end else begin
      if (in_valid) begin
        alloc_ptr <= early_ptr;
      end
      if (move || bypass) begin
        move_ptr <= after_move_ptr;
        move_at <= {move_at[DEPTH-2:0], move_at[DEPTH-1]};
      end
      storage_count <= storage_count_next;
      source_stored <= storage_count_next != 5'd0;
      if (complete) begin
        done <= done | complete_at;
      end
      if (grant) begin
        waiting <= waiting & ~cand_at;
      end
      if (move) begin
        relevant[move_ptr] <= 1'b0;
      end
      if (in_valid) begin
        done[alloc_ptr] <= in_category != CATEGORY_REQUEST;
        waiting[alloc_ptr] <= input_request;
        relevant[alloc_ptr] <= allocate && carries_position(in_category);
      end
    end
  end

  // Write records and results into their entries. Every return writes the outcome,
  // tag and quality, a PARK_EVICT the rest too, and only that return writes the
  // evicted bits, which need no multiplexer.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic         write_early;
    logic         write_new;
    logic         write_result;
    logic         class_clock;
    logic         record_clock;
    logic         low_clock;
    logic         outcome_clock;
    logic         mid_clock;
    logic         high_clock;
    logic [11:0]  class_q;
    logic [94:0]  record_q;
    logic [2:0]   outcome_q;
    logic [51:0]  low_q;
    logic [48:0]  mid_q;
    logic [24:0]  high_q;

    // The entry at alloc_ptr is always free, so the input record is written there
    // even when it passes to the slot
    assign write_early = rec_load && early_ptr == 4'(k);
    assign write_new = in_valid && alloc_ptr == 4'(k);
    assign write_result = arriving && arriving_at[k];

    dup_clock_gate u_class_gate (
      .clock       (clk),
      .enable      (write_new),
      .scan_en     (scan_en),
      .gated_clock (class_clock)
    );

    dup_clock_gate u_record_gate (
      .clock       (clk),
      .enable      (write_early),
      .scan_en     (scan_en),
      .gated_clock (record_clock)
    );

    dup_clock_gate u_low_gate (
      .clock       (clk),
      .enable      (write_early || write_result),
      .scan_en     (scan_en),
      .gated_clock (low_clock)
    );

    dup_clock_gate u_outcome_gate (
      .clock       (clk),
      .enable      (write_new || write_result),
      .scan_en     (scan_en),
      .gated_clock (outcome_clock)
    );

    dup_clock_gate u_mid_gate (
      .clock       (clk),
      .enable      (write_new || (write_result && arriving_full)),
      .scan_en     (scan_en),
      .gated_clock (mid_clock)
    );

    dup_clock_gate u_high_gate (
      .clock       (clk),
      .enable      (write_result && arriving_full),
      .scan_en     (scan_en),
      .gated_clock (high_clock)
    );

    always_ff @(posedge class_clock) begin
      class_q <= in_entry[235:224];
    end

    always_ff @(posedge record_clock) begin
      record_q <= accepted[223:129];
    end

    always_ff @(posedge low_clock) begin
      if (write_early) begin
        low_q <= accepted[51:0];
      end else begin
        low_q <= return_data[51:0];
      end
    end

    always_ff @(posedge outcome_clock) begin
      if (write_new) begin
        outcome_q <= OUT_NONE;
      end else begin
        outcome_q <= arriving_outcome;
      end
    end

    always_ff @(posedge mid_clock) begin
      if (write_new) begin
        mid_q <= in_entry[100:52];
      end else begin
        mid_q <= return_data[100:52];
      end
    end

    always_ff @(posedge high_clock) begin
      high_q <= return_data[125:101];
    end

    assign store[k] = {class_q, record_q, outcome_q, high_q, mid_q, low_q};
  end

  // Pair the record with the parked mate
  common_t        own;
  detail_t        detail;
  parked_t        mate;
  hit_t           hit;
  logic           own_canonical;
  logic [31:0]    canonical_position;
  logic           canonical_strand;
  logic [31:0]    other_position;
  logic           other_strand;
  logic [32:0]    forward_span;
  logic           own_low;
  logic [31:0]    index_low;
  logic [31:0]    index_high;
  logic           index_far;
  logic [2:0]     outcome;

  assign own = source.common;
  assign detail = source.detail;
  assign outcome = source.outcome;
  assign mate = stored_source.detail;
  assign hit = stored_source.detail[51:0];

  assign own_canonical = stored_source.common.canonical;
  assign canonical_position = own_canonical ? pair_position : pair_mate_position;
  assign canonical_strand = own_canonical ? pair_strand : pair_mate_strand;
  assign other_position = own_canonical ? pair_mate_position : pair_position;
  assign other_strand = own_canonical ? pair_mate_strand : pair_strand;

  // Order the pair indices of a HIT. A negative span of -65,536 or beyond has
  // bits 32:16 other than all ones, or all ones over a zero low half.
  assign forward_span = {1'b0, hit.index} - {1'b0, stored_source.index};
  assign own_low = !forward_span[32];
  assign index_low = own_low ? stored_source.index : hit.index;
  assign index_high = own_low ? hit.index : stored_source.index;
  assign index_far = own_low ? forward_span[31:16] != 16'd0
                             : forward_span[32:16] != '1 || forward_span[15:0] == 16'd0;

  // Form the head's operations and spill word. A HIT keeps the PAIR word, from which
  // the slot's outputs derive the pair operation, because a record that forms one
  // spills nothing. A fragment keeps the record word and takes its score from the
  // quality field, so that the late order check chooses no layout.
  // Bits 191:184 and bits 3:2 of the kind are zero in every word that a lane forms,
  // so the slot leaves them out.
  /* verilator lint_off UNUSEDSIGNAL */
  spill_record_t  record_word;
  spill_parked_t  parked_word;
  spill_pair_t    pair_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]     next_kind;
  logic           next_second;
  logic           next_count;
  logic           ends_equal;

  assign ends_equal = stored_source.detail.equal;
  logic           next_spill_valid;
  logic [183:0]   next_extra;

  always_comb begin
    record_word = '0;
    record_word.kind = SPILL_RECORD;
    record_word.library_id = own.library_id;
    record_word.strand = own.strand;
    record_word.position = own.position;
    record_word.quality = detail.quality;
    record_word.index = source.index;
    record_word.name_hash = {detail.tag, own.hash_low};
    record_word.flags = {3'b000, detail.first, detail.mate_mapped, detail.paired};
    record_word.mate_strand = detail.mate_strand;
    record_word.mate_position = detail.mate;

    parked_word = '0;
    parked_word.kind = SPILL_PARKED;
    parked_word.reason = REASON_STALE;
    parked_word.bank = own.hash_low[11:8];
    parked_word.set = own.hash_low[7:0];
    parked_word.tag = mate.tag;
    parked_word.index = mate.index;
    parked_word.quality = mate.quality;
    parked_word.mate_position = mate.mate_position;
    parked_word.strand = mate.strand;
    parked_word.mate_strand = mate.mate_strand;
    parked_word.library_id = mate.library_id;

    pair_word = '0;
    pair_word.kind = SPILL_PAIR;
    pair_word.reason = REASON_INDEX;
    pair_word.library_id = own.library_id;
    pair_word.position = canonical_position;
    pair_word.strand = canonical_strand;
    pair_word.other_position = other_position;
    pair_word.other_strand = other_strand;
    pair_word.score = hit.score;
    pair_word.index_low = index_low;
    pair_word.index_high = index_high;

    next_kind = OP_NONE;
    next_second = 1'b0;
    next_count = 1'b0;
    next_spill_valid = 1'b0;
    case (own.category)
      CATEGORY_MARK: begin
        next_kind = OP_MARK;
      end
      CATEGORY_FRAG: begin
        next_kind = OP_FRAG;
      end
      CATEGORY_SPILL: begin
        next_spill_valid = 1'b1;
      end
      CATEGORY_INSERT: begin
        next_kind = OP_REG;
        next_spill_valid = 1'b1;
      end
      CATEGORY_REQUEST: begin
        next_kind = OP_REG;
        case (outcome)
          OUT_PARK: begin
            next_count = own.canonical;
          end
          OUT_PARK_EVICT, OUT_COLLISION: begin
            next_spill_valid = 1'b1;
            next_count = own.canonical;
          end
          OUT_HIT: begin
            if (index_far) begin
              next_spill_valid = 1'b1;
              next_count = own.canonical;
            end else begin
              next_kind = own_canonical ? OP_PAIR : OP_REG;
              next_second = !own_canonical;
              next_count = own_canonical && ends_equal;
            end
          end
          default: begin
          end
        endcase
      end
      default: begin
      end
    endcase

    // Choose the layout by the outcome alone, which is none for every record that
    // made no request, to keep the late order check off these multiplexers
    next_extra = record_word[183:0];
    case (own.category)
      CATEGORY_SPILL: next_extra[7:4] = detail.unsorted ? REASON_UNSORTED : REASON_WINDOW;
      CATEGORY_INSERT: next_extra[7:4] = REASON_INSERT;
      default: next_extra[7:4] = REASON_COLLISION;
    endcase
    case (outcome)
      OUT_PARK_EVICT: begin
        next_extra = parked_word[183:0];
      end
      OUT_HIT: begin
        next_extra = pair_word[183:0];
      end
      default: begin
      end
    endcase
  end

  // Decode the group banks of the head's operations before they reach the retire
  // decision
  logic [7:0] next_bank0;
  logic [7:0] next_bank1;

  always_comb begin
    next_bank0 = '0;
    next_bank1 = '0;
    if (next_kind == OP_REG || next_kind == OP_FRAG || next_kind == OP_PAIR) begin
      next_bank0[{own.strand, own.position[1:0]}] = 1'b1;
    end
    if (next_second) begin
      next_bank1[{canonical_strand, canonical_position[1:0]}] = 1'b1;
    end
  end

  // head slot
  logic         slot_clock;
  logic [7:0]   slot_seq;
  logic [2:0]   slot_kind;
  logic         slot_second;
  logic         slot_count;
  logic [7:0]   slot_bank0;
  logic [7:0]   slot_bank1;
  logic         slot_spill_valid;
  logic         slot_status;
  logic         slot_end;
  logic         slot_collision;
  logic         slot_relevant;
  logic [7:0]   slot_library;
  logic [31:0]  slot_position;
  logic         slot_strand;
  logic [9:0]   slot_offset;
  logic [31:0]  slot_sort_position;
  logic         slot_holds_position;
  logic [31:0]  slot_index;
  logic [183:0] slot_extra;
  logic [183:4] slot_extra_high;
  logic [1:0]   slot_extra_kind;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
    end else if (slot_free) begin
      slot_valid <= slot_load;
    end
  end

  dup_clock_gate u_slot_gate (
    .clock       (clk),
    .enable      (slot_load),
    .scan_en     (scan_en),
    .gated_clock (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    slot_seq <= own.seq;
    slot_kind <= next_kind;
    slot_second <= next_second;
    slot_count <= next_count;
    slot_bank0 <= next_bank0;
    slot_bank1 <= next_bank1;
    slot_offset <= stored_source.common.sort_offset;
    slot_spill_valid <= next_spill_valid;
    slot_status <= own.category == CATEGORY_STATUS;
    slot_end <= own.category == CATEGORY_END;
    slot_collision <= own.category == CATEGORY_REQUEST && outcome == OUT_COLLISION;
    slot_relevant <= carries_position(own.category);
    slot_library <= own.library_id;
    slot_position <= own.position;
    slot_strand <= own.strand;
    slot_index <= source.index;
    slot_extra_high <= next_extra[183:4];
    slot_extra_kind <= next_extra[1:0];
  end

  assign slot_holds_position = slot_valid && slot_relevant;

  // Form the sort position after the slot, where the group allocator takes it
  // late in the cycle
  assign slot_sort_position = sort_position_of(slot_position, {{4{slot_offset[9]}}, slot_offset});

  // Derive the pair operation from the PAIR word. The two differences are formed
  // here, after the slot, because the group allocator takes the operation's data
  // late in the cycle.
  logic          slot_pair_first;
  spill_record_t slot_record;
  spill_pair_t   slot_pair;
  logic [15:0]   slot_other_delta;
  logic [15:0]   slot_index_delta;

  assign slot_pair_first = slot_kind == OP_PAIR;
  assign slot_extra = {slot_extra_high, 2'b00, slot_extra_kind};
  assign slot_record = {8'd0, slot_extra};
  assign slot_pair = {8'd0, slot_extra};
  assign slot_other_delta = 16'(slot_pair.position - slot_pair.other_position);
  assign slot_index_delta = 16'(slot_pair.index_high - slot_pair.index_low);

  always_comb begin
    head_op0.kind = slot_kind;
    head_op0.library_id = slot_library;
    head_op0.position = slot_position;
    head_op0.strand = slot_strand;
    head_op0.sort_position = slot_sort_position;
    head_op0.index = slot_pair_first ? slot_pair.index_low : slot_index;
    head_op0.score = slot_pair_first ? slot_pair.score : 17'd0;
    if (slot_kind == OP_FRAG) begin
      head_op0.score = {1'b0, slot_record.quality};
    end
    head_op0.other_delta = slot_pair_first ? slot_other_delta : 16'd0;
    head_op0.other_strand = slot_pair_first && slot_pair.other_strand;
    head_op0.index_delta = slot_pair_first ? slot_index_delta : 16'd0;
    head_op0.count = slot_count;

    head_op1.kind = slot_second ? OP_PAIR : OP_NONE;
    head_op1.library_id = slot_library;
    head_op1.position = slot_pair.position;
    head_op1.strand = slot_pair.strand;
    head_op1.sort_position = slot_sort_position;
    head_op1.index = slot_pair.index_low;
    head_op1.score = slot_pair.score;
    head_op1.other_delta = slot_other_delta;
    head_op1.other_strand = slot_pair.other_strand;
    head_op1.index_delta = slot_index_delta;
    head_op1.count = 1'b1;
  end

  // Register the head's presence and beat as they will stand after this edge, to
  // keep their multiplexers off the start of the retire decision. A lane that
  // holds nothing takes the input record as its head, whether it passes to the
  // slot or not, so the classification stays off these registers too. Each next
  // state is formed for both retire outcomes and chosen by retire at the end,
  // and the beats of both are offered to the allocator.
  logic       lane_empty;
  logic       move_ready;
  logic       move_keep;
  logic [7:0] seq_after_move;
  logic [4:0] count_keep;
  logic [4:0] count_go;
  logic       valid_keep;
  logic       valid_go;

  assign lane_empty = !slot_valid && storage_empty;
  assign move_ready = !storage_empty && (done & move_at) != '0;
  assign move_keep = !slot_valid && move_ready;

  assign count_keep = storage_count + 5'(allocate) - 5'(move_keep);
  assign count_go = storage_count + 5'(allocate) - 5'(move_ready);
  assign storage_count_next = retire ? count_go : count_keep;

  assign valid_keep = slot_valid || move_keep || storage_count + 5'(in_valid) - 5'(move_keep) != 5'd0;
  assign valid_go = move_ready || storage_count + 5'(in_valid) - 5'(move_ready) != 5'd0;

  assign seq_after_move = move_ready ? own.seq : seq_in_place;
  assign head_seq_go = lane_empty ? beat_seq : seq_after_move;
  assign head_seq_keep = lane_empty ? beat_seq : (slot_valid ? slot_seq : seq_after_move);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (lane_empty) begin
      head_valid <= in_valid;
    end else begin
      head_valid <= retire ? valid_go : valid_keep;
    end
  end

  always_ff @(posedge clk) begin
    head_seq <= retire ? head_seq_go : head_seq_keep;
  end

  assign head_done = slot_valid;
  assign head_spill_valid = slot_spill_valid;
  assign head_spill = {8'd0, slot_extra};
  assign head_status_request = slot_status;
  assign head_end_of_shard = slot_end;
  assign head_collision = slot_collision;
  assign head_bank0 = slot_bank0;
  assign head_bank1 = slot_bank1;

  // Report a lower bound of the sort positions that the lane holds. They rise in
  // record order, so the oldest such record bounds them all. Its position is taken
  // when it reaches the slot, or when it enters a lane that holds none, and kept
  // in between.
  logic lane_holds_position;

  assign lane_holds_position = relevant != '0 || slot_holds_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      oldest_valid <= 1'b0;
      oldest_pos <= 32'd0;
    end else begin
      oldest_valid <= lane_holds_position;
      if (slot_holds_position) begin
        oldest_pos <= slot_sort_position;
      end else if (!lane_holds_position && in_valid) begin
        oldest_pos <= order_position;
      end
    end
  end

  // Eviction slots and their credits. A visit takes a free slot as it issues,
  // which notes its bank and set, and holds it until a VISIT_KEEP return or until
  // its PARKED word leaves. A return belongs to the older visit in flight, and
  // the older word leaves first.
  assign evict_free_pick = evict_busy[0];
  assign evict_arrive_pick = evict_flying[evict_older] ? evict_older : !evict_older;
  assign evict_out_pick = evict_held[evict_older] ? evict_older : !evict_older;
  assign evict_valid = evict_held != '0;
  assign evict_pop = evict_valid && evict_ready;
  assign evict_space = evict_busy != '1;
  assign evict_idle = evict_busy == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      evict_busy <= '0;
      evict_flying <= '0;
      evict_held <= '0;
      evict_older <= 1'b0;
    end else begin
      if (visit_valid) begin
        evict_busy[evict_free_pick] <= 1'b1;
        evict_flying[evict_free_pick] <= 1'b1;
        evict_older <= !evict_free_pick;
      end
      if (return_valid && arriving_visit) begin
        evict_flying[evict_arrive_pick] <= 1'b0;
      end
      if (evict_push) begin
        evict_held[returned_slot] <= 1'b1;
      end
      if (visit_kept) begin
        evict_busy[returned_slot] <= 1'b0;
      end
      if (evict_pop) begin
        evict_held[evict_out_pick] <= 1'b0;
        evict_busy[evict_out_pick] <= 1'b0;
      end
    end
  end

  for (genvar k = 0; k < EVICT_DEPTH; k++) begin : g_evicted
    logic        note_clock;
    logic        evict_clock;
    visit_note_t note_q;
    parked_t     entry_q;

    dup_clock_gate u_note_gate (
      .clock       (clk),
      .enable      (visit_valid && evict_free_pick == 1'(k)),
      .scan_en     (scan_en),
      .gated_clock (note_clock)
    );

    dup_clock_gate u_gate (
      .clock       (clk),
      .enable      (evict_arriving && evict_arrive_pick == 1'(k)),
      .scan_en     (scan_en),
      .gated_clock (evict_clock)
    );

    always_ff @(posedge note_clock) begin
      note_q <= {visit_drain, visit_set[8], visit_bank, visit_set[7:0]};
    end

    always_ff @(posedge evict_clock) begin
      entry_q <= return_data[125:0];
    end

    assign evicted[k] = {note_q, entry_q};
  end

  always_comb begin
    parked_t        entry;
    spill_parked_t  word;

    evict_out = evicted[evict_out_pick];
    entry = evict_out.entry;
    word = '0;
    word.kind = SPILL_PARKED;
    word.reason = evict_out.drain ? REASON_DRAIN : REASON_SWEEP;
    word.bank = evict_out.place[11:8];
    word.set = evict_out.place[7:0];
    word.tag = entry.tag;
    word.index = entry.index;
    word.quality = entry.quality;
    word.mate_position = entry.mate_position;
    word.strand = entry.strand;
    word.mate_strand = entry.mate_strand;
    word.library_id = entry.library_id;
    evict_word = word;
  end

  // A visit always finds a free eviction slot
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(visit_valid && evict_busy == '1));

  // Every request return finds its entry
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(arriving && arriving_at == '0));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(allocate && storage_count == 5'(DEPTH)));

endmodule
