// Liger-AMBR reference model

package ambr_ref_pkg;

  // sizes
  localparam int LENGTH_MAX = 16383;
  localparam int OVERHEAD_MAX = 255;
  localparam int QUANTUM_FLOOR = LENGTH_MAX + OVERHEAD_MAX;
  localparam int SESSIONS_PER_SLICE = 128;
  localparam int CONTEXTS = 1024;
  localparam int BEARERS = 4;
  localparam int DESCRIPTOR_ENTRIES = 512;
  localparam int SLICE_FIFO_DEPTH = 8;
  // WHEEL_SLOTS - 1 rows: the longest delay of an insertion (specification, section Timing wheel)
  localparam int WHEEL_HORIZON = 31;

  // where a session stands against the wheel, as the model knows it
  typedef enum int {
    WAIT_IDLE,
    WAIT_WHEEL,
    WAIT_SERVICE,
    WAIT_UNKNOWN
  } wait_t;

  // slice register words
  localparam int WORD_OVERHEAD = 'h100;
  localparam int WORD_SLICE_STATUS = 'h108;
  localparam int WORD_STAT_ENQUEUED = 'h110;
  localparam int WORD_STAT_PASSED = 'h111;
  localparam int WORD_STAT_QUEUED = 'h112;
  localparam int WORD_STAT_DEQUEUED = 'h113;
  localparam int WORD_BEARER_CONFIG = 'h200;

  // session state bits
  localparam int STATE_IN_WHEEL = 24;
  localparam int STATE_IN_SERVICE = 25;
  localparam int STATE_RATE_ZERO = 26;

  // global registers
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0000;
  localparam logic [15:0] ADDRESS_TICK_PERIOD = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_RATE_ZERO_CLEAR = 16'h000C;
  localparam logic [15:0] ADDRESS_ACCEPTED = 16'h0010;
  localparam logic [15:0] ADDRESS_RELEASED = 16'h0014;
  localparam logic [15:0] ADDRESS_TICKS = 16'h0018;

  // AXI responses
  localparam logic [1:0] RESPONSE_OKAY = 2'd0;
  localparam logic [1:0] RESPONSE_SLVERR = 2'd2;

  typedef enum int {
    KIND_PASS,
    KIND_QUEUE,
    KIND_UNSURE
  } kind_t;

  typedef struct {
    logic [45:0] descriptor;
    int          session;
    int          bearer;
    int          length;
    kind_t       kind;
    longint      accept_cycle;
    longint      accept_tick;
  } entry_t;

  // descriptor packing
  function automatic logic [45:0] make_descriptor(int context_number, int bearer, int handle, int length);
    logic [9:0]  context_bits;
    logic [1:0]  bearer_bits;
    logic [19:0] handle_bits;
    logic [13:0] length_bits;

    context_bits = context_number[9:0];
    bearer_bits = bearer[1:0];
    handle_bits = handle[19:0];
    length_bits = length[13:0];
    return {context_bits, bearer_bits, handle_bits, length_bits};
  endfunction

  function automatic int descriptor_context(logic [45:0] descriptor);
    return int'(descriptor[45:36]);
  endfunction

  function automatic int descriptor_bearer(logic [45:0] descriptor);
    return int'(descriptor[35:34]);
  endfunction

  function automatic int descriptor_handle(logic [45:0] descriptor);
    return int'(descriptor[33:14]);
  endfunction

  function automatic int descriptor_length(logic [45:0] descriptor);
    return int'(descriptor[13:0]);
  endfunction

  // top-level context mapping
  function automatic int slice_of_context(int context_number);
    logic [9:0] bits;

    bits = context_number[9:0];
    return int'(bits[2:0] ^ bits[5:3] ^ bits[8:6]);
  endfunction

  function automatic int context_of(int slice, int session);
    logic [6:0] session_bits;
    logic [2:0] low_bits;
    logic [2:0] slice_bits;

    session_bits = session[6:0];
    slice_bits = slice[2:0];
    low_bits = slice_bits ^ session_bits[2:0] ^ session_bits[5:3];
    return int'({session_bits, low_bits});
  endfunction

  function automatic longint sign_extend_level(logic [31:0] state_word);
    logic signed [20:0] level;

    level = state_word[20:0];
    return longint'(level);
  endfunction

  function automatic string kind_name(kind_t kind);
    case (kind)
      KIND_PASS: return "pass";
      KIND_QUEUE: return "queue";
      default: return "unsure";
    endcase
  endfunction

  // Transaction-level model of the shaper. A session is whatever key the
  // bench passes: the local session in the slice bench, the context at the
  // top. Passing charges are applied at acceptance, queued ones when their
  // release is seen, which is exact while the bench keeps ticks away from
  // descriptors in flight.
  class ambr_ref;
    string name;
    int errors;
    int error_print_limit;
    longint accepted_total;
    longint released_total;
    longint passed_total;
    longint queued_total;
    longint unsure_total;
    longint dequeued_total;
    bit check_conformance;
    bit check_scheduler;
    int conformance_extra_ticks;
    bit check_release_timing;
    int insert_extra_ticks;
    longint timing_checked;
    longint timing_unknown;

    // session state
    int rate [CONTEXTS];
    int burst [CONTEXTS];
    int rate_bound [CONTEXTS];
    int burst_bound [CONTEXTS];
    longint level [CONTEXTS];
    longint last_tick [CONTEXTS];
    bit inexact [CONTEXTS];
    bit uncertain [CONTEXTS];
    int old_rate [CONTEXTS];
    int old_burst [CONTEXTS];
    longint config_tick [CONTEXTS];
    int queued_count [CONTEXTS*BEARERS];
    int unsure_count [CONTEXTS];
    longint queued_bytes [CONTEXTS];
    longint passed_bytes [CONTEXTS];
    int quantum [CONTEXTS*BEARERS];

    // descriptors in flight
    int pending [CONTEXTS*BEARERS][$];
    entry_t entries [int];

    // release history for conformance
    longint history_tick [CONTEXTS][$];
    longint history_bytes [CONTEXTS][$];

    // timing wheel: the ticks between which each waiting session falls due
    wait_t wait_state [CONTEXTS];
    longint due_low [CONTEXTS];
    longint due_high [CONTEXTS];
    bit due_high_known [CONTEXTS];
    bit due_at_horizon [CONTEXTS];
    // how far the slice's level can stand below the model's, which the bench gives before each
    // acceptance and release: passes that the slice charges at a later tick with the level at the burst
    // lose the refill of the ticks between
    longint level_loss [CONTEXTS];
    // how far the slice's level can stand above the model's, which the bench gives with level_loss: passes
    // that the model predicts and that the slice may have queued, whose lengths the model has charged
    longint level_gain [CONTEXTS];
    // SESSION_CONFIG writes: a write that passes the write stage while its session waits in a row or in the
    // divider makes the session due, and the load that follows inserts it again with the new rate. A write
    // is open from its request to its answer; a dequeue released up to write_doubt_until may have been
    // charged and inserted before it.
    bit write_open [CONTEXTS];
    bit write_old_known [CONTEXTS];
    int write_old_rate [CONTEXTS];
    int write_old_burst [CONTEXTS];
    longint write_tick [CONTEXTS];
    longint write_earliest [CONTEXTS];
    longint write_pass_bytes [CONTEXTS];
    longint write_doubt_until [CONTEXTS];
    longint rewrites;
    longint rewrites_timed;
    // the last release that began a service: its session, the highest tick at which the session could
    // fall due, and whether that tick is known
    int served_session;
    longint served_due_high;
    longint served_earliest;
    bit served_due_known;
    bit served_first;

    // deficit round-robin service difference, in quanta
    real service_difference [CONTEXTS*BEARERS*BEARERS];
    int longest_length [CONTEXTS*BEARERS];

    function new(string model_name);
      name = model_name;
      error_print_limit = 40;
      check_conformance = 1;
      check_scheduler = 1;
      conformance_extra_ticks = 1;
      check_release_timing = 0;
      insert_extra_ticks = 1;
      timing_checked = 0;
      timing_unknown = 0;
      rewrites = 0;
      rewrites_timed = 0;
      reset();
    endfunction

    // reset clears every session, as the design's reset does
    function void reset();
      accepted_total = 0;
      released_total = 0;
      passed_total = 0;
      queued_total = 0;
      unsure_total = 0;
      dequeued_total = 0;
      for (int s = 0; s < CONTEXTS; s++) begin
        rate[s] = 0;
        burst[s] = 0;
        rate_bound[s] = 0;
        burst_bound[s] = 0;
        level[s] = 0;
        last_tick[s] = 0;
        inexact[s] = 0;
        uncertain[s] = 0;
        old_rate[s] = 0;
        old_burst[s] = 0;
        config_tick[s] = 0;
        unsure_count[s] = 0;
        queued_bytes[s] = 0;
        passed_bytes[s] = 0;
        history_tick[s].delete();
        history_bytes[s].delete();
        wait_state[s] = WAIT_IDLE;
        due_at_horizon[s] = 0;
        level_loss[s] = 0;
        level_gain[s] = 0;
        write_open[s] = 0;
        write_old_known[s] = 0;
        write_pass_bytes[s] = 0;
        write_doubt_until[s] = -1;
        due_low[s] = 0;
        due_high[s] = 0;
        due_high_known[s] = 0;
      end
      served_first = 0;
      for (int i = 0; i < CONTEXTS*BEARERS; i++) begin
        queued_count[i] = 0;
        quantum[i] = 0;
        longest_length[i] = 0;
        pending[i].delete();
      end
      for (int i = 0; i < CONTEXTS*BEARERS*BEARERS; i++)
        service_difference[i] = 0.0;
      entries.delete();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_print_limit)
        $display("ERROR %s: %s", name, message);
    endfunction

    // configuration keeps level and last update
    // The refresh walker may have refreshed the session under the old rate
    // and burst at any tick since its last operation, so the level stays
    // open until an operation shows every such history giving one value.
    // A session that waits in the wheel is taken out of its row or its divider
    // when the write reaches the write stage, and the load that follows inserts
    // it again with the new rate (specification, section Timing wheel). Until
    // the write's answer the row of the old rate can still fall first.
    function void configure(int session, int new_rate, int new_burst, longint tick);
      longint earliest_old;

      write_old_known[session] = wait_state[session] == WAIT_WHEEL;
      if (write_old_known[session])
        earliest_old = earliest_service(session);
      if (tick > last_tick[session] && (new_rate != rate[session] || new_burst != burst[session])) begin
        if (!uncertain[session]) begin
          uncertain[session] = 1;
          old_rate[session] = rate[session];
          old_burst[session] = burst[session];
          config_tick[session] = tick;
        end
        else if (tick != config_tick[session]) begin
          uncertain[session] = 0;
          inexact[session] = 1;
        end
      end
      write_old_rate[session] = rate[session];
      write_old_burst[session] = burst[session];
      rate[session] = new_rate;
      burst[session] = new_burst;
      if (new_rate > rate_bound[session])
        rate_bound[session] = new_rate;
      if (new_burst > burst_bound[session])
        burst_bound[session] = new_burst;
      write_open[session] = 1;
      write_tick[session] = tick;
      write_pass_bytes[session] = 0;
      write_doubt_until[session] = 64'h7FFF_FFFF_FFFF_FFFF;
      if (write_old_known[session]) begin
        write_earliest[session] = earliest_old;
        rewrite_insert(session, tick, tick, 1);
        hold_earliest(session, earliest_old);
        due_high_known[session] = 0;
      end
    endfunction

    // The answer of a SESSION_CONFIG write: the write passed the slice's write stage between the tick of its
    // request and this one. The load of a waiting session, which the write made due, inserts it again with
    // the new rate or passes it. A row of the old rate that could fall before the write keeps its earliest
    // service. slip is 1 where a tick can pass between the load's read stage and its insertion.
    function void write_answered(int session, longint tick, int slip);
      if (!write_open[session])
        return;
      write_open[session] = 0;
      write_doubt_until[session] = tick + conformance_extra_ticks;
      if (wait_state[session] != WAIT_WHEEL)
        return;
      rewrites++;
      rewrite_insert(session, write_tick[session], tick, slip);
      if (write_old_known[session] && write_earliest[session] <= tick + 1)
        hold_earliest(session, write_earliest[session]);
      if (due_high_known[session])
        rewrites_timed++;
    endfunction

    // The load after a write, at a tick from tick_low on: it passes the session once the level covers the need,
    // and otherwise inserts it with the delay of the new rate, which falls at the tick at which the refill
    // covers the need, or a tick after it where slip is 1. A load that passes it before tick_high + 1 makes
    // it due there. Passes accepted while the write was open may be charged after the load.
    function void rewrite_insert(int session, longint tick_low, longint tick_high, int slip);
      longint reference;
      longint low;
      longint high;
      longint zero_low;
      longint zero_high;

      reference = (tick_low > last_tick[session]) ? tick_low : last_tick[session];
      level_range(session, reference, low, high);
      low -= level_loss[session] + charge_spread(session);
      high += level_gain[session] + write_pass_bytes[session];
      wait_state[session] = WAIT_WHEEL;
      if (rate[session] == 0) begin
        due_at_horizon[session] = 1;
        due_high_known[session] = 0;
        due_low[session] = reference + WHEEL_HORIZON;
        due_high[session] = tick_high + slip + WHEEL_HORIZON;
        return;
      end
      zero_low = (high >= 0) ? reference : reference + ticks_to_refill(-high, rate[session]);
      zero_high = (low >= 0) ? reference : reference + ticks_to_refill(-low, rate[session]);
      due_at_horizon[session] = zero_low >= reference + WHEEL_HORIZON;
      due_low[session] = due_at_horizon[session] ? reference + WHEEL_HORIZON : zero_low;
      due_high[session] = (zero_high + slip > tick_high + 1) ? zero_high + slip : tick_high + 1;
      due_high_known[session] = zero_high < reference + WHEEL_HORIZON && level_gain[session] == 0
                                && write_pass_bytes[session] == 0;
    endfunction

    // Keep an earlier first service than the one that the bounds give
    function void hold_earliest(int session, longint earliest);
      if (earliest < earliest_service(session)) begin
        due_low[session] = earliest;
        due_at_horizon[session] = 0;
      end
    endfunction

    // A wheel insertion that may precede a write of the session: the slice may have inserted the session with
    // the old rate, whose row can fall before the write takes it out of the row again. The earliest service
    // of either rate holds, and the tick of the fall stays open.
    function void insert_wait(int session, longint tick_low, longint tick_high, longint reference,
                              longint level_low, longint level_high, bit doubt);
      int new_rate;
      int new_burst;
      longint earliest_old;

      if (doubt) begin
        new_rate = rate[session];
        new_burst = burst[session];
        rate[session] = write_old_rate[session];
        burst[session] = write_old_burst[session];
        wheel_insert(session, tick_low, tick_high, reference, level_low, level_high);
        earliest_old = earliest_service(session);
        rate[session] = new_rate;
        burst[session] = new_burst;
      end
      wheel_insert(session, tick_low, tick_high, reference, level_low, level_high);
      if (!doubt)
        return;
      hold_earliest(session, earliest_old);
      due_high_known[session] = 0;
      if (write_open[session]) begin
        write_old_known[session] = 1;
        write_earliest[session] = earliest_old;
      end
    endfunction

    function void set_quantum(int session, int bearer, int value);
      quantum[session*BEARERS + bearer] = value;
    endfunction

    function int effective_quantum(int session, int bearer);
      int value;

      value = quantum[session*BEARERS + bearer];
      return (value > QUANTUM_FLOOR) ? value : QUANTUM_FLOOR;
    endfunction

    // level after refill to a tick, without changing the state
    function longint level_at(int session, longint tick);
      longint refilled;

      refilled = level[session] + longint'(rate[session]) * (tick - last_tick[session]);
      if (refilled > burst[session])
        refilled = burst[session];
      return refilled;
    endfunction

    // lowest and highest level over the refresh histories still open
    function void level_range(int session, longint tick, output longint low, output longint high);
      longint value;

      low = level_at(session, tick);
      high = low;
      if (!uncertain[session])
        return;
      for (longint t = last_tick[session] + 1; t <= config_tick[session]; t++) begin
        value = level[session] + longint'(old_rate[session]) * (t - last_tick[session]);
        if (value > old_burst[session])
          value = old_burst[session];
        value += longint'(rate[session]) * (tick - t);
        if (value > burst[session])
          value = burst[session];
        if (value < low)
          low = value;
        if (value > high)
          high = value;
      end
    endfunction

    function void bucket_operation(int session, longint tick);
      longint low;
      longint high;

      if (tick < last_tick[session])
        fail($sformatf("session %0d operated at tick %0d before its last update %0d", session, tick, last_tick[session]));
      level_range(session, tick, low, high);
      if (uncertain[session] && low != high)
        inexact[session] = 1;
      uncertain[session] = 0;
      level[session] = level_at(session, tick);
      last_tick[session] = tick;
    endfunction

    function int backlog_total(int session);
      int total;

      total = unsure_count[session];
      for (int b = 0; b < BEARERS; b++)
        total += queued_count[session*BEARERS + b];
      return total;
    endfunction

    // How far the charges of passes in flight and of dequeues seen can leave the slice's level below the
    // model's: the model knows every charge
    function longint charge_spread(int session);
      return 0;
    endfunction

    // Ceiling of a need over a rate, as the wheel's divider gives it
    function longint ticks_to_refill(longint need, int session_rate);
      return (need + longint'(session_rate) - 1) / longint'(session_rate);
    endfunction

    // A session inserted into the wheel at a tick from tick_low to tick_high, at a level from level_low to
    // level_high at tick reference, falls due after min(WHEEL_HORIZON, ceil(need / rate)) ticks
    // (specification, section Timing wheel). The delay counts from the need at the read stage and is added to
    // the tick of the insertion, so a tick that passes between the two puts the fall a tick after the one at
    // which the refill covers the need: the latest fall counts the delay from tick_high.
    function void wheel_insert(int session, longint tick_low, longint tick_high, longint reference,
                               longint level_low, longint level_high);
      longint zero_low;
      longint zero_high;

      wait_state[session] = WAIT_WHEEL;
      due_high_known[session] = 1;
      due_at_horizon[session] = 1;
      if (rate[session] == 0) begin
        // Released at the horizon and inserted again until a rate is written
        due_high_known[session] = 0;
        due_low[session] = tick_low + WHEEL_HORIZON;
        due_high[session] = tick_high + WHEEL_HORIZON;
        return;
      end
      zero_low = (level_high >= 0) ? tick_low : reference + ticks_to_refill(-level_high, rate[session]);
      zero_high = (level_low >= 0) ? tick_high : tick_high + ticks_to_refill(-level_low, rate[session]);
      if (zero_low < tick_low)
        zero_low = tick_low;
      if (zero_high < tick_high)
        zero_high = tick_high;
      due_at_horizon[session] = zero_low >= tick_low + WHEEL_HORIZON;
      due_low[session] = (zero_low < tick_low + WHEEL_HORIZON) ? zero_low : tick_low + WHEEL_HORIZON;
      due_high[session] = (zero_high < tick_high + WHEEL_HORIZON) ? zero_high : tick_high + WHEEL_HORIZON;
      // A fall at the horizon can find the level still negative, and a pass that the slice may have
      // queued leaves the service open
      if (zero_high >= tick_low + WHEEL_HORIZON || level_gain[session] != 0)
        due_high_known[session] = 0;
    endfunction

    // Earliest tick at which a waiting session can be served: it falls due at due_low or later. Before the
    // horizon that is the tick at which the level returns to 0. At the horizon a load that finds the level
    // still negative inserts it again (at the horizon with rate 0); a rate written meanwhile refills from
    // the tick of the session's last operation.
    function longint earliest_service(int session);
      longint fall;
      longint low;
      longint high;
      int fall_rate;

      fall = due_low[session];
      if (!due_at_horizon[session])
        return fall;
      for (int step = 0; step < 64; step++) begin
        // A fall before an open configuration's tick refilled at the old rate
        fall_rate = rate[session];
        if (uncertain[session] && fall < config_tick[session]) begin
          fall_rate = old_rate[session];
          high = level[session] + longint'(fall_rate) * (fall - last_tick[session]);
          if (high > old_burst[session])
            high = old_burst[session];
        end
        else begin
          level_range(session, fall, low, high);
        end
        if (high >= 0)
          return fall;
        if (fall_rate == 0)
          fall += WHEEL_HORIZON;
        else if (ticks_to_refill(-high, fall_rate) < WHEEL_HORIZON)
          fall += ticks_to_refill(-high, fall_rate);
        else
          fall += WHEEL_HORIZON;
      end
      return fall;
    endfunction

    // The upper tick holds only for a session served at its first fall
    function bit served_at_first_fall(int session);
      longint low;
      longint high;

      level_range(session, due_high[session], low, high);
      return due_high_known[session] && low >= 0;
    endfunction

    // pass decision for a descriptor taken at a tick
    // Dequeues not yet seen can only lower the level, so a level that stays
    // at or above 0 after charging every queued descriptor decides a pass.
    function kind_t predict(int session, int bearer, longint tick);
      longint low;
      longint high;

      level_range(session, tick, low, high);
      if (unsure_count[session] != 0 || inexact[session])
        return KIND_UNSURE;
      if (high < 0)
        return KIND_QUEUE;
      if (queued_count[session*BEARERS + bearer] == 0 && low - queued_bytes[session] >= 0)
        return KIND_PASS;
      return KIND_UNSURE;
    endfunction

    function kind_t accept(logic [45:0] descriptor, int session, longint tick, longint cycle);
      entry_t entry;
      int handle;
      int index;
      longint low;
      longint high;

      handle = descriptor_handle(descriptor);
      entry.descriptor = descriptor;
      entry.session = session;
      entry.bearer = descriptor_bearer(descriptor);
      entry.length = descriptor_length(descriptor);
      entry.accept_cycle = cycle;
      entry.accept_tick = tick;
      entry.kind = predict(session, entry.bearer, tick);
      index = session*BEARERS + entry.bearer;

      if (entries.exists(handle))
        fail($sformatf("bench reused handle %0d while in flight", handle));

      // A pass while a write is open may be charged after the write's load
      if (entry.kind == KIND_PASS && write_open[session])
        write_pass_bytes[session] += entry.length;

      // A queued descriptor of a session with no backlog inserts the session into the wheel
      if (entry.kind == KIND_QUEUE && wait_state[session] == WAIT_IDLE && backlog_total(session) == 0) begin
        level_range(session, tick, low, high);
        insert_wait(session, tick, tick + insert_extra_ticks, tick, low - level_loss[session] - charge_spread(session),
                    high + level_gain[session], write_open[session]);
      end
      else if (entry.kind == KIND_PASS && wait_state[session] == WAIT_WHEEL) begin
        // A pass charges the level before the load finds it
        due_high_known[session] = 0;
      end
      else if (entry.kind == KIND_UNSURE) begin
        wait_state[session] = WAIT_UNKNOWN;
      end

      case (entry.kind)
        KIND_PASS: begin
          bucket_operation(session, tick);
          level[session] -= entry.length;
          passed_bytes[session] += entry.length;
          passed_total++;
        end
        KIND_QUEUE: begin
          queued_count[index]++;
          queued_bytes[session] += entry.length;
          queued_total++;
        end
        default: begin
          unsure_count[session]++;
          inexact[session] = 1;
          unsure_total++;
        end
      endcase

      entries[handle] = entry;
      pending[index].push_back(handle);
      accepted_total++;
      return entry.kind;
    endfunction

    // sliding-window AMBR bound over the release history
    function void check_window(int session, longint tick, int length);
      longint bytes;
      longint allowed;
      longint window;
      int count;

      history_tick[session].push_back(tick);
      history_bytes[session].push_back(length);
      while (history_tick[session].size() > 600) begin
        void'(history_tick[session].pop_front());
        void'(history_bytes[session].pop_front());
      end
      if (!check_conformance)
        return;

      bytes = 0;
      count = history_tick[session].size();
      for (int i = count - 1; i >= 0; i--) begin
        bytes += history_bytes[session][i];
        window = tick - history_tick[session][i];
        allowed = longint'(burst_bound[session]) + longint'(rate_bound[session]) * (window + conformance_extra_ticks) + length;
        if (bytes > allowed) begin
          fail($sformatf("session %0d released %0d B over ticks %0d..%0d, bound %0d B (burst %0d, rate %0d B/tick)",
                         session, bytes, history_tick[session][i], tick, allowed, burst_bound[session], rate_bound[session]));
          return;
        end
      end
    endfunction

    // deficit round-robin share between backlogged bearers of one session
    function void check_shares(int session, int bearer, int length);
      int index;
      int other_index;
      real limit;
      real step;

      index = session*BEARERS + bearer;
      if (length > longest_length[index])
        longest_length[index] = length;
      step = real'(length) / real'(effective_quantum(session, bearer));
      for (int other = 0; other < BEARERS; other++) begin
        if (other == bearer)
          continue;
        other_index = session*BEARERS + other;
        if (queued_count[other_index] == 0) begin
          service_difference[index*BEARERS + other] = 0.0;
          service_difference[other_index*BEARERS + bearer] = 0.0;
          continue;
        end
        service_difference[index*BEARERS + other] += step;
        service_difference[other_index*BEARERS + bearer] -= step;
        limit = 2.0 + real'(longest_length[index]) / real'(effective_quantum(session, bearer))
                    + real'(LENGTH_MAX) / real'(effective_quantum(session, other));
        if (service_difference[index*BEARERS + other] > limit)
          fail($sformatf("session %0d bearer %0d served %0.2f quanta more than backlogged bearer %0d (limit %0.2f)",
                         session, bearer, service_difference[index*BEARERS + other], other, limit));
      end
    endfunction

    // The first dequeue of a waiting session comes at or after the tick at which it falls due. The tick of a
    // release lies at or after the tick of its charge, so a release before the due tick was served early.
    function void check_release_tick(int session, int handle, longint tick, longint cycle);
      longint earliest;

      if (wait_state[session] != WAIT_WHEEL) begin
        if (wait_state[session] == WAIT_UNKNOWN)
          timing_unknown++;
        return;
      end
      earliest = earliest_service(session);
      served_earliest = earliest;
      served_first = 1;
      served_session = session;
      served_due_high = due_high[session];
      served_due_known = served_at_first_fall(session) && earliest == due_low[session];
      wait_state[session] = WAIT_SERVICE;
      if (!check_release_timing)
        return;
      timing_checked++;
      if (tick < earliest)
        fail($sformatf("cycle %0d: session %0d dequeued handle %0d at tick %0d, before the tick %0d at which it falls due",
                       cycle, session, handle, tick, earliest));
    endfunction

    // After a dequeue the scheduler keeps a session while its level is not negative and it has backlog, and
    // otherwise inserts it again with the need of that level. The slice charged the dequeue at a tick up to
    // conformance_extra_ticks before the release, and passes accepted and not yet released were charged
    // after it, so their lengths are added back. Without a cap at the burst the tick at which the level
    // returns to 0 does not depend on the tick of the charge; with one the slice's level can stand higher
    // by the rate for those ticks.
    function void after_dequeue(int session, longint tick, bit capped);
      longint after;
      longint slack;

      if (wait_state[session] != WAIT_SERVICE)
        return;
      if (inexact[session] || backlog_total(session) == 0) begin
        wait_state[session] = inexact[session] ? WAIT_UNKNOWN : WAIT_IDLE;
        return;
      end
      after = level[session] + passed_bytes[session];
      slack = longint'(rate[session]) * conformance_extra_ticks;
      // A dequeue charged before a write of the session may have been inserted with the old rate
      if (after < 0)
        insert_wait(session, tick - conformance_extra_ticks, tick + insert_extra_ticks, tick,
                    after - level_loss[session] - charge_spread(session),
                    (capped ? after + slack : after) + level_gain[session],
                    write_open[session] || tick <= write_doubt_until[session]);
      else if (after - slack < 0)
        wait_state[session] = WAIT_UNKNOWN;
    endfunction

    // a descriptor seen leaving; returns its predicted kind
    function kind_t record_release(logic [45:0] descriptor, int session, longint tick, longint cycle);
      int handle;
      int index;
      int head;
      entry_t entry;
      longint low;
      longint highest;
      bit capped;

      handle = descriptor_handle(descriptor);
      if (!entries.exists(handle)) begin
        fail($sformatf("cycle %0d: released descriptor %h (handle %0d) was never accepted or was released before",
                       cycle, descriptor, handle));
        return KIND_UNSURE;
      end
      entry = entries[handle];
      if (entry.descriptor !== descriptor)
        fail($sformatf("cycle %0d: handle %0d released as %h, accepted as %h", cycle, handle, descriptor, entry.descriptor));
      if (entry.session != session)
        fail($sformatf("cycle %0d: handle %0d released under session %0d, accepted under %0d", cycle, handle, session, entry.session));

      index = entry.session*BEARERS + entry.bearer;
      head = pending[index][0];
      if (head != handle) begin
        fail($sformatf("cycle %0d: session %0d bearer %0d released handle %0d ahead of handle %0d (order lost)",
                       cycle, entry.session, entry.bearer, handle, head));
        for (int i = 0; i < pending[index].size(); i++) begin
          if (pending[index][i] == handle) begin
            pending[index].delete(i);
            break;
          end
        end
      end
      else begin
        void'(pending[index].pop_front());
      end
      entries.delete(handle);
      released_total++;

      served_first = 0;
      if (entry.kind == KIND_QUEUE)
        check_release_tick(entry.session, handle, tick, cycle);

      case (entry.kind)
        KIND_QUEUE: begin
          queued_count[index]--;
          queued_bytes[entry.session] -= entry.length;
          dequeued_total++;
          // Add back passes not yet seen: a slice releases a session's descriptors in the order of
          // their charges, so those were charged after this dequeue, though charged here at acceptance.
          level_range(entry.session, tick, low, highest);
          highest += passed_bytes[entry.session];
          // The level is refilled to the release tick, which can lie conformance_extra_ticks after the charge.
          if (check_scheduler && !inexact[entry.session]
              && highest < -longint'(rate[entry.session]) * conformance_extra_ticks)
            fail($sformatf("cycle %0d: session %0d dequeued handle %0d at level %0d (negative)", cycle, entry.session, handle, highest));
          if (check_scheduler)
            check_shares(entry.session, entry.bearer, entry.length);
          capped = level_at(entry.session, tick) < level[entry.session] + longint'(rate[entry.session]) * (tick - last_tick[entry.session]);
          bucket_operation(entry.session, tick);
          level[entry.session] -= entry.length;
          after_dequeue(entry.session, tick, capped);
        end
        KIND_UNSURE: begin
          unsure_count[entry.session]--;
          bucket_operation(entry.session, tick);
          level[entry.session] -= entry.length;
          wait_state[entry.session] = WAIT_UNKNOWN;
        end
        default: begin
          passed_bytes[entry.session] -= entry.length;
        end
      endcase
      if (backlog_total(entry.session) == 0 && !inexact[entry.session])
        wait_state[entry.session] = WAIT_IDLE;

      check_window(entry.session, tick, entry.length);
      return entry.kind;
    endfunction

    function int in_flight();
      return entries.num();
    endfunction

    function int in_flight_session(int session);
      int total;

      total = 0;
      for (int b = 0; b < BEARERS; b++)
        total += pending[session*BEARERS + b].size();
      return total;
    endfunction

    function int queued_on(int session, int bearer);
      return queued_count[session*BEARERS + bearer];
    endfunction

    // conservation: every accepted descriptor released exactly once
    function void check_drained(string where);
      int shown;

      if (entries.num() == 0) begin
        $display("%s: conservation holds, %0d accepted, %0d released", where, accepted_total, released_total);
        return;
      end
      fail($sformatf("%s: %0d descriptors accepted and never released", where, entries.num()));
      shown = 0;
      foreach (entries[handle]) begin
        if (shown < 8)
          $display("  missing handle %0d session %0d bearer %0d length %0d kind %s accepted at cycle %0d tick %0d",
                   handle, entries[handle].session, entries[handle].bearer, entries[handle].length,
                   kind_name(entries[handle].kind), entries[handle].accept_cycle, entries[handle].accept_tick);
        shown++;
      end
    endfunction

    // exact level check against a value read back
    function void check_level(int session, longint tick, longint seen, string where);
      longint expected;

      if (inexact[session] || uncertain[session]) begin
        fail($sformatf("%s: session %0d level cannot be predicted (a decision or refresh was left open)", where, session));
        return;
      end
      if (level_at(session, tick) != level[session]) begin
        fail($sformatf("%s: bench read session %0d at tick %0d, not in the interval of its last operation (%0d)",
                       where, session, tick, last_tick[session]));
        return;
      end
      expected = level[session];
      if (seen != expected)
        fail($sformatf("%s: session %0d level %0d, expected %0d", where, session, seen, expected));
    endfunction
  endclass

endpackage
