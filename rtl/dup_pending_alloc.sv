// Pending crossbar allocator

module dup_pending_alloc
  import dup_pkg::*;
#(
  parameter int PENDING_BANKS = 8,
  parameter int BUFFER_ENTRIES = 2
)
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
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
  // The bounds are compared without bits 3:0
  input  logic [3:0]                        lane_oldest_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0][31:0]                  lane_oldest_pos,
  input  logic                              group_oldest_valid,
  input  logic [31:0]                       group_oldest_pos,
  input  logic [31:0]                       stream_position,
  /* verilator lint_on UNUSEDSIGNAL */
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

  // Compare the count before the late record lanes pick the outcome, and
  // prepare each next count, so that accept and retire only select it
  logic [3:0][4:0] count_up;
  logic [3:0][4:0] count_down;
  logic [3:0]      count_in;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      full_after[i] = (accept && rec_lanes[i]) ? lane_count[i] == 5'(ROB_DEPTH - 1) : lane_count[i] == 5'(ROB_DEPTH);
      count_up[i] = lane_count[i] + 5'd1;
      count_down[i] = lane_count[i] - 5'd1;
      count_in[i] = accept && rec_lanes[i];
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
        if (count_in[i] && !retire[i]) begin
          lane_count[i] <= count_up[i];
        end else if (!count_in[i] && retire[i]) begin
          lane_count[i] <= count_down[i];
        end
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

  // Model each bank's write buffer entry for entry, as the bank will hold it
  // two edges later. The write of the previous grant loads on the edge after.
  logic [BANKS-1:0][BUFFER_ENTRIES-1:0]                     model_used;
  logic [BANKS-1:0][BUFFER_ENTRIES-1:0][BUFFER_ENTRIES-1:0] model_older;
  logic [BANKS-1:0][BUFFER_ENTRIES-1:0][BUFFER_ENTRIES-1:0] older;
  logic [SET_BITS-1:0]                                      model_set [BANKS][BUFFER_ENTRIES];
  logic [BANKS-1:0]                                         previous_valid;
  logic [BANKS-1:0][SET_BITS-1:0]                           previous_set;
  logic [BANKS-1:0]                                         planned_empty;

  // Play the next edge for a read in macro 0, a read in macro 1 and no read: the
  // oldest entry of the other macro, or the oldest of all, drains, and the
  // previous write then merges or takes the first free entry. A read finds room
  // when that write fits.
  logic [BANKS-1:0][2:0][BUFFER_ENTRIES-1:0] drain_at;
  logic [BANKS-1:0][2:0][BUFFER_ENTRIES-1:0] append_at;
  logic [BANKS-1:0][1:0]                     room;

  // Keep one age bit for each pair of entries, as the bank does
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < BUFFER_ENTRIES; k++) begin
        for (int j = 0; j < BUFFER_ENTRIES; j++) begin
          older[b][k][j] = k < j ? model_older[b][k][j] : k > j && !model_older[b][j][k];
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [BUFFER_ENTRIES-1:0] same;

      for (int k = 0; k < BUFFER_ENTRIES; k++) begin
        same[k] = model_used[b][k] && model_set[b][k] == previous_set[b];
      end
      for (int r = 0; r < 3; r++) begin
        logic [BUFFER_ENTRIES-1:0] eligible;
        logic [BUFFER_ENTRIES-1:0] free;
        logic                      appends;

        for (int k = 0; k < BUFFER_ENTRIES; k++) begin
          eligible[k] = model_used[b][k] && (r == 2 || model_set[b][k][SET_BITS-1] != 1'(r));
        end
        for (int k = 0; k < BUFFER_ENTRIES; k++) begin
          drain_at[b][r][k] = eligible[k];
          for (int j = 0; j < BUFFER_ENTRIES; j++) begin
            if (eligible[j] && older[b][j][k]) begin
              drain_at[b][r][k] = 1'b0;
            end
          end
        end
        free = ~model_used[b] | drain_at[b][r];
        appends = previous_valid[b] && (same & ~drain_at[b][r]) == '0;
        append_at[b][r] = '0;
        for (int k = BUFFER_ENTRIES - 1; k >= 0; k--) begin
          if (free[k]) begin
            append_at[b][r] = '0;
            append_at[b][r][k] = appends;
          end
        end
        if (r < 2) begin
          room[b][r] = !appends || free != '0;
        end
      end
      planned_empty[b] = model_used[b] == '0 && !previous_valid[b];
    end
  end

  // Accept a candidate when the writes in flight fit the buffer after the edge
  // of its read. Its own write loads one edge later and relies on the next grant
  // to leave a drain on that edge, which the same check makes it do.
  logic [3:0] buffer_accepts;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      buffer_accepts[i] = room[cand_bank[i]][cand_set[i][SET_BITS-1]];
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
      bank_free[b] = planned_empty[b] && !bank_targeted[b] && !(drain && bank_drained[b])
                  && !(offer_valid && offer_bank == BANK_BITS'(b));
    end
    // Take the lowest free bank at or above the turn, else the lowest free bank
    bank_found = bank_free != '0;
    bank_pick = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (bank_free[b]) begin
        bank_pick = BANK_BITS'(b);
      end
    end
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (bank_free[b] && BANK_BITS'(b) >= sweep_turn) begin
        bank_pick = BANK_BITS'(b);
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
                   && lane_free[offer_lane] && !bank_targeted[offer_bank] && planned_empty[offer_bank];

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

  // Step the buffer model by one edge. Each lane's grant to each bank and
  // macro is prepared from registers, so that the lanes' late blocking terms
  // only gate it. A bank takes at most one grant or visit, so its set is an OR
  // of the granted sources. Without a grant the set is not used.
  logic [3:0][BANKS-1:0][1:0]     lane_kind;
  logic [BANKS-1:0]               grant_now;
  logic [BANKS-1:0][SET_BITS-1:0] grant_set;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int h = 0; h < 2; h++) begin
          lane_kind[i][b][h] = cand_valid[i] && buffer_accepts[i] && cand_bank[i] == BANK_BITS'(b)
                            && cand_set[i][SET_BITS-1] == 1'(h);
        end
      end
    end
  end

  // Choose the played edge of this cycle's read, or the one without a read. Each
  // next state is prepared from registers, so that the grant only selects it.
  logic [BANKS-1:0][2:0] edge_kind;
  logic [BANKS-1:0][BUFFER_ENTRIES-1:0] append_now;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic visit_here;

      visit_here = visit_fire && offer_bank == BANK_BITS'(b);
      grant_set[b] = visit_here ? offer_set : '0;
      for (int h = 0; h < 2; h++) begin
        edge_kind[b][h] = visit_here && offer_set[SET_BITS-1] == 1'(h);
      end
      for (int i = 0; i < 4; i++) begin
        for (int h = 0; h < 2; h++) begin
          if (lane_kind[i][b][h] && !blocked[i]) begin
            edge_kind[b][h] = 1'b1;
          end
        end
        if ((lane_kind[i][b] != 2'b00) && !blocked[i]) begin
          grant_set[b] = grant_set[b] | cand_set[i];
        end
      end
      grant_now[b] = edge_kind[b][0] || edge_kind[b][1];
      edge_kind[b][2] = !grant_now[b];
      append_now[b] = '0;
      for (int r = 0; r < 3; r++) begin
        if (edge_kind[b][r]) begin
          append_now[b] = append_now[b] | append_at[b][r];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      previous_valid <= '0;
      model_used <= '0;
    end else begin
      previous_valid <= grant_now;
      for (int b = 0; b < BANKS; b++) begin
        for (int r = 0; r < 3; r++) begin
          if (edge_kind[b][r]) begin
            model_used[b] <= (model_used[b] & ~drain_at[b][r]) | append_at[b][r];
          end
        end
      end
    end
  end

  // An appended entry is younger than every other
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      previous_set[b] <= grant_set[b];
      for (int k = 0; k < BUFFER_ENTRIES; k++) begin
        for (int j = k + 1; j < BUFFER_ENTRIES; j++) begin
          if (append_now[b][j]) begin
            model_older[b][k][j] <= 1'b1;
          end else if (append_now[b][k]) begin
            model_older[b][k][j] <= 1'b0;
          end
        end
      end
    end
  end

  // Hold the model's sets inverted, so that they load straight from the inverting
  // output of the previous grant's register
  for (genvar b = 0; b < BANKS; b++) begin : g_model
    for (genvar k = 0; k < BUFFER_ENTRIES; k++) begin : g_entry
      logic                set_clock;
      logic [SET_BITS-1:0] set_inverted;

      dup_clock_gate u_gate (
        .clock       (clk),
        .enable      (append_now[b][k]),
        .scan_en     (scan_en),
        .gated_clock (set_clock)
      );

      always_ff @(posedge set_clock) begin
        set_inverted <= ~previous_set[b];
      end

      assign model_set[b][k] = ~set_inverted;
    end
  end

  // Take the retired position as the lowest bound seen over three cycles. The
  // minimum is formed in two register stages, pairs of sources first, and
  // without bits 3:0, which the group side's bound already drops. Both only
  // lower R, which delays closes and evictions, and they keep the compares
  // short and few.
  function automatic logic [27:0] lesser(input logic [27:0] a, input logic [27:0] b);
    return b < a ? b : a;
  endfunction

  // Pair the lanes and pair the group side with the stream position, which is
  // always present and keeps the result from rising above it
  logic [1:0]       lane_pair_present;
  logic [2:0]       pair_present;
  logic [2:0][27:0] pair_bound;

  always_ff @(posedge clk) begin
    if (rst || answer_sent) begin
      lane_pair_present <= 2'b00;
      pair_bound <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        logic [27:0] low;
        logic [27:0] high;

        low = lane_oldest_pos[2 * p][31:4];
        high = lane_oldest_pos[2 * p + 1][31:4];
        lane_pair_present[p] <= lane_oldest_valid[2 * p] || lane_oldest_valid[2 * p + 1];
        if (!lane_oldest_valid[2 * p]) begin
          pair_bound[p] <= high;
        end else if (!lane_oldest_valid[2 * p + 1]) begin
          pair_bound[p] <= low;
        end else begin
          pair_bound[p] <= lesser(low, high);
        end
      end
      pair_bound[2] <= group_oldest_valid ? lesser(group_oldest_pos[31:4], stream_position[31:4])
                                          : stream_position[31:4];
    end
  end

  assign pair_present = {1'b1, lane_pair_present};

  // Take the lowest pair by comparing every two at once and choosing the one
  // that wins both its compares. An absent pair wins none and loses none. Each
  // older bound then takes one more compare.
  logic [27:0] bound_now;
  logic [27:0] bound_last;
  logic [27:0] bound_older;
  logic [27:0] retired_high;
  logic [2:0]  bound_wins;

  always_comb begin
    bound_wins = pair_present;
    for (int i = 0; i < 3; i++) begin
      for (int j = i + 1; j < 3; j++) begin
        if (pair_present[i] && pair_present[j]) begin
          if (pair_bound[j] < pair_bound[i]) begin
            bound_wins[i] = 1'b0;
          end else begin
            bound_wins[j] = 1'b0;
          end
        end
      end
    end
    bound_now = '0;
    for (int i = 0; i < 3; i++) begin
      if (bound_wins[i]) begin
        bound_now = bound_now | pair_bound[i];
      end
    end
  end

  // The answer to an end of shard restarts the stream at 0, so drop the old bounds at once
  always_ff @(posedge clk) begin
    if (rst || answer_sent) begin
      bound_last <= '0;
      bound_older <= '0;
      retired_high <= '0;
    end else begin
      bound_last <= bound_now;
      bound_older <= lesser(bound_now, bound_last);
      retired_high <= lesser(bound_now, bound_older);
    end
  end

  assign retired_pos = {retired_high, 4'd0};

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
