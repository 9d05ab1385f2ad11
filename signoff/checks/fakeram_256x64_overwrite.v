// Line-buffer bank for the project's own netlist simulations
//
// The kit's model ORs a write into the old word. The line buffer relies on each write replacing
// the word, so this model overwrites. Like the kit's, it starts at X, corrupts every word on an
// unknown address or write enable, and drives X after a cycle without ce_in.
`timescale 1ns/1ps
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] memory [0:255];
  integer word;

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (^addr_in === 1'bx || ^we_in === 1'bx) begin
        for (word = 0; word < 256; word = word + 1) begin
          memory[word] <= 64'bx;
        end
        rd_out <= 64'bx;
      end else begin
        if (we_in) begin
          memory[addr_in] <= wd_in;
        end
        rd_out <= memory[addr_in];
      end
    end else if (ce_in === 1'b0) begin
      rd_out <= 64'bx;
    end else begin
      for (word = 0; word < 256; word = word + 1) begin
        memory[word] <= 64'bx;
      end
      rd_out <= 64'bx;
    end
  end

endmodule
