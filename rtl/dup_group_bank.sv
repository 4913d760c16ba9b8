// Group bank

module dup_group_bank
  import dup_pkg::*;
#(
  parameter logic [2:0] BANK = 3'd0
)
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // init sweep
  input  logic                  init,
  input  logic [7:0]            init_set,

  // retired position and window
  input  logic [31:0]           retired_pos,
  input  logic [8:0]            window,
  input  logic                  close_all,

  // operation queue head
  input  logic                  op_valid,
  input  group_op_t             op,
  output logic                  op_ready,
  output logic                  oldest_valid,
  output logic [31:0]           oldest_pos,

  // marks
  output logic                  mark_valid,
  output logic                  mark_pair,
  output logic [32:0]           mark_word0,
  output logic [32:0]           mark_word1,
  input  logic                  mark_ready,

  // spill words
  output logic                  spill_valid,
  output logic [191:0]          spill_word,
  input  logic                  spill_ready,

  // status
  output logic                  refused,
  output logic                  idle
);

  // Take the init sweep through registers beside the bank, because the reset
  // unit sits at the west end of the strip. The ports open one cycle later to
  // match.
  logic       init_held;
  logic [7:0] init_set_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_held <= 1'b1;
      init_set_held <= 8'd0;
    end else begin
      init_held <= init;
      init_set_held <= init_set;
    end
  end

  localparam int MARK_DEPTH = 3;
  localparam int SPILL_DEPTH = 2;

  // The second mark of a pair is rebuilt from the first and the index delta as the
  // event leaves, to keep its adder off the SRAM read path.
  typedef struct packed {
    logic        pair;
    logic [32:0] word0;
    logic [15:0] index_delta;
  } mark_event_t;

  // Judge an anchor against a threshold that may be negative. The low bits of the
  // anchor are known before the SRAM read, so only the stored high bits are late.
  function automatic logic anchor_before(input logic [21:0] high, input logic [9:0] low, input logic [32:0] threshold);
    logic low_before;

    low_before = low < threshold[9:0];
    return !threshold[32] && (high < threshold[31:10] || (high == threshold[31:10] && low_before));
  endfunction

  // valid bits
  logic [255:0]         valid_bits;

  // decide stage
  logic                 d_valid;
  logic                 d_close;
  logic                 d_occupied;
  logic [7:0]           d_set;
  logic [1:0]           d_kind;
  group_op_t            d_op;
  logic [32:0]          d_threshold;
  logic [31:0]          d_other_position;
  logic [31:0]          d_index_high;
  logic                 set_valid;
  logic                 d_real;
  logic                 d_sweep;

  // write buffer
  logic [1:0]           buffer_head;
  logic [2:0]           buffer_count;
  logic [7:0]           buffer_set [BUFFER_SIZE];
  group_entry_t         buffer_entry [BUFFER_SIZE];
  logic [BUFFER_SIZE-1:0] buffer_used;
  logic [BUFFER_SIZE-1:0] buffer_hit;
  logic                   buffer_merge;
  logic                   buffer_pop;
  logic [BUFFER_SIZE-1:0] buffer_load;
  logic [BUFFER_SIZE-1:0] buffer_clock;
  logic [1:0]           buffer_tail;

  // output queues
  logic [1:0]           mark_head;
  logic [1:0]           mark_count;
  mark_event_t          mark_queue [MARK_DEPTH];
  logic [MARK_DEPTH-1:0] mark_load;
  logic [MARK_DEPTH-1:0] mark_clock;
  logic [1:0]           mark_tail;
  logic                 mark_pop;
  logic                 spill_head;
  logic [1:0]           spill_count;
  logic [191:0]         spill_queue [SPILL_DEPTH];
  logic [SPILL_DEPTH-1:0] spill_load;
  logic [SPILL_DEPTH-1:0] spill_clock;
  logic                 spill_tail;
  logic                 spill_pop;

  // sweeper
  logic [4:0]           sweep_block;
  logic [7:0]           sweep_visited;
  logic [7:0]           sweep_window;
  logic [2:0]           sweep_first;
  logic                 sweep_read;
  logic [32:0]          sweep_threshold;
  logic                 read_valid;
  logic                 read_kill;
  logic [7:0]           read_set;
  logic                 cand_valid;
  logic [7:0]           cand_set;
  logic [1:0]           cand_kind;
  logic                 cand_hit;
  logic                 cand_live;
  logic                 cand_load;
  logic                 presence_close;
  logic                 cand_clear;
  logic                 cand_clock;

  // list write
  logic                 list_write_valid;
  logic [7:0]           list_write_set;
  list_entry_t          list_write_data;
  logic                 list_clock;

  // macro ports
  logic                 group_enable;
  logic                 group_write;
  logic [7:0]           group_address;
  logic [127:0]         group_write_data;
  logic [127:0]         group_read_data;
  logic                 list_enable;
  logic                 list_write;
  logic [7:0]           list_address;
  logic [31:0]          list_write_word;
  logic [31:0]          list_read_data;

  // issue
  logic [7:0]           op_set;
  logic                 op_occupied;
  logic                 issue_ok;
  logic                 issue_cand;
  logic                 issue_op;
  logic                 issue;
  logic                 issue_read;
  logic [7:0]           issue_set;
  logic                 drain_write;
  logic                 decide_clock;

  assign d_real = d_valid & ~d_close;
  assign d_sweep = d_valid & d_close;
  assign op_set = op.position[9:2];

  // drop a sweeper candidate overtaken by an operation on its set
  assign cand_hit = d_real & (d_set == cand_set);
  assign cand_live = cand_valid & ~cand_hit;

  // leave room for the result of the stage ahead
  logic room_ok;

  assign room_ok = ({1'b0, buffer_count} + {3'b000, d_real} <= 4'(BUFFER_SIZE - 1))
                 & ({1'b0, mark_count} + {2'b00, d_valid} <= 3'(MARK_DEPTH - 1))
                 & ({1'b0, spill_count} + {2'b00, d_real} <= 3'(SPILL_DEPTH - 1));
  assign issue_ok = ~init_held & room_ok;

  // Operations go ahead of sweeper closes. An operation that finds its set
  // stale closes it on the spot, so a busy bank loses no close. op_ready leaves
  // init out, because no record is accepted before the sweep ends and the queue
  // stays empty until then.
  assign op_ready = room_ok;
  assign issue_op = op_ready & op_valid;
  assign issue_cand = issue_ok & cand_live & ~op_valid;
  assign issue = issue_cand | issue_op;
  assign issue_set = op_valid ? op_set : cand_set;

  // read the entry when the set may be occupied at decide
  // Look up both sets and choose late, so that the queue's valid stays off the
  // valid-bit multiplexer
  logic op_set_valid;
  logic cand_set_valid;

  assign op_set_valid = valid_bits[op_set];
  assign cand_set_valid = valid_bits[cand_set];
  assign set_valid = op_valid ? op_set_valid : cand_set_valid;
  assign op_occupied = op_set_valid | (d_real & (d_set == op_set));
  assign issue_read = issue_op ? op_occupied : issue_cand;

  // Decide occupancy a cycle early, from the valid bits as the stage ahead and
  // the sweeper leave them, to keep the valid-bit multiplexer off the SRAM path.
  logic issue_occupied;

  assign issue_occupied = (d_real & (d_set == issue_set))
                        | (set_valid & ~(d_sweep & (d_set == issue_set)) & ~(presence_close & (read_set == issue_set)));

  // drain the write buffer when the port is free
  assign drain_write = ~init_held & ~issue_read & (buffer_count != 3'd0);

  // group macro port
  always_comb begin
    group_enable = 1'b0;
    group_write = 1'b0;
    group_address = issue_set;
    group_write_data = buffer_entry[buffer_head];
    if (init_held) begin
      group_enable = 1'b1;
      group_write = 1'b1;
      group_address = init_set_held;
      group_write_data = '0;
    end else if (issue_read) begin
      group_enable = 1'b1;
    end else if (drain_write) begin
      group_enable = 1'b1;
      group_write = 1'b1;
      group_address = buffer_set[buffer_head];
    end
  end

  dup_sram_256x128 u_groups (
    .clk          (clk),
    .enable       (group_enable),
    .write_enable (group_write),
    .address      (group_address),
    .write_data   (group_write_data),
    .read_data    (group_read_data)
  );

  // decide stage registers
  dup_clock_gate u_decide_gate (
    .clock       (clk),
    .enable      (issue),
    .scan_en     (scan_en),
    .gated_clock (decide_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= issue;
    end
  end

  always_ff @(posedge decide_clock) begin
    d_close <= issue_cand;
    d_set <= issue_set;
    d_kind <= cand_kind;
    d_op <= op;
    d_occupied <= issue_occupied;
  end

  // Keep a copy of the window beside the bank, because the configuration
  // register sits at the far end of the strip. WINDOW is written only while no
  // record is in the block, so the copy's one-cycle lag is never seen.
  logic [8:0] window_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_held <= WINDOW_RESET;
    end else begin
      window_held <= window;
    end
  end

  assign d_threshold = {1'b0, d_op.sort_position} - {24'd0, window_held};
  assign d_other_position = d_op.position - {16'd0, d_op.other_delta};
  assign d_index_high = d_op.index + {16'd0, d_op.index_delta};

  // forward the newest buffered copy
  /* verilator lint_off UNUSEDSIGNAL */
  group_entry_t stored;
  /* verilator lint_on UNUSEDSIGNAL */

  // Find the forwarding hits of the next operation a cycle early, against the
  // buffer as this edge leaves it, so that the set compares stay off the
  // decide stage. Only a cycle after an issue reads them.
  logic [BUFFER_SIZE-1:0] buffer_hit_next;

  always_comb begin
    for (int e = 0; e < BUFFER_SIZE; e++) begin
      if (buffer_load[e]) begin
        buffer_hit_next[e] = d_set == issue_set;
      end else begin
        buffer_hit_next[e] = buffer_used[e] & ~(buffer_pop & (buffer_head == 2'(e))) & (buffer_set[e] == issue_set);
      end
    end
  end

  always_ff @(posedge clk) begin
    buffer_hit <= buffer_hit_next;
  end

  for (genvar e = 0; e < BUFFER_SIZE; e++) begin : g_hit_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !d_valid || buffer_hit[e] == (buffer_used[e] & (buffer_set[e] == d_set)));
  end

  always_comb begin
    stored = group_read_data;
    for (int e = 0; e < BUFFER_SIZE; e++) begin
      if (buffer_hit[e]) begin
        stored = buffer_entry[e];
      end
    end
  end

  // judge the occupant
  logic        occupied;
  logic        stale;
  logic        live;
  logic        same_key;
  logic        refuse;
  logic        same_signature;
  logic        new_better;
  logic [1:0]  held;
  logic [1:0]  closing_kind;
  logic        closing;

  assign occupied = d_occupied;
  assign stale = occupied & anchor_before(stored.anchor_high, {d_set, BANK[1:0]}, d_threshold);
  assign live = occupied & ~stale;
  assign same_key = (stored.library_id == d_op.library_id) & (stored.anchor_high == d_op.position[31:10]);
  assign refuse = d_real & live & ~same_key;
  assign same_signature = (stored.other_delta == d_op.other_delta) & (stored.other_strand == d_op.other_strand);
  assign new_better = (d_op.score > stored.score)
                    | ((d_op.score == stored.score) & (d_op.index < stored.winner_index));
  assign held = live ? stored.kind : 2'd0;
  assign closing = (d_sweep & occupied) | (d_real & stale);
  assign closing_kind = d_close ? d_kind : stored.kind;

  // apply the operation
  logic         entry_write;
  logic [1:0]   entry_kind;
  logic         list_change;
  logic         emit_mark;
  logic         emit_pair;
  logic         emit_stored;
  logic         emit_duplicate;
  logic         emit_spill;
  logic [191:0] emit_word;
  logic         is_reg;
  logic         is_frag;
  logic         is_pair;

  assign is_reg = d_op.kind == OP_REG;
  assign is_frag = d_op.kind == OP_FRAG;
  assign is_pair = d_op.kind == OP_PAIR;

  always_comb begin
    entry_write = 1'b0;
    entry_kind = GROUP_PRESENCE;
    emit_mark = 1'b0;
    emit_pair = 1'b0;
    emit_stored = 1'b0;
    emit_duplicate = 1'b1;
    emit_spill = 1'b0;
    if (is_frag) begin
      entry_kind = GROUP_FRAG;
    end
    if (is_pair) begin
      entry_kind = GROUP_PAIR;
    end

    if (closing && (closing_kind == GROUP_FRAG || closing_kind == GROUP_PAIR)) begin
      emit_mark = 1'b1;
      emit_pair = closing_kind == GROUP_PAIR;
      emit_stored = 1'b1;
      emit_duplicate = 1'b0;
    end

    if (refuse) begin
      emit_spill = 1'b1;
    end else if (d_real && is_reg) begin
      entry_write = held == 2'd0 || held == GROUP_FRAG;
      if (held == GROUP_FRAG) begin
        emit_mark = 1'b1;
        emit_stored = 1'b1;
      end
    end else if (d_real && is_frag) begin
      if (held == 2'd0) begin
        entry_write = 1'b1;
      end else if (held == GROUP_FRAG) begin
        entry_write = new_better;
        emit_mark = 1'b1;
        emit_stored = new_better;
      end else begin
        emit_mark = 1'b1;
      end
    end else if (d_real && is_pair) begin
      if (held != GROUP_PAIR) begin
        entry_write = 1'b1;
        if (held == GROUP_FRAG) begin
          emit_mark = 1'b1;
          emit_stored = 1'b1;
        end
      end else if (same_signature) begin
        entry_write = new_better;
        emit_mark = 1'b1;
        emit_pair = 1'b1;
        emit_stored = new_better;
      end else begin
        emit_spill = 1'b1;
      end
    end
  end

  assign list_change = entry_write & (held != entry_kind);

  // format a refused or unmatched operation
  spill_fragment_t fragment_word;
  spill_notice_t   notice_word;
  spill_pair_t     pair_word;

  always_comb begin
    fragment_word = '0;
    fragment_word.kind = SPILL_FRAGMENT;
    fragment_word.reason = REASON_REFUSED;
    fragment_word.library_id = d_op.library_id;
    fragment_word.position = d_op.position;
    fragment_word.strand = d_op.strand;
    fragment_word.quality = d_op.score[15:0];
    fragment_word.index = d_op.index;

    notice_word = '0;
    notice_word.kind = SPILL_NOTICE;
    notice_word.reason = REASON_REFUSED;
    notice_word.library_id = d_op.library_id;
    notice_word.position = d_op.position;
    notice_word.strand = d_op.strand;
    notice_word.index = d_op.index;

    pair_word = '0;
    pair_word.kind = SPILL_PAIR;
    pair_word.reason = refuse ? REASON_REFUSED : REASON_SIGNATURE;
    pair_word.library_id = d_op.library_id;
    pair_word.position = d_op.position;
    pair_word.strand = d_op.strand;
    pair_word.other_position = d_other_position;
    pair_word.other_strand = d_op.other_strand;
    pair_word.score = d_op.score;
    pair_word.index_low = d_op.index;
    pair_word.index_high = d_index_high;

    emit_word = pair_word;
    if (is_reg) begin
      emit_word = notice_word;
    end
    if (is_frag) begin
      emit_word = fragment_word;
    end
  end

  // build the mark event
  mark_event_t emit_event;

  always_comb begin
    emit_event.pair = emit_pair;
    emit_event.word0 = {emit_duplicate, d_op.index};
    emit_event.index_delta = d_op.index_delta;
    if (emit_stored) begin
      emit_event.word0 = {emit_duplicate, stored.winner_index};
      emit_event.index_delta = stored.index_delta;
    end
  end

  // new entry for the write buffer
  group_entry_t new_entry;

  always_comb begin
    new_entry = '0;
    new_entry.kind = entry_kind;
    new_entry.library_id = d_op.library_id;
    new_entry.anchor_high = d_op.position[31:10];
    new_entry.other_delta = d_op.other_delta;
    new_entry.other_strand = d_op.other_strand;
    new_entry.score = d_op.score;
    new_entry.winner_index = d_op.index;
    new_entry.index_delta = d_op.index_delta;
  end

  // update valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_bits <= '0;
    end else begin
      if (d_real) begin
        valid_bits[d_set] <= 1'b1;
      end else if (closing) begin
        valid_bits[d_set] <= 1'b0;
      end
      if (presence_close) begin
        valid_bits[read_set] <= 1'b0;
      end
    end
  end

  // write buffer, merged on equal set

  assign buffer_merge = |buffer_hit;
  assign buffer_pop = drain_write & ~(entry_write & buffer_hit[buffer_head]);
  assign buffer_tail = buffer_head + buffer_count[1:0];

  always_comb begin
    for (int e = 0; e < BUFFER_SIZE; e++) begin
      buffer_load[e] = entry_write & (buffer_merge ? buffer_hit[e] : (buffer_tail == 2'(e)));
    end
  end

  // Keep the occupied entries as flags, so that the forwarding compare needs no
  // pointer arithmetic
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_head <= 2'd0;
      buffer_count <= 3'd0;
      buffer_used <= '0;
    end else begin
      buffer_head <= buffer_head + {1'b0, buffer_pop};
      buffer_count <= buffer_count - {2'b00, buffer_pop} + {2'b00, entry_write & ~buffer_merge};
      for (int e = 0; e < BUFFER_SIZE; e++) begin
        if (entry_write && !buffer_merge && buffer_tail == 2'(e)) begin
          buffer_used[e] <= 1'b1;
        end else if (buffer_pop && buffer_head == 2'(e)) begin
          buffer_used[e] <= 1'b0;
        end
      end
    end
  end

  for (genvar e = 0; e < BUFFER_SIZE; e++) begin : g_buffer
    dup_clock_gate u_gate (
      .clock       (clk),
      .enable      (buffer_load[e]),
      .scan_en     (scan_en),
      .gated_clock (buffer_clock[e])
    );

    logic [7:0]   set_q;
    group_entry_t entry_q;

    always_ff @(posedge buffer_clock[e]) begin
      set_q <= d_set;
      entry_q <= new_entry;
    end

    assign buffer_set[e] = set_q;
    assign buffer_entry[e] = entry_q;
  end

  // list write register
  dup_clock_gate u_list_gate (
    .clock       (clk),
    .enable      (list_change),
    .scan_en     (scan_en),
    .gated_clock (list_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      list_write_valid <= 1'b0;
    end else begin
      list_write_valid <= list_change;
    end
  end

  always_ff @(posedge list_clock) begin
    list_write_set <= d_set;
    list_write_data.spare <= '0;
    list_write_data.anchor_high <= d_op.position[31:10];
    list_write_data.kind <= entry_kind;
    list_write_data.valid <= 1'b1;
  end

  // anchor list port
  always_comb begin
    list_enable = 1'b0;
    list_write = 1'b0;
    list_address = {sweep_block, sweep_first};
    list_write_word = list_write_data;
    if (init_held) begin
      list_enable = 1'b1;
      list_write = 1'b1;
      list_address = init_set_held;
      list_write_word = '0;
    end else if (list_write_valid) begin
      list_enable = 1'b1;
      list_write = 1'b1;
      list_address = list_write_set;
    end else if (sweep_read) begin
      list_enable = 1'b1;
    end
  end

  dup_sram_256x32 u_list (
    .clk          (clk),
    .enable       (list_enable),
    .write_enable (list_write),
    .address      (list_address),
    .write_data   (list_write_word),
    .read_data    (list_read_data)
  );

  // Walk the sets eight at a time, skipping empty ones, and stop at the block
  // that the window has reached so that closes follow the stream.
  logic [4:0] frontier;
  logic [7:0] sweep_taken;
  logic [7:0] sweep_left;
  logic [7:0] sweep_return;
  logic       cand_refused;

  assign sweep_window = valid_bits[{sweep_block, 3'b000} +: 8] & ~sweep_visited;

  always_comb begin
    sweep_first = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (sweep_window[s]) begin
        sweep_first = 3'(s);
      end
    end
  end

  assign cand_clear = issue_cand | (cand_valid & cand_hit);
  assign sweep_read = ~init_held & ~list_write_valid & (sweep_window != 8'd0);
  assign frontier = sweep_threshold[9:5];
  assign sweep_taken = sweep_read ? 8'(1) << sweep_first : 8'd0;
  assign sweep_left = sweep_window & ~sweep_taken;

  // revisit a stale set whose close found the candidate register busy
  assign sweep_return = (cand_refused && read_set[7:3] == sweep_block) ? 8'(1) << read_set[2:0] : 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_block <= 5'd0;
      sweep_visited <= 8'd0;
    end else if (sweep_left == 8'd0) begin
      if (close_all || sweep_block != frontier) begin
        sweep_block <= sweep_block + 5'd1;
      end
      sweep_visited <= 8'd0;
    end else begin
      sweep_visited <= (sweep_visited | sweep_taken) & ~sweep_return;
    end
  end

  always_ff @(posedge clk) begin
    sweep_threshold <= {1'b0, retired_pos} - {24'd0, window_held};
  end

  // list read in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= sweep_read;
    end
  end

  always_ff @(posedge clk) begin
    read_set <= {sweep_block, sweep_first};
    read_kill <= d_real & (d_set == {sweep_block, sweep_first});
  end

  // judge the listed set against the retired position
  /* verilator lint_off UNUSEDSIGNAL */
  list_entry_t listed;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        listed_stale;

  assign listed = list_read_data;
  assign listed_stale = close_all | anchor_before(listed.anchor_high, {read_set, BANK[1:0]}, sweep_threshold);

  logic listed_close;

  assign listed_close = read_valid & valid_bits[read_set] & listed_stale & ~read_kill & ~(d_real & (d_set == read_set));

  // A presence key has nothing to emit, so its valid bit is cleared here
  // without a pass through the pipeline.
  assign presence_close = listed_close & (listed.kind == GROUP_PRESENCE);
  assign cand_load = listed_close & ~presence_close & (~cand_valid | cand_clear);
  assign cand_refused = listed_close & ~presence_close & ~cand_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= cand_load | (cand_valid & ~cand_clear);
    end
  end

  dup_clock_gate u_cand_gate (
    .clock       (clk),
    .enable      (cand_load),
    .scan_en     (scan_en),
    .gated_clock (cand_clock)
  );

  always_ff @(posedge cand_clock) begin
    cand_set <= read_set;
    cand_kind <= listed.kind;
  end

  // mark queue
  logic [2:0] mark_sum;

  assign mark_pop = mark_valid & mark_ready;
  assign mark_sum = {1'b0, mark_head} + {1'b0, mark_count};
  assign mark_tail = (mark_sum >= 3'(MARK_DEPTH)) ? 2'(mark_sum - 3'(MARK_DEPTH)) : mark_sum[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_head <= 2'd0;
      mark_count <= 2'd0;
    end else begin
      if (mark_pop) begin
        mark_head <= (mark_head == 2'(MARK_DEPTH - 1)) ? 2'd0 : mark_head + 2'd1;
      end
      mark_count <= mark_count - {1'b0, mark_pop} + {1'b0, emit_mark};
    end
  end

  for (genvar e = 0; e < MARK_DEPTH; e++) begin : g_mark
    assign mark_load[e] = emit_mark & (mark_tail == 2'(e));

    dup_clock_gate u_gate (
      .clock       (clk),
      .enable      (mark_load[e]),
      .scan_en     (scan_en),
      .gated_clock (mark_clock[e])
    );

    mark_event_t event_q;

    always_ff @(posedge mark_clock[e]) begin
      event_q <= emit_event;
    end

    assign mark_queue[e] = event_q;
  end

  assign mark_valid = mark_count != 2'd0;

  mark_event_t mark_out;

  always_comb begin
    mark_out = mark_queue[0];
    if (mark_head == 2'd1) begin
      mark_out = mark_queue[1];
    end
    if (mark_head == 2'd2) begin
      mark_out = mark_queue[2];
    end
  end

  assign mark_pair = mark_out.pair;
  assign mark_word0 = mark_out.word0;
  assign mark_word1 = {mark_out.word0[32], mark_out.word0[31:0] + {16'd0, mark_out.index_delta}};

  // spill queue
  assign spill_pop = spill_valid & spill_ready;
  assign spill_tail = spill_head ^ spill_count[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      spill_head <= 1'b0;
      spill_count <= 2'd0;
    end else begin
      spill_head <= spill_head ^ spill_pop;
      spill_count <= spill_count - {1'b0, spill_pop} + {1'b0, emit_spill};
    end
  end

  for (genvar e = 0; e < SPILL_DEPTH; e++) begin : g_spill
    assign spill_load[e] = emit_spill & (spill_tail == 1'(e));

    dup_clock_gate u_gate (
      .clock       (clk),
      .enable      (spill_load[e]),
      .scan_en     (scan_en),
      .gated_clock (spill_clock[e])
    );

    logic [191:0] word_q;

    always_ff @(posedge spill_clock[e]) begin
      word_q <= emit_word;
    end

    assign spill_queue[e] = word_q;
  end

  assign spill_valid = spill_count != 2'd0;
  assign spill_word = spill_queue[spill_head];

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      refused <= 1'b0;
    end else begin
      refused <= refuse;
    end
  end

  assign oldest_valid = d_real;
  assign oldest_pos = d_op.sort_position;
  assign idle = ~d_valid & ~read_valid & ~cand_valid & (mark_count == 2'd0) & (spill_count == 2'd0) & (valid_bits == '0);

endmodule
