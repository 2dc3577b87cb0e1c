// ============================================================================
// reset_bank.sv -- bank macro model for the four-state reset simulation
// ============================================================================

`timescale 1ns/1ps

// The kit's model of this macro doesn't compile in Icarus (its edge path in
// the specify block), so this one stands in. Contents and read data start
// unknown, and an unknown enable gives unknown read data.
module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);

  output [127:0] rd_out;
  input  [7:0]   addr_in;
  input          we_in;
  input  [127:0] wd_in;
  input          clk;
  input          ce_in;

  reg [127:0] memory [0:255];
  reg [127:0] read_data;

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      read_data <= memory[addr_in];
      if (we_in !== 1'b0) begin
        memory[addr_in] <= we_in ? wd_in : 128'bx;
      end
    end else if (ce_in !== 1'b0) begin
      read_data <= 128'bx;
    end
  end

  assign #0.05 rd_out = read_data;

endmodule
