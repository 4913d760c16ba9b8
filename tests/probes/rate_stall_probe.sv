// Rate stall probe, outside CI

// Count why the oldest heads stop retiring, after the warm-up beats
module rate_retire_probe
  import dup_pkg::*;
(
  input logic                 clk,
  input logic                 rst,
  input logic [3:0]           head_done,
  input logic [3:0]           first,
  input logic [3:0][3:0]      eligible_from,
  input logic [3:0]           retire,
  input logic [3:0][2:0]      op_count,
  input logic [3:0][2:0]      mark_count,
  input logic [3:0]           head_spill_valid,
  input logic [3:0]           special,
  input logic [3:0][7:0][1:0] bank_count,
  input logic [7:0][3:0]      bank_left,
  input logic [4:0]           marks_left,
  input logic [1:0]           spills_held,
  input logic                 answer_block
);

  string  names [7] = '{"pending_return", "operations", "marks", "spill", "special", "queue_room", "none"};
  longint stops [7] = '{default: 0};
  longint cycles = 0;
  longint stalled = 0;

  always @(posedge clk) begin
    if (rst === 1'b0 && minette_dup_tb.beats_accepted > minette_dup_tb.warmup_beats
        && minette_dup_tb.beats_accepted < minette_dup_tb.num_beats - 1) begin
      int oldest;
      bit stopped;
      int ops;
      int marks;
      int spills;
      bit special_before;
      int bank_before [8];

      cycles++;
      if (minette_dup_tb.dut.rec_valid && !minette_dup_tb.dut.rec_ready)
        stalled++;

      // walk the heads in record order to the first that stays
      oldest = -1;
      for (int lane = 0; lane < 4; lane++)
        if (first[lane])
          oldest = lane;
      stopped = 1'b0;
      ops = 0;
      marks = 0;
      spills = 0;
      special_before = 1'b0;
      foreach (bank_before[b])
        bank_before[b] = 0;
      for (int k = 0; k < 4 && oldest >= 0 && !stopped; k++) begin
        int lane;
        bit no_room;

        lane = (oldest + k) % 4;
        if (!eligible_from[oldest][lane])
          break;
        if (retire[lane]) begin
          ops += op_count[lane];
          marks += mark_count[lane];
          spills += head_spill_valid[lane];
          special_before |= special[lane];
          for (int b = 0; b < 8; b++)
            bank_before[b] += bank_count[lane][b][0] + bank_count[lane][b][1];
          continue;
        end
        no_room = 1'b0;
        for (int b = 0; b < 8; b++) begin
          int limit;

          limit = bank_left[b][1] ? 2 : bank_left[b][0] ? 1 : 0;
          if (bank_before[b] + bank_count[lane][b][0] + bank_count[lane][b][1] > limit)
            no_room = 1'b1;
        end
        if (!head_done[lane])
          stops[0]++;
        else if (ops + op_count[lane] > 4)
          stops[1]++;
        else if (marks + mark_count[lane] > marks_left)
          stops[2]++;
        else if (head_spill_valid[lane] && (spills > 0 || spills_held >= 2))
          stops[3]++;
        else if (special[lane] && (special_before || answer_block))
          stops[4]++;
        else if (no_room)
          stops[5]++;
        else
          stops[6]++;
        stopped = 1'b1;
      end
    end
  end

  final begin
    $display("PROBE retire cycles=%0d stalled=%0d", cycles, stalled);
    for (int reason = 0; reason < 7; reason++)
      $display("PROBE retire_stop reason=%s cycles=%0d", names[reason], stops[reason]);
  end

endmodule

// Count why a group pipeline refuses the operation at its queue head
module rate_intake_probe #(
  parameter logic [2:0] BANK = 3'd0
)
(
  input logic       clk,
  input logic       rst,
  input logic       op_valid,
  input logic       op_ready,
  input logic       d_valid,
  input logic [1:0] result_count,
  input logic       lone_pending,
  input logic       lone_capture
);

  longint cycles = 0;
  longint waiting = 0;
  longint by_result = 0;
  longint by_mark = 0;
  longint by_close = 0;

  always @(posedge clk) begin
    if (rst === 1'b0 && minette_dup_tb.beats_accepted > minette_dup_tb.warmup_beats
        && minette_dup_tb.beats_accepted < minette_dup_tb.num_beats - 1) begin
      cycles++;
      if (op_valid)
        waiting++;
      if (op_valid && !op_ready) begin
        if (lone_pending || lone_capture)
          by_close++;
        else if (result_count + d_valid > 1)
          by_result++;
        else
          by_mark++;
      end
    end
  end

  final
    $display("PROBE intake pipeline=%0d cycles=%0d waiting=%0d result_room=%0d mark_room=%0d close=%0d",
             BANK, cycles, waiting, by_result, by_mark, by_close);

endmodule

bind dup_group_alloc rate_retire_probe u_rate_retire_probe (.*);
bind dup_group_bank rate_intake_probe #(.BANK(BANK)) u_rate_intake_probe (.*);
