// Pending crossbar allocator

module dup_pending_alloc
  import dup_pkg::*;
#(
  parameter int PENDING_BANKS = 8
)
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              port_enable,
  input  logic                              port_enable_next,

  // record port
  input  logic                              rec_valid,
  input  logic [3:0]                        rec_lanes,
  input  logic [3:0]                        rec_end,
  output logic                              rec_ready,
  output logic [7:0]                        beat_seq,

  // lane candidates
  input  logic [3:0]                        cand_valid,
  input  logic [3:0][BANK_BITS-1:0]         cand_bank,
  input  logic [3:0][SET_BITS-1:0]          cand_set,
  input  logic [3:0][3:0][PENDING_BANKS-1:0] waiting_banks,
  output logic [3:0]                        grant,

  // sweeper visits
  input  logic [3:0]                        evict_space,
  input  logic [3:0]                        evict_idle,
  output logic [3:0]                        visit_valid,
  output logic [BANK_BITS-1:0]              visit_bank,
  output logic [SET_BITS-1:0]               visit_set,
  output logic                              visit_drain,
  output logic [31:0]                       visit_threshold,

  // retired position
  input  logic [3:0]                        lane_oldest_valid,
  input  logic [3:0][31:0]                  lane_oldest_pos,
  input  logic                              group_oldest_valid,
  input  logic [31:0]                       group_oldest_pos,
  input  logic [31:0]                       stream_position,
  input  logic [8:0]                        window,
  output logic [31:0]                       retired_pos,

  // retire and end of shard
  input  logic [3:0]                        retire,
  input  logic                              eos_start,
  input  logic                              answer_sent,
  output logic                              drain,
  output logic                              pending_drain_done
);

  localparam int BANKS = PENDING_BANKS;

  // Count the records that each lane holds
  logic            accept;
  logic [3:0][4:0] lane_count;
  logic [3:0]      full_after;
  logic            eos_block;

  assign accept = rec_valid && rec_ready;

  // Compare the count before the late record lanes pick the outcome
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      full_after[i] = (accept && rec_lanes[i]) ? lane_count[i] == 5'(ROB_DEPTH - 1) : lane_count[i] == 5'(ROB_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_count <= '0;
      rec_ready <= 1'b0;
      eos_block <= 1'b0;
      beat_seq <= 8'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        lane_count[i] <= lane_count[i] + 5'(accept && rec_lanes[i]) - 5'(retire[i]);
      end
      if (accept && (rec_lanes & rec_end) != 4'd0) begin
        eos_block <= 1'b1;
      end else if (answer_sent) begin
        eos_block <= 1'b0;
      end
      rec_ready <= port_enable_next
                  && (full_after & ~retire) == 4'd0
                  && !(accept && (rec_lanes & rec_end) != 4'd0)
                  && !(eos_block && !answer_sent);
      if (accept && rec_lanes != 4'd0) begin
        beat_seq <= beat_seq + 8'd1;
      end
    end
  end

  // Model each bank's write buffer as the bank will hold it two edges later.
  // The oldest write sits in slot 0.
  logic [BANKS-1:0][3:0][SET_BITS-1:0] model_set;
  logic [BANKS-1:0][2:0]               model_count;
  logic [BANKS-1:0]                    previous_valid;
  logic [BANKS-1:0][SET_BITS-1:0]      previous_set;

  // Prepare the next model with and without a drain
  logic [BANKS-1:0][3:0][SET_BITS-1:0] kept_set;
  logic [BANKS-1:0][2:0]               kept_count;
  logic [BANKS-1:0][3:0][SET_BITS-1:0] drained_set;
  logic [BANKS-1:0][2:0]               drained_count;
  logic [BANKS-1:0][2:0]               planned_count;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [3:0][SET_BITS-1:0] sets;
      logic [2:0]               count;
      logic                     present;

      sets = model_set[b];
      count = model_count[b];
      present = 1'b0;
      for (int k = 0; k < BUFFER_SIZE; k++) begin
        if (3'(k) < count && sets[k] == previous_set[b]) begin
          present = 1'b1;
        end
      end
      if (previous_valid[b] && !present) begin
        sets[count[1:0]] = previous_set[b];
        count = count + 3'd1;
      end
      kept_set[b] = sets;
      kept_count[b] = count;
      planned_count[b] = count;

      sets = model_set[b];
      count = model_count[b];
      if (count != 3'd0) begin
        sets = {{SET_BITS{1'b0}}, sets[3:1]};
        count = count - 3'd1;
      end
      present = 1'b0;
      for (int k = 0; k < BUFFER_SIZE; k++) begin
        if (3'(k) < count && sets[k] == previous_set[b]) begin
          present = 1'b1;
        end
      end
      if (previous_valid[b] && !present) begin
        sets[count[1:0]] = previous_set[b];
        count = count + 3'd1;
      end
      drained_set[b] = sets;
      drained_count[b] = count;
    end
  end

  // Accept a candidate whose write will find room or its own set. A read in the other
  // macro lets the oldest write drain in the same cycle. The set is looked up in the
  // model and the previous grant directly, not in the next model built from them.
  logic [3:0] buffer_accepts;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [3:0][SET_BITS-1:0] sets;
      logic [2:0]               count;
      logic [2:0]               count_next;
      logic                     drains;
      logic                     in_head;
      logic                     in_rest;
      logic                     in_previous;
      logic                     found;

      sets = model_set[cand_bank[i]];
      count = model_count[cand_bank[i]];
      drains = count != 3'd0 && sets[0][SET_BITS-1] != cand_set[i][SET_BITS-1];
      in_head = count != 3'd0 && sets[0] == cand_set[i];
      in_rest = 1'b0;
      for (int k = 1; k < BUFFER_SIZE; k++) begin
        if (3'(k) < count && sets[k] == cand_set[i]) begin
          in_rest = 1'b1;
        end
      end
      in_previous = previous_valid[cand_bank[i]] && previous_set[cand_bank[i]] == cand_set[i];
      found = in_rest || in_previous || (in_head && !drains);
      count_next = drains ? drained_count[cand_bank[i]] : kept_count[cand_bank[i]];
      buffer_accepts[i] = found || count_next < 3'(BUFFER_SIZE);
    end
  end

  // Grant a candidate unless another lane holds an older request to the same bank
  logic [3:0] blocked;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      blocked[j] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        if (waiting_banks[i][j][cand_bank[j]]) begin
          blocked[j] = 1'b1;
        end
      end
      grant[j] = cand_valid[j] && !blocked[j] && buffer_accepts[j];
    end
  end

  // end of shard
  logic eos_seen;
  logic drain_started;
  logic drain_visits_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      eos_seen <= 1'b0;
      drain <= 1'b0;
    end else if (answer_sent) begin
      eos_seen <= 1'b0;
      drain <= 1'b0;
    end else begin
      if (eos_start) begin
        eos_seen <= 1'b1;
      end
      if (eos_seen && lane_count == '0) begin
        drain <= 1'b1;
      end
    end
  end

  // Offer a sweeper visit one cycle ahead: an idle bank with an empty buffer, next in turn,
  // on the next lane in turn with a free bus and an eviction credit
  logic [BANKS-1:0]                bank_targeted;
  logic [BANKS-1:0]                bank_drained;
  logic [BANKS-1:0]                bank_free;
  logic [BANKS-1:0][SET_BITS-1:0]  sweep_set;
  logic [BANK_BITS-1:0]            sweep_turn;
  logic [3:0]                      lane_free;
  logic                            bank_found;
  logic [BANK_BITS-1:0]            bank_pick;
  logic [1:0]                      lane_pick;
  logic [1:0]                      lane_turn;
  logic                            offer_valid;
  logic                            offer_drain;
  logic [BANK_BITS-1:0]            offer_bank;
  logic [SET_BITS-1:0]             offer_set;
  logic [1:0]                      offer_lane;
  logic                            visit_fire;
  logic                            drain_begins;

  assign lane_free = ~cand_valid & evict_space;
  assign drain_begins = drain && !drain_started;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_targeted[b] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        if (cand_valid[i] && cand_bank[i] == BANK_BITS'(b)) begin
          bank_targeted[b] = 1'b1;
        end
      end
      bank_free[b] = planned_count[b] == 3'd0 && !bank_targeted[b] && !(drain && bank_drained[b])
                  && !(offer_valid && offer_bank == BANK_BITS'(b));
    end
    bank_found = 1'b0;
    bank_pick = '0;
    for (int n = 0; n < BANKS; n++) begin
      logic [BANK_BITS-1:0] b;

      b = sweep_turn + BANK_BITS'(n);
      if (!bank_found && bank_free[b]) begin
        bank_found = 1'b1;
        bank_pick = b;
      end
    end
    lane_pick = lane_turn;
    for (int n = 3; n >= 0; n--) begin
      if (lane_free[lane_turn + 2'(n)]) begin
        lane_pick = lane_turn + 2'(n);
      end
    end
  end

  // Issue the offer if its bank and lane are still free
  assign visit_fire = offer_valid && offer_drain == drain && !drain_begins
                   && lane_free[offer_lane] && !bank_targeted[offer_bank] && planned_count[offer_bank] == 3'd0;

  always_comb begin
    visit_valid = 4'd0;
    visit_valid[offer_lane] = visit_fire;
  end

  assign visit_bank = offer_bank;
  assign visit_set = offer_set;
  assign visit_drain = offer_drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_valid <= 1'b0;
    end else begin
      offer_valid <= port_enable && bank_found && lane_free != 4'd0 && !drain_begins
                  && !(drain && drain_visits_done);
    end
  end

  always_ff @(posedge clk) begin
    offer_drain <= drain;
    offer_bank <= bank_pick;
    offer_lane <= lane_pick;
  end

  // Read the offered set after the edge, to keep the set multiplexer off the
  // bank pick. A valid offer never names the bank that the step below changes,
  // because the pick skips the bank of the offer in hand.
  assign offer_set = sweep_set[offer_bank];

  // Step the sweeper: restart every set at the start of a drain
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_turn <= '0;
      lane_turn <= 2'd0;
      sweep_set <= '0;
      bank_drained <= '0;
      drain_started <= 1'b0;
    end else begin
      drain_started <= drain;
      if (drain_begins) begin
        sweep_set <= '0;
        bank_drained <= '0;
      end else if (visit_fire) begin
        sweep_turn <= offer_bank + BANK_BITS'(1);
        lane_turn <= offer_lane + 2'd1;
        sweep_set[offer_bank] <= offer_set + SET_BITS'(1);
        if (drain && offer_set == '1) begin
          bank_drained[offer_bank] <= 1'b1;
        end
      end
    end
  end

  assign drain_visits_done = bank_drained == '1;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_drain_done <= 1'b0;
    end else begin
      pending_drain_done <= drain && drain_started && drain_visits_done && !offer_valid
                         && evict_idle == 4'hf && !answer_sent;
    end
  end

  // Step the buffer model by one edge
  logic [BANKS-1:0]                grant_now;
  logic [BANKS-1:0][SET_BITS-1:0]  grant_set;
  logic [BANKS-1:0]                drain_now;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      grant_now[b] = visit_fire && offer_bank == BANK_BITS'(b);
      grant_set[b] = offer_set;
      for (int i = 0; i < 4; i++) begin
        if (grant[i] && cand_bank[i] == BANK_BITS'(b)) begin
          grant_now[b] = 1'b1;
          grant_set[b] = cand_set[i];
        end
      end
      drain_now[b] = model_count[b] != 3'd0
                  && !(grant_now[b] && grant_set[b][SET_BITS-1] == model_set[b][0][SET_BITS-1]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      model_count <= '0;
      previous_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        model_count[b] <= drain_now[b] ? drained_count[b] : kept_count[b];
        previous_valid[b] <= grant_now[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      model_set[b] <= drain_now[b] ? drained_set[b] : kept_set[b];
      previous_set[b] <= grant_set[b];
    end
  end

  // Take the retired position as the lowest bound seen over three cycles
  logic [31:0] stream_previous;
  logic [31:0] bound_now;
  logic [31:0] bound_last;
  logic [31:0] bound_older;

  // Take the minimum by comparing every pair at once and choosing the one that wins
  // all its compares. An invalid source wins none and loses none, and the stream
  // position, which is always present, keeps the result from rising above it.
  // Each older bound then takes one more compare.
  function automatic logic [31:0] lesser(input logic [31:0] a, input logic [31:0] b);
    return b < a ? b : a;
  endfunction

  logic [5:0][31:0] bound_source;
  logic [5:0]       bound_present;
  logic [5:0]       bound_wins;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      bound_source[i] = lane_oldest_pos[i];
      bound_present[i] = lane_oldest_valid[i];
    end
    bound_source[4] = group_oldest_pos;
    bound_present[4] = group_oldest_valid;
    bound_source[5] = stream_previous;
    bound_present[5] = 1'b1;
    bound_wins = bound_present;
    for (int i = 0; i < 6; i++) begin
      for (int j = i + 1; j < 6; j++) begin
        if (bound_present[i] && bound_present[j]) begin
          if (bound_source[j] < bound_source[i]) begin
            bound_wins[i] = 1'b0;
          end else begin
            bound_wins[j] = 1'b0;
          end
        end
      end
    end
    bound_now = '0;
    for (int i = 0; i < 6; i++) begin
      if (bound_wins[i]) begin
        bound_now = bound_now | bound_source[i];
      end
    end
  end

  // The answer to an end of shard restarts the stream at 0, so drop the old bounds at once
  always_ff @(posedge clk) begin
    if (rst || answer_sent) begin
      stream_previous <= 32'd0;
      bound_last <= 32'd0;
      bound_older <= 32'd0;
      retired_pos <= 32'd0;
    end else begin
      stream_previous <= stream_position;
      bound_last <= bound_now;
      bound_older <= lesser(bound_now, bound_last);
      retired_pos <= lesser(bound_now, bound_older);
    end
  end

  // Hold the sweeper's staleness limit in a register. Positions are never negative,
  // so a limit below zero, which borrows, is held as zero.
  logic [32:0] limit;

  assign limit = {1'b0, retired_pos} - 33'(window);

  always_ff @(posedge clk) begin
    if (rst || answer_sent || limit[32]) begin
      visit_threshold <= 32'd0;
    end else begin
      visit_threshold <= limit[31:0];
    end
  end

endmodule
