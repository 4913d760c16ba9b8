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
  /* verilator lint_off UNUSEDSIGNAL */
  input  group_op_t             op,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  op_ready,
  output logic                  oldest_valid,
  output logic [31:0]           oldest_pos,

  // marks
  output logic                  mark_valid,
  output logic                  mark_pair,
  output logic [32:0]           mark_word0,
  output logic [15:0]           mark_delta,
  input  logic                  mark_ready,

  // spill requests, formed into words by the spill unit
  output logic                  spill_valid,
  output logic [3:0]            spill_reason,
  output logic [7:0]            spill_set,
  output group_entry_t          spill_entry,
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

  localparam int RESULT_DEPTH = 2;
  localparam int MARK_DEPTH = 3;

  // The second mark of a pair is rebuilt from the first and the index delta by
  // the merger, which keeps the adder off the SRAM read path and shares it.
  typedef struct packed {
    logic        pair;
    logic [32:0] word0;
    logic [15:0] index_delta;
  } mark_event_t;

  // Operation as the decide stage keeps it. Strand and position bits 1:0 are
  // the pipeline's own and bits 9:2 are the set, so only the anchor bits stay.
  typedef struct packed {
    logic [15:0] index_delta;
    logic        other_strand;
    logic [15:0] other_delta;
    logic [16:0] score;
    logic [31:0] index;
    logic [31:0] sort_position;
    logic [21:0] anchor_high;
    logic [7:0]  library_id;
    logic        count;
    logic        pair;
    logic        frag;
  } decide_op_t;

  // A result is an entry write, a refused or unmatched operation, or a pair
  // closed with unpaired mates. The kind of a spill is its entry kind.
  typedef struct packed {
    logic        spill;
    logic        signature;
    logic        unpaired_close;
    logic [7:0]  set;
    logic [13:0] unpaired;
    logic [15:0] index_delta;
    logic [31:0] winner_index;
    logic [16:0] score;
    logic        other_strand;
    logic [15:0] other_delta;
    logic [21:0] anchor_high;
    logic [7:0]  library_id;
    logic [1:0]  kind;
  } result_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic group_entry_t entry_of(input result_t result);
    group_entry_t entry;

    entry = '0;
    entry.kind = result.kind;
    entry.library_id = result.library_id;
    entry.anchor_high = result.anchor_high;
    entry.other_delta = result.other_delta;
    entry.other_strand = result.other_strand;
    entry.score = result.score;
    entry.winner_index = result.winner_index;
    entry.index_delta = result.index_delta;
    entry.unpaired = result.unpaired;
    return entry;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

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
  decide_op_t           d_op;
  decide_op_t           op_kept;
  logic [32:0]          d_threshold;
  logic                 d_real;
  logic                 d_sweep;
  logic                 d_hold;
  logic                 d_apply;

  logic                 d_fresh;
  logic                 hold_read;

  // pair closed on the spot with unpaired mates
  logic                 lone_close;
  logic                 lone_pending;
  logic                 lone_read;
  logic                 lone_capture;

  // result buffer
  logic [1:0]              result_count;
  result_t                 result_data [RESULT_DEPTH];
  logic [RESULT_DEPTH-1:0] result_used;
  logic [RESULT_DEPTH-1:0] result_spill;
  logic [RESULT_DEPTH-1:0] result_hit;
  logic [RESULT_DEPTH-1:0] result_load;
  logic [RESULT_DEPTH-1:0] result_clock;
  logic [RESULT_DEPTH-1:0] free_pick;
  logic [RESULT_DEPTH-1:0] head_pick;
  logic                    result_head;
  result_t                 result_out;
  logic                    result_new;
  logic                    write_pop;
  logic                    write_waiting;
  logic                    result_full;

  // mark queue
  logic [1:0]           mark_head;
  logic [1:0]           mark_count;
  mark_event_t          mark_queue [MARK_DEPTH];
  logic [MARK_DEPTH-1:0] mark_load;
  logic [MARK_DEPTH-1:0] mark_clock;
  logic [1:0]           mark_tail;
  logic [2:0]           mark_end;
  logic                 mark_pop;

  // sweeper
  logic [27:0]          sweep_position;
  logic [4:0]           sweep_block;
  logic                 sweep_done;
  logic                 sweep_behind;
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
  logic                 cand_clear;
  logic                 cand_clock;

  // list write
  logic                 list_write_valid;
  logic [7:0]           list_write_set;
  logic [21:0]          list_write_anchor;
  logic [1:0]           list_write_kind;
  logic                 list_write_open;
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
  list_entry_t          list_write_word;
  logic [31:0]          list_read_data;

  // issue
  logic [7:0]           op_set;
  logic                 op_occupied;
  logic                 issue_ok;
  logic                 issue_cand;
  logic                 issue_op;
  logic                 issue;
  logic                 issue_read;
  logic                 group_read;
  logic [7:0]           issue_set;
  logic                 drain_write;
  logic                 decide_clock;

  assign d_real = d_valid & ~d_close;
  assign d_sweep = d_valid & d_close;
  assign op_set = op.position[9:2];

  // Hold the stage while a closed pair is read again and captured, while the
  // buffer is full, and until its read data and forwarding hits are current
  // again. The hold rests on registers alone. An occupied set is read again in
  // a cycle of the hold with room in the buffer, because read data is valid
  // only in the cycle after a read. With the buffer full the port is left to
  // the write at its head.
  assign result_full = result_count == 2'(RESULT_DEPTH);
  assign d_hold = d_valid & (lone_pending | lone_capture | result_full | ~d_fresh);
  assign d_apply = d_real & ~d_hold;
  assign hold_read = d_hold & d_occupied & ~lone_read & ~result_full;

  // drop a sweeper candidate overtaken by an operation on its set
  assign cand_hit = d_real & (d_set == cand_set);
  assign cand_live = cand_valid & ~cand_hit;

  // Leave room for the result of the stage ahead, which a sweeper close can
  // leave too, and issue nothing while a closed pair is read again.
  logic room_ok;

  assign room_ok = ({1'b0, result_count} + {2'b00, d_valid} <= 3'(RESULT_DEPTH - 1))
                 & ({1'b0, mark_count} + {2'b00, d_valid} <= 3'(MARK_DEPTH - 1))
                 & ~lone_pending & ~lone_capture;
  assign issue_ok = ~init_held & room_ok;

  // Operations go ahead of sweeper closes. An operation that finds its set
  // stale closes it on the spot, so a busy bank loses no close. op_ready leaves
  // init out, because no record is accepted before the sweep ends and the queue
  // stays empty until then.
  assign op_ready = room_ok;
  assign issue_op = op_ready & op_valid;
  assign issue_cand = issue_ok & cand_live & ~op_valid;
  assign issue = issue_cand | issue_op;
  assign issue_set = d_hold ? d_set : op_valid ? op_set : cand_set;

  // Read the entry when the set may be occupied at decide. A presence close
  // needs nothing from the entry, so it leaves the port to buffered writes.
  logic op_set_valid;

  assign op_set_valid = valid_bits[op_set];
  assign op_occupied = op_set_valid | (d_real & (d_set == op_set));
  assign issue_read = issue_op ? op_occupied : issue_cand & (cand_kind != GROUP_PRESENCE);
  assign group_read = issue_read | hold_read | lone_read;

  // Decide occupancy a cycle early, from the valid bits as the stage ahead
  // leaves them, to keep the valid-bit multiplexer off the SRAM path.
  // A candidate's set is occupied by construction, because every path that
  // could clear it first drops the candidate or refuses its load.
  logic issue_occupied;

  assign issue_occupied = ~op_valid
                        | (d_real & (d_set == op_set))
                        | (op_set_valid & ~(d_sweep & (d_set == op_set)));

  // Drain the write buffer when the port is free. The write of an operation
  // that closed a pair on the spot waits until the pair is read again. Nothing
  // enters the buffer meanwhile, so that write is the head once it is alone.
  assign drain_write = ~init_held & ~group_read & write_waiting & ~(lone_pending & (result_count == 2'd1));

  // group macro port
  always_comb begin
    group_enable = 1'b0;
    group_write = 1'b0;
    group_address = issue_set;
    group_write_data = entry_of(result_out);
    if (init_held) begin
      group_enable = 1'b1;
      group_write = 1'b1;
      group_address = init_set_held;
      group_write_data = '0;
    end else if (lone_read) begin
      group_enable = 1'b1;
      group_address = result_out.set;
    end else if (group_read) begin
      group_enable = 1'b1;
    end else if (drain_write) begin
      group_enable = 1'b1;
      group_write = 1'b1;
      group_address = result_out.set;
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
      d_valid <= issue | d_hold;
    end
  end

  // Read data and forwarding hits are current after an issue, and after a
  // cycle of the hold that read the set or needs no read, but not after the
  // cycle that read a closed pair again.
  always_ff @(posedge clk) begin
    if (rst) begin
      d_fresh <= 1'b0;
    end else begin
      d_fresh <= issue | (d_hold & ~lone_read & (~d_occupied | ~result_full));
    end
  end

  always_comb begin
    op_kept.index_delta = op.index_delta;
    op_kept.other_strand = op.other_strand;
    op_kept.other_delta = op.other_delta;
    op_kept.score = op.score;
    op_kept.index = op.index;
    op_kept.sort_position = op.sort_position;
    op_kept.anchor_high = op.position[31:10];
    op_kept.library_id = op.library_id;
    op_kept.count = op.count;
    op_kept.pair = op.kind == OP_PAIR;
    op_kept.frag = op.kind == OP_FRAG;
  end

  always_ff @(posedge decide_clock) begin
    d_close <= issue_cand;
    d_set <= issue_set;
    d_kind <= cand_kind;
    d_op <= op_kept;
    d_occupied <= issue_occupied;
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !d_valid || d_occupied == valid_bits[d_set]);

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

  // forward the buffered copy
  /* verilator lint_off UNUSEDSIGNAL */
  group_entry_t stored;
  /* verilator lint_on UNUSEDSIGNAL */

  // Find the forwarding hits of the next operation a cycle early, against the
  // buffer as this edge leaves it, so that the set compares stay off the
  // decide stage. Only a cycle after an issue reads them. Spill results never
  // hit, and each set has at most one write result.
  logic [RESULT_DEPTH-1:0] result_hit_next;
  logic                    entry_write;

  always_comb begin
    for (int e = 0; e < RESULT_DEPTH; e++) begin
      if (lone_read) begin
        result_hit_next[e] = 1'b0;
      end else if (result_load[e]) begin
        result_hit_next[e] = entry_write & (d_set == issue_set);
      end else begin
        result_hit_next[e] = result_used[e] & ~result_spill[e] & ~(write_pop & head_pick[e]) & (result_data[e].set == issue_set);
      end
    end
  end

  // Keep the union of the hits in a register of its own, because it selects
  // every forwarded bit at the start of the decide path.
  logic result_forward;

  always_ff @(posedge clk) begin
    result_hit <= result_hit_next;
    result_forward <= result_hit_next != '0;
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !d_valid || !d_fresh || result_forward == (result_hit != '0));

  for (genvar e = 0; e < RESULT_DEPTH; e++) begin : g_hit_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !d_valid || !d_fresh || result_hit[e] == (result_used[e] & ~result_spill[e] & (result_data[e].set == d_set)));
  end

  // Forward from the head of the buffer. A stage that is decided finds at most
  // one result in the buffer, because of the room rule and the hold, so a hit
  // is always on the head, whose fields the macro port already selects.
  assign stored = result_forward ? entry_of(result_out) : group_read_data;

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(d_valid && !d_hold) || (result_count <= 2'd1 && (result_hit & ~head_pick) == '0));

  // judge the occupant
  logic        occupied;
  logic        stale;
  logic        live;
  logic        same_key;
  logic        refuse;
  logic        same_signature;
  logic        new_better;
  logic        lone;
  logic        count_full;
  logic [1:0]  held;
  logic [1:0]  closing_kind;
  logic        closing;

  assign occupied = d_occupied;
  assign stale = occupied & anchor_before(stored.anchor_high, {d_set, BANK[1:0]}, d_threshold);
  assign live = occupied & ~stale;
  assign same_key = (stored.library_id == d_op.library_id) & (stored.anchor_high == d_op.anchor_high);
  assign refuse = d_apply & live & ~same_key;
  assign same_signature = (stored.other_delta == d_op.other_delta) & (stored.other_strand == d_op.other_strand);
  assign new_better = (d_op.score > stored.score)
                    | ((d_op.score == stored.score) & (d_op.index < stored.winner_index));
  assign lone = stored.unpaired != 14'd0;
  assign count_full = &stored.unpaired;
  assign held = live ? stored.kind : 2'd0;
  assign closing = (d_sweep & ~d_hold & occupied) | (d_apply & stale);
  assign closing_kind = d_close ? d_kind : stored.kind;

  // A pair with unpaired mates that closes on the spot leaves a spill beside
  // the operation's own write. The write takes a buffer entry of its own and
  // waits until the pair has been read again from the macro. A buffered write
  // that holds the pair drains first, because it is ahead in the buffer.
  assign lone_close = d_apply & stale & (stored.kind == GROUP_PAIR) & lone;

  // apply the operation
  logic         emit_mark;
  logic         emit_pair;
  logic         emit_stored;
  logic         emit_duplicate;
  logic         emit_spill;
  logic         own_key;
  logic         keep_stored;
  logic         counted;
  logic [1:0]   entry_kind;
  logic         list_change;
  logic         as_close;
  logic         is_reg;
  logic         is_frag;
  logic         is_pair;

  assign is_reg = ~d_op.frag & ~d_op.pair;
  assign is_frag = d_op.frag;
  assign is_pair = d_op.pair;

  // Keep the occupant's fields in the result of a sweeper close, and in the
  // write of a registration or a losing pair at a PAIR of its own key, which
  // changes only the count. An operation never finds its own key stale, so
  // the select leaves out the threshold compare.
  assign own_key = d_occupied & same_key;
  assign as_close = d_close | lone_capture;
  assign keep_stored = as_close
                     | (own_key & (stored.kind == GROUP_PAIR) & ~is_frag & (is_reg | (same_signature & ~new_better)));
  assign counted = d_op.count & ~(own_key & count_full) & (is_reg | (own_key & lone));

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(d_apply && own_key && stale));

  always_comb begin
    entry_write = 1'b0;
    entry_kind = GROUP_PRESENCE;
    emit_mark = 1'b0;
    emit_pair = 1'b0;
    emit_duplicate = 1'b1;
    emit_spill = lone_capture;
    if (is_frag) begin
      entry_kind = GROUP_FRAG;
    end
    if (is_pair) begin
      entry_kind = GROUP_PAIR;
    end

    // A PAIR with unpaired mates leaves as a spill word instead of its marks
    if (closing && (closing_kind == GROUP_FRAG || closing_kind == GROUP_PAIR)) begin
      emit_mark = closing_kind == GROUP_FRAG || !lone;
      emit_pair = closing_kind == GROUP_PAIR;
      emit_duplicate = 1'b0;
      emit_spill = d_close && closing_kind == GROUP_PAIR && lone;
    end

    if (refuse) begin
      emit_spill = 1'b1;
    end else if (d_apply && is_reg) begin
      entry_write = held == 2'd0 || held == GROUP_FRAG || counted;
      if (held == GROUP_FRAG) begin
        emit_mark = 1'b1;
      end
    end else if (d_apply && is_frag) begin
      if (held == 2'd0) begin
        entry_write = 1'b1;
      end else if (held == GROUP_FRAG) begin
        entry_write = new_better;
        emit_mark = 1'b1;
      end else begin
        emit_mark = 1'b1;
      end
    end else if (d_apply && is_pair) begin
      if (held != GROUP_PAIR) begin
        entry_write = 1'b1;
        if (held == GROUP_FRAG) begin
          emit_mark = 1'b1;
        end
      end else if (same_signature) begin
        entry_write = new_better | counted;
        emit_mark = 1'b1;
        emit_pair = 1'b1;
      end else begin
        emit_spill = 1'b1;
      end
    end

    if (keep_stored) begin
      entry_kind = GROUP_PAIR;
    end
  end

  // Write the list entry closed at a sweeper close, so that the sweeper
  // needs no valid bits to tell an open set from a closed one.
  logic sweep_close;

  assign sweep_close = d_sweep & ~d_hold & occupied;
  assign list_change = (entry_write & (held != entry_kind)) | sweep_close;

  // Mark the entry's winner unless the operation itself loses. The select is
  // needed only with a mark, which keeps it short.
  logic own_mark;

  assign own_mark = (is_frag & ((stored.kind != GROUP_FRAG) | ~new_better))
                  | (is_pair & (stored.kind == GROUP_PAIR) & ~new_better);
  assign emit_stored = d_close | stale | ~own_mark;

  // Count unpaired mates. An open starts from zero, and the count stays at
  // its maximum once it gets there. A take-off that finds zero leaves it, which
  // only two templates with one name hash can cause.
  logic [13:0] count_up;
  logic [13:0] count_down;
  logic [13:0] count_next;

  assign count_up = stored.unpaired + 14'd1;
  assign count_down = stored.unpaired - 14'd1;

  always_comb begin
    count_next = stored.unpaired;
    if (!own_key) begin
      count_next = {13'd0, d_op.count & is_reg};
    end else if (counted && is_reg) begin
      count_next = count_up;
    end else if (counted && is_pair) begin
      count_next = count_down;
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

  // Build the result. A refused pair spills with reason REFUSED and an unmatched
  // one with reason SIGNATURE. A sweeper close takes the key from the entry,
  // and any other result that keeps the occupant has the same key.
  result_t new_result;

  always_comb begin
    new_result.spill = emit_spill;
    new_result.signature = ~refuse;
    new_result.unpaired_close = as_close;
    new_result.set = lone_capture ? result_out.set : d_set;
    new_result.unpaired = count_next;
    new_result.kind = entry_kind;
    new_result.library_id = as_close ? stored.library_id : d_op.library_id;
    new_result.anchor_high = as_close ? stored.anchor_high : d_op.anchor_high;
    new_result.other_delta = keep_stored ? stored.other_delta : d_op.other_delta;
    new_result.other_strand = keep_stored ? stored.other_strand : d_op.other_strand;
    new_result.score = keep_stored ? stored.score : d_op.score;
    new_result.winner_index = keep_stored ? stored.winner_index : d_op.index;
    new_result.index_delta = keep_stored ? stored.index_delta : d_op.index_delta;
  end

  // Read a pair closed on the spot again once the buffer has room for it, and
  // capture it in the next cycle. Nothing issues meanwhile and the decide
  // stage holds, so the result path is free for the capture.
  assign lone_read = lone_pending & ~init_held & (result_count <= 2'(RESULT_DEPTH - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      lone_pending <= 1'b0;
      lone_capture <= 1'b0;
    end else begin
      lone_pending <= lone_close | (lone_pending & ~lone_read);
      lone_capture <= lone_read;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(lone_close && (lone_pending || lone_capture)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(lone_close && !result_new));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(lone_pending && result_count == 2'd0));
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !lone_capture || (result_count == 2'd1 && !result_spill[result_head]));

  // Update the valid bits from the decide stage alone. Every close passes
  // through it, so the bits have a single write port. Each group of 16 bits
  // has a clock gate, and a set and a clear line per column reach the same
  // bit of every group, so a bit needs one gate of its own.
  //
  // The init sweep clears the bits one set a cycle through the same lines
  // instead of a reset. A signal that clears every bit at once becomes a
  // reset term, and a second gate, in front of every bit. The bits are held
  // inverted so that the flip-flop's inverting output gives the valid bit.
  logic        valid_write;
  logic [7:0]  valid_set;
  logic [15:0] column_select;
  logic [15:0] column_set;
  logic [15:0] column_clear;

  assign valid_write = init_held | d_apply | closing;
  assign valid_set = init_held ? init_set_held : d_set;
  assign column_select = 16'(1) << valid_set[3:0];
  assign column_set = {16{~init_held & d_real}} & column_select;
  assign column_clear = {16{init_held | ~d_real}} & column_select;

  for (genvar g = 0; g < 16; g++) begin : g_valid
    logic        group_clock;
    logic [15:0] empty_q;

    dup_clock_gate u_gate (
      .clock       (clk),
      .enable      (valid_write && valid_set[7:4] == 4'(g)),
      .scan_en     (scan_en),
      .gated_clock (group_clock)
    );

    always_ff @(posedge group_clock) begin
      empty_q <= ~column_set & (empty_q | column_clear);
    end

    assign valid_bits[16 * g +: 16] = ~empty_q;
  end

  // Keep writes and spills in one buffer, served in order. A write merges
  // into the result of its set. The head result drains to the macro if it is a
  // write and is offered to the spill unit if it is a spill. A spill at the head
  // waits for the spill port, and the write behind it waits too.
  logic merge;

  assign merge = entry_write & ~lone_close;
  assign result_new = (entry_write & (~result_forward | lone_close)) | emit_spill;
  assign head_pick = RESULT_DEPTH'(1) << result_head;
  assign free_pick = result_used[result_head] ? ~head_pick : head_pick;
  assign result_out = result_data[result_head];
  assign write_waiting = result_used[result_head] & ~result_spill[result_head];
  assign write_pop = drain_write & ~(merge & ((result_hit & head_pick) != '0));
  assign result_load = ({RESULT_DEPTH{merge}} & result_hit) | ({RESULT_DEPTH{result_new}} & free_pick);

  // Offer a spill from a register of its own, formed from the next state, so
  // that the spill unit's arbiter starts from a flip-flop.
  logic [RESULT_DEPTH-1:0] spill_next;

  assign spill_next = (result_spill & ~result_load) | ({RESULT_DEPTH{emit_spill}} & result_load);

  // Form the next buffer state for both answers of the spill port, and let
  // spill_ready only choose. It is a late input that crosses the spill unit
  // to reach here, and the count's adder behind it missed setup. A write and
  // a spill never pop together, because the head is one or the other.
  logic [1:0][RESULT_DEPTH-1:0] used_after;
  logic [1:0]                   head_after;
  logic [1:0][1:0]              count_after;
  logic [1:0]                   spill_after;

  always_comb begin
    for (int taken = 0; taken < 2; taken++) begin
      logic pop;

      pop = write_pop | (spill_valid & taken[0]);
      used_after[taken] = (result_used & ~({RESULT_DEPTH{pop}} & head_pick)) | ({RESULT_DEPTH{result_new}} & free_pick);
      head_after[taken] = result_head ^ pop;
      count_after[taken] = result_count - {1'b0, pop} + {1'b0, result_new};
      spill_after[taken] = used_after[taken][head_after[taken]] & spill_next[head_after[taken]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_head <= 1'b0;
      result_count <= 2'd0;
      result_used <= '0;
      spill_valid <= 1'b0;
    end else begin
      result_head <= head_after[spill_ready];
      result_count <= count_after[spill_ready];
      result_used <= used_after[spill_ready];
      spill_valid <= spill_after[spill_ready];
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    spill_valid == (result_used[result_head] & result_spill[result_head]));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(write_pop && spill_valid));
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    result_count == 2'(result_used[0]) + 2'(result_used[1]));

  for (genvar e = 0; e < RESULT_DEPTH; e++) begin : g_result
    dup_clock_gate u_gate (
      .clock       (clk),
      .enable      (result_load[e]),
      .scan_en     (scan_en),
      .gated_clock (result_clock[e])
    );

    result_t data_q;

    always_ff @(posedge result_clock[e]) begin
      data_q <= new_result;
    end

    assign result_data[e] = data_q;
    assign result_spill[e] = data_q.spill;
  end

  // offer the spill at the head
  always_comb begin
    spill_reason = result_out.signature ? REASON_SIGNATURE : REASON_REFUSED;
    if (result_out.unpaired_close) begin
      spill_reason = REASON_UNPAIRED;
    end
  end

  assign spill_set = result_out.set;
  assign spill_entry = entry_of(result_out);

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
    list_write_anchor <= d_op.anchor_high;
    list_write_kind <= entry_kind;
    list_write_open <= ~d_close;
  end

  // anchor list port
  always_comb begin
    list_enable = 1'b0;
    list_write = 1'b0;
    list_address = {sweep_block, sweep_first};
    list_write_word = '0;
    list_write_word.valid = list_write_open;
    list_write_word.kind = list_write_kind;
    list_write_word.anchor_high = list_write_anchor;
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

  // Walk the sets eight at a time and stop at the block that R − W has
  // reached, so that closes follow the stream. The sweeper keeps its whole
  // block position, because R − W can lap it in the ring of 32 blocks.
  logic [27:0] frontier;
  logic [27:0] sweep_next;
  logic [27:0] sweep_gap;
  logic [22:0] lap_high;
  logic [27:0] sweep_step;
  logic [7:0]  sweep_taken;
  logic [7:0]  sweep_left;
  logic [7:0]  sweep_return;
  logic [7:0]  sweep_set;
  logic        cand_refused;

  assign sweep_window = ~sweep_visited;

  always_comb begin
    sweep_first = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (sweep_window[s]) begin
        sweep_first = 3'(s);
      end
    end
  end

  assign sweep_block = sweep_position[4:0];
  assign sweep_set = {sweep_block, sweep_first};
  assign cand_clear = issue_cand | (cand_valid & cand_hit);
  assign sweep_read = ~init_held & ~list_write_valid & (sweep_window != 8'd0);
  assign frontier = sweep_threshold[32:5];
  assign sweep_taken = sweep_read ? 8'(1) << sweep_first : 8'd0;
  assign sweep_left = sweep_window & ~sweep_taken;

  // Give a lapped sweeper the whole position of the lap behind the frontier,
  // with its place in the ring kept. It then walks between one and two rings
  // before it stops, so it reads every block that R − W has passed.
  assign sweep_next = sweep_position + 28'd1;
  assign sweep_gap = frontier - sweep_next;
  assign lap_high = frontier[27:5] - (sweep_next[4:0] > frontier[4:0] ? 23'd2 : 23'd1);
  assign sweep_step = sweep_gap[27:6] != '0 ? {lap_high, sweep_next[4:0]} : sweep_next;

  // revisit a stale set whose close found the candidate register busy
  assign sweep_return = (cand_refused && read_set[7:3] == sweep_block) ? 8'(1) << read_set[2:0] : 8'd0;

  // Move to the next block a cycle after the last read of a block, which keeps
  // the block number's decoder out of its own update. The refusal of that last
  // read arrives in the same cycle and keeps the sweeper in its block, so no
  // refused set is left behind.
  // Leave a block only after a pass that began with R − W beyond it. A pass
  // that began at the frontier can read a set before R − W passes it, so the
  // block is read once more when the frontier moves on.
  logic sweep_leave;

  assign sweep_leave = close_all | (sweep_behind & (sweep_position != frontier));

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_position <= 28'd0;
      sweep_done <= 1'b0;
      sweep_visited <= 8'd0;
      sweep_behind <= 1'b0;
    end else begin
      sweep_done <= ((sweep_left | sweep_return) == 8'd0) & ~sweep_done;
      if (sweep_done && sweep_return == 8'd0) begin
        if (sweep_leave) begin
          sweep_position <= sweep_step;
        end
        sweep_visited <= 8'd0;
      end else begin
        sweep_visited <= (sweep_visited | sweep_taken) & ~sweep_return;
      end

      // note at the first read of a pass whether R − W is beyond the block
      if (sweep_visited == 8'd0) begin
        sweep_behind <= sweep_position != frontier;
      end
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

  // Kill the read if this cycle opens or closes its set, because the entry
  // that it returns is then out of date.
  always_ff @(posedge clk) begin
    read_set <= sweep_set;
    read_kill <= (d_real | (d_sweep & d_occupied)) & (d_set == sweep_set);
  end

  // judge the listed set against the retired position
  /* verilator lint_off UNUSEDSIGNAL */
  list_entry_t listed;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        listed_stale;

  assign listed = list_read_data;
  assign listed_stale = close_all | anchor_before(listed.anchor_high, {read_set, BANK[1:0]}, sweep_threshold);

  // Drop a close that an operation or a close already in the pipeline will
  // reach first, so that a group closes once.
  logic listed_close;

  assign listed_close = read_valid & listed.valid & listed_stale & ~read_kill
                      & ~(d_real & (d_set == read_set))
                      & ~(d_sweep & d_occupied & (d_set == read_set))
                      & ~(issue_cand & (cand_set == read_set));

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(read_valid && !read_kill && listed.valid) || valid_bits[read_set]);

  assign cand_load = listed_close & (~cand_valid | cand_clear);
  assign cand_refused = listed_close & ~cand_load;

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !cand_refused || read_set[7:3] == sweep_block);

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
  assign mark_pop = mark_valid & mark_ready;
  // Wrap the ring of three places by hand
  assign mark_end = {1'b0, mark_head} + {1'b0, mark_count};
  assign mark_tail = mark_end >= 3'(MARK_DEPTH) ? 2'(mark_end - 3'(MARK_DEPTH)) : mark_end[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_head <= 2'd0;
      mark_count <= 2'd0;
    end else begin
      if (mark_pop) begin
        mark_head <= mark_head == 2'(MARK_DEPTH - 1) ? 2'd0 : mark_head + 2'd1;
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

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    mark_head < 2'(MARK_DEPTH) && !(emit_mark && !mark_pop && mark_count == 2'(MARK_DEPTH)));

  mark_event_t mark_out;

  assign mark_out = mark_queue[mark_head];
  assign mark_pair = mark_out.pair;
  assign mark_word0 = mark_out.word0;
  assign mark_delta = mark_out.index_delta;

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      refused <= 1'b0;
    end else begin
      refused <= refuse;
    end
  end

  // Give the allocator's oldest-position search a copy of d_real of its own,
  // because d_real fans out widely inside the bank.
  always_ff @(posedge clk) begin
    if (rst) begin
      oldest_valid <= 1'b0;
    end else begin
      oldest_valid <= issue_op | (d_hold & ~d_close);
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) oldest_valid == d_real);
  assign oldest_pos = d_op.sort_position;
  // Leave list reads out of idle, because the sweeper never stops reading.
  // Once every valid bit is 0, a read in flight finds no open set.
  assign idle = ~d_valid & ~cand_valid & ~lone_pending & ~lone_capture & (mark_count == 2'd0) & (result_used == '0) & (valid_bits == '0);

endmodule
