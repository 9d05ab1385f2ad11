// Edge and density-band test of one neighbour against its centre pixel
module neighbor_test (
  input  logic        clk,
  input  logic [31:0] neighbor,
  input  logic [7:0]  neighbor_density,
  input  logic [35:0] rise_bound,
  input  logic [35:0] fall_bound,
  input  logic [8:0]  band_bound,
  input  logic        present,
  input  logic        enable,
  output logic        qualify
);

  // The bounds are the centre's P_c + T (unsigned), P_c - T and D_P - B
  // (both two's complement), formed once per output pixel by the caller.
  logic [3:0] rise;
  logic [3:0] fall;
  logic       lighter;
  logic       qualify_next;

  // colorant tests
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      rise[c] = {1'b0, neighbor[c*8 +: 8]} > rise_bound[c*9 +: 9];
      fall[c] = $signed({1'b0, neighbor[c*8 +: 8]}) < $signed(fall_bound[c*9 +: 9]);
    end
  end

  // density band
  assign lighter = $signed({1'b0, neighbor_density}) < $signed(band_bound);

  assign qualify_next = enable & present & lighter & (|rise) & (|fall);

  always_ff @(posedge clk) begin
    qualify <= qualify_next;
  end

endmodule
