// Spill arbiter

module dup_spill
  import dup_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  port_enable_next,

  // record spills
  input  logic                  record_spill_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [191:0]          record_spill,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  record_spill_taken,

  // lane eviction streams
  input  logic [3:0]            evict_valid,
  input  logic [3:0][191:0]     evict_word,
  output logic [3:0]            evict_ready,

  // group bank spill requests
  input  logic [7:0]            bank_spill_valid,
  input  logic [7:0][3:0]       bank_spill_reason,
  input  logic [7:0][7:0]       bank_spill_set,
  input  group_entry_t [7:0]    bank_spill_entry,
  output logic [7:0]            bank_spill_ready,

  // spill port
  output logic                  spill_valid,
  input  logic                  spill_ready,
  output logic [191:0]          spill_data,

  // counters
  output logic                  spill_sent,
  output logic [1:0]            spill_class,
  output logic                  empty
);

  localparam int RECORD_DEPTH = 2;
  localparam int WEST_SOURCES = 6;

  // Bits 191:184 are 0 in every spill word, so they are not stored.
  localparam int WORD_BITS = 184;

  function automatic logic [15:0] round_robin(input logic [15:0] request, input logic [3:0] last);
    logic [15:0] grant;
    logic        found;

    grant = '0;
    found = 1'b0;
    for (int k = 0; k < 16; k++) begin
      if (!found && request[k] && 4'(k) > last) begin
        grant[k] = 1'b1;
        found = 1'b1;
      end
    end
    for (int k = 0; k < 16; k++) begin
      if (!found && request[k]) begin
        grant[k] = 1'b1;
        found = 1'b1;
      end
    end
    return grant;
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] grant);
    logic [3:0] index;

    index = 4'd0;
    for (int k = 0; k < 16; k++) begin
      if (grant[k]) begin
        index = 4'(k);
      end
    end
    return index;
  endfunction

  // Add a 16-bit delta, or subtract it as its complement plus one. The high
  // half takes the carry or the borrow by a select, which keeps the adder short.
  function automatic logic [31:0] add_delta(input logic [31:0] value, input logic [15:0] delta,
                                            input logic carry_in, input logic subtract);
    logic [16:0] low;
    logic [15:0] high;

    low = {1'b0, value[15:0]} + {1'b0, delta} + {16'd0, carry_in};
    if (subtract) begin
      high = low[16] ? value[31:16] : value[31:16] - 16'd1;
    end else begin
      high = low[16] ? value[31:16] + 16'd1 : value[31:16];
    end
    return {high, low[15:0]};
  endfunction

  // Form the spill word of a refused or unmatched group operation. The key
  // position is the anchor, the set and the pipeline's own low bits.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [WORD_BITS-1:0] group_word(input logic [2:0] bank, input logic [3:0] reason,
                                              input logic [7:0] set, input group_entry_t entry);
    spill_fragment_t fragment_word;
    spill_notice_t   notice_word;
    spill_pair_t     pair_word;
    logic [31:0]     position;

    position = {entry.anchor_high, set, bank[1:0]};

    fragment_word = '0;
    fragment_word.kind = SPILL_FRAGMENT;
    fragment_word.reason = REASON_REFUSED;
    fragment_word.library_id = entry.library_id;
    fragment_word.position = position;
    fragment_word.strand = bank[2];
    fragment_word.quality = entry.score[15:0];
    fragment_word.index = entry.winner_index;

    notice_word = '0;
    notice_word.kind = SPILL_NOTICE;
    notice_word.reason = REASON_REFUSED;
    notice_word.library_id = entry.library_id;
    notice_word.position = position;
    notice_word.strand = bank[2];
    notice_word.index = entry.winner_index;

    pair_word = '0;
    pair_word.kind = SPILL_PAIR;
    pair_word.reason = reason;
    pair_word.library_id = entry.library_id;
    pair_word.position = position;
    pair_word.strand = bank[2];
    pair_word.other_position = add_delta(position, ~entry.other_delta, 1'b1, 1'b1);
    pair_word.other_strand = entry.other_strand;
    pair_word.score = entry.score;
    pair_word.index_low = entry.winner_index;
    pair_word.index_high = add_delta(entry.winner_index, entry.index_delta, 1'b0, 1'b0);

    if (entry.kind == GROUP_PRESENCE) begin
      return WORD_BITS'(notice_word);
    end
    if (entry.kind == GROUP_FRAG) begin
      return WORD_BITS'(fragment_word);
    end
    return WORD_BITS'(pair_word);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // output register
  logic                 out_valid;
  logic [WORD_BITS-1:0] out_data;
  logic [WORD_BITS-1:0] out_data_n;
  logic                 transfer;
  logic                 out_free;

  assign transfer = spill_valid & spill_ready;
  assign out_free = ~out_valid | transfer;

  // Words that are only moved are kept inverted in every second register on
  // their way, because the flip-flops have only an inverting output. This
  // saves an inverter on each bit.

  // Keep the record spill words in two entries, one for each of the
  // allocator's credits. Each entry is a source of the merge of its own, and
  // a new word takes the first free entry.
  logic [RECORD_DEPTH-1:0] record_used;
  logic [RECORD_DEPTH-1:0] record_load;
  logic [WORD_BITS-1:0]    record_queue [RECORD_DEPTH];

  assign record_load[0] = record_spill_valid & ~record_used[0];
  assign record_load[1] = record_spill_valid & record_used[0];

  for (genvar e = 0; e < RECORD_DEPTH; e++) begin : g_record
    logic                 entry_clock;
    logic [WORD_BITS-1:0] entry_n;

    dup_clock_gate u_gate (
      .clock       (clk),
      .enable      (record_load[e]),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_n <= ~record_spill[WORD_BITS-1:0];
    end

    assign record_queue[e] = ~entry_n;
  end

  // Merge record spills and evictions in the lane column. One word at a time
  // is on its way east, so the west end holds a single credit. The data follows
  // the choice without the credit, which only gates the load.
  logic                                   west_credit;
  logic                                   credit_return;
  logic [WEST_SOURCES-1:0]                west_request;
  logic [WEST_SOURCES-1:0][WORD_BITS-1:0] west_source;
  logic [WEST_SOURCES-1:0]                west_choice;
  logic [WEST_SOURCES-1:0]                west_grant;
  logic [3:0]                             west_last;
  logic [WORD_BITS-1:0]                   west_pick;

  always_comb begin
    for (int e = 0; e < RECORD_DEPTH; e++) begin
      west_request[e] = record_used[e];
      west_source[e] = record_queue[e];
    end
    for (int i = 0; i < 4; i++) begin
      west_request[2 + i] = evict_valid[i];
      west_source[2 + i] = evict_word[i][WORD_BITS-1:0];
    end
    west_choice = WEST_SOURCES'(round_robin(16'(west_request), west_last));
    west_grant = west_credit ? west_choice : '0;
    west_pick = '0;
    for (int k = 0; k < WEST_SOURCES; k++) begin
      if (west_choice[k]) begin
        west_pick = west_pick | west_source[k];
      end
    end
  end

  assign record_spill_taken = west_grant[1:0] != 2'b00;
  assign evict_ready = west_grant[5:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      record_used <= '0;
      west_last <= 4'd0;
      west_credit <= 1'b1;
    end else begin
      record_used <= (record_used & ~west_grant[1:0]) | record_load;
      if (west_grant != '0) begin
        west_last <= encode(16'(west_grant));
      end
      west_credit <= (west_credit & (west_grant == '0)) | credit_return;
    end
  end

  // Carry the merged word east in two stages. The second stage holds it until
  // the east end takes it, and the single credit keeps the next word back
  // until then.
  logic                 west_valid;
  logic [WORD_BITS-1:0] west_word_n;
  logic                 relay_valid;
  logic [WORD_BITS-1:0] relay_word;
  logic                 relay_taken;
  logic                 west_clock;
  logic                 relay_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      west_valid <= 1'b0;
      relay_valid <= 1'b0;
    end else begin
      west_valid <= west_grant != '0;
      relay_valid <= west_valid | (relay_valid & ~relay_taken);
    end
  end

  dup_clock_gate u_west_gate (
    .clock       (clk),
    .enable      (west_grant != '0),
    .scan_en     (scan_en),
    .gated_clock (west_clock)
  );

  always_ff @(posedge west_clock) begin
    west_word_n <= ~west_pick;
  end

  dup_clock_gate u_relay_gate (
    .clock       (clk),
    .enable      (west_valid),
    .scan_en     (scan_en),
    .gated_clock (relay_clock)
  );

  always_ff @(posedge relay_clock) begin
    relay_word <= ~west_word_n;
  end

  // Choose a group bank a cycle ahead, in round-robin order, so that the
  // formation below starts from a register. A chosen bank keeps its request
  // until it is granted. The bank offered to the output register is left out
  // of the next choice, whether spill_ready lets it in or not, to keep the
  // port's late input out of the choice.
  logic [7:0] bank_choice;
  logic [7:0] bank_grant;
  logic [7:0] bank_offered;
  logic [7:0] bank_waiting;
  logic [7:0] bank_next;
  logic [2:0] bank_last;
  logic [2:0] bank_from;
  logic       take_bank;

  always_comb begin
    bank_offered = take_bank ? bank_choice : '0;
    bank_from = bank_last;
    for (int b = 0; b < 8; b++) begin
      if (bank_offered[b]) begin
        bank_from = 3'(b);
      end
    end
    bank_waiting = bank_spill_valid & ~bank_offered;
    bank_next = 8'(round_robin(16'(bank_waiting), {1'b0, bank_from}));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_choice <= '0;
      bank_last <= 3'd7;
    end else begin
      bank_choice <= bank_next;
      bank_last <= bank_from;
    end
  end

  // Form the chosen bank's word.
  logic [2:0]   bank_pick;
  logic [3:0]   bank_reason;
  logic [7:0]   bank_set;
  group_entry_t bank_entry;
  logic [WORD_BITS-1:0] bank_word;

  always_comb begin
    bank_pick = 3'd0;
    bank_reason = '0;
    bank_set = '0;
    bank_entry = '0;
    for (int b = 0; b < 8; b++) begin
      if (bank_choice[b]) begin
        bank_pick = bank_pick | 3'(b);
        bank_reason = bank_reason | bank_spill_reason[b];
        bank_set = bank_set | bank_spill_set[b];
        bank_entry = bank_entry | bank_spill_entry[b];
      end
    end
    bank_word = group_word(bank_pick, bank_reason, bank_set, bank_entry);
  end

  // Alternate between the merged word and the chosen bank when both wait. The
  // data follows the choice without spill_ready, which only gates the load.
  logic                 bank_turn;
  logic                 take_relay;
  logic                 load;
  logic [WORD_BITS-1:0] east_pick;

  assign take_relay = relay_valid & ((bank_choice == '0) | ~bank_turn);
  assign take_bank = (bank_choice != '0) & ~take_relay;
  assign load = out_free & (take_relay | take_bank);
  assign relay_taken = out_free & take_relay;
  assign bank_grant = (out_free & take_bank) ? bank_choice : '0;
  assign bank_spill_ready = bank_grant;
  assign east_pick = take_relay ? relay_word : bank_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_turn <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (load) begin
        bank_turn <= take_relay;
      end
      credit_return <= relay_taken;
    end
  end

  // Offer the word from a register of its own that already holds the port enable,
  // because the enable comes from the far end of the strip
  logic out_valid_next;

  assign out_valid_next = out_free ? load : out_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      spill_valid <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      spill_valid <= out_valid_next & port_enable_next;
    end
  end

  // load the output register
  logic out_clock;

  dup_clock_gate u_out_gate (
    .clock       (clk),
    .enable      (load),
    .scan_en     (scan_en),
    .gated_clock (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data_n <= ~east_pick;
  end

  assign out_data = ~out_data_n;

  assign spill_data = {{(192 - WORD_BITS){1'b0}}, out_data};

  // classify what leaves the port
  logic [3:0] out_kind;
  logic [3:0] out_reason;

  assign out_kind = out_data[3:0];
  assign out_reason = out_data[7:4];
  assign spill_sent = transfer;

  always_comb begin
    spill_class = 2'd2;
    if (out_kind == SPILL_RECORD || (out_kind == SPILL_PAIR && out_reason == REASON_INDEX)) begin
      spill_class = 2'd0;
    end
    if (out_kind == SPILL_PARKED) begin
      spill_class = 2'd1;
    end
  end

  assign empty = (record_used == '0) & ~west_valid & ~relay_valid & ~out_valid
               & ~record_spill_valid & (evict_valid == '0) & (bank_spill_valid == '0);

endmodule
