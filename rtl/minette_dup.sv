// Minette-DUP duplicate marker

module minette_dup
  import dup_pkg::*;
#(
  parameter int PENDING_BANKS = 8
)
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]   scan_out,

  input  logic          rec_valid,
  output logic          rec_ready,
  input  logic [3:0]    rec_lanes,
  input  logic [767:0]  rec_data,

  output logic          mark_valid,
  input  logic          mark_ready,
  output logic [3:0]    mark_lanes,
  output logic          mark_status,
  output logic [131:0]  mark_data,

  output logic          spill_valid,
  input  logic          spill_ready,
  output logic [191:0]  spill_data
);

  localparam int GROUP_BANKS = 8;
  localparam int HALF = PENDING_BANKS / 2;
  localparam int REQUEST_WIDTH = BANK_BITS + 1 + 1 + SET_BITS + 126 + 32;
  localparam int RETURN_WIDTH = 129;
  localparam int PENDING_BUFFER_ENTRIES = 2;

  // The chains are stitched after placement
  assign scan_out = '0;

  // reset and init sweep
  logic       rst;
  logic       port_enable;
  logic       port_enable_next;
  logic       init;
  logic [7:0] init_set;

  dup_reset_sync u_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst              (rst),
    .port_enable      (port_enable),
    .port_enable_next (port_enable_next),
    .init             (init),
    .init_set         (init_set)
  );

  // record port
  logic       rec_accept;
  logic [3:0] rec_end;
  logic [7:0] beat_seq;

  assign rec_accept = rec_valid && rec_ready;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rec_end[i] = rec_data[192 * i +: 2] == KIND_END;
    end
  end

  // configuration and stream order
  logic [3:0]       in_present;
  logic [3:0][1:0]  in_kind;
  logic [3:0][7:0]  in_address;
  logic [3:0][31:0] in_data;
  logic [3:0]       order_valid;
  logic [3:0][31:0] order_position;
  logic [3:0]       unsorted;
  logic [8:0]       window;
  logic [15:0]      max_insert;
  logic             marking_enable;
  logic [31:0]      stream_position;

  // status and end of shard
  logic             status_request;
  logic             eos_start;
  logic             drain;
  logic             pending_drain_done;
  logic             group_drain_done;
  logic             status_valid;
  logic             status_end;
  logic [7:0][31:0] status_words;
  logic             status_taken;
  logic             answer_sent;
  logic [2:0]       marks_sent;
  logic [2:0]       duplicates_sent;
  logic             spill_sent;
  logic [1:0]       spill_class;
  logic [3:0]       collisions;

  dup_config u_config (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .in_present         (in_present),
    .in_kind            (in_kind),
    .in_address         (in_address),
    .in_data            (in_data),
    .order_valid        (order_valid),
    .order_position     (order_position),
    .unsorted           (unsorted),
    .window             (window),
    .max_insert         (max_insert),
    .marking_enable     (marking_enable),
    .stream_position    (stream_position),
    .status_request     (status_request),
    .drain              (drain),
    .pending_drain_done (pending_drain_done),
    .group_drain_done   (group_drain_done),
    .status_taken       (status_taken),
    .answer_sent        (answer_sent),
    .status_valid       (status_valid),
    .status_end         (status_end),
    .status_words       (status_words),
    .marks_sent         (marks_sent),
    .duplicates_sent    (duplicates_sent),
    .spill_sent         (spill_sent),
    .spill_class        (spill_class),
    .collisions         (collisions)
  );

  // pending allocation
  logic [3:0]        cand_valid;
  logic [3:0][BANK_BITS-1:0]     cand_bank;
  logic [3:0][SET_BITS-1:0]      cand_set;
  logic [3:0][7:0]               cand_seq;
  logic [3:0][3:0][PENDING_BANKS-1:0] waiting_banks;
  logic [3:0]        grant;
  logic [3:0]        evict_space;
  logic [3:0]        evict_idle;
  logic [3:0]        visit_valid;
  logic [BANK_BITS-1:0] visit_bank;
  logic [SET_BITS-1:0]  visit_set;
  logic              visit_drain;
  logic [31:0]       visit_threshold;
  logic [3:0]        lane_oldest_valid;
  logic [3:0][31:0]  lane_oldest_pos;
  logic              group_oldest_valid;
  logic [31:0]       group_oldest_pos;
  logic [31:0]       retired_pos;
  logic [3:0]        retire;

  dup_pending_alloc #(
    .PENDING_BANKS  (PENDING_BANKS),
    .BUFFER_ENTRIES (PENDING_BUFFER_ENTRIES)
  ) u_pending_alloc (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .port_enable        (port_enable),
    .port_enable_next   (port_enable_next),
    .rec_valid          (rec_valid),
    .rec_lanes          (rec_lanes),
    .rec_end            (rec_end),
    .rec_ready          (rec_ready),
    .beat_seq           (beat_seq),
    .cand_valid         (cand_valid),
    .cand_bank          (cand_bank),
    .cand_set           (cand_set),
    .waiting_banks      (waiting_banks),
    .grant              (grant),
    .evict_space        (evict_space),
    .evict_idle         (evict_idle),
    .visit_valid        (visit_valid),
    .visit_bank         (visit_bank),
    .visit_set          (visit_set),
    .visit_drain        (visit_drain),
    .visit_threshold    (visit_threshold),
    .lane_oldest_valid  (lane_oldest_valid),
    .lane_oldest_pos    (lane_oldest_pos),
    .group_oldest_valid (group_oldest_valid),
    .group_oldest_pos   (group_oldest_pos),
    .stream_position    (stream_position),
    .window             (window),
    .retired_pos        (retired_pos),
    .retire             (retire),
    .eos_start          (eos_start),
    .answer_sent        (answer_sent),
    .drain              (drain),
    .pending_drain_done (pending_drain_done)
  );

  // lanes
  logic [3:0]                      request_valid;
  logic [3:0][REQUEST_WIDTH-1:0]   request_bus;
  logic [3:0]                      lane_return_valid;
  logic [3:0][RETURN_WIDTH-1:0]    lane_return_data;
  logic [3:0]                      head_valid;
  logic [3:0]                      head_done;
  logic [3:0][7:0]                 head_seq;
  logic [3:0][7:0]                 head_seq_keep;
  logic [3:0][7:0]                 head_seq_go;
  group_op_t [3:0]                 head_op0;
  group_op_t [3:0]                 head_op1;
  logic [3:0]                      head_spill_valid;
  logic [3:0][191:0]               head_spill;
  logic [3:0]                      head_status_request;
  logic [3:0]                      head_end_of_shard;
  logic [3:0]                      head_collision;
  logic [3:0][7:0]                 head_bank0;
  logic [3:0][7:0]                 head_bank1;
  logic [3:0]                      evict_valid;
  logic [3:0][191:0]               evict_word;
  logic [3:0]                      evict_ready;

  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic [BANK_BITS-1:0] bank;
    logic                 visit;
    logic                 visit_is_drain;
    logic [SET_BITS-1:0]  set;
    logic [125:0]         entry;
    logic [31:0]          threshold;

    dup_lane #(
      .LANE (i)
    ) u_lane (
      .clk                 (clk),
      .rst                 (rst),
      .scan_en             (scan_en),
      .rec_load            (rec_accept && rec_lanes[i]),
      .rec_descriptor      (rec_data[192 * i +: 192]),
      .beat_seq            (beat_seq),
      .window              (window),
      .max_insert          (max_insert),
      .marking_enable      (marking_enable),
      .in_present          (in_present[i]),
      .in_kind             (in_kind[i]),
      .in_address          (in_address[i]),
      .in_data             (in_data[i]),
      .order_valid         (order_valid[i]),
      .order_position      (order_position[i]),
      .unsorted            (unsorted[i]),
      .cand_valid          (cand_valid[i]),
      .cand_bank           (cand_bank[i]),
      .cand_set            (cand_set[i]),
      .cand_seq            (cand_seq[i]),
      .peer_seq            (cand_seq),
      .waiting_banks       (waiting_banks[i]),
      .grant               (grant[i]),
      .visit_valid         (visit_valid[i]),
      .visit_bank          (visit_bank),
      .visit_set           (visit_set),
      .visit_drain         (visit_drain),
      .visit_threshold     (visit_threshold),
      .evict_space         (evict_space[i]),
      .evict_idle          (evict_idle[i]),
      .request_valid       (request_valid[i]),
      .request_bank        (bank),
      .request_visit       (visit),
      .request_drain       (visit_is_drain),
      .request_set         (set),
      .request_entry       (entry),
      .request_threshold   (threshold),
      .return_valid        (lane_return_valid[i]),
      .return_data         (lane_return_data[i]),
      .head_valid          (head_valid[i]),
      .head_done           (head_done[i]),
      .head_seq            (head_seq[i]),
      .head_seq_keep       (head_seq_keep[i]),
      .head_seq_go         (head_seq_go[i]),
      .head_op0            (head_op0[i]),
      .head_op1            (head_op1[i]),
      .head_spill_valid    (head_spill_valid[i]),
      .head_spill          (head_spill[i]),
      .head_status_request (head_status_request[i]),
      .head_end_of_shard   (head_end_of_shard[i]),
      .head_collision      (head_collision[i]),
      .head_bank0          (head_bank0[i]),
      .head_bank1          (head_bank1[i]),
      .retire              (retire[i]),
      .oldest_valid        (lane_oldest_valid[i]),
      .oldest_pos          (lane_oldest_pos[i]),
      .evict_valid         (evict_valid[i]),
      .evict_word          (evict_word[i]),
      .evict_ready         (evict_ready[i])
    );

    assign request_bus[i] = {bank, visit, visit_is_drain, set, entry, threshold};
  end

  // Relay each lane's request and return, one stage each way, between the lane
  // column and both halves of the pending banks. The relays hold their data
  // inverted, because the flip-flops have only an inverting output: a relay
  // then needs no inverter on either side.
  localparam int RELAY_WIDTH = PENDING_BANKS + REQUEST_WIDTH - BANK_BITS;

  logic [3:0]                        relay_request_valid;
  logic [3:0][RELAY_WIDTH-1:0]       relay_request_inverted;
  logic [1:0][3:0]                   half_return_valid;
  logic [1:0][3:0][RETURN_WIDTH-1:0] half_return_data;

  for (genvar i = 0; i < 4; i++) begin : g_relay
    logic [PENDING_BANKS-1:0] target;
    logic [RETURN_WIDTH-1:0]  return_inverted;

    // Decode the bank ahead of the relay, so that each bank finds its
    // request by one bit
    always_comb begin
      target = '0;
      target[request_bus[i][REQUEST_WIDTH-1 -: BANK_BITS]] = 1'b1;
    end

    dup_relay #(
      .WIDTH (RELAY_WIDTH)
    ) u_request (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (request_valid[i]),
      .in_data   (~{target, request_bus[i][REQUEST_WIDTH-BANK_BITS-1:0]}),
      .out_valid (relay_request_valid[i]),
      .out_data  (relay_request_inverted[i])
    );

    dup_relay #(
      .WIDTH (RETURN_WIDTH)
    ) u_return (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (half_return_valid[0][i] | half_return_valid[1][i]),
      .in_data   (~(half_return_data[0][i] | half_return_data[1][i])),
      .out_valid (lane_return_valid[i]),
      .out_data  (return_inverted)
    );

    assign lane_return_data[i] = ~return_inverted;
  end

  // pending banks
  logic [3:0][PENDING_BANKS-1:0]              relay_target;
  logic [3:0]                                 relay_visit;
  logic [3:0]                                 relay_drain;
  logic [3:0][SET_BITS-1:0]                   relay_set;
  logic [3:0][125:0]                          relay_entry;
  logic [3:0][31:0]                           relay_threshold;
  logic [PENDING_BANKS-1:0]                   result_valid;
  logic [PENDING_BANKS-1:0][3:0]              result_lane;
  logic [PENDING_BANKS-1:0][RETURN_WIDTH-1:0] result_data;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      {relay_target[i], relay_visit[i], relay_drain[i], relay_set[i], relay_entry[i], relay_threshold[i]} = ~relay_request_inverted[i];
    end
  end

  for (genvar b = 0; b < PENDING_BANKS; b++) begin : g_pending_bank
    logic [3:0] addressed;

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        addressed[i] = relay_request_valid[i] && relay_target[i][b];
      end
    end

    dup_pending_bank #(
      .BUFFER_ENTRIES (PENDING_BUFFER_ENTRIES)
    ) u_bank (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .init              (init),
      .init_set          (init_set),
      .request_valid     (addressed),
      .request_visit     (relay_visit),
      .request_drain     (relay_drain),
      .request_set       (relay_set),
      .request_entry     (relay_entry),
      .request_threshold (relay_threshold),
      .result_valid      (result_valid[b]),
      .result_lane       (result_lane[b]),
      .result_data       (result_data[b])
    );
  end

  // Steer each bank's result to the return relay of the lane that it served.
  // At most one bank serves a lane in one cycle. Each half is gathered apart
  // and joined only at the relay, so that one return bus per lane, not every
  // bank's result, crosses the lane column. The bank holds bits 48:32 inverted.
  always_comb begin
    half_return_valid = '0;
    half_return_data = '0;
    for (int b = 0; b < PENDING_BANKS; b++) begin
      for (int i = 0; i < 4; i++) begin
        if (result_valid[b] && result_lane[b][i]) begin
          half_return_valid[b / HALF][i] = 1'b1;
          half_return_data[b / HALF][i] = half_return_data[b / HALF][i] | {result_data[b][128:49], ~result_data[b][48:32], result_data[b][31:0]};
        end
      end
    end
  end

  // group operation allocation
  logic [GROUP_BANKS-1:0]        bank_op_valid;
  group_op_t [GROUP_BANKS-1:0]   bank_op;
  logic [GROUP_BANKS-1:0]        bank_op_ready;
  logic [GROUP_BANKS-1:0]        bank_oldest_valid;
  logic [GROUP_BANKS-1:0][31:0]  bank_oldest_pos;
  logic [GROUP_BANKS-1:0]        bank_refused;
  logic [GROUP_BANKS-1:0]        bank_idle;
  logic                          bank_close_all;
  logic [3:0]                    lane_mark_valid;
  logic [3:0][32:0]              lane_mark_word;
  logic [2:0]                    lane_mark_taken;
  logic                          merger_empty;
  logic                          record_spill_valid;
  logic [191:0]                  record_spill;
  logic                          record_spill_taken;
  logic                          spill_empty;

  dup_group_alloc u_group_alloc (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .head_valid          (head_valid),
    .head_done           (head_done),
    .head_seq            (head_seq),
    .head_seq_keep       (head_seq_keep),
    .head_seq_go         (head_seq_go),
    .head_op0            (head_op0),
    .head_op1            (head_op1),
    .head_spill_valid    (head_spill_valid),
    .head_spill          (head_spill),
    .head_status_request (head_status_request),
    .head_end_of_shard   (head_end_of_shard),
    .head_collision      (head_collision),
    .head_bank0          (head_bank0),
    .head_bank1          (head_bank1),
    .retire              (retire),
    .group_oldest_valid  (group_oldest_valid),
    .group_oldest_pos    (group_oldest_pos),
    .status_request      (status_request),
    .eos_start           (eos_start),
    .status_valid        (status_valid),
    .status_taken        (status_taken),
    .drain               (drain),
    .group_drain_done    (group_drain_done),
    .collisions          (collisions),
    .bank_op_valid       (bank_op_valid),
    .bank_op             (bank_op),
    .bank_op_ready       (bank_op_ready),
    .bank_oldest_valid   (bank_oldest_valid),
    .bank_oldest_pos     (bank_oldest_pos),
    .bank_refused        (bank_refused),
    .bank_idle           (bank_idle),
    .bank_close_all      (bank_close_all),
    .lane_mark_valid     (lane_mark_valid),
    .lane_mark_word      (lane_mark_word),
    .lane_mark_taken     (lane_mark_taken),
    .merger_empty        (merger_empty),
    .record_spill_valid  (record_spill_valid),
    .record_spill        (record_spill),
    .record_spill_taken  (record_spill_taken),
    .spill_empty         (spill_empty)
  );

  // group banks
  logic [GROUP_BANKS-1:0]         bank_mark_valid;
  logic [GROUP_BANKS-1:0]         bank_mark_pair;
  logic [GROUP_BANKS-1:0][32:0]   bank_mark_word0;
  logic [GROUP_BANKS-1:0][15:0]   bank_mark_delta;
  logic [GROUP_BANKS-1:0]         bank_mark_ready;
  logic [GROUP_BANKS-1:0]         bank_spill_valid;
  logic [GROUP_BANKS-1:0][3:0]    bank_spill_reason;
  logic [GROUP_BANKS-1:0][7:0]    bank_spill_set;
  group_entry_t [GROUP_BANKS-1:0] bank_spill_entry;
  logic [GROUP_BANKS-1:0]         bank_spill_ready;

  for (genvar g = 0; g < GROUP_BANKS; g++) begin : g_group_bank
    dup_group_bank #(
      .BANK (3'(g))
    ) u_bank (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .init         (init),
      .init_set     (init_set),
      .retired_pos  (retired_pos),
      .window       (window),
      .close_all    (bank_close_all),
      .op_valid     (bank_op_valid[g]),
      .op           (bank_op[g]),
      .op_ready     (bank_op_ready[g]),
      .oldest_valid (bank_oldest_valid[g]),
      .oldest_pos   (bank_oldest_pos[g]),
      .mark_valid   (bank_mark_valid[g]),
      .mark_pair    (bank_mark_pair[g]),
      .mark_word0   (bank_mark_word0[g]),
      .mark_delta   (bank_mark_delta[g]),
      .mark_ready   (bank_mark_ready[g]),
      .spill_valid  (bank_spill_valid[g]),
      .spill_reason (bank_spill_reason[g]),
      .spill_set    (bank_spill_set[g]),
      .spill_entry  (bank_spill_entry[g]),
      .spill_ready  (bank_spill_ready[g]),
      .refused      (bank_refused[g]),
      .idle         (bank_idle[g])
    );
  end

  // marks and status beats
  dup_merger u_merger (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .port_enable_next (port_enable_next),
    .lane_mark_valid  (lane_mark_valid),
    .lane_mark_word   (lane_mark_word),
    .lane_mark_taken  (lane_mark_taken),
    .bank_mark_valid  (bank_mark_valid),
    .bank_mark_pair   (bank_mark_pair),
    .bank_mark_word0  (bank_mark_word0),
    .bank_mark_delta  (bank_mark_delta),
    .bank_mark_ready  (bank_mark_ready),
    .status_valid     (status_valid),
    .status_end       (status_end),
    .status_words     (status_words),
    .status_taken     (status_taken),
    .answer_sent      (answer_sent),
    .mark_valid       (mark_valid),
    .mark_ready       (mark_ready),
    .mark_lanes       (mark_lanes),
    .mark_status      (mark_status),
    .mark_data        (mark_data),
    .marks_sent       (marks_sent),
    .duplicates_sent  (duplicates_sent),
    .empty            (merger_empty)
  );

  // spill words
  dup_spill u_spill (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .port_enable_next   (port_enable_next),
    .record_spill_valid (record_spill_valid),
    .record_spill       (record_spill),
    .record_spill_taken (record_spill_taken),
    .evict_valid        (evict_valid),
    .evict_word         (evict_word),
    .evict_ready        (evict_ready),
    .bank_spill_valid   (bank_spill_valid),
    .bank_spill_reason  (bank_spill_reason),
    .bank_spill_set     (bank_spill_set),
    .bank_spill_entry   (bank_spill_entry),
    .bank_spill_ready   (bank_spill_ready),
    .spill_valid        (spill_valid),
    .spill_ready        (spill_ready),
    .spill_data         (spill_data),
    .spill_sent         (spill_sent),
    .spill_class        (spill_class),
    .empty              (spill_empty)
  );

endmodule
