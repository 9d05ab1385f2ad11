// Step control of the window, line buffer schedule and token tags.
// A step moves the window two pixels right and takes either the next beat,
// a zero pad pair (rest of a line broken by a framing error) or nothing (a
// flush line). The line buffer runs on a free-running 4-cycle frame, with
// reads of all 20 banks in phase 0 and the write of one slot in phase 2, and
// the reads run up to three words ahead of the step. Every token's tags come
// from its output position, two lines and one step behind the input.
module line_sequencer #(
  parameter int OUT_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        head_valid,
  input  logic        head_first,
  input  logic        head_end,
  output logic        head_pop,
  output logic        head_zero,
  input  logic        settings_valid,
  input  logic [25:0] settings_value,
  output logic        settings_take,
  output logic        strip_release,
  input  logic [15:0] flush_idle,
  input  logic        credit_return,
  output logic        read_launch,
  output logic [7:0]  read_word,
  output logic        write_launch,
  output logic [1:0]  write_slot,
  output logic [7:0]  write_word,
  output logic [2:0]  gather_load,
  output logic        word_complete,
  output logic        capture_enable,
  output logic [7:0]  capture_slots,
  output logic [2:0]  entry_load,
  output logic [2:0]  entry_select,
  output logic [1:0]  pair_select,
  output logic        step,
  output logic        token_emit,
  output logic [4:0]  token_rows,
  output logic [5:0]  token_columns,
  output logic [7:0]  token_threshold,
  output logic [7:0]  token_band,
  output logic        token_radius2,
  output logic [8:0]  token_intensity,
  output logic        token_first,
  output logic        token_last,
  output logic        busy
);

  localparam int CREDIT_BITS = $clog2(OUT_DEPTH + 1);

  localparam logic [1:0] BETWEEN = 2'd0;
  localparam logic [1:0] ACTIVE  = 2'd1;
  localparam logic [1:0] PAD     = 2'd2;
  localparam logic [1:0] FLUSH   = 2'd3;

  // position and line history
  // Entry k of the history describes line L-k, where L is the line of the
  // next step: whether it is a strip line and whether it begins its strip.
  logic [1:0] state;
  logic [9:0] column;
  logic       column_zero;
  logic       column_one;
  logic       column_last;
  logic [1:0] rotation;
  logic [5:0] line_real;
  logic [4:0] line_first;
  logic       tail_done;
  logic       flushing;

  assign column_zero = column == 10'd0;
  assign column_one = column == 10'd1;
  assign column_last = column == 10'd1023;

  // idle limit
  // The current cycle counts as idle, so a limit of one starts the flush in
  // the first cycle without a beat and costs no bubble at the end of a job.
  logic        pending;
  logic        waiting;
  logic [15:0] idle_count;
  logic [15:0] idle_limit;
  logic        limit_one;
  logic        idle_expired;

  assign pending = line_real[1] || line_real[2] || (line_real[3] && !tail_done);
  assign waiting = (state == BETWEEN) && !head_valid && pending && !flushing;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_limit <= '0;
      limit_one <= 1'b0;
      idle_count <= '0;
      idle_expired <= 1'b0;
    end else begin
      idle_limit <= flush_idle - 16'd2;
      limit_one <= flush_idle == 16'd1;
      idle_count <= waiting ? idle_count + 16'(idle_count != 16'hFFFF) : 16'd0;
      idle_expired <= limit_one || (waiting && (idle_count >= idle_limit));
    end
  end

  // credits and row words
  logic [CREDIT_BITS-1:0] credits;
  logic                   credit_free;
  logic [1:0]             words;
  logic                   words_ready;

  assign credit_free = credits != '0;
  assign words_ready = words != 2'd0;

  // step kinds
  logic beat_step;
  logic pad_step;
  logic flush_step;
  logic final_step;
  logic emit;
  logic advance;
  logic real_step;

  always_comb begin
    beat_step = 1'b0;
    pad_step = 1'b0;
    flush_step = 1'b0;
    final_step = 1'b0;
    case (state)
      ACTIVE: begin
        if (head_valid) begin
          if (head_first && !column_zero) begin
            pad_step = 1'b1;
          end else begin
            beat_step = 1'b1;
          end
        end
      end
      PAD: begin
        pad_step = 1'b1;
      end
      FLUSH: begin
        flush_step = 1'b1;
      end
      default: begin
        // A flush under way runs to its end before a waiting strip starts.
        if (head_valid && !(flushing && pending)) begin
          beat_step = 1'b1;
        end else if (pending && (idle_expired || flushing)) begin
          if (line_real[1] || line_real[2]) begin
            flush_step = 1'b1;
          end else begin
            final_step = 1'b1;
          end
        end
      end
    endcase
  end

  // A step at column 0 emits the last pair of line L-3, unless a final
  // flush step has already emitted it; any other step emits line L-2.
  assign emit = column_zero ? (line_real[3] && !tail_done) : line_real[2];
  assign step = (beat_step || pad_step || flush_step || final_step) && words_ready && (credit_free || !emit);
  assign advance = step && !final_step;
  assign real_step = beat_step || pad_step;
  assign head_pop = step && beat_step;
  assign head_zero = (state == PAD) || (state == FLUSH) || ((state == ACTIVE) && head_first && !column_zero);

  // position update
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= BETWEEN;
      column <= '0;
      rotation <= '0;
      line_real <= '0;
      line_first <= '0;
      tail_done <= 1'b0;
      flushing <= 1'b0;
    end else if (advance) begin
      column <= column + 10'd1;
      tail_done <= 1'b0;
      if (beat_step) begin
        flushing <= 1'b0;
        if (head_end) begin
          state <= column_last ? BETWEEN : PAD;
        end else begin
          state <= ACTIVE;
        end
      end else if (pad_step) begin
        state <= column_last ? BETWEEN : PAD;
      end else begin
        flushing <= 1'b1;
        state <= column_last ? BETWEEN : FLUSH;
      end
      if (column_zero) begin
        line_real[0] <= real_step;
        line_first[0] <= beat_step && head_first;
      end
      if (column_last) begin
        rotation <= rotation + 2'd1;
        line_real[5:1] <= line_real[4:0];
        line_first[4:1] <= line_first[3:0];
      end
    end else if (step) begin
      tail_done <= 1'b1;
      flushing <= 1'b0;
    end
  end

  // token tags
  // Row r of the window holds line O-2+r of output line O; it is present
  // when it is a strip line and no strip begins between it and line O.
  always_comb begin
    if (column_zero) begin
      token_rows[0] = line_real[5] && !line_first[4] && !line_first[3];
      token_rows[1] = line_real[4] && !line_first[3];
      token_rows[2] = 1'b1;
      token_rows[3] = line_real[2] && !line_first[2];
      token_rows[4] = line_real[1] && !line_first[2] && !line_first[1];
      token_columns = 6'b001111;
      token_first = 1'b0;
      token_last = !(line_real[2] && !line_first[2]);
    end else begin
      token_rows[0] = line_real[4] && !line_first[3] && !line_first[2];
      token_rows[1] = line_real[3] && !line_first[2];
      token_rows[2] = 1'b1;
      token_rows[3] = line_real[1] && !line_first[1];
      token_rows[4] = line_real[0] && !line_first[1] && !line_first[0];
      token_columns = column_one ? 6'b111100 : 6'b111111;
      token_first = column_one && line_first[2];
      token_last = 1'b0;
    end
  end

  assign token_emit = step && emit;

  // settings queue
  // Tokens carry the values of the head entry, which belongs to the strip
  // being output. An entry is freed when its strip's last token leaves.
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic [25:0] queue_entry [4];
  logic [25:0] queue_head;
  logic        release_now;

  assign settings_take = settings_valid && (queue_count != 3'd4);
  assign release_now = token_emit && token_last;

  for (genvar e = 0; e < 4; e++) begin : g_queue
    logic        entry_clk;
    logic [25:0] value;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (settings_take && (queue_write == 2'(e))),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= settings_value;
    end

    assign queue_entry[e] = value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      strip_release <= 1'b0;
    end else begin
      queue_write <= queue_write + 2'(settings_take);
      queue_read <= queue_read + 2'(release_now);
      queue_count <= queue_count + 3'(settings_take) - 3'(release_now);
      strip_release <= release_now;
    end
  end

  assign queue_head = queue_entry[queue_read];
  assign token_threshold = queue_head[7:0];
  assign token_band = queue_head[15:8];
  assign token_intensity = queue_head[24:16];
  assign token_radius2 = queue_head[25];

  // output credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_BITS'(OUT_DEPTH);
    end else begin
      credits <= credits + CREDIT_BITS'(credit_return) - CREDIT_BITS'(token_emit);
    end
  end

  // Busy while a strip's settings wait in the queue or its output beats still
  // hold credits, that is from two edges after in_first to one after out_last.
  assign busy = (queue_count != 3'd0) || (credits < CREDIT_BITS'(OUT_DEPTH));

  // frame phase
  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // reads
  // A read is decided at the end of phase 2, launched at the banks at the
  // end of phase 3, sampled at the end of phase 0 and captured at the end
  // of phase 1, and the word enters a row word entry at the end of phase 2.
  // At most three words are held between the decision and the last step
  // that uses them, one per row word entry, so every captured word finds a
  // free entry at the next edge whether or not the steps stall.
  logic [1:0] outstanding;
  logic       read_decide;
  logic       word_release;
  logic [7:0] next_word;
  logic [1:0] next_line;
  logic [1:0] read_rotation;
  logic       launch_delayed;
  logic [1:0] rotation_delayed;

  assign read_decide = (phase == 2'd2) && (outstanding != 2'd3);
  assign word_release = advance && (column[1:0] == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
      next_word <= '0;
      next_line <= '0;
      read_launch <= 1'b0;
      launch_delayed <= 1'b0;
      capture_enable <= 1'b0;
    end else begin
      outstanding <= outstanding + 2'(read_decide) - 2'(word_release);
      read_launch <= read_decide;
      launch_delayed <= read_launch;
      capture_enable <= launch_delayed;
      if (read_decide) begin
        next_word <= next_word + 8'd1;
        if (next_word == 8'd255) begin
          next_line <= next_line + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_decide) begin
      read_word <= next_word;
      read_rotation <= next_line;
    end
    rotation_delayed <= read_rotation;
    for (int r = 0; r < 4; r++) begin
      capture_slots[r*2 +: 2] <= rotation_delayed + 2'(r);
    end
  end

  // capture register and row words
  // The three entries form a ring, loaded and used in turn (one-hot
  // pointers).
  logic       captured;
  logic [2:0] entry_tail;

  assign entry_load = captured ? entry_tail : 3'b000;
  assign pair_select = column[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      captured <= 1'b0;
      words <= '0;
      entry_tail <= 3'b001;
      entry_select <= 3'b001;
    end else begin
      captured <= capture_enable;
      words <= words + 2'(captured) - 2'(word_release);
      if (captured) begin
        entry_tail <= {entry_tail[1:0], entry_tail[2]};
      end
      if (word_release) begin
        entry_select <= {entry_select[1:0], entry_select[2]};
      end
    end
  end

  // fixed read latency
  a_read_latency : assert property (@(posedge clk) disable iff (rst) (entry_load != 3'b000) == $past(read_launch, 3));
  a_entry_free : assert property (@(posedge clk) disable iff (rst) !captured || words != 2'd3);

  // write gather and writes
  // The gather takes each pair from the window's live row one edge after
  // its step, so the completed word is known one edge late as well. It keeps
  // its own line's slot and is launched at the next end of phase 0, before
  // the following word can complete.
  logic       gather_now;
  logic       complete_now;
  logic [1:0] complete_slot;
  logic [7:0] complete_word;
  logic       write_pending;
  logic       write_due;

  assign gather_now = advance && real_step;
  assign complete_now = gather_now && (column[1:0] == 2'd3);
  assign write_due = word_complete || write_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      gather_load <= '0;
      word_complete <= 1'b0;
      write_pending <= 1'b0;
      write_launch <= 1'b0;
    end else begin
      gather_load[0] <= gather_now && (column[1:0] == 2'd0);
      gather_load[1] <= gather_now && (column[1:0] == 2'd1);
      gather_load[2] <= gather_now && (column[1:0] == 2'd2);
      word_complete <= complete_now;
      write_pending <= write_due && (phase != 2'd0);
      write_launch <= write_due && (phase == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (complete_now) begin
      complete_slot <= rotation;
      complete_word <= column[9:2];
    end
  end

  always_ff @(posedge clk) begin
    if (word_complete) begin
      write_slot <= complete_slot;
      write_word <= complete_word;
    end
  end

endmodule
