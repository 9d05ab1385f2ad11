// Window crossbar: per plane, a 4:1 rotation onto window rows 0 to 3 and
// the capture registers. Row r takes slot (rotation + r) mod 4 of the line
// whose read is being captured, decoded per row one edge early so that the
// select settles long before the bank data arrives. The capture registers
// load only in the cycle after a read, because a bank's output is unknown
// after a cycle without one, and the window takes their word at the next
// edge.
module window_xbar (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [1279:0] bank_data,
  input  logic          capture_enable,
  input  logic [7:0]    capture_slots,
  output logic [1279:0] captured_words
);

  for (genvar p = 0; p < 5; p++) begin : g_plane
    for (genvar r = 0; r < 4; r++) begin : g_row
      logic        capture_clk;
      logic [1:0]  slot;
      logic [63:0] word;
      logic [63:0] captured;

      assign slot = capture_slots[r*2 +: 2];
      assign word = bank_data[(p*4 + int'(slot))*64 +: 64];

      clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (capture_enable),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
      );

      always_ff @(posedge capture_clk) begin
        captured <= word;
      end

      assign captured_words[(p*4 + r)*64 +: 64] = captured;
    end
  end

endmodule
