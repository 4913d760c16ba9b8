// Reset synchronizer and init sweep

module dup_reset_sync (
  input  logic       clk,
  input  logic       rst_n,
  output logic       rst,
  output logic       port_enable,
  output logic       port_enable_next,
  output logic       init,
  output logic [7:0] init_set
);

  // Synchronize the block reset. These two flip-flops stay off the scan chains.
  logic sync_first;
  logic sync_second;

  always_ff @(posedge clk) begin
    sync_first <= rst_n;
    sync_second <= sync_first;
  end

  // Close the ports first, then reset the logic one edge later
  logic reset_request;

  always_ff @(posedge clk) begin
    reset_request <= ~sync_second;
    rst <= reset_request;
  end

  // Zero every macro entry once the reset has ended
  always_ff @(posedge clk) begin
    if (rst) begin
      init <= 1'b1;
      init_set <= 8'd0;
    end else if (init) begin
      init <= init_set != 8'd255;
      init_set <= init_set + 8'd1;
    end
  end

  // Open the ports after the sweep. The banks run it one cycle behind, through
  // their own registers, so wait one cycle more.
  logic init_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_late <= 1'b1;
    end else begin
      init_late <= init;
    end
  end

  assign port_enable_next = sync_second & ~reset_request & ~rst & ~init & ~init_late;

  always_ff @(posedge clk) begin
    port_enable <= port_enable_next;
  end

endmodule
