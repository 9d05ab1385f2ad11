// Intensity scaling, output buffer and output register slice.
// Each colorant becomes P_c + (((spread_c - P_c) * I + 128) >> 8) in three
// stages: the difference, two partial products (by I[3:0] and by I[8:4]),
// then their sum and the add to P_c, which is written straight into the
// buffer. The buffer holds OUT_DEPTH - 1 beats and the output register one
// more, so the stage stores exactly the OUT_DEPTH beats that the sequencer's
// credits allow, and the scaling pipeline never has to stall.
module output_stage #(
  parameter int OUT_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        result_valid,
  input  logic [63:0] result_centre,
  input  logic [63:0] result_spread,
  input  logic [8:0]  result_intensity,
  input  logic        result_first,
  input  logic        result_last,
  output logic [63:0] out_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_first,
  output logic        out_last,
  output logic        credit_return
);

  localparam int ENTRIES = OUT_DEPTH - 1;
  localparam int POINTER_BITS = (ENTRIES > 1) ? $clog2(ENTRIES) : 1;
  localparam int COUNT_BITS = $clog2(OUT_DEPTH);

  // difference
  logic        difference_valid;
  logic [63:0] difference;
  logic [63:0] difference_centre;
  logic [8:0]  difference_intensity;
  logic        difference_first;
  logic        difference_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      difference[b*8 +: 8] <= result_spread[b*8 +: 8] - result_centre[b*8 +: 8];
    end
    difference_centre <= result_centre;
    difference_intensity <= result_intensity;
    difference_first <= result_first;
    difference_last <= result_last;
  end

  // partial products
  // I never exceeds 256, so I[8:4] is at most 16 and both products fit in 12 bits.
  logic        product_valid;
  logic [95:0] low_product;
  logic [95:0] high_product;
  logic [63:0] product_centre;
  logic        product_first;
  logic        product_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= difference_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      low_product[b*12 +: 12] <= difference[b*8 +: 8] * difference_intensity[3:0];
      high_product[b*12 +: 12] <= difference[b*8 +: 8] * difference_intensity[8:4];
    end
    product_centre <= difference_centre;
    product_first <= difference_first;
    product_last <= difference_last;
  end

  // sum, round and add to the centre
  logic [63:0] scaled_pixels;

  for (genvar b = 0; b < 8; b++) begin : scale
    logic [15:0] rounded;

    assign rounded = {high_product[b*12 +: 12], 4'b0} + {4'b0, low_product[b*12 +: 12]} + 16'd128;
    assign scaled_pixels[b*8 +: 8] = product_centre[b*8 +: 8] + rounded[15:8];
  end

  // buffer
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   stored;
  logic [65:0]             entry [ENTRIES];
  logic                    load;

  for (genvar e = 0; e < ENTRIES; e++) begin : slot
    logic        entry_clk;
    logic [65:0] beat;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (product_valid && (write_pointer == POINTER_BITS'(e))),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= {product_last, product_first, scaled_pixels};
    end

    assign entry[e] = beat;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else if (product_valid) begin
      write_pointer <= (write_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
    end else if (load) begin
      read_pointer <= (read_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= '0;
    end else begin
      stored <= stored + COUNT_BITS'(product_valid) - COUNT_BITS'(load);
    end
  end

  // output register
  // out_ready reaches the load enable through two gates, because a beat
  // taken at an edge must be replaced at that same edge.
  logic output_clk;
  logic [65:0] head;

  assign load = (stored != '0) && (!out_valid || out_ready);
  assign head = entry[read_pointer];

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (load),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_first <= head[64];
      out_last <= head[65];
    end
  end

  always_ff @(posedge output_clk) begin
    out_data <= head[63:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      out_valid <= (stored != '0) || (out_valid && !out_ready);
      credit_return <= out_valid && out_ready;
    end
  end

endmodule
