`timescale 1ns / 1ps

// Defining TAP_STATUS_KIT_CELLS leaves the buffer to the kit's cell library.
`ifndef TAP_STATUS_KIT_CELLS
module sg13g2_buf_2 (
  input  A,
  output X
);

  assign X = A;

endmodule
`endif

// Transport delay of one crossing wire. Changes closer together than the delay
// still arrive, each in its turn.
module tap_status_delay (
  input  logic a,
  input  realtime delay,
  output logic y
);

  realtime due [$];
  logic value [$];
  event queued;

  always @(a) begin
    due.push_back($realtime + delay);
    value.push_back(a);
    ->queued;
  end

  initial begin
    forever begin
      if (due.size() == 0) begin
        @(queued);
      end
      #(due[0] - $realtime);
      y = value.pop_front();
      void'(due.pop_front());
    end
  end

endmodule

module tap_status_tb;

  import rodna_pkg::*;

  localparam realtime CORE_PERIOD = 7.299;
  localparam realtime CORE_DRIFT = 0.02;
  localparam realtime TCK_PERIOD = 50.0;
  localparam realtime SKEW_LIMIT = 45.0;
  localparam realtime CORE_SKEW_LIMIT = 7.0;
  localparam int RESET_MINIMUM = 16;
  localparam realtime RUN_LIMIT = 250_000.0;
  localparam logic [3:0] IR_BIST_START = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
  localparam logic [15:0] WORD_PASS = 16'h8000;
  localparam logic [15:0] WORD_RUNNING = 16'h2000;
  localparam logic [12:0] RESET_FAIL_BITS = 13'h0008;

  // seed and random numbers
  int seed;
  int runs;
  bit bad_input;
  bit trst_stress;
  longint unsigned random_state;

  function automatic longint unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % longint'(limit));
  endfunction

  // uniform, in whole picoseconds
  function automatic realtime random_time(realtime low, realtime high);
    return low + random_below(int'((high - low) * 1000.0) + 1) / 1000.0;
  endfunction

  // an even number of picoseconds, so that both clock phases are exact
  function automatic realtime random_core_period();
    int half_low;
    int half_high;
    half_low = int'((CORE_PERIOD - CORE_DRIFT) * 500.0);
    half_high = int'((CORE_PERIOD + CORE_DRIFT) * 500.0);
    return 2 * (half_low + random_below(half_high - half_low + 1)) / 1000.0;
  endfunction

  // clocks
  logic clk;
  logic tck;
  realtime core_period;

  task automatic run_core_clock(input realtime phase);
    clk = 1'b0;
    #(phase);
    forever begin
      #(core_period / 2.0);
      clk = ~clk;
    end
  endtask

  task automatic run_tck(input realtime phase);
    tck = 1'b0;
    #(phase);
    forever begin
      #(TCK_PERIOD / 2.0);
      tck = ~tck;
    end
  endtask

  // design under test
  logic rst_n;
  logic trst_n;
  logic tms;
  logic tdi;
  logic tdo;
  logic test_mode;
  logic start_tck;
  logic start_core;
  logic freeze_tck;
  logic freeze_core;
  logic frozen_core;
  logic frozen_tck;
  bist_status_t status_core;
  bist_status_t snap_core;
  bist_status_t snap_source;
  bist_status_t snap_tck;
  logic [12:0] macro_fail;

  rodna_tap u_tap (
    .tck (tck),
    .trst_n (trst_n),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo),
    .test_mode (test_mode),
    .bist_start (start_tck),
    .status_freeze (freeze_tck),
    .status_frozen (frozen_tck),
    .status_snap (snap_tck)
  );

  rodna_mbist u_mbist (
    .clk (clk),
    .rst_n (rst_n),
    .bist_start (start_core),
    .quiesce (),
    .core_quiet (1'b1),
    .active (),
    .status (status_core),
    .tap_freeze (freeze_core),
    .tap_frozen (frozen_core),
    .tap_snap (snap_core),
    .group_select (),
    .clear (),
    .bist_enable (),
    .mem_enable (),
    .write_enable (),
    .read_enable (),
    .address (),
    .pattern_even (),
    .pattern_odd (),
    .macro_fail (macro_fail)
  );

  // crossing wires, each with its own delay
  realtime snap_delay [16];
  realtime freeze_delay;
  realtime frozen_delay;
  realtime start_delay;

  assign snap_source = bad_input ? status_core : snap_core;

  for (genvar b = 0; b < 16; b++) begin : g_snap
    tap_status_delay u_delay (
      .a (snap_source[b]),
      .delay (snap_delay[b]),
      .y (snap_tck[b])
    );
  end

  tap_status_delay u_freeze_delay (
    .a (freeze_tck),
    .delay (freeze_delay),
    .y (freeze_core)
  );

  tap_status_delay u_frozen_delay (
    .a (frozen_core),
    .delay (frozen_delay),
    .y (frozen_tck)
  );

  tap_status_delay u_start_delay (
    .a (start_tck),
    .delay (start_delay),
    .y (start_core)
  );

  // macro fail flags, sticky like the collars' until clear or a core reset
  logic [12:0] fail_request;

  always @(posedge clk) begin
    if (!rst_n || u_mbist.clear) begin
      macro_fail <= '0;
    end else begin
      macro_fail <= macro_fail | fail_request;
    end
  end

  // the status as the TAP presents it
  function automatic logic [15:0] tap_view(bist_status_t word);
    return {word.done, word.done && word.fail, word.running, word.done ? word.macro_fail : 13'd0};
  endfunction

  // words held by the core, from the core side
  logic [15:0] held_word [$];
  realtime held_from [$];
  realtime core_edge;
  realtime run_end;
  int run_ends;
  logic done_before;

  always @(posedge clk) begin
    core_edge = $realtime;
  end

  always @(negedge clk) begin
    logic [15:0] word;
    word = tap_view(status_core);
    if (held_word.size() == 0 || word !== held_word[$]) begin
      held_word.push_back(word);
      held_from.push_back(core_edge);
    end
    if (status_core.done === 1'b1 && done_before !== 1'b1) begin
      run_end = core_edge;
      run_ends++;
    end
    done_before = status_core.done;
  end

  // The TAP may load only a settled copy: the core's last copy, plus the
  // slowest snapshot wire, must lie before the load edge. This catches a
  // handshake out of step even while the status holds still.
  realtime last_copy;
  realtime snap_delay_max;
  logic load_next;
  int loads;

  always @(negedge clk) begin
    if (u_mbist.tap_freeze_core !== 1'b1) begin
      last_copy = $realtime + core_period / 2.0;
    end
  end

  always @(negedge tck) begin
    load_next = trst_n === 1'b1 && u_tap.status_freeze === 1'b1 && u_tap.status_frozen_tck === 1'b1;
  end

  always @(posedge tck) begin
    if (load_next && trst_n === 1'b1) begin
      loads++;
      if (last_copy + snap_delay_max >= $realtime) begin
        fail_check($sformatf("the TAP loaded the status copy %0.3f ns after the core last copied it, with %0.3f ns of wire",
                             $realtime - last_copy, snap_delay_max));
      end
    end
  end

  // results
  int passed;
  int failed;
  realtime window;
  realtime oldest_age;

  task automatic pass_check();
    passed++;
  endtask

  task automatic fail_check(input string message);
    failed++;
    $display("FAIL %0.3f ns: %s", $realtime, message);
  endtask

  function automatic bit held_within(input logic [15:0] word, input realtime earliest, input realtime latest,
                                     output realtime age);
    realtime last_moment;
    for (int i = held_word.size() - 1; i >= 0; i--) begin
      if (held_from[i] > latest) begin
        continue;
      end
      last_moment = i == held_word.size() - 1 ? latest : held_from[i + 1];
      if (last_moment > latest) begin
        last_moment = latest;
      end
      if (last_moment <= earliest) begin
        return 1'b0;
      end
      if (held_word[i] === word) begin
        age = latest - last_moment;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string held_list(input realtime earliest, input realtime latest);
    string text;
    text = "";
    for (int i = 0; i < held_word.size(); i++) begin
      if (held_from[i] <= latest && (i == held_word.size() - 1 || held_from[i + 1] > earliest)) begin
        text = {text, $sformatf(" %04h@%0.3f", held_word[i], held_from[i])};
      end
    end
    return text;
  endfunction

  task automatic check_capture(input logic [15:0] word, input realtime captured_at, input string scene);
    realtime age;
    if (held_within(word, captured_at - window, captured_at, age)) begin
      pass_check();
      if (age > oldest_age) begin
        oldest_age = age;
      end
    end else begin
      fail_check($sformatf("%s: captured %04h at %0.3f ns, held in the %0.1f ns before:%s", scene, word,
                           captured_at, window, held_list(captured_at - window, captured_at)));
    end
  endtask

  // tester
  typedef enum {
    TEST_RESET,
    RUN_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t next_state(input tap_state_t state, input logic mode_select);
    case (state)
      TEST_RESET: return mode_select ? TEST_RESET : RUN_IDLE;
      RUN_IDLE: return mode_select ? SELECT_DR : RUN_IDLE;
      SELECT_DR: return mode_select ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode_select ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode_select ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode_select ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode_select ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode_select ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode_select ? SELECT_DR : RUN_IDLE;
      SELECT_IR: return mode_select ? TEST_RESET : CAPTURE_IR;
      CAPTURE_IR: return mode_select ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode_select ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode_select ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode_select ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode_select ? UPDATE_IR : SHIFT_IR;
      default: return mode_select ? SELECT_DR : RUN_IDLE;
    endcase
  endfunction

  tap_state_t tester_state;
  realtime tck_edge;
  realtime capture_time;
  logic tdo_sample;

  // tms and tdi change after the falling edge, tdo is sampled at the rising edge
  task automatic clock_tap(input logic tms_value, input logic tdi_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tck_edge = $realtime;
    tdo_sample = tdo;
    if (tester_state == CAPTURE_DR) begin
      capture_time = $realtime;
    end
    tester_state = next_state(tester_state, tms_value);
  endtask

  // from Run-Test/Idle or Update-DR, back to Run-Test/Idle
  task automatic load_instruction(input logic [3:0] code);
    clock_tap(1'b1, 1'b0);
    clock_tap(1'b1, 1'b0);
    clock_tap(1'b0, 1'b0);
    clock_tap(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) begin
      clock_tap(i == 3, code[i]);
      if (tdo_sample !== (i == 0)) begin
        fail_check($sformatf("instruction capture bit %0d read %b", i, tdo_sample));
      end
    end
    clock_tap(1'b1, 1'b0);
    clock_tap(1'b0, 1'b0);
  endtask

  localparam int READ_FULL = 0;
  localparam int READ_PARKED = 1;

  // one BIST_STATUS read from Run-Test/Idle or Update-DR, ending in Update-DR.
  // A parked read goes from Capture-DR straight to Exit1-DR and shifts later.
  task automatic read_status(input int style, output logic [15:0] word, output realtime captured_at);
    clock_tap(1'b1, 1'b0);
    clock_tap(1'b0, 1'b0);
    if (style == READ_PARKED) begin
      clock_tap(1'b1, 1'b0);
      repeat (1 + random_below(3)) begin
        clock_tap(1'b0, 1'b0);
      end
      clock_tap(1'b1, 1'b0);
      clock_tap(1'b0, 1'b0);
    end else begin
      clock_tap(1'b0, 1'b0);
    end
    captured_at = capture_time;
    for (int i = 0; i < 16; i++) begin
      clock_tap(i == 15, 1'b0);
      word[i] = tdo_sample;
    end
    clock_tap(1'b1, 1'b0);
  endtask

  // capture dropped at once, only to move the next capture by four tck
  task automatic skip_capture();
    clock_tap(1'b1, 1'b0);
    clock_tap(1'b0, 1'b0);
    clock_tap(1'b1, 1'b0);
    clock_tap(1'b1, 1'b0);
  endtask

  // idle until the next read captures at the first rising edge at or after target
  task automatic idle_until(input realtime target);
    while (tck_edge + 3 * TCK_PERIOD < target) begin
      clock_tap(1'b0, 1'b0);
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      clock_tap(1'b0, 1'b0);
    end
  endtask

  logic [15:0] last_word;
  realtime last_capture;

  task automatic read_checked(input string scene);
    int style;
    style = random_below(8) == 0 ? READ_PARKED : READ_FULL;
    read_status(style, last_word, last_capture);
    check_capture(last_word, last_capture, scene);
  endtask

  // end of run coverage, in whole tck and 2 ns steps within a tck
  logic [24:0] phase_seen;
  logic [15:0] offset_seen;

  task automatic note_end_capture(input realtime captured_at);
    realtime after;
    int offset;
    after = captured_at - run_end;
    offset = int'($floor(after / TCK_PERIOD));
    if (after >= 0.0 && offset < 16) begin
      offset_seen[offset] = 1'b1;
      phase_seen[int'($floor((after - offset * TCK_PERIOD) / 2.0))] = 1'b1;
    end
  endtask

  // failures injected at their own times in the middle of a run
  task automatic inject_failures(input logic [12:0] bits, input realtime earliest, input realtime latest);
    realtime at [13];
    logic [12:0] pending;
    int next;
    for (int b = 0; b < 13; b++) begin
      at[b] = random_time(earliest, latest);
    end
    pending = bits;
    while (pending != '0) begin
      next = -1;
      for (int b = 0; b < 13; b++) begin
        if (pending[b] && (next < 0 || at[b] < at[next])) begin
          next = b;
        end
      end
      if (at[next] > $realtime) begin
        #(at[next] - $realtime);
      end
      @(negedge clk);
      fail_request[next] = 1'b1;
      @(negedge clk);
      fail_request[next] = 1'b0;
      pending[next] = 1'b0;
    end
  endtask

  // rst_n changes on falling edges and is low for exactly the given rising edges
  task automatic core_reset(input realtime at, input int cycles);
    #(at - $realtime);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // capture offset from an event: half of them in the first four tck, where
  // separately synchronized bits would disagree, the rest over the whole window
  function automatic realtime event_offset();
    if (random_below(2) == 0) begin
      return random_time(0.0, 4 * TCK_PERIOD);
    end
    return random_time(-2 * TCK_PERIOD, 16 * TCK_PERIOD);
  endfunction

  // BIST start from Run-Test/Idle, returns the edge that enters Run-Test/Idle
  task automatic start_run(output realtime entry);
    load_instruction(IR_BIST_START);
    entry = tck_edge;
    idle(2);
    load_instruction(IR_BIST_STATUS);
  endtask

  // settled word after the end of a run or a reset
  task automatic check_settled(input realtime since, input logic [15:0] expected, input string scene);
    if (last_capture < since + window) begin
      fail_check($sformatf("%s: no capture after the status settled", scene));
    end else if (last_word !== expected) begin
      fail_check($sformatf("%s: settled read %04h, expected %04h", scene, last_word, expected));
    end else begin
      pass_check();
    end
  endtask

  realtime run_cycles;
  logic [15:0] held_status;

  // first run: passing, read back to back from the start to well after the end
  task automatic first_run();
    realtime entry;
    int ends;
    bit running_seen;
    ends = run_ends;
    running_seen = 1'b0;
    start_run(entry);
    while (run_ends == ends || last_capture < run_end + 2 * window) begin
      if ($realtime > entry + RUN_LIMIT) begin
        fail_check("first run: time-out, done never rose");
        return;
      end
      if (random_below(16) == 0) begin
        skip_capture();
      end
      read_checked("first run");
      running_seen |= last_word === WORD_RUNNING;
      if (run_ends != ends) begin
        note_end_capture(last_capture);
      end
    end
    run_cycles = (run_end - entry) / core_period;
    if (!running_seen) begin
      fail_check("first run: running never read");
    end else begin
      pass_check();
    end
    check_settled(run_end, WORD_PASS, "first run");
    held_status = WORD_PASS;
    idle(1);
  endtask

  // later runs: one read well into the run, then reads aimed at the end
  task automatic aimed_run(input logic [12:0] fail_bits, input string scene);
    realtime entry;
    realtime run_length;
    realtime target;
    logic [15:0] expected;
    logic [15:0] previous;
    int ends;
    ends = run_ends;
    previous = held_status;
    expected = fail_bits == '0 ? WORD_PASS : {3'b110, fail_bits};

    // A new clk period for each run moves the end of the run across the tck
    // phases. Otherwise it keeps one phase to within a clk period.
    core_period = random_core_period();
    start_run(entry);
    run_length = run_cycles * core_period;
    if (fail_bits != '0) begin
      fork
        inject_failures(fail_bits, entry + 2_000.0, entry + run_length - 2_000.0);
      join_none
    end

    // the new run has replaced the previous status
    idle_until(entry + 2_000.0 + random_time(0.0, TCK_PERIOD));
    read_checked(scene);
    if (last_word !== WORD_RUNNING) begin
      fail_check($sformatf("%s: read %04h during the run after %04h", scene, last_word, previous));
    end else begin
      pass_check();
    end

    // With +trst_stress, trst_n falls shortly after status_freeze rises, which
    // cuts the freeze short while the core may already have seen it.
    if (trst_stress) begin
      @(posedge freeze_tck);
      #(random_time(0.0, SKEW_LIMIT));
      reset_tap(random_time(2 * TCK_PERIOD, 3 * TCK_PERIOD));
    end

    // reads around the end
    target = entry + run_length + event_offset();
    idle_until(target);
    repeat (3) begin
      read_checked(scene);
      if (run_ends != ends) begin
        note_end_capture(last_capture);
      end
    end
    while (run_ends == ends || last_capture < run_end + window) begin
      if ($realtime > entry + RUN_LIMIT) begin
        fail_check($sformatf("%s: time-out, done never rose", scene));
        return;
      end
      read_checked(scene);
    end
    check_settled(run_end, expected, scene);
    held_status = expected;
    idle(1);
  endtask

  // core reset after a failed run, with reads across it
  task automatic reset_after_failure(input int cycles, input string scene);
    realtime reset_at;
    realtime release_at;
    realtime target;
    bit passing_seen;
    reset_at = tck_edge + 6 * TCK_PERIOD + random_time(0.0, TCK_PERIOD);
    release_at = reset_at + (cycles + 2) * core_period;
    target = reset_at + event_offset();
    fork
      core_reset(reset_at, cycles);
    join_none
    passing_seen = 1'b0;
    idle_until(target);
    while (last_capture < release_at + window || last_capture < reset_at + 2 * window) begin
      read_checked(scene);
      passing_seen |= last_word[15] && !last_word[14];
    end
    if (passing_seen) begin
      fail_check($sformatf("%s: done read with the fail bits clear", scene));
    end else begin
      pass_check();
    end
    check_settled(release_at, 16'h0000, scene);
    held_status = 16'h0000;
    idle(1);
  endtask

  // trst_n low from now, tms high until the release, then BIST_STATUS again
  task automatic reset_tap(input realtime width);
    tms = 1'b1;
    trst_n = 1'b0;
    #(width);
    trst_n = 1'b1;
    tester_state = TEST_RESET;
    clock_tap(1'b1, 1'b0);
    clock_tap(1'b0, 1'b0);
    load_instruction(IR_BIST_STATUS);
  endtask

  // trst_n pulse at a random moment while the core holds its status
  task automatic pulse_trst(input string scene);
    idle(random_below(12));
    #(random_time(0.0, TCK_PERIOD));
    reset_tap(random_time(2 * TCK_PERIOD, 4 * TCK_PERIOD));
    repeat (3) begin
      read_checked(scene);
      if (last_word !== held_status) begin
        fail_check($sformatf("%s: read %04h after trst_n, the core holds %04h", scene, last_word, held_status));
      end else begin
        pass_check();
      end
    end
    idle(1);
  endtask

  function automatic logic [12:0] random_failures();
    logic [12:0] bits;
    bits = '0;
    while (bits == '0) begin
      bits = 13'(random_next()) & 13'(random_next());
    end
    return bits;
  endfunction

  initial begin
    realtime core_phase;
    realtime tck_phase;
    int resets;
    int trst_pulses;
    int restarts;
    string mode;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("runs=%d", runs)) begin
      runs = 200;
    end
    bad_input = $test$plusargs("bad");
    trst_stress = $test$plusargs("trst_stress");
    mode = "";
    if (bad_input) begin
      mode = {mode, ", bad input"};
    end
    if (trst_stress) begin
      mode = {mode, ", trst_n in every run"};
    end
    random_state = 64'h9e37_79b9_7f4a_7c15 * longint'(seed + 1);
    repeat (8) begin
      void'(random_next());
    end

    // clock periods, phases and wire delays of this seed
    core_period = random_core_period();
    core_phase = random_time(0.0, core_period);
    tck_phase = random_time(0.0, TCK_PERIOD);
    snap_delay_max = 0.0;
    for (int b = 0; b < 16; b++) begin
      snap_delay[b] = random_time(0.0, SKEW_LIMIT);
      if (snap_delay[b] > snap_delay_max) begin
        snap_delay_max = snap_delay[b];
      end
    end
    // paths into clk_core are bounded by its period, those into tck by 50 ns
    freeze_delay = random_time(0.0, CORE_SKEW_LIMIT);
    frozen_delay = random_time(0.0, SKEW_LIMIT);
    start_delay = random_time(0.0, CORE_SKEW_LIMIT);

    // A capture can return a copy that is one load and one whole handshake
    // round old. The load takes at most a clk period, the frozen delay and 3 tck,
    // the round 2 freeze delays, 2 frozen delays, 6 clk periods and 6 tck.
    window = 2 * freeze_delay + 3 * frozen_delay + 7 * (CORE_PERIOD + CORE_DRIFT) + 9 * TCK_PERIOD + 1.0;

    $display("seed %0d%s: %0d runs, clk %0.3f ns at first, window %0.3f ns", seed, mode, runs, core_period, window);
    $display("delays (ns): freeze %0.3f, frozen %0.3f, start %0.3f", freeze_delay, frozen_delay, start_delay);
    for (int b = 15; b >= 0; b -= 4) begin
      $display("  snap[%0d:%0d] %0.3f %0.3f %0.3f %0.3f", b, b - 3, snap_delay[b], snap_delay[b - 1],
               snap_delay[b - 2], snap_delay[b - 3]);
    end

    fork
      run_core_clock(core_phase);
      run_tck(tck_phase);
    join_none

    // power-on resets
    fail_request = '0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    last_capture = 0.0;
    phase_seen = '0;
    offset_seen = '0;
    tester_state = TEST_RESET;
    #(4 * TCK_PERIOD);
    trst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    clock_tap(1'b1, 1'b0);
    clock_tap(1'b0, 1'b0);

    first_run();
    resets = 0;
    trst_pulses = 0;
    restarts = 0;
    for (int run = 1; run < runs && run_ends > 0; run++) begin
      if (held_status[15]) begin
        restarts++;
      end
      case (run % 6)
        1: aimed_run(random_failures(), $sformatf("run %0d, failing", run));
        2: begin
          aimed_run(RESET_FAIL_BITS, $sformatf("run %0d, failing", run));
          reset_after_failure(RESET_MINIMUM, $sformatf("run %0d, reset of %0d cycles", run, RESET_MINIMUM));
          resets++;
        end
        3: begin
          aimed_run('0, $sformatf("run %0d, passing", run));
          pulse_trst($sformatf("run %0d, trst_n", run));
          trst_pulses++;
        end
        4: begin
          aimed_run(random_failures(), $sformatf("run %0d, failing", run));
          pulse_trst($sformatf("run %0d, trst_n", run));
          trst_pulses++;
        end
        5: begin
          int cycles;
          cycles = 100 + random_below(900);
          aimed_run(RESET_FAIL_BITS, $sformatf("run %0d, failing", run));
          reset_after_failure(cycles, $sformatf("run %0d, reset of %0d cycles", run, cycles));
          resets++;
        end
        default: aimed_run('0, $sformatf("run %0d, passing", run));
      endcase
    end

    $display("%0d run ends, %0d restarts after an end, %0d core resets, %0d trst_n pulses", run_ends, restarts,
             resets, trst_pulses);
    $display("end of run: capture offsets %0d of 16 tck, phases %0d of 25 (2 ns), oldest accepted word %0.1f ns",
             $countones(offset_seen), $countones(phase_seen), oldest_age);
    if (run_ends < runs) begin
      fail_check($sformatf("only %0d of %0d runs ended", run_ends, runs));
    end
    if (loads == 0) begin
      fail_check("the TAP never loaded the status copy");
    end
    $display("%0d loads of the status copy checked against the core's last copy", loads);
    $display("tap status: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1);
    end
    $finish;
  end

  // overall time-out
  initial begin
    #1;
    #((runs + 1) * RUN_LIMIT);
    fail_check("time-out of the whole testbench");
    $display("tap status: %0d passed, %0d failed", passed, failed);
    $fatal(1);
  end

endmodule
