// Liger-AMBR top-level testbench

module ambr_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ambr_ref_pkg::*;

  localparam int SLICES = 8;
  localparam int RESET_STRETCH = 16;
  localparam int FIRST_DESCRIPTOR_CYCLES = 330;
  localparam int FIRST_SLICE_ACCESS_CYCLES = 340;
  localparam int FIRST_GLOBAL_ACCESS_CYCLES = 32;
  localparam int AXI_TIMEOUT = 3000;
  localparam int PB_WORDS = 18;
  // Longest time from a slice's read of its tick count for a charge to out_data with out_ready high
  // (specification, section AMBR conformance): 5 stages, and 8 slots a round for each descriptor ahead
  // in the slice's egress FIFO (3), under its egress credits (4) and under its column's east credits (3)
  localparam int RELEASE_DELAY_MAX = 5 + SLICES * (3 + 4 + 3);
  // TICKS counts a tick 2 cycles before the slices do, and the bench counts it 2 cycles before TICKS
  localparam int RELEASE_TICK_LAG = 2 + 2;
  localparam int RESET_TICK_PERIOD = 900;
  // Release timing of a waiting session's first dequeue at out_data, with out_ready high (specification,
  // section Timing wheel), counted from the slice's tick at which it falls due: the first cycle in which
  // the slice counts that tick, 2 cycles after the tick at its port. Without contention it takes a take 2
  // (the due bitmap is searched in that cycle and the load issues 2 cycles later), a load 3 (read, loop and
  // write stages, the dequeue issuing in the last), a dequeue 4 (three stages and the slice's output
  // register) and the top's column register and output skid 2. A resumed visit whose deficit does not cover
  // the head packet adds 7: that dequeue's three stages, then the switch, which issues a cycle later, and
  // its three stages. A descriptor that finds its column's K = 3 east credits taken waits for K + 1 grants
  // of its column, the first for a credit and the last its own, each within a round of 8 slots.
  localparam int SERVICE_TAKE = 2;
  localparam int SERVICE_LOAD = 3;
  localparam int SERVICE_DEQUEUE = 4;
  localparam int SERVICE_TOP = 2;
  localparam int SERVICE_VISIT_END = 7;
  localparam int SERVICE_ROUNDS = (3 + 1) * SLICES;
  localparam int SERVICE_BASE = SERVICE_TAKE + SERVICE_LOAD + SERVICE_DEQUEUE + SERVICE_TOP + SERVICE_VISIT_END + SERVICE_ROUNDS;
  // Each session that the scheduler takes ahead of it costs a take, one every other cycle, and can issue up
  // to four operations that release nothing (its load, a dequeue that ends its open visit, the switch and a
  // dequeue at a level that a pass has turned negative), of which the switch can hold a bearer port for a
  // cycle at its write stage. Every other operation that the slice issues meanwhile and that releases
  // nothing (the tick's refresh, configuration operations, enqueues that queue) takes an issue cycle and
  // can hold a port for one more. Writes issued in the 3 cycles before the tick can hold a port for 3.
  localparam int SERVICE_PER_TAKE = 2 + 4 + 1;
  localparam int SERVICE_PER_OPERATION = 2;
  localparam int SERVICE_PORT_BEFORE = 3;
  // Descriptors that a slice can hold between acceptance and issue: its input FIFO's credits and the top's
  // ingress skid
  localparam int SERVICE_UNISSUED = 8 + 2;

  // Cycles from an acceptance to the wheel insertion of its descriptor at the slice's divider: the top's
  // ingress 2, the slice's input FIFO and read stage 3, the loop and write stages 2, the divider 4, and 5
  // of margin; from a dequeue's release, which comes after its write stage, the divider 4 and 4 of margin
  localparam int INSERT_CYCLES = 2 + 3 + 2 + 4 + 5;
  localparam int RELEASE_INSERT_CYCLES = 4 + 4;
  // Cycles from the answer of a SESSION_CONFIG write to the wheel insertion of the load that the write causes,
  // as the write stage lies before the answer: a take 2, the load's issue and stages 4, the divider 4, and 4
  // of margin
  localparam int REWRITE_INSERT_CYCLES = 2 + 4 + 4 + 4;

  // design ports
  logic         clk;
  logic         axi_clk;
  logic         rst_n;
  logic         in_valid;
  logic         in_ready;
  logic [45:0]  in_data;
  logic         out_valid;
  logic         out_ready;
  logic [45:0]  out_data;
  logic [575:0] pb_in;
  logic [575:0] pb_out;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [15:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [15:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  ambr_top dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .pb_in         (pb_in),
    .pb_out        (pb_out),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  ambr_ref model;

  // run control
  string  test_name;
  real    period_ns;
  int     period_ps;
  real    high_ns;
  real    low_ns;
  real    settle_ns;
  longint cycle;
  longint watchdog_cycles;
  int     bench_errors;
  bit     run_complete;
  bit     axi_phase;

  // reset
  bit     reset_hold;
  bit     reset_applied;
  bit     reset_seen;
  longint reset_low_cycle;
  longint reset_release_cycle;
  longint first_ready_cycle;

  // ingress
  logic [45:0] send_queue [$];
  bit          presenting;
  logic [45:0] presented;
  bit          ingress_enable;
  longint      present_from;
  longint      accepted_count;
  longint      last_accept_cycle;
  longint      ready_low_run;
  longint      ready_low_longest;
  int          next_handle;
  bit          fair_mode;
  int          fair_slices [$];
  int          fair_sessions;
  int          in_flight_slice [SLICES];
  longint      accepted_slice [SLICES];

  // egress
  int          ready_mode;
  int          ready_percent;
  bit          previous_stall;
  logic [45:0] previous_data;
  longint      released_count;
  longint      released_slice [SLICES];
  longint      window_start;
  longint      window_end;
  longint      window_accepts;
  longint      window_releases;
  bit          track_fairness;
  longint      fair_count [SLICES];
  longint      latency_max;
  int          latency_samples;
  int          release_bearers [CONTEXTS][$];
  longint      context_accept_cycle [CONTEXTS];
  longint      context_release_cycle [CONTEXTS];
  int          context_releases [CONTEXTS];

  // bearer configuration as written
  int          quantum_written [CONTEXTS*BEARERS];
  int          select_written [CONTEXTS*BEARERS];

  // deficit round-robin order of one session
  int          drr_lengths [BEARERS][$];
  int          drr_quanta [BEARERS];
  int          drr_order [$];

  // time base estimate
  int          tick_period;
  longint      tick_origin_cycle;
  longint      tick_origin;
  bit          tick_known;
  bit          tick_switch_pending;
  longint      tick_switch_cycle;
  int          tick_next_period;
  bit          release_ticks_pending;
  longint      release_ticks_cycle;

  // passing descriptors of each slice in the order of acceptance, and the later ones that left first
  int          pass_order [SLICES][$];
  int          overtaken_by [int];
  bit          sure_pass [int];
  bit          capped_pass [int];
  longint      capped_ticks [CONTEXTS][$];
  longint      capped_loss [CONTEXTS];
  longint      order_checked;

  // release timing of waiting sessions
  longint      last_stall_cycle;
  longint      service_upper_checked;
  longint      service_delay_max;
  longint      service_gap_max;
  longint      service_delay_bound;
  longint      service_gap_bound;
  longint      service_margin_min;
  int          service_ahead [int];
  longint      service_ahead_due [int];
  longint      slice_access_cycles [SLICES][$];
  longint      slice_accept_cycles [SLICES][$];
  longint      slice_release_cycles [SLICES][$];
  longint      slice_release_accepts [SLICES][$];
  bit          slice_access_writes [SLICES][$];
  longint      slice_last_release [SLICES];
  bit          waiting_sessions [int];
  longint      recent_accepts [SLICES][$];
  longint      wheel_loss [CONTEXTS];
  int          open_pass [int];
  longint      open_pass_bytes [CONTEXTS];
  int          served_order [SLICES][$];
  bit          timing_trace;

  // packet-buffer bus
  logic [575:0] pb_history [3];
  longint       pb_driven;

  // AXI master: one write engine and one read engine
  bit          write_pending;
  int          write_state;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [1:0]  write_response;
  bit          write_done;
  bit          aw_taken;
  bit          w_taken;
  bit          read_pending;
  int          read_state;
  logic [15:0] read_address;
  logic [31:0] read_data;
  logic [1:0]  read_response;
  bit          read_done;
  bit          ar_taken;
  longint      read_taken_cycle;
  longint      write_taken_cycle;
  int          response_delay;

  // clocks: axi_clk toggles on every rising edge of clk
  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    settle_ns = real'((period_ps - period_ps / 2) / 2) / 1000.0;
    clk = 0;
    axi_clk = 0;
    forever begin
      #(low_ns);
      clk = 1;
      axi_clk = !axi_clk;
      #(high_ns);
      clk = 0;
    end
  end

  // watchdog
  initial begin
    watchdog_cycles = 200000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle >= watchdog_cycles);
    bench_errors++;
    $display("ERROR watchdog: run %s still going at cycle %0d", test_name, cycle);
    $finish;
  end

  // The design's assertions apply from the first reset on. Registers that start at random, as in sign-off's
  // gate-level runs, leave the registered resets that disable them unknown until the reset has reached them.
  initial
    $assertoff;

  // a run stops at the first flood of errors to keep the time budget
  function automatic void bench_fail(string message);
    bench_errors++;
    if (bench_errors <= 40)
      $display("ERROR [%0d] %s", cycle, message);
    if (bench_errors + model.errors > 100) begin
      $display("run %s stopped after %0d errors", test_name, bench_errors + model.errors);
      $finish;
    end
  endfunction

  // Ticks between a charge and its release at out_data, from the specification's bound in cycles.
  // Without a known tick phase the bench's tick count can lose one tick against the design's.
  function automatic void set_release_ticks(int period);
    model.conformance_extra_ticks = (RELEASE_DELAY_MAX + RELEASE_TICK_LAG + period - 1) / period + (tick_known ? 0 : 1);
    // The tick of a release is held against a session's due tick only while the bench knows the tick
    model.check_release_timing = tick_known;
  endfunction

  // Cycle at which the bench's tick count reaches a tick, under the running period
  function automatic longint tick_cycle(longint tick);
    return tick_origin_cycle + (tick - tick_origin) * tick_period;
  endfunction

  // Slice's tick at which a waiting session falls due at the latest, RELEASE_TICK_LAG cycles after the
  // bench's, or -1 where no upper bound applies. The bound holds while out_ready stays high.
  function automatic longint service_start(int context_number);
    longint due_cycle;

    if (model.wait_state[context_number] != WAIT_WHEEL || !model.due_high_known[context_number] || !tick_known
        || tick_switch_pending || model.due_high[context_number] < tick_origin)
      return -1;
    due_cycle = tick_cycle(model.due_high[context_number]) + RELEASE_TICK_LAG;
    if (last_stall_cycle >= due_cycle - 2 * RELEASE_DELAY_MAX)
      return -1;
    return due_cycle;
  endfunction

  // Ticks by which a wheel insertion, or the charge of a pass, that starts at the bench's acceptance or
  // release now can fall after the bench's tick: it reaches the slice's divider a number of cycles later,
  // plus up to 4 cycles for each descriptor that the slice took in the last 32 cycles, and the slice
  // counts a tick RELEASE_TICK_LAG cycles after the bench
  function automatic int insertion_ticks(int slice, int cycles);
    longint phase;
    longint later;

    while (recent_accepts[slice].size() > 0 && recent_accepts[slice][0] < cycle - 32)
      void'(recent_accepts[slice].pop_front());
    if (!tick_known || tick_switch_pending || tick_period <= 0)
      return 2;
    phase = (cycle - tick_origin_cycle) % tick_period;
    later = phase + cycles + 4 * recent_accepts[slice].size() - RELEASE_TICK_LAG;
    return (later < 0) ? 0 : int'(later / tick_period);
  endfunction

  // Keep the set of sessions that wait in the wheel after the model has taken an acceptance or release
  function automatic void note_waiting(int context_number);
    if (model.wait_state[context_number] == WAIT_WHEEL)
      waiting_sessions[context_number] = 1;
    else if (waiting_sessions.exists(context_number))
      waiting_sessions.delete(context_number);
  endfunction

  // Slice whose window holds an AXI address, or -1
  function automatic int access_slice(logic [15:0] address);
    return (address >= 16'h1000 && address < 16'h9000) ? int'(address[15:12]) - 1 : -1;
  endfunction

  // Configuration accesses of a slice whose operation can lie at or after a cycle: those answered since,
  // and the one open on each AXI engine
  function automatic int accesses_since(int slice, longint since, bit session_writes);
    int count;

    count = 0;
    for (int i = 0; i < slice_access_cycles[slice].size(); i++)
      if (slice_access_cycles[slice][i] >= since && (!session_writes || slice_access_writes[slice][i]))
        count++;
    if (write_state != 0 && access_slice(write_address) == slice
        && (!session_writes || write_address[11:2] < 10'(WORD_OVERHEAD) && !write_address[2]))
      count++;
    if (read_state != 0 && access_slice(read_address) == slice && !session_writes)
      count++;
    return count;
  endfunction

  // Keep the answer cycle of each access to a slice window for the release timing, 20,000 cycles back
  function automatic void note_access(logic [15:0] address, bit write);
    int slice;

    slice = access_slice(address);
    if (slice < 0)
      return;
    while (slice_access_cycles[slice].size() > 0 && slice_access_cycles[slice][0] < cycle - 20000) begin
      void'(slice_access_cycles[slice].pop_front());
      void'(slice_access_writes[slice].pop_front());
    end
    slice_access_cycles[slice].push_back(cycle);
    slice_access_writes[slice].push_back(write && address[11:2] < 10'(WORD_OVERHEAD) && !address[2]);
  endfunction

  // Ticks that the slice has counted since a due cycle
  function automatic longint service_ticks(longint due_cycle);
    return (cycle > due_cycle) ? (cycle - due_cycle) / tick_period : 0;
  endfunction

  // Sessions that the scheduler can take ahead of a waiting session from its due cycle to now. A session
  // leaves the due bitmap when it is taken, and comes back only on a tick (its row falls, or its insertion
  // meets the falling row) or on a SESSION_CONFIG write, so each session is taken at most once a tick and
  // once more for each such write. The bench does not know which sessions the slice holds in its wheel:
  // it counts every other session of the slice that the model does not know to be idle, or that has a
  // pass in doubt, once for each tick since the due cycle.
  function automatic int service_takes(int context_number, longint due_cycle);
    int slice;
    int other;
    int busy;
    int takes;

    slice = slice_of_context(context_number);
    busy = 0;
    for (int s = 0; s < SESSIONS_PER_SLICE; s++) begin
      other = context_of(slice, s);
      if (other != context_number && (model.wait_state[other] != WAIT_IDLE || open_pass_bytes[other] != 0))
        busy++;
    end
    takes = busy * int'(1 + service_ticks(due_cycle)) + accesses_since(slice, due_cycle, 1);
    // The count can only grow during a wait: a session served meanwhile was taken ahead
    if (service_ahead.exists(context_number) && service_ahead_due[context_number] == due_cycle
        && service_ahead[context_number] > takes)
      takes = service_ahead[context_number];
    service_ahead[context_number] = takes;
    service_ahead_due[context_number] = due_cycle;
    return takes;
  endfunction

  // Acceptance and release order of each slice, 20,000 cycles back. A slice issues the enqueues of its
  // descriptors in the order of their acceptance, so a release shows that every descriptor of its slice
  // accepted before it has been issued.
  function automatic void note_accept_order(int slice);
    while (slice_accept_cycles[slice].size() > 0 && slice_accept_cycles[slice][0] < cycle - 20000)
      void'(slice_accept_cycles[slice].pop_front());
    slice_accept_cycles[slice].push_back(cycle);
  endfunction

  function automatic void note_release_order(int slice, longint accept_cycle);
    longint latest;

    while (slice_release_cycles[slice].size() > 0 && slice_release_cycles[slice][0] < cycle - 20000) begin
      void'(slice_release_cycles[slice].pop_front());
      void'(slice_release_accepts[slice].pop_front());
    end
    latest = accept_cycle;
    if (slice_release_accepts[slice].size() > 0 && slice_release_accepts[slice][$] > latest)
      latest = slice_release_accepts[slice][$];
    slice_release_cycles[slice].push_back(cycle);
    slice_release_accepts[slice].push_back(latest);
  endfunction

  // Enqueues that a slice can issue from a cycle to now: its descriptors accepted after the latest one
  // released before that cycle, and never more than those it can hold unissued and those accepted since
  function automatic int enqueues_since(int slice, longint since);
    longint issued;
    int after;
    int recent;

    issued = -1;
    for (int i = slice_release_cycles[slice].size() - 1; i >= 0; i--) begin
      if (slice_release_cycles[slice][i] < since) begin
        issued = slice_release_accepts[slice][i];
        break;
      end
    end
    after = 0;
    recent = 0;
    for (int i = 0; i < slice_accept_cycles[slice].size(); i++) begin
      if (slice_accept_cycles[slice][i] > issued)
        after++;
      if (slice_accept_cycles[slice][i] >= since)
        recent++;
    end
    return (after < SERVICE_UNISSUED + recent) ? after : SERVICE_UNISSUED + recent;
  endfunction

  // B of a wait as it stands now: the service without contention and its worst cases, the sessions taken
  // ahead, and the operations that release nothing: a refresh a tick, the configuration operations of the
  // slice and its enqueues since the due cycle
  function automatic longint service_bound(int context_number, longint due_cycle);
    int slice;
    longint operations;

    slice = slice_of_context(context_number);
    operations = 1 + service_ticks(due_cycle) + accesses_since(slice, due_cycle, 0) + enqueues_since(slice, due_cycle);
    return SERVICE_BASE + SERVICE_PORT_BEFORE + SERVICE_PER_TAKE * service_takes(context_number, due_cycle)
           + SERVICE_PER_OPERATION * operations;
  endfunction

  // Last cycle in which a waiting session's first dequeue may leave: B cycles after its due cycle, or G
  // cycles after its slice's last release since then, whichever is later. G is B without the top's egress
  // path, which the release that G counts from passed too.
  function automatic longint service_deadline(int context_number, longint due_cycle, output longint bound);
    int slice;
    longint deadline;

    slice = slice_of_context(context_number);
    bound = service_bound(context_number, due_cycle);
    deadline = due_cycle + bound;
    if (slice_last_release[slice] >= due_cycle && slice_last_release[slice] + bound - SERVICE_TOP > deadline)
      deadline = slice_last_release[slice] + bound - SERVICE_TOP;
    return deadline;
  endfunction

  // Upper bound of the release timing, in every cycle, on every session that has fallen due and waits for
  // its first dequeue. No bound is below SERVICE_BASE cycles. Each wait fails once.
  function automatic void check_service_gaps();
    longint due_cycle;
    longint deadline;
    longint bound;
    int slice;
    int late [$];

    foreach (waiting_sessions[context_number]) begin
      due_cycle = service_start(context_number);
      if (due_cycle < 0 || cycle <= due_cycle + SERVICE_BASE)
        continue;
      deadline = service_deadline(context_number, due_cycle, bound);
      if (cycle > deadline) begin
        slice = slice_of_context(context_number);
        bench_fail($sformatf("session %0d fell due at tick %0d and waits %0d cycles after it: over B = %0d cycles (%0d sessions can be taken ahead) and G = %0d cycles after slice %0d's last release (%0d cycles ago)",
                             context_number, model.due_high[context_number], cycle - due_cycle, bound,
                             service_ahead[context_number], bound - SERVICE_TOP, slice,
                             (slice_last_release[slice] >= due_cycle) ? cycle - slice_last_release[slice] : cycle - due_cycle));
        late.push_back(context_number);
      end
    end
    foreach (late[i])
      waiting_sessions.delete(late[i]);
  endfunction

  // The first dequeue of a waiting session, for the figures: its wait from the due cycle, its gap after
  // the slice's last release since then, and the margin to its deadline
  function automatic void note_service(int slice, int context_number);
    longint due_cycle;
    longint deadline;
    longint bound;
    longint gap;

    if (!waiting_sessions.exists(context_number) || !model.entries.exists(descriptor_handle(out_data))
        || model.entries[descriptor_handle(out_data)].kind != KIND_QUEUE)
      return;
    due_cycle = service_start(context_number);
    if (due_cycle < 0)
      return;
    deadline = service_deadline(context_number, due_cycle, bound);
    gap = (slice_last_release[slice] >= due_cycle) ? cycle - slice_last_release[slice] : -1;
    service_upper_checked++;
    if (cycle - due_cycle > service_delay_max) begin
      service_delay_max = cycle - due_cycle;
      service_delay_bound = bound;
    end
    if (gap > service_gap_max) begin
      service_gap_max = gap;
      service_gap_bound = bound - SERVICE_TOP;
    end
    if (deadline - cycle < service_margin_min)
      service_margin_min = deadline - cycle;
    if (timing_trace)
      $display("TIMING session %0d slice %0d due %0d delay %0d gap %0d bound %0d ahead %0d margin %0d", context_number, slice,
               model.due_high[context_number], cycle - due_cycle, gap, bound, service_ahead[context_number], deadline - cycle);
  endfunction

  // Take a new tick period at the tick where the design takes it
  function automatic void update_tick_schedule();
    if (tick_switch_pending && cycle >= tick_switch_cycle) begin
      tick_origin += (tick_switch_cycle - tick_origin_cycle) / tick_period;
      tick_origin_cycle = tick_switch_cycle;
      tick_period = tick_next_period;
      tick_switch_pending = 0;
    end

    // Descriptors charged under the old period have left once the longest delay has passed
    if (release_ticks_pending && !tick_switch_pending && cycle >= release_ticks_cycle) begin
      set_release_ticks(tick_period);
      release_ticks_pending = 0;
    end
  endfunction

  // The design restarts its ticks from reset at the reset period. The bench counts a tick 2 cycles
  // before TICKS, so that the tick of an acceptance is the slice's tick at its read stage.
  function automatic void restart_ticks();
    tick_period = RESET_TICK_PERIOD;
    tick_origin = 0;
    tick_origin_cycle = cycle + RESET_STRETCH + 3;
    tick_known = 1;
    tick_switch_pending = 0;
    release_ticks_pending = 0;
    set_release_ticks(tick_period);
  endfunction

  function automatic void clear_slice_order();
    for (int n = 0; n < SLICES; n++) begin
      pass_order[n].delete();
      slice_accept_cycles[n].delete();
      slice_release_cycles[n].delete();
      slice_release_accepts[n].delete();
    end
    overtaken_by.delete();
    sure_pass.delete();
    capped_pass.delete();
    for (int c = 0; c < CONTEXTS; c++) begin
      capped_ticks[c].delete();
      capped_loss[c] = 0;
    end
    waiting_sessions.delete();
    for (int n = 0; n < SLICES; n++)
      recent_accepts[n].delete();
    for (int c = 0; c < CONTEXTS; c++) begin
      wheel_loss[c] = 0;
      open_pass_bytes[c] = 0;
    end
    open_pass.delete();
  endfunction

  // The model charges a pass at its acceptance tick. A slice that charges it at a later tick, with the
  // level at the burst, loses the refill of the ticks between, so the model's level can stand above the
  // slice's by the rate times those ticks. A later pass of the session is charged later still, which
  // bounds the ticks by those since the capped pass was accepted, or until it left. A pass is sure when
  // the model's level covers that loss.
  function automatic bit pass_is_sure(int context_number, longint tick);
    longint low;
    longint high;
    longint loss;

    if (!tick_known)
      return 0;
    loss = capped_loss[context_number];
    if (capped_ticks[context_number].size() > 0
        && longint'(model.rate_bound[context_number]) * (tick - capped_ticks[context_number][0]) > loss)
      loss = longint'(model.rate_bound[context_number]) * (tick - capped_ticks[context_number][0]);
    model.level_range(context_number, tick, low, high);
    return low - model.queued_bytes[context_number] - loss >= 0;
  endfunction

  // The refill that capped passes lost, for the model's due ticks: the slice's level can stand below the
  // model's by it. A session whose level reaches its burst by that much more in the model is at the burst
  // in the slice too, and the loss is gone.
  function automatic void note_capped_refill(int context_number, longint tick);
    if (wheel_loss[context_number] == 0 || model.uncertain[context_number])
      return;
    if (model.level[context_number] + longint'(model.rate[context_number]) * (tick - model.last_tick[context_number])
        - wheel_loss[context_number] >= longint'(model.burst[context_number]))
      wheel_loss[context_number] = 0;
  endfunction

  function automatic bit pass_is_capped(int context_number, longint tick);
    longint low;
    longint high;

    model.level_range(context_number, tick, low, high);
    return high >= longint'(model.burst[context_number]);
  endfunction

  // Count the refill that a capped pass may have lost
  function automatic void note_capped_release(int context_number, int handle, longint accept_tick, longint tick);
    longint loss;

    if (!capped_pass.exists(handle))
      return;
    capped_pass.delete(handle);
    void'(capped_ticks[context_number].pop_front());
    loss = longint'(model.rate_bound[context_number]) * (tick - accept_tick);
    if (!tick_known)
      loss = longint'(LENGTH_MAX) * 1024;
    if (loss > capped_loss[context_number])
      capped_loss[context_number] = loss;
  endfunction

  function automatic longint tick_estimate();
    update_tick_schedule();
    if (tick_period <= 0)
      return 0;
    return tick_origin + (cycle - tick_origin_cycle) / tick_period;
  endfunction

  // pin driver: inputs change at the falling edge of clk, outputs are read before the next rising edge
  always begin
    @(negedge clk);
    cycle++;
    axi_phase = !axi_clk;
    drive_inputs();
    #(settle_ns);
    sample_outputs();
  end

  function automatic logic [45:0] fair_descriptor();
    int best;
    int slice;
    int session;

    best = fair_slices[0];
    foreach (fair_slices[i])
      if (in_flight_slice[fair_slices[i]] < in_flight_slice[best])
        best = fair_slices[i];
    slice = best;
    session = open_session($urandom_range(fair_sessions - 1, 0));
    next_handle = (next_handle + 1) & 20'hFFFFF;
    return make_descriptor(context_of(slice, session), 0, next_handle, 64);
  endfunction

  task automatic drive_inputs();
    logic [575:0] bus;

    // packet-buffer bus runs in and out of reset
    for (int i = 0; i < PB_WORDS; i++)
      bus[32*i +: 32] = $urandom();
    pb_in = bus;
    pb_history[2] = pb_history[1];
    pb_history[1] = pb_history[0];
    pb_history[0] = bus;
    pb_driven++;

    reset_applied = !rst_n;
    rst_n = !reset_hold;
    if (reset_hold) begin
      if (!reset_applied)
        reset_low_cycle = cycle;
      first_ready_cycle = 0;
      in_valid = 0;
      presenting = 0;
      out_ready = 0;
      previous_stall = 0;
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_arvalid = 0;
      write_state = 0;
      read_state = 0;
      write_pending = 0;
      read_pending = 0;
      return;
    end
    if (reset_applied)
      reset_release_cycle = cycle;

    // ingress
    if (!presenting && ingress_enable && cycle >= present_from) begin
      if (fair_mode) begin
        presented = fair_descriptor();
        presenting = 1;
      end
      else if (send_queue.size() > 0) begin
        presented = send_queue.pop_front();
        presenting = 1;
      end
    end
    in_valid = presenting;
    in_data = presenting ? presented : 46'($urandom());

    // egress
    case (ready_mode)
      0: out_ready = 1;
      1: out_ready = cycle[0];
      default: out_ready = $urandom_range(99, 0) < ready_percent;
    endcase

    // AXI channels change only ahead of a rising edge of axi_clk
    if (axi_phase)
      drive_axi();
  endtask

  task automatic drive_axi();
    // write engine: 0 idle, 1 address and data, 2 response
    case (write_state)
      0: begin
        if (write_pending) begin
          s_axi_awvalid = 1;
          s_axi_awaddr = write_address;
          s_axi_wvalid = 1;
          s_axi_wdata = write_data;
          s_axi_wstrb = write_strobe;
          aw_taken = 0;
          w_taken = 0;
          write_state = 1;
        end
      end
      1: begin
        s_axi_awvalid = !aw_taken;
        s_axi_wvalid = !w_taken;
        if (aw_taken && w_taken)
          write_state = 2;
      end
      default: begin
      end
    endcase
    s_axi_bready = (response_delay == 0) || ($urandom_range(99, 0) < 40);

    // read engine: 0 idle, 1 address, 2 response
    case (read_state)
      0: begin
        if (read_pending) begin
          s_axi_arvalid = 1;
          s_axi_araddr = read_address;
          ar_taken = 0;
          read_state = 1;
        end
      end
      1: begin
        s_axi_arvalid = !ar_taken;
        if (ar_taken)
          read_state = 2;
      end
      default: begin
      end
    endcase
    s_axi_rready = (response_delay == 0) || ($urandom_range(99, 0) < 40);
  endtask

  task automatic sample_outputs();
    int slice;
    int handle;
    longint accept_tick;
    bit sure;
    bit capped;
    int late_ticks;
    bit wheel_sure;
    longint wheel_low;
    longint wheel_high;
    kind_t kind;

    if (!reset_applied && !reset_seen)
      return;
    reset_seen = 1;
    update_tick_schedule();

    // packet-buffer bus, two cycles late, in and out of reset
    if (pb_driven > 3 && pb_out !== pb_history[2])
      bench_fail($sformatf("pb_out differs from pb_in two cycles earlier in %0d bits", $countones(pb_out ^ pb_history[2])));

    // nothing is taken or given while the stretched reset holds the block
    if (reset_applied || (!rst_n) || (reset_release_cycle > 0 && cycle <= reset_release_cycle + RESET_STRETCH)) begin
      if (reset_applied && cycle >= reset_low_cycle + 8) begin
        if (in_ready !== 1'b0 || out_valid !== 1'b0 || s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 ||
            s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
          bench_fail($sformatf("ready or valid high in reset: in_ready %b out_valid %b awready %b wready %b arready %b bvalid %b rvalid %b",
                               in_ready, out_valid, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
      if (!reset_applied && rst_n && (in_ready !== 1'b0 || out_valid !== 1'b0 || s_axi_awready !== 1'b0 ||
          s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
        bench_fail($sformatf("ready or valid high %0d cycles after reset, inside the stretch", cycle - reset_release_cycle));
      if (reset_applied || !rst_n)
        return;
    end

    // ingress acceptance at the coming edge
    if ($isunknown(in_ready))
      bench_fail("in_ready unknown");
    if (in_ready === 1'b1 && first_ready_cycle == 0) begin
      first_ready_cycle = cycle;
      if (cycle - reset_release_cycle < 250)
        bench_fail($sformatf("in_ready high %0d cycles after reset, before the slices' init", cycle - reset_release_cycle));
    end
    if (in_valid && in_ready === 1'b1) begin
      handle = descriptor_handle(presented);
      sure = pass_is_sure(descriptor_context(presented), tick_estimate());
      capped = pass_is_capped(descriptor_context(presented), tick_estimate());
      // The wheel's due tick can come later by the refill that capped passes lose when the slice charges
      // them a tick after their acceptance, and the insertion itself can take a later tick
      late_ticks = insertion_ticks(slice_of_context(descriptor_context(presented)), INSERT_CYCLES);
      note_capped_refill(descriptor_context(presented), tick_estimate());
      model.level_range(descriptor_context(presented), tick_estimate(), wheel_low, wheel_high);
      wheel_sure = tick_known && wheel_low - model.queued_bytes[descriptor_context(presented)]
                   - wheel_loss[descriptor_context(presented)] >= 0;
      model.insert_extra_ticks = late_ticks;
      model.level_loss[descriptor_context(presented)] = wheel_loss[descriptor_context(presented)];
      model.level_gain[descriptor_context(presented)] = open_pass_bytes[descriptor_context(presented)];
      recent_accepts[slice_of_context(descriptor_context(presented))].push_back(cycle);
      note_accept_order(slice_of_context(descriptor_context(presented)));
      kind = model.accept(presented, descriptor_context(presented), tick_estimate(), cycle);
      // A pass whose level does not cover the refill that capped passes may have lost can be queued in
      // the slice, which then stands above the model's level
      if (kind == KIND_PASS && !wheel_sure) begin
        open_pass[handle] = descriptor_length(presented);
        open_pass_bytes[descriptor_context(presented)] += descriptor_length(presented);
      end
      if (kind == KIND_PASS && capped && late_ticks > 0
          && longint'(model.rate_bound[descriptor_context(presented)]) * late_ticks > wheel_loss[descriptor_context(presented)])
        wheel_loss[descriptor_context(presented)] = longint'(model.rate_bound[descriptor_context(presented)]) * late_ticks;
      note_waiting(descriptor_context(presented));
      if (timing_trace)
        $display("ACCEPT [%0d] handle %0d session %0d kind %s tick %0d phase %0d", cycle, handle, descriptor_context(presented),
                 kind_name(kind), tick_estimate(), (cycle - tick_origin_cycle) % tick_period);
      context_accept_cycle[descriptor_context(presented)] = cycle;
      slice = slice_of_context(descriptor_context(presented));
      if (kind == KIND_PASS) begin
        pass_order[slice].push_back(handle);
        sure_pass[handle] = sure;
        if (capped) begin
          capped_pass[handle] = 1;
          capped_ticks[descriptor_context(presented)].push_back(tick_estimate());
        end
      end
      in_flight_slice[slice]++;
      accepted_slice[slice]++;
      presenting = 0;
      accepted_count++;
      last_accept_cycle = cycle;
      if (cycle >= window_start && cycle < window_end)
        window_accepts++;
    end
    if (in_valid && in_ready !== 1'b1) begin
      ready_low_run++;
      if (ready_low_run > ready_low_longest)
        ready_low_longest = ready_low_run;
    end
    else begin
      ready_low_run = 0;
    end

    check_service_gaps();

    // egress: a valid stays up with its data until it is taken
    if ($isunknown(out_valid))
      bench_fail("out_valid unknown");
    if (previous_stall && (out_valid !== 1'b1 || out_data !== previous_data))
      bench_fail($sformatf("out_valid or out_data changed without a transfer: was %h, now valid %b data %h",
                           previous_data, out_valid, out_data));
    if (out_valid === 1'b1 && !previous_stall)
      note_first_valid();
    if (out_valid === 1'b1 && out_ready) begin
      slice = slice_of_context(descriptor_context(out_data));
      handle = descriptor_handle(out_data);
      accept_tick = model.entries.exists(handle) ? model.entries[handle].accept_tick : -1;
      note_service(slice, descriptor_context(out_data));
      note_release_order(slice, model.entries.exists(handle) ? model.entries[handle].accept_cycle : -1);
      slice_last_release[slice] = cycle;
      model.insert_extra_ticks = insertion_ticks(slice, RELEASE_INSERT_CYCLES);
      model.level_loss[descriptor_context(out_data)] = wheel_loss[descriptor_context(out_data)];
      if (open_pass.exists(handle)) begin
        open_pass_bytes[descriptor_context(out_data)] -= open_pass[handle];
        open_pass.delete(handle);
      end
      model.level_gain[descriptor_context(out_data)] = open_pass_bytes[descriptor_context(out_data)];
      kind = model.record_release(out_data, descriptor_context(out_data), tick_estimate(), cycle);
      note_waiting(descriptor_context(out_data));
      if (timing_trace && model.served_first)
        $display("SERVED [%0d] session %0d handle %0d tick %0d earliest %0d configured at tick %0d", cycle,
                 model.served_session, handle, tick_estimate(), model.served_earliest, model.config_tick[model.served_session]);
      if (model.served_first)
        served_order[slice].push_back(model.served_session);
      if (kind == KIND_PASS) begin
        sure = sure_pass.exists(handle) && sure_pass[handle];
        check_slice_order(slice, handle, sure || (tick_known && tick_estimate() == accept_tick));
        note_capped_release(descriptor_context(out_data), handle, accept_tick, tick_estimate());
        sure_pass.delete(handle);
      end
      in_flight_slice[slice]--;
      released_count++;
      released_slice[slice]++;
      release_bearers[descriptor_context(out_data)].push_back(descriptor_bearer(out_data));
      context_release_cycle[descriptor_context(out_data)] = cycle;
      context_releases[descriptor_context(out_data)]++;
      if (cycle >= window_start && cycle < window_end)
        window_releases++;
      if (track_fairness)
        check_fair_share(slice);
    end
    if (!out_ready)
      last_stall_cycle = cycle;
    previous_stall = (out_valid === 1'b1) && !out_ready;
    previous_data = out_data;

    if (axi_phase)
      sample_axi();
  endtask

  // A slice charges its passing descriptors in the order in which they leave its input FIFO, which is
  // the order of acceptance, and the merges change only how the slices interleave. The model's pass is
  // a prediction, so only sure passes are held to the order: those that the model's level covers, and
  // those released in the tick of their acceptance, since a queued descriptor waits for a tick.
  function automatic void check_slice_order(int slice, int handle, bit sure);
    int position;

    position = -1;
    foreach (pass_order[slice][i]) begin
      if (pass_order[slice][i] == handle) begin
        position = i;
        break;
      end
    end
    if (position < 0) begin
      bench_fail($sformatf("slice %0d released passing handle %0d, which it was never given", slice, handle));
      return;
    end
    if (sure && overtaken_by.exists(handle))
      bench_fail($sformatf("slice %0d released passing handle %0d after handle %0d, which it took later (slice order lost)",
                           slice, handle, overtaken_by[handle]));
    if (sure)
      order_checked++;
    if (sure)
      for (int i = 0; i < position; i++)
        if (!overtaken_by.exists(pass_order[slice][i]))
          overtaken_by[pass_order[slice][i]] = handle;
    pass_order[slice].delete(position);
    overtaken_by.delete(handle);
  endfunction

  function automatic void note_first_valid();
    int handle;
    longint latency;

    handle = descriptor_handle(out_data);
    if (!model.entries.exists(handle))
      return;
    latency = cycle - model.entries[handle].accept_cycle;
    latency_samples++;
    if (latency > latency_max)
      latency_max = latency;
  endfunction

  // every backlogged slice gets one slot per round
  function automatic void check_fair_share(int slice);
    longint lowest;
    longint highest;

    if (cycle < window_start || cycle >= window_end)
      return;
    fair_count[slice]++;
    lowest = fair_count[fair_slices[0]];
    highest = lowest;
    foreach (fair_slices[i]) begin
      if (fair_count[fair_slices[i]] < lowest)
        lowest = fair_count[fair_slices[i]];
      if (fair_count[fair_slices[i]] > highest)
        highest = fair_count[fair_slices[i]];
    end
    if (highest - lowest > 2)
      bench_fail($sformatf("egress shares drift apart: slice %0d leads with %0d against %0d", slice, highest, lowest));
  endfunction

  task automatic sample_axi();
    // write address and data, taken together
    if (write_state == 1) begin
      if (s_axi_awvalid && s_axi_wvalid && s_axi_awready !== s_axi_wready)
        bench_fail($sformatf("awready %b and wready %b differ", s_axi_awready, s_axi_wready));
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        aw_taken = 1;
        write_taken_cycle = cycle;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        w_taken = 1;
    end
    if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
      if (write_state != 2 && !(write_state == 1 && aw_taken && w_taken))
        bench_fail("write response without a write");
      note_access(write_address, 1);
      write_response = s_axi_bresp;
      write_state = 0;
      write_pending = 0;
      write_done = 1;
    end

    // read address
    if (read_state == 1 && s_axi_arvalid && s_axi_arready === 1'b1) begin
      ar_taken = 1;
      read_taken_cycle = cycle;
    end
    if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
      if (read_state == 0)
        bench_fail("read response without a read");
      note_access(read_address, 0);
      read_data = s_axi_rdata;
      read_response = s_axi_rresp;
      read_state = 0;
      read_pending = 0;
      read_done = 1;
    end
  endtask

  // AXI accesses
  task automatic axi_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe, output logic [1:0] response);
    longint start;

    wait (!write_pending && write_state == 0);
    @(posedge clk);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_done = 0;
    write_pending = 1;
    start = cycle;
    while (!write_done) begin
      @(posedge clk);
      if (cycle - start > AXI_TIMEOUT) begin
        bench_fail($sformatf("AXI write to %h not answered in %0d cycles", address, AXI_TIMEOUT));
        write_pending = 0;
        write_state = 0;
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        break;
      end
    end
    response = write_response;
  endtask

  task automatic axi_read(logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    longint start;

    wait (!read_pending && read_state == 0);
    @(posedge clk);
    read_address = address;
    read_done = 0;
    read_pending = 1;
    start = cycle;
    while (!read_done) begin
      @(posedge clk);
      if (cycle - start > AXI_TIMEOUT) begin
        bench_fail($sformatf("AXI read of %h not answered in %0d cycles", address, AXI_TIMEOUT));
        read_pending = 0;
        read_state = 0;
        s_axi_arvalid = 0;
        break;
      end
    end
    data = read_data;
    response = read_response;
  endtask

  task automatic write_expect(logic [15:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] expected, string what);
    logic [1:0] response;

    axi_write(address, data, strobe, response);
    if (response !== expected)
      bench_fail($sformatf("%s: write to %h answered %0d, expected %0d", what, address, response, expected));
  endtask

  task automatic read_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, logic [1:0] expected_response, string what);
    logic [31:0] data;
    logic [1:0] response;

    axi_read(address, data, response);
    if (response !== expected_response)
      bench_fail($sformatf("%s: read of %h answered %0d, expected %0d", what, address, response, expected_response));
    if ((data & mask) !== (expected & mask))
      bench_fail($sformatf("%s: read of %h gives %h, expected %h (mask %h)", what, address, data, expected, mask));
  endtask

  function automatic logic [15:0] slice_address(int slice, int word);
    return 16'(32'h1000 + 32'h1000 * slice + 4 * word);
  endfunction

  // A tick can pass between the read stage and the insertion of the load that a SESSION_CONFIG write causes
  // where the bench's tick changed during the write, or can change before that insertion
  function automatic int rewrite_slip(int slice, longint sent_tick);
    if (!tick_known || tick_switch_pending || tick_estimate() != sent_tick)
      return 1;
    return (insertion_ticks(slice, REWRITE_INSERT_CYCLES) > 0) ? 1 : 0;
  endfunction

  // The model learns a SESSION_CONFIG write at its request and again at its answer, when the write has
  // taken a waiting session out of its row or divider
  function automatic void note_session_write(int context_number, int rate, int burst, bit answered, longint sent_tick);
    model.level_loss[context_number] = wheel_loss[context_number];
    model.level_gain[context_number] = open_pass_bytes[context_number];
    if (!answered)
      model.configure(context_number, rate, burst, sent_tick);
    else
      model.write_answered(context_number, tick_estimate(), rewrite_slip(slice_of_context(context_number), sent_tick));
    note_waiting(context_number);
  endfunction

  // session of a context, configured through its slice window
  task automatic configure_context(int context_number, int rate, int burst);
    logic [31:0] word;
    int slice;
    longint sent_tick;

    slice = slice_of_context(context_number);
    word = {burst[19:0], rate[11:0]};
    sent_tick = tick_estimate();
    note_session_write(context_number, rate, burst, 0, sent_tick);
    write_expect(slice_address(slice, 2 * (context_number >> 3)), word, 4'hF, RESPONSE_OKAY, "session configuration");
    note_session_write(context_number, rate, burst, 1, sent_tick);
  endtask

  // The design takes a new period at the end of the running interval. Send the write just after a
  // tick and see its answer before the next one, so that the bench knows the tick of the switch.
  task automatic set_tick_period(int value);
    int period;
    longint next_tick;

    period = (value < 16) ? 16 : value;
    if (!tick_known) begin
      write_expect(ADDRESS_TICK_PERIOD, 32'(value), 4'hF, RESPONSE_OKAY, "tick period");
      tick_origin = tick_estimate() + 1;
      tick_period = period;
      tick_origin_cycle = cycle;
      set_release_ticks(period);
      return;
    end
    wait (!tick_switch_pending);
    wait (cycle > tick_origin_cycle && (cycle - tick_origin_cycle) % tick_period == 1);
    next_tick = tick_origin_cycle + tick_period * ((cycle - tick_origin_cycle) / tick_period + 1);
    write_expect(ADDRESS_TICK_PERIOD, 32'(value), 4'hF, RESPONSE_OKAY, "tick period");
    if (cycle + 2 >= next_tick)
      bench_fail($sformatf("tick period write answered at cycle %0d, too close to the tick at cycle %0d", cycle, next_tick));

    // Keep the larger tolerance until descriptors charged under the old period have left
    set_release_ticks((period < tick_period) ? period : tick_period);
    tick_switch_cycle = next_tick;
    tick_next_period = period;
    tick_switch_pending = 1;
    release_ticks_cycle = next_tick + RELEASE_DELAY_MAX + RELEASE_TICK_LAG;
    release_ticks_pending = 1;
  endtask

  // descriptors
  function automatic logic [45:0] descriptor_for(int context_number, int bearer, int length);
    next_handle = (next_handle + 1) & 20'hFFFFF;
    return make_descriptor(context_number, bearer, next_handle, length);
  endfunction

  task automatic send(int context_number, int bearer, int length);
    send_queue.push_back(descriptor_for(context_number, bearer, length));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sent();
    wait (send_queue.size() == 0 && !presenting);
  endtask

  // drain: every accepted descriptor leaves exactly once
  task automatic drain(longint limit, string where);
    longint start;

    ready_mode = 0;
    wait_sent();
    start = cycle;
    while (model.in_flight() > 0 && cycle - start < limit)
      @(posedge clk);
    wait_cycles(50);
    model.check_drained(where);
  endtask

  // reset and init
  task automatic apply_reset(int cycles);
    @(posedge clk);
    reset_hold = 1;
    wait_cycles(cycles);
    $asserton;
    model.reset();
    clear_slice_order();
    send_queue.delete();
    for (int i = 0; i < SLICES; i++)
      in_flight_slice[i] = 0;
    accepted_count = 0;
    released_count = 0;
    for (int i = 0; i < SLICES; i++)
      accepted_slice[i] = 0;
    restart_ticks();
    reset_hold = 0;
  endtask

  task automatic wait_ready(string where);
    longint start;

    start = cycle;
    while (first_ready_cycle == 0) begin
      @(posedge clk);
      if (cycle - start > FIRST_DESCRIPTOR_CYCLES + 100) begin
        bench_fail($sformatf("%s: in_ready never rose after reset", where));
        $finish;
      end
    end
    $display("[%0d] %s: in_ready rose %0d cycles after reset", cycle, where, first_ready_cycle - reset_release_cycle);
    if (first_ready_cycle - reset_release_cycle > FIRST_DESCRIPTOR_CYCLES)
      bench_fail($sformatf("%s: in_ready rose %0d cycles after reset, later than %0d", where,
                           first_ready_cycle - reset_release_cycle, FIRST_DESCRIPTOR_CYCLES));
  endtask

  task automatic check_counters(string where);
    read_expect(ADDRESS_ACCEPTED, 32'(accepted_count), 32'hFFFF_FFFF, RESPONSE_OKAY, $sformatf("%s ACCEPTED", where));
    read_expect(ADDRESS_RELEASED, 32'(released_count), 32'hFFFF_FFFF, RESPONSE_OKAY, $sformatf("%s RELEASED", where));
  endtask

  // every slice's store is empty, and each took the descriptors the hash gave it
  task automatic check_free_all(string where);
    for (int n = 0; n < SLICES; n++) begin
      read_expect(slice_address(n, WORD_SLICE_STATUS), 32'd512, 32'h0000_03FF, RESPONSE_OKAY,
                  $sformatf("%s slice %0d free entries", where, n));
      read_expect(slice_address(n, WORD_STAT_ENQUEUED), 32'(accepted_slice[n]), 32'hFFFF_FFFF, RESPONSE_OKAY,
                  $sformatf("%s slice %0d descriptors taken", where, n));
      check_statistics(n, where);
    end
  endtask

  // with every queue empty, each descriptor taken either passed or was queued and dequeued
  task automatic check_statistics(int slice, string where);
    logic [31:0] passed;
    logic [31:0] queued;
    logic [31:0] dequeued;
    logic [1:0] response;

    axi_read(slice_address(slice, WORD_STAT_PASSED), passed, response);
    axi_read(slice_address(slice, WORD_STAT_QUEUED), queued, response);
    axi_read(slice_address(slice, WORD_STAT_DEQUEUED), dequeued, response);
    if (longint'(passed) + longint'(queued) != accepted_slice[slice] || dequeued != queued)
      bench_fail($sformatf("%s: slice %0d counts %0d passed, %0d queued and %0d dequeued of %0d taken", where, slice,
                           passed, queued, dequeued, accepted_slice[slice]));
  endtask

  task automatic end_checks(string where);
    drain(40000, where);
    check_counters(where);
    check_free_all(where);
  endtask

  task automatic finish_run();
    end_checks("end of run");
    $display("[%0d] slice order: %0d sure passes held to their slice's order", cycle, order_checked);
    $display("[%0d] release timing: %0d services held to their due tick, %0d to B and G (longest wait %0d cycles from the due tick, B %0d; longest gap %0d cycles after a release of the slice, G %0d; least margin %0d cycles), %0d dequeues of sessions with an unknown due tick",
             cycle, model.timing_checked, service_upper_checked, service_delay_max, service_delay_bound, service_gap_max,
             service_gap_bound, (service_upper_checked > 0) ? service_margin_min : 0, model.timing_unknown);
    $display("[%0d] run %s: %0d accepted, %0d released, %0d errors", cycle, test_name,
             model.accepted_total, model.released_total, bench_errors + model.errors);
    run_complete = 1;
    $finish;
  endtask

  // verdict, printed last whichever way the run ends
  final begin
    if (run_complete && bench_errors == 0 && model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  end

  // sessions with tokens on every slice, spread over all context bits
  function automatic int open_session(int index);
    return (index * 37) % SESSIONS_PER_SLICE;
  endfunction

  task automatic configure_open_sessions(int sessions_per_slice);
    for (int n = 0; n < SLICES; n++)
      for (int s = 0; s < sessions_per_slice; s++)
        configure_context(context_of(n, open_session(s)), 4095, 1048575);
  endtask

  // throughput: one descriptor per cycle in and out
  task automatic test_workload();
    int slice;
    int session;
    longint cycles;

    $display("[%0d] workload: 8 sessions per slice with tokens, traffic over all slices, egress ready", cycle);
    set_tick_period(16);
    configure_open_sessions(8);
    wait_cycles(200);
    window_start = cycle + 800;
    window_end = window_start + 4000;
    slice = 0;
    while (cycle < window_end + 10) begin
      while (send_queue.size() < 8) begin
        session = open_session($urandom_range(7, 0));
        send(context_of(slice, session), $urandom_range(3, 0), $urandom_range(1500, 64));
        slice = (slice + 1) % SLICES;
      end
      @(posedge clk);
    end
    send_queue.delete();
    cycles = window_end - window_start;
    $display("[%0d] workload: window %0d..%0d, %0d accepted, %0d released", cycle, window_start, window_end,
             window_accepts, window_releases);
    $display("FIGURE accept_per_kcycle %0d", window_accepts * 1000 / cycles);
    $display("FIGURE release_per_kcycle %0d", window_releases * 1000 / cycles);
  endtask

  // latency without contention
  task automatic test_latency();
    longint released_before;

    $display("[%0d] latency: single descriptors, tokens, empty queues", cycle);
    configure_open_sessions(2);
    wait_cycles(100);
    latency_max = 0;
    latency_samples = 0;
    for (int i = 0; i < 32; i++) begin
      released_before = released_count;
      send(context_of(i % SLICES, open_session((i / SLICES) % 2)), i % 4, 64 + 100 * i);
      wait (released_count > released_before);
      wait_cycles(20);
    end
    $display("[%0d] latency: %0d samples, longest %0d cycles", cycle, latency_samples, latency_max);
    if (latency_samples != 32)
      bench_fail($sformatf("latency: %0d first-valid samples for 32 descriptors", latency_samples));
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // DR-5: shares of 3 and of 5 backlogged slices
  task automatic fair_window(int count, string what);
    for (int n = 0; n < SLICES; n++)
      fair_count[n] = 0;
    fair_mode = 1;
    ready_mode = 1;
    window_start = cycle + 600;
    window_end = window_start + 3000;
    track_fairness = 1;
    wait (cycle >= window_end);
    track_fairness = 0;
    fair_mode = 0;
    ready_mode = 0;
    $display("[%0d] fairness %s: releases per slice %0d %0d %0d %0d %0d %0d %0d %0d", cycle, what,
             fair_count[0], fair_count[1], fair_count[2], fair_count[3],
             fair_count[4], fair_count[5], fair_count[6], fair_count[7]);
    foreach (fair_slices[i])
      if (fair_count[fair_slices[i]] < 1400 / count)
        bench_fail($sformatf("fairness %s: slice %0d released only %0d", what, fair_slices[i], fair_count[fair_slices[i]]));
    while (model.in_flight() != 0)
      @(posedge clk);
  endtask

  task automatic test_fairness();
    $display("[%0d] fairness: egress at half rate, slices 0, 4 and 1 backlogged", cycle);
    set_tick_period(16);
    configure_open_sessions(4);
    fair_sessions = 4;
    fair_slices = {0, 4, 1};
    fair_window(3, "3 slices");
    $display("[%0d] fairness: slices 0, 4, 1, 5 and 2 backlogged", cycle);
    fair_slices = {0, 4, 1, 5, 2};
    fair_window(5, "5 slices");
  endtask

  // DR-6: accesses in the first cycle after reset and during init
  task automatic first_cycle_access(bit write, logic [15:0] address, logic [31:0] data, int limit, string what);
    logic [1:0] response;

    @(posedge clk);
    reset_hold = 1;
    wait_cycles(5);
    model.reset();
    clear_slice_order();
    restart_ticks();
    send_queue.delete();
    accepted_count = 0;
    released_count = 0;
    for (int i = 0; i < SLICES; i++)
      accepted_slice[i] = 0;
    if (write) begin
      write_address = address;
      write_data = data;
      write_strobe = 4'hF;
      write_done = 0;
      write_pending = 1;
    end
    else begin
      read_address = address;
      read_done = 0;
      read_pending = 1;
    end
    reset_hold = 0;
    wait (write ? write_done : read_done);
    if (write && address == ADDRESS_TICK_PERIOD) begin
      tick_known = 0;
      set_release_ticks(tick_period);
    end
    $display("[%0d] init: %s answered %0d cycles after reset", cycle, what, cycle - reset_release_cycle);
    if (cycle - reset_release_cycle > limit)
      bench_fail($sformatf("%s answered %0d cycles after reset, limit %0d", what, cycle - reset_release_cycle, limit));
    response = write ? write_response : read_response;
    if (response !== RESPONSE_OKAY)
      bench_fail($sformatf("%s answered %0d", what, response));
  endtask

  task automatic test_init();

    $display("[%0d] init: slice write in the first cycle after reset", cycle);
    first_cycle_access(1, slice_address(5, 6), {20'd65000, 12'd777}, FIRST_SLICE_ACCESS_CYCLES, "slice 5 write");
    read_expect(slice_address(5, 6), {20'd65000, 12'd777}, 32'hFFFF_FFFF, RESPONSE_OKAY, "slice 5 read-back");
    wait_ready("after slice write");

    $display("[%0d] init: global write in the first cycle after reset", cycle);
    first_cycle_access(1, ADDRESS_TICK_PERIOD, 32'd123, FIRST_GLOBAL_ACCESS_CYCLES, "global write");
    read_expect(ADDRESS_TICK_PERIOD, 32'd123, 32'h0000_FFFF, RESPONSE_OKAY, "global read-back");
    read_expect(ADDRESS_STATUS, 32'd0, 32'h0000_00FF, RESPONSE_OKAY, "STATUS during init");
    wait_ready("after global write");
    read_expect(ADDRESS_STATUS, 32'h0000_00FF, 32'h0000_FFFF, RESPONSE_OKAY, "STATUS after init");

    $display("[%0d] init: slice read in the first cycle after reset", cycle);
    first_cycle_access(0, slice_address(2, WORD_SLICE_STATUS), 32'd0, FIRST_SLICE_ACCESS_CYCLES, "slice 2 read");
    if (read_data[9:0] !== 10'd512)
      bench_fail($sformatf("slice 2 free entries %0d in the first read after reset", read_data[9:0]));

    $display("[%0d] init: write and read-back during init", cycle);
    apply_reset(3);
    wait_cycles(RESET_STRETCH + 60);
    write_expect(slice_address(7, WORD_BEARER_CONFIG + 4 * 9 + 3), 32'h0002_1234, 4'hF, RESPONSE_OKAY, "write during init");
    read_expect(slice_address(7, WORD_BEARER_CONFIG + 4 * 9 + 3), 32'h0002_1234, 32'hFFFF_FFFF, RESPONSE_OKAY, "read-back after init");
    read_expect(ADDRESS_TICK_PERIOD, 32'd900, 32'h0000_FFFF, RESPONSE_OKAY, "TICK_PERIOD reset value");
    read_expect(ADDRESS_CONTROL, 32'd1, 32'hFFFF_FFFF, RESPONSE_OKAY, "CONTROL reset value");

    $display("[%0d] init: descriptor presented in the first cycle after reset", cycle);
    @(posedge clk);
    reset_hold = 1;
    wait_cycles(4);
    model.reset();
    clear_slice_order();
    restart_ticks();
    accepted_count = 0;
    released_count = 0;
    for (int i = 0; i < SLICES; i++)
      accepted_slice[i] = 0;
    send(context_of(3, 9), 0, 100);
    reset_hold = 0;
    wait_ready("descriptor in the first cycle");
    wait_sent();
    if (last_accept_cycle - reset_release_cycle > FIRST_DESCRIPTOR_CYCLES)
      bench_fail($sformatf("first descriptor accepted %0d cycles after reset", last_accept_cycle - reset_release_cycle));
    configure_open_sessions(1);
    for (int i = 0; i < 64; i++)
      send(context_of(i % SLICES, 0), 1, 200);
  endtask

  // reset alone in mid-traffic, and a reset of one cycle
  task automatic traffic_burst(int count);
    for (int i = 0; i < count; i++)
      send(context_of(i % SLICES, open_session(i % 2)), i % 4, 100 + (i % 7) * 50);
  endtask

  task automatic reset_in_traffic(int cycles, string what);

    configure_open_sessions(2);
    ready_mode = 2;
    ready_percent = 50;
    traffic_burst(400);
    wait_cycles(150);

    // leave a slice read open across the reset
    read_address = slice_address(6, 2 * 5 + 1);
    read_done = 0;
    read_pending = 1;
    wait_cycles(2);
    $display("[%0d] reset: %s, read open %0d", cycle, what, read_pending);
    @(posedge clk);
    reset_hold = 1;
    wait_cycles(cycles);
    model.reset();
    clear_slice_order();
    send_queue.delete();
    for (int i = 0; i < SLICES; i++)
      in_flight_slice[i] = 0;
    accepted_count = 0;
    released_count = 0;
    for (int i = 0; i < SLICES; i++)
      accepted_slice[i] = 0;
    restart_ticks();
    ready_mode = 0;

    // first cycle after reset: a global read and a descriptor
    read_address = ADDRESS_TICK_PERIOD;
    read_done = 0;
    read_pending = 1;
    send(context_of(4, 1), 2, 300);
    reset_hold = 0;
    wait (read_done);
    if (cycle - reset_release_cycle > FIRST_GLOBAL_ACCESS_CYCLES)
      bench_fail($sformatf("%s: global read answered %0d cycles after reset", what, cycle - reset_release_cycle));
    if (read_data[15:0] !== 16'd900 || read_response !== RESPONSE_OKAY)
      bench_fail($sformatf("%s: TICK_PERIOD reads %0d (%0d) after reset, expected 900", what, read_data[15:0], read_response));
    wait_ready(what);
    read_expect(ADDRESS_ACCEPTED, 32'd0, 32'hFFFF_FFFE, RESPONSE_OKAY, $sformatf("%s ACCEPTED", what));
  endtask

  task automatic test_reset();
    $display("[%0d] reset: five-cycle reset in mid-traffic", cycle);
    set_tick_period(64);
    reset_in_traffic(5, "five-cycle reset");
    configure_context(context_of(4, 1), 4095, 1048575);
    drain(4000, "after five-cycle reset");
    check_free_all("after five-cycle reset");

    $display("[%0d] reset: one-cycle reset in mid-traffic", cycle);
    reset_in_traffic(1, "one-cycle reset");
    configure_context(context_of(4, 1), 4095, 1048575);
    drain(4000, "after one-cycle reset");

    // a held session fills its slice's input FIFO: a stale credit would overflow it
    $display("[%0d] reset: 530 descriptors to one held session of slice 2", cycle);
    set_tick_period(16);
    for (int i = 0; i < 530; i++)
      send(context_of(2, 7), 0, 64);
    ready_low_longest = 0;
    while (ready_low_longest < 300 && cycle < 100000)
      @(posedge clk);
    $display("[%0d] reset: ingress blocked with %0d waiting", cycle, send_queue.size());
    configure_context(context_of(2, 7), 4095, 1048575);
    drain(20000, "held session after the one-cycle reset");
    check_free_all("after one-cycle reset");
    check_counters("after one-cycle reset");
  endtask

  // head-of-line blocking behind a full slice
  task automatic test_hol();
    longint released_before;

    $display("[%0d] hol: a session of slice 0 held at rate 0 fills the store", cycle);
    set_tick_period(16);
    configure_open_sessions(1);
    for (int i = 0; i < 540; i++)
      send(context_of(0, 5), i % 4, 64);
    for (int i = 0; i < 16; i++)
      send(context_of(3, 0), 0, 64);
    ready_low_longest = 0;
    wait (ready_low_longest >= 400 || cycle > 20000);
    released_before = released_slice[3];
    wait_cycles(200);
    $display("[%0d] hol: in_ready low for %0d cycles with %0d waiting", cycle, ready_low_longest, send_queue.size());
    if (ready_low_longest < 400)
      bench_fail("hol: in_ready never stayed low behind the full slice");
    if (released_slice[3] != released_before || released_slice[3] != 0)
      bench_fail("hol: a descriptor behind the blocked head was released");
    read_expect(slice_address(0, WORD_SLICE_STATUS), 32'd0, 32'h0000_03FF, RESPONSE_OKAY, "hol: slice 0 store full");
    read_expect(ADDRESS_STATUS, 32'h0000_01FF, 32'h0000_01FF, RESPONSE_OKAY, "hol: rate-zero hold of slice 0");
    configure_context(context_of(0, 5), 4095, 1048575);
    drain(20000, "hol released");
    write_expect(ADDRESS_RATE_ZERO_CLEAR, 32'h0000_0001, 4'hF, RESPONSE_OKAY, "rate-zero clear");
    read_expect(ADDRESS_STATUS, 32'h0000_00FF, 32'h0000_FFFF, RESPONSE_OKAY, "hol: rate-zero bit cleared");
  endtask

  task automatic read_ticks(output longint value);
    logic [31:0] data;
    logic [1:0] response;

    axi_read(ADDRESS_TICKS, data, response);
    if (response !== RESPONSE_OKAY)
      bench_fail($sformatf("TICKS read answered %0d", response));
    value = data;
  endtask

  // register map, strobes and unmapped addresses
  task automatic test_axi();
    longint ticks_now;
    longint ticks_before;
    longint ticks_after;

    $display("[%0d] axi: global registers", cycle);
    read_expect(ADDRESS_CONTROL, 32'd1, 32'hFFFF_FFFF, RESPONSE_OKAY, "CONTROL");
    read_expect(ADDRESS_TICK_PERIOD, 32'd900, 32'hFFFF_FFFF, RESPONSE_OKAY, "TICK_PERIOD");
    read_expect(ADDRESS_STATUS, 32'h0000_00FF, 32'hFFFF_FFFF, RESPONSE_OKAY, "STATUS");
    read_expect(ADDRESS_RATE_ZERO_CLEAR, 32'd0, 32'hFFFF_FFFF, RESPONSE_OKAY, "RATE_ZERO_CLEAR");
    read_expect(ADDRESS_ACCEPTED, 32'd0, 32'hFFFF_FFFF, RESPONSE_OKAY, "ACCEPTED");
    read_expect(16'h001C, 32'd0, 32'hFFFF_FFFF, RESPONSE_OKAY, "unused global word");
    read_expect(16'h0FFC, 32'd0, 32'hFFFF_FFFF, RESPONSE_OKAY, "last global word");
    write_expect(16'h0FFC, 32'hFFFF_FFFF, 4'hF, RESPONSE_OKAY, "write to an unused global word");
    write_expect(ADDRESS_STATUS, 32'd0, 4'hF, RESPONSE_OKAY, "write to STATUS");
    read_expect(ADDRESS_STATUS, 32'h0000_00FF, 32'hFFFF_FFFF, RESPONSE_OKAY, "STATUS after a write");

    $display("[%0d] axi: partial strobes and unmapped addresses", cycle);
    write_expect(ADDRESS_TICK_PERIOD, 32'd400, 4'h7, RESPONSE_SLVERR, "partial strobe 7");
    write_expect(ADDRESS_TICK_PERIOD, 32'd400, 4'h1, RESPONSE_SLVERR, "partial strobe 1");
    write_expect(ADDRESS_TICK_PERIOD, 32'd400, 4'h0, RESPONSE_SLVERR, "strobe 0");
    read_expect(ADDRESS_TICK_PERIOD, 32'd900, 32'hFFFF_FFFF, RESPONSE_OKAY, "TICK_PERIOD after partial strobes");
    write_expect(slice_address(3, 2 * 4), 32'h1234_5678, 4'hE, RESPONSE_SLVERR, "slice partial strobe");
    read_expect(slice_address(3, 2 * 4), 32'd0, 32'hFFFF_FFFF, RESPONSE_OKAY, "slice word after partial strobe");
    write_expect(16'h9000, 32'h1, 4'hF, RESPONSE_SLVERR, "unmapped write 0x9000");
    write_expect(16'hFFFC, 32'h1, 4'hF, RESPONSE_SLVERR, "unmapped write 0xFFFC");
    read_expect(16'h9000, 32'd0, 32'hFFFF_FFFF, RESPONSE_SLVERR, "unmapped read 0x9000");
    read_expect(16'hC124, 32'd0, 32'hFFFF_FFFF, RESPONSE_SLVERR, "unmapped read 0xC124");
    read_expect(16'h8FFC, 32'd0, 32'hFFFF_FFFF, RESPONSE_OKAY, "last word of slice 7");

    $display("[%0d] axi: every slice window", cycle);
    for (int n = 0; n < SLICES; n++)
      write_expect(slice_address(n, 2 * (n + 10)), {20'(1000 * n + 7), 12'(n + 1)}, 4'hF, RESPONSE_OKAY, "slice window write");
    for (int n = 0; n < SLICES; n++) begin
      read_expect(slice_address(n, 2 * (n + 10)), {20'(1000 * n + 7), 12'(n + 1)}, 32'hFFFF_FFFF, RESPONSE_OKAY, "slice window read");
      read_expect(slice_address(n, 2 * (n + 11)), 32'd0, 32'hFFFF_FFFF, RESPONSE_OKAY, "neighbour word untouched");
      read_expect(slice_address(n, WORD_OVERHEAD + (n % 4)), 32'd0, 32'hFFFF_FFFF, RESPONSE_OKAY, "overhead after init");
    end
    write_expect(slice_address(6, WORD_OVERHEAD + 2) | 16'h0002, 32'h0000_00A5, 4'hF, RESPONSE_OKAY, "address bits 1:0 ignored");
    read_expect(slice_address(6, WORD_OVERHEAD + 2), 32'h0000_00A5, 32'hFFFF_FFFF, RESPONSE_OKAY, "overhead read-back");
    read_expect(slice_address(6, 16'h3FF), 32'd0, 32'hFFFF_FFFF, RESPONSE_OKAY, "unused slice word");

    $display("[%0d] axi: write and read in one cycle, and a read behind an open write", cycle);
    fork
      write_expect(slice_address(1, 2 * 3), 32'h0001_2345, 4'hF, RESPONSE_OKAY, "write beside a read");
      read_expect(slice_address(1, 2 * 3), 32'h0001_2345, 32'hFFFF_FFFF, RESPONSE_OKAY, "read beside a write");
    join
    if (read_taken_cycle <= write_taken_cycle)
      bench_fail("read taken before the write presented in the same cycle");
    // The tick period changes behind the bench's count from here on
    tick_known = 0;
    set_release_ticks(tick_period);
    fork
      write_expect(ADDRESS_TICK_PERIOD, 32'd100, 4'hF, RESPONSE_OKAY, "global write beside a read");
      read_expect(ADDRESS_TICK_PERIOD, 32'd100, 32'hFFFF_FFFF, RESPONSE_OKAY, "global read beside a write");
    join
    response_delay = 1;
    for (int i = 0; i < 6; i++) begin
      write_expect(slice_address(i, 2 * 20), 32'(i * 1111), 4'hF, RESPONSE_OKAY, "write with a slow response ready");
      read_expect(slice_address(i, 2 * 20), 32'(i * 1111), 32'hFFFF_FFFF, RESPONSE_OKAY, "read with a slow response ready");
    end
    response_delay = 0;

    $display("[%0d] axi: tick period, tick enable and the tick counter", cycle);
    wait_cycles(1000);
    read_ticks(ticks_before);

    // The count holds no more ticks than the shortest period allows since reset
    if (ticks_before > (cycle - reset_release_cycle) / 16 + 1)
      bench_fail($sformatf("TICKS reads %0d, %0d cycles after reset", ticks_before, cycle - reset_release_cycle));
    wait_cycles(5000);
    read_ticks(ticks_after);
    if (ticks_after - ticks_before < 48 || ticks_after - ticks_before > 52)
      bench_fail($sformatf("%0d ticks in 5000 cycles at a period of 100", ticks_after - ticks_before));
    write_expect(ADDRESS_TICK_PERIOD, 32'd4, 4'hF, RESPONSE_OKAY, "tick period below 16");
    wait_cycles(200);
    read_ticks(ticks_before);
    wait_cycles(1600);
    read_ticks(ticks_after);
    if (ticks_after - ticks_before < 99 || ticks_after - ticks_before > 101)
      bench_fail($sformatf("%0d ticks in 1600 cycles at a period written as 4", ticks_after - ticks_before));
    write_expect(ADDRESS_CONTROL, 32'd0, 4'hF, RESPONSE_OKAY, "tick disable");
    read_ticks(ticks_before);
    wait_cycles(500);
    read_ticks(ticks_now);
    if (ticks_now != ticks_before)
      bench_fail($sformatf("ticks ran with tick_enable 0: %0d to %0d", ticks_before, ticks_now));
    read_expect(ADDRESS_CONTROL, 32'd0, 32'hFFFF_FFFF, RESPONSE_OKAY, "CONTROL after disable");
    read_expect(ADDRESS_TICK_PERIOD, 32'd4, 32'hFFFF_FFFF, RESPONSE_OKAY, "TICK_PERIOD after a CONTROL write");
    write_expect(ADDRESS_CONTROL, 32'd1, 4'hF, RESPONSE_OKAY, "tick enable");
    read_expect(ADDRESS_TICK_PERIOD, 32'd4, 32'hFFFF_FFFF, RESPONSE_OKAY, "TICK_PERIOD after a CONTROL write");
    set_tick_period(900);
    read_expect(ADDRESS_CONTROL, 32'd1, 32'hFFFF_FFFF, RESPONSE_OKAY, "CONTROL after a TICK_PERIOD write");

    $display("[%0d] axi: rate-zero bit and its clear", cycle);
    send(context_of(5, 3), 0, 100);
    send(context_of(5, 3), 0, 100);
    wait_sent();
    wait_cycles(200);
    read_expect(ADDRESS_STATUS, 32'h0000_20FF, 32'h0000_FFFF, RESPONSE_OKAY, "rate-zero bit of slice 5");
    read_expect(slice_address(5, 2 * 3 + 1), 32'h15FF_FF9C, 32'hFFFF_FFFF, RESPONSE_OKAY, "held session state");
    write_expect(ADDRESS_RATE_ZERO_CLEAR, 32'h0000_0020, 4'hF, RESPONSE_OKAY, "rate-zero clear");
    read_expect(ADDRESS_STATUS, 32'h0000_00FF, 32'h0000_FFFF, RESPONSE_OKAY, "rate-zero bit cleared");
    set_tick_period(16);
    configure_context(context_of(5, 3), 4095, 1048575);
  endtask

  // AMBR conformance across slices
  task automatic test_shaping();
    localparam int SPREAD_TICK_PERIOD = 256;
    int context_number;

    $display("[%0d] shaping: 16 sessions over all slices above their rates", cycle);
    set_tick_period(64);
    for (int i = 0; i < 16; i++)
      configure_context(context_of(i % SLICES, open_session(i / SLICES)), 300 + 100 * i, 3000 + 500 * (i % 4));
    for (int i = 0; i < 1500; i++) begin
      context_number = context_of(i % SLICES, open_session((i / SLICES) % 2));
      send(context_number, $urandom_range(3, 0), $urandom_range(1500, 64));
      if (send_queue.size() > 8)
        wait (send_queue.size() < 4);
      wait_cycles(6);
    end
    wait_sent();

    // Give one session per slice a burst that its scheduler must spread over 6 ticks: two packets of 1000 B
    // pass on a full bucket of 1000 B, and the six queued ones may leave one a tick at 1000 B a tick.
    // The burst is sent just after a tick, so every decision is exact and the level check applies.
    $display("[%0d] shaping: a burst of 8 packets to one session of every slice", cycle);
    drain(20000, "shaping");
    set_tick_period(SPREAD_TICK_PERIOD);
    for (int n = 0; n < SLICES; n++)
      configure_context(context_of(n, open_session(2)), 1000, 1000);
    wait_cycles(3 * SPREAD_TICK_PERIOD);
    wait ((cycle - tick_origin_cycle) % SPREAD_TICK_PERIOD == 8);
    for (int i = 0; i < 8; i++)
      for (int n = 0; n < SLICES; n++)
        send(context_of(n, open_session(2)), 0, 1000);
    wait_sent();
  endtask

  // random egress back-pressure
  task automatic test_backpressure();
    $display("[%0d] backpressure: random out_ready, all slices", cycle);
    set_tick_period(16);
    configure_open_sessions(4);
    model.check_conformance = 0;
    ready_mode = 2;
    ready_percent = 30;
    for (int i = 0; i < 1200; i++) begin
      send(context_of($urandom_range(7, 0), open_session($urandom_range(3, 0))), $urandom_range(3, 0), $urandom_range(16383, 0));
      if (send_queue.size() > 8)
        wait (send_queue.size() < 4);
      if (i == 900)
        ready_percent = 10;
    end
    wait_sent();
    ready_mode = 0;
  endtask

  // bearer configuration through a slice window
  task automatic configure_bearer(int context_number, int bearer, int quantum, int select);
    int index;

    index = context_number*BEARERS + bearer;
    quantum_written[index] = quantum;
    select_written[index] = select;
    write_expect(slice_address(slice_of_context(context_number), WORD_BEARER_CONFIG + 4 * (context_number >> 3) + bearer),
                 {14'd0, select[1:0], quantum[15:0]}, 4'hF, RESPONSE_OKAY, "bearer configuration");
  endtask

  // quantum and select as written; the queued count too when no release is in flight
  task automatic check_bearer(int context_number, int bearer, bit count_settled, string where);
    logic [31:0] data;
    logic [1:0] response;
    int index;

    index = context_number*BEARERS + bearer;
    axi_read(slice_address(slice_of_context(context_number), WORD_BEARER_CONFIG + 4 * (context_number >> 3) + bearer),
             data, response);
    if (response !== RESPONSE_OKAY || data[15:0] != quantum_written[index][15:0] || data[17:16] != select_written[index][1:0])
      bench_fail($sformatf("%s: context %0d bearer %0d quantum %0d select %0d (response %0d), written %0d and %0d", where,
                           context_number, bearer, data[15:0], data[17:16], response, quantum_written[index],
                           select_written[index]));
    if (count_settled && data[27:18] != 10'd0)
      bench_fail($sformatf("%s: context %0d bearer %0d holds %0d descriptors after the drain", where, context_number,
                           bearer, data[27:18]));
  endtask

  // Deficit round-robin as the specification states it, for one session whose
  // queues are filled before its first service
  task automatic expected_drr_order(int start);
    int current;
    int bearer;
    int deficit [BEARERS];
    int quantum;
    int remaining;

    drr_order.delete();
    remaining = 0;
    for (int b = 0; b < BEARERS; b++) begin
      deficit[b] = 0;
      remaining += drr_lengths[b].size();
    end
    current = start;
    while (remaining > 0) begin
      bearer = current;
      while (drr_lengths[bearer].size() == 0)
        bearer = (bearer + 1) % BEARERS;
      quantum = (drr_quanta[bearer] > QUANTUM_FLOOR) ? drr_quanta[bearer] : QUANTUM_FLOOR;
      deficit[bearer] += quantum;
      while (drr_lengths[bearer].size() > 0 && drr_lengths[bearer][0] <= deficit[bearer]) begin
        deficit[bearer] -= drr_lengths[bearer].pop_front();
        drr_order.push_back(bearer);
        remaining--;
      end
      if (drr_lengths[bearer].size() == 0)
        deficit[bearer] = 0;
      current = (bearer + 1) % BEARERS;
    end
  endtask

  task automatic check_drr_order(int context_number, int expected [$], string where);
    int shown;

    shown = 0;
    if (release_bearers[context_number].size() != expected.size())
      bench_fail($sformatf("%s: context %0d released %0d descriptors, expected %0d", where, context_number,
                           release_bearers[context_number].size(), expected.size()));
    foreach (expected[i]) begin
      if (i < release_bearers[context_number].size() && release_bearers[context_number][i] != expected[i] && shown < 3) begin
        bench_fail($sformatf("%s: context %0d release %0d from bearer %0d, expected bearer %0d", where, context_number, i,
                             release_bearers[context_number][i], expected[i]));
        shown++;
      end
    end
  endtask

  // Every slice at once: four sessions per slice whose release order is known are served together while
  // bursts to one slice at a time keep its bearer banks busy, with bearer reads and writes between.
  task automatic test_dense();
    localparam int ORDERED = 4;
    localparam int BACKGROUND = 12;
    int ordered_order [ORDERED][$];
    int context_number;
    int slice;
    int bearer;
    int length;
    int burst_left;
    int burst_count;
    int bank;

    $display("[%0d] dense: four sessions per slice with a known release order, bursts to one slice at a time", cycle);
    set_tick_period(24);
    for (int k = 0; k < ORDERED; k++) begin
      for (int b = 0; b < BEARERS; b++) begin
        drr_lengths[b].delete();
        drr_quanta[b] = (k * 4 + b) * 9000 % 50000;
        for (int i = 0; i < 6; i++)
          drr_lengths[b].push_back(500 + 900 * b + 1700 * i + 300 * k);
      end
      expected_drr_order(0);
      ordered_order[k] = drr_order;
    end

    // ordered sessions: one packet passes, the rest wait at the horizon with rate 0
    for (int n = 0; n < SLICES; n++) begin
      for (int k = 0; k < ORDERED; k++) begin
        context_number = context_of(n, 100 + k);
        for (int b = 0; b < BEARERS; b++)
          configure_bearer(context_number, b, (k * 4 + b) * 9000 % 50000, (b + k + n) & 3);
        send(context_number, 0, 64);
        for (int b = 0; b < BEARERS; b++)
          for (int i = 0; i < 6; i++)
            send(context_number, b, 500 + 900 * b + 1700 * i + 300 * k);
      end
    end
    for (int n = 0; n < SLICES; n++)
      for (int s = 0; s < BACKGROUND; s++)
        configure_context(context_of(n, s), 30 + 20 * s, 2000);
    wait_sent();
    wait_cycles(100);
    for (int n = 0; n < SLICES; n++)
      for (int k = 0; k < ORDERED; k++) begin
        context_number = context_of(n, 100 + k);
        release_bearers[context_number].delete();
        configure_context(context_number, 3000, 8000);
      end

    // bursts of 8 to 24 descriptors to one slice and one bearer bank, the slices in turn
    burst_left = 0;
    burst_count = 0;
    slice = 0;
    bank = 0;
    for (int i = 0; i < 2400; i++) begin
      if (burst_left == 0) begin
        slice = burst_count % SLICES;
        bank = (burst_count / SLICES) & 1;
        burst_left = $urandom_range(24, 8);
        burst_count++;
      end
      burst_left--;
      context_number = context_of(slice, $urandom_range(BACKGROUND - 1, 0));
      bearer = ((context_number >> 3) & 1) ^ bank ^ (2 * $urandom_range(1, 0));
      length = $urandom_range(700, 60);
      send(context_number, bearer, length);
      if (i % 60 == 30)
        check_bearer(context_of($urandom_range(SLICES - 1, 0), 100 + $urandom_range(ORDERED - 1, 0)),
                     $urandom_range(BEARERS - 1, 0), 0, "dense: read under traffic");
      if (i % 150 == 75) begin
        context_number = context_of($urandom_range(SLICES - 1, 0), $urandom_range(BACKGROUND - 1, 0));
        bearer = $urandom_range(BEARERS - 1, 0);
        configure_bearer(context_number, bearer, $urandom_range(65535, 0), $urandom_range(3, 0));
        check_bearer(context_number, bearer, 0, "dense: read after write");
      end
      if (send_queue.size() > 24)
        wait (send_queue.size() < 12);
    end
    drain(20000, "dense");
    for (int n = 0; n < SLICES; n++)
      for (int k = 0; k < ORDERED; k++) begin
        context_number = context_of(n, 100 + k);
        check_drr_order(context_number, ordered_order[k], "dense: release order with busy banks");
        for (int b = 0; b < BEARERS; b++)
          check_bearer(context_number, b, 1, "dense: after the drain");
      end
  endtask

  // After reset every session of every slice has an empty backlog map and starts its scheduler at
  // bearer 0: one packet passes on bearer 2, then bearers 1 and 0 wait and leave in the order 0, 1.
  task automatic test_sessions();
    int expected [$];

    $display("[%0d] sessions: every context configured, then one packet each on bearers 2, 1 and 0", cycle);
    set_tick_period(48);
    for (int c = 0; c < CONTEXTS; c++)
      configure_context(c, 4095, 0);
    for (int c = 0; c < CONTEXTS; c++) begin
      release_bearers[c].delete();
      send(c, 2, LENGTH_MAX);
      send(c, 1, 64);
      send(c, 0, 64);
    end
    drain(20000, "sessions");
    expected = {2, 0, 1};
    for (int c = 0; c < CONTEXTS; c++)
      check_drr_order(c, expected, "sessions: first service after reset");
    wheel_sweep();
    takes_ahead();
    visit_end();
    column_partner();
  endtask

  // Every session of every slice waits in the wheel alone, twice, for the release timing checks. In
  // each tick one session of each slice passes a packet that leaves its level d x 4,095 - 4,094 B below
  // 0 and queues one of 64 B, so it falls due d ticks later, a tick after the one before, and is served
  // before the next falls due. The sessions follow the triangular numbers modulo 128, a permutation, so
  // the take pointer (one past the session taken before) meets the next due session at every distance;
  // the second pass adds 4 to each session, which flips bit 2 of the pointer at every distance. The
  // delay d is 2 ticks in the first pass and 3 in the second, so a session waits in two rows. A tick of 96
  // cycles is longer than B of these waits, in which up to three other sessions of the slice wait and a
  // few descriptors arrive, so a session served a tick late fails the upper bound.
  task automatic wheel_sweep();
    localparam int SWEEP_PERIOD = 96;
    int step;
    int session;
    int delay;

    $display("[%0d] sessions: every session of every slice waits alone in the wheel, twice", cycle);
    set_tick_period(SWEEP_PERIOD);
    wait_cycles(2 * SWEEP_PERIOD);
    wait (!tick_switch_pending);
    for (int j = 0; j < 2 * SESSIONS_PER_SLICE; j++) begin
      step = j % SESSIONS_PER_SLICE;
      session = (step * (step + 1) / 2 + ((j < SESSIONS_PER_SLICE) ? 0 : 4)) % SESSIONS_PER_SLICE;
      delay = (j < SESSIONS_PER_SLICE) ? 2 : 3;
      wait ((cycle - tick_origin_cycle) % SWEEP_PERIOD == 1);
      for (int n = 0; n < SLICES; n++) begin
        send(context_of(n, session), 0, 4095 * (delay - 1) + 1);
        send(context_of(n, session), 1, 64);
      end
      wait_cycles(2);
    end
    drain(2000, "sessions: lone waits");
    take_order();
  endtask

  // Sessions that fall due together are taken by rotating priority from one past the session taken
  // last (specification, section Deficit round-robin). In each round three sessions of every slice fall
  // due at one tick, 1, 5 and 9 places after the take pointer, and their first dequeues must leave in
  // that order. The pointer moves 10 places a round, so bit 2 of the pointer takes both values.
  task automatic take_order();
    localparam int ORDER_PERIOD = 64;
    localparam int ROUNDS = 16;
    localparam int OFFSETS [3] = '{1, 5, 9};
    int pointer [SLICES];
    int expected [SLICES][$];
    int shown;
    bit same;

    $display("[%0d] sessions: three sessions of every slice fall due together, %0d rounds", cycle, ROUNDS);
    set_tick_period(ORDER_PERIOD);
    wait_cycles(2 * ORDER_PERIOD);
    wait (!tick_switch_pending);
    // The lone waits leave each slice's take pointer one past its last session
    for (int n = 0; n < SLICES; n++) begin
      if (served_order[n].size() == 0) begin
        bench_fail($sformatf("take order: slice %0d served no waiting session before", n));
        return;
      end
      pointer[n] = ((served_order[n][$] >> 3) + 1) % SESSIONS_PER_SLICE;
    end
    shown = 0;
    for (int round = 0; round < ROUNDS; round++) begin
      wait ((cycle - tick_origin_cycle) % ORDER_PERIOD == 1);
      for (int n = 0; n < SLICES; n++) begin
        served_order[n].delete();
        expected[n].delete();
        foreach (OFFSETS[k]) begin
          expected[n].push_back(context_of(n, (pointer[n] + OFFSETS[k]) % SESSIONS_PER_SLICE));
          send(expected[n][k], 0, 4095 + 1);
          send(expected[n][k], 1, 64);
        end
      end
      wait_cycles(3 * ORDER_PERIOD);
      for (int n = 0; n < SLICES; n++) begin
        same = served_order[n].size() == expected[n].size();
        foreach (expected[n][k])
          if (same && served_order[n][k] != expected[n][k])
            same = 0;
        if (!same && shown < 8) begin
          bench_fail($sformatf("take order: slice %0d served sessions %p after the pointer at %0d, expected %p", n,
                               served_order[n], pointer[n], expected[n]));
          shown++;
        end
        pointer[n] = (pointer[n] + OFFSETS[2] + 1) % SESSIONS_PER_SLICE;
      end
    end
    drain(2000, "sessions: take order");
  endtask

  // Start at a cycle of the tick's phase, as the bench counts it
  task automatic wait_phase(int phase);
    wait (!tick_switch_pending);
    @(posedge clk);
    wait ((cycle - tick_origin_cycle) % tick_period == phase);
  endtask

  // Pass 64 B on bearer 3 of each of a list of sessions at the rate that they have, long after their last
  // operation: the bench then drops the refill that their earlier passes at the burst may have lost, which
  // would widen the due ticks of the waits that follow. Early in a tick these passes lose none themselves.
  task automatic settle_sessions(int contexts [$]);
    wait_phase(10);
    foreach (contexts[i])
      send(contexts[i], 3, 64);
    drain(2000, "sessions: settle");
  endtask

  // Sessions taken ahead whose loads release nothing (B's takes ahead). In every slice session X, at
  // 4,095 B a tick, waits 4 ticks and is served alone, which leaves the take pointer at X + 1. In the same
  // tick sessions X + 1 to X + 10, at 450 B a tick and 16,000 B below 0, queue 10 B: the need is beyond
  // the horizon, so they fall due 31 ticks later with 1,600 B still to refill. In the next tick X + 11, at
  // 100 B a tick, passes 3,000 B and queues 10 B, 30 ticks of refill: it falls due with the ten, and the
  // rotation takes the ten first. Its first dequeue leaves 2 cycles later for each.
  task automatic takes_ahead();
    localparam int PERIOD = 200;
    localparam int FIRST = 40;
    localparam int AHEAD = 10;
    localparam int START = 10;
    int contexts [$];

    $display("[%0d] sessions: ten sessions without tokens fall due with one that has them, every slice", cycle);
    set_tick_period(PERIOD);
    contexts.delete();
    for (int n = 0; n < SLICES; n++)
      for (int k = 0; k <= AHEAD + 1; k++)
        contexts.push_back(context_of(n, FIRST + k));
    settle_sessions(contexts);
    for (int n = 0; n < SLICES; n++) begin
      configure_context(context_of(n, FIRST), 4095, 0);
      for (int k = 1; k <= AHEAD; k++)
        configure_context(context_of(n, FIRST + k), 450, 0);
      configure_context(context_of(n, FIRST + AHEAD + 1), 100, 0);
    end
    wait_cycles(2 * PERIOD);
    wait_phase(START);
    for (int n = 0; n < SLICES; n++)
      for (int k = 1; k <= AHEAD; k++)
        send(context_of(n, FIRST + k), 0, 16000);
    wait_phase(START);
    for (int n = 0; n < SLICES; n++) begin
      send(context_of(n, FIRST), 0, 16000);
      send(context_of(n, FIRST), 1, 100);
    end
    for (int n = 0; n < SLICES; n++)
      for (int k = 1; k <= AHEAD; k++)
        send(context_of(n, FIRST + k), 1, 10);
    wait_phase(START);
    for (int n = 0; n < SLICES; n++) begin
      send(context_of(n, FIRST + AHEAD + 1), 0, 3000);
      send(context_of(n, FIRST + AHEAD + 1), 2, 10);
    end
    wait_cycles(36 * PERIOD);
    drain(2000, "sessions: takes ahead");
  endtask

  // A resumed service that ends its open visit (B's visit end). In every slice one session, at 1,000 B a
  // tick, burst 0 and quantum 0 on every bearer, passes 1,000 B on bearer 2 and queues A and B of 10,000 B
  // on bearer 0 and C of 100 B on bearer 1. A leaves at the first fall and leaves the visit to bearer 0
  // open with 6,638 B of deficit. Ten ticks later the service resumes that visit, finds the deficit short
  // of B, ends the visit and switches to bearer 1: C leaves 7 cycles later than a first service. B leaves
  // a tick after C on a new visit.
  task automatic visit_end();
    localparam int PERIOD = 160;
    localparam int SESSION = 60;
    int context_number;
    int contexts [$];

    $display("[%0d] sessions: a resumed visit ends and the service moves to the next bearer, every slice", cycle);
    set_tick_period(PERIOD);
    contexts.delete();
    for (int n = 0; n < SLICES; n++)
      contexts.push_back(context_of(n, SESSION));
    settle_sessions(contexts);
    for (int n = 0; n < SLICES; n++) begin
      context_number = context_of(n, SESSION);
      configure_context(context_number, 1000, 0);
      for (int b = 0; b < BEARERS; b++)
        configure_bearer(context_number, b, 0, 0);
    end
    wait_cycles(2 * PERIOD);
    wait_phase(10);
    for (int n = 0; n < SLICES; n++) begin
      context_number = context_of(n, SESSION);
      release_bearers[context_number].delete();
      send(context_number, 2, 1000);
      send(context_number, 0, 10000);
      send(context_number, 0, 10000);
      send(context_number, 1, 100);
    end
    wait_cycles(14 * PERIOD);
    drain(2000, "sessions: visit end");
    for (int n = 0; n < SLICES; n++)
      check_drr_order(context_of(n, SESSION), '{2, 0, 1, 0}, "sessions: visit end");
  endtask

  // The column's other slice ahead in the egress (B's rounds of the east merge). Slice 0 serves one
  // session at 1,000 B a tick, burst 0 and quantum 65,535, one packet a tick within one open visit, while
  // slices 1 to 7 pass 64 B descriptors at one a cycle in all. Each first dequeue of slice 0 can meet
  // descriptors of slice 4 in its column register and the east buffer, each a round of the east merge.
  task automatic column_partner();
    localparam int PERIOD = 200;
    localparam int PACKETS = 32;
    localparam int SENDER = 80;
    int context_number;
    int slice;
    longint stop;

    $display("[%0d] sessions: slice 0 serves a packet a tick while slices 1 to 7 pass one descriptor a cycle", cycle);
    set_tick_period(PERIOD);
    context_number = context_of(0, 70);
    settle_sessions('{context_number});
    configure_context(context_number, 1000, 0);
    configure_bearer(context_number, 0, 65535, 0);
    for (int n = 1; n < SLICES; n++)
      configure_context(context_of(n, SENDER), 4095, 1048575);
    wait_cycles(2 * PERIOD);
    wait_phase(10);
    for (int i = 0; i <= PACKETS; i++)
      send(context_number, 0, 1000);
    stop = cycle + (PACKETS + 1) * PERIOD;
    slice = 1;
    while (cycle < stop) begin
      while (send_queue.size() < 8) begin
        send(context_of(slice, SENDER), $urandom_range(3, 0), 64);
        slice = (slice == SLICES - 1) ? 1 : slice + 1;
      end
      @(posedge clk);
    end
    drain(2000, "sessions: column partner");
  endtask

  // Design review cases S-1 and S-2 in every slice: a descriptor meets a dequeue of a session that the
  // scheduler holds, on the held bearer or on an empty one. Two sessions per slice start each round at
  // a level of 3000 B, pass 4500 B and queue 1500 B, which the scheduler takes at the next tick. The
  // meeting descriptors of 1500 B are sent at every offset before those dequeues leave, calibrated on
  // slice 0. Every order leaves each level at -500 B, so a probe sent after them must wait for the
  // next tick; one that passes shows a charge that was lost.
  task automatic test_held();
    localparam int HELD = 90;
    localparam int PAIR = 2;
    localparam int PERIOD = 96;
    localparam int OFFSET_FIRST = 4;
    localparam int OFFSETS = 25;
    localparam int PASS_LATENCY_MAX = 40;
    longint reference;
    longint round_release;
    longint latency;
    int follow_bearer;
    int offset;
    int first_context;
    int releases_before;
    int context_number;

    $display("[%0d] held: descriptors meet the dequeues of held sessions, every slice", cycle);
    set_tick_period(PERIOD);
    for (int n = 0; n < SLICES; n++)
      for (int k = 0; k < PAIR; k++)
        configure_context(context_of(n, HELD + k), 4000, 3000);
    wait_cycles(3 * PERIOD);

    // calibrate: slice 0's first queued packet leaves a fixed time after its tick
    first_context = context_of(0, HELD);
    releases_before = context_releases[first_context];
    held_setup(HELD, PAIR);
    wait (context_releases[first_context] == releases_before + 2);
    reference = context_release_cycle[first_context];
    $display("[%0d] held: the dequeue of slice 0 left at cycle %0d", cycle, reference);

    for (int round = 0; round < 2 * OFFSETS; round++) begin
      follow_bearer = (round < OFFSETS) ? 1 : 0;
      offset = OFFSET_FIRST + round % OFFSETS;
      round_release = reference + 3 * PERIOD * (round + 1);
      wait (cycle >= round_release - PERIOD);
      held_setup(HELD, PAIR);
      wait (cycle >= round_release - offset);
      for (int n = 0; n < SLICES; n++)
        for (int k = 0; k < PAIR; k++)
          send(context_of(n, HELD + k), follow_bearer, 1500);
      wait (cycle >= round_release + 24);
      for (int k = 0; k < PAIR; k++)
        for (int n = 0; n < SLICES; n++)
          send(context_of(n, HELD + k), 2, 600);
      wait (cycle >= round_release + PERIOD + 60);
      for (int k = 0; k < PAIR; k++)
        for (int n = 0; n < SLICES; n++) begin
          context_number = context_of(n, HELD + k);
          latency = context_release_cycle[context_number] - context_accept_cycle[context_number];
          if (latency < 0)
            bench_fail($sformatf("held: context %0d probe not released a tick after it was sent", context_number));
          else if (latency <= PASS_LATENCY_MAX)
            bench_fail($sformatf("held: context %0d probe passed %0d cycles after a descriptor on bearer %0d sent %0d cycles ahead of the dequeue; its level was not negative",
                                 context_number, latency, follow_bearer, offset));
        end
    end
  endtask

  task automatic held_setup(int session, int count);
    for (int k = 0; k < count; k++)
      for (int n = 0; n < SLICES; n++) begin
        send(context_of(n, session + k), 0, 4500);
        send(context_of(n, session + k), 0, 1500);
      end
  endtask

  // SESSION_CONFIG writes to waiting sessions (specification, section Timing wheel). Each case passes a
  // descriptor that takes its session's level far below 0 at a low rate, so that a second one is queued
  // and the session waits at the horizon, then writes a higher rate. The queued descriptor must leave
  // within a tick of the tick at which the new rate's refill covers the need, as the reference model's
  // release timing also checks, and not at the row of the old rate.
  typedef struct {
    int     context_number;
    int     old_rate;
    int     new_rate;
    int     need;
    int     offset;
    int     releases_before;
    longint pass_tick;
    longint write_tick;
    string  what;
  } rewrite_case_t;

  // Cycles, in a block that carries nothing else, from the acceptance of a descriptor at in_* to its slice's
  // write stage; from driving s_axi_awvalid to its handshake; from that handshake to the write stage of a
  // slice write that finds the configuration master idle; and from that write stage to the handshake of the
  // write response (run record Wheel writes 1). A write that waits for the master's status read is answered
  // later, so the answer shows whether the write stage came at its set cycle.
  localparam int ENQUEUE_WRITE_STAGE = 6;
  localparam int ADDRESS_HANDSHAKE = 2;
  localparam int SESSION_WRITE_STAGE = 7;
  localparam int WRITE_STAGE_RESPONSE = 5;
  // Write stages of a session write after the queued enqueue's: 1 to 4 find the session in the divider,
  // 5 and 6 in a row. Both operations cannot be at the write stage in one cycle.
  localparam int OFFSET_FIRST = 1;
  localparam int OFFSET_LAST = 6;
  // Cycles from the start of a timed write to its address, an even number that leaves room for every lead
  localparam int TIMED_LEAD_MAX = 8;
  localparam int REWRITE_ROUNDS = 3;
  localparam int REWRITE_CONTEXTS = 4;

  rewrite_case_t rewrite_cases [$];
  bit            rewrite_context_used [CONTEXTS];
  int            offsets_hit [OFFSET_LAST + 1];

  // Wait for a cycle a number of cycles after the bench's tick
  task automatic wait_tick_phase(int phase);
    wait ((cycle - tick_origin_cycle) % tick_period == phase);
  endtask

  function automatic longint tick_of_cycle(longint at);
    return tick_origin + (at - tick_origin_cycle) / tick_period;
  endfunction

  // A context that no case has used in this run
  function automatic int rewrite_context(int slice, int session);
    int context_number;

    context_number = context_of(slice, session);
    if (rewrite_context_used[context_number])
      bench_fail($sformatf("rewrite: context %0d (slice %0d session %0d) is not free for a case", context_number, slice, session));
    rewrite_context_used[context_number] = 1;
    return context_number;
  endfunction

  function automatic void add_rewrite_case(int context_number, int old_rate, int new_rate, int need, int offset,
                                           longint pass_tick, string what);
    rewrite_case_t entry;

    entry.context_number = context_number;
    entry.old_rate = old_rate;
    entry.new_rate = new_rate;
    entry.need = need;
    entry.offset = offset;
    entry.releases_before = context_releases[context_number];
    entry.pass_tick = pass_tick;
    entry.write_tick = -1;
    entry.what = what;
    rewrite_cases.push_back(entry);
  endfunction

  function automatic int rewrite_index(int context_number);
    foreach (rewrite_cases[i])
      if (rewrite_cases[i].context_number == context_number)
        return i;
    return -1;
  endfunction

  // Present a descriptor and send a session write whose address the bench drives on an axi_clk edge, lead
  // cycles after the descriptor (or before it, where lead is negative). The address goes a fixed number of
  // cycles after the answer of the write before, so that the configuration master's status reads, which
  // restart after each slice access, meet every such write at one phase.
  task automatic timed_session_write(int context_number, int rate, int burst, bit present, logic [45:0] descriptor,
                                     int lead, output longint accept_cycle, output longint address_cycle,
                                     output longint response_cycle);
    longint first;
    longint write_at;
    longint sent_tick;
    longint start;

    wait (!write_pending && write_state == 0 && !presenting && send_queue.size() == 0);
    @(posedge clk);
    while (axi_clk !== 1'b0)
      @(posedge clk);
    first = cycle + 1;
    write_at = first + TIMED_LEAD_MAX;
    if (present) begin
      present_from = write_at - lead;
      send_queue.push_back(descriptor);
    end
    repeat (TIMED_LEAD_MAX) @(posedge clk);
    sent_tick = tick_estimate();
    note_session_write(context_number, rate, burst, 0, sent_tick);
    write_address = slice_address(slice_of_context(context_number), 2 * (context_number >> 3));
    write_data = {burst[19:0], rate[11:0]};
    write_strobe = 4'hF;
    write_done = 0;
    write_pending = 1;
    start = cycle;
    while (!write_done && cycle - start <= AXI_TIMEOUT)
      @(posedge clk);
    if (!write_done)
      bench_fail($sformatf("rewrite: session write of context %0d not answered in %0d cycles", context_number, AXI_TIMEOUT));
    else if (write_response !== RESPONSE_OKAY)
      bench_fail($sformatf("rewrite: session write of context %0d answered %0d", context_number, write_response));
    response_cycle = cycle;
    note_session_write(context_number, rate, burst, 1, sent_tick);
    present_from = 0;
    accept_cycle = context_accept_cycle[context_number];
    address_cycle = write_taken_cycle;
  endtask

  // One session write per offset of its write stage after the queued enqueue's, each to its own context,
  // whose passing descriptor left at tick pass_tick
  task automatic offset_writes(int contexts [], int offsets [], int old_rate, string what);
    longint accept_cycle;
    longint address_cycle;
    longint response_cycle;
    int index;
    int offset;

    foreach (contexts[i]) begin
      index = rewrite_index(contexts[i]);
      timed_session_write(contexts[i], 4095, 0, 1, descriptor_for(contexts[i], 1, 100),
                          offsets[i] - (ADDRESS_HANDSHAKE + SESSION_WRITE_STAGE - ENQUEUE_WRITE_STAGE), accept_cycle, address_cycle,
                          response_cycle);
      offset = int'((address_cycle + SESSION_WRITE_STAGE) - (accept_cycle + ENQUEUE_WRITE_STAGE));
      rewrite_cases[index].write_tick = tick_estimate();
      $display("[%0d] rewrite: %s, context %0d: queued descriptor taken at cycle %0d, write address at %0d, answered at %0d: write stage %0d cycles after the enqueue's",
               cycle, what, contexts[i], accept_cycle, address_cycle, response_cycle, offset);
      if (response_cycle != address_cycle + SESSION_WRITE_STAGE + WRITE_STAGE_RESPONSE)
        bench_fail($sformatf("rewrite: %s, context %0d: write answered %0d cycles after its address, expected %0d: its write stage is not known",
                             what, contexts[i], response_cycle - address_cycle, SESSION_WRITE_STAGE + WRITE_STAGE_RESPONSE));
      if (offset != offsets[i])
        bench_fail($sformatf("rewrite: %s, context %0d: write stage %0d cycles after the enqueue's, aimed at %0d",
                             what, contexts[i], offset, offsets[i]));
      else
        offsets_hit[offset]++;
    end
  endtask

  // The tick at which the new rate's refill covers a case's need. A write keeps the level and the tick of
  // the last operation, and the load refills at the new rate from there: from the pass, or from the refresh
  // walker's last visit before the write, at a tick equal to the session modulo 128, which refilled at the
  // old rate up to its tick and capped the level at the burst of 0. A need covered before the write is
  // served at the write's tick.
  function automatic longint rewrite_due(rewrite_case_t entry);
    longint refreshed;
    longint level;
    longint due;

    refreshed = entry.pass_tick;
    for (longint t = entry.pass_tick + 1; t <= entry.write_tick; t++)
      if (t % SESSIONS_PER_SLICE == (entry.context_number >> 3))
        refreshed = t;
    level = longint'(entry.old_rate) * (refreshed - entry.pass_tick) - entry.need;
    if (level > 0)
      level = 0;
    due = refreshed + (-level + entry.new_rate - 1) / entry.new_rate;
    return (due > entry.write_tick) ? due : entry.write_tick;
  endfunction

  // Wait for the queued descriptor of every case, then check when each left: within a tick of the tick at
  // which the new rate's refill covers the need from the passing descriptor's tick, or of the write's tick
  // where the refill has covered it before
  task automatic check_rewrite_releases(int first, string what);
    longint limit;
    longint due;
    longint release_tick;
    int waiting;

    limit = tick_cycle(rewrite_cases[first].pass_tick + WHEEL_HORIZON + 4);
    forever begin
      waiting = 0;
      for (int i = first; i < rewrite_cases.size(); i++)
        if (context_releases[rewrite_cases[i].context_number] < rewrite_cases[i].releases_before + 2)
          waiting++;
      if (waiting == 0 || cycle > limit)
        break;
      @(posedge clk);
    end
    for (int i = first; i < rewrite_cases.size(); i++) begin
      due = rewrite_due(rewrite_cases[i]);
      if (context_releases[rewrite_cases[i].context_number] < rewrite_cases[i].releases_before + 2) begin
        bench_fail($sformatf("rewrite: %s, context %0d (rate %0d to %0d at tick %0d, due at %0d): queued descriptor not released by tick %0d",
                             rewrite_cases[i].what, rewrite_cases[i].context_number, rewrite_cases[i].old_rate,
                             rewrite_cases[i].new_rate, rewrite_cases[i].write_tick, due, tick_estimate()));
        continue;
      end
      release_tick = tick_of_cycle(context_release_cycle[rewrite_cases[i].context_number]);
      $display("[%0d] rewrite: %s, context %0d, rate %0d to %0d, need %0d B: written at tick %0d, due at %0d, released at tick %0d, %0d ticks after the write",
               cycle, rewrite_cases[i].what, rewrite_cases[i].context_number, rewrite_cases[i].old_rate,
               rewrite_cases[i].new_rate, rewrite_cases[i].need, rewrite_cases[i].write_tick, due, release_tick,
               release_tick - rewrite_cases[i].write_tick);
      if (release_tick < due || context_release_cycle[rewrite_cases[i].context_number] > tick_cycle(due + 1) + RELEASE_TICK_LAG + SERVICE_BASE)
        bench_fail($sformatf("rewrite: %s, context %0d (rate %0d to %0d at tick %0d): queued descriptor released at tick %0d (cycle %0d), due at tick %0d",
                             rewrite_cases[i].what, rewrite_cases[i].context_number, rewrite_cases[i].old_rate,
                             rewrite_cases[i].new_rate, rewrite_cases[i].write_tick, release_tick,
                             context_release_cycle[rewrite_cases[i].context_number], due));
    end
  endtask

  // Rate-zero bits of every slice, in SLICE_STATUS and in STATUS
  task automatic check_rate_zero_bits(logic [7:0] expected, string what);
    for (int n = 0; n < SLICES; n++)
      read_expect(slice_address(n, WORD_SLICE_STATUS), 32'(expected[n]) << 16, 32'h0001_0000, RESPONSE_OKAY,
                  $sformatf("rewrite: %s, slice %0d rate-zero bit", what, n));
    // STATUS copies each slice's bit within 40 cycles
    wait_cycles(48);
    read_expect(ADDRESS_STATUS, {16'd0, expected, 8'hFF}, 32'h0000_FFFF, RESPONSE_OKAY, $sformatf("rewrite: %s, STATUS", what));
  endtask

  task automatic test_rewrite();
    int main_context;
    int zero_context;
    int held_contexts [6];
    int slow_contexts [6];
    int offsets [6];
    int first;
    int slice;
    int session;
    int context_number;
    int old_rate;
    int new_rate;
    int need;
    longint pass_tick;
    longint timed_before;
    longint upper_before;
    int write_order [$];
    int write_ticks [$];
    int write_phases [$];
    int spare_context;
    longint accept_cycle;
    longint address_cycle;
    longint response_cycle;

    $display("[%0d] rewrite: session writes to sessions that wait in a wheel row or in the divider, TICK_PERIOD %0d", cycle,
             tick_period);
    ready_mode = 0;
    timed_before = model.timing_checked;
    upper_before = service_upper_checked;
    for (int i = 0; i <= OFFSET_LAST; i++)
      offsets_hit[i] = 0;

    // Round 1: the written rate reaches a session in a row after rate 1 and after rate 0, and sessions in the
    // divider or just out of it, after rate 0 (slices 0 to 5, whose rate-zero bits tell a divider from a row)
    // and after rate 1
    main_context = rewrite_context(6, 100);
    zero_context = rewrite_context(7, 101);
    spare_context = rewrite_context(7, 127);
    for (int k = 0; k < 6; k++) begin
      offsets[k] = OFFSET_FIRST + k;
      held_contexts[k] = rewrite_context(k, 102 + k);
      slow_contexts[k] = rewrite_context(k, 110 + k);
    end
    configure_context(main_context, 1, 0);
    configure_context(zero_context, 0, 0);
    for (int k = 0; k < 6; k++) begin
      configure_context(held_contexts[k], 0, 0);
      configure_context(slow_contexts[k], 1, 0);
    end
    check_rate_zero_bits(8'h00, "before the writes");

    // The passing descriptors about 10 cycles after a tick, each context's queued one after its own
    wait (!tick_switch_pending);
    wait_tick_phase(10);
    pass_tick = tick_estimate();
    send(main_context, 0, 16000);
    send(main_context, 1, 100);
    send(zero_context, 0, 16000);
    send(zero_context, 1, 100);
    for (int k = 0; k < 6; k++) begin
      send(held_contexts[k], 0, 16000);
      send(slow_contexts[k], 0, 16000);
    end
    first = rewrite_cases.size();
    add_rewrite_case(main_context, 1, 4095, 16000, 0, pass_tick, "in a row after rate 1");
    add_rewrite_case(zero_context, 0, 4095, 16000, 0, pass_tick, "in a row after rate 0");
    for (int k = 0; k < 6; k++)
      add_rewrite_case(held_contexts[k], 0, 4095, 16000, offsets[k], pass_tick, $sformatf("write stage %0d cycles after the enqueue's, rate 0", offsets[k]));
    for (int k = 0; k < 6; k++)
      add_rewrite_case(slow_contexts[k], 1, 4095, 16000, offsets[k], pass_tick, $sformatf("write stage %0d cycles after the enqueue's, rate 1", offsets[k]));
    wait_sent();
    wait_cycles(20);
    // Two writes ahead of the timed ones bring the configuration master's status reads to the phase that
    // each timed write then meets
    for (int i = 0; i < 2; i++)
      timed_session_write(spare_context, 4095, 0, 0, '0, 0, accept_cycle, address_cycle, response_cycle);
    offset_writes(held_contexts, offsets, 0, "rate 0");
    offset_writes(slow_contexts, offsets, 1, "rate 1");
    if (tick_estimate() != pass_tick)
      bench_fail($sformatf("rewrite: the timed writes ended at tick %0d, after the tick %0d of their passes", tick_estimate(), pass_tick));

    // A session in the divider that a write marks goes due without setting the rate-zero bit; one inserted
    // with rate 0 before the write sets it, as does the queued descriptor of the context at rate 0
    check_rate_zero_bits(8'b1011_0000, "after the timed writes");
    write_expect(ADDRESS_RATE_ZERO_CLEAR, 32'h0000_00B0, 4'hF, RESPONSE_OKAY, "rewrite: rate-zero clear");
    check_rate_zero_bits(8'h00, "after the clear");

    // The writes about 20 cycles after the next tick
    wait_tick_phase(20);
    if (tick_estimate() != pass_tick + 1)
      bench_fail($sformatf("rewrite: row writes at tick %0d, expected %0d", tick_estimate(), pass_tick + 1));
    rewrite_cases[first].write_tick = tick_estimate();
    configure_context(main_context, 4095, 0);
    rewrite_cases[first + 1].write_tick = tick_estimate();
    configure_context(zero_context, 4095, 0);
    check_rewrite_releases(first, "round 1");
    check_rate_zero_bits(8'h00, "after the releases");

    // Rounds of random contexts, rates, needs and write ticks
    for (int round = 0; round < REWRITE_ROUNDS; round++) begin
      first = rewrite_cases.size();
      write_order.delete();
      write_ticks.delete();
      write_phases.delete();
      for (int i = 0; i < REWRITE_CONTEXTS; i++) begin
        do begin
          slice = $urandom_range(SLICES - 1, 0);
          session = $urandom_range(SESSIONS_PER_SLICE - 1, 0);
        end while (rewrite_context_used[context_of(slice, session)]);
        context_number = rewrite_context(slice, session);
        old_rate = ($urandom_range(3, 0) == 0) ? 0 : $urandom_range(40, 1);
        need = $urandom_range(LENGTH_MAX, 8000);
        new_rate = $urandom_range(4095, (need + 6) / 7);
        configure_context(context_number, old_rate, 0);
        add_rewrite_case(context_number, old_rate, new_rate, need, 0, 0, $sformatf("random round %0d", round + 1));
        write_order.push_back(first + i);
        write_ticks.push_back($urandom_range(2, 0));
        write_phases.push_back($urandom_range(700, 40));
      end
      wait_tick_phase(10);
      pass_tick = tick_estimate();
      for (int i = first; i < rewrite_cases.size(); i++) begin
        rewrite_cases[i].pass_tick = pass_tick;
        send(rewrite_cases[i].context_number, 0, rewrite_cases[i].need);
        send(rewrite_cases[i].context_number, $urandom_range(3, 1), $urandom_range(1500, 64));
      end
      wait_sent();
      // writes in the order of their ticks and phases
      for (int step = 0; step < 3 * 2; step++)
        foreach (write_order[j])
          if (write_ticks[j] * 2 + (write_phases[j] >= 370) == step) begin
            while (tick_estimate() < pass_tick + write_ticks[j]
                   || (tick_estimate() == pass_tick + write_ticks[j] && (cycle - tick_origin_cycle) % tick_period < write_phases[j]))
              @(posedge clk);
            rewrite_cases[write_order[j]].write_tick = tick_estimate();
            configure_context(rewrite_cases[write_order[j]].context_number, rewrite_cases[write_order[j]].new_rate, 0);
          end
      check_rewrite_releases(first, $sformatf("random round %0d", round + 1));
    end

    // The writes' answers must reach every offset, and the model must have held every release to its bounds
    for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++)
      if (offsets_hit[offset] != 2)
        bench_fail($sformatf("rewrite: %0d of 2 session writes reached the write stage %0d cycles after the queued enqueue's",
                             offsets_hit[offset], offset));
    $display("[%0d] rewrite: %0d cases, %0d writes to waiting sessions with a known due tick of %0d; %0d releases held to their due tick, %0d to the gap after it",
             cycle, rewrite_cases.size(), model.rewrites_timed, model.rewrites, model.timing_checked - timed_before,
             service_upper_checked - upper_before);
    if (model.timing_checked - timed_before != rewrite_cases.size() || service_upper_checked - upper_before != rewrite_cases.size())
      bench_fail($sformatf("rewrite: release timing held %0d and %0d of %0d queued descriptors to their bounds",
                           model.timing_checked - timed_before, service_upper_checked - upper_before, rewrite_cases.size()));
  endtask

  // test selection
  initial begin
    model = new("top model");
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    cycle = 0;
    bench_errors = 0;
    run_complete = 0;
    axi_phase = 0;
    reset_hold = 1;
    reset_applied = 0;
    reset_seen = 0;
    reset_low_cycle = 0;
    reset_release_cycle = 0;
    first_ready_cycle = 0;
    rst_n = 0;
    in_valid = 0;
    in_data = '0;
    out_ready = 0;
    pb_in = '0;
    pb_driven = 0;
    for (int i = 0; i < 3; i++)
      pb_history[i] = '0;
    s_axi_awvalid = 0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1;
    s_axi_arvalid = 0;
    s_axi_araddr = '0;
    s_axi_rready = 1;
    scan_en = 0;
    scan_in = '0;
    presenting = 0;
    presented = '0;
    ingress_enable = 1;
    present_from = 0;
    accepted_count = 0;
    last_accept_cycle = 0;
    ready_low_run = 0;
    ready_low_longest = 0;
    next_handle = 0;
    fair_mode = 0;
    fair_sessions = 1;
    ready_mode = 0;
    ready_percent = 100;
    previous_stall = 0;
    previous_data = '0;
    released_count = 0;
    window_start = 0;
    window_end = 0;
    window_accepts = 0;
    window_releases = 0;
    track_fairness = 0;
    latency_max = 0;
    latency_samples = 0;
    tick_period = RESET_TICK_PERIOD;
    tick_origin = 0;
    tick_origin_cycle = 0;
    tick_known = 1;
    tick_switch_pending = 0;
    release_ticks_pending = 0;
    order_checked = 0;
    last_stall_cycle = 0;
    service_upper_checked = 0;
    service_delay_max = 0;
    service_gap_max = 0;
    service_delay_bound = 0;
    service_gap_bound = 0;
    service_margin_min = 1000000;
    timing_trace = $test$plusargs("timing_trace");
    write_pending = 0;
    write_state = 0;
    write_done = 0;
    aw_taken = 0;
    w_taken = 0;
    read_pending = 0;
    read_state = 0;
    read_done = 0;
    ar_taken = 0;
    read_taken_cycle = 0;
    write_taken_cycle = 0;
    write_response = '0;
    read_response = '0;
    read_data = '0;
    response_delay = 0;
    for (int c = 0; c < CONTEXTS; c++) begin
      context_accept_cycle[c] = 0;
      context_release_cycle[c] = 0;
      context_releases[c] = 0;
    end
    for (int i = 0; i < CONTEXTS*BEARERS; i++) begin
      quantum_written[i] = 0;
      select_written[i] = 0;
    end
    for (int n = 0; n < SLICES; n++) begin
      slice_last_release[n] = 0;
      in_flight_slice[n] = 0;
      accepted_slice[n] = 0;
      released_slice[n] = 0;
      fair_count[n] = 0;
    end
    $display("run %s, clock period %0d ps", test_name, period_ps);

    apply_reset(10);
    wait_ready("start");
    run_tests(test_name);
    finish_run();
  end

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "fairness": test_fairness();
      "init": test_init();
      "reset": test_reset();
      "hol": test_hol();
      "axi": test_axi();
      "shaping": test_shaping();
      "backpressure": test_backpressure();
      "dense": test_dense();
      "sessions": test_sessions();
      "held": test_held();
      "rewrite": test_rewrite();
      default: bench_fail($sformatf("unknown run %s", name));
    endcase
  endtask

  // A run can hold several tests, named with commas between them; each test after the first starts from a
  // reset of its own, once the one before has drained and passed the end-of-run checks
  task automatic run_tests(string names);
    string name;
    int start;

    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i < names.len() && names[i] != ",")
        continue;
      name = names.substr(start, i - 1);
      if (start > 0) begin
        end_checks($sformatf("before %s", name));
        apply_reset(10);
        wait_ready($sformatf("before %s", name));
      end
      start = i + 1;
      run_test(name);
    end
  endtask

endmodule
