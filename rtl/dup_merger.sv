// Mark merger

module dup_merger
  import dup_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  port_enable_next,

  // immediate marks
  input  logic [3:0]            lane_mark_valid,
  input  logic [3:0][32:0]      lane_mark_word,
  output logic [2:0]            lane_mark_taken,

  // group bank marks
  input  logic [7:0]            bank_mark_valid,
  input  logic [7:0]            bank_mark_pair,
  input  logic [7:0][32:0]      bank_mark_word0,
  input  logic [7:0][15:0]      bank_mark_delta,
  output logic [7:0]            bank_mark_ready,

  // status answer
  input  logic                  status_valid,
  input  logic                  status_end,
  input  logic [7:0][31:0]      status_words,
  output logic                  status_taken,
  output logic                  answer_sent,

  // mark port
  output logic                  mark_valid,
  input  logic                  mark_ready,
  output logic [3:0]            mark_lanes,
  output logic                  mark_status,
  output logic [131:0]          mark_data,

  // counters
  output logic [2:0]            marks_sent,
  output logic [2:0]            duplicates_sent,
  output logic                  empty
);

  localparam int BANK_DEPTH = 8;

  localparam logic [1:0] ANSWER_IDLE = 2'd0;
  localparam logic [1:0] ANSWER_BEAT1 = 2'd1;
  localparam logic [1:0] ANSWER_LAST = 2'd2;
  localparam logic [1:0] ANSWER_DONE = 2'd3;

  // output register
  logic         out_valid;
  logic         out_status;
  logic [3:0]   out_lanes;
  logic [131:0] out_data;
  logic         transfer;
  logic         out_free;

  assign transfer = mark_valid & mark_ready;
  assign out_free = ~out_valid | transfer;

  // Both mark buffers are rings of four columns, and ring place p sits in
  // column p[1:0]. Four consecutive places then lie in four columns, so a
  // column takes at most one word per cycle and gives at most one per beat.

  // lane mark buffer of 16 places, filled from the four transport slots
  // Marks decided at classification have duplicate bit 0, so only the index
  // is kept.
  logic [3:0]           lane_head;
  logic [4:0]           lane_count;
  logic [3:0]           lane_tail;
  logic [3:0][1:0]      lane_rank;
  logic [2:0]           lane_written;
  logic [3:0][31:0]     lane_column;
  logic [3:0][1:0]      lane_read_row;

  assign lane_tail = lane_head + lane_count[3:0];

  always_comb begin
    lane_written = 3'd0;
    for (int s = 0; s < 4; s++) begin
      lane_rank[s] = lane_written[1:0];
      lane_written = lane_written + {2'b00, lane_mark_valid[s]};
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_lane
    logic [3:0]       write_from;
    logic [31:0]      write_word;
    logic [1:0]       write_row;
    logic [3:0][31:0] entry_q;

    // pick the slot that lands in this column
    always_comb begin
      write_word = '0;
      for (int s = 0; s < 4; s++) begin
        write_from[s] = lane_mark_valid[s] && lane_tail[1:0] + lane_rank[s] == 2'(c);
        if (write_from[s]) begin
          write_word = write_word | lane_mark_word[s][31:0];
        end
      end
    end

    assign write_row = 2'((lane_tail + {2'b00, 2'(c) - lane_tail[1:0]}) >> 2);

    for (genvar r = 0; r < 4; r++) begin : g_row
      logic        entry_clock;
      logic [31:0] word_q;

      dup_clock_gate u_gate (
        .clock       (clk),
        .enable      (write_from != 4'd0 && write_row == 2'(r)),
        .scan_en     (scan_en),
        .gated_clock (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        word_q <= write_word;
      end

      assign entry_q[r] = word_q;
    end

    assign lane_column[c] = entry_q[lane_read_row[c]];
  end

  // Pick one bank among the even and one among the odd banks a cycle ahead,
  // in round-robin order, so that the grant and the data select start from
  // registers. A picked bank is granted in the next cycle if it still offers
  // a mark and the buffer has room.
  logic [2:0]  bank_head;
  logic [3:0]  bank_count;
  logic [1:0]  even_last;
  logic [1:0]  odd_last;
  logic [3:0]  even_request;
  logic [3:0]  odd_request;
  logic        even_grant;
  logic        odd_grant;
  logic [1:0]  even_pick;
  logic [1:0]  odd_pick;
  logic        even_picked;
  logic        odd_picked;
  logic [1:0]  even_next;
  logic [1:0]  odd_next;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      even_request[k] = bank_mark_valid[2 * k];
      odd_request[k] = bank_mark_valid[2 * k + 1];
    end
  end

  assign even_grant = even_picked && even_request[even_pick] && (bank_count <= 4'(BANK_DEPTH - 2));
  assign odd_grant = odd_picked && odd_request[odd_pick] && (bank_count <= (even_grant ? 4'(BANK_DEPTH - 4) : 4'(BANK_DEPTH - 2)));
  assign even_last = even_grant ? even_pick : even_pick - 2'd1;
  assign odd_last = odd_grant ? odd_pick : odd_pick - 2'd1;

  always_comb begin
    even_next = even_pick;
    odd_next = odd_pick;
    for (int k = 4; k >= 1; k--) begin
      if (even_request[2'(even_last + 2'(k))]) begin
        even_next = 2'(even_last + 2'(k));
      end
      if (odd_request[2'(odd_last + 2'(k))]) begin
        odd_next = 2'(odd_last + 2'(k));
      end
    end
  end

  always_comb begin
    bank_mark_ready = '0;
    bank_mark_ready[{even_pick, 1'b0}] = even_grant;
    bank_mark_ready[{odd_pick, 1'b1}] = odd_grant;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      even_pick <= 2'd0;
      odd_pick <= 2'd0;
      even_picked <= 1'b0;
      odd_picked <= 1'b0;
    end else begin
      even_pick <= even_next;
      odd_pick <= odd_next;
      even_picked <= even_request != 4'd0;
      odd_picked <= odd_request != 4'd0;
    end
  end

  // Add the index delta to the first mark of a pair. The high half takes the
  // carry by a select, which keeps the adder short.
  function automatic logic [32:0] second_word(input logic [32:0] first, input logic [15:0] delta);
    logic [16:0] low;
    logic [15:0] high;

    low = {1'b0, first[15:0]} + {1'b0, delta};
    high = low[16] ? first[31:16] + 16'd1 : first[31:16];
    return {first[32], high, low[15:0]};
  endfunction

  // Pack the granted events into the bank mark buffer, the even event's words
  // first.
  logic [32:0]      even_word0;
  logic [32:0]      even_word1;
  logic [32:0]      odd_word0;
  logic [32:0]      odd_word1;
  logic [1:0]       even_words;
  logic [1:0]       odd_words;
  logic [2:0]       bank_written;
  logic [2:0]       bank_tail;
  logic [3:0][32:0] bank_column;
  logic [3:0]       bank_read_row;

  assign even_word0 = bank_mark_word0[{even_pick, 1'b0}];
  assign even_word1 = second_word(even_word0, bank_mark_delta[{even_pick, 1'b0}]);
  assign odd_word0 = bank_mark_word0[{odd_pick, 1'b1}];
  assign odd_word1 = second_word(odd_word0, bank_mark_delta[{odd_pick, 1'b1}]);
  assign even_words = even_grant ? (bank_mark_pair[{even_pick, 1'b0}] ? 2'd2 : 2'd1) : 2'd0;
  assign odd_words = odd_grant ? (bank_mark_pair[{odd_pick, 1'b1}] ? 2'd2 : 2'd1) : 2'd0;
  assign bank_written = {1'b0, even_words} + {1'b0, odd_words};
  assign bank_tail = bank_head + bank_count[2:0];

  // Word k of the packed events lands in column tail + k.
  for (genvar c = 0; c < 4; c++) begin : g_bank
    logic [1:0]       word;
    logic [1:0]       odd_word;
    logic [3:0]       write_from;
    logic [32:0]      write_word;
    logic             write_row;
    logic [1:0][32:0] entry_q;

    assign word = 2'(c) - bank_tail[1:0];
    assign odd_word = word - even_words;
    assign write_from[0] = (word == 2'd0) && (even_words != 2'd0);
    assign write_from[1] = (word == 2'd1) && (even_words == 2'd2);
    assign write_from[2] = ({1'b0, word} >= {1'b0, even_words}) && (odd_word == 2'd0) && (odd_words != 2'd0);
    assign write_from[3] = ({1'b0, word} >= {1'b0, even_words}) && (odd_word == 2'd1) && (odd_words == 2'd2);
    assign write_word = ({33{write_from[0]}} & even_word0)
                      | ({33{write_from[1]}} & even_word1)
                      | ({33{write_from[2]}} & odd_word0)
                      | ({33{write_from[3]}} & odd_word1);
    assign write_row = 1'((bank_tail + {1'b0, word}) >> 2);

    for (genvar r = 0; r < 2; r++) begin : g_row
      logic        entry_clock;
      logic [32:0] word_q;

      dup_clock_gate u_gate (
        .clock       (clk),
        .enable      (write_from != 4'd0 && write_row == 1'(r)),
        .scan_en     (scan_en),
        .gated_clock (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        word_q <= write_word;
      end

      assign entry_q[r] = word_q;
    end

    assign bank_column[c] = entry_q[bank_read_row[c]];
  end

  // answer sequence
  logic [1:0] answer_state;
  logic       answer_next;
  logic       load_answer;
  logic       load_marks;

  assign answer_next = (answer_state == ANSWER_IDLE & status_valid) | (answer_state == ANSWER_BEAT1);
  assign load_answer = out_free & answer_next;
  assign load_marks = out_free & ~load_answer & (answer_state != ANSWER_BEAT1) & ((lane_count != 5'd0) | (bank_count != 4'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_state <= ANSWER_IDLE;
      status_taken <= 1'b0;
      answer_sent <= 1'b0;
    end else begin
      status_taken <= 1'b0;
      answer_sent <= 1'b0;
      case (answer_state)
        ANSWER_IDLE: begin
          if (load_answer) begin
            answer_state <= ANSWER_BEAT1;
          end
        end
        ANSWER_BEAT1: begin
          if (load_answer) begin
            answer_state <= ANSWER_LAST;
          end
        end
        ANSWER_LAST: begin
          if (transfer) begin
            answer_state <= ANSWER_DONE;
            status_taken <= 1'b1;
            answer_sent <= status_end;
          end
        end
        default: begin
          if (!status_valid) begin
            answer_state <= ANSWER_IDLE;
          end
        end
      endcase
    end
  end

  // Take up to four marks, immediate ones first. Word j of the beat comes
  // from the lane column of place lane_head + j, or from the bank column of
  // place bank_head + j - lane_take.
  logic [2:0]   lane_take;
  logic [2:0]   bank_take;
  logic [1:0]   bank_offset;
  logic [131:0] mark_beat;
  logic [3:0]   mark_beat_lanes;

  always_comb begin
    lane_take = (lane_count >= 5'd4) ? 3'd4 : lane_count[2:0];
    bank_take = 3'd4 - lane_take;
    if (bank_count < {1'b0, bank_take}) begin
      bank_take = bank_count[2:0];
    end
    bank_offset = bank_head[1:0] - lane_take[1:0];
    mark_beat = '0;
    mark_beat_lanes = '0;
    for (int j = 0; j < 4; j++) begin
      if (3'(j) < lane_take) begin
        mark_beat[33 * j +: 33] = {1'b0, lane_column[lane_head[1:0] + 2'(j)]};
        mark_beat_lanes[j] = 1'b1;
      end else if (3'(j) < lane_take + bank_take) begin
        mark_beat[33 * j +: 33] = bank_column[bank_offset + 2'(j)];
        mark_beat_lanes[j] = 1'b1;
      end
    end
  end

  // Form both next counts ahead of mark_ready, which arrives late from the
  // far port and only selects between them
  logic [4:0] lane_count_kept;
  logic [4:0] lane_count_taken;
  logic [3:0] bank_count_kept;
  logic [3:0] bank_count_taken;

  assign lane_count_kept = lane_count + {2'b00, lane_written};
  assign lane_count_taken = lane_count + {2'b00, lane_written} - {2'b00, lane_take};
  assign bank_count_kept = bank_count + {1'b0, bank_written};
  assign bank_count_taken = bank_count + {1'b0, bank_written} - {1'b0, bank_take};

  // Keep the row that each column reads in registers of its own, because the
  // heads fan out to every read multiplexer. The rows are formed from the
  // heads after a beat ahead of mark_ready, which only enables the load.
  logic [3:0]      lane_head_taken;
  logic [2:0]      bank_head_taken;
  logic [3:0][1:0] lane_rows_taken;
  logic [3:0]      bank_rows_taken;

  assign lane_head_taken = lane_head + {1'b0, lane_take};
  assign bank_head_taken = bank_head + bank_take;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      lane_rows_taken[c] = 2'((lane_head_taken + {2'b00, 2'(c) - lane_head_taken[1:0]}) >> 2);
      bank_rows_taken[c] = 1'((bank_head_taken + {1'b0, 2'(c) - bank_head_taken[1:0]}) >> 2);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_head <= 4'd0;
      lane_count <= 5'd0;
      bank_head <= 3'd0;
      bank_count <= 4'd0;
      lane_read_row <= '0;
      bank_read_row <= '0;
    end else begin
      if (load_marks) begin
        lane_head <= lane_head_taken;
        bank_head <= bank_head_taken;
        lane_read_row <= lane_rows_taken;
        bank_read_row <= bank_rows_taken;
      end
      lane_count <= load_marks ? lane_count_taken : lane_count_kept;
      bank_count <= load_marks ? bank_count_taken : bank_count_kept;
    end
  end

  assign lane_mark_taken = load_marks ? lane_take : 3'd0;

  // Offer the beat from a register of its own that already holds the port enable,
  // because the enable comes from the far end of the strip
  logic out_valid_next;

  assign out_valid_next = out_free ? load_answer | load_marks : out_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      mark_valid <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      mark_valid <= out_valid_next & port_enable_next;
    end
  end

  // Load the output register. The data is chosen without mark_ready, which only
  // opens the gate, to keep the port's late input off the data path.
  logic out_clock;

  dup_clock_gate u_out_gate (
    .clock       (clk),
    .enable      (load_answer | load_marks),
    .scan_en     (scan_en),
    .gated_clock (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (answer_next) begin
      for (int j = 0; j < 4; j++) begin
        out_data[33 * j +: 33] <= {status_end, status_words[{answer_state[0], 2'(j)}]};
      end
    end else begin
      out_data <= mark_beat;
    end
  end

  // Clear the beat's control bits in reset, so that mark_lanes and mark_status
  // are known once the reset has acted, and not only after the first beat
  always_ff @(posedge clk) begin
    if (rst) begin
      out_status <= 1'b0;
      out_lanes <= 4'b0000;
    end else if (load_answer | load_marks) begin
      out_status <= answer_next;
      out_lanes <= answer_next ? 4'b1111 : mark_beat_lanes;
    end
  end

  assign mark_lanes = out_lanes;
  assign mark_status = out_status;
  assign mark_data = out_data;

  // count what leaves the port
  always_comb begin
    marks_sent = 3'd0;
    duplicates_sent = 3'd0;
    if (transfer && !out_status) begin
      for (int j = 0; j < 4; j++) begin
        marks_sent = marks_sent + {2'b00, out_lanes[j]};
        duplicates_sent = duplicates_sent + {2'b00, out_lanes[j] & out_data[33 * j + 32]};
      end
    end
  end

  assign empty = (lane_count == 5'd0) & (bank_count == 4'd0) & ~out_valid & (bank_mark_valid == '0) & (lane_mark_valid == '0);

endmodule
