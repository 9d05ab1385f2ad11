// Color-plane trapping engine: two CMYK pixels per cycle in and out
module trap_engine #(
  parameter int NEIGHBORS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_first,
  input  logic        in_last,
  output logic [63:0] out_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_first,
  output logic        out_last,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int OUT_DEPTH = 32;

  // scan chains are stitched in the flow
  assign scan_out = 16'b0;

  // reset
  logic rst;
  logic reset_seen;

  reset_tree u_reset_tree (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst        (rst),
    .reset_seen (reset_seen)
  );

  // registers
  logic        framing_error;
  logic        busy;
  logic [31:0] weights;
  logic [7:0]  threshold;
  logic [7:0]  band;
  logic [8:0]  intensity;
  logic        radius2;
  logic        radius_off;
  logic [15:0] flush_idle;

  reg_port #(
    .NEIGHBORS (NEIGHBORS)
  ) u_reg_port (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .framing_error (framing_error),
    .busy          (busy),
    .weights       (weights),
    .threshold     (threshold),
    .band          (band),
    .intensity     (intensity),
    .radius2       (radius2),
    .radius_off    (radius_off),
    .flush_idle    (flush_idle)
  );

  // ingest
  logic        settings_valid;
  logic [25:0] settings_value;
  logic        settings_take;
  logic        strip_release;
  logic        head_valid;
  logic        head_first;
  logic        head_end;
  logic        head_pop;
  logic        head_zero;
  logic [79:0] live_pixels;

  ingest u_ingest (
    .clk            (clk),
    .rst            (rst),
    .reset_seen     (reset_seen),
    .scan_en        (scan_en),
    .in_data        (in_data),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_first       (in_first),
    .in_last        (in_last),
    .weights        (weights),
    .threshold      (threshold),
    .band           (band),
    .intensity      (intensity),
    .radius2        (radius2),
    .radius_off     (radius_off),
    .framing_error  (framing_error),
    .settings_valid (settings_valid),
    .settings_value (settings_value),
    .settings_take  (settings_take),
    .strip_release  (strip_release),
    .head_valid     (head_valid),
    .head_first     (head_first),
    .head_end       (head_end),
    .head_pop       (head_pop),
    .head_zero      (head_zero),
    .live_pixels    (live_pixels)
  );

  // sequencer
  logic        credit_return;
  logic        read_launch;
  logic [7:0]  read_word;
  logic        write_launch;
  logic [1:0]  write_slot;
  logic [7:0]  write_word;
  logic [2:0]  gather_load;
  logic        word_complete;
  logic        capture_enable;
  logic [7:0]  capture_slots;
  logic [2:0]  entry_load;
  logic [2:0]  entry_select;
  logic [1:0]  pair_select;
  logic        step;
  logic        tag_emit;
  logic [4:0]  tag_rows;
  logic [5:0]  tag_columns;
  logic [7:0]  tag_threshold;
  logic [7:0]  tag_band;
  logic        tag_radius2;
  logic [8:0]  tag_intensity;
  logic        tag_first;
  logic        tag_last;

  line_sequencer #(
    .OUT_DEPTH (OUT_DEPTH)
  ) u_line_sequencer (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_first       (head_first),
    .head_end         (head_end),
    .head_pop         (head_pop),
    .head_zero        (head_zero),
    .settings_valid   (settings_valid),
    .settings_value   (settings_value),
    .settings_take    (settings_take),
    .strip_release    (strip_release),
    .flush_idle       (flush_idle),
    .credit_return    (credit_return),
    .read_launch      (read_launch),
    .read_word        (read_word),
    .write_launch     (write_launch),
    .write_slot       (write_slot),
    .write_word       (write_word),
    .gather_load      (gather_load),
    .word_complete    (word_complete),
    .capture_enable   (capture_enable),
    .capture_slots    (capture_slots),
    .entry_load       (entry_load),
    .entry_select     (entry_select),
    .pair_select      (pair_select),
    .step             (step),
    .token_emit       (tag_emit),
    .token_rows       (tag_rows),
    .token_columns    (tag_columns),
    .token_threshold  (tag_threshold),
    .token_band       (tag_band),
    .token_radius2    (tag_radius2),
    .token_intensity  (tag_intensity),
    .token_first      (tag_first),
    .token_last       (tag_last),
    .busy             (busy)
  );

  // line buffer
  logic [1279:0] bank_data;
  logic [79:0]   live_pairs;

  line_buffer u_line_buffer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_launch   (read_launch),
    .read_word     (read_word),
    .write_launch  (write_launch),
    .write_slot    (write_slot),
    .write_word    (write_word),
    .gather_load   (gather_load),
    .word_complete (word_complete),
    .live_pairs    (live_pairs),
    .bank_data     (bank_data)
  );

  // crossbar
  logic [1279:0] captured_words;

  window_xbar u_window_xbar (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .bank_data        (bank_data),
    .capture_enable   (capture_enable),
    .capture_slots    (capture_slots),
    .captured_words   (captured_words)
  );

  // A capture register may load only in the cycle after a read of every
  // bank, because rd_out is unknown otherwise. The check uses the bank pins.
  for (genvar p = 0; p < 5; p++) begin : g_capture_check
    for (genvar s = 0; s < 4; s++) begin : g_slot
      a_capture_after_read : assert property (@(posedge clk) disable iff (rst) !capture_enable || $past(u_line_buffer.g_plane[p].g_slot[s].u_bank.ce && !u_line_buffer.g_plane[p].g_slot[s].u_bank.we));
    end
  end

  // window
  logic          token_valid;
  logic [1199:0] token_pixels;
  logic [4:0]    token_row_valid;
  logic [5:0]    token_col_valid;
  logic [7:0]    token_threshold;
  logic [7:0]    token_band;
  logic          token_radius2;
  logic [8:0]    token_intensity;
  logic          token_first;
  logic          token_last;

  window u_window (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .captured_words  (captured_words),
    .entry_load      (entry_load),
    .entry_select    (entry_select),
    .pair_select     (pair_select),
    .step            (step),
    .live_pixels     (live_pixels),
    .tag_emit        (tag_emit),
    .tag_rows        (tag_rows),
    .tag_columns     (tag_columns),
    .tag_threshold   (tag_threshold),
    .tag_band        (tag_band),
    .tag_radius2     (tag_radius2),
    .tag_intensity   (tag_intensity),
    .tag_first       (tag_first),
    .tag_last        (tag_last),
    .token_valid     (token_valid),
    .token_pixels    (token_pixels),
    .live_pairs      (live_pairs),
    .token_row_valid (token_row_valid),
    .token_col_valid (token_col_valid),
    .token_threshold (token_threshold),
    .token_band      (token_band),
    .token_radius2   (token_radius2),
    .token_intensity (token_intensity),
    .token_first     (token_first),
    .token_last      (token_last)
  );

  // decision array
  logic        result_valid;
  logic [63:0] result_centre;
  logic [63:0] result_spread;
  logic [8:0]  result_intensity;
  logic        result_first;
  logic        result_last;

  decision_array #(
    .NEIGHBORS (NEIGHBORS)
  ) u_decision_array (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .token_valid      (token_valid),
    .token_pixels     (token_pixels),
    .token_row_valid  (token_row_valid),
    .token_col_valid  (token_col_valid),
    .token_threshold  (token_threshold),
    .token_band       (token_band),
    .token_radius2    (token_radius2),
    .token_intensity  (token_intensity),
    .token_first      (token_first),
    .token_last       (token_last),
    .result_valid     (result_valid),
    .result_centre    (result_centre),
    .result_spread    (result_spread),
    .result_intensity (result_intensity),
    .result_first     (result_first),
    .result_last      (result_last)
  );

  // output
  output_stage #(
    .OUT_DEPTH (OUT_DEPTH)
  ) u_output_stage (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .result_valid     (result_valid),
    .result_centre    (result_centre),
    .result_spread    (result_spread),
    .result_intensity (result_intensity),
    .result_first     (result_first),
    .result_last      (result_last),
    .out_data         (out_data),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_first        (out_first),
    .out_last         (out_last),
    .credit_return    (credit_return)
  );

endmodule
