// Liger-AMBR slice testbench

module ambr_slice_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ambr_ref_pkg::*;

  localparam int EGRESS_DEPTH = 4;
  localparam int TICK_SPACING_MIN = 16;
  localparam int INIT_CYCLES_MAX = 300;
  localparam int QUIET_CYCLES = 40;
  localparam int CONFIG_TIMEOUT = 4000;
  localparam int WHEEL_HORIZON = 31;

  // design ports
  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [45:0] in_data;
  logic        in_credit;
  logic        out_valid;
  logic [45:0] out_data;
  logic        out_credit;
  logic        cfg_req_valid;
  logic        cfg_req_write;
  logic [9:0]  cfg_req_addr;
  logic [31:0] cfg_req_wdata;
  logic        cfg_rsp_valid;
  logic [31:0] cfg_rsp_rdata;
  logic        tick;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  ambr_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_credit     (in_credit),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_credit    (out_credit),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_rdata (cfg_rsp_rdata),
    .tick          (tick),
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
  bit     verbose;

  // reset state
  bit     reset_hold;
  bit     reset_seen;
  int     reset_edges;
  bit     reset_applied;
  longint reset_release_cycle;
  bit     init_done;
  longint init_done_cycle;
  int     init_credit_pulses;
  longint last_init_credit_cycle;

  // ingress
  logic [45:0] send_queue [$];
  bit     ingress_enable;
  int     send_interval;
  int     in_credits;
  longint last_send_cycle;
  longint last_in_credit_cycle;
  int     next_handle;

  // egress
  int     slice_out_credits;
  longint credit_due [$];
  bit     egress_stall;
  int     egress_delay;
  int     egress_delay_random;
  longint last_out_valid_cycle;
  int     released_count [SESSIONS_PER_SLICE];
  longint last_release_cycle [SESSIONS_PER_SLICE];
  longint last_release_tick [SESSIONS_PER_SLICE];
  int     release_bearers [SESSIONS_PER_SLICE][$];
  int     watch_session;
  longint watch_cycles [$];
  longint window_start;
  longint window_end;
  longint window_enqueues;
  longint window_dequeues;

  // configuration
  bit          cfg_pending;
  bit          cfg_outstanding;
  bit          cfg_write_q;
  logic [9:0]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic [31:0] cfg_rdata_q;
  int          quantum_written [SESSIONS_PER_SLICE*BEARERS];
  int          select_written [SESSIONS_PER_SLICE*BEARERS];

  // time base
  longint tick_count;
  int     tick_requests;
  int     tick_interval;
  longint last_tick_cycle;

  // clock
  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    settle_ns = real'((period_ps - period_ps / 2) / 2) / 1000.0;
    clk = 0;
    forever begin
      #(low_ns);
      clk = 1;
      #(high_ns);
      clk = 0;
    end
  end

  // watchdog
  initial begin
    watchdog_cycles = 400000;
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

  function automatic int session_of(logic [45:0] descriptor);
    return int'(descriptor[45:39]);
  endfunction

  // rising edges with the reset asserted
  always @(posedge clk)
    reset_edges = (rst_n === 1'b0) ? reset_edges + 1 : 0;

  // pin driver: inputs change at the falling edge, outputs are read highest the next rising edge
  always begin
    @(negedge clk);
    cycle++;
    drive_inputs();
    #(settle_ns);
    sample_outputs();
  end

  task automatic drive_inputs();
    logic [45:0] descriptor;

    tick = 0;
    in_valid = 0;
    out_credit = 0;
    cfg_req_valid = 0;
    cfg_req_write = 0;
    cfg_req_addr = '0;
    cfg_req_wdata = '0;
    reset_applied = !rst_n;
    rst_n = !reset_hold;
    if (reset_hold) begin
      in_credits = 0;
      slice_out_credits = 0;
      credit_due.delete();
      init_done = 0;
      init_credit_pulses = 0;
      tick_count = 0;
      last_tick_cycle = cycle;
      cfg_pending = 0;
      cfg_outstanding = 0;
      return;
    end
    if (reset_applied) begin
      reset_release_cycle = cycle;
      for (int i = 0; i < EGRESS_DEPTH; i++)
        credit_due.push_back(cycle);
    end

    // time base
    if (cycle - last_tick_cycle >= TICK_SPACING_MIN) begin
      if (tick_requests > 0 || (tick_interval > 0 && cycle - last_tick_cycle >= tick_interval)) begin
        if (verbose)
          $display("[%0d] tick %0d", cycle, tick_count + 1);
        tick = 1;
        tick_count++;
        last_tick_cycle = cycle;
        if (tick_requests > 0)
          tick_requests--;
      end
    end

    // ingress
    if (ingress_enable && send_queue.size() > 0 && in_credits > 0 && cycle - last_send_cycle >= send_interval) begin
      descriptor = send_queue.pop_front();
      in_valid = 1;
      in_data = descriptor;
      in_credits--;
      last_send_cycle = cycle;
      if (cycle >= window_start && cycle < window_end)
        window_enqueues++;
      void'(model.accept(descriptor, session_of(descriptor), tick_count, cycle));
    end

    // egress credits
    if (!egress_stall && credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      out_credit = 1;
      slice_out_credits++;
    end

    // configuration request
    if (cfg_pending) begin
      cfg_req_valid = 1;
      cfg_req_write = cfg_write_q;
      cfg_req_addr = cfg_addr_q;
      cfg_req_wdata = cfg_wdata_q;
      cfg_pending = 0;
      cfg_outstanding = 1;
    end
  endtask

  task automatic sample_outputs();
    int session;
    kind_t kind;
    int delay;

    if (!reset_applied && !reset_seen)
      return;
    if (!rst_n || reset_applied) begin
      reset_seen = 1;
      // The slice registers its reset, so its outputs settle on the second edge in reset.
      if (reset_applied && reset_edges >= 2 && (in_credit !== 1'b0 || out_valid !== 1'b0 || cfg_rsp_valid !== 1'b0 || cfg_rsp_rdata !== '0))
        bench_fail($sformatf("outputs active in reset: in_credit %b out_valid %b cfg_rsp_valid %b cfg_rsp_rdata %h",
                             in_credit, out_valid, cfg_rsp_valid, cfg_rsp_rdata));
      return;
    end

    // ingress credits
    if ($isunknown(in_credit))
      bench_fail("in_credit unknown");
    if (in_credit === 1'b1) begin
      in_credits++;
      last_in_credit_cycle = cycle;
      if (!init_done) begin
        if (init_credit_pulses > 0 && cycle != last_init_credit_cycle + 1)
          bench_fail($sformatf("init credit %0d came %0d cycles after the one before", init_credit_pulses + 1,
                               cycle - last_init_credit_cycle));
        last_init_credit_cycle = cycle;
        init_credit_pulses++;
        if (init_credit_pulses == SLICE_FIFO_DEPTH) begin
          init_done = 1;
          init_done_cycle = cycle;
          if (cycle - reset_release_cycle > INIT_CYCLES_MAX + SLICE_FIFO_DEPTH + 4)
            bench_fail($sformatf("init took %0d cycles", cycle - reset_release_cycle));
        end
      end
      if (in_credits > SLICE_FIFO_DEPTH)
        bench_fail($sformatf("slice returned %0d credits for an input FIFO of %0d", in_credits, SLICE_FIFO_DEPTH));
    end

    // egress
    if ($isunknown(out_valid))
      bench_fail("out_valid unknown");
    if (out_valid === 1'b1) begin
      last_out_valid_cycle = cycle;
      if (slice_out_credits == 0)
        bench_fail($sformatf("out_valid without an egress credit, data %h", out_data));
      else
        slice_out_credits--;
      session = session_of(out_data);
      kind = model.record_release(out_data, session, tick_count, cycle);
      if (verbose)
        $display("[%0d] tick %0d release session %0d bearer %0d length %0d handle %0d (%s)", cycle, tick_count, session,
                 descriptor_bearer(out_data), descriptor_length(out_data), descriptor_handle(out_data), kind_name(kind));
      released_count[session]++;
      last_release_cycle[session] = cycle;
      last_release_tick[session] = tick_count;
      release_bearers[session].push_back(descriptor_bearer(out_data));
      if (session == watch_session)
        watch_cycles.push_back(cycle);
      if (kind != KIND_PASS && cycle >= window_start && cycle < window_end)
        window_dequeues++;
      delay = egress_delay;
      if (egress_delay_random > 0)
        delay += $urandom_range(egress_delay_random, 0);
      credit_due.push_back(cycle + delay);
    end

    // configuration answers
    if ($isunknown(cfg_rsp_valid))
      bench_fail("cfg_rsp_valid unknown");
    if (cfg_rsp_valid === 1'b1) begin
      if (!cfg_outstanding)
        bench_fail("configuration answer without a request");
      cfg_outstanding = 0;
      cfg_rdata_q = cfg_rsp_rdata;
      if (cfg_write_q && cfg_rsp_rdata !== '0)
        bench_fail($sformatf("write answer carries data %h", cfg_rsp_rdata));
    end
    else if (cfg_rsp_rdata !== '0) begin
      bench_fail($sformatf("cfg_rsp_rdata %h while cfg_rsp_valid is low", cfg_rsp_rdata));
    end
  endtask

  // configuration access
  task automatic cfg_access(bit write, int word, logic [31:0] data, output logic [31:0] rdata);
    longint start;

    wait (!cfg_pending && !cfg_outstanding);
    @(posedge clk);
    cfg_write_q = write;
    cfg_addr_q = word[9:0];
    cfg_wdata_q = data;
    cfg_pending = 1;
    start = cycle;
    @(posedge clk);
    while (cfg_pending || cfg_outstanding) begin
      if (cycle - start > CONFIG_TIMEOUT) begin
        bench_fail($sformatf("configuration access (write %0d) of word %h not answered in %0d cycles",
                             write, word, CONFIG_TIMEOUT));
        cfg_pending = 0;
        cfg_outstanding = 0;
        break;
      end
      @(posedge clk);
    end
    rdata = cfg_rdata_q;
  endtask

  task automatic cfg_write(int word, logic [31:0] data);
    logic [31:0] unused;

    cfg_access(1, word, data, unused);
  endtask

  task automatic cfg_read(int word, output logic [31:0] data);
    cfg_access(0, word, '0, data);
  endtask

  task automatic cfg_expect(int word, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;

    cfg_read(word, data);
    if ((data & mask) !== (expected & mask))
      bench_fail($sformatf("%s: word %h reads %h, expected %h (mask %h)", what, word, data, expected, mask));
  endtask

  // session and bearer configuration
  task automatic configure_session(int session, int rate, int burst);
    logic [31:0] word;

    word = {burst[19:0], rate[11:0]};
    model.configure(session, rate, burst, tick_count);
    cfg_write(2*session, word);
    model.write_answered(session, tick_count, 1);
  endtask

  task automatic configure_bearer(int session, int bearer, int quantum, int select);
    logic [31:0] word;

    word = {14'd0, select[1:0], quantum[15:0]};
    quantum_written[session*BEARERS + bearer] = quantum;
    select_written[session*BEARERS + bearer] = select;
    model.set_quantum(session, bearer, quantum);
    cfg_write(WORD_BEARER_CONFIG + 4*session + bearer, word);
  endtask

  // read back what software wrote, and the queue count when it is settled
  task automatic check_bearer(int session, int bearer, bit count_settled, string where);
    logic [31:0] data;
    int index;
    int expected_count;

    index = session*BEARERS + bearer;
    cfg_read(WORD_BEARER_CONFIG + 4*session + bearer, data);
    if (data[15:0] != quantum_written[index][15:0] || data[17:16] != select_written[index][1:0])
      bench_fail($sformatf("%s: session %0d bearer %0d quantum %0d select %0d, written %0d and %0d",
                           where, session, bearer, data[15:0], data[17:16], quantum_written[index], select_written[index]));
    if (count_settled) begin
      expected_count = model.pending[index].size();
      if (int'(data[27:18]) != expected_count)
        bench_fail($sformatf("%s: session %0d bearer %0d holds %0d descriptors, expected %0d",
                             where, session, bearer, data[27:18], expected_count));
    end
  endtask

  task automatic check_config(int session, string where);
    logic [31:0] expected;

    expected = {model.burst[session][19:0], model.rate[session][11:0]};
    cfg_expect(2*session, expected, 32'hFFFF_FFFF, where);
  endtask

  task automatic read_state(int session, output logic [31:0] data);
    cfg_read(2*session + 1, data);
    if (data[23:21] !== {3{data[20]}})
      bench_fail($sformatf("session %0d state %h: level not sign-extended", session, data));
  endtask

  task automatic check_level(int session, string where);
    logic [31:0] data;

    read_state(session, data);
    model.check_level(session, tick_count, sign_extend_level(data), where);
  endtask

  // backlog map and counts, with no release in flight
  task automatic check_settled_session(int session, string where);
    logic [31:0] data;
    logic [3:0] expected_map;

    for (int b = 0; b < BEARERS; b++) begin
      expected_map[b] = model.pending[session*BEARERS + b].size() != 0;
      check_bearer(session, b, 1, where);
    end
    read_state(session, data);
    if (data[31:28] !== expected_map)
      bench_fail($sformatf("%s: session %0d backlog map %b, expected %b", where, session, data[31:28], expected_map));
  endtask

  task automatic check_free(int expected, string where);
    cfg_expect(WORD_SLICE_STATUS, expected, 32'h0000_03FF, $sformatf("%s free entries", where));
  endtask

  // descriptors
  function automatic logic [45:0] descriptor_for(int session, int bearer, int length);
    int context_number;

    context_number = (session << 3) | ((session * 5 + bearer) & 7);
    next_handle = (next_handle + 1) & 20'hFFFFF;
    return make_descriptor(context_number, bearer, next_handle, length);
  endfunction

  task automatic send(int session, int bearer, int length);
    send_queue.push_back(descriptor_for(session, bearer, length));
  endtask

  // waits
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_quiet();
    longint start;

    start = cycle;
    forever begin
      @(posedge clk);
      if (send_queue.size() == 0 && !cfg_pending && !cfg_outstanding && in_credits == SLICE_FIFO_DEPTH &&
          cycle - last_send_cycle >= QUIET_CYCLES && cycle - last_in_credit_cycle >= QUIET_CYCLES &&
          cycle - last_out_valid_cycle >= QUIET_CYCLES && cycle - last_tick_cycle >= QUIET_CYCLES)
        break;
      if (cycle - start > 20000) begin
        bench_fail("slice never went quiet");
        break;
      end
    end
  endtask

  task automatic tick_now();
    longint seen;

    seen = tick_count;
    tick_requests++;
    wait (tick_count != seen);
  endtask

  task automatic quiet_ticks(int count);
    repeat (count) begin
      wait_quiet();
      @(posedge clk);
      tick_now();
    end
    wait_quiet();
  endtask

  task automatic fast_ticks(int count);
    repeat (count) begin
      @(posedge clk);
      tick_now();
    end
  endtask

  // reset and init
  task automatic apply_reset(int cycles);
    @(posedge clk);
    reset_hold = 1;
    wait_cycles(cycles);
    $asserton;
    model.reset();
    for (int s = 0; s < SESSIONS_PER_SLICE; s++) begin
      released_count[s] = 0;
      release_bearers[s].delete();
    end
    for (int i = 0; i < SESSIONS_PER_SLICE*BEARERS; i++) begin
      quantum_written[i] = 0;
      select_written[i] = 0;
    end
    send_queue.delete();
    reset_hold = 0;
  endtask

  task automatic wait_init();
    longint start;

    start = cycle;
    while (!init_done) begin
      @(posedge clk);
      if (cycle - start > INIT_CYCLES_MAX + 200) begin
        bench_fail($sformatf("init not done after %0d cycles (%0d credits seen)", cycle - start, init_credit_pulses));
        $finish;
      end
    end
    $display("[%0d] init done after %0d cycles", cycle, init_done_cycle - reset_release_cycle);
  endtask

  // counters against the model
  task automatic check_counters(string where);
    logic [31:0] enqueued;
    logic [31:0] passed;
    logic [31:0] queued;
    logic [31:0] dequeued;

    cfg_read(WORD_STAT_ENQUEUED, enqueued);
    cfg_read(WORD_STAT_PASSED, passed);
    cfg_read(WORD_STAT_QUEUED, queued);
    cfg_read(WORD_STAT_DEQUEUED, dequeued);
    $display("[%0d] %s: counters enqueued %0d passed %0d queued %0d dequeued %0d", cycle, where, enqueued, passed, queued, dequeued);
    if (longint'(enqueued) != model.accepted_total)
      bench_fail($sformatf("%s: STAT_ENQUEUED %0d, accepted %0d", where, enqueued, model.accepted_total));
    if (longint'(passed) + longint'(queued) != longint'(enqueued))
      bench_fail($sformatf("%s: passed %0d plus queued %0d differ from enqueued %0d", where, passed, queued, enqueued));
    if (model.unsure_total == 0) begin
      if (longint'(passed) != model.passed_total || longint'(queued) != model.queued_total)
        bench_fail($sformatf("%s: passed %0d queued %0d, model %0d and %0d", where, passed, queued,
                             model.passed_total, model.queued_total));
    end
    if (longint'(dequeued) != longint'(queued) - model.in_flight())
      bench_fail($sformatf("%s: dequeued %0d of %0d queued with %0d in flight", where, dequeued, queued, model.in_flight()));
  endtask

  // drain every queue, then check conservation and the free list
  task automatic drain(int max_ticks, string where);
    int ticks;

    egress_stall = 0;
    ingress_enable = 1;
    tick_interval = 0;
    ticks = 0;
    while ((model.in_flight() > 0 || send_queue.size() > 0) && ticks < max_ticks) begin
      fast_ticks(1);
      wait_cycles(24);
      ticks++;
    end
    wait_quiet();
    model.check_drained(where);
  endtask

  task automatic finish_run();
    drain(600, "end of run");
    check_free(DESCRIPTOR_ENTRIES, "end of run");
    check_counters("end of run");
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

  // release one session's queues with ticks, ending in the interval of its last release
  task automatic drain_session(int session, int max_ticks, string where);
    longint start;

    start = tick_count;
    while (model.in_flight_session(session) > 0 && tick_count - start < max_ticks)
      quiet_ticks(1);
    if (model.in_flight_session(session) > 0)
      bench_fail($sformatf("%s: session %0d still holds %0d descriptors after %0d ticks", where, session,
                           model.in_flight_session(session), max_ticks));
    wait_quiet();
  endtask

  // DR-1: forwarding of the bucket result
  task automatic test_bucket();
    int a;
    int b;
    int c;
    int base;

    $display("[%0d] bucket: forwarding A-A, A-B-A, A-B-C-A", cycle);
    for (int s = 0; s < 12; s++)
      configure_session(s, 100, 100000);
    for (int s = 12; s < 20; s++)
      configure_session(s, 2000, 8000);
    configure_session(20, 4095, 1000000);
    configure_session(21, 50, 400000);
    configure_session(22, 100, 100000);
    for (int s = 40; s < 45; s++)
      configure_session(s, 100, 100000);
    configure_session(23, 100, 100000);
    for (int s = 100; s < 104; s++)
      configure_session(s, 4095, 1000000);
    b = 100;
    c = 101;

    // prime at -1000 B, then 20 ticks of 100 B
    for (int s = 0; s < 12; s++)
      send(s, 0, 1000);
    wait_quiet();
    for (int s = 0; s < 12; s++)
      check_level(s, "primed");
    quiet_ticks(20);

    // the second operation of each pattern sees the first one's charge and is queued
    send(0, 0, 1500);
    send(0, 0, 600);
    send(1, 0, 1500);
    send(b, 0, 64);
    send(1, 0, 600);
    send(2, 0, 1500);
    send(b, 0, 64);
    send(c, 0, 64);
    send(2, 0, 600);
    wait_quiet();
    for (int s = 0; s < 3; s++)
      check_level(s, "queued second");

    // patterns where every operation passes
    for (int i = 0; i < 4; i++)
      send(3, 1, 240);
    for (int i = 0; i < 4; i++) begin
      send(4, 2, 240);
      send(b, 1, 64);
    end
    for (int i = 0; i < 4; i++) begin
      send(5, 3, 240);
      send(b, 1, 64);
      send(c, 2, 64);
    end
    wait_quiet();
    for (int s = 3; s < 6; s++)
      check_level(s, "passing chain");

    // a tick in every position of a pair
    $display("[%0d] bucket: refill across a tick", cycle);
    for (int offset = 0; offset < 6; offset++) begin
      base = 6 + offset;
      quiet_ticks(1);
      send(base, 0, 100);
      send(b, 0, 64);
      send(base, 0, 100);
      wait_cycles(offset);
      tick_now();
      quiet_ticks(1);
      send(base, 1, 10);
      wait_quiet();
      check_level(base, $sformatf("tick at offset %0d", offset));
    end

    // capped refill makes the rate write's place irrelevant to the first operation
    $display("[%0d] bucket: rate write between operations", cycle);
    for (int offset = 0; offset < 8; offset++) begin
      a = 12 + offset;
      quiet_ticks(1);
      send(a, 0, 100);
      wait_quiet();
      check_level(a, "full bucket");
      quiet_ticks(5);
      send(a, 0, 1500);
      send(b, 0, 64);
      send(c, 0, 64);
      send(a, 0, 1500);
      send(a, 1, 200);
      wait_cycles(offset);
      configure_session(a, 3000, 8000);
      wait_quiet();
      check_config(a, "rate write in flight");
      check_level(a, "rate write in flight");
      quiet_ticks(1);
      send(a, 0, 100);
      wait_quiet();
      check_level(a, "refill at the new rate");
      check_config(a, "after the next packet");
    end

    // burst lowered below the level
    $display("[%0d] bucket: burst lowered", cycle);
    send(20, 0, 100);
    wait_quiet();
    check_level(20, "highest burst write");
    configure_session(20, 4095, 5000);
    send(20, 0, 100);
    send(20, 0, 100);
    wait_quiet();
    check_level(20, "capped to the lower burst");
    check_config(20, "lower burst");

    // case 5: every packet of a stream carries the rate write through
    $display("[%0d] bucket: configuration write inside a stream", cycle);
    send(21, 0, 100);
    wait_quiet();
    for (int i = 0; i < 7; i++)
      send(21, i & 3, 100);
    wait_cycles(3);
    configure_session(21, 70, 300000);
    for (int i = 0; i < 7; i++)
      send(21, i & 3, 100);
    wait_quiet();
    check_config(21, "stream");
    check_level(21, "stream");
    quiet_ticks(3);
    send(21, 0, 100);
    wait_quiet();
    check_level(21, "stream after three ticks");

    // two queued operations back to back after a long wait: the second takes last from the first
    $display("[%0d] bucket: queued pair after 30 ticks", cycle);
    for (int k = 0; k < 2; k++) begin
      base = 22 + k;
      send(base, 2, int'(model.level_at(base, tick_count)) + 4000);
      wait_quiet();
      check_level(base, "before the queued pair");
    end
    quiet_ticks(30);
    send(22, 0, 100);
    send(22, 1, 100);
    send(23, 3, 100);
    send(23, 0, 100);
    wait_quiet();
    for (int k = 0; k < 2; k++)
      if (released_count[22 + k] != 1)
        bench_fail($sformatf("session %0d at -1000 B released %0d of its queued pair", 22 + k, released_count[22 + k] - 1));
    check_counters("queued pair");

    // an enqueue right behind the tick's refresh of its session takes last from the refresh
    $display("[%0d] bucket: enqueues behind the refresh walker", cycle);
    while (((tick_count + 1) % SESSIONS_PER_SLICE) != 40)
      fast_ticks(1);
    for (int offset = 0; offset < 5; offset++) begin
      wait_quiet();
      @(posedge clk);
      tick_now();
      wait_cycles(offset);
      send(40 + offset, 3, 100);
      wait_quiet();
      check_level(40 + offset, $sformatf("behind the refresh, offset %0d", offset));
    end

    // queued ones drain, each level read after its last release
    for (int s = 0; s < 3; s++)
      drain_session(s, 100, "bucket drain");
    for (int s = 0; s < 3; s++)
      send(s, 2, 10);
    wait_quiet();
    for (int s = 0; s < 3; s++)
      check_level(s, "after drain");
  endtask

  // DR-2 and DR-3: sustained enqueue and dequeue on bearer 0
  task automatic test_workload();
    int session;
    longint cycles;

    $display("[%0d] workload: 128 sessions, bearer 0, 1500 B, rate 100 B per tick, tick every 32 cycles", cycle);
    for (int s = 0; s < SESSIONS_PER_SLICE; s++)
      configure_session(s, 100, 3000);
    tick_interval = 32;
    send_interval = 1;
    session = 0;
    window_start = cycle + 3000;
    window_end = window_start + 8000;
    while (cycle < window_end) begin
      while (send_queue.size() < 4) begin
        send(session, 0, 1500);
        session = (session + 1) % SESSIONS_PER_SLICE;
      end
      @(posedge clk);
      if (cycle == window_start)
        $display("[%0d] workload: steady window starts, %0d in flight", cycle, model.in_flight());
    end
    send_queue.delete();
    cycles = window_end - window_start;
    $display("[%0d] workload: window %0d..%0d, %0d enqueues, %0d dequeues", cycle, window_start, window_end,
             window_enqueues, window_dequeues);
    $display("FIGURE enq_per_kcycle %0d", window_enqueues * 1000 / cycles);
    $display("FIGURE deq_per_kcycle %0d", window_dequeues * 1000 / cycles);
    tick_interval = 0;
  endtask

  // DR-4 and case 1: enqueues meeting the scheduler, software writes under traffic
  task automatic test_race();
    int first_released;

    $display("[%0d] race: enqueues at every offset after each tick", cycle);
    for (int s = 0; s < 8; s++)
      configure_session(s, 300 + 200*s, 4000);
    for (int s = 0; s < 8; s++)
      send(s, 0, 1500);
    wait_quiet();
    for (int t = 0; t < 48; t++) begin
      @(posedge clk);
      tick_now();
      for (int i = 0; i < 8; i++) begin
        send((t + i) & 7, (i == 5) ? 1 : 0, 700 + 37*i);
        wait_cycles(2);
      end
      if (t % 8 == 3)
        configure_bearer(t & 7, 0, 20000 + t, t & 3);
      if (t % 8 == 6)
        configure_bearer(t & 7, 1, 100 * t, (t + 1) & 3);
      wait_cycles(20);
    end

    // rate 0 stops refill, so after one turn of the wheel every session is held
    $display("[%0d] race: hold with rate 0 and check the counts", cycle);
    for (int s = 0; s < 8; s++)
      configure_session(s, 0, 4000);
    fast_ticks(130);
    wait_quiet();
    for (int s = 0; s < 8; s++)
      check_settled_session(s, "held");
    check_free(DESCRIPTOR_ENTRIES - model.in_flight(), "held");
    for (int s = 0; s < 8; s++)
      configure_session(s, 2000, 4000);

    // case 1: a session in service takes an enqueue every 4 cycles
    $display("[%0d] race: enqueue every 4 cycles to a session in service", cycle);
    send(40, 0, 64);
    for (int i = 0; i < 30; i++)
      send(40, 0, 500);
    wait_quiet();
    configure_session(40, 4095, 1048575);
    first_released = released_count[40];
    tick_interval = 16;
    while (released_count[40] < first_released + 2)
      @(posedge clk);
    send_interval = 4;
    for (int i = 0; i < 250; i++) begin
      send(40, 0, 500);
      if (i % 50 == 25) begin
        wait (send_queue.size() == 0);
        configure_bearer(40, 0, 1000 + i, i & 3);
        configure_bearer(40, 1, 3000 + i, (i + 2) & 3);
      end
    end
    wait (send_queue.size() == 0);
    send_interval = 1;
    tick_interval = 0;
    wait_quiet();
    for (int b = 0; b < 2; b++)
      check_bearer(40, b, 0, "writes under service");
  endtask

  // DR-6: requests in the first cycle after reset and during init, reset in mid-traffic
  task automatic test_init();
    logic [31:0] data;

    $display("[%0d] init: write in the first cycle after reset", cycle);
    @(posedge clk);
    reset_hold = 1;
    wait_cycles(6);
    model.reset();
    cfg_write_q = 1;
    cfg_addr_q = 10'd14;
    cfg_wdata_q = {20'd77777, 12'd123};
    cfg_pending = 1;
    reset_hold = 0;
    wait (cfg_outstanding);
    wait (!cfg_outstanding);
    model.configure(7, 123, 77777, tick_count);
    model.write_answered(7, tick_count, 1);
    wait_init();
    check_config(7, "written in the first cycle");

    $display("[%0d] init: write during init", cycle);
    apply_reset(4);
    wait_cycles(30);
    configure_bearer(9, 2, 4321, 2);
    wait_init();
    check_bearer(9, 2, 1, "written during init");
    cfg_write(2*11, {20'd5000, 12'd10});
    @(posedge clk);
    cfg_write_q = 0;
    cfg_addr_q = 10'd22;
    cfg_pending = 1;
    wait (cfg_outstanding);
    wait (!cfg_outstanding);
    if (cfg_rdata_q !== {20'd5000, 12'd10})
      bench_fail($sformatf("read after write reads %h", cfg_rdata_q));
    model.configure(11, 10, 5000, tick_count);
    model.write_answered(11, tick_count, 1);

    // every session leaves its current bearer at 2 and holds a descriptor on bearer 3 at the reset
    $display("[%0d] init: current bearer and backlog of every session before a reset", cycle);
    for (int session = 0; session < SESSIONS_PER_SLICE; session++)
      configure_session(session, 4095, 4000);
    quiet_ticks(1);
    for (int session = 0; session < SESSIONS_PER_SLICE; session++) begin
      send(session, 0, 16383);
      send(session, 1, 64);
    end
    wait_quiet();
    while (model.in_flight() > 0 && tick_count < 40)
      quiet_ticks(1);
    for (int session = 0; session < SESSIONS_PER_SLICE; session++)
      configure_session(session, 0, 4000);
    for (int session = 0; session < SESSIONS_PER_SLICE; session++) begin
      send(session, 2, 16383);
      send(session, 3, 64);
    end
    wait_quiet();

    $display("[%0d] init: reset in mid-traffic", cycle);
    for (int s = 0; s < 16; s++)
      configure_session(s, 200, 3000);
    tick_interval = 20;
    for (int i = 0; i < 200; i++)
      send(i & 15, i & 3, 900);
    wait_cycles(300);
    @(posedge clk);
    reset_hold = 1;
    tick_interval = 0;
    wait_cycles(3);
    model.reset();
    send_queue.delete();
    for (int s = 0; s < SESSIONS_PER_SLICE; s++)
      released_count[s] = 0;
    cfg_write_q = 0;
    cfg_addr_q = WORD_SLICE_STATUS;
    cfg_pending = 1;
    reset_hold = 0;
    wait (cfg_outstanding);
    wait (!cfg_outstanding);
    if (cfg_rdata_q[9:0] !== 10'd512)
      bench_fail($sformatf("free entries %0d in the first read after reset", cfg_rdata_q[9:0]));
    wait_init();
    check_counters("after reset");
    for (int session = 0; session < SESSIONS_PER_SLICE; session++) begin
      read_state(session, data);
      if (data !== 32'd0)
        bench_fail($sformatf("session %0d state %h after reset", session, data));
    end
    for (int s = 0; s < 4; s++)
      check_config(s, "after reset");

    // every session's scheduler starts again from bearer 0
    for (int session = 0; session < SESSIONS_PER_SLICE; session++) begin
      configure_session(session, 4095, 4000);
      release_bearers[session].delete();
    end
    quiet_ticks(1);
    for (int session = 0; session < SESSIONS_PER_SLICE; session++) begin
      send(session, 0, 16383);
      send(session, 3, 64);
      send(session, 1, 64);
    end
    wait_quiet();
    while (model.in_flight() > 0 && tick_count < 40)
      quiet_ticks(1);
    for (int session = 0; session < SESSIONS_PER_SLICE; session++)
      if (release_bearers[session].size() != 3 || release_bearers[session][1] != 1)
        bench_fail($sformatf("after reset session %0d did not start at bearer 0: %0d releases, second from bearer %0d",
                             session, release_bearers[session].size(),
                             release_bearers[session].size() > 1 ? release_bearers[session][1] : -1));

    for (int s = 0; s < 16; s++)
      configure_session(s, 200, 3000);
    for (int i = 0; i < 60; i++)
      send(i & 15, i & 3, 900);
  endtask

  // DR-7: long idle and long egress back-pressure
  task automatic test_idle();
    $display("[%0d] idle: 2^8 ticks without an operation", cycle);
    configure_session(1, 100, 30000);
    configure_session(2, 64, 30000);
    configure_session(3, 70, 1000000);
    configure_session(4, 40, 1000000);
    configure_session(5, 40, 1000000);
    send(1, 0, 16383);
    send(2, 0, 16383);
    send(3, 0, 16383);
    send(4, 0, 16383);
    wait_quiet();
    for (int s = 1; s < 5; s++)
      check_level(s, "charged");
    fast_ticks(256);
    wait_quiet();
    send(1, 0, 1000);
    send(2, 0, 1000);
    wait_quiet();
    check_level(1, "after 256 ticks");
    check_level(2, "after 256 ticks");
    fast_ticks(44);
    wait_quiet();
    send(3, 0, 1000);
    wait_quiet();
    check_level(3, "after 300 ticks");
    fast_ticks(212);
    wait_quiet();
    send(4, 0, 1000);
    wait_quiet();
    check_level(4, "after 512 ticks");

    $display("[%0d] idle: queued session under 300 ticks of egress back-pressure", cycle);
    send(5, 1, 16383);
    for (int i = 0; i < 24; i++)
      send(5, 1, 1000);
    wait_quiet();
    egress_stall = 1;
    fast_ticks(300);
    egress_stall = 0;
    drain_session(5, 200, "after back-pressure");
    check_level(5, "after back-pressure");
  endtask

  // DR-8: unconfigured context_number, quantum 0 and 64 with the longest packets, rate 0
  task automatic test_limits();
    logic [31:0] data;
    longint start;

    $display("[%0d] limits: unconfigured session", cycle);
    cfg_expect(WORD_SLICE_STATUS, 32'd512, 32'h0001_03FF, "after init");
    for (int i = 0; i < 3; i++)
      send(60, 0, 1000);
    wait_quiet();
    check_level(60, "unconfigured");
    read_state(60, data);
    if (!data[STATE_RATE_ZERO] || !data[STATE_IN_WHEEL] || data[STATE_IN_SERVICE])
      bench_fail($sformatf("unconfigured session state %h: expected in wheel, rate-zero hold, not in service", data));
    fast_ticks(200);
    wait_quiet();
    if (released_count[60] != 1)
      bench_fail($sformatf("session held at rate 0 released %0d descriptors, expected 1", released_count[60]));
    check_level(60, "held 200 ticks");
    cfg_expect(WORD_SLICE_STATUS, 32'h0001_0000, 32'h0001_0000, "rate-zero bit after a hold");
    cfg_write(WORD_SLICE_STATUS, 32'h0001_0000);
    cfg_expect(WORD_SLICE_STATUS, 32'h0000_0000, 32'h0001_0000, "rate-zero bit cleared");
    fast_ticks(130);
    wait_quiet();
    cfg_expect(WORD_SLICE_STATUS, 32'h0001_0000, 32'h0001_0000, "rate-zero bit after the next horizon");
    configure_session(60, 1000, 5000);

    $display("[%0d] limits: quantum 0 and 64 with 16383 B packets", cycle);
    configure_bearer(61, 1, 64, 0);
    configure_bearer(61, 2, 64, 0);
    send(61, 0, 16383);
    send(62, 3, 16383);
    for (int i = 0; i < 6; i++) begin
      send(61, 1, 16383);
      send(61, 2, 16383);
      send(62, 0, 16383);
      send(62, 3, 16383);
    end
    wait_quiet();
    configure_session(61, 4095, 20000);
    configure_session(62, 4095, 20000);
    start = tick_count;
    while ((model.in_flight_session(61) > 0 || model.in_flight_session(62) > 0) && tick_count - start < 400) begin
      fast_ticks(1);
      wait_cycles(30);
    end
    if (model.in_flight_session(61) > 0 || model.in_flight_session(62) > 0)
      bench_fail("small quanta: sessions 61 and 62 not drained in 400 ticks");
    wait_quiet();

    $display("[%0d] limits: held session fills the store and stalls ingress", cycle);
    for (int i = 0; i < DESCRIPTOR_ENTRIES + 12; i++)
      send(70, i & 3, 64);
    start = cycle;
    while ((cycle - last_in_credit_cycle < 400 || cycle - start < 600) && cycle - start < 8000)
      @(posedge clk);
    if (send_queue.size() == 0)
      bench_fail("ingress did not stall with the store full");
    check_free(0, "store full");
    $display("[%0d] limits: stalled with %0d waiting, %0d in flight", cycle, send_queue.size(), model.in_flight());
    configure_session(70, 4095, 1000000);
  endtask

  // case 2: a packet passing while the scheduler holds its session
  task automatic held_round(int session, int wait_after_tick, int due_ticks, string where, output longint tick_cycle);
    send(session, 0, 3000);
    send(session, 0, 1500);
    send(session, 0, 1500);
    wait_quiet();
    for (int t = 1; t < due_ticks; t++) begin
      @(posedge clk);
      tick_now();
      wait_cycles(30);
    end
    @(posedge clk);
    tick_now();
    tick_cycle = cycle;
    if (wait_after_tick >= 0) begin
      wait_cycles(wait_after_tick);
      send(session, 1, 1500);
    end
    wait_quiet();
    drain_session(session, 200, where);
    check_level(session, where);
  endtask

  task automatic test_held();
    int session;
    int due_ticks;
    longint tick_cycle;
    int service_offset;
    int wait_after_tick;
    bit used [SESSIONS_PER_SLICE];

    for (int s = 0; s < SESSIONS_PER_SLICE; s++) begin
      configure_session(s, 4000, 3000);
      used[s] = 0;
    end
    quiet_ticks(1);

    $display("[%0d] held: calibrate the service time after a tick", cycle);
    used[90] = 1;
    send(90, 0, 3000);
    send(90, 0, 1500);
    send(90, 0, 1500);
    wait_quiet();
    due_ticks = 0;
    tick_cycle = cycle;
    while (released_count[90] < 3 && due_ticks < 200) begin
      @(posedge clk);
      tick_now();
      tick_cycle = cycle;
      due_ticks++;
      wait_cycles(30);
    end
    service_offset = int'(last_release_cycle[90] - tick_cycle);
    $display("[%0d] held: due after %0d ticks, released %0d cycles after the tick", cycle, due_ticks, service_offset);
    wait_quiet();
    check_level(90, "calibration");

    // sessions whose refresh falls on the due tick alternate with others
    for (int offset = 0; offset < 24; offset++) begin
      session = (offset % 2 == 0) ? int'((tick_count + due_ticks) % 128) : int'((tick_count + due_ticks + 1) % 128);
      while (used[session])
        session = (session + 37) % 128;
      used[session] = 1;
      wait_after_tick = service_offset - 14 + offset;
      if (wait_after_tick < 0)
        wait_after_tick = offset;
      held_round(session, wait_after_tick, due_ticks, $sformatf("pass during service, offset %0d", wait_after_tick), tick_cycle);
    end
  endtask

  // case 3: the scheduler resumes at its stored bearer
  // Deficit round-robin as the specification states it, for one session
  // whose queues are filled before its first service. A service that ends on
  // a negative level resumes the open visit, so the order does not depend on
  // how many packets each service takes.
  int drr_lengths [BEARERS][$];
  int drr_quanta [BEARERS];
  int drr_order [$];
  int busy_order [4][$];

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

  task automatic check_drr_order(int session, string where);
    int shown;

    shown = 0;
    if (release_bearers[session].size() != drr_order.size())
      bench_fail($sformatf("%s: session %0d released %0d descriptors, expected %0d", where, session,
                           release_bearers[session].size(), drr_order.size()));
    foreach (drr_order[i]) begin
      if (i < release_bearers[session].size() && release_bearers[session][i] != drr_order[i] && shown < 3) begin
        bench_fail($sformatf("%s: session %0d release %0d from bearer %0d, expected bearer %0d", where, session, i,
                             release_bearers[session][i], drr_order[i]));
        shown++;
      end
    end
  endtask

  task automatic queue_session(int session, int bearer, int length);
    send(session, bearer, length);
    drr_lengths[bearer].push_back(length);
  endtask

  task automatic test_drr();
    longint start;

    $display("[%0d] drr: two backlogged bearers of slow sessions, each service one packet", cycle);
    send(30, 0, 1500);
    send(31, 2, 1500);
    send(32, 0, 200);
    for (int i = 0; i < 30; i++) begin
      send(30, 0, 1500);
      send(30, 1, 1500);
      send(31, 2, 1500);
      send(31, 3, 1500);
    end
    for (int b = 0; b < BEARERS; b++)
      for (int i = 0; i < 8; i++)
        send(32, b, 1000 + 700 * b + 333 * i);
    wait_quiet();
    configure_bearer(31, 2, 40000, 1);
    configure_bearer(32, 0, 20000, 0);
    configure_bearer(32, 2, 40000, 2);
    configure_bearer(32, 3, 17000, 3);
    configure_session(30, 1500, 1500);
    configure_session(31, 1500, 1500);
    configure_session(32, 3000, 8000);
    for (int s = 30; s < 33; s++)
      release_bearers[s].delete();
    start = tick_count;
    while (model.in_flight_session(30) + model.in_flight_session(31) + model.in_flight_session(32) > 0 &&
           tick_count - start < 600)
      quiet_ticks(1);
    if (model.in_flight_session(30) + model.in_flight_session(31) + model.in_flight_session(32) > 0)
      bench_fail("drr: sessions 30 to 32 not drained in 600 ticks");
    wait_quiet();

    for (int b = 0; b < BEARERS; b++) begin
      drr_lengths[b].delete();
      drr_quanta[b] = 0;
    end
    for (int i = 0; i < 30; i++) begin
      drr_lengths[0].push_back(1500);
      drr_lengths[1].push_back(1500);
    end
    expected_drr_order(0);
    check_drr_order(30, "drr, two bearers");

    drr_quanta[2] = 40000;
    for (int i = 0; i < 30; i++) begin
      drr_lengths[2].push_back(1500);
      drr_lengths[3].push_back(1500);
    end
    expected_drr_order(0);
    check_drr_order(31, "drr, quantum 40000 against the floor");

    drr_quanta = '{20000, 0, 40000, 17000};
    for (int b = 0; b < BEARERS; b++)
      for (int i = 0; i < 8; i++)
        drr_lengths[b].push_back(1000 + 700 * b + 333 * i);
    expected_drr_order(0);
    check_drr_order(32, "drr, four bearers");
    $display("[%0d] drr: release orders of sessions 30, 31 and 32 checked", cycle);

    // leave the current bearer at 1 and at 3, then let an odd bearer empty first
    $display("[%0d] drr: odd bearers empty ahead of backlogged even ones", cycle);
    configure_session(33, 4095, 4000);
    configure_session(34, 4095, 4000);
    quiet_ticks(1);
    send(33, 3, 16383);
    send(33, 0, 64);
    send(34, 1, 16383);
    send(34, 2, 64);
    wait_quiet();
    while (model.in_flight_session(33) + model.in_flight_session(34) > 0 && tick_count < 400)
      quiet_ticks(1);
    release_bearers[33].delete();
    release_bearers[34].delete();
    send(33, 2, 16383);
    send(34, 0, 16383);
    for (int i = 0; i < 3; i++) begin
      send(33, 0, 64);
      send(34, 2, 64);
    end
    send(33, 1, 64);
    send(34, 3, 64);
    wait_quiet();
    while (model.in_flight_session(33) + model.in_flight_session(34) > 0 && tick_count < 400)
      quiet_ticks(1);
    void'(release_bearers[33].pop_front());
    void'(release_bearers[34].pop_front());
    drr_quanta = '{0, 0, 0, 0};
    drr_lengths[0] = '{64, 64, 64};
    drr_lengths[1] = '{64};
    expected_drr_order(1);
    check_drr_order(33, "drr, bearer 1 empties before bearer 0");
    drr_lengths[2] = '{64, 64, 64};
    drr_lengths[3] = '{64};
    expected_drr_order(3);
    check_drr_order(34, "drr, bearer 3 empties before bearer 2");
    for (int s = 30; s < 33; s++)
      send(s, 1, 10);
    wait_quiet();
    for (int s = 30; s < 33; s++)
      check_level(s, "drr drained");
    test_cadence();
  endtask

  // A dequeue reads no SRAM, so a full bearer write buffer never delays it
  // (specification, section Throughput and latency). Queued descriptors of
  // another session on the same bank arrive every 3 cycles, aligned so that
  // each one's bearer read meets the write of the one before, while a held
  // session dequeues every 3 cycles. Sessions with one packet each fall due
  // with the held one and are taken ahead of it, so the held session is
  // served from a different working-set entry in each round.
  task automatic cadence_round(int held, int ahead, int other);
    localparam int PACKETS = 40;
    localparam int ARRIVALS = 24;
    int first_released;
    longint start;
    int checked;
    int late;

    $display("[%0d] drr: session %0d behind %0d others releases every 3 cycles beside arrivals of session %0d",
             cycle, held, ahead, other);

    // a burst of 0 leaves each level at 0, so each first packet passes and the rest are queued
    configure_session(held, 1, 0);
    configure_session(other, 1, 0);
    for (int k = 1; k <= ahead; k++)
      configure_session(held - k, 1, 0);
    send(other, 0, 64);
    send(held, 0, 16383);
    for (int k = 1; k <= ahead; k++) begin
      send(held - k, 0, 16383);
      send(held - k, 0, 64);
    end
    for (int i = 0; i < PACKETS; i++)
      send(held, 0, 64);
    wait_quiet();
    for (int k = ahead; k >= 0; k--)
      configure_session(held - k, 4095, 1000000);
    // Each write takes its session out of its row, and its load inserts it again at the new rate
    // after the write's answer: wait for the last insertion before the first tick, so that all of
    // them land in one row and fall due together, taken by rotation with the held session last
    repeat (24) @(posedge clk);
    first_released = released_count[held];
    watch_session = held;
    watch_cycles.delete();

    // tick until the service starts, then start the arrivals 3 cycles after its first release
    start = tick_count;
    while (released_count[held] == first_released && tick_count - start < 40) begin
      wait_quiet();
      @(posedge clk);
      tick_now();
      for (int i = 0; i < 60 && released_count[held] == first_released; i++)
        @(posedge clk);
    end
    last_send_cycle = cycle;
    send_interval = 3;
    for (int i = 0; i < ARRIVALS; i++)
      send(other, 0, 64);
    wait_quiet();
    send_interval = 1;
    watch_session = -1;

    if (watch_cycles.size() != PACKETS)
      bench_fail($sformatf("cadence: session %0d released %0d of %0d packets in one service", held,
                           watch_cycles.size(), PACKETS));
    checked = 0;
    late = 0;
    for (int i = 1; i < watch_cycles.size(); i++) begin
      checked++;
      if (watch_cycles[i] - watch_cycles[i-1] != 3) begin
        late++;
        if (late <= 3)
          bench_fail($sformatf("cadence: release %0d of session %0d came %0d cycles after the one before, expected 3",
                               i, held, watch_cycles[i] - watch_cycles[i-1]));
      end
    end
    $display("[%0d] drr: %0d gaps of session %0d checked, %0d off the 3-cycle cadence", cycle, checked, held, late);

    // release the arrivals
    configure_session(other, 4095, 1000000);
    drain_session(other, 40, "cadence");
  endtask

  task automatic test_cadence();
    for (int ahead = 0; ahead < 4; ahead++)
      cadence_round(36 + 8 * ahead, ahead, 38 + 8 * ahead);
  endtask

  // case 4: overhead words and selects survive passing traffic; the frozen design charges length only
  task automatic test_overhead();
    $display("[%0d] overhead: registers and selects under passing traffic", cycle);
    configure_session(50, 4095, 1000000);
    configure_session(51, 10, 1000000);
    for (int i = 0; i < 4; i++)
      cfg_write(WORD_OVERHEAD + i, 32'(10 * (i + 1) + 100));
    for (int i = 0; i < 4; i++)
      cfg_expect(WORD_OVERHEAD + i, 32'(10 * (i + 1) + 100), 32'h0000_00FF, "overhead");
    for (int b = 0; b < BEARERS; b++)
      configure_bearer(50, b, 1000 * (b + 1), (b + 1) & 3);
    quiet_ticks(3);
    for (int i = 0; i < 30; i++) begin
      send(50, i & 3, 200 + i);
      if (i == 10)
        configure_bearer(50, 2, 7777, 3);
      if (i == 25)
        configure_bearer(50, 0, 123, 2);
    end
    wait_quiet();
    check_level(50, "charge without overhead");
    for (int b = 0; b < BEARERS; b++)
      check_bearer(50, b, 1, "selects after passing traffic");

    send(51, 0, 5000);
    for (int i = 0; i < 6; i++)
      send(51, i & 1, 1000);
    wait_quiet();
    configure_bearer(51, 0, 500, 3);
    configure_bearer(51, 1, 600, 1);
    check_settled_session(51, "queued with selects");
    configure_session(51, 2000, 1000000);
    drain_session(51, 100, "queued with selects");
    check_level(51, "queued charge without overhead");
    check_bearer(51, 0, 1, "select after dequeue");
    check_bearer(51, 1, 1, "select after dequeue");
    for (int i = 0; i < 4; i++)
      cfg_expect(WORD_OVERHEAD + i, 32'(10 * (i + 1) + 100), 32'h0000_00FF, "overhead after traffic");
  endtask

  // the wheel: a session falls due ceil(need / rate) ticks after its insertion
  task automatic test_wheel();
    int rate [16];
    int length [16];
    int delay [16];
    int session;
    logic [31:0] data;

    $display("[%0d] wheel: 16 sessions inserted with delays of 1 to 31 ticks", cycle);
    for (int k = 0; k < 16; k++) begin
      rate[k] = 500 + 250 * k;
      delay[k] = 1 + 2 * k;
      length[k] = rate[k] * delay[k] - ((k % 3 == 0) ? 0 : rate[k] - 1);
      if (length[k] > LENGTH_MAX) begin
        rate[k] = LENGTH_MAX / delay[k];
        length[k] = rate[k] * delay[k] - ((k % 3 == 0) ? 0 : rate[k] - 1);
      end
      configure_session(20 + 3 * k, rate[k], 1000000);
    end
    for (int s = 70; s < 94; s++)
      configure_session(s, 1000, 1000000);
    for (int k = 0; k < 16; k++) begin
      send(20 + 3 * k, k & 3, length[k]);
      send(20 + 3 * k, k & 3, 100);
    end
    for (int s = 70; s < 94; s++) begin
      send(s, s & 3, 2001 + s);
      send(s, s & 3, 100);
    end
    wait_quiet();
    for (int k = 0; k < 16; k++) begin
      session = 20 + 3 * k;
      check_level(session, "inserted");
      read_state(session, data);
      if (data[STATE_IN_WHEEL] !== 1'b1 || data[STATE_IN_SERVICE] !== 1'b0 || data[STATE_RATE_ZERO] !== 1'b0 ||
          data[31:28] !== 4'(1 << (k & 3)))
        bench_fail($sformatf("session %0d state %h after a queued enqueue", session, data));
    end
    quiet_ticks(34);
    for (int s = 70; s < 94; s++)
      if (released_count[s] != 2 || last_release_tick[s] != 3)
        bench_fail($sformatf("wheel: session %0d of 24 due at tick 3 released %0d of 2, the last at tick %0d",
                             s, released_count[s], last_release_tick[s]));
    for (int k = 0; k < 16; k++) begin
      session = 20 + 3 * k;
      if (released_count[session] != 2)
        bench_fail($sformatf("wheel: session %0d released %0d of 2", session, released_count[session]));
      else if (last_release_tick[session] != delay[k])
        bench_fail($sformatf("wheel: session %0d (need %0d B, rate %0d B/tick) released at tick %0d, due at %0d",
                             session, length[k], rate[k], last_release_tick[session], delay[k]));
      read_state(session, data);
      if (data[31:24] !== 8'd0)
        bench_fail($sformatf("session %0d state %h after its queue emptied", session, data));
      send(session, 0, 10);
    end
    wait_quiet();
    for (int k = 0; k < 16; k++)
      check_level(20 + 3 * k, "after release");
    test_rotation();
  endtask

  // Arm the sentinel: at rate 0 a packet of the longest length passes at a level of 0 and a second one waits,
  // so the session waits at the horizon and its load inserts it there again at every horizon. Each such
  // insertion sets the rate-zero bit of SLICE_STATUS, so the bit shows every load of the sentinel.
  task automatic arm_sentinel(int sentinel, output longint armed_tick);
    configure_session(sentinel, 0, 0);
    send(sentinel, 1, LENGTH_MAX);
    send(sentinel, 1, 64);
    wait_quiet();
    armed_tick = tick_count;
  endtask

  // The sentinel has released its first packet alone, and the rate-zero bit is set exactly when one of its
  // horizons has passed since the last check; the check clears the bit
  task automatic check_sentinel(int sentinel, longint armed_tick, ref longint checked_tick, input string where);
    logic [31:0] data;
    bit expected;

    expected = 0;
    for (longint t = checked_tick + 1; t <= tick_count; t++)
      if (t > armed_tick && (t - armed_tick) % WHEEL_HORIZON == 0)
        expected = 1;
    if (released_count[sentinel] != 1)
      bench_fail($sformatf("rotation %s: sentinel %0d released %0d descriptors, expected 1 (armed at tick %0d, now %0d)",
                           where, sentinel, released_count[sentinel], armed_tick, tick_count));
    cfg_read(WORD_SLICE_STATUS, data);
    if (data[16] != expected)
      bench_fail($sformatf("rotation %s: rate-zero bit %0d over ticks %0d to %0d, expected %0d (sentinel %0d at the horizon from tick %0d)",
                           where, data[16], checked_tick + 1, tick_count, expected, sentinel, armed_tick));
    if (data[16])
      cfg_write(WORD_SLICE_STATUS, 32'h0001_0000);
    checked_tick = tick_count;
  endtask

  // Rotating priority: the lone due session is taken at every distance from the take pointer, and
  // no session leaves its wheel slot early. A setter session moves the pointer to the target's
  // distance. A sentinel waits at the horizon with rate 0, so a take that names it when it is not due
  // loads it and sets the rate-zero bit in a tick without a horizon. At the end a rate written to it
  // takes it out of its row, and it leaves within a tick of the tick at which the refill covers its need.
  task automatic test_rotation();
    localparam int TARGET = 5;
    localparam int SENTINEL = TARGET + 16;
    localparam int SENTINEL_NEED = LENGTH_MAX;
    int setter;
    int steps;
    int target_count;
    int setter_count;
    longint armed_tick;
    longint checked_tick;
    longint step_tick;
    longint write_tick;
    longint refilled_tick;
    logic [31:0] data;

    $display("[%0d] wheel: rotating priority at every distance from the take pointer", cycle);
    for (int s = 0; s < SESSIONS_PER_SLICE; s++)
      if (s != SENTINEL)
        configure_session(s, 4095, (s == TARGET) ? 200 : 0);
    quiet_ticks(2);
    arm_sentinel(SENTINEL, armed_tick);
    cfg_read(WORD_SLICE_STATUS, data);
    if (!data[16])
      bench_fail($sformatf("rotation: the sentinel's insertion at rate 0 left the rate-zero bit clear"));
    cfg_write(WORD_SLICE_STATUS, 32'h0001_0000);
    checked_tick = tick_count;
    quiet_ticks(3);
    check_sentinel(SENTINEL, armed_tick, checked_tick, "after arming");
    steps = 0;
    for (int distance = 0; distance < SESSIONS_PER_SLICE; distance++) begin
      setter = (TARGET - distance - 1 + SESSIONS_PER_SLICE) % SESSIONS_PER_SLICE;
      if (setter == TARGET || setter == SENTINEL)
        continue;

      // the setter falls due one tick ahead of the target
      step_tick = tick_count;
      target_count = released_count[TARGET];
      setter_count = released_count[setter];
      send(setter, 0, 4000);
      send(setter, 0, 64);
      send(TARGET, 0, 8000);
      send(TARGET, 0, 64);
      quiet_ticks(2);
      if (released_count[setter] != setter_count + 2 || last_release_tick[setter] != step_tick + 1)
        bench_fail($sformatf("rotation: setter %0d released %0d of 2, the last at tick %0d, due at %0d",
                             setter, released_count[setter] - setter_count, last_release_tick[setter], step_tick + 1));
      if (released_count[TARGET] != target_count + 2 || last_release_tick[TARGET] != step_tick + 2)
        bench_fail($sformatf("rotation: target %0d at distance %0d released %0d of 2, the last at tick %0d, due at %0d",
                             TARGET, distance, released_count[TARGET] - target_count, last_release_tick[TARGET],
                             step_tick + 2));
      check_sentinel(SENTINEL, armed_tick, checked_tick, $sformatf("distance %0d", distance));
      steps++;
    end
    $display("[%0d] wheel: %0d distances checked, sentinel held at the horizon from tick %0d", cycle, steps, armed_tick);

    // A rate written 2 ticks after a horizon takes the sentinel out of its row. Its level refills from its
    // last operation: the pass, or the refresh walker's visit at a tick equal to its session modulo 128.
    while ((tick_count - armed_tick) % WHEEL_HORIZON != 2)
      quiet_ticks(1);
    check_sentinel(SENTINEL, armed_tick, checked_tick, "before the rate write");
    refilled_tick = armed_tick;
    for (longint t = armed_tick + 1; t <= tick_count; t++)
      if (t % SESSIONS_PER_SLICE == SENTINEL)
        refilled_tick = t;
    refilled_tick += (SENTINEL_NEED + 4095 - 1) / 4095;
    write_tick = tick_count;
    if (refilled_tick < write_tick)
      refilled_tick = write_tick;
    configure_session(SENTINEL, 4095, 0);
    wait_cycles(QUIET_CYCLES);
    wait_quiet();
    while (released_count[SENTINEL] < 2 && tick_count < write_tick + WHEEL_HORIZON)
      quiet_ticks(1);
    $display("[%0d] wheel: rate written to the sentinel at tick %0d, refilled at tick %0d, released at tick %0d", cycle,
             write_tick, refilled_tick, last_release_tick[SENTINEL]);
    if (released_count[SENTINEL] != 2 || last_release_tick[SENTINEL] < refilled_tick
        || last_release_tick[SENTINEL] > refilled_tick + 1)
      bench_fail($sformatf("rotation: sentinel %0d released %0d of 2 after a rate written at tick %0d, the last at tick %0d, refilled at tick %0d",
                           SENTINEL, released_count[SENTINEL], write_tick, last_release_tick[SENTINEL], refilled_tick));
  endtask

  // dense traffic on every bearer, with software accesses between the scheduler's operations
  task automatic test_dense();
    int session;
    int bearer;
    int quantum;
    int select;

    $display("[%0d] dense: 64 sessions, 4 bearers, tokens below the offered load", cycle);

    // four sessions whose release order is known are served while the banks are busy
    for (int k = 0; k < 4; k++) begin
      send(100 + k, 0, 64);
      for (int b = 0; b < BEARERS; b++) begin
        drr_lengths[b].delete();
        drr_quanta[b] = (k * 4 + b) * 9000 % 50000;
        configure_bearer(100 + k, b, drr_quanta[b], b);
        for (int i = 0; i < 6; i++) begin
          send(100 + k, b, 500 + 900 * b + 1700 * i + 300 * k);
          drr_lengths[b].push_back(500 + 900 * b + 1700 * i + 300 * k);
        end
      end
      expected_drr_order(0);
      busy_order[k] = drr_order;
    end
    wait_quiet();
    for (int k = 0; k < 4; k++) begin
      release_bearers[100 + k].delete();
      configure_session(100 + k, 3000, 8000);
    end

    for (int s = 0; s < 64; s++)
      configure_session(s, 20 + s, 2000);
    for (int s = 0; s < 64; s++)
      for (int b = 0; b < BEARERS; b++)
        configure_bearer(s, b, (s * 4 + b) * 1021 % 65536, (s + b) & 3);
    tick_interval = 24;
    // bank = session[0] ^ bearer[0], so each half loads one bank
    for (int i = 0; i < 4000; i++) begin
      session = $urandom_range(63, 0);
      bearer = (session & 1) ^ ((i < 2000) ? 0 : 1) ^ (2 * $urandom_range(1, 0));
      send(session, bearer, $urandom_range(700, 60));
      if (i % 25 == 12) begin
        check_bearer($urandom_range(63, 0), $urandom_range(3, 0), 0, "dense: read under traffic");
      end
      if (i % 100 == 50) begin
        session = $urandom_range(63, 0);
        bearer = $urandom_range(3, 0);
        quantum = $urandom_range(65535, 0);
        select = $urandom_range(3, 0);
        configure_bearer(session, bearer, quantum, select);
        check_bearer(session, bearer, 0, "dense: read after write");
        check_config($urandom_range(63, 0), "dense: session configuration");
      end
      if (send_queue.size() > 12)
        wait (send_queue.size() < 6);
    end
    wait (send_queue.size() == 0);
    drain(backlog_ticks(), "dense");
    for (int k = 0; k < 4; k++) begin
      drr_order = busy_order[k];
      check_drr_order(100 + k, "dense: release order with busy banks");
    end
    for (int s = 0; s < 64; s++)
      for (int b = 0; b < BEARERS; b++)
        check_bearer(s, b, 1, "dense: after drain");
  endtask

  // Ticks in which every session's backlog can leave at its rate, and a horizon more. The slowest sessions
  // of run dense refill 20 B a tick and can hold over 20,000 B when the traffic ends.
  function automatic int backlog_ticks();
    longint bytes [SESSIONS_PER_SLICE];
    longint ticks;
    longint most;

    foreach (bytes[s])
      bytes[s] = 0;
    foreach (model.entries[handle])
      bytes[model.entries[handle].session] += model.entries[handle].length;
    most = 0;
    foreach (bytes[s]) begin
      if (bytes[s] == 0)
        continue;
      ticks = (model.rate[s] == 0) ? 100000 : (bytes[s] + model.rate[s] - 1) / model.rate[s];
      if (ticks > most)
        most = ticks;
    end
    $display("[%0d] the backlog needs %0d ticks at the sessions' rates", cycle, most);
    return int'(most) + WHEEL_HORIZON;
  endfunction

  // random traffic with egress back-pressure
  task automatic test_random();
    int session;
    logic [31:0] data;

    $display("[%0d] random: 24 sessions, random lengths and bearers, egress back-pressure", cycle);
    for (int s = 0; s < 24; s++)
      configure_session(s, 200 + 150 * (s % 8), 2000 + 1000 * (s % 5));
    for (int s = 0; s < 4; s++)
      configure_bearer(s, s & 3, 500 * s, s & 3);
    model.conformance_extra_ticks = 10;
    egress_delay_random = 24;
    tick_interval = 24;
    send_interval = 3;
    for (int i = 0; i < 3000; i++) begin
      session = $urandom_range(23, 0);
      send(session, $urandom_range(3, 0), $urandom_range(1600, 40));
      if (i % 400 == 200) begin
        cfg_read(2 * $urandom_range(23, 0) + 1, data);
        cfg_read(WORD_SLICE_STATUS, data);
      end
      if (i % 500 == 300) begin
        egress_stall = 1;
        wait_cycles(200);
        egress_stall = 0;
      end
      if (send_queue.size() > 16)
        wait (send_queue.size() < 8);
    end
    wait (send_queue.size() == 0);
    send_interval = 1;
    tick_interval = 0;
    egress_delay_random = 0;
  endtask

  // test selection
  initial begin
    model = new("slice model");
    test_name = "bucket";
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    cycle = 0;
    bench_errors = 0;
    run_complete = 0;
    reset_hold = 1;
    reset_seen = 0;
    reset_edges = 0;
    reset_applied = 0;
    rst_n = 0;
    in_valid = 0;
    in_data = '0;
    out_credit = 0;
    cfg_req_valid = 0;
    cfg_req_write = 0;
    cfg_req_addr = '0;
    cfg_req_wdata = '0;
    tick = 0;
    scan_en = 0;
    scan_in = '0;
    ingress_enable = 1;
    send_interval = 1;
    in_credits = 0;
    last_send_cycle = 0;
    last_in_credit_cycle = 0;
    last_out_valid_cycle = 0;
    watch_session = -1;
    next_handle = 0;
    slice_out_credits = 0;
    egress_stall = 0;
    egress_delay = 1;
    egress_delay_random = 0;
    window_start = 0;
    window_end = 0;
    window_enqueues = 0;
    window_dequeues = 0;
    cfg_pending = 0;
    cfg_outstanding = 0;
    cfg_write_q = 0;
    cfg_addr_q = '0;
    cfg_wdata_q = '0;
    cfg_rdata_q = '0;
    tick_count = 0;
    tick_requests = 0;
    tick_interval = 0;
    last_tick_cycle = 0;
    init_done = 0;
    init_credit_pulses = 0;
    last_init_credit_cycle = 0;
    reset_release_cycle = 0;
    for (int s = 0; s < SESSIONS_PER_SLICE; s++) begin
      last_release_cycle[s] = 0;
      last_release_tick[s] = 0;
    end
    $display("run %s, clock period %0d ps", test_name, period_ps);

    apply_reset(10);
    wait_init();
    case (test_name)
      "bucket": test_bucket();
      "workload": test_workload();
      "race": test_race();
      "init": test_init();
      "idle": test_idle();
      "limits": test_limits();
      "held": test_held();
      "drr": test_drr();
      "overhead": test_overhead();
      "random": test_random();
      "wheel": test_wheel();
      "dense": test_dense();
      default: bench_fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
