// Scan shift testbench

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 32;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;
  logic         rec_valid = 1'b0;
  logic         rec_ready;
  logic [3:0]   rec_lanes = '0;
  logic [767:0] rec_data = '0;
  logic         mark_valid;
  logic         mark_ready = 1'b0;
  logic [3:0]   mark_lanes;
  logic         mark_status;
  logic [131:0] mark_data;
  logic         spill_valid;
  logic         spill_ready = 1'b0;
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
  real period_ns = 10.0;
  int  max_length = 2048;
  int  pattern_length = 256;
  int  scan_cells = 0;
  int  seed = 1;
  string pairs_file = "";

  // Shift clock. The netlist runs without delays, so the period only sets
  // the time scale of the waves.
  always #(period_ns / 2.0) clk = ~clk;

  // pattern and what came out
  logic [CHAINS-1:0] pattern [];
  logic [CHAINS-1:0] observed [];
  logic [CHAINS-1:0] flushed;
  int                length [CHAINS];
  int                source [CHAINS];
  logic [7:0]        expected_source [CHAINS];
  logic [CHAINS-1:0] used;
  int                errors = 0;

  function automatic logic [CHAINS-1:0] stimulus(int cycle);
    if (cycle >= max_length && cycle < max_length + pattern_length) begin
      return pattern[cycle - max_length];
    end
    return '0;
  endfunction

  // Count the bits of one scan output that differ from what one scan input
  // sent, and print the first few when asked.
  function automatic int count_mismatches(int output_chain, int input_chain, int print = 0);
    int mismatches = 0;
    for (int cycle = max_length + length[output_chain]; cycle < observed.size(); cycle++) begin
      logic [CHAINS-1:0] sent;
      logic want;
      sent = stimulus(cycle - length[output_chain]);
      want = sent[input_chain] ^ flushed[output_chain];
      if (observed[cycle][output_chain] !== want) begin
        if (mismatches < print) begin
          $display("scan shift: scan_out[%0d] bit %0d is %b, scan_in[%0d] sent %b", output_chain,
                   cycle - length[output_chain] - max_length, observed[cycle][output_chain], input_chain, want);
        end
        mismatches++;
      end
    end
    return mismatches;
  endfunction

  initial begin
    int total;
    int shortest;
    int longest;
    int sum;

    // read the settings
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("max_length=%d", max_length));
    void'($value$plusargs("pattern_length=%d", pattern_length));
    void'($value$plusargs("scan_cells=%d", scan_cells));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("scan_pairs=%s", pairs_file));
    $display("scan shift: %0d chains, up to %0d cells each, pattern of %0d bits, seed %0d",
             CHAINS, max_length, pattern_length, seed);

    // draw the pattern
    // The first bit of every chain is 1, so its arrival after the flush of
    // zeros marks the chain's length whatever the chain's inversion.
    void'($urandom(seed));
    pattern = new[pattern_length];
    pattern[0] = '1;
    for (int i = 1; i < pattern_length; i++) begin
      pattern[i] = {$urandom(), $urandom()};
    end

    // shift the flush, the pattern and its tail
    total = 2 * max_length + pattern_length;
    observed = new[total];
    scan_en = 1'b1;
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge clk);
      observed[cycle] = scan_out;
      scan_in = stimulus(cycle);
      if (cycle % 512 == 0) begin
        $display("scan shift: cycle %0d of %0d", cycle, total);
      end
    end
    scan_en = 1'b0;

    // read each chain's inversion after the flush
    flushed = observed[max_length];
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(flushed[c])) begin
        $error("scan shift: scan_out[%0d] is unknown after a flush of %0d cycles", c, max_length);
        errors++;
      end
    end

    // measure each chain's length from the arrival of the first bit
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = -1;
      for (int cycle = max_length; cycle < total; cycle++) begin
        if (observed[cycle][c] !== flushed[c]) begin
          length[c] = cycle - max_length;
          break;
        end
      end
      if (length[c] < 1 || length[c] > max_length) begin
        $error("scan shift: scan_out[%0d] shows no pattern within %0d cycles", c, max_length);
        errors++;
        length[c] = -1;
      end
    end

    // An odd chain delivers its bits inverted, because every scan cell
    // has only an inverting output.
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] > 0 && flushed[c] !== 1'(length[c] % 2)) begin
        $error("scan shift: scan_out[%0d] of %0d cells shifts %s, the specification gives %s",
               c, length[c], flushed[c] ? "inverted" : "true", length[c] % 2 ? "inverted" : "true");
        errors++;
      end
    end

    // find the scan input that feeds each scan output
    // The pins are ordered by height on the west edge, not by index, so
    // each output is matched to the one input whose whole pattern it carries.
    used = '0;
    for (int c = 0; c < CHAINS; c++) begin
      int best;
      int best_mismatches;
      source[c] = -1;
      if (length[c] < 0) begin
        continue;
      end
      best = 0;
      best_mismatches = total;
      for (int input_chain = 0; input_chain < CHAINS; input_chain++) begin
        int mismatches;
        mismatches = count_mismatches(c, input_chain);
        if (mismatches < best_mismatches) begin
          best = input_chain;
          best_mismatches = mismatches;
        end
      end
      if (best_mismatches == 0 && !used[best]) begin
        source[c] = best;
        used[best] = 1'b1;
        $display("scan shift: scan_in[%0d] to scan_out[%0d]: %0d cells, %s", best, c, length[c],
                 flushed[c] ? "inverted" : "true");
      end else begin
        $error("scan shift: scan_out[%0d] carries no input's pattern, the nearest is scan_in[%0d] with %0d wrong bits",
               c, best, best_mismatches);
        void'(count_mismatches(c, best, 4));
        errors++;
      end
    end

    // compare the pairs with the pin order of the layout
    if (pairs_file != "") begin
      foreach (expected_source[c]) begin
        expected_source[c] = 'x;
      end
      $readmemh(pairs_file, expected_source);
      foreach (source[c]) begin
        if (source[c] >= 0 && expected_source[c] !== 8'(source[c])) begin
          $error("scan shift: scan_out[%0d] is fed by scan_in[%0d], the pin order gives scan_in[%0d]",
                 c, source[c], expected_source[c]);
          errors++;
        end
      end
      $display("scan shift: pairs compared with %s", pairs_file);
    end

    // The chains are cut from one sorted list in slices of equal count.
    shortest = max_length;
    longest = 0;
    sum = 0;
    foreach (length[c]) begin
      if (length[c] < 0) begin
        continue;
      end
      shortest = length[c] < shortest ? length[c] : shortest;
      longest = length[c] > longest ? length[c] : longest;
      sum += length[c];
    end
    $display("scan shift: chains of %0d to %0d cells, %0d in all", shortest, longest, sum);
    if (longest - shortest > 1) begin
      $error("scan shift: chain lengths differ by %0d", longest - shortest);
      errors++;
    end
    if (errors == 0 && scan_cells > 0 && sum != scan_cells) begin
      $error("scan shift: the chains hold %0d cells, the netlist has %0d scan cells", sum, scan_cells);
      errors++;
    end

    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
