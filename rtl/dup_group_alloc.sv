// Group operation allocator

module dup_group_alloc
  import dup_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // lane reorder buffer heads
  input  logic [3:0]            head_valid,
  input  logic [3:0]            head_done,
  input  logic [3:0][7:0]       head_seq,
  input  logic [3:0][7:0]       head_seq_keep,
  input  logic [3:0][7:0]       head_seq_go,
  input  group_op_t [3:0]       head_op0,
  input  group_op_t [3:0]       head_op1,
  input  logic [3:0]            head_spill_valid,
  input  logic [3:0][191:0]     head_spill,
  input  logic [3:0]            head_status_request,
  input  logic [3:0]            head_end_of_shard,
  input  logic [3:0]            head_collision,
  input  logic [3:0][7:0]       head_bank0,
  input  logic [3:0][7:0]       head_bank1,
  output logic [3:0]            retire,

  // retired position
  output logic                  group_oldest_valid,
  output logic [31:0]           group_oldest_pos,

  // status and end of shard
  output logic                  status_request,
  output logic                  eos_start,
  input  logic                  status_valid,
  input  logic                  status_taken,
  input  logic                  drain,
  output logic                  group_drain_done,
  output logic [3:0]            collisions,

  // group bank queues
  output logic [7:0]            bank_op_valid,
  output group_op_t [7:0]       bank_op,
  input  logic [7:0]            bank_op_ready,
  input  logic [7:0]            bank_oldest_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0][31:0]      bank_oldest_pos,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]            bank_refused,
  input  logic [7:0]            bank_idle,
  output logic                  bank_close_all,

  // immediate marks to the merger
  output logic [3:0]            lane_mark_valid,
  output logic [3:0][32:0]      lane_mark_word,
  input  logic [2:0]            lane_mark_taken,
  input  logic                  merger_empty,

  // record spills to the spill unit
  output logic                  record_spill_valid,
  output logic [191:0]          record_spill,
  input  logic                  record_spill_taken,
  input  logic                  spill_empty
);

  localparam int BANKS = 8;
  // An entry stays reserved from retire through both transport stages until the
  // bank takes it, so four entries carry one operation per cycle. At most two
  // operations per bank and cycle keep the writes of one cycle in different
  // halves of the queue.
  localparam int QUEUE_DEPTH = 4;
  localparam int BANK_LIMIT = 2;
  localparam int MARK_CREDITS = 16;
  localparam int SPILL_CREDITS = 2;

  function automatic logic is_bank_kind(input logic [2:0] kind);
    return kind == OP_REG || kind == OP_FRAG || kind == OP_PAIR;
  endfunction

  function automatic logic [2:0] bank_of(input logic strand, input logic [1:0] position_low);
    return {strand, position_low};
  endfunction

  // Operations travel east as the queues keep them: without the pipeline bits
  // of the position, with the kind in two bits (MARK 1, REG 2, FRAG 3, PAIR 0),
  // and with the sort position as its bits 17:0 and a step from position bits
  // 31:18 to sort bits 31:18.
  typedef struct packed {
    logic        count;
    logic [15:0] index_delta;
    logic        other_strand;
    logic [15:0] other_delta;
    logic [16:0] score;
    logic [31:0] index;
    logic [1:0]  sort_step;
    logic [17:0] sort_low;
    logic [29:0] position_high;
    logic [7:0]  library_id;
    logic [1:0]  kind;
  } queued_t;

  // The sort position lies within 2^17 of the key position, so the high parts
  // differ by at most one, and position bit 17 tells the direction when bit 18
  // differs. The step then needs no adder.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic queued_t carry(input group_op_t operation);
    queued_t result;
    logic    crossed;

    crossed = operation.sort_position[18] ^ operation.position[18];
    result.kind = operation.kind[1:0];
    result.library_id = operation.library_id;
    result.position_high = operation.position[31:2];
    result.sort_low = operation.sort_position[17:0];
    result.sort_step = {crossed & operation.position[17], crossed & ~operation.position[17]};
    result.index = operation.index;
    result.score = operation.score;
    result.other_delta = operation.other_delta;
    result.other_strand = operation.other_strand;
    result.index_delta = operation.index_delta;
    result.count = operation.count;
    return result;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [31:0] sort_join(input logic [13:0] position_high, input logic [1:0] step,
                                            input logic [17:0] low);
    logic [13:0] high;

    case (step)
      2'b10: high = position_high + 14'd1;
      2'b01: high = position_high - 14'd1;
      default: high = position_high;
    endcase
    return {high, low};
  endfunction

  // decode the heads
  logic [3:0]           has_op0;
  logic [3:0]           has_op1;
  logic [3:0]           to_bank0;
  logic [3:0]           to_bank1;
  logic [3:0][2:0]      op_count;
  logic [3:0][2:0]      mark_count;
  logic [3:0]           special;
  logic [3:0][7:0][1:0] bank_count;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      has_op0[i] = head_op0[i].kind != OP_NONE;
      has_op1[i] = head_op1[i].kind != OP_NONE;
      to_bank0[i] = is_bank_kind(head_op0[i].kind);
      to_bank1[i] = is_bank_kind(head_op1[i].kind);
      op_count[i] = {2'b00, has_op0[i]} + {2'b00, has_op1[i]};
      mark_count[i] = {2'b00, head_op0[i].kind == OP_MARK} + {2'b00, head_op1[i].kind == OP_MARK};
      special[i] = head_status_request[i] | head_end_of_shard[i];
      for (int b = 0; b < BANKS; b++) begin
        bank_count[i][b] = {head_bank0[i][b] & head_bank1[i][b], head_bank0[i][b] | head_bank1[i][b]};
      end
    end
  end

  // A head's second operation is the pair after its registration, so it never
  // comes alone, never takes the first slot, and shares the record's library
  // and sort position with the first
  for (genvar i = 0; i < 4; i++) begin : g_second_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(head_valid[i] && head_done[i] && has_op1[i]) || has_op0[i]);
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(head_valid[i] && head_done[i] && has_op1[i])
      || (head_op1[i].library_id == head_op0[i].library_id
          && head_op1[i].sort_position == head_op0[i].sort_position));
  end

  for (genvar i = 0; i < 4; i++) begin : g_pair_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(head_valid[i] && head_done[i])
      || (head_op0[i].kind == OP_PAIR
          ? head_op0[i].other_delta == head_op1[i].other_delta
            && head_op0[i].other_strand == head_op1[i].other_strand
            && head_op0[i].index_delta == head_op1[i].index_delta
          : head_op0[i].other_delta == '0 && !head_op0[i].other_strand && head_op0[i].index_delta == '0));
  end

  // Find the oldest head. The heads lie within 33 beats of each other, so one
  // subtraction orders each two lanes, and ties go to the lower lane.
  logic [3:0][3:0] older;
  logic [3:0]      first;

  always_comb begin
    older = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        logic [7:0] distance;

        distance = head_seq[i] - head_seq[j];
        older[i][j] = distance[7] | (distance == 8'd0);
        older[j][i] = !older[i][j];
      end
    end
    for (int i = 0; i < 4; i++) begin
      first[i] = head_valid[i];
      for (int j = 0; j < 4; j++) begin
        if (i != j && head_valid[j] && !older[i][j]) begin
          first[i] = 1'b0;
        end
      end
    end
  end

  // Register how the head beats of two lanes relate: a higher lane in the same
  // beat as a lower one, or a lower lane one beat after a higher one. Only these
  // pairs decide the retire order. Each lane offers its next beat for both retire
  // outcomes, so the compares run ahead of the retire decision, which then only
  // selects among them. The heads lie within 33 beats of each other, so the low
  // six bits of the sequence tell both relations.
  logic [3:0][3:0] beat_same;
  logic [3:0][3:0] beat_after;

  for (genvar i = 0; i < 4; i++) begin : g_span_check
    for (genvar j = 0; j < 4; j++) begin : g_pair
      logic [7:0] span;

      assign span = head_seq[i] - head_seq[j];

      assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(head_valid[i] && head_valid[j]) || span <= 8'd33 || span >= 8'd223);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_beat
    for (genvar j = 0; j < 4; j++) begin : g_pair
      if (i > j) begin : g_same
        logic [1:0][1:0] choice;
        logic            same_q;

        assign choice[0][0] = head_seq_keep[i][5:0] == head_seq_keep[j][5:0];
        assign choice[0][1] = head_seq_keep[i][5:0] == head_seq_go[j][5:0];
        assign choice[1][0] = head_seq_go[i][5:0] == head_seq_keep[j][5:0];
        assign choice[1][1] = head_seq_go[i][5:0] == head_seq_go[j][5:0];

        always_ff @(posedge clk) begin
          same_q <= choice[retire[i]][retire[j]];
        end

        assign beat_same[i][j] = same_q;
        assign beat_after[i][j] = 1'b0;

        assert property (@(posedge clk) disable iff (rst !== 1'b0)
          !(head_valid[i] && head_valid[j]) || (same_q == (head_seq[i] == head_seq[j])));
      end else if (i < j) begin : g_after
        logic [1:0][1:0] choice;
        logic            after_q;

        assign choice[0][0] = head_seq_keep[i][5:0] == head_seq_keep[j][5:0] + 6'd1;
        assign choice[0][1] = head_seq_keep[i][5:0] == head_seq_go[j][5:0] + 6'd1;
        assign choice[1][0] = head_seq_go[i][5:0] == head_seq_keep[j][5:0] + 6'd1;
        assign choice[1][1] = head_seq_go[i][5:0] == head_seq_go[j][5:0] + 6'd1;

        always_ff @(posedge clk) begin
          after_q <= choice[retire[i]][retire[j]];
        end

        assign beat_same[i][j] = 1'b0;
        assign beat_after[i][j] = after_q;

        assert property (@(posedge clk) disable iff (rst !== 1'b0)
          !(head_valid[i] && head_valid[j]) || (after_q == (head_seq[i] == head_seq[j] + 8'd1)));
      end else begin : g_self
        assign beat_same[i][j] = 1'b0;
        assign beat_after[i][j] = 1'b0;
      end
    end
  end

  // Find the heads that are next in record order (the rest of the oldest beat,
  // then the lower lanes of the beat after it) and the first slot of each, once
  // for every lane that may hold the oldest head. These come from registers
  // alone, and the oldest head only picks among them.
  logic [3:0][3:0]      eligible_from;
  logic [3:0][3:0][3:0] op0_at;
  logic [3:0][3:0][3:0] op1_at;
  logic [3:0][3:0][3:0] pair_at;
  logic [3:0][3:0]      spill_first_from;

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      logic [2:0] slot;
      logic       spill_before;

      slot = 3'd0;
      spill_before = 1'b0;
      for (int k = 0; k < 4; k++) begin
        logic [1:0] i;

        i = 2'(f + k);
        if (k == 0) begin
          eligible_from[f][i] = head_valid[i];
        end else if (k + f < 4) begin
          eligible_from[f][i] = head_valid[i] && beat_same[i][f];
        end else begin
          eligible_from[f][i] = head_valid[i] && beat_after[i][f];
        end
        for (int t = 0; t < 4; t++) begin
          op0_at[f][i][t] = eligible_from[f][i] && has_op0[i] && slot == 3'(t);
          op1_at[f][i][t] = eligible_from[f][i] && has_op1[i] && slot + 3'd1 == 3'(t);
          pair_at[f][i][t] = op1_at[f][i][t] || (op0_at[f][i][t] && head_op0[i].kind == OP_PAIR);
        end
        spill_first_from[f][i] = eligible_from[f][i] && head_spill_valid[i] && !spill_before;
        if (eligible_from[f][i]) begin
          slot = slot + op_count[i];
          spill_before = spill_before | head_spill_valid[i];
        end
      end
    end
  end

  // Credits, held as the room left. What the heads retired in the last cycle is
  // taken off here rather than at that edge, to keep the adders off the retire path.
  // Marks that the merger took come back one cycle late, because mark_ready is a
  // late input at the far end of the strip.
  logic [7:0][QUEUE_DEPTH-1:0] bank_room;
  logic [4:0]      mark_room;
  logic [1:0]      spill_used;
  logic            spill_taken;
  logic [1:0]      spills_held;
  logic [7:0][1:0] bank_taken;
  logic [4:0]      marks_taken;
  logic [2:0]      marks_returned;
  logic [7:0][QUEUE_DEPTH-1:0] bank_left;
  logic [4:0]      marks_left;

  // Hold the bank credits as thermometer codes, so that taking off the last
  // cycle's retire is a select rather than a subtraction. Bit k of bank_room says
  // that at least k + 1 entries are free, and bit k of bank_taken that the heads
  // took at least k + 1 in the last cycle.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      case (bank_taken[b])
        2'b01: bank_left[b] = bank_room[b] >> 1;
        2'b11: bank_left[b] = bank_room[b] >> 2;
        default: bank_left[b] = bank_room[b];
      endcase
    end
    marks_left = mark_room - marks_taken;
    spills_held = spill_used + {1'b0, spill_taken};
  end
  logic            answer_wait;
  logic            answer_block;

  assign answer_block = status_valid | answer_wait;

  // Decide the retire of every head once for each lane that may hold the oldest
  // head, and pick the answer of the actual one at the end, so that finding the
  // oldest head runs beside the credit sums rather than ahead of them. The credits
  // that the retiring heads take are summed the same way, to keep them off the
  // retire outputs.
  logic [3:0][3:0]      retire_from;
  logic [3:0][4:0]      marks_from;
  logic [3:0][7:0][1:0] bank_from;
  logic [3:0][2:0]      collisions_from;

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      logic [3:0] ops_before;
      logic [4:0] marks_before;
      logic [2:0] spills_before;
      logic       special_before;
      logic [7:0][1:0] bank_before;
      logic [2:0] collisions_before;
      logic       blocked;

      marks_from[f] = 5'd0;
      bank_from[f] = '0;
      collisions_from[f] = 3'd0;
      collisions_before = 3'd0;
      ops_before = 4'd0;
      marks_before = 5'd0;
      spills_before = 3'd0;
      special_before = 1'b0;
      bank_before = '0;
      blocked = 1'b0;
      for (int k = 0; k < 4; k++) begin
        logic [1:0]      i;
        logic            in_order;
        logic            fits;
        logic [3:0]      ops_here;
        logic [4:0]      marks_here;
        logic [2:0]      spills_here;
        logic [7:0][2:0] bank_here;

        i = 2'(f + k);
        in_order = eligible_from[f][i];
        ops_here = ops_before + {1'b0, op_count[i]};
        marks_here = marks_before + {2'b00, mark_count[i]};
        spills_here = spills_before + {2'b00, head_spill_valid[i]};

        fits = ops_here <= 4'd4;
        fits = fits & (marks_here <= marks_left);
        fits = fits & (!head_spill_valid[i] || (spills_here == 3'd1 && spills_held < 2'(SPILL_CREDITS)));
        fits = fits & !(special[i] && (special_before || answer_block));
        for (int b = 0; b < BANKS; b++) begin
          bank_here[b][0] = bank_before[b][0] | bank_count[i][b][0];
          bank_here[b][1] = bank_before[b][1] | bank_count[i][b][1] | (bank_before[b][0] & bank_count[i][b][0]);
          bank_here[b][2] = (bank_before[b][1] & bank_count[i][b][0]) | (bank_before[b][0] & bank_count[i][b][1]);
          fits = fits & ((bank_here[b] & ~{1'b0, bank_left[b][1:0]}) == 3'b000);
        end

        retire_from[f][i] = in_order && head_done[i] && fits && !blocked;
        if (retire_from[f][i]) begin
          marks_from[f] = marks_here;
          for (int b = 0; b < BANKS; b++) begin
            bank_from[f][b] = bank_here[b][1:0];
          end
          collisions_from[f] = collisions_before + {2'd0, head_collision[i]};
        end
        if (in_order) begin
          collisions_before = collisions_before + {2'd0, head_collision[i]};
          blocked = blocked | !(head_done[i] && fits);
          ops_before = ops_here;
          marks_before = marks_here;
          spills_before = spills_here;
          for (int b = 0; b < BANKS; b++) begin
            bank_before[b] = bank_here[b][1:0];
          end
          special_before = special_before | special[i];
        end
      end
    end
  end

  always_comb begin
    retire = '0;
    for (int f = 0; f < 4; f++) begin
      if (first[f]) begin
        retire = retire | retire_from[f];
      end
    end
  end

  // Place the operations of the eligible heads on the buses in record order. The
  // slots of eligible heads never overlap, so the data is chosen without the retire
  // decision, which only marks the slots valid. The library and the low sort bits
  // are common to both operations of a head and take one select per lane. So do
  // the pair fields, which a head holds once and which only its pair operation
  // carries, while its other operations carry zeros there.
  logic [3:0]            bus_valid;
  logic [3:0]            bus_filled;
  queued_t [3:0]         bus_inverted;
  logic [3:0][7:0]       bus_bank;
  logic                  bus_spill_valid;
  logic                  bus_spill_filled;
  logic [191:0]          bus_spill;

  always_comb begin
    bus_valid = '0;
    bus_filled = '0;
    bus_inverted = '0;
    bus_bank = '0;
    bus_spill_valid = 1'b0;
    bus_spill_filled = 1'b0;
    bus_spill = '0;
    for (int i = 0; i < 4; i++) begin
      logic [3:0] op0_here;
      logic [3:0] op1_here;
      logic [3:0] pair_here;
      logic       spill_first;
      queued_t    first_carried;
      queued_t    second_carried;

      op0_here = '0;
      op1_here = '0;
      pair_here = '0;
      spill_first = 1'b0;
      for (int f = 0; f < 4; f++) begin
        if (first[f]) begin
          op0_here = op0_here | op0_at[f][i];
          op1_here = op1_here | op1_at[f][i];
          pair_here = pair_here | pair_at[f][i];
          spill_first = spill_first | spill_first_from[f][i];
        end
      end
      first_carried = carry(head_op0[i]);
      second_carried = carry(head_op1[i]);
      first_carried.library_id = '1;
      first_carried.sort_low = '1;
      first_carried.other_delta = '1;
      first_carried.other_strand = 1'b1;
      first_carried.index_delta = '1;
      second_carried.library_id = '1;
      second_carried.sort_low = '1;
      second_carried.other_delta = '1;
      second_carried.other_strand = 1'b1;
      second_carried.index_delta = '1;
      for (int t = 0; t < 4; t++) begin
        if (op0_here[t]) begin
          bus_valid[t] = bus_valid[t] | retire[i];
          bus_filled[t] = 1'b1;
          bus_inverted[t] = bus_inverted[t] | ~first_carried;
          bus_bank[t] = bus_bank[t] | (retire[i] ? head_bank0[i] : 8'd0);
        end
        if (op1_here[t]) begin
          bus_valid[t] = bus_valid[t] | retire[i];
          bus_filled[t] = 1'b1;
          bus_inverted[t] = bus_inverted[t] | ~second_carried;
          bus_bank[t] = bus_bank[t] | (retire[i] ? head_bank1[i] : 8'd0);
        end
        if (op0_here[t] || op1_here[t]) begin
          bus_inverted[t].library_id = bus_inverted[t].library_id | ~head_op0[i].library_id;
          bus_inverted[t].sort_low = bus_inverted[t].sort_low | ~head_op0[i].sort_position[17:0];
        end
        if (pair_here[t]) begin
          bus_inverted[t].other_delta = bus_inverted[t].other_delta | ~head_op1[i].other_delta;
          bus_inverted[t].other_strand = bus_inverted[t].other_strand | ~head_op1[i].other_strand;
          bus_inverted[t].index_delta = bus_inverted[t].index_delta | ~head_op1[i].index_delta;
        end
      end
      if (retire[i] && head_spill_valid[i]) begin
        bus_spill_valid = 1'b1;
      end
      if (spill_first) begin
        bus_spill_filled = 1'b1;
        bus_spill = bus_spill | head_spill[i];
      end
    end
  end

  // Transport towards the group banks. A stage takes the data of every filled
  // slot, whether it retires or not, because its valid bit alone says what is
  // used. The first stage holds its data inverted, because the flip-flops have
  // only an inverting output, so the move into the second stage and the queues'
  // write selects take the flip-flop outputs without inverters. The buses are
  // formed inverted for the same reason, from the inverting outputs of the
  // lanes' head registers.
  logic [3:0]            t1_valid;
  queued_t [3:0]         t1_op;
  logic [3:0][7:0]       t1_bank;
  logic                  t1_spill_valid;
  logic [191:0]          t1_spill;
  logic [3:0]            t2_valid;
  queued_t [3:0]         t2_op;

  always_ff @(posedge clk) begin
    if (rst) begin
      t1_valid <= '0;
      t1_spill_valid <= 1'b0;
      t1_bank <= '0;
      t2_valid <= '0;
    end else begin
      t1_valid <= bus_valid;
      t1_spill_valid <= bus_spill_valid;
      for (int s = 0; s < 4; s++) begin
        t1_bank[s] <= bus_bank[s];
      end
      t2_valid <= t1_valid;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_transport
    logic    t1_clock;
    logic    t2_clock;
    queued_t t1_inverted;
    queued_t t2_q;

    dup_clock_gate u_t1_gate (
      .clock       (clk),
      .enable      (bus_filled[s]),
      .scan_en     (scan_en),
      .gated_clock (t1_clock)
    );

    always_ff @(posedge t1_clock) begin
      t1_inverted <= bus_inverted[s];
    end

    assign t1_op[s] = ~t1_inverted;

    dup_clock_gate u_t2_gate (
      .clock       (clk),
      .enable      (t1_valid[s]),
      .scan_en     (scan_en),
      .gated_clock (t2_clock)
    );

    always_ff @(posedge t2_clock) begin
      t2_q <= ~t1_inverted;
    end

    assign t2_op[s] = t2_q;
  end

  for (genvar s = 0; s < 4; s++) begin : g_bus_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !bus_valid[s] || $onehot0(bus_bank[s]));
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      (t1_bank[s] != '0) == (t1_valid[s] && t1_op[s].kind != 2'd1));
  end

  // Choose each operation's queue half one stage early. The n-th operation of a
  // bank goes to entry n mod 4, so the two operations that a bank can receive in
  // one cycle land in different halves. t1_parity counts the operations that
  // have passed the first stage, which is the write count they meet at the
  // queue, and the second stage registers the result as a one-hot select.
  logic [7:0]           t1_parity;
  logic [7:0]           t1_parity_flip;
  logic [3:0][7:0][1:0] t1_write;
  logic [3:0][7:0][1:0] t2_write;

  always_comb begin
    t1_parity_flip = '0;
    for (int s = 0; s < 4; s++) begin
      t1_parity_flip = t1_parity_flip ^ t1_bank[s];
      for (int b = 0; b < BANKS; b++) begin
        logic half;

        half = t1_parity[b];
        for (int r = 0; r < s; r++) begin
          half = half ^ t1_bank[r][b];
        end
        t1_write[s][b][0] = t1_bank[s][b] & ~half;
        t1_write[s][b][1] = t1_bank[s][b] & half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      t1_parity <= '0;
      t2_write <= '0;
    end else begin
      t1_parity <= t1_parity ^ t1_parity_flip;
      t2_write <= t1_write;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_write_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      (t2_write[s] != '0) == (t2_valid[s] && t2_op[s].kind != 2'd1));
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      $onehot0(t2_write[s]));
  end

  // record spills join the evictions in the lane column
  logic t1_spill_clock;

  dup_clock_gate u_t1_spill_gate (
    .clock       (clk),
    .enable      (bus_spill_filled),
    .scan_en     (scan_en),
    .gated_clock (t1_spill_clock)
  );

  // The lanes spill only RECORD and PAIR words, whose kinds fit bits 1:0 and
  // which leave bits 191:184 at 0, so those bits are not registered.
  logic [183:4] t1_spill_high;
  logic [1:0]   t1_spill_kind;

  always_ff @(posedge t1_spill_clock) begin
    t1_spill_high <= bus_spill[183:4];
    t1_spill_kind <= bus_spill[1:0];
  end

  assign t1_spill = {8'd0, t1_spill_high, 2'b00, t1_spill_kind};

  for (genvar i = 0; i < 4; i++) begin : g_spill_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(head_valid[i] && head_spill_valid[i]) || (head_spill[i][191:184] == 8'd0 && head_spill[i][3:2] == 2'b00));
  end

  assign record_spill_valid = t1_spill_valid;
  assign record_spill = t1_spill;

  // immediate marks leave from the last stage
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      lane_mark_valid[s] = t2_valid[s] && t2_op[s].kind == 2'd1;
      lane_mark_word[s] = {1'b0, t2_op[s].index};
    end
  end

  // Tag the operations that pass the first stage with the current generation
  // of the retired-position bound
  logic       current_generation;
  logic       t2_generation;
  logic [7:0] head_generation;
  logic [7:0] decide_generation;

  always_ff @(posedge clk) begin
    t2_generation <= current_generation;
  end

  // per-bank operation queues
  logic [7:0][2:0]  queue_count;
  logic [7:0]       queue_pop;
  logic [7:0][1:0]  queue_push;
  logic [7:0][31:0] queue_head_pos;

  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    logic [1:0]      write_count;
    logic [1:0]      read_count;
    logic [1:0]      half_push;
    queued_t [3:0]   entry_q;
    queued_t [3:0]   entry_inverted;
    logic [3:0]      entry_generation;
    logic [3:0]      entry_load;
    logic [7:0]      head_set;
    queued_t         head;

    // Pick the one slot that writes each half. The select takes the inverted
    // slot data, which the flip-flops give directly, so the entries hold their
    // operations inverted.
    queued_t [1:0] half_inverted;

    always_comb begin
      half_push = '0;
      half_inverted = '0;
      for (int h = 0; h < 2; h++) begin
        for (int s = 0; s < 4; s++) begin
          if (t2_write[s][b][h]) begin
            half_push[h] = 1'b1;
            half_inverted[h] = half_inverted[h] | ~t2_op[s];
          end
        end
      end
    end

    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !half_push[~write_count[0]] || half_push[write_count[0]]);

    assign queue_push[b] = {1'b0, half_push[0]} + {1'b0, half_push[1]};
    assign queue_pop[b] = bank_op_valid[b] & bank_op_ready[b];

    // Load each entry from the bus of its half. The read select, which synthesis
    // builds from non-inverting cells, then takes the operation from the inverting
    // flip-flop outputs without inverters.
    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic entry_clock;
      logic generation_q;

      assign entry_load[e] = half_push[e % 2] && (write_count[0] == 1'(e % 2) ? write_count == 2'(e)
                                                                             : write_count + 2'd1 == 2'(e));

      dup_clock_gate u_gate (
        .clock       (clk),
        .enable      (entry_load[e]),
        .scan_en     (scan_en),
        .gated_clock (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_inverted[e] <= half_inverted[e % 2];
        generation_q <= t2_generation;
      end

      assign entry_generation[e] = generation_q;

      assign entry_q[e] = ~entry_inverted[e];
    end

    // Hold the bank's valid as a flag of its own, so that no compare of the count
    // comes ahead of the bank's SRAM select
    logic [2:0] count_next;
    logic [1:0] read_next;

    assign count_next = queue_count[b] + {1'b0, queue_push[b]} - {2'b00, queue_pop[b]};
    assign read_next = read_count + {1'b0, queue_pop[b]};

    always_ff @(posedge clk) begin
      if (rst) begin
        write_count <= 2'd0;
        read_count <= 2'd0;
        queue_count[b] <= 3'd0;
        bank_op_valid[b] <= 1'b0;
      end else begin
        write_count <= write_count + queue_push[b];
        read_count <= read_next;
        queue_count[b] <= count_next;
        bank_op_valid[b] <= count_next != 3'd0;
      end
    end

    // Keep a copy of the head's set, so that the bank's SRAM address and valid-bit
    // select start from a register
    logic       set_clock;
    logic [7:0] set_next;

    always_comb begin
      set_next = entry_q[read_next].position_high[7:0];
      if (entry_load[read_next]) begin
        set_next = ~half_inverted[read_next[0]].position_high[7:0];
      end
    end

    dup_clock_gate u_set_gate (
      .clock       (clk),
      .enable      (queue_pop[b] || queue_push[b] != 2'd0),
      .scan_en     (scan_en),
      .gated_clock (set_clock)
    );

    always_ff @(posedge set_clock) begin
      head_set <= set_next;
    end

    // Read the head through a one-hot copy of the read count, which keeps a
    // decoder off the sort position and the bank's operation. The copy is held
    // inverted, so that its flip-flop outputs drive the select directly.
    logic [3:0] read_select;
    logic [3:0] read_select_inverted;

    always_ff @(posedge clk) begin
      if (rst) begin
        read_select_inverted <= 4'b1110;
      end else if (queue_pop[b]) begin
        read_select_inverted <= {read_select_inverted[2:0], read_select_inverted[3]};
      end
    end

    assign read_select = ~read_select_inverted;

    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !bank_op_valid[b] || read_select == 4'b0001 << read_count);

    always_comb begin
      head = '0;
      head_generation[b] = 1'b0;
      for (int e = 0; e < 4; e++) begin
        if (read_select[e]) begin
          head = head | entry_q[e];
          head_generation[b] = head_generation[b] | entry_generation[e];
        end
      end
    end

    // note the generation of the operation that the decide stage takes
    always_ff @(posedge clk) begin
      if (queue_pop[b]) begin
        decide_generation[b] <= head_generation[b];
      end
    end

    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !bank_op_valid[b] || head_set == head.position_high[7:0]);

    // rebuild the full operation for the bank
    assign queue_head_pos[b] = sort_join(head.position_high[29:16], head.sort_step, head.sort_low);

    always_comb begin
      bank_op[b].kind = head.kind == 2'd0 ? OP_PAIR : {1'b0, head.kind};
      bank_op[b].library_id = head.library_id;
      bank_op[b].position = {head.position_high[29:8], head_set, 2'(b)};
      bank_op[b].strand = 1'(b >> 2);
      bank_op[b].sort_position = queue_head_pos[b];
      bank_op[b].index = head.index;
      bank_op[b].score = head.score;
      bank_op[b].other_delta = head.other_delta;
      bank_op[b].other_strand = head.other_strand;
      bank_op[b].index_delta = head.index_delta;
      bank_op[b].count = head.count;
    end
  end

  // credits that the retiring heads take
  logic [4:0]      marks_added;
  logic [7:0][1:0] bank_added;

  always_comb begin
    marks_added = 5'd0;
    bank_added = '0;
    for (int f = 0; f < 4; f++) begin
      if (first[f]) begin
        marks_added = marks_added | marks_from[f];
        bank_added = bank_added | bank_from[f];
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_credit_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      (bank_added[b] & ~bank_left[b][1:0]) == 2'b00 && bank_added[b] != 2'b10);
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !queue_pop[b] || !bank_left[b][QUEUE_DEPTH-1]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_room <= '1;
      mark_room <= 5'(MARK_CREDITS);
      bank_taken <= '0;
      marks_taken <= 5'd0;
      marks_returned <= 3'd0;
      spill_used <= 2'd0;
      spill_taken <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_room[b] <= queue_pop[b] ? {bank_left[b][QUEUE_DEPTH-2:0], 1'b1} : bank_left[b];
      end
      mark_room <= marks_left + {2'b00, marks_returned};
      bank_taken <= bank_added;
      marks_taken <= marks_added;
      marks_returned <= lane_mark_taken;
      spill_used <= spills_held - {1'b0, record_spill_taken};
      spill_taken <= bus_spill_valid;
    end
  end

  // status requests and end of shard
  logic retire_status;
  logic retire_end;

  assign retire_status = |(retire & head_status_request);
  assign retire_end = |(retire & head_end_of_shard);

  always_ff @(posedge clk) begin
    if (rst) begin
      status_request <= 1'b0;
      eos_start <= 1'b0;
      answer_wait <= 1'b0;
    end else begin
      status_request <= retire_status;
      eos_start <= retire_end;
      if (retire_status || retire_end) begin
        answer_wait <= 1'b1;
      end else if (status_taken) begin
        answer_wait <= 1'b0;
      end
    end
  end

  // Count the collisions of the last cycle. The two parts are registered apart
  // and added after the registers, which keeps the adder off the retire path.
  logic [3:0] refusal_sum;
  logic [2:0] retired_collisions;
  logic [3:0] refusals_counted;
  logic [2:0] retires_counted;

  always_comb begin
    refusal_sum = 4'd0;
    for (int b = 0; b < BANKS; b++) begin
      refusal_sum = refusal_sum + {3'd0, bank_refused[b]};
    end
    retired_collisions = 3'd0;
    for (int f = 0; f < 4; f++) begin
      if (first[f]) begin
        retired_collisions = retired_collisions | collisions_from[f];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      refusals_counted <= 4'd0;
      retires_counted <= 3'd0;
    end else begin
      refusals_counted <= refusal_sum;
      retires_counted <= retired_collisions;
    end
  end

  assign collisions = refusals_counted + {1'b0, retires_counted};

  // drain
  logic ops_empty;

  assign ops_empty = (t1_valid == '0) & ~t1_spill_valid & (queue_count == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_close_all <= 1'b0;
      group_drain_done <= 1'b0;
    end else begin
      bank_close_all <= drain & ops_empty;
      group_drain_done <= drain & ops_empty & (&bank_idle) & merger_empty & spill_empty;
    end
  end

  // Oldest operation in flight, as a lower bound. The sort positions of the
  // operations rise in record order, so the bound needs no magnitude compare.
  // Operations are tagged with a generation as they pass the first transport
  // stage. The older generation holds the bound until its last operation has
  // left the decide stages, and the younger one then takes its place. Each
  // generation keeps the lowest position of its operations, which is the
  // oldest done head in the cycle in which its first operations retired.
  // Positions are kept without their bits 3:0.
  logic [27:0] heads_pos;
  logic        heads_valid;
  logic [3:0]  head_candidate;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      head_candidate[i] = head_valid[i] & head_done[i] & (to_bank0[i] | to_bank1[i]);
    end

    heads_valid = 1'b0;
    heads_pos = '0;
    for (int i = 0; i < 4; i++) begin
      logic oldest;

      oldest = head_candidate[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i && head_candidate[j] && !older[i][j]) begin
          oldest = 1'b0;
        end
      end
      if (oldest) begin
        heads_valid = 1'b1;
        heads_pos = heads_pos | head_op0[i].sort_position[31:4];
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_bound_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(heads_valid && head_candidate[i])
      || heads_pos <= head_op0[i].sort_position[31:4]);
  end

  // Take whether operations retired from the first transport stage a cycle
  // later, which keeps the retire decision off these registers
  logic [27:0] heads_last;
  logic        t1_any;

  always_ff @(posedge clk) begin
    heads_last <= heads_pos;
  end

  assign t1_any = t1_bank != '0;

  // find what the older generation still holds
  logic       t2_any;
  logic       older_busy;
  logic       switch_generation;

  always_ff @(posedge clk) begin
    if (rst) begin
      t2_any <= 1'b0;
    end else begin
      t2_any <= t1_any;
    end
  end

  always_comb begin
    older_busy = t2_any & (t2_generation != current_generation);
    for (int b = 0; b < BANKS; b++) begin
      older_busy = older_busy
                 | (bank_op_valid[b] & (head_generation[b] != current_generation))
                 | (bank_oldest_valid[b] & (decide_generation[b] != current_generation));
    end
  end

  assign switch_generation = ~older_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      current_generation <= 1'b0;
    end else if (switch_generation) begin
      current_generation <= ~current_generation;
    end
  end

  // Keep the lowest position of each generation. A generation that becomes the
  // younger one starts empty.
  logic [1:0]       generation_held;
  logic [1:0][27:0] generation_pos;
  logic [1:0]       generation_load;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      generation_load[g] = t1_any & ~generation_held[g] & (current_generation == 1'(g));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      generation_held <= 2'b00;
    end else begin
      for (int g = 0; g < 2; g++) begin
        if (switch_generation && current_generation != 1'(g)) begin
          generation_held[g] <= 1'b0;
        end else if (generation_load[g]) begin
          generation_held[g] <= 1'b1;
        end
      end
    end
  end

  for (genvar g = 0; g < 2; g++) begin : g_generation
    logic        position_clock;
    logic [27:0] position_q;

    dup_clock_gate u_gate (
      .clock       (clk),
      .enable      (generation_load[g]),
      .scan_en     (scan_en),
      .gated_clock (position_clock)
    );

    always_ff @(posedge position_clock) begin
      position_q <= heads_last;
    end

    assign generation_pos[g] = position_q;
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !older_busy || generation_held[~current_generation]);

  // Report the older generation while it is busy, then the younger one, then
  // the operations that have just retired, then the done heads
  logic        result_valid;
  logic [27:0] result_pos;
  logic [27:0] group_oldest_high;

  always_comb begin
    result_valid = 1'b1;
    if (older_busy) begin
      result_pos = generation_pos[~current_generation];
    end else if (generation_held[current_generation]) begin
      result_pos = generation_pos[current_generation];
    end else if (t1_any) begin
      result_pos = heads_last;
    end else begin
      result_valid = heads_valid;
      result_pos = heads_pos;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_oldest_valid <= 1'b0;
    end else begin
      group_oldest_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    group_oldest_high <= result_pos;
  end

  assign group_oldest_pos = {group_oldest_high, 4'd0};

endmodule
