// Timing wheel against release 1.1

module wheel_compare_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ambr_pkg::*;

  typedef longint unsigned word_t;

  localparam int WHEEL_SLOTS = 32;
  localparam int HORIZON = WHEEL_SLOTS - 1;
  localparam int DIVIDER_STAGES = 4;
  localparam int INIT_CYCLES = 256;
  localparam longint NEED_MAX = longint'(1) << (LEVEL_BITS - 1);
  localparam int RATE_MAX = (1 << RATE_BITS) - 1;
  localparam longint PROGRESS_CYCLES = 1000000;
  localparam longint DEFAULT_CYCLES = 10000000;
  localparam int HISTORY = 12;

  // Pace of the slice's scheduler: a taken session joins a member one cycle later, the member's
  // load reaches the write stage three cycles after its issue, and a member keeps one operation
  // in flight
  localparam int FIRST_OPERATION_CYCLES = 5;
  localparam int OPERATION_SPACING = 3;

  // The issue stage starts nothing during init, so the write stage stays empty three more cycles
  localparam int QUIET_AFTER_INIT = 3;

  // Reset length, beyond the top's stretch of 16 cycles, and one reset in about this many cycles
  localparam int RESET_CYCLES_MAX = 20;
  localparam int RESET_INTERVAL = 250000;

  typedef enum logic [1:0] {
    SESSION_IDLE,
    SESSION_WAITING,
    SESSION_SERVICE
  } session_state_t;

  typedef struct {
    bit valid;
    int session;
    int delay;
    longint need;
    int rate;
    longint requested;
    bit rewritten;
  } insertion_t;

  typedef struct {
    longint cycle;
    logic rst_n;
    logic init_active;
    logic tick;
    bit tick_q;
    op_t op;
    logic [LEVEL_BITS-1:0] level;
    logic [RATE_BITS-1:0] rate;
    logic queued;
    logic in_service;
    logic hold;
    logic evict;
    logic [BEARERS-1:0] backlog;
    logic take_valid;
    logic [SESSION_BITS-1:0] take_session;
    logic refresh_taken;
    logic rate_zero_clear;
  } inputs_t;

  // Inputs of both wheels
  logic clk;
  logic rst_n;
  logic scan_en;
  logic init_active;
  logic tick;
  logic refresh_taken;
  op_t p3_op;
  session_word_t p3_word;
  logic p3_queued;
  logic p3_in_service;
  logic p3_hold;
  logic p3_evict;
  logic [BEARERS-1:0] p3_backlog;
  logic take_valid;
  logic [SESSION_BITS-1:0] take_session;
  logic rate_zero_clear;

  // Outputs of release 1.1's wheel
  logic [TICK_BITS-1:0] reference_now;
  logic reference_refresh_valid;
  logic [SESSION_BITS-1:0] reference_refresh_session;
  logic reference_p3_in_wheel;
  logic [SESSIONS-1:0] reference_due;
  logic reference_rate_zero_seen;

  // Outputs of the new wheel
  logic [TICK_BITS-1:0] new_now;
  logic new_refresh_valid;
  logic [SESSION_BITS-1:0] new_refresh_session;
  logic new_p3_in_wheel;
  logic [SESSIONS-1:0] new_due;
  logic new_rate_zero_seen;

  slc_wheel_release_1_1 #(
    .WHEEL_SLOTS(WHEEL_SLOTS)
  ) u_reference (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .init_active(init_active),
    .tick(tick),
    .now(reference_now),
    .refresh_valid(reference_refresh_valid),
    .refresh_session(reference_refresh_session),
    .refresh_taken(refresh_taken),
    .p3_op(p3_op),
    .p3_word(p3_word),
    .p3_queued(p3_queued),
    .p3_in_service(p3_in_service),
    .p3_hold(p3_hold),
    .p3_evict(p3_evict),
    .p3_backlog(p3_backlog),
    .p3_in_wheel(reference_p3_in_wheel),
    .due(reference_due),
    .take_valid(take_valid),
    .take_session(take_session),
    .rate_zero_seen(reference_rate_zero_seen),
    .rate_zero_clear(rate_zero_clear)
  );

  slc_wheel #(
    .WHEEL_SLOTS(WHEEL_SLOTS)
  ) u_wheel (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .init_active(init_active),
    .tick(tick),
    .now(new_now),
    .refresh_valid(new_refresh_valid),
    .refresh_session(new_refresh_session),
    .refresh_taken(refresh_taken),
    .p3_op(p3_op),
    .p3_word(p3_word),
    .p3_queued(p3_queued),
    .p3_in_service(p3_in_service),
    .p3_hold(p3_hold),
    .p3_evict(p3_evict),
    .p3_backlog(p3_backlog),
    .p3_in_wheel(new_p3_in_wheel),
    .due(new_due),
    .take_valid(take_valid),
    .take_session(take_session),
    .rate_zero_seen(new_rate_zero_seen),
    .rate_zero_clear(rate_zero_clear)
  );

  // Run
  longint seed;
  longint cycle_limit;
  longint cycle;
  longint cycles_run;
  word_t random_state;
  bit failed;
  bit completed;
  string fail_reason;

  // Sessions as the slice sees them
  session_state_t state [SESSIONS];
  int rate [SESSIONS];
  longint next_operation [SESSIONS];
  longint last_request [SESSIONS];
  int last_delay [SESSIONS];
  int service_count;

  // Expected wheel: ticks left of each session in a row, and the due bitmap
  int remaining [SESSIONS];
  logic [SESSIONS-1:0] in_row;
  logic [SESSIONS-1:0] model_due;
  insertion_t divider [DIVIDER_STAGES];
  bit tick_q;

  // Reset, init and the scheduler's take
  int reset_left;
  int init_count;
  int quiet_left;
  int take_pointer;
  bit took_last_cycle;

  // Tick phases
  bit dense;
  longint phase_left;
  int tick_gap_left;
  int take_per_thousand;

  // This cycle's decisions
  bit traffic;
  insertion_t request;
  bit take;
  int taken_session;
  bit leave;
  int leave_session;

  // Input history for a failure report
  inputs_t history [HISTORY];

  // Counts
  longint ticks;
  longint wheel_ticks;
  longint dense_cycles;
  longint dense_ticks;
  longint requests;
  longint insertions;
  longint insertions_by_delay [WHEEL_SLOTS];
  longint exact_horizon;
  longint beyond_horizon;
  longint divider_saturated;
  longint met_falling_row;
  longint rewritten_in_row;
  longint rewritten_in_divider;
  longint horizon_in_tick;
  longint rate_zero_insertions;
  longint requests_lost;
  longint takes;
  longint takes_in_tick;
  longint takes_in_insertion;
  longint due_rises;
  longint refresh_takes;
  longint rate_zero_clears;
  longint resets;
  longint enqueues;
  longint service_operations;

  // Clock, 2 ns
  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // Random numbers: xorshift64, started from the seed through splitmix64
  function automatic word_t random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic longint below(longint count);
    word_t value;
    value = random64() >> 1;
    return longint'(value % word_t'(count));
  endfunction

  function automatic bit chance(int per_thousand);
    return below(1000) < per_thousand;
  endfunction

  function automatic word_t mix(word_t value);
    value += 64'h9E3779B97F4A7C15;
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  // Delay as the specification gives it: min(horizon, ceil(need / rate)), the horizon at rate 0
  function automatic int delay_of(longint need, int rate_value);
    longint quotient;
    if (rate_value == 0) begin
      return HORIZON;
    end
    quotient = (need + longint'(rate_value) - 1) / longint'(rate_value);
    return quotient > HORIZON ? HORIZON : int'(quotient);
  endfunction

  function automatic longint need_of(logic [LEVEL_BITS-1:0] level);
    return level[LEVEL_BITS-1] ? NEED_MAX * 2 - longint'(level) : 0;
  endfunction

  // A rate for a configuration write: 0, 1, small, medium, large and the largest
  function automatic int draw_rate();
    longint pick;
    pick = below(100);
    if (pick < 6) begin
      return 0;
    end else if (pick < 16) begin
      return 1;
    end else if (pick < 30) begin
      return int'(2 + below(14));
    end else if (pick < 55) begin
      return int'(16 + below(240));
    end else if (pick < 90) begin
      return int'(256 + below(RATE_MAX - 255));
    end
    return RATE_MAX;
  endfunction

  // A level that spreads the delay over 0 to the horizon and beyond; need 0 only if allowed
  function automatic logic [LEVEL_BITS-1:0] draw_level(int rate_value, bit need_zero_allowed);
    longint pick;
    longint need;
    longint target;
    pick = below(100);
    if (need_zero_allowed && pick < 12) begin
      return chance(250) ? '0 : LEVEL_BITS'(below(NEED_MAX));
    end
    pick = below(100);
    if (rate_value == 0 || pick < 14) begin
      need = 1 + below(NEED_MAX);
    end else if (pick < 84) begin
      // Every delay from 1 to the horizon
      target = 1 + below(HORIZON);
      need = (target - 1) * rate_value + 1 + below(rate_value);
    end else if (pick < 92) begin
      // Past the horizon, up to the divider's own saturation and beyond
      target = HORIZON * longint'(rate_value);
      need = target + 1 + below(NEED_MAX - target);
      if (chance(500)) begin
        need = target + 1 + below(longint'(rate_value) * 100);
      end
    end else begin
      // Edges of the quotient: a multiple of the rate, one below and one above
      target = (1 + below(HORIZON + 2)) * longint'(rate_value);
      need = target - 1 + below(3);
    end
    if (need < 1) begin
      need = 1;
    end
    if (need > NEED_MAX) begin
      need = NEED_MAX;
    end
    return LEVEL_BITS'(-need);
  endfunction

  // Fields that the wheel does not read, and a session word
  task automatic fill_operation(op_kind_t kind, int session, bit need_zero_allowed);
    p3_op.valid = 1'b1;
    p3_op.kind = kind;
    p3_op.session = SESSION_BITS'(session);
    p3_op.bearer = BEARER_BITS'(below(BEARERS));
    p3_op.member = MEMBER_BITS'(below(MEMBERS));
    p3_op.entry = ENTRY_BITS'(below(ENTRIES));
    p3_op.state_read = 1'(below(2));
    p3_word.reserved = '0;
    p3_word.last = TICK_BITS'(below(1 << TICK_BITS));
    p3_word.burst = BURST_BITS'(below(1 << BURST_BITS));
    p3_word.rate = RATE_BITS'(rate[session]);
    p3_word.level = draw_level(rate[session], need_zero_allowed);
  endtask

  function automatic logic [BEARERS-1:0] some_backlog();
    return BEARERS'(1 + below((1 << BEARERS) - 1));
  endfunction

  // An insertion request of this cycle
  task automatic ask_insertion(int session);
    longint need;
    need = need_of(p3_word.level);
    request.valid = 1'b1;
    request.session = session;
    request.need = need;
    request.rate = rate[session];
    request.delay = delay_of(need, rate[session]);
    request.requested = cycle;
    request.rewritten = 1'b0;
    requests++;
  endtask

  // Enqueue of any session; a queued one of an idle session joins the wheel
  task automatic drive_enqueue();
    int session;
    session = int'(below(SESSIONS));
    fill_operation(OP_ENQUEUE, session, 1'b1);
    p3_queued = chance(800);
    p3_in_service = state[session] == SESSION_SERVICE;
    p3_backlog = p3_queued ? some_backlog() : BEARERS'(below(1 << BEARERS));
    enqueues++;
    if (p3_queued && state[session] == SESSION_IDLE) begin
      ask_insertion(session);
    end
  endtask

  // Load or dequeue of a session in service: it stays, goes back to the wheel, or leaves
  task automatic drive_service(int session);
    longint pick;
    bit load;
    load = chance(500);
    pick = below(100);
    p3_in_service = 1'b1;
    next_operation[session] = cycle + OPERATION_SPACING;
    service_operations++;
    if (pick < 40) begin
      fill_operation(load ? OP_LOAD : OP_DEQUEUE, session, 1'b1);
      p3_backlog = some_backlog();
      p3_hold = load;
    end else if (pick < 85) begin
      fill_operation(load ? OP_LOAD : OP_DEQUEUE, session, 1'b0);
      p3_backlog = some_backlog();
      p3_evict = !load;
      ask_insertion(session);
    end else begin
      fill_operation(load ? OP_LOAD : OP_DEQUEUE, session, 1'b1);
      p3_backlog = '0;
      p3_evict = !load;
      leave = 1'b1;
      leave_session = session;
    end
  endtask

  // Operations that the wheel ignores; a session write configures a new rate
  task automatic drive_other();
    int session;
    longint pick;
    session = int'(below(SESSIONS));
    pick = below(6);
    if (pick == 0) begin
      rate[session] = draw_rate();
      fill_operation(OP_SESSION_WRITE, session, 1'b1);
    end else if (pick == 1) begin
      fill_operation(OP_REFRESH, session, 1'b1);
    end else if (pick == 2) begin
      fill_operation(OP_SESSION_READ, session, 1'b1);
    end else if (pick == 3) begin
      fill_operation(chance(500) ? OP_BEARER_WRITE : OP_BEARER_READ, session, 1'b1);
    end else begin
      fill_operation(OP_ENQUEUE, session, 1'b1);
      p3_queued = 1'b0;
      enqueues++;
    end
    p3_in_service = state[session] == SESSION_SERVICE;
    p3_backlog = BEARERS'(below(1 << BEARERS));
  endtask

  // Inputs of one cycle, from the expected state at its start
  task automatic drive();
    longint pick;
    bit first_reset_cycle;
    int eligible [MEMBERS];
    int eligible_count;

    p3_op = '0;
    p3_word = '0;
    p3_queued = 1'b0;
    p3_in_service = 1'b0;
    p3_hold = 1'b0;
    p3_evict = 1'b0;
    p3_backlog = '0;
    take_valid = 1'b0;
    take_session = '0;
    refresh_taken = 1'b0;
    rate_zero_clear = 1'b0;
    request.valid = 1'b0;
    take = 1'b0;
    leave = 1'b0;

    // Reset and init as the slice's init sequencer gives them. A reset starts in mid-traffic, and the
    // operations and take of its first cycle are cut off.
    if (reset_left == 0 && rst_n && !init_active && quiet_left == 0 && below(RESET_INTERVAL) == 0) begin
      reset_left = int'(1 + below(RESET_CYCLES_MAX));
      resets++;
    end
    first_reset_cycle = reset_left > 0 && rst_n;
    rst_n = reset_left == 0;
    init_active = init_count < INIT_CYCLES;
    traffic = (rst_n && !init_active && quiet_left == 0) || first_reset_cycle;

    // Tick phases: dense, 1 to 3 cycles apart, and sparse, 16 cycles apart or more. Dense phases go
    // below the top's smallest tick period of 16 cycles to reach the tick corners more often.
    if (phase_left == 0) begin
      dense = !dense;
      phase_left = dense ? 2000 + below(40000) : 20000 + below(200000);
      pick = below(4);
      take_per_thousand = pick == 0 ? 150 : pick == 1 ? 400 : pick == 2 ? 800 : 1000;
    end
    phase_left--;
    tick = tick_gap_left == 0;
    if (tick) begin
      ticks++;
      if (dense) begin
        dense_ticks++;
        tick_gap_left = int'(below(3));
      end else if (chance(950)) begin
        tick_gap_left = int'(15 + below(65));
      end else begin
        tick_gap_left = int'(80 + below(920));
      end
    end else begin
      tick_gap_left--;
    end

    if (!traffic) begin
      return;
    end

    // Refresh taken by the issue stage, and the status bit cleared by software
    if (reference_refresh_valid && chance(600)) begin
      refresh_taken = 1'b1;
      refresh_takes++;
    end
    if (chance(4)) begin
      rate_zero_clear = 1'b1;
      rate_zero_clears++;
    end

    // Take by rotating priority, while a member is free and not in the cycle after a take
    if (model_due != '0 && service_count < MEMBERS && !took_last_cycle && chance(take_per_thousand)) begin
      for (int i = 0; i < SESSIONS; i++) begin
        int session;
        session = (take_pointer + i) % SESSIONS;
        if (model_due[session]) begin
          take = 1'b1;
          taken_session = session;
          break;
        end
      end
      take_valid = 1'b1;
      take_session = SESSION_BITS'(taken_session);
      takes++;
      if (tick_q) begin
        takes_in_tick++;
      end
      if (divider[DIVIDER_STAGES-1].valid) begin
        takes_in_insertion++;
      end
    end

    // One operation at the write stage
    eligible_count = 0;
    for (int s = 0; s < SESSIONS && eligible_count < MEMBERS; s++) begin
      if (state[s] == SESSION_SERVICE && next_operation[s] <= cycle) begin
        eligible[eligible_count] = s;
        eligible_count++;
      end
    end
    pick = below(100);
    if (pick < 38) begin
      drive_enqueue();
    end else if (pick < 75 && eligible_count > 0) begin
      drive_service(eligible[below(eligible_count)]);
    end else if (pick < 85) begin
      drive_other();
    end else if (chance(500)) begin
      // Empty write stage with stale fields
      p3_op.kind = op_kind_t'(below(OP_BEARER_READ + 1));
      p3_op.session = SESSION_BITS'(below(SESSIONS));
      p3_queued = 1'(below(2));
      p3_backlog = BEARERS'(below(1 << BEARERS));
    end
  endtask

  // State after the clock edge that ends this cycle
  task automatic advance();
    insertion_t arriving;
    bit write_now;
    int write_session;
    logic [SESSIONS-1:0] falls;
    logic [SESSIONS-1:0] immediate;
    logic [SESSIONS-1:0] take_bits;

    arriving = divider[DIVIDER_STAGES-1];
    write_now = p3_op.valid && p3_op.kind == OP_SESSION_WRITE;
    write_session = int'(p3_op.session);
    falls = '0;
    immediate = '0;
    take_bits = '0;

    if (!rst_n) begin
      for (int i = 0; i < DIVIDER_STAGES; i++) begin
        if (divider[i].valid) begin
          requests_lost++;
        end
        divider[i].valid = 1'b0;
      end
      if (request.valid) begin
        requests_lost++;
      end
      for (int s = 0; s < SESSIONS; s++) begin
        state[s] = SESSION_IDLE;
      end
      in_row = '0;
      model_due = '0;
      service_count = 0;
      take_pointer = 0;
      took_last_cycle = 1'b0;
      init_count = 0;
      quiet_left = 0;
      reset_left--;
    end else begin
      if (take) begin
        take_bits[taken_session] = 1'b1;
      end

      if (!init_active) begin
        // Sessions whose last tick has come
        if (tick_q) begin
          wheel_ticks++;
          for (int s = 0; s < SESSIONS; s++) begin
            if (in_row[s]) begin
              remaining[s]--;
              if (remaining[s] == 0) begin
                falls[s] = 1'b1;
                in_row[s] = 1'b0;
              end
            end
          end
        end

        // Insertion leaving the divider; the tick of this cycle counts as its first
        if (arriving.valid) begin
          insertions++;
          insertions_by_delay[arriving.delay]++;
          last_request[arriving.session] = arriving.requested;
          last_delay[arriving.session] = arriving.delay;
          if (arriving.rate == 0) begin
            rate_zero_insertions++;
          end else if ((arriving.need + arriving.rate - 1) / arriving.rate == HORIZON) begin
            exact_horizon++;
          end else if ((arriving.need + arriving.rate - 1) / arriving.rate > HORIZON) begin
            beyond_horizon++;
            if ((arriving.need + arriving.rate - 1) / arriving.rate >= 128) begin
              divider_saturated++;
            end
          end
          if (tick_q && arriving.delay == HORIZON) begin
            horizon_in_tick++;
          end
          if (arriving.rewritten || (write_now && arriving.session == write_session)) begin
            // Divided by the rate that a session write has since replaced: due at once
            immediate[arriving.session] = 1'b1;
            rewritten_in_divider++;
          end else if (arriving.delay == 0) begin
            immediate[arriving.session] = 1'b1;
          end else if (tick_q && arriving.delay == 1) begin
            immediate[arriving.session] = 1'b1;
            met_falling_row++;
          end else begin
            in_row[arriving.session] = 1'b1;
            remaining[arriving.session] = arriving.delay - int'(tick_q);
          end
        end

        // A session write takes a waiting session out of its row
        if (write_now && in_row[write_session]) begin
          in_row[write_session] = 1'b0;
          falls[write_session] = 1'b1;
          rewritten_in_row++;
        end

        due_rises += $countones((falls | immediate) & ~model_due);
        model_due = (model_due | falls | immediate) & ~take_bits;
      end else begin
        // Init empties every row
        in_row = '0;
        if (arriving.valid) begin
          requests_lost++;
        end
      end

      // A session write marks the session in the divider, which then goes into the due bitmap
      for (int i = 0; i < DIVIDER_STAGES - 1; i++) begin
        if (write_now && divider[i].valid && divider[i].session == write_session) begin
          divider[i].rewritten = 1'b1;
        end
      end
      for (int i = DIVIDER_STAGES - 1; i > 0; i--) begin
        divider[i] = divider[i - 1];
      end
      divider[0] = request;

      // Sessions: into the wheel, into service, out of service
      if (request.valid) begin
        if (state[request.session] == SESSION_SERVICE) begin
          service_count--;
        end
        state[request.session] = SESSION_WAITING;
      end
      if (leave) begin
        state[leave_session] = SESSION_IDLE;
        service_count--;
      end
      if (take) begin
        state[taken_session] = SESSION_SERVICE;
        next_operation[taken_session] = cycle + FIRST_OPERATION_CYCLES;
        service_count++;
        take_pointer = (taken_session + 1) % SESSIONS;
      end
      took_last_cycle = take;

      if (init_active) begin
        init_count++;
        if (init_count == INIT_CYCLES) begin
          quiet_left = QUIET_AFTER_INIT;
        end
      end else if (quiet_left > 0) begin
        quiet_left--;
      end
    end
    if (dense) begin
      dense_cycles++;
    end
    tick_q = tick;
  endtask

  // Keep this cycle's inputs for a failure report
  task automatic record_inputs();
    inputs_t entry;
    entry.cycle = cycle;
    entry.rst_n = rst_n;
    entry.init_active = init_active;
    entry.tick = tick;
    entry.tick_q = tick_q;
    entry.op = p3_op;
    entry.level = p3_word.level;
    entry.rate = p3_word.rate;
    entry.queued = p3_queued;
    entry.in_service = p3_in_service;
    entry.hold = p3_hold;
    entry.evict = p3_evict;
    entry.backlog = p3_backlog;
    entry.take_valid = take_valid;
    entry.take_session = take_session;
    entry.refresh_taken = refresh_taken;
    entry.rate_zero_clear = rate_zero_clear;
    history[cycle % HISTORY] = entry;
  endtask

  task automatic print_history();
    longint first;
    first = cycle >= HISTORY - 1 ? cycle - (HISTORY - 1) : 0;
    $display("inputs of cycles %0d to %0d:", first, cycle);
    for (longint c = first; c <= cycle; c++) begin
      inputs_t entry;
      entry = history[c % HISTORY];
      $display("  cycle %0d: rst_n %0b init %0b tick %0b tick_q %0b op %0b %s session %0d level %0d rate %0d queued %0b in_service %0b hold %0b evict %0b backlog %b take %0b session %0d refresh_taken %0b rate_zero_clear %0b",
               entry.cycle, entry.rst_n, entry.init_active, entry.tick, entry.tick_q, entry.op.valid,
               entry.op.kind.name(), entry.op.session, $signed(entry.level), entry.rate, entry.queued,
               entry.in_service, entry.hold, entry.evict, entry.backlog, entry.take_valid,
               entry.take_session, entry.refresh_taken, entry.rate_zero_clear);
    end
  endtask

  task automatic fail(string reason);
    failed = 1'b1;
    fail_reason = reason;
  endtask

  // First session in which two bitmaps differ
  function automatic int first_difference(logic [SESSIONS-1:0] a, logic [SESSIONS-1:0] b);
    for (int s = 0; s < SESSIONS; s++) begin
      if (a[s] !== b[s]) begin
        return s;
      end
    end
    return 0;
  endfunction

  // One output of both wheels
  task automatic compare(string name, logic [SESSIONS-1:0] reference_value, logic [SESSIONS-1:0] new_value);
    if (failed) begin
      return;
    end
    if ($isunknown(reference_value) || $isunknown(new_value)) begin
      $display("UNKNOWN cycle %0d output %s: release 1.1 'h%0h, new 'h%0h", cycle, name, reference_value, new_value);
      fail($sformatf("unknown %s at cycle %0d", name, cycle));
    end else if (reference_value !== new_value) begin
      $display("DIFF cycle %0d output %s: release 1.1 'h%0h, new 'h%0h", cycle, name, reference_value, new_value);
      fail($sformatf("difference in %s at cycle %0d", name, cycle));
    end
  endtask

  // Every output of both wheels, then release 1.1's due bitmap and wheel membership against the model
  task automatic check();
    int session;
    compare("now", SESSIONS'(reference_now), SESSIONS'(new_now));
    compare("refresh_valid", SESSIONS'(reference_refresh_valid), SESSIONS'(new_refresh_valid));
    compare("refresh_session", SESSIONS'(reference_refresh_session), SESSIONS'(new_refresh_session));
    compare("p3_in_wheel", SESSIONS'(reference_p3_in_wheel), SESSIONS'(new_p3_in_wheel));
    compare("due", reference_due, new_due);
    compare("rate_zero_seen", SESSIONS'(reference_rate_zero_seen), SESSIONS'(new_rate_zero_seen));
    if (failed) begin
      if (reference_due !== new_due) begin
        session = first_difference(reference_due, new_due);
        $display("session %0d: release 1.1 %0b, new %0b, last request in cycle %0d with delay %0d", session,
                 reference_due[session], new_due[session], last_request[session], last_delay[session]);
      end
      return;
    end
    if (reference_due !== model_due) begin
      session = first_difference(reference_due, model_due);
      $display("DUE TIME cycle %0d session %0d: expected due %0b, both wheels %0b (request in cycle %0d, delay %0d)",
               cycle, session, model_due[session], reference_due[session], last_request[session], last_delay[session]);
      fail($sformatf("due time of session %0d at cycle %0d", session, cycle));
      return;
    end
    session = p3_op.session;
    if (reference_p3_in_wheel !== (state[session] == SESSION_WAITING)) begin
      $display("IN WHEEL cycle %0d session %0d: expected %0b, both wheels %0b", cycle, session,
               state[session] == SESSION_WAITING, reference_p3_in_wheel);
      fail($sformatf("wheel membership of session %0d at cycle %0d", session, cycle));
    end
  endtask

  task automatic print_counts();
    $display("cycles %0d", cycles_run);
    $display("ticks %0d, %0d seen by the wheel outside init", ticks, wheel_ticks);
    $display("dense phases: %0d cycles, %0d ticks; sparse phases: %0d cycles, %0d ticks", dense_cycles, dense_ticks,
             cycles_run - dense_cycles, ticks - dense_ticks);
    $display("resets %0d", resets);
    $display("enqueues %0d, service operations %0d", enqueues, service_operations);
    $display("insertion requests %0d, insertions %0d, requests cut by a reset %0d", requests, insertions, requests_lost);
    for (int row = 0; row < WHEEL_SLOTS; row += 8) begin
      $display("insertions by delay %2d to %2d: %0d %0d %0d %0d %0d %0d %0d %0d", row, row + 7,
               insertions_by_delay[row], insertions_by_delay[row + 1], insertions_by_delay[row + 2],
               insertions_by_delay[row + 3], insertions_by_delay[row + 4], insertions_by_delay[row + 5],
               insertions_by_delay[row + 6], insertions_by_delay[row + 7]);
    end
    $display("insertions with ceil(need / rate) equal to the horizon %0d, beyond it %0d, at 128 or more %0d",
             exact_horizon, beyond_horizon, divider_saturated);
    $display("rate-zero insertions %0d", rate_zero_insertions);
    $display("insertions that met the tick emptying their row %0d", met_falling_row);
    $display("session writes that took a session out of a row %0d, out of the divider %0d", rewritten_in_row,
             rewritten_in_divider);
    $display("insertions at the horizon in a tick cycle %0d", horizon_in_tick);
    $display("takes %0d, in a tick cycle %0d, in an insertion cycle %0d", takes, takes_in_tick, takes_in_insertion);
    $display("due times checked %0d", due_rises);
    $display("refresh takes %0d, rate-zero clears %0d", refresh_takes, rate_zero_clears);
  endtask

  // Every delay and every corner must have been reached
  task automatic check_coverage();
    string missing;
    missing = "";
    for (int d = 0; d < WHEEL_SLOTS; d++) begin
      if (insertions_by_delay[d] == 0) begin
        missing = {missing, $sformatf(" delay-%0d", d)};
      end
    end
    if (ticks == 0) missing = {missing, " ticks"};
    if (resets == 0) missing = {missing, " resets"};
    if (requests == 0) missing = {missing, " requests"};
    if (exact_horizon == 0) missing = {missing, " exact-horizon"};
    if (divider_saturated == 0) missing = {missing, " divider-saturation"};
    if (rate_zero_insertions == 0) missing = {missing, " rate-zero-insertions"};
    if (met_falling_row == 0) missing = {missing, " met-falling-row"};
    if (horizon_in_tick == 0) missing = {missing, " horizon-in-tick"};
    if (takes == 0) missing = {missing, " takes"};
    if (takes_in_tick == 0) missing = {missing, " takes-in-tick"};
    if (takes_in_insertion == 0) missing = {missing, " takes-in-insertion"};
    if (refresh_takes == 0) missing = {missing, " refresh-takes"};
    if (rate_zero_clears == 0) missing = {missing, " rate-zero-clears"};
    if (missing != "") begin
      $display("ERROR counts of 0:%s", missing);
      fail({"counts of 0:", missing});
    end
  endtask

  initial begin
    // Run settings
    if (!$value$plusargs("seed=%d", seed)) begin
      $display("ERROR no seed: give +seed=N");
      fail("no seed");
      $finish;
    end
    cycle_limit = DEFAULT_CYCLES;
    void'($value$plusargs("cycles=%d", cycle_limit));
    $display("wheel compare: seed %0d, %0d cycles, WHEEL_SLOTS %0d", seed, cycle_limit, WHEEL_SLOTS);
    random_state = mix(word_t'(seed));
    if (random_state == 0) begin
      random_state = 1;
    end

    // Power-up: in reset, init counting from 0
    for (int s = 0; s < SESSIONS; s++) begin
      state[s] = SESSION_IDLE;
      rate[s] = draw_rate();
      next_operation[s] = 0;
      last_request[s] = -1;
      last_delay[s] = -1;
      remaining[s] = 0;
    end
    for (int i = 0; i < DIVIDER_STAGES; i++) begin
      divider[i].valid = 1'b0;
    end
    for (int d = 0; d < WHEEL_SLOTS; d++) begin
      insertions_by_delay[d] = 0;
    end
    in_row = '0;
    model_due = '0;
    tick_q = 1'b0;
    reset_left = 4;
    init_count = 0;
    rst_n = 1'b0;
    init_active = 1'b1;
    scan_en = 1'b0;
    tick = 1'b0;
    p3_op = '0;
    p3_word = '0;
    p3_queued = 1'b0;
    p3_in_service = 1'b0;
    p3_hold = 1'b0;
    p3_evict = 1'b0;
    p3_backlog = '0;
    take_valid = 1'b0;
    take_session = '0;
    refresh_taken = 1'b0;
    rate_zero_clear = 1'b0;
    dense = 1'b0;
    phase_left = 0;

    // The edge at 1 ns is the first of the power-up reset
    cycle = 0;
    cycles_run = 0;
    while (cycle < cycle_limit && !failed) begin
      @(negedge clk);
      drive();
      record_inputs();
      #0.5;
      check();
      if (failed) begin
        print_history();
      end else begin
        advance();
        cycles_run++;
        if (cycles_run % PROGRESS_CYCLES == 0) begin
          $display("progress: %0d cycles, %0d ticks, %0d requests, %0d takes, %0d resets", cycles_run, ticks,
                   requests, takes, resets);
          $fflush();
        end
        cycle++;
      end
    end

    print_counts();
    if (!failed) begin
      check_coverage();
    end
    completed = !failed;
    $finish;
  end

  // Verdict, printed last however the run ends
  final begin
    if (completed && !failed) begin
      $display("WHEEL COMPARE PASS");
    end else if (failed) begin
      $display("WHEEL COMPARE FAIL %s", fail_reason);
    end else begin
      $display("WHEEL COMPARE FAIL run ended early at cycle %0d", cycle);
    end
  end

endmodule
