// Reset unknown-value testbench

module reset_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BEATS    = 64;
  localparam int RESET_CYCLES = 4;
  localparam int READY_EDGE   = 262;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;
  logic         rec_valid = 1'b0;
  logic         rec_ready;
  logic [3:0]   rec_lanes = '0;
  logic [767:0] rec_data = '0;
  logic         mark_valid;
  logic         mark_ready = 1'b1;
  logic [3:0]   mark_lanes;
  logic         mark_status;
  logic [131:0] mark_data;
  logic         spill_valid;
  logic         spill_ready = 1'b1;
  logic [191:0] spill_data;

  minette_dup dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_lanes   (rec_lanes),
    .rec_data    (rec_data),
    .mark_valid  (mark_valid),
    .mark_ready  (mark_ready),
    .mark_lanes  (mark_lanes),
    .mark_status (mark_status),
    .mark_data   (mark_data),
    .spill_valid (spill_valid),
    .spill_ready (spill_ready),
    .spill_data  (spill_data)
  );

  // run settings
  real   period_ns = 0.9;
  string case_name = "smoke";
  int    beat_limit = 8;
  int    idle_cycles = 300;
  int    tail_cycles = 400;

  always #(period_ns / 2.0) clk = ~clk;

  // edge count and checks
  // Edge 1 is the first rising edge that samples rst_n low. The port
  // handshakes close after edge 3, and the internal reset, asserted after
  // edge 4, has cleared the other control registers after edge 5.
  int    edge_count = 0;
  int    release_edge = 0;
  int    errors = 0;
  int    marks = 0;
  int    spills = 0;
  int    beats_sent = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // Check the control outputs between edges, once they have settled.
  // From edge 3 until the init sweep ends, every port stays closed.
  always @(negedge clk) begin
    if ((edge_count >= 3 && $isunknown({rec_ready, mark_valid, spill_valid})) ||
        (edge_count >= 5 && $isunknown({mark_lanes, mark_status}))) begin
      report_unknown();
    end else if (edge_count >= 3 && (release_edge == 0 || edge_count - release_edge < READY_EDGE) &&
                 (rec_ready || mark_valid || spill_valid)) begin
      $error("reset check: a port is open after edge %0d, before the init sweep ends", edge_count);
      errors++;
    end
    if (release_edge > 0 && edge_count - release_edge == READY_EDGE && rec_ready !== 1'b1) begin
      $error("reset check: rec_ready is %b after edge %0d of the release", rec_ready, READY_EDGE);
      errors++;
    end
  end

  // count the transfers of the coming edge
  always @(negedge clk) begin
    if (edge_count >= 5) begin
      marks += int'(mark_valid === 1'b1 && mark_ready);
      spills += int'(spill_valid === 1'b1 && spill_ready);
    end
  end

  // Print the first few unknown outputs and keep the edge of the last.
  int unknown_cycles = 0;
  int last_unknown = 0;

  task automatic report_unknown();
    if (unknown_cycles < 5) begin
      $error("reset check: unknown output after edge %0d: rec_ready %b mark_valid %b mark_lanes %b mark_status %b spill_valid %b",
             edge_count, rec_ready, mark_valid, mark_lanes, mark_status, spill_valid);
    end
    unknown_cycles++;
    last_unknown = edge_count;
  endtask

  // records
  logic [775:0] stim [0:MAX_BEATS-1];

  initial begin
    string path;

    // read the settings
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("beats=%d", beat_limit));
    void'($value$plusargs("idle=%d", idle_cycles));
    void'($value$plusargs("tail=%d", tail_cycles));
    path = {"tests/cases/", case_name, "/stim.hex"};
    for (int i = 0; i < MAX_BEATS; i++) begin
      stim[i] = 'x;
    end
    $readmemh(path, stim);

    // start the watchdog
    fork
      begin
        #(period_ns * (RESET_CYCLES + idle_cycles + tail_cycles + 64 * MAX_BEATS));
        $error("reset check: watchdog expired after edge %0d", edge_count);
        $display("RESET CHECK FAIL: watchdog");
        $finish;
      end
    join_none
    $display("reset check: %0d-cycle reset from an unknown state, %0d beats of %s", RESET_CYCLES, beat_limit, path);

    // hold the reset for its minimum length
    rst_n = 1'b0;
    wait (edge_count == RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    release_edge = edge_count;
    $display("reset check: rst_n released after edge %0d", edge_count);

    // stay idle through the init sweep
    repeat (idle_cycles) @(negedge clk);
    $display("reset check: %0d idle cycles done, rec_ready %b", idle_cycles, rec_ready);

    // send a few beats
    for (int beat = 0; beat < beat_limit; beat++) begin
      if ($isunknown(stim[beat])) begin
        $error("reset check: %s has fewer than %0d beats", path, beat_limit);
        errors++;
        break;
      end
      repeat (stim[beat][775:772]) @(negedge clk);
      rec_valid = 1'b1;
      rec_lanes = stim[beat][771:768];
      rec_data = stim[beat][767:0];
      while (rec_ready !== 1'b1) begin
        @(negedge clk);
      end
      @(negedge clk);
      rec_valid = 1'b0;
      rec_lanes = '0;
      beats_sent++;
    end
    $display("reset check: %0d beats accepted", beats_sent);

    // let the outputs drain
    repeat (tail_cycles) @(negedge clk);
    $display("reset check: %0d marks and %0d spill words left the ports, %0d edges checked",
             marks, spills, edge_count - 3);
    if (marks == 0) begin
      $error("reset check: no mark left the block");
      errors++;
    end

    if (unknown_cycles > 0) begin
      $error("reset check: outputs unknown in %0d cycles, the last after edge %0d", unknown_cycles, last_unknown);
      errors += unknown_cycles;
    end

    if (errors == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
