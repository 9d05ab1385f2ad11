// Reset pin register and the stage that drives the internal reset
module reset_tree (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic rst_n_pin;

  always_ff @(posedge clk) begin
    rst_n_pin <= rst_n;
  end

  always_ff @(posedge clk) begin
    rst <= !rst_n_pin;
  end

endmodule
