// Record lane

module dup_lane
  import dup_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // record port
  input  logic                  rec_load,
  input  descriptor_t           rec_descriptor,
  input  logic [7:0]            beat_seq,

  // settings in force
  input  logic [8:0]            window,
  input  logic [15:0]           max_insert,
  input  logic                  marking_enable,

  // stream order across the beat
  output logic                  in_present,
  output logic [1:0]            in_kind,
  output logic [7:0]            in_address,
  output logic [31:0]           in_data,
  output logic                  order_valid,
  output logic [31:0]           order_position,
  input  logic                  unsorted,

  // allocation
  output logic                  cand_valid,
  output logic [3:0]            cand_bank,
  output logic [7:0]            cand_set,
  output logic [7:0]            cand_seq,
  output logic [15:0]           waiting_banks,
  input  logic                  grant,

  // sweeper visits
  input  logic                  visit_valid,
  input  logic [3:0]            visit_bank,
  input  logic [7:0]            visit_set,
  input  logic                  visit_drain,
  input  logic [32:0]           visit_threshold,
  output logic                  evict_space,
  output logic                  evict_idle,

  // request bus
  output logic                  request_valid,
  output logic [3:0]            request_bank,
  output logic                  request_visit,
  output logic                  request_drain,
  output logic [7:0]            request_set,
  output logic [125:0]          request_entry,
  output logic [32:0]           request_threshold,

  // return bus
  input  logic                  return_valid,
  input  logic [128:0]          return_data,

  // reorder buffer head
  output logic                  head_valid,
  output logic                  head_done,
  output logic [7:0]            head_seq,
  output group_op_t             head_op0,
  output group_op_t             head_op1,
  output logic                  head_spill_valid,
  output logic [191:0]          head_spill,
  output logic                  head_status_request,
  output logic                  head_end_of_shard,
  output logic                  head_collision,
  input  logic                  retire,

  // oldest record with work in flight
  output logic                  oldest_valid,
  output logic [31:0]           oldest_pos,

  // eviction stream
  output logic                  evict_valid,
  output logic [191:0]          evict_word,
  input  logic                  evict_ready
);

  localparam logic [2:0] CATEGORY_NONE    = 3'd0;
  localparam logic [2:0] CATEGORY_MARK    = 3'd1;
  localparam logic [2:0] CATEGORY_SPILL   = 3'd2;
  localparam logic [2:0] CATEGORY_INSERT  = 3'd3;
  localparam logic [2:0] CATEGORY_FRAG    = 3'd4;
  localparam logic [2:0] CATEGORY_REQUEST = 3'd5;
  localparam logic [2:0] CATEGORY_STATUS  = 3'd6;
  localparam logic [2:0] CATEGORY_END     = 3'd7;

  localparam int FLIGHT_DEPTH = 8;
  localparam int EVICT_DEPTH = 4;

  typedef struct packed {
    logic [7:0]         library_id;
    logic               mate_strand;
    logic               strand;
    logic [31:0]        mate_position;
    logic [31:0]        position;
    logic [15:0]        quality;
    logic [31:0]        index;
    logic [47:0]        name_hash;
    logic signed [13:0] sort_offset;
  } body_t;

  typedef struct packed {
    logic [7:0] seq;
    logic [2:0] category;
    logic       unsorted;
    logic [5:0] flags;
    body_t      body;
  } record_t;

  typedef struct packed {
    logic [7:0]  library_id;
    logic        mate_strand;
    logic        strand;
    logic [31:0] mate_position;
    logic [15:0] quality;
    logic [31:0] index;
    logic [35:0] tag;
  } parked_t;

  typedef struct packed {
    logic [3:0]  bank;
    logic [7:0]  set;
    parked_t     entry;
    logic [31:0] position;
    logic [13:0] sort_offset;
  } request_t;

  typedef struct packed {
    logic        visit;
    logic        cancelled;
    logic        drain;
    logic [3:0]  bank;
    logic [7:0]  set;
  } flight_t;

  typedef struct packed {
    logic         drain;
    logic [3:0]   bank;
    logic [7:0]   set;
    parked_t      entry;
  } eviction_t;

  typedef struct packed {
    logic [31:0] position;
    logic        strand;
    logic [31:0] index;
    logic [16:0] score;
    logic [15:0] other_delta;
    logic        other_strand;
    logic [15:0] index_delta;
  } pair_part_t;

  function automatic logic [31:0] sort_position_of(input logic [31:0] position, input logic [13:0] offset);
    return position + {{18{offset[13]}}, offset};
  endfunction

  function automatic request_t request_of(input body_t record);
    request_t request;

    request.bank = record.name_hash[11:8];
    request.set = record.name_hash[7:0];
    request.entry = {record.library_id, record.mate_strand, record.strand, record.mate_position,
                     record.quality, record.index, record.name_hash[47:12]};
    request.position = record.position;
    request.sort_offset = record.sort_offset;
    return request;
  endfunction

  function automatic logic carries_position(input logic [2:0] category);
    return category == CATEGORY_REQUEST || category == CATEGORY_INSERT || category == CATEGORY_FRAG;
  endfunction

  // input register
  logic        in_valid;
  logic        in_clock;
  descriptor_t in_descriptor;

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
    in_descriptor <= rec_descriptor;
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
  logic [32:0]        insert_size;
  logic               insert_miss;
  logic [2:0]         in_category;
  record_t            in_record;
  logic               possible_request;
  logic               input_request;

  assign marked_at_once = !marking_enable || in_descriptor.unmapped || in_descriptor.secondary
                        || in_descriptor.qc_fail;
  assign paired_mapped = in_descriptor.paired && in_descriptor.mate_mapped;
  assign order_valid = in_valid && in_descriptor.kind == KIND_RECORD && !marked_at_once;
  assign offset = {in_descriptor.sort_offset[13], in_descriptor.sort_offset};
  assign window_miss = offset > $signed({6'd0, window}) || offset < -$signed({6'd0, window});
  assign insert_gap = $signed({1'b0, in_descriptor.mate_position}) - $signed({1'b0, in_descriptor.position});
  assign insert_size = insert_gap < 0 ? 33'(-insert_gap) : 33'(insert_gap);
  assign insert_miss = insert_size > {17'd0, max_insert};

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

  always_comb begin
    in_record.seq = beat_seq;
    in_record.category = in_category;
    in_record.unsorted = unsorted;
    in_record.flags = in_descriptor[7:2];
    in_record.body.library_id = in_descriptor.library_id;
    in_record.body.mate_strand = in_descriptor.mate_strand;
    in_record.body.strand = in_descriptor.strand;
    in_record.body.mate_position = in_descriptor.mate_position;
    in_record.body.position = in_descriptor.position;
    in_record.body.quality = in_descriptor.quality;
    in_record.body.index = in_descriptor.index;
    in_record.body.name_hash = in_descriptor.name_hash;
    in_record.body.sort_offset = in_descriptor.sort_offset;
  end

  assign order_position = sort_position_of(in_record.body.position, in_record.body.sort_offset);
  assign possible_request = order_valid && paired_mapped;
  assign input_request = in_valid && in_category == CATEGORY_REQUEST;

  // reorder buffer storage
  record_t      record_store [ROB_DEPTH];
  logic [128:0] result_store [ROB_DEPTH];
  logic [ROB_DEPTH-1:0] done;
  logic [ROB_DEPTH-1:0] waiting;
  logic [ROB_DEPTH-1:0] relevant;
  logic [3:0]   alloc_ptr;
  logic [3:0]   move_ptr;
  logic [4:0]   storage_count;
  logic         storage_empty;

  assign storage_empty = storage_count == 5'd0;

  // candidate register: the oldest request not yet issued
  logic         cand_held;
  logic [3:0]   cand_index;
  request_t     cand_request;
  logic [7:0]   cand_held_seq;
  request_t     in_request;

  // Offer the input record as soon as it may need a request. One that turns out to be
  // spilled is still issued, as an access that changes nothing, so that the allocator's
  // buffer model stays exact.
  assign in_request = request_of(in_record.body);
  assign cand_valid = cand_held || possible_request;
  assign cand_bank = cand_held ? cand_request.bank : in_request.bank;
  assign cand_set = cand_held ? cand_request.set : in_request.set;
  assign cand_seq = cand_held ? cand_held_seq : beat_seq;

  // Collect the banks of every waiting request, counting a possible one in the input register
  always_comb begin
    waiting_banks = possible_request ? 16'(1) << in_request.bank : 16'd0;
    for (int k = 0; k < ROB_DEPTH; k++) begin
      if (waiting[k]) begin
        waiting_banks[record_store[k].body.name_hash[11:8]] = 1'b1;
      end
    end
  end

  // Find the next waiting request behind the candidate
  logic       next_found;
  logic [3:0] next_index;
  body_t      next_body;
  logic [7:0] next_seq;

  always_comb begin
    next_found = 1'b0;
    next_index = 4'd0;
    for (int n = 1; n < ROB_DEPTH; n++) begin
      logic [3:0] k;

      k = cand_index + 4'(n);
      if (!next_found && waiting[k]) begin
        next_found = 1'b1;
        next_index = k;
      end
    end
    next_body = record_store[next_index].body;
    next_seq = record_store[next_index].seq;
  end

  // Issue a granted request or a sweeper visit
  logic issue_from_cand;
  logic issue_from_input;
  logic issue_load;
  logic cand_load;
  logic cand_from_storage;
  logic issue_cancelled;

  assign issue_from_cand = grant && cand_held;
  assign issue_from_input = grant && !cand_held;
  assign issue_load = grant || visit_valid;
  assign cand_from_storage = issue_from_cand && next_found;
  assign cand_load = cand_from_storage || (input_request && !issue_from_input && (!cand_held || grant));
  assign issue_cancelled = issue_from_input && !input_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_held <= 1'b0;
    end else if (issue_from_cand) begin
      cand_held <= next_found || input_request;
    end else if (input_request && !issue_from_input) begin
      cand_held <= 1'b1;
    end
  end

  logic cand_clock;

  dup_clock_gate u_cand_gate (
    .clock       (clk),
    .enable      (cand_load),
    .scan_en     (scan_en),
    .gated_clock (cand_clock)
  );

  always_ff @(posedge cand_clock) begin
    if (cand_from_storage) begin
      cand_index <= next_index;
      cand_request <= request_of(next_body);
      cand_held_seq <= next_seq;
    end else begin
      cand_index <= alloc_ptr;
      cand_request <= in_request;
      cand_held_seq <= beat_seq;
    end
  end

  // issue register
  logic issue_clock;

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

  request_t issued;

  assign issued = cand_held ? cand_request : in_request;

  always_ff @(posedge issue_clock) begin
    if (grant) begin
      request_bank <= issued.bank;
      request_visit <= issue_cancelled;
      request_drain <= 1'b0;
      request_set <= issued.set;
      request_entry <= issued.entry;
      if (issue_cancelled) begin
        request_threshold <= {1'b1, 32'd0};
      end else begin
        request_threshold <= {1'b0, sort_position_of(issued.position, issued.sort_offset)} - 33'(window);
      end
    end else begin
      request_bank <= visit_bank;
      request_visit <= 1'b1;
      request_drain <= visit_drain;
      request_set <= visit_set;
      request_threshold <= visit_threshold;
    end
  end

  // Note every issue, so that its return finds its entry
  flight_t    flight [FLIGHT_DEPTH];
  logic [2:0] flight_head;
  logic [2:0] flight_tail;
  logic [3:0] flight_count;
  flight_t    flight_in;
  flight_t    flight_out;
  logic       flight_pop;

  always_comb begin
    flight_in.visit = !grant || issue_cancelled;
    flight_in.cancelled = issue_cancelled;
    flight_in.drain = visit_drain;
    flight_in.bank = visit_bank;
    flight_in.set = grant ? {4'd0, issue_from_cand ? cand_index : alloc_ptr} : visit_set;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_head <= 3'd0;
      flight_tail <= 3'd0;
      flight_count <= 4'd0;
    end else begin
      flight_head <= flight_head + 3'(flight_pop);
      flight_tail <= flight_tail + 3'(issue_load);
      flight_count <= flight_count + 4'(issue_load) - 4'(flight_pop);
    end
  end

  for (genvar k = 0; k < FLIGHT_DEPTH; k++) begin : g_flight
    logic flight_clock;

    dup_clock_gate u_gate (
      .clock       (clk),
      .enable      (issue_load && flight_tail == 3'(k)),
      .scan_en     (scan_en),
      .gated_clock (flight_clock)
    );

    flight_t flight_q;

    always_ff @(posedge flight_clock) begin
      flight_q <= flight_in;
    end

    assign flight[k] = flight_q;
  end

  assign flight_out = flight[flight_head];

  // return register
  logic         returned;
  logic         return_clock;
  logic [2:0]   returned_outcome;
  parked_t      returned_entry;
  flight_t      returned_flight;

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
    {returned_outcome, returned_entry} <= return_data;
    returned_flight <= flight_out;
  end

  assign flight_pop = return_valid;

  // Complete the entry of a returned request
  logic       complete;
  logic [3:0] complete_index;
  logic       evict_push;
  logic       visit_kept;

  assign complete = returned && !returned_flight.visit;
  assign complete_index = returned_flight.set[3:0];
  assign evict_push = returned && returned_flight.visit && !returned_flight.cancelled
                    && returned_outcome == OUT_VISIT_EVICT;
  assign visit_kept = returned && returned_flight.visit && !returned_flight.cancelled
                    && returned_outcome == OUT_VISIT_KEEP;

  // Choose what enters the head slot: the oldest stored record, or the input record
  // when nothing is stored
  logic       slot_valid;
  logic       slot_free;
  logic       head_complete;
  logic       source_done;
  logic       slot_load;
  logic       move;
  logic       bypass;
  record_t    source_record;
  logic [128:0] source_result;

  assign slot_free = !slot_valid || retire;
  assign head_complete = done[move_ptr] || (complete && complete_index == move_ptr);
  assign source_done = storage_empty ? in_valid && in_category != CATEGORY_REQUEST : head_complete;
  assign slot_load = slot_free && source_done;
  assign move = slot_load && !storage_empty;
  assign bypass = slot_load && storage_empty;
  assign source_record = storage_empty ? in_record : record_store[move_ptr];
  assign source_result = (complete && complete_index == move_ptr)
                       ? {returned_outcome, returned_entry} : result_store[move_ptr];

  // storage control
  logic allocate;

  assign allocate = in_valid && !bypass;

  // Keep the beat of the oldest stored record in a register, for the retire order
  logic [7:0] stored_seq;
  logic [3:0] after_move_ptr;

  assign after_move_ptr = move_ptr + 4'd1;

  always_ff @(posedge clk) begin
    if (allocate && alloc_ptr == move_ptr + 4'(move)) begin
      stored_seq <= beat_seq;
    end else if (move) begin
      stored_seq <= record_store[after_move_ptr].seq;
    end else begin
      stored_seq <= record_store[move_ptr].seq;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ptr <= 4'd0;
      move_ptr <= 4'd0;
      storage_count <= 5'd0;
      done <= '0;
      waiting <= '0;
      relevant <= '0;
    end else begin
      alloc_ptr <= alloc_ptr + 4'(allocate);
      move_ptr <= move_ptr + 4'(move);
      storage_count <= storage_count + 5'(allocate) - 5'(move);
      if (complete) begin
        done[complete_index] <= 1'b1;
      end
      if (issue_from_cand) begin
        waiting[cand_index] <= 1'b0;
      end
      if (move) begin
        relevant[move_ptr] <= 1'b0;
      end
      if (allocate) begin
        done[alloc_ptr] <= in_category != CATEGORY_REQUEST;
        waiting[alloc_ptr] <= input_request && !issue_from_input;
        relevant[alloc_ptr] <= carries_position(in_category);
      end
    end
  end

  // Write records and results into their entries
  for (genvar k = 0; k < ROB_DEPTH; k++) begin : g_entry
    logic record_clock;
    logic result_clock;

    dup_clock_gate u_record_gate (
      .clock       (clk),
      .enable      (in_valid && alloc_ptr == 4'(k)),
      .scan_en     (scan_en),
      .gated_clock (record_clock)
    );

    record_t record_q;

    always_ff @(posedge record_clock) begin
      record_q <= in_record;
    end

    assign record_store[k] = record_q;

    dup_clock_gate u_result_gate (
      .clock       (clk),
      .enable      (complete && complete_index == 4'(k)),
      .scan_en     (scan_en),
      .gated_clock (result_clock)
    );

    logic [128:0] result_q;

    always_ff @(posedge result_clock) begin
      result_q <= {returned_outcome, returned_entry};
    end

    assign result_store[k] = result_q;
  end

  // Pair the record with the parked mate
  parked_t        mate;
  logic [2:0]     outcome;
  logic [31:0]    source_position;
  logic           own_canonical;
  logic [31:0]    canonical_position;
  logic           canonical_strand;
  logic [31:0]    other_position;
  logic           other_strand;
  logic           own_low;
  logic [31:0]    index_low;
  logic [31:0]    index_high;
  logic [31:0]    index_span;
  logic           index_far;
  logic [16:0]    score;

  body_t          source_body;

  assign source_body = source_record.body;
  assign outcome = source_result[128:126];
  assign mate = source_result[125:0];
  assign source_position = sort_position_of(source_body.position, source_body.sort_offset);
  assign own_canonical = {source_body.position, source_body.strand}
                      >= {source_body.mate_position, source_body.mate_strand};
  assign canonical_position = own_canonical ? source_body.position : source_body.mate_position;
  assign canonical_strand = own_canonical ? source_body.strand : source_body.mate_strand;
  assign other_position = own_canonical ? source_body.mate_position : source_body.position;
  assign other_strand = own_canonical ? source_body.mate_strand : source_body.strand;
  assign own_low = source_body.index <= mate.index;
  assign index_low = own_low ? source_body.index : mate.index;
  assign index_high = own_low ? mate.index : source_body.index;
  assign index_span = index_high - index_low;
  assign index_far = index_span[31:16] != 16'd0;
  assign score = {1'b0, source_body.quality} + {1'b0, mate.quality};

  // Form the head's operations and spill word
  group_op_t      own_op;
  pair_part_t     pair;
  group_op_t      pair_op;
  // Bits 191:184 are zero in every word that a lane forms, so the slot leaves them out.
  /* verilator lint_off UNUSEDSIGNAL */
  spill_record_t  record_word;
  spill_parked_t  parked_word;
  spill_pair_t    pair_word;
  /* verilator lint_on UNUSEDSIGNAL */
  group_op_t      next_op0;
  logic           next_pair;
  logic           next_spill_valid;
  logic [183:0]   next_spill;

  always_comb begin
    own_op = '0;
    own_op.library_id = source_body.library_id;
    own_op.position = source_body.position;
    own_op.strand = source_body.strand;
    own_op.sort_position = source_position;
    own_op.index = source_body.index;

    pair.position = canonical_position;
    pair.strand = canonical_strand;
    pair.index = index_low;
    pair.score = score;
    pair.other_delta = canonical_position[15:0] - other_position[15:0];
    pair.other_strand = other_strand;
    pair.index_delta = index_span[15:0];

    pair_op = own_op;
    pair_op.kind = OP_PAIR;
    pair_op.position = pair.position;
    pair_op.strand = pair.strand;
    pair_op.index = pair.index;
    pair_op.score = pair.score;
    pair_op.other_delta = pair.other_delta;
    pair_op.other_strand = pair.other_strand;
    pair_op.index_delta = pair.index_delta;

    record_word = '0;
    record_word.kind = SPILL_RECORD;
    record_word.flags = source_record.flags;
    record_word.library_id = source_body.library_id;
    record_word.strand = source_body.strand;
    record_word.mate_strand = source_body.mate_strand;
    record_word.position = source_body.position;
    record_word.mate_position = source_body.mate_position;
    record_word.quality = source_body.quality;
    record_word.index = source_body.index;
    record_word.name_hash = source_body.name_hash;

    parked_word = '0;
    parked_word.kind = SPILL_PARKED;
    parked_word.reason = REASON_STALE;
    parked_word.bank = source_body.name_hash[11:8];
    parked_word.set = source_body.name_hash[7:0];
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
    pair_word.library_id = source_body.library_id;
    pair_word.position = canonical_position;
    pair_word.strand = canonical_strand;
    pair_word.other_position = other_position;
    pair_word.other_strand = other_strand;
    pair_word.score = score;
    pair_word.index_low = index_low;
    pair_word.index_high = index_high;

    next_op0 = own_op;
    next_pair = 1'b0;
    next_spill_valid = 1'b0;
    next_spill = record_word[183:0];
    case (source_record.category)
      CATEGORY_MARK: begin
        next_op0.kind = OP_MARK;
      end
      CATEGORY_FRAG: begin
        next_op0.kind = OP_FRAG;
        next_op0.score = {1'b0, source_body.quality};
      end
      CATEGORY_SPILL: begin
        next_op0.kind = OP_NONE;
        next_spill_valid = 1'b1;
        next_spill[7:4] = source_record.unsorted ? REASON_UNSORTED : REASON_WINDOW;
      end
      CATEGORY_INSERT: begin
        next_op0.kind = OP_REG;
        next_spill_valid = 1'b1;
        next_spill[7:4] = REASON_INSERT;
      end
      CATEGORY_REQUEST: begin
        next_op0.kind = OP_REG;
        case (outcome)
          OUT_PARK_EVICT: begin
            next_spill_valid = 1'b1;
            next_spill = parked_word[183:0];
          end
          OUT_COLLISION: begin
            next_spill_valid = 1'b1;
            next_spill[7:4] = REASON_COLLISION;
          end
          OUT_HIT: begin
            if (index_far) begin
              next_spill_valid = 1'b1;
              next_spill = pair_word[183:0];
            end else if (own_canonical) begin
              next_op0 = pair_op;
            end else begin
              next_pair = 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
      default: begin
        next_op0.kind = OP_NONE;
      end
    endcase
  end

  // head slot
  logic         slot_clock;
  logic [7:0]   slot_seq;
  group_op_t    slot_op0;
  logic         slot_pair;
  pair_part_t   slot_pair_part;
  logic         slot_spill_valid;
  logic [183:0] slot_spill;
  logic [2:0]   slot_category;
  logic         slot_collision;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
    end else if (slot_free) begin
      slot_valid <= source_done;
    end
  end

  dup_clock_gate u_slot_gate (
    .clock       (clk),
    .enable      (slot_load),
    .scan_en     (scan_en),
    .gated_clock (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    slot_seq <= source_record.seq;
    slot_op0 <= next_op0;
    slot_pair <= next_pair;
    slot_pair_part <= pair;
    slot_spill_valid <= next_spill_valid;
    slot_spill <= next_spill;
    slot_category <= source_record.category;
    slot_collision <= source_record.category == CATEGORY_REQUEST && outcome == OUT_COLLISION;
  end

  // head outputs
  always_comb begin
    head_op1 = slot_op0;
    head_op1.kind = slot_pair ? OP_PAIR : OP_NONE;
    head_op1.position = slot_pair_part.position;
    head_op1.strand = slot_pair_part.strand;
    head_op1.index = slot_pair_part.index;
    head_op1.score = slot_pair_part.score;
    head_op1.other_delta = slot_pair_part.other_delta;
    head_op1.other_strand = slot_pair_part.other_strand;
    head_op1.index_delta = slot_pair_part.index_delta;
  end

  assign head_valid = slot_valid || !storage_empty;
  assign head_done = slot_valid;
  assign head_seq = slot_valid ? slot_seq : stored_seq;
  assign head_op0 = slot_op0;
  assign head_spill_valid = slot_spill_valid;
  assign head_spill = {8'd0, slot_spill};
  assign head_status_request = slot_category == CATEGORY_STATUS;
  assign head_end_of_shard = slot_category == CATEGORY_END;
  assign head_collision = slot_collision;

  // Report the sort position of the oldest record that still carries one
  logic        stored_found;
  logic [3:0]  stored_index;
  logic [31:0] stored_position;
  logic [13:0] stored_offset;

  assign stored_position = record_store[stored_index].body.position;
  assign stored_offset = record_store[stored_index].body.sort_offset;

  always_comb begin
    stored_found = 1'b0;
    stored_index = 4'd0;
    for (int n = 0; n < ROB_DEPTH; n++) begin
      logic [3:0] k;

      k = move_ptr + 4'(n);
      if (!stored_found && relevant[k]) begin
        stored_found = 1'b1;
        stored_index = k;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      oldest_valid <= 1'b0;
      oldest_pos <= 32'd0;
    end else if (slot_valid && carries_position(slot_category)) begin
      oldest_valid <= 1'b1;
      oldest_pos <= slot_op0.sort_position;
    end else begin
      oldest_valid <= stored_found;
      oldest_pos <= sort_position_of(stored_position, stored_offset);
    end
  end

  // eviction queue and its credits
  eviction_t  evicted [EVICT_DEPTH];
  logic [1:0] evict_head;
  logic [1:0] evict_tail;
  logic [2:0] evict_count;
  logic [2:0] credit_count;
  logic       evict_pop;
  eviction_t  evict_out;

  assign evict_valid = evict_count != 3'd0;
  assign evict_pop = evict_valid && evict_ready;
  assign evict_space = credit_count < 3'(EVICT_DEPTH);
  assign evict_idle = credit_count == 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      evict_head <= 2'd0;
      evict_tail <= 2'd0;
      evict_count <= 3'd0;
      credit_count <= 3'd0;
    end else begin
      evict_head <= evict_head + 2'(evict_pop);
      evict_tail <= evict_tail + 2'(evict_push);
      evict_count <= evict_count + 3'(evict_push) - 3'(evict_pop);
      credit_count <= credit_count + 3'(visit_valid) - 3'(visit_kept) - 3'(evict_pop);
    end
  end

  for (genvar k = 0; k < EVICT_DEPTH; k++) begin : g_evicted
    logic evict_clock;

    dup_clock_gate u_gate (
      .clock       (clk),
      .enable      (evict_push && evict_tail == 2'(k)),
      .scan_en     (scan_en),
      .gated_clock (evict_clock)
    );

    eviction_t evicted_q;

    always_ff @(posedge evict_clock) begin
      evicted_q <= {returned_flight.drain, returned_flight.bank, returned_flight.set, returned_entry};
    end

    assign evicted[k] = evicted_q;
  end

  always_comb begin
    parked_t        entry;
    spill_parked_t  word;

    evict_out = evicted[evict_head];
    entry = evict_out.entry;
    word = '0;
    word.kind = SPILL_PARKED;
    word.reason = evict_out.drain ? REASON_DRAIN : REASON_SWEEP;
    word.bank = evict_out.bank;
    word.set = evict_out.set;
    word.tag = entry.tag;
    word.index = entry.index;
    word.quality = entry.quality;
    word.mate_position = entry.mate_position;
    word.strand = entry.strand;
    word.mate_strand = entry.mate_strand;
    word.library_id = entry.library_id;
    evict_word = word;
  end

  // Returns arrive in issue order, exactly as noted
  logic return_is_visit;

  assign return_is_visit = returned_outcome == OUT_VISIT_KEEP || returned_outcome == OUT_VISIT_EVICT;

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(return_valid && flight_count == 4'd0));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(returned && returned_flight.visit != return_is_visit));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(in_valid && storage_count == 5'(ROB_DEPTH)));

endmodule
