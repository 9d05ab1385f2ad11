// Pixel input: pin registers, framing, neutral density and the beat buffer.
// Every beat taken on the port holds one credit until it is dropped by the
// framing check or popped by the sequencer, so the pipeline never stalls and
// in_ready never loses a beat. Each in_first transfer also holds a strip
// credit until the sequencer releases that strip's settings, and the strip's
// settings wait in a staging register while the queue is full.
module ingest #(
  parameter int CREDITS = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        reset_seen,
  input  logic        scan_en,
  input  logic [63:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [31:0] weights,
  input  logic [7:0]  threshold,
  input  logic [7:0]  band,
  input  logic [8:0]  intensity,
  input  logic        radius2,
  input  logic        radius_off,
  output logic        framing_error,
  output logic        settings_valid,
  output logic [25:0] settings_value,
  input  logic        settings_take,
  input  logic        strip_release,
  output logic        head_valid,
  output logic        head_first,
  output logic        head_end,
  input  logic        head_pop,
  input  logic        head_zero,
  output logic [79:0] live_pixels
);

  localparam int COUNT_BITS = $clog2(CREDITS + 1);
  localparam int POINTER_BITS = $clog2(CREDITS);
  // four settings queue entries and the staging register
  localparam int STRIP_LIMIT = 5;

  // pin registers
  logic [63:0] pin_data;
  logic        pin_valid;
  logic        pin_first;
  logic        pin_last;
  logic        pin_ready;
  logic        transfer;

  always_ff @(posedge clk) begin
    pin_data <= in_data;
    pin_valid <= in_valid;
    pin_first <= in_first;
    pin_last <= in_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_ready <= 1'b0;
    end else begin
      pin_ready <= in_ready;
    end
  end

  assign transfer = pin_valid && pin_ready;

  // beat credits
  // The port handshake reaches the in_ready flop through a few gates only:
  // both outcomes are prepared from registers and in_valid selects one.
  logic                  accepted;
  logic                  first_accepted;
  logic [COUNT_BITS-1:0] occupancy;
  logic [COUNT_BITS-1:0] occupancy_base;
  logic                  dropped;
  logic                  popped;
  logic                  beat_room;
  logic [2:0]            strips;
  logic [2:0]            strips_base;
  logic                  released;
  logic                  strip_room;

  assign accepted = in_valid && in_ready;
  assign first_accepted = accepted && in_first;
  assign occupancy_base = occupancy - COUNT_BITS'(dropped) - COUNT_BITS'(popped);
  assign strips_base = strips - 3'(released);

  always_comb begin
    if (accepted) begin
      beat_room = occupancy_base < COUNT_BITS'(CREDITS - 1);
    end else begin
      beat_room = occupancy_base < COUNT_BITS'(CREDITS);
    end
  end

  always_comb begin
    if (first_accepted) begin
      strip_room = strips_base < 3'(STRIP_LIMIT - 1);
    end else begin
      strip_room = strips_base < 3'(STRIP_LIMIT);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
      strips <= '0;
      in_ready <= 1'b0;
      popped <= 1'b0;
      released <= 1'b0;
    end else begin
      occupancy <= occupancy_base + COUNT_BITS'(accepted);
      strips <= strips_base + 3'(first_accepted);
      in_ready <= beat_room && strip_room && !reset_seen;
      popped <= head_pop;
      released <= strip_release;
    end
  end

  // framing
  logic       in_strip;
  logic [9:0] column;
  logic       column_last;
  logic       keep;
  logic       finish;
  logic       misplaced;

  assign column_last = column == 10'd1023;

  always_comb begin
    keep = 1'b0;
    finish = 1'b0;
    misplaced = 1'b0;
    if (transfer) begin
      if (pin_first) begin
        keep = 1'b1;
        finish = pin_last;
        misplaced = in_strip || pin_last;
      end else if (in_strip) begin
        keep = 1'b1;
        finish = pin_last;
        misplaced = pin_last && !column_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_strip <= 1'b0;
      column <= '0;
    end else if (transfer && (pin_first || in_strip)) begin
      in_strip <= !pin_last;
      column <= pin_first ? 10'd1 : column + 10'd1;
    end
  end

  // stage 1: classified beat
  logic        stage1_valid;
  logic        stage1_first;
  logic        stage1_end;
  logic [63:0] stage1_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      dropped <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      stage1_valid <= keep;
      dropped <= transfer && !keep;
      framing_error <= misplaced;
    end
  end

  always_ff @(posedge clk) begin
    stage1_first <= pin_first;
    stage1_end <= finish;
    stage1_data <= pin_data;
  end

  // settings snapshot at the in_first transfer
  // The snapshot loads one edge after the transfer edge, so that a write
  // acknowledged at that edge is included and a later one is not.
  logic        snapshot;
  logic        weights_clk;
  logic        staging_clk;
  logic [31:0] strip_weights;

  assign snapshot = transfer && pin_first;

  clock_gate u_weights_gate (
    .clk       (clk),
    .enable    (snapshot),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (weights_clk)
  );

  always_ff @(posedge weights_clk) begin
    strip_weights <= weights;
  end

  clock_gate u_staging_gate (
    .clk       (clk),
    .enable    (snapshot),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  // A strip with trapping off takes an intensity of 0, which returns every pixel unchanged.
  logic [8:0] settings_intensity;

  assign settings_intensity = radius_off ? 9'd0 : intensity;

  always_ff @(posedge staging_clk) begin
    settings_value <= {radius2, settings_intensity, band, threshold};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      settings_valid <= 1'b0;
    end else begin
      settings_valid <= snapshot || (settings_valid && !settings_take);
    end
  end

  // stage 2: colorant products
  logic         stage2_valid;
  logic         stage2_first;
  logic         stage2_end;
  logic [63:0]  stage2_data;
  logic [127:0] products;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_first <= stage1_first;
    stage2_end <= stage1_end;
    stage2_data <= stage1_data;
    for (int k = 0; k < 2; k++) begin
      for (int c = 0; c < 4; c++) begin
        products[(k*4 + c)*16 +: 16] <= stage1_data[k*32 + c*8 +: 8] * strip_weights[c*8 +: 8];
      end
    end
  end

  // stage 3: weighted sums with rounding
  logic        stage3_valid;
  logic        stage3_first;
  logic        stage3_end;
  logic [63:0] stage3_data;
  logic [35:0] sums;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_first <= stage2_first;
    stage3_end <= stage2_end;
    stage3_data <= stage2_data;
    for (int k = 0; k < 2; k++) begin
      sums[k*18 +: 18] <= 18'(products[(k*4 + 0)*16 +: 16])
                        + 18'(products[(k*4 + 1)*16 +: 16])
                        + 18'(products[(k*4 + 2)*16 +: 16])
                        + 18'(products[(k*4 + 3)*16 +: 16])
                        + 18'd128;
    end
  end

  // density, saturated to 255
  logic [15:0] density;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      density[k*8 +: 8] = (sums[k*18 + 16 +: 2] != 2'b0) ? 8'hFF : sums[k*18 + 8 +: 8];
    end
  end

  // beat buffer
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   stored;
  logic [81:0]             entry [CREDITS];
  logic [81:0]             head;

  for (genvar e = 0; e < CREDITS; e++) begin : g_entry
    logic        entry_clk;
    logic [81:0] beat;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (stage3_valid && (write_pointer == POINTER_BITS'(e))),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= {stage3_end, stage3_first, density, stage3_data};
    end

    assign entry[e] = beat;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(stage3_valid);
      read_pointer <= read_pointer + POINTER_BITS'(head_pop);
      stored <= stored + COUNT_BITS'(stage3_valid) - COUNT_BITS'(head_pop);
    end
  end

  assign head = entry[read_pointer];
  assign head_valid = stored != '0;
  assign head_first = head[80];
  assign head_end = head[81];
  assign live_pixels = head_zero ? 80'b0 : head[79:0];

endmodule
