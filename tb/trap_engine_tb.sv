// Self-checking top-level testbench of trap_engine, driven by the cases in tests/cases/<test>/
`timescale 1ns/1ps

module trap_engine_tb;

  localparam int NEIGHBORS = 16;
  localparam logic [31:0] ID_VALUE = {16'h5452, 8'h01, 8'(NEIGHBORS)};
  localparam int IN_DEPTH = 1 << 20;
  localparam int OUT_DEPTH = 1 << 20;
  localparam int REG_DEPTH = 1 << 16;
  localparam int RESET_CYCLES = 16;
  localparam int HOLD_LIMIT = 8;
  localparam int DRAIN_CYCLES = 400;
  localparam int BEATS_PER_LINE = 1024;

  typedef enum int {REQUEST_PENDING, REQUEST_ACKED, REQUEST_DROPPED, NO_REQUEST} reset_phase_t;

  // run options
  string test_name = "";
  int seed = 1;
  int stall_in = 0;
  int stall_out = 0;
  real period_ns = 1.0;
  bit random_holds = 0;

  // ports
  logic clk = 0;
  logic rst_n = 0;
  logic [63:0] in_data = '0;
  logic in_valid = 0;
  logic in_ready;
  logic in_first = 0;
  logic in_last = 0;
  logic [63:0] out_data;
  logic out_valid;
  logic out_ready = 0;
  logic out_first;
  logic out_last;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  trap_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_first(in_first),
    .in_last(in_last),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_first(out_first),
    .out_last(out_last),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // case data
  logic [83:0] in_mem [IN_DEPTH];
  logic [79:0] reg_mem [REG_DEPTH];
  logic [67:0] out_mem [OUT_DEPTH];
  int in_count = 0;
  int reg_count = 0;
  int out_count = 0;
  int reset_count = 0;
  int strip_count = 0;
  longint delay_total = 0;
  longint watchdog_limit = 64'd1_000_000;

  // shared state
  bit failed = 0;
  bit passed = 0;
  longint cycle = 0;
  int out_index = 0;
  longint out_beats = 0;
  longint first_out_cycle = 0;
  longint last_out_cycle = 0;
  int first_bubble_beat = -1;
  int beat_index = 0;

  task automatic fail(input string message);
    if (!failed && !passed) begin
      failed = 1;
      $display("BENCH FAIL %s (cycle %0d)", message, cycle);
      $finish;
    end
  endtask

  // random streams
  logic [31:0] source_state = 32'h1;
  logic [31:0] sink_state = 32'h1;
  logic [31:0] master_state = 32'h1;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic logic [31:0] source_random();
    source_state = xorshift(source_state);
    return source_state;
  endfunction

  function automatic logic [31:0] sink_random();
    sink_state = xorshift(sink_state);
    return sink_state;
  endfunction

  function automatic logic [31:0] master_random();
    master_state = xorshift(master_state);
    return master_state;
  endfunction

  function automatic logic [31:0] seeded(input int value, input logic [31:0] salt);
    logic [31:0] state;
    state = (32'(value) * 32'h9E37_79B9) ^ salt;
    if (state == 0)
      state = salt;
    repeat (4)
      state = xorshift(state);
    return state;
  endfunction

  // case loading
  function automatic int reg_beat(input int index);
    return int'(reg_mem[index][79:48]);
  endfunction

  function automatic int reg_op(input int index);
    return int'(reg_mem[index][47:44]);
  endfunction

  task automatic load_case();
    string folder;
    int previous_beat;
    int stage;
    int markers;
    int idle_limit;

    folder = {"tests/cases/", test_name, "/"};
    $readmemh({folder, "in.hex"}, in_mem);
    $readmemh({folder, "reg.hex"}, reg_mem);
    $readmemh({folder, "out.hex"}, out_mem);

    // input beats
    in_count = -1;
    for (int i = 0; i < IN_DEPTH; i++)
      if (&in_mem[i]) begin
        in_count = i;
        break;
      end
    if (in_count < 0) begin
      fail({folder, "in.hex: no end line of all F"});
      return;
    end
    for (int i = 0; i < in_count; i++) begin
      if (in_mem[i][67])
        fail($sformatf("%sin.hex item %0d: reserved bit 67 is set", folder, i));
      delay_total += longint'(in_mem[i][83:68]);
      reset_count += int'(in_mem[i][66]);
      strip_count += int'(in_mem[i][65]);
    end

    // register operations
    reg_count = -1;
    for (int i = 0; i < REG_DEPTH; i++)
      if (&reg_mem[i]) begin
        reg_count = i;
        break;
      end
    if (reg_count < 0) begin
      fail({folder, "reg.hex: no end line of all F"});
      return;
    end
    previous_beat = 0;
    stage = 0;
    idle_limit = 1024;
    for (int i = 0; i < reg_count; i++) begin
      if (reg_mem[i][43:40] != 0 || reg_op(i) < 1 || reg_op(i) > 4)
        fail($sformatf("%sreg.hex item %0d: unknown operation %020h", folder, i, reg_mem[i]));
      if (reg_beat(i) < previous_beat || reg_beat(i) > in_count)
        fail($sformatf("%sreg.hex item %0d: beat %0d out of order or past the last beat", folder, i, reg_beat(i)));
      if (reg_beat(i) != previous_beat)
        stage = 0;
      // at one beat: writes and reads, then at most one timed write, then the writes behind the beat
      case (reg_op(i))
        1, 2: if (stage != 0) fail($sformatf("%sreg.hex item %0d: operation after a timed write of its beat", folder, i));
        3: if (stage != 0) fail($sformatf("%sreg.hex item %0d: second timed write at one beat", folder, i));
        default: ;
      endcase
      if (reg_op(i) == 3)
        stage = 1;
      if (reg_op(i) == 4)
        stage = 2;
      if (reg_op(i) >= 3 && reg_beat(i) == in_count)
        fail($sformatf("%sreg.hex item %0d: operation %0d needs a beat", folder, i, reg_op(i)));
      if (reg_op(i) != 2 && reg_mem[i][39:32] == 8'h1C && int'(reg_mem[i][15:0]) > idle_limit)
        idle_limit = int'(reg_mem[i][15:0]);
      previous_beat = reg_beat(i);
    end

    // expected output
    out_count = -1;
    for (int i = 0; i < OUT_DEPTH; i++)
      if (&out_mem[i]) begin
        out_count = i;
        break;
      end
    if (out_count < 0) begin
      fail({folder, "out.hex: no end line of all F"});
      return;
    end
    markers = 0;
    for (int i = 0; i < out_count; i++) begin
      if (out_mem[i][67])
        fail($sformatf("%sout.hex item %0d: reserved bit 67 is set", folder, i));
      markers += int'(out_mem[i][66]);
    end
    if (markers != reset_count)
      fail($sformatf("%s: in.hex asks for %0d resets but out.hex has %0d reset markers", folder, reset_count, markers));

    // time allowed: stalls, delays, resets, register accesses and one idle wait and flush per strip
    watchdog_limit = 4 * longint'(in_count) + delay_total + 64 * longint'(reset_count + reg_count)
                   + longint'(strip_count + 1) * longint'(idle_limit + 2 * BEATS_PER_LINE + 64) + 20_000;
  endtask

  // The bench drives and reads the ports at the falling edge, so nothing races the design's rising edge.
  // Its own drives are sampled again at the rising edge for the monitor.
  logic [3:0] rst_n_history = '1;
  logic edge_out_ready = 0;
  logic edge_reg_req = 0;
  logic edge_in_taken = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    rst_n_history = {rst_n_history[2:0], rst_n};
    edge_out_ready = out_ready;
    edge_reg_req = reg_req;
    edge_in_taken = in_valid && in_ready;
  end

  // failure report of one output beat
  task automatic report_mismatch(input int index, input logic [65:0] expected, input logic [65:0] got);
    int start;
    int position;
    int strip;
    int lane_byte;
    string colorant;

    start = index;
    position = 0;
    while (start > 0 && (out_mem[start][66] || !out_mem[start][65])) begin
      if (!out_mem[start][66])
        position++;
      start--;
    end
    strip = 0;
    for (int i = 0; i <= start; i++)
      if (!out_mem[i][66] && out_mem[i][65])
        strip++;
    lane_byte = -1;
    for (int b = 0; b < 8; b++)
      if (lane_byte < 0 && expected[8*b +: 8] != got[8*b +: 8])
        lane_byte = b;
    case (lane_byte % 4)
      0: colorant = "C";
      1: colorant = "M";
      2: colorant = "Y";
      default: colorant = "K";
    endcase
    if (lane_byte < 0)
      colorant = "flags";
    fail($sformatf("output beat %0d (strip %0d, line %0d, pixel %0d, colorant %s): expected first %0b last %0b data %016h, got first %0b last %0b data %016h",
                   index, strip - 1, position / BEATS_PER_LINE, 2 * (position % BEATS_PER_LINE) + (lane_byte < 0 ? 0 : lane_byte / 4),
                   colorant, expected[65], expected[64], expected[63:0], got[65], got[64], got[63:0]));
  endtask

  // monitor, sink and watchdog
  bit started = 0;
  int resets_seen = 0;
  logic seen_out_valid = 0;
  logic seen_out_first = 0;
  logic seen_out_last = 0;
  logic [63:0] seen_out_data = '0;
  logic last_reg_req = 0;
  bit after_reset = 0;
  int first_cycle_transfers = 0;

  always @(negedge clk) begin
    bit in_reset;
    bit leaving_reset;
    bit entering_reset;
    logic [65:0] got;

    in_reset = !rst_n_history[2];
    leaving_reset = !rst_n_history[3] && rst_n_history[2];
    entering_reset = in_reset && rst_n_history[3];

    if (!started) begin
      started = in_reset;
      if (started && (in_ready || out_valid || out_first || out_last || reg_ack || reg_rdata != 0))
        fail($sformatf("in reset: in_ready %0b out_valid %0b out_first %0b out_last %0b reg_ack %0b reg_rdata %08h, all must be 0",
                       in_ready, out_valid, out_first, out_last, reg_ack, reg_rdata));
    end else begin
      // output beat
      if (seen_out_valid && edge_out_ready) begin
        got = {seen_out_first, seen_out_last, seen_out_data};
        if (out_index >= out_count)
          fail($sformatf("extra output beat %0d after the last expected one: first %0b last %0b data %016h",
                         out_index, got[65], got[64], got[63:0]));
        else if (out_mem[out_index][66])
          fail($sformatf("extra output beat %0d where the output ends before reset %0d: first %0b last %0b data %016h",
                         out_index, resets_seen + 1, got[65], got[64], got[63:0]));
        else if (got != out_mem[out_index][65:0])
          report_mismatch(out_index, out_mem[out_index][65:0], got);
        if (out_beats == 0)
          first_out_cycle = cycle;
        else if (cycle != last_out_cycle + 1 && first_bubble_beat < 0)
          first_bubble_beat = out_index;
        last_out_cycle = cycle;
        out_beats++;
        out_index++;
      end

      // output held while stalled
      if (seen_out_valid && !edge_out_ready && !in_reset)
        if (!out_valid || out_first != seen_out_first || out_last != seen_out_last || out_data != seen_out_data)
          fail($sformatf("output changed while out_valid was high and out_ready low: was valid 1 first %0b last %0b data %016h, now valid %0b first %0b last %0b data %016h",
                         seen_out_first, seen_out_last, seen_out_data, out_valid, out_first, out_last, out_data));

      // reset window
      if (in_reset && (in_ready || out_valid || out_first || out_last || reg_ack || reg_rdata != 0))
        fail($sformatf("in reset: in_ready %0b out_valid %0b out_first %0b out_last %0b reg_ack %0b reg_rdata %08h, all must be 0",
                       in_ready, out_valid, out_first, out_last, reg_ack, reg_rdata));
      if (leaving_reset && (!in_ready || out_valid || out_first || out_last))
        fail($sformatf("first cycle after reset: in_ready %0b out_valid %0b out_first %0b out_last %0b, expected 1 0 0 0",
                       in_ready, out_valid, out_first, out_last));
      if (after_reset && edge_in_taken)
        first_cycle_transfers++;
      after_reset = leaving_reset;

      // output of a reset's input may be cut short
      if (entering_reset) begin
        resets_seen++;
        while (out_index < out_count && !out_mem[out_index][66])
          out_index++;
        if (out_index >= out_count)
          fail($sformatf("reset %0d has no marker in out.hex", resets_seen));
        out_index++;
      end

      // register port latency and order
      if (leaving_reset && reg_ack && !last_reg_req)
        fail("reg_ack rose after reset without reg_req");
      if (!in_reset && !leaving_reset && reg_ack != last_reg_req)
        fail($sformatf("reg_ack is %0b after the edge, but reg_req was %0b one edge earlier (reg_ack follows two edges after reg_req)",
                       reg_ack, last_reg_req));
      if (!reg_ack && reg_rdata != 0)
        fail($sformatf("reg_rdata is %08h while reg_ack is low", reg_rdata));
    end

    // sink
    if (stall_out > 0)
      out_ready = (sink_random() % 100) >= stall_out;
    else
      out_ready = 1;

    // watchdog
    if (cycle > watchdog_limit)
      fail($sformatf("watchdog: input beat %0d of %0d, output beat %0d of %0d", beat_index, in_count, out_index, out_count));

    seen_out_valid = out_valid;
    seen_out_first = out_first;
    seen_out_last = out_last;
    seen_out_data = out_data;
    last_reg_req = edge_reg_req;
  end

  // source side
  task automatic idle_inputs();
    in_valid = 0;
    in_data = {source_random(), source_random()};
    in_first = source_random() % 2 == 1;
    in_last = source_random() % 2 == 1;
  endtask

  task automatic present_beat(input int index);
    in_valid = 1;
    in_first = in_mem[index][65];
    in_last = in_mem[index][64];
    in_data = in_mem[index][63:0];
  endtask

  // returns at the falling edge after the beat has transferred
  task automatic send_beat(input int index);
    logic ready;

    if (stall_in > 0)
      while ((source_random() % 100) < stall_in) begin
        idle_inputs();
        @(negedge clk);
      end
    present_beat(index);
    do begin
      ready = in_ready;
      @(negedge clk);
    end while (!ready);
    idle_inputs();
  endtask

  // register master
  task automatic idle_register_inputs();
    reg_req = 0;
    reg_we = master_random() % 2 == 1;
    reg_addr = 8'(master_random());
    reg_wdata = master_random();
  endtask

  task automatic raise_request(input logic write, input logic [7:0] address, input logic [31:0] data);
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : master_random();
    reg_req = 1;
  endtask

  function automatic string access_kind(input logic write);
    if (write)
      return "write";
    return "read";
  endfunction

  task automatic check_read_data(input logic write, input logic [31:0] expected);
    if (reg_ack && reg_rdata != (write ? 32'h0 : expected))
      fail($sformatf("%s of address %02h: reg_rdata %08h, expected %08h", access_kind(write),
                     reg_addr, reg_rdata, write ? 32'h0 : expected));
  endtask

  function automatic int hold_cycles();
    return random_holds ? 1 + int'(master_random() % HOLD_LIMIT) : 1;
  endfunction

  // from the falling edge where reg_ack is first seen high, to the one where it is seen low again
  task automatic finish_request(input logic write, input logic [31:0] expected);
    logic [7:0] address;
    int hold;

    address = reg_addr;
    hold = hold_cycles();
    check_read_data(write, expected);
    for (int i = 1; i < hold; i++) begin
      @(negedge clk);
      check_read_data(write, expected);
    end
    idle_register_inputs();
    while (reg_ack) begin
      @(negedge clk);
      if (reg_ack && reg_rdata != (write ? 32'h0 : expected))
        fail($sformatf("%s of address %02h: reg_rdata %08h after reg_req fell, expected %08h", access_kind(write),
                       address, reg_rdata, write ? 32'h0 : expected));
    end
  endtask

  task automatic wait_for_ack();
    do
      @(negedge clk);
    while (!reg_ack);
  endtask

  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data);
    raise_request(write, address, data);
    wait_for_ack();
    finish_request(write, data);
  endtask

  task automatic run_register_op(input int index);
    logic [7:0] address;
    logic [31:0] data;

    address = reg_mem[index][39:32];
    data = reg_mem[index][31:0];
    register_access(reg_op(index) != 2, address, data);
  endtask

  // reg_req rises two edges ahead so that reg_ack rises at the edge where the beat transfers
  task automatic timed_write(input int index, input int beat);
    logic offered;
    int retries;

    retries = 0;
    do begin
      raise_request(1, reg_mem[index][39:32], reg_mem[index][31:0]);
      @(negedge clk);
      offered = in_ready;
      if (offered)
        present_beat(beat);
      @(negedge clk);
      if (offered)
        idle_inputs();
      if (!reg_ack)
        fail($sformatf("timed write of address %02h: reg_ack did not rise at the second edge after reg_req", reg_addr));
      if (offered)
        $display("timed write of address %02h: reg_ack rose with the transfer of input beat %0d at edge %0d, after %0d retries",
                 reg_addr, beat, cycle, retries);
      retries++;
      finish_request(1, 32'h0);
    end while (!offered);
  endtask

  // rst_n low for the minimum length with the register port in the given phase, returning in the first cycle after reset
  task automatic pulse_reset(input reset_phase_t phase);
    case (phase)
      REQUEST_ACKED: begin
        raise_request(0, 8'h00, 32'h0);
        wait_for_ack();
        check_read_data(0, ID_VALUE);
      end
      REQUEST_DROPPED: begin
        raise_request(0, 8'h00, 32'h0);
        @(negedge clk);
      end
      default: ;
    endcase

    rst_n = 0;
    for (int i = 1; i <= RESET_CYCLES; i++) begin
      @(negedge clk);
      if (i == 1 && phase == REQUEST_PENDING)
        raise_request(0, 8'h00, 32'h0);
      if (i == 1 && phase == REQUEST_DROPPED) begin
        if (!reg_ack)
          fail("read of ID before reset: no reg_ack");
        check_read_data(0, ID_VALUE);
        idle_register_inputs();
      end
      if (i == HOLD_LIMIT - 1 && phase == REQUEST_ACKED)
        idle_register_inputs();
    end
    rst_n = 1;
    repeat (3)
      @(negedge clk);
  endtask

  function automatic bit has_ops_before(input int register_next, input int beat);
    return register_next < reg_count && reg_beat(register_next) == beat && reg_op(register_next) != 4;
  endfunction

  function automatic bit only_reads_before(input int register_next, input int beat);
    for (int i = register_next; i < reg_count && reg_beat(i) == beat; i++)
      if (reg_op(i) != 2)
        return 0;
    return 1;
  endfunction

  task automatic finish_pass();
    if (out_index != out_count)
      fail($sformatf("output ended at beat %0d of %0d", out_index, out_count));
    if (reset_count > 0)
      $display("%0d of %0d resets had an input beat taken in the first cycle after them", first_cycle_transfers, reset_count);
    if (reset_count > 0 && first_cycle_transfers == 0)
      fail($sformatf("none of the %0d resets had an input beat taken in the first cycle after it", reset_count));
    $display("FIGURE cycles %0d", cycle);
    if (test_name == "workload" && out_beats > 0)
      $display("FIGURE pixels_per_cycle %.6f", 2.0 * real'(out_beats) / real'(last_out_cycle - first_out_cycle + 1));

    // no bubble in the sustained run
    if (test_name == "workload" && stall_in == 0 && stall_out == 0 && first_bubble_beat >= 0)
      fail($sformatf("workload output has a bubble before output beat %0d, so it falls short of 2 pixels per cycle",
                     first_bubble_beat));
    if (!failed) begin
      passed = 1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // main sequence
  initial begin
    int register_next;
    int resets_done;
    bit sent;
    bit alongside;
    reset_phase_t phase;

    $assertoff;
    void'($value$plusargs("test=%s", test_name));
    random_holds = $value$plusargs("seed=%d", seed);
    void'($value$plusargs("stall_in=%d", stall_in));
    void'($value$plusargs("stall_out=%d", stall_out));
    source_state = seeded(seed, 32'h6A09_E667);
    sink_state = seeded(seed, 32'hBB67_AE85);
    master_state = seeded(seed, 32'h3C6E_F372);
    if (test_name == "")
      fail("no +test=NAME given");
    if (stall_in < 0 || stall_in > 90 || stall_out < 0 || stall_out > 90)
      fail("stall percentages must lie in 0 to 90");
    if (!failed)
      load_case();
    if (failed)
      forever
        @(negedge clk);
    $display("test %s: %0d input beats, %0d output beats, %0d register operations, %0d resets, seed %0d, stalls in %0d%% out %0d%%",
             test_name, in_count, out_count, reg_count, reset_count, seed, stall_in, stall_out);

    // power-on reset
    // It is as short as the reset in traffic, so that a run from a random start state tests the
    // minimum length. The outputs before the reset acts show whether the start state is random.
    // The design's assertions stay off until its internal reset is high, because before that
    // they would judge the random start state.
    rst_n = 0;
    idle_inputs();
    idle_register_inputs();
    @(negedge clk);
    $display("start state: in_ready %0b out_valid %0b out_first %0b out_last %0b out_data %016h reg_ack %0b reg_rdata %08h",
             in_ready, out_valid, out_first, out_last, out_data, reg_ack, reg_rdata);
    repeat (2)
      @(negedge clk);
    $asserton;
    repeat (RESET_CYCLES - 3)
      @(negedge clk);
    rst_n = 1;
    repeat (3)
      @(negedge clk);

    // beats with their delays, resets and register operations
    register_next = 0;
    resets_done = 0;
    for (int beat = 0; beat < in_count; beat++) begin
      beat_index = beat;
      sent = 0;
      repeat (int'(in_mem[beat][83:68])) begin
        idle_inputs();
        @(negedge clk);
      end

      if (in_mem[beat][66]) begin
        phase = reset_phase_t'(resets_done % 4);
        resets_done++;
        pulse_reset(phase);

        // Reads have no side effect and an in_first beat outside a strip sets no status, so the reads
        // listed at such a beat run alongside it, to offer the beat in the first cycle after reset.
        alongside = in_mem[beat][65] && !in_mem[beat][64] && only_reads_before(register_next, beat);
        if (has_ops_before(register_next, beat) && !alongside) begin
          if (phase == REQUEST_PENDING) begin
            if (!reg_ack)
              wait_for_ack();
            finish_request(0, ID_VALUE);
          end
        end else begin
          fork
            begin
              if (phase == REQUEST_PENDING) begin
                if (!reg_ack)
                  wait_for_ack();
                finish_request(0, ID_VALUE);
              end else if (!has_ops_before(register_next, beat)) begin
                register_access(0, 8'h00, ID_VALUE);
              end
              while (has_ops_before(register_next, beat)) begin
                run_register_op(register_next);
                register_next++;
              end
            end
            begin
              send_beat(beat);
            end
          join
          sent = 1;
        end
      end

      while (has_ops_before(register_next, beat)) begin
        if (reg_op(register_next) == 3) begin
          timed_write(register_next, beat);
          sent = 1;
        end else begin
          run_register_op(register_next);
        end
        register_next++;
      end
      if (!sent)
        send_beat(beat);
      while (register_next < reg_count && reg_beat(register_next) == beat) begin
        run_register_op(register_next);
        register_next++;
      end
    end
    beat_index = in_count;

    // operations after the output has drained
    while (out_index < out_count)
      @(negedge clk);
    while (register_next < reg_count) begin
      run_register_op(register_next);
      register_next++;
    end

    // catch extra beats
    repeat (DRAIN_CYCLES)
      @(negedge clk);
    finish_pass();
  end

endmodule
