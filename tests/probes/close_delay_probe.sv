// Group close delay probe, outside CI

module close_delay_probe #(
  parameter logic [2:0] BANK = 3'd0
)
(
  input logic         clk,
  input logic         rst,
  input logic         init_held,
  input logic         close_all,
  input logic [255:0] valid_bits,
  input logic [4:0]   sweep_block,
  input logic         sweep_read,
  input logic         list_write_valid,
  input logic         cand_refused,
  input logic         issue,
  input logic         issue_cand,
  input logic         cand_load,
  input logic         d_apply,
  input logic         d_sweep,
  input logic         d_hold,
  input logic         d_occupied,
  input logic         stale,
  input logic [7:0]   d_set,
  input logic [21:0]  op_anchor_high,
  input logic [32:0]  d_threshold,
  input logic [32:0]  sweep_threshold
);

  localparam int ERROR_LINES = 20;

  // The same rule as the bank's anchor_before, on the whole anchor
  function automatic logic anchor_passed(input logic [31:0] anchor, input logic [32:0] threshold);
    return !threshold[32] && anchor < threshold[31:0];
  endfunction

  // shadow of the open groups
  bit [255:0]  open;
  logic [31:0] anchor [256];
  longint      opened [256];
  longint      stale_from [256];

  longint      cycle = 0;
  logic [32:0] threshold_seen = '0;
  bit          fresh = 1'b0;
  bit          cand_drain = 1'b0;
  bit          decide_drain = 1'b0;
  bit          draining = 1'b0;
  int          errors = 0;
  int          threshold_drops = 0;
  int          closes = 0;
  logic [4:0]  block_seen = '0;
  int          moves = 0;
  longint      pass_start = 0;
  longint      list_cycles = 0;
  longint      list_reads = 0;
  longint      list_writes = 0;
  longint      refusals = 0;

  function automatic void fault(string text);
    errors++;
    if (errors <= ERROR_LINES)
      $display("PROBE error bank=%0d cycle=%0d %s", BANK, cycle - 1, text);
  endfunction

  function automatic void report_close(int set, longint closed, string path);
    closes++;
    $display("PROBE close bank=%0d set=%0d anchor=%0d opened=%0d stale=%0d closed=%0d path=%s",
             BANK, set, anchor[set], opened[set], stale_from[set], closed, path);
    open[set] = 1'b0;
  endfunction

  initial begin
    open = '0;
    for (int set = 0; set < 256; set++)
      stale_from[set] = -1;
  end

  // The values sampled at an edge belong to the cycle that the edge ends, so
  // a close seen here clears the valid bit from the next cycle on.
  always @(posedge clk) begin
    bit     spot;
    bit     sweep;
    longint now;

    now = cycle;
    cycle++;

    if (rst !== 1'b0 || init_held !== 1'b0) begin
      for (int set = 0; set < 256; set++)
        if (open[set])
          report_close(set, now, "reset");
      cand_drain = 1'b0;
      decide_drain = 1'b0;
      fresh = 1'b0;
      moves = 0;
      pass_start = now;
      block_seen = '0;
    end else begin
      // compare the shadow with the valid bits
      if (valid_bits !== open)
        for (int set = 0; set < 256; set++)
          if (valid_bits[set] !== open[set])
            fault($sformatf("set %0d valid bit %b, shadow %b", set, valid_bits[set], open[set]));

      // note a threshold that falls outside the drain
      if (sweep_threshold < threshold_seen && !threshold_seen[32] && !sweep_threshold[32]
          && !draining) begin
        threshold_drops++;
        if (threshold_drops <= 5)
          $display("PROBE threshold_drop bank=%0d cycle=%0d from=%0d to=%0d", BANK, now,
                   threshold_seen, sweep_threshold);
      end

      // mark the groups that R - W has passed in this cycle
      if (fresh || sweep_threshold !== threshold_seen) begin
        for (int set = 0; set < 256; set++)
          if (open[set] && stale_from[set] < 0 && anchor_passed(anchor[set], sweep_threshold))
            stale_from[set] = now;
      end
      threshold_seen = sweep_threshold;
      fresh = 1'b0;

      // time each pass of the sweeper over the ring of 32 blocks
      if (sweep_block !== block_seen) begin
        moves++;
        if (moves % 32 == 0) begin
          $display("PROBE pass bank=%0d start=%0d end=%0d", BANK, pass_start, now);
          pass_start = now;
        end
      end
      block_seen = sweep_block;

      // count the anchor list port's cycles outside the drain
      if (!draining) begin
        list_cycles++;
        list_reads += sweep_read === 1'b1;
        list_writes += list_write_valid === 1'b1;
        refusals += cand_refused === 1'b1;
      end

      // note the start of each drain
      if (close_all === 1'b1 && !draining)
        $display("PROBE drain bank=%0d cycle=%0d", BANK, now);
      draining = close_all === 1'b1;

      spot = d_apply === 1'b1 && stale === 1'b1;
      sweep = d_sweep === 1'b1 && d_hold === 1'b0 && d_occupied === 1'b1;

      // check the bank's own stale decision against the shadow
      if (d_apply === 1'b1 && d_occupied === 1'b1 && open[d_set]
          && anchor_passed(anchor[d_set], d_threshold) !== stale)
        fault($sformatf("set %0d stale %b against the operation, shadow anchor %0d", d_set, stale,
                        anchor[d_set]));

      // record the close, on the spot or from the sweeper
      if (spot || sweep) begin
        if (!open[d_set])
          fault($sformatf("close of set %0d, which the shadow holds closed", d_set));
        else if (sweep && !decide_drain && stale_from[d_set] < 0)
          fault($sformatf("sweeper close of set %0d, anchor %0d, before R - W passed it", d_set,
                          anchor[d_set]));
        if (open[d_set])
          report_close(d_set, now + 1, spot ? "spot" : decide_drain ? "drain" : "sweep");
      end

      // open the group that an operation writes into an empty or stale set
      if (d_apply === 1'b1 && (d_occupied === 1'b0 || spot)) begin
        open[d_set] = 1'b1;
        anchor[d_set] = {op_anchor_high, d_set, BANK[1:0]};
        opened[d_set] = now + 1;
        stale_from[d_set] = -1;
        fresh = 1'b1;
      end

      // follow the candidate's drain flag into the decide stage
      if (issue === 1'b1)
        decide_drain = issue_cand === 1'b1 && cand_drain;
      if (cand_load === 1'b1)
        cand_drain = close_all === 1'b1;
    end
  end

  final begin
    for (int set = 0; set < 256; set++)
      if (open[set])
        $display("PROBE open bank=%0d set=%0d anchor=%0d opened=%0d stale=%0d",
                 BANK, set, anchor[set], opened[set], stale_from[set]);
    $display("PROBE summary bank=%0d cycles=%0d closes=%0d errors=%0d threshold_drops=%0d",
             BANK, cycle, closes, errors, threshold_drops);
    $display("PROBE list bank=%0d cycles=%0d reads=%0d writes=%0d refusals=%0d",
             BANK, list_cycles, list_reads, list_writes, refusals);
  end

endmodule

module close_delay_input (
  input logic       clk,
  input logic       rec_valid,
  input logic       rec_ready,
  input logic [3:0] rec_lanes
);

  longint cycle = 0;

  // log every beat that carries a word
  always @(posedge clk) begin
    if (rec_valid === 1'b1 && rec_ready === 1'b1 && rec_lanes !== 4'd0)
      $display("PROBE beat cycle=%0d lanes=%b", cycle, rec_lanes);
    cycle++;
  end

endmodule

bind dup_group_bank close_delay_probe #(
  .BANK (BANK)
) u_close_delay_probe (
  .clk              (clk),
  .rst              (rst),
  .init_held        (init_held),
  .close_all        (close_all),
  .valid_bits       (valid_bits),
  .sweep_block      (sweep_block),
  .sweep_read       (sweep_read),
  .list_write_valid (list_write_valid),
  .cand_refused     (cand_refused),
  .issue            (issue),
  .issue_cand       (issue_cand),
  .cand_load        (cand_load),
  .d_apply          (d_apply),
  .d_sweep          (d_sweep),
  .d_hold           (d_hold),
  .d_occupied       (d_occupied),
  .stale            (stale),
  .d_set            (d_set),
  .op_anchor_high   (d_op.anchor_high),
  .d_threshold      (d_threshold),
  .sweep_threshold  (sweep_threshold)
);

bind minette_dup close_delay_input u_close_delay_input (
  .clk       (clk),
  .rec_valid (rec_valid),
  .rec_ready (rec_ready),
  .rec_lanes (rec_lanes)
);
