// Pending mate bank

module dup_pending_bank
  import dup_pkg::*;
#(
  parameter int BUFFER_ENTRIES = 2
)
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // init sweep
  input  logic                          init,
  input  logic [7:0]                    init_set,

  // request buses after the relay
  input  logic [3:0]                    request_valid,
  input  logic [3:0]                    request_visit,
  input  logic [3:0]                    request_drain,
  input  logic [3:0][SET_BITS-1:0]      request_set,
  input  logic [3:0][125:0]             request_entry,
  input  logic [3:0][31:0]              request_threshold,

  // result for the return buses, bits 48:32 inverted
  output logic                          result_valid,
  output logic [3:0]                    result_lane,
  output logic [128:0]                  result_data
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

  typedef struct packed {
    logic [7:0]  library_id;
    logic        mate_strand;
    logic        strand;
    logic [31:0] mate_position;
    logic [15:0] quality;
    logic [31:0] index;
    logic [35:0] tag;
  } fields_t;

  typedef struct packed {
    fields_t fields;
    logic    valid;
  } stored_t;

  // Pick the one bus that addresses this bank
  logic [3:0]          select;
  logic                selected;
  logic                select_visit;
  logic                select_drain;
  logic [SET_BITS-1:0] select_set;
  logic [125:0]        select_entry;
  logic [31:0]         select_threshold;

  assign select = request_valid;

  always_comb begin
    select_visit = 1'b0;
    select_drain = 1'b0;
    select_set = '0;
    select_entry = '0;
    select_threshold = '0;
    for (int i = 0; i < 4; i++) begin
      if (select[i]) begin
        select_visit = select_visit | request_visit[i];
        select_drain = select_drain | request_drain[i];
        select_set = select_set | request_set[i];
        select_entry = select_entry | request_entry[i];
        select_threshold = select_threshold | request_threshold[i];
      end
    end
    selected = select != 4'd0;
  end

  // write buffer state
  logic [BUFFER_ENTRIES-1:0]                     buffer_used;
  logic [BUFFER_ENTRIES-1:0][BUFFER_ENTRIES-1:0] buffer_older;
  logic [BUFFER_ENTRIES-1:0][BUFFER_ENTRIES-1:0] older;
  logic [SET_BITS-1:0]                           buffer_set [BUFFER_ENTRIES];
  logic [BUFFER_ENTRIES-1:0]                     buffer_write;
  logic [BUFFER_ENTRIES-1:0]                     buffer_valid;
  fields_t                                       buffer_fields [BUFFER_ENTRIES];
  logic [BUFFER_ENTRIES-1:0]                     buffer_hit;
  logic [BUFFER_ENTRIES-1:0]                     merge;
  logic [BUFFER_ENTRIES-1:0]                     buffer_load;

  // Drain the oldest write whose macro this cycle does not read
  logic [BUFFER_ENTRIES-1:0] port_free;
  logic [BUFFER_ENTRIES-1:0] drain_at;

  // Keep one age bit for each pair of entries: [k][j] for k < j is set when k
  // was loaded before j
  always_comb begin
    for (int k = 0; k < BUFFER_ENTRIES; k++) begin
      for (int j = 0; j < BUFFER_ENTRIES; j++) begin
        older[k][j] = k < j ? buffer_older[k][j] : k > j && !buffer_older[j][k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < BUFFER_ENTRIES; k++) begin
      port_free[k] = buffer_used[k] && !(selected && select_set[8] == buffer_set[k][8]);
    end
    for (int k = 0; k < BUFFER_ENTRIES; k++) begin
      drain_at[k] = !init_held && port_free[k];
      for (int j = 0; j < BUFFER_ENTRIES; j++) begin
        if (port_free[j] && older[j][k]) begin
          drain_at[k] = 1'b0;
        end
      end
    end
  end

  // Write the draining entry's data, or zeros when it clears the set
  logic [SET_BITS-1:0] drain_set;
  logic                drain_write;
  logic [127:0]        drain_data;

  always_comb begin
    drain_set = '0;
    drain_write = 1'b0;
    drain_data = '0;
    for (int k = 0; k < BUFFER_ENTRIES; k++) begin
      if (drain_at[k]) begin
        drain_set = drain_set | buffer_set[k];
        drain_write = drain_write | buffer_write[k];
        if (buffer_valid[k]) begin
          drain_data = drain_data | {1'b0, buffer_fields[k], 1'b1};
        end
      end
    end
  end

  // Drive the two macros: a read in one and a drain into the other share a cycle.
  // An entry that keeps the macro's data drains without an access.
  logic [1:0][127:0] macro_read_data;

  for (genvar h = 0; h < 2; h++) begin : g_macro
    logic       read_here;
    logic       drain_here;
    logic       enable;
    logic       write;
    logic [7:0] address;

    assign read_here = selected && select_set[8] == 1'(h);
    assign drain_here = drain_write && drain_set[8] == 1'(h);
    assign enable = init_held || read_here || drain_here;
    assign write = init_held || drain_here;

    always_comb begin
      if (init_held) begin
        address = init_set_held;
      end else if (read_here) begin
        address = select_set[7:0];
      end else begin
        address = drain_set[7:0];
      end
    end

    dup_sram_256x128 u_macro (
      .clk          (clk),
      .enable       (enable),
      .write_enable (write),
      .address      (address),
      .write_data   (drain_data),
      .read_data    (macro_read_data[h])
    );
  end

  // request register
  logic                      request_taken;
  logic                      request_clock;
  logic [3:0]                taken_lane;
  logic                      taken_visit;
  logic                      taken_drain;
  logic [SET_BITS-1:0]       taken_set;
  fields_t                   taken;
  logic [31:0]               taken_threshold;
  logic [BUFFER_ENTRIES-1:0] hit_next;

  // Compare the new request's set with the write buffer as it will stand after this
  // edge, so that the forwarding select is a register in the SRAM read cycle
  always_comb begin
    for (int k = 0; k < BUFFER_ENTRIES; k++) begin
      if (buffer_load[k]) begin
        hit_next[k] = taken_set == select_set;
      end else begin
        hit_next[k] = buffer_used[k] && !drain_at[k] && buffer_set[k] == select_set;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_taken <= 1'b0;
    end else begin
      request_taken <= selected;
    end
  end

  dup_clock_gate u_request_gate (
    .clock       (clk),
    .enable      (selected),
    .scan_en     (scan_en),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    taken_lane <= select;
    taken_visit <= select_visit;
    taken_drain <= select_drain;
    taken_set <= select_set;
    taken <= select_entry;
    taken_threshold <= select_threshold;
    buffer_hit <= hit_next;
  end

  // Forward the buffered copy of the set over the macro data. An entry that
  // clears the set reads as zeros, and one that keeps the macro's data passes
  // the macro through.
  logic [BUFFER_ENTRIES-1:0] forward;
  logic                      from_macro;
  stored_t                   occupant;
  // The spare bit is written 0 and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]              read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_word = macro_read_data[taken_set[8]];

  always_comb begin
    from_macro = 1'b1;
    for (int k = 0; k < BUFFER_ENTRIES; k++) begin
      forward[k] = buffer_hit[k] && buffer_write[k] && buffer_valid[k];
      if (buffer_hit[k] && buffer_write[k]) begin
        from_macro = 1'b0;
      end
    end
    occupant = from_macro ? read_word[126:0] : '0;
    for (int k = 0; k < BUFFER_ENTRIES; k++) begin
      if (forward[k]) begin
        occupant = occupant | {buffer_fields[k], 1'b1};
      end
    end
  end

  // Compare tag and staleness
  logic       stale;
  logic       same_tag;
  logic       park;
  logic       clear;
  logic [2:0] outcome;

  assign stale = occupant.valid && occupant.fields.mate_position < taken_threshold;
  assign same_tag = occupant.fields.tag == taken.tag;

  always_comb begin
    park = 1'b0;
    clear = 1'b0;
    if (taken_visit) begin
      if (occupant.valid && (taken_drain || stale)) begin
        outcome = OUT_VISIT_EVICT;
        clear = 1'b1;
      end else begin
        outcome = OUT_VISIT_KEEP;
      end
    end else if (!occupant.valid) begin
      outcome = OUT_PARK;
      park = 1'b1;
    end else if (stale) begin
      outcome = OUT_PARK_EVICT;
      park = 1'b1;
    end else if (same_tag) begin
      outcome = OUT_HIT;
      clear = 1'b1;
    end else begin
      outcome = OUT_COLLISION;
    end
  end

  // Return the occupant, or on a hit its index and the pair score, or on a collision
  // the newcomer's tag and quality
  logic [16:0]  score;
  logic [125:0] payload;

  // Add the qualities in two halves. The high half is formed for both carries
  // and the low half's carry selects it, which keeps the sum off the length of
  // a 16-bit carry chain in the read cycle.
  logic [8:0] score_low;
  logic [8:0] score_high;
  logic [8:0] score_high_carry;

  assign score_low = {1'b0, occupant.fields.quality[7:0]} + {1'b0, taken.quality[7:0]};
  assign score_high = {1'b0, occupant.fields.quality[15:8]} + {1'b0, taken.quality[15:8]};
  assign score_high_carry = {1'b0, occupant.fields.quality[15:8]} + {1'b0, taken.quality[15:8]} + 9'd1;
  assign score = {score_low[8] ? score_high_carry : score_high, score_low[7:0]};

  always_comb begin
    payload = occupant.fields;
    if (outcome == OUT_HIT) begin
      payload[51:0] = {3'd0, score, occupant.fields.index};
    end else if (outcome == OUT_COLLISION) begin
      payload[51:0] = {taken.quality, taken.tag};
    end
  end

  // Register the result as it is. The read data then reaches the flip-flops
  // without an inverter, and the return steering takes their inverting outputs
  // into the inverted return relays. Bits 48:32, where a hit's score lies, are
  // held inverted, because the full adders give the sum inverted and the score
  // ends the read cycle's longest path.
  logic result_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= request_taken;
    end
  end

  dup_clock_gate u_result_gate (
    .clock       (clk),
    .enable      (request_taken),
    .scan_en     (scan_en),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_lane <= taken_lane;
    result_data <= {outcome, payload[125:49], ~payload[48:32], payload[31:0]};
  end

  // Merge a write into its buffered set, unless that entry drains at this edge.
  // Otherwise append it in the first entry that is free after the edge.
  logic [BUFFER_ENTRIES-1:0] append_at;
  logic                      appended;

  always_comb begin
    for (int k = 0; k < BUFFER_ENTRIES; k++) begin
      merge[k] = request_taken && buffer_hit[k] && !drain_at[k];
    end
    appended = request_taken && merge == '0;
    append_at = '0;
    for (int k = BUFFER_ENTRIES - 1; k >= 0; k--) begin
      if (!buffer_used[k] || drain_at[k]) begin
        append_at = '0;
        append_at[k] = appended;
      end
    end
    buffer_load = merge | append_at;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_used <= '0;
    end else begin
      for (int k = 0; k < BUFFER_ENTRIES; k++) begin
        if (buffer_load[k]) begin
          buffer_used[k] <= 1'b1;
        end else if (drain_at[k]) begin
          buffer_used[k] <= 1'b0;
        end
      end
    end
  end

  // Order the entries by age. An appended entry is younger than every other.
  always_ff @(posedge clk) begin
    for (int k = 0; k < BUFFER_ENTRIES; k++) begin
      for (int j = k + 1; j < BUFFER_ENTRIES; j++) begin
        if (append_at[j]) begin
          buffer_older[k][j] <= 1'b1;
        end else if (append_at[k]) begin
          buffer_older[k][j] <= 1'b0;
        end
      end
    end
  end

  // Load each write as its kind and, for a newcomer, its fields. A write that
  // leaves the occupant as it was keeps a merged entry unchanged, and in a new
  // entry only marks that the macro holds the set.
  for (genvar k = 0; k < BUFFER_ENTRIES; k++) begin : g_buffer
    logic                kind_clock;
    logic                fields_clock;
    logic [SET_BITS-1:0] set_inverted;
    logic                write_q;
    logic                valid_q;
    fields_t             fields_inverted;

    dup_clock_gate u_kind_gate (
      .clock       (clk),
      .enable      (buffer_load[k]),
      .scan_en     (scan_en),
      .gated_clock (kind_clock)
    );

    always_ff @(posedge kind_clock) begin
      set_inverted <= ~taken_set;
      write_q <= park || clear || (merge[k] && write_q);
      valid_q <= park || (merge[k] && !clear && valid_q);
    end

    dup_clock_gate u_fields_gate (
      .clock       (clk),
      .enable      (buffer_load[k] && park),
      .scan_en     (scan_en),
      .gated_clock (fields_clock)
    );

    // Hold the fields inverted, as the set, so that they load straight from the
    // request register's inverting outputs
    always_ff @(posedge fields_clock) begin
      fields_inverted <= ~taken;
    end

    assign buffer_set[k] = ~set_inverted;
    assign buffer_write[k] = write_q;
    assign buffer_valid[k] = valid_q;
    assign buffer_fields[k] = ~fields_inverted;
  end

  // The allocator keeps the buffer from overflowing
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(appended && append_at == '0));

endmodule
