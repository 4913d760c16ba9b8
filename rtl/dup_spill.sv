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
  input  logic [191:0]          record_spill,
  output logic                  record_spill_taken,

  // lane eviction streams
  input  logic [3:0]            evict_valid,
  input  logic [3:0][191:0]     evict_word,
  output logic [3:0]            evict_ready,

  // group bank spills
  input  logic [7:0]            bank_spill_valid,
  input  logic [7:0][191:0]     bank_spill_word,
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
  localparam int EAST_DEPTH = 4;
  localparam int WEST_SOURCES = 5;
  localparam int EAST_SOURCES = 9;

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

  // output register
  logic         out_valid;
  logic [191:0] out_data;
  logic         transfer;
  logic         out_free;

  assign transfer = spill_valid & spill_ready;
  assign out_free = ~out_valid | transfer;

  // record spill queue, sized to the allocator's credits
  logic         record_head;
  logic [1:0]   record_count;
  logic         record_tail;
  logic [191:0] record_queue [RECORD_DEPTH];

  assign record_tail = record_head ^ record_count[0];

  for (genvar e = 0; e < RECORD_DEPTH; e++) begin : g_record
    logic         entry_clock;
    logic [191:0] entry_q;

    dup_clock_gate u_gate (
      .clock       (clk),
      .enable      (record_spill_valid && record_tail == 1'(e)),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= record_spill;
    end

    assign record_queue[e] = entry_q;
  end

  // Merge record spills and evictions in the lane column. The data follows the
  // choice without the credit, which only gates the load.
  logic [2:0]                     west_credit;
  logic                           credit_return;
  logic [WEST_SOURCES-1:0]        west_request;
  logic [WEST_SOURCES-1:0][191:0] west_source;
  logic [WEST_SOURCES-1:0]        west_choice;
  logic [WEST_SOURCES-1:0]        west_grant;
  logic [3:0]                     west_last;
  logic [191:0]                   west_pick;

  always_comb begin
    west_request[0] = record_count != 2'd0;
    west_source[0] = record_queue[record_head];
    for (int i = 0; i < 4; i++) begin
      west_request[1 + i] = evict_valid[i];
      west_source[1 + i] = evict_word[i];
    end
    west_choice = WEST_SOURCES'(round_robin(16'(west_request), west_last));
    west_grant = west_credit != 3'd0 ? west_choice : '0;
    west_pick = '0;
    for (int k = 0; k < WEST_SOURCES; k++) begin
      if (west_choice[k]) begin
        west_pick = west_pick | west_source[k];
      end
    end
  end

  assign record_spill_taken = west_grant[0];
  assign evict_ready = west_grant[4:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      record_head <= 1'b0;
      record_count <= 2'd0;
      west_last <= 4'd0;
      west_credit <= 3'(EAST_DEPTH);
    end else begin
      record_head <= record_head ^ west_grant[0];
      record_count <= record_count + {1'b0, record_spill_valid} - {1'b0, west_grant[0]};
      if (west_grant != '0) begin
        west_last <= encode(16'(west_grant));
      end
      west_credit <= west_credit - {2'b00, west_grant != '0} + {2'b00, credit_return};
    end
  end

  // carry the merged stream east in two stages
  logic         west_valid;
  logic [191:0] west_word;
  logic         relay_valid;
  logic [191:0] relay_word;
  logic         west_clock;
  logic         relay_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      west_valid <= 1'b0;
      relay_valid <= 1'b0;
    end else begin
      west_valid <= west_grant != '0;
      relay_valid <= west_valid;
    end
  end

  dup_clock_gate u_west_gate (
    .clock       (clk),
    .enable      (west_grant != '0),
    .scan_en     (scan_en),
    .gated_clock (west_clock)
  );

  always_ff @(posedge west_clock) begin
    west_word <= west_pick;
  end

  dup_clock_gate u_relay_gate (
    .clock       (clk),
    .enable      (west_valid),
    .scan_en     (scan_en),
    .gated_clock (relay_clock)
  );

  always_ff @(posedge relay_clock) begin
    relay_word <= west_word;
  end

  // east queue of the merged stream
  logic [1:0]   east_head;
  logic [2:0]   east_count;
  logic [1:0]   east_tail;
  logic [191:0] east_queue [EAST_DEPTH];

  assign east_tail = east_head + east_count[1:0];

  for (genvar e = 0; e < EAST_DEPTH; e++) begin : g_east
    logic         entry_clock;
    logic [191:0] entry_q;

    dup_clock_gate u_gate (
      .clock       (clk),
      .enable      (relay_valid && east_tail == 2'(e)),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= relay_word;
    end

    assign east_queue[e] = entry_q;
  end

  // Arbitrate the merged stream with the group banks. The data follows the choice
  // without spill_ready, which only gates the load.
  logic [EAST_SOURCES-1:0]        east_request;
  logic [EAST_SOURCES-1:0][191:0] east_source;
  logic [EAST_SOURCES-1:0]        east_choice;
  logic [EAST_SOURCES-1:0]        east_grant;
  logic [3:0]                     east_last;
  logic [191:0]                   east_pick;
  logic                           load;

  always_comb begin
    east_request[0] = east_count != 3'd0;
    east_source[0] = east_queue[east_head];
    for (int b = 0; b < 8; b++) begin
      east_request[1 + b] = bank_spill_valid[b];
      east_source[1 + b] = bank_spill_word[b];
    end
    east_choice = EAST_SOURCES'(round_robin(16'(east_request), east_last));
    east_grant = out_free ? east_choice : '0;
    east_pick = '0;
    for (int k = 0; k < EAST_SOURCES; k++) begin
      if (east_choice[k]) begin
        east_pick = east_pick | east_source[k];
      end
    end
  end

  assign load = east_grant != '0;
  assign bank_spill_ready = east_grant[8:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      east_head <= 2'd0;
      east_count <= 3'd0;
      east_last <= 4'd0;
      credit_return <= 1'b0;
    end else begin
      east_head <= east_head + {1'b0, east_grant[0]};
      east_count <= east_count + {2'b00, relay_valid} - {2'b00, east_grant[0]};
      if (load) begin
        east_last <= encode(16'(east_grant));
      end
      credit_return <= east_grant[0];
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
    out_data <= east_pick;
  end

  assign spill_data = out_data;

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

  assign empty = (record_count == 2'd0) & ~west_valid & ~relay_valid & (east_count == 3'd0) & ~out_valid
               & ~record_spill_valid & (evict_valid == '0) & (bank_spill_valid == '0);

endmodule
