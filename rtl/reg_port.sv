// Four-phase register port and the register file.
// The request pins are registered, and a request seen by those registers
// with reg_ack low is served at the next edge, where a write takes effect and
// reg_ack rises with the read data. reg_ack follows the registered reg_req,
// so it falls one edge after reg_req is seen low.
module reg_port #(
  parameter int NEIGHBORS = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        framing_error,
  input  logic        busy,
  output logic [31:0] weights,
  output logic [7:0]  threshold,
  output logic [7:0]  band,
  output logic [8:0]  intensity,
  output logic        radius2,
  output logic        radius_off,
  output logic [15:0] flush_idle
);

  // address map
  localparam logic [7:0] ADDRESS_ID         = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS     = 8'h04;
  localparam logic [7:0] ADDRESS_WEIGHTS    = 8'h08;
  localparam logic [7:0] ADDRESS_THRESHOLD  = 8'h0C;
  localparam logic [7:0] ADDRESS_BAND       = 8'h10;
  localparam logic [7:0] ADDRESS_INTENSITY  = 8'h14;
  localparam logic [7:0] ADDRESS_RADIUS     = 8'h18;
  localparam logic [7:0] ADDRESS_FLUSH_IDLE = 8'h1C;

  // reset values
  localparam logic [31:0] RESET_WEIGHTS    = 32'hFF20_6050;
  localparam logic [7:0]  RESET_THRESHOLD  = 8'h20;
  localparam logic [7:0]  RESET_BAND       = 8'h10;
  localparam logic [8:0]  RESET_INTENSITY  = 9'd256;
  localparam logic [15:0] RESET_FLUSH_IDLE = 16'd1024;

  localparam logic [7:0]  VERSION = 8'h03;

  // pin registers
  logic        request;
  logic        write;
  logic [7:0]  address;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    request <= reg_req;
    write <= reg_we;
    address <= reg_addr;
    write_data <= reg_wdata;
  end

  // handshake
  logic access;
  logic write_access;

  assign access = request && !reg_ack;
  assign write_access = access && write;

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= request;
    end
  end

  // register file
  logic        weights_clk;
  logic        threshold_clk;
  logic        band_clk;
  logic        intensity_clk;
  logic        flush_idle_clk;
  logic        status;
  logic [15:0] flush_idle_stored;
  logic [8:0]  intensity_clamped;

  clock_gate u_weights_gate (
    .clk       (clk),
    .enable    (write_access && (address == ADDRESS_WEIGHTS)),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (weights_clk)
  );

  clock_gate u_threshold_gate (
    .clk       (clk),
    .enable    (write_access && (address == ADDRESS_THRESHOLD)),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (threshold_clk)
  );

  clock_gate u_band_gate (
    .clk       (clk),
    .enable    (write_access && (address == ADDRESS_BAND)),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (band_clk)
  );

  clock_gate u_intensity_gate (
    .clk       (clk),
    .enable    (write_access && (address == ADDRESS_INTENSITY)),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (intensity_clk)
  );

  clock_gate u_flush_idle_gate (
    .clk       (clk),
    .enable    (write_access && (address == ADDRESS_FLUSH_IDLE)),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (flush_idle_clk)
  );

  always_ff @(posedge weights_clk) begin
    if (rst) begin
      weights <= RESET_WEIGHTS;
    end else begin
      weights <= write_data;
    end
  end

  always_ff @(posedge threshold_clk) begin
    if (rst) begin
      threshold <= RESET_THRESHOLD;
    end else begin
      threshold <= write_data[7:0];
    end
  end

  always_ff @(posedge band_clk) begin
    if (rst) begin
      band <= RESET_BAND;
    end else begin
      band <= write_data[7:0];
    end
  end

  // intensities above 256 in bits 15:0 are stored as 256
  assign intensity_clamped = (write_data[15:0] > 16'd256) ? 9'd256 : write_data[8:0];

  always_ff @(posedge intensity_clk) begin
    if (rst) begin
      intensity <= RESET_INTENSITY;
    end else begin
      intensity <= intensity_clamped;
    end
  end

  always_ff @(posedge flush_idle_clk) begin
    if (rst) begin
      flush_idle_stored <= RESET_FLUSH_IDLE;
    end else begin
      flush_idle_stored <= write_data[15:0];
    end
  end

  // a limit of 0 acts as 1
  assign flush_idle = (flush_idle_stored == '0) ? 16'd1 : flush_idle_stored;

  // radius 1 for writes of 0 and 1, radius 2 for 2 and 3
  always_ff @(posedge clk) begin
    if (rst) begin
      radius2 <= 1'b1;
    end else if (write_access && (address == ADDRESS_RADIUS)) begin
      radius2 <= write_data[1];
    end
  end

  // a written 0 turns trapping off
  always_ff @(posedge clk) begin
    if (rst) begin
      radius_off <= 1'b0;
    end else if (write_access && (address == ADDRESS_RADIUS)) begin
      radius_off <= (write_data[1:0] == 2'd0);
    end
  end

  // Each version bit is a tie cell of its own, so that a metal change can re-strap it.
  logic [7:0] version;

  for (genvar i = 0; i < 8; i++) begin : g_version
    version_tie #(
      .VALUE (VERSION[i])
    ) u_version_tie (
      .value (version[i])
    );
  end

  // A framing error in the cycle of a clearing write keeps the bit set,
  // so that no error is lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      status <= 1'b0;
    end else if (framing_error) begin
      status <= 1'b1;
    end else if (write_access && (address == ADDRESS_STATUS) && write_data[0]) begin
      status <= 1'b0;
    end
  end

  // read data
  // The register loads at both edges of the handshake: the read value (0 for
  // a write) when the request is served, and 0 when reg_ack falls.
  logic        read_clk;
  logic [31:0] read_value;

  always_comb begin
    case (address)
      ADDRESS_ID:         read_value = {16'h5452, version, 8'(NEIGHBORS)};
      ADDRESS_STATUS:     read_value = {30'b0, busy, status};
      ADDRESS_WEIGHTS:    read_value = weights;
      ADDRESS_THRESHOLD:  read_value = {24'b0, threshold};
      ADDRESS_BAND:       read_value = {24'b0, band};
      ADDRESS_INTENSITY:  read_value = {23'b0, intensity};
      ADDRESS_RADIUS:     read_value = {30'b0, radius2, !radius2 && !radius_off};
      ADDRESS_FLUSH_IDLE: read_value = {16'b0, flush_idle_stored};
      default:            read_value = 32'b0;
    endcase
  end

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (request != reg_ack),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      reg_rdata <= 32'b0;
    end else if (request && !write) begin
      reg_rdata <= read_value;
    end else begin
      reg_rdata <= 32'b0;
    end
  end

endmodule
