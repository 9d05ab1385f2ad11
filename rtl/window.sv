// Window: three row word entries per row and the 5-row by 6-column pixel
// window of each plane. Every step shifts each row two columns left and
// brings in one pixel pair, taken from the row word in use for rows 0 to 3
// and from the live beat for row 4, and loads the token tags with it.
module window (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [1279:0] captured_words,
  input  logic [2:0]    entry_load,
  input  logic [2:0]    entry_select,
  input  logic [1:0]    pair_select,
  input  logic          step,
  input  logic [79:0]   live_pixels,
  input  logic          tag_emit,
  input  logic [4:0]    tag_rows,
  input  logic [5:0]    tag_columns,
  input  logic [7:0]    tag_threshold,
  input  logic [7:0]    tag_band,
  input  logic          tag_radius2,
  input  logic [8:0]    tag_intensity,
  input  logic          tag_first,
  input  logic          tag_last,
  output logic          token_valid,
  output logic [1199:0] token_pixels,
  output logic [79:0]   live_pairs,
  output logic [4:0]    token_row_valid,
  output logic [5:0]    token_col_valid,
  output logic [7:0]    token_threshold,
  output logic [7:0]    token_band,
  output logic          token_radius2,
  output logic [8:0]    token_intensity,
  output logic          token_first,
  output logic          token_last
);

  // incoming pixel pair of each plane and row: {newer, older}
  logic [15:0] incoming [5][5];

  for (genvar p = 0; p < 5; p++) begin : g_plane
    // row words
    for (genvar r = 0; r < 4; r++) begin : g_row
      logic [63:0] row_word [3];
      logic [63:0] word_in_use;

      for (genvar e = 0; e < 3; e++) begin : g_entry
        logic        entry_clk;
        logic [63:0] word;

        clock_gate u_entry_gate (
          .clk       (clk),
          .enable    (entry_load[e]),
          .rst       (rst),
          .scan_en   (scan_en),
          .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          word <= captured_words[(p*4 + r)*64 +: 64];
        end

        assign row_word[e] = word;
      end

      assign word_in_use = ({64{entry_select[0]}} & row_word[0]) | ({64{entry_select[1]}} & row_word[1]) | ({64{entry_select[2]}} & row_word[2]);
      assign incoming[p][r] = word_in_use[pair_select*16 +: 16];
    end

    // live row
    if (p < 4) begin : g_live_colorant
      assign incoming[p][4] = {live_pixels[32 + p*8 +: 8], live_pixels[p*8 +: 8]};
    end else begin : g_live_density
      assign incoming[p][4] = live_pixels[64 +: 16];
    end

    // pixel window
    for (genvar r = 0; r < 5; r++) begin : g_window_row
      logic        window_clk;
      logic [47:0] columns;

      clock_gate u_window_gate (
        .clk       (clk),
        .enable    (step),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (window_clk)
      );

      always_ff @(posedge window_clk) begin
        columns <= {incoming[p][r], columns[47:16]};
      end

      assign token_pixels[(p*5 + r)*48 +: 48] = columns;

      // newest pair of the live row, for the line buffer's gather
      if (r == 4) begin : g_live_pair
        assign live_pairs[p*16 +: 16] = columns[47:32];
      end
    end
  end

  // token tags
  logic tag_clk;

  clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (tag_emit),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    token_row_valid <= tag_rows;
    token_col_valid <= tag_columns;
    token_threshold <= tag_threshold;
    token_band <= tag_band;
    token_radius2 <= tag_radius2;
    token_intensity <= tag_intensity;
    token_first <= tag_first;
    token_last <= tag_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      token_valid <= 1'b0;
    end else begin
      token_valid <= tag_emit;
    end
  end

endmodule
