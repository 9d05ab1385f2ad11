// Line buffer: 20 banks (five planes by four line slots), their launch
// registers and the write gather. The gather packs the live row's newest
// pair of four steps into one 64-bit word per plane, taking each pair from
// the window one edge after its step; the completed word waits in a pending
// register until the slot's write is launched in the next frame.
module line_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         read_launch,
  input  logic [7:0]   read_word,
  input  logic         write_launch,
  input  logic [1:0]   write_slot,
  input  logic [7:0]   write_word,
  input  logic [2:0]   gather_load,
  input  logic         word_complete,
  input  logic [79:0]  live_pairs,
  output logic [1279:0] bank_data
);

  // gather
  logic [79:0] gathered [3];

  for (genvar k = 0; k < 3; k++) begin : g_gather
    logic        gather_clk;
    logic [79:0] pairs;

    clock_gate u_gather_gate (
      .clk       (clk),
      .enable    (gather_load[k]),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (gather_clk)
    );

    always_ff @(posedge gather_clk) begin
      pairs <= live_pairs;
    end

    assign gathered[k] = pairs;
  end

  // completed words
  logic [63:0] pending_word [5];

  for (genvar p = 0; p < 5; p++) begin : g_pending
    logic        pending_clk;
    logic [63:0] word;

    clock_gate u_pending_gate (
      .clk       (clk),
      .enable    (word_complete),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      word <= {live_pairs[p*16 +: 16], gathered[2][p*16 +: 16], gathered[1][p*16 +: 16], gathered[0][p*16 +: 16]};
    end

    assign pending_word[p] = word;
  end

  // banks and their launch registers
  // plane 0 C, 1 M, 2 Y, 3 K, 4 density; slot s holds lines s, s+4, ...
  for (genvar p = 0; p < 5; p++) begin : g_plane
    for (genvar s = 0; s < 4; s++) begin : g_slot
      logic        write_here;
      logic        bank_ce;
      logic        bank_we;
      logic [7:0]  bank_addr;
      logic [63:0] bank_wdata;
      logic        wdata_clk;

      assign write_here = write_launch && (write_slot == 2'(s));

      always_ff @(posedge clk) begin
        if (rst) begin
          bank_ce <= 1'b0;
          bank_we <= 1'b0;
        end else begin
          bank_ce <= read_launch || write_here;
          bank_we <= write_here;
        end
      end

      always_ff @(posedge clk) begin
        if (read_launch) begin
          bank_addr <= read_word;
        end else if (write_here) begin
          bank_addr <= write_word;
        end
      end

      clock_gate u_wdata_gate (
        .clk       (clk),
        .enable    (write_here),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (wdata_clk)
      );

      always_ff @(posedge wdata_clk) begin
        bank_wdata <= pending_word[p];
      end

      lb_bank u_bank (
        .clk   (clk),
        .ce    (bank_ce),
        .we    (bank_we),
        .addr  (bank_addr),
        .wdata (bank_wdata),
        .rdata (bank_data[(p*4 + s)*64 +: 64])
      );
    end
  end

endmodule
