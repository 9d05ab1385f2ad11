// Trapping decision for the two output pixels of one window token.
// Each output pixel's bounds P_c + T, P_c - T and D_P - B are formed on the
// way into the input register, which holds them with the token. In the next
// stage every neighbour test compares its window position against them, and
// the qualifying neighbours then go through one max tree per colorant. The
// centre, framing flags and intensity travel alongside with the same delay.
module decision_array #(
  parameter int NEIGHBORS = 16
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          token_valid,
  input  logic [1199:0] token_pixels,
  input  logic [4:0]    token_row_valid,
  input  logic [5:0]    token_col_valid,
  input  logic [7:0]    token_threshold,
  input  logic [7:0]    token_band,
  input  logic          token_radius2,
  input  logic [8:0]    token_intensity,
  input  logic          token_first,
  input  logic          token_last,
  output logic          result_valid,
  output logic [63:0]   result_centre,
  output logic [63:0]   result_spread,
  output logic [8:0]    result_intensity,
  output logic          result_first,
  output logic          result_last
);

  localparam int TREE_INPUTS = NEIGHBORS + 1;
  localparam int TREE_STAGES = ($clog2(TREE_INPUTS) + 1) / 2;

  // Neighbour offsets (row, column) by squared distance, then row, then column:
  // (-1,0) (0,-1) (0,1) (1,0), (-1,-1) (-1,1) (1,-1) (1,1), (-2,0) (0,-2) (0,2) (2,0),
  // (-2,-1) (-2,1) (-1,-2) (-1,2) (1,-2) (1,2) (2,-1) (2,1), (-2,-2) (-2,2) (2,-2) (2,2).
  // Radius 1 uses the first eight.
  function automatic int row_offset(input int index);
    case (index)
      8, 12, 13, 20, 21:  return -2;
      0, 4, 5, 14, 15:    return -1;
      3, 6, 7, 16, 17:    return 1;
      11, 18, 19, 22, 23: return 2;
      default:            return 0;
    endcase
  endfunction

  function automatic int column_offset(input int index);
    case (index)
      9, 14, 16, 20, 22:  return -2;
      1, 4, 6, 12, 18:    return -1;
      2, 5, 7, 13, 19:    return 1;
      10, 15, 17, 21, 23: return 2;
      default:            return 0;
    endcase
  endfunction

  function automatic logic [7:0] window_byte(input logic [1199:0] window, input int plane, input int row, input int column);
    return window[((plane * 5 + row) * 6 + column) * 8 +: 8];
  endfunction

  function automatic logic [7:0] colorant_byte(input logic [959:0] colorants, input int plane, input int row, input int column);
    return colorants[((plane * 5 + row) * 6 + column) * 8 +: 8];
  endfunction

  // centre bounds and input register
  logic [71:0]   token_rise_bound;
  logic [71:0]   token_fall_bound;
  logic [17:0]   token_band_bound;
  logic [71:0]   rise_bound;
  logic [71:0]   fall_bound;
  logic [17:0]   band_bound;
  logic          token_clk;
  logic          window_valid;
  logic [1199:0] window_pixels;
  logic [4:0]    window_rows;
  logic [5:0]    window_columns;
  logic          radius2;
  logic [8:0]    window_intensity;
  logic          window_first;
  logic          window_last;

  for (genvar k = 0; k < 2; k++) begin : bound
    for (genvar c = 0; c < 4; c++) begin : colorant
      assign token_rise_bound[k*36 + c*9 +: 9] = {1'b0, window_byte(token_pixels, c, 2, 2 + k)} + {1'b0, token_threshold};
      assign token_fall_bound[k*36 + c*9 +: 9] = {1'b0, window_byte(token_pixels, c, 2, 2 + k)} - {1'b0, token_threshold};
    end

    assign token_band_bound[k*9 +: 9] = {1'b0, window_byte(token_pixels, 4, 2, 2 + k)} - {1'b0, token_band};
  end

  clock_gate u_token_gate (
    .clk       (clk),
    .enable    (token_valid),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (token_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= token_valid;
    end
  end

  always_ff @(posedge token_clk) begin
    window_pixels <= token_pixels;
    window_rows <= token_row_valid;
    window_columns <= token_col_valid;
    rise_bound <= token_rise_bound;
    fall_bound <= token_fall_bound;
    band_bound <= token_band_bound;
    radius2 <= token_radius2;
    window_intensity <= token_intensity;
    window_first <= token_first;
    window_last <= token_last;
  end

  // neighbour tests and max trees
  logic                 test_valid;
  logic [959:0]         test_pixels;
  logic [8:0]           test_intensity;
  logic                 test_first;
  logic                 test_last;
  logic [63:0]          test_centre;

  for (genvar k = 0; k < 2; k++) begin : lane
    wire  [NEIGHBORS-1:0] qualify;

    for (genvar i = 0; i < NEIGHBORS; i++) begin : neighbor
      localparam int ROW = 2 + row_offset(i);
      localparam int COLUMN = 2 + k + column_offset(i);
      localparam bit RADIUS1 = i < 8;

      neighbor_test u_test (
        .clk              (clk),
        .neighbor         ({window_byte(window_pixels, 3, ROW, COLUMN),
                            window_byte(window_pixels, 2, ROW, COLUMN),
                            window_byte(window_pixels, 1, ROW, COLUMN),
                            window_byte(window_pixels, 0, ROW, COLUMN)}),
        .neighbor_density (window_byte(window_pixels, 4, ROW, COLUMN)),
        .rise_bound       (rise_bound[k*36 +: 36]),
        .fall_bound       (fall_bound[k*36 +: 36]),
        .band_bound       (band_bound[k*9 +: 9]),
        .present          (window_rows[ROW] & window_columns[COLUMN]),
        .enable           (RADIUS1 | radius2),
        .qualify          (qualify[i])
      );
    end

    // max trees
    for (genvar c = 0; c < 4; c++) begin : tree
      logic [TREE_INPUTS*8-1:0] candidates;

      assign test_centre[k*32 + c*8 +: 8] = colorant_byte(test_pixels, c, 2, 2 + k);
      assign candidates[7:0] = colorant_byte(test_pixels, c, 2, 2 + k);

      for (genvar i = 0; i < NEIGHBORS; i++) begin : candidate
        localparam int ROW = 2 + row_offset(i);
        localparam int COLUMN = 2 + k + column_offset(i);

        assign candidates[(i+1)*8 +: 8] = colorant_byte(test_pixels, c, ROW, COLUMN);
      end

      max_tree #(
        .INPUTS (TREE_INPUTS)
      ) u_tree (
        .clk     (clk),
        .values  (candidates),
        .keep    ({qualify, 1'b1}),
        .maximum (result_spread[k*32 + c*8 +: 8])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      test_valid <= 1'b0;
    end else begin
      test_valid <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    test_pixels <= window_pixels[959:0];
    test_intensity <= window_intensity;
    test_first <= window_first;
    test_last <= window_last;
  end

  // side band, delayed to match the trees
  logic        side_valid [TREE_STAGES];
  logic [63:0] side_centre [TREE_STAGES];
  logic [8:0]  side_intensity [TREE_STAGES];
  logic        side_first [TREE_STAGES];
  logic        side_last [TREE_STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < TREE_STAGES; s++) begin
        side_valid[s] <= 1'b0;
      end
    end else begin
      side_valid[0] <= test_valid;
      for (int s = 1; s < TREE_STAGES; s++) begin
        side_valid[s] <= side_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    side_centre[0] <= test_centre;
    side_intensity[0] <= test_intensity;
    side_first[0] <= test_first;
    side_last[0] <= test_last;
    for (int s = 1; s < TREE_STAGES; s++) begin
      side_centre[s] <= side_centre[s-1];
      side_intensity[s] <= side_intensity[s-1];
      side_first[s] <= side_first[s-1];
      side_last[s] <= side_last[s-1];
    end
  end

  assign result_valid = side_valid[TREE_STAGES-1];
  assign result_centre = side_centre[TREE_STAGES-1];
  assign result_intensity = side_intensity[TREE_STAGES-1];
  assign result_first = side_first[TREE_STAGES-1];
  assign result_last = side_last[TREE_STAGES-1];

endmodule
