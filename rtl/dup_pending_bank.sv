// Pending mate bank

module dup_pending_bank
  import dup_pkg::*;
#(
  parameter logic [BANK_BITS-1:0] BANK = '0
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
  input  logic [3:0][BANK_BITS-1:0]     request_bank,
  input  logic [3:0]                    request_visit,
  input  logic [3:0]                    request_drain,
  input  logic [3:0][SET_BITS-1:0]      request_set,
  input  logic [3:0][125:0]             request_entry,
  input  logic [3:0][31:0]              request_threshold,

  // return buses, one per lane
  output logic [3:0]                    return_valid,
  output logic [3:0][128:0]             return_data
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
    logic        valid;
  } stored_t;

  // Pick the one bus that addresses this bank
  logic [3:0]          select;
  logic                selected;
  logic [1:0]          select_lane;
  logic                select_visit;
  logic                select_drain;
  logic [SET_BITS-1:0] select_set;
  logic [125:0]        select_entry;
  logic [31:0]         select_threshold;

  always_comb begin
    select_lane = 2'd0;
    select_visit = 1'b0;
    select_drain = 1'b0;
    select_set = '0;
    select_entry = '0;
    select_threshold = '0;
    for (int i = 0; i < 4; i++) begin
      select[i] = request_valid[i] && request_bank[i] == BANK;
      if (select[i]) begin
        select_lane = select_lane | 2'(i);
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
  logic [1:0]          buffer_head;
  logic [2:0]          buffer_count;
  logic [3:0]          buffer_used;
  logic [SET_BITS-1:0] buffer_set [BUFFER_SIZE];
  logic [126:0]        buffer_data [BUFFER_SIZE];
  logic [SET_BITS-1:0] head_set;
  logic                buffer_drain;
  logic [3:0]          buffer_hit;
  logic [3:0]          merge;
  logic [3:0]          buffer_load;

  assign head_set = buffer_set[buffer_head];

  // Drain the oldest write unless this cycle reads the macro that it goes to
  assign buffer_drain = !init_held && buffer_count != 3'd0
                     && !(selected && select_set[8] == head_set[8]);

  // Drive the two macros: a read in one and a drain into the other share a cycle
  logic [1:0][127:0] macro_read_data;

  for (genvar h = 0; h < 2; h++) begin : g_macro
    logic       read_here;
    logic       drain_here;
    logic       enable;
    logic       write;
    logic [7:0] address;

    assign read_here = selected && select_set[8] == 1'(h);
    assign drain_here = buffer_drain && head_set[8] == 1'(h);
    assign enable = init_held || read_here || drain_here;
    assign write = init_held || drain_here;

    always_comb begin
      if (init_held) begin
        address = init_set_held;
      end else if (read_here) begin
        address = select_set[7:0];
      end else begin
        address = head_set[7:0];
      end
    end

    dup_sram_256x128 u_macro (
      .clk          (clk),
      .enable       (enable),
      .write_enable (write),
      .address      (address),
      .write_data   (init_held ? 128'd0 : {1'b0, buffer_data[buffer_head]}),
      .read_data    (macro_read_data[h])
    );
  end

  // request register
  logic                request_taken;
  logic                request_clock;
  logic [1:0]          taken_lane;
  logic                taken_visit;
  logic                taken_drain;
  logic [SET_BITS-1:0] taken_set;
  stored_t             taken;
  logic [31:0]         taken_threshold;
  logic [3:0]          hit_next;

  // Compare the new request's set with the write buffer as it will stand after this
  // edge, so that the forwarding select is a register in the SRAM read cycle
  always_comb begin
    for (int k = 0; k < BUFFER_SIZE; k++) begin
      if (buffer_load[k]) begin
        hit_next[k] = taken_set == select_set;
      end else begin
        hit_next[k] = buffer_used[k] && !(buffer_drain && buffer_head == 2'(k)) && buffer_set[k] == select_set;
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
    taken_lane <= select_lane;
    taken_visit <= select_visit;
    taken_drain <= select_drain;
    taken_set <= select_set;
    taken <= {select_entry, 1'b1};
    taken_threshold <= select_threshold;
    buffer_hit <= hit_next;
  end

  // Forward the buffered copy of the set over the macro data
  stored_t    occupant;
  // The spare bit is written 0 and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_word = macro_read_data[taken_set[8]];

  always_comb begin
    occupant = read_word[126:0];
    for (int k = 0; k < BUFFER_SIZE; k++) begin
      if (buffer_hit[k]) begin
        occupant = buffer_data[k];
      end
    end
  end

  // Compare tag and staleness
  logic         stale;
  logic         same_tag;
  logic [2:0]   outcome;
  logic [126:0] new_entry;

  assign stale = occupant.valid && occupant.mate_position < taken_threshold;
  assign same_tag = occupant.tag == taken.tag;

  always_comb begin
    new_entry = occupant;
    if (taken_visit) begin
      if (occupant.valid && (taken_drain || stale)) begin
        outcome = OUT_VISIT_EVICT;
        new_entry = '0;
      end else begin
        outcome = OUT_VISIT_KEEP;
      end
    end else if (!occupant.valid) begin
      outcome = OUT_PARK;
      new_entry = taken;
    end else if (stale) begin
      outcome = OUT_PARK_EVICT;
      new_entry = taken;
    end else if (same_tag) begin
      outcome = OUT_HIT;
      new_entry = '0;
    end else begin
      outcome = OUT_COLLISION;
    end
  end

  // Return the occupant, or on a hit its index and the pair score, or on a collision
  // the newcomer's tag and quality
  logic [16:0]  score;
  logic [125:0] payload;

  assign score = {1'b0, occupant.quality} + {1'b0, taken.quality};

  always_comb begin
    payload = occupant[126:1];
    if (outcome == OUT_HIT) begin
      payload[51:0] = {3'd0, score, occupant.index};
    end else if (outcome == OUT_COLLISION) begin
      payload[51:0] = {taken.quality, taken.tag};
    end
  end

  // result register
  logic         result_valid;
  logic         result_clock;
  logic [1:0]   result_lane;
  logic [2:0]   result_outcome;
  logic [125:0] result_payload;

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
    result_outcome <= outcome;
    result_payload <= payload;
  end

  // Drive the return bus of the requesting lane
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      return_valid[i] = result_valid && result_lane == 2'(i);
      return_data[i] = return_valid[i] ? {result_outcome, result_payload} : '0;
    end
  end

  // Merge a write into its buffered set, unless that entry drains at this edge
  logic [1:0] append_slot;

  always_comb begin
    for (int k = 0; k < BUFFER_SIZE; k++) begin
      merge[k] = request_taken && buffer_hit[k] && !(buffer_drain && buffer_head == 2'(k));
    end
    append_slot = buffer_head + buffer_count[1:0];
    for (int k = 0; k < BUFFER_SIZE; k++) begin
      buffer_load[k] = merge[k] || (request_taken && merge == 4'd0 && append_slot == 2'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_head <= 2'd0;
      buffer_count <= 3'd0;
      buffer_used <= 4'd0;
    end else begin
      buffer_head <= buffer_head + 2'(buffer_drain);
      buffer_count <= buffer_count - 3'(buffer_drain) + 3'(request_taken && merge == 4'd0);
      for (int k = 0; k < BUFFER_SIZE; k++) begin
        if (buffer_load[k]) begin
          buffer_used[k] <= 1'b1;
        end else if (buffer_drain && buffer_head == 2'(k)) begin
          buffer_used[k] <= 1'b0;
        end
      end
    end
  end

  for (genvar k = 0; k < BUFFER_SIZE; k++) begin : g_buffer
    logic                entry_clock;
    logic [SET_BITS-1:0] set_q;
    logic [126:0]        data_q;

    dup_clock_gate u_gate (
      .clock       (clk),
      .enable      (buffer_load[k]),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      set_q <= taken_set;
      data_q <= new_entry;
    end

    assign buffer_set[k] = set_q;
    assign buffer_data[k] = data_q;
  end

  // The allocator keeps the buffer from overflowing
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(buffer_count == 3'd4 && request_taken && merge == 4'd0 && !buffer_drain));

endmodule
