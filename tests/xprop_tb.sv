// Four-state run of a trap_engine netlist from an unknown start
`timescale 1ns/1ps
module xprop_tb;

  localparam int RESET_EDGES = 16;
  localparam int FIRST_CHECKED = RESET_EDGES + 3;
  localparam int LAST_EDGE = 400;
  localparam int ACCESS_LIMIT = 20;
  localparam int REPORTED = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] in_data = '0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic        in_first = 1'b0;
  logic        in_last = 1'b0;
  logic [63:0] out_data;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic        out_first;
  logic        out_last;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  trap_engine dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_first  (in_first),
    .in_last   (in_last),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_first (out_first),
    .out_last  (out_last),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #0.5 clk = ~clk;

  // edges counted from 1; the outputs are read as each edge samples them
  int edge_count = 0;
  int unknown_count = 0;
  int checked_count = 0;
  logic beat_taken = 1'b0;

  task automatic check_output(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown_count++;
      if (unknown_count <= REPORTED)
        $display("xprop: unknown %s=%b at edge %0d", name, value, edge_count);
    end
  endtask

  always @(posedge clk) begin
    edge_count++;
    if (edge_count >= FIRST_CHECKED) begin
      checked_count++;
      check_output("in_ready", in_ready);
      check_output("out_valid", out_valid);
      check_output("out_first", out_first);
      check_output("out_last", out_last);
      check_output("reg_ack", reg_ack);
    end
    if (in_valid === 1'b1 && in_ready === 1'b1 && !beat_taken) begin
      beat_taken = 1'b1;
      $display("xprop: input beat taken at edge %0d", edge_count);
    end
  end

  // four-phase access, returning the read data
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic done);
    int waited;
    done = 1'b0;
    @(negedge clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACCESS_LIMIT);
    if (reg_ack !== 1'b1) return;
    read_data = reg_rdata;
    if (write)
      $display("xprop: write %02h acknowledged at edge %0d, reg_rdata %08h", address, edge_count, reg_rdata);
    else
      $display("xprop: read %02h acknowledged at edge %0d, reg_rdata %08h", address, edge_count, reg_rdata);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACCESS_LIMIT);
    done = reg_ack === 1'b0;
  endtask

  logic [31:0] identification;
  logic [31:0] ignored;
  logic        write_done;
  logic        read_done;
  string       failure = "";

  initial begin
    // reset at its minimum length, every input at 0
    repeat (RESET_EDGES) @(negedge clk);
    rst_n = 1'b1;
    $display("xprop: rst_n sampled low at edges 1 to %0d, outputs checked from edge %0d", RESET_EDGES,
             FIRST_CHECKED);
    repeat (4) @(negedge clk);
    out_ready = 1'b1;

    access(1'b1, 8'h0C, 32'h0000_0028, ignored, write_done);
    access(1'b0, 8'h00, 32'h0, identification, read_done);

    // one beat that starts a strip
    @(negedge clk);
    in_data = 64'h0F1E2D3C_4B5A6978;
    in_first = 1'b1;
    in_valid = 1'b1;
    while (!beat_taken && edge_count < LAST_EDGE - 8) @(negedge clk);
    in_valid = 1'b0;
    in_first = 1'b0;

    while (edge_count < LAST_EDGE) @(negedge clk);
    $display("xprop: %0d edges checked, %0d unknown values", checked_count, unknown_count);

    if (unknown_count)
      failure = "a control output was unknown after reset";
    else if (!write_done || !read_done)
      failure = "a register access did not complete";
    else if (identification[31:8] !== 24'h5452_03)
      failure = $sformatf("ID read %08h", identification);
    else if (!beat_taken)
      failure = "the input beat was not taken";
    if (failure == "")
      $display("XPROP PASS");
    else
      $display("XPROP FAIL %s", failure);
    $finish;
  end

endmodule
