// Configuration, stream position and counters

module dup_config
  import dup_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // beat in the lane input registers
  input  logic [3:0]            in_present,
  input  logic [3:0][1:0]       in_kind,
  input  logic [3:0][7:0]       in_address,
  input  logic [3:0][31:0]      in_data,
  input  logic [3:0]            order_valid,
  input  logic [3:0][31:0]      order_position,
  output logic [3:0]            unsorted,

  // settings in force
  output logic [8:0]            window,
  output logic [15:0]           max_insert,
  output logic                  marking_enable,
  output logic [31:0]           stream_position,

  // status answers
  input  logic                  status_request,
  input  logic                  drain,
  input  logic                  pending_drain_done,
  input  logic                  group_drain_done,
  input  logic                  status_taken,
  input  logic                  answer_sent,
  output logic                  status_valid,
  output logic                  status_end,
  output logic [7:0][31:0]      status_words,

  // counter strobes
  input  logic [2:0]            marks_sent,
  input  logic [2:0]            duplicates_sent,
  input  logic                  spill_sent,
  input  logic [1:0]            spill_class,
  input  logic [3:0]            collisions
);

  // Judge each record against the stream position and the earlier lanes of its beat
  logic [31:0] next_stream_position;

  always_comb begin
    next_stream_position = stream_position;
    for (int k = 0; k < 4; k++) begin
      unsorted[k] = order_valid[k] && order_position[k] < stream_position;
      for (int j = 0; j < k; j++) begin
        if (order_valid[j] && order_position[k] < order_position[j]) begin
          unsorted[k] = order_valid[k];
        end
      end
      if (order_valid[k] && !unsorted[k]) begin
        next_stream_position = order_position[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || answer_sent) begin
      stream_position <= 32'd0;
    end else begin
      stream_position <= next_stream_position;
    end
  end

  // Apply configuration writes after the beat that carries them
  always_ff @(posedge clk) begin
    if (rst) begin
      window <= WINDOW_RESET;
      max_insert <= MAX_INSERT_RESET;
      marking_enable <= 1'b1;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (in_present[k] && in_kind[k] == KIND_CONFIG) begin
          case (in_address[k])
            ADDR_WINDOW: begin
              window <= (in_data[k] > 32'(WINDOW_MAX)) ? WINDOW_MAX : in_data[k][8:0];
            end
            ADDR_MAX_INSERT: begin
              max_insert <= in_data[k][15:0];
            end
            ADDR_CONTROL: begin
              marking_enable <= in_data[k][0];
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // Register the strobes from the ports before they reach the adders
  logic [2:0]  marks_taken;
  logic [2:0]  duplicates_taken;
  logic        spill_taken;
  logic [1:0]  spill_taken_class;
  logic [3:0]  collisions_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      marks_taken <= 3'd0;
      duplicates_taken <= 3'd0;
      spill_taken <= 1'b0;
      collisions_taken <= 4'd0;
    end else begin
      marks_taken <= marks_sent;
      duplicates_taken <= duplicates_sent;
      spill_taken <= spill_sent;
      collisions_taken <= collisions;
    end
  end

  always_ff @(posedge clk) begin
    spill_taken_class <= spill_class;
  end

  // Count records and the words that leave the ports
  logic [2:0]  records_accepted;
  logic [31:0] records_in;
  logic [31:0] marks_out;
  logic [31:0] duplicates_out;
  logic [31:0] spill_words_out;
  logic [31:0] spills_lane;
  logic [31:0] spills_pending;
  logic [31:0] spills_group;
  logic [31:0] collisions_out;

  always_comb begin
    records_accepted = 3'd0;
    for (int k = 0; k < 4; k++) begin
      records_accepted = records_accepted + {2'd0, in_present[k] && in_kind[k] == KIND_RECORD};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      records_in <= 32'd0;
      marks_out <= 32'd0;
      duplicates_out <= 32'd0;
      spill_words_out <= 32'd0;
      spills_lane <= 32'd0;
      spills_pending <= 32'd0;
      spills_group <= 32'd0;
      collisions_out <= 32'd0;
    end else begin
      records_in <= records_in + 32'(records_accepted);
      marks_out <= marks_out + 32'(marks_taken);
      duplicates_out <= duplicates_out + 32'(duplicates_taken);
      spill_words_out <= spill_words_out + 32'(spill_taken);
      spills_lane <= spills_lane + 32'(spill_taken && spill_taken_class == 2'd0);
      spills_pending <= spills_pending + 32'(spill_taken && spill_taken_class == 2'd1);
      spills_group <= spills_group + 32'(spill_taken && spill_taken_class == 2'd2);
      collisions_out <= collisions_out + 32'(collisions_taken);
    end
  end

  // Raise one answer at a time, the end-of-shard answer once per drain
  logic take_snapshot;
  logic take_end;
  logic end_requested;

  assign take_end = drain && pending_drain_done && group_drain_done && !end_requested;
  assign take_snapshot = !status_valid && (status_request || take_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      status_valid <= 1'b0;
      status_end <= 1'b0;
      end_requested <= 1'b0;
    end else begin
      if (take_snapshot) begin
        status_valid <= 1'b1;
        status_end <= !status_request;
      end else if (status_taken) begin
        status_valid <= 1'b0;
      end
      if (take_snapshot && !status_request) begin
        end_requested <= 1'b1;
      end else if (!drain) begin
        end_requested <= 1'b0;
      end
    end
  end

  // Hold the counts while the answer is sent. The copy is held inverted, so
  // that it loads from the inverting outputs of the counters and drives the
  // answer from its own, with no inverters on either side.
  logic                 snapshot_clock;
  logic [7:0][31:0]     words_inverted;

  dup_clock_gate u_snapshot_gate (
    .clock       (clk),
    .enable      (take_snapshot),
    .scan_en     (scan_en),
    .gated_clock (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    words_inverted[0] <= ~records_in;
    words_inverted[1] <= ~marks_out;
    words_inverted[2] <= ~duplicates_out;
    words_inverted[3] <= ~spill_words_out;
    words_inverted[4] <= ~spills_lane;
    words_inverted[5] <= ~spills_pending;
    words_inverted[6] <= ~spills_group;
    words_inverted[7] <= ~collisions_out;
  end

  assign status_words = ~words_inverted;

endmodule
