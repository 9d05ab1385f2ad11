// Reset pin register and the stage that drives the internal reset.
// reset_seen is high while the pin register holds a low rst_n, one edge
// before rst rises, so that a ready output can fall in time: the block takes
// no transfer from edge k+2 on.
module reset_tree (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic reset_seen
);

  logic rst_n_pin;

  always_ff @(posedge clk) begin
    rst_n_pin <= rst_n;
  end

  always_ff @(posedge clk) begin
    rst <= !rst_n_pin;
  end

  assign reset_seen = !rst_n_pin;

endmodule
