// 256x32 SRAM model

// Access counts by instance name, which a bench reads for the port load
// without reaching into the design. Both models carry the package behind one
// guard, because either can come first.
`ifndef MACRO_ACCESS_PACKAGE
`define MACRO_ACCESS_PACKAGE
package macro_access;
  string           names [$];
  longint unsigned reads [$];
  longint unsigned writes [$];

  function automatic int enroll(string name);
    names.push_back(name);
    reads.push_back(0);
    writes.push_back(0);
    return names.size() - 1;
  endfunction
endpackage
`endif

module fakeram7_256x32 (
  output logic [31:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [31:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [31:0]  memory [256];

  // Replace the word on a write. The kit's model ORs it into the old word.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ((^{we_in, addr_in}) === 1'bx) begin
        for (int i = 0; i < 256; i++) begin
          memory[i] <= 'x;
        end
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  // count accesses
  int port;

  initial port = macro_access::enroll($sformatf("%m"));

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1)
        macro_access::writes[port]++;
      else
        macro_access::reads[port]++;
    end
  end

endmodule
