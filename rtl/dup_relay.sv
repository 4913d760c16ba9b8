// Bus relay stage

module dup_relay #(
  parameter int WIDTH = 8
)
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic data_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  dup_clock_gate u_gate (
    .clock       (clk),
    .enable      (in_valid),
    .scan_en     (scan_en),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    out_data <= in_data;
  end

endmodule
