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

  function automatic longint tick_estimate();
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
    if (!presenting && ingress_enable) begin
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

    if (!reset_applied && !reset_seen)
      return;
    reset_seen = 1;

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
      void'(model.accept(presented, descriptor_context(presented), tick_estimate(), cycle));
      context_accept_cycle[descriptor_context(presented)] = cycle;
      slice = slice_of_context(descriptor_context(presented));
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
      void'(model.record_release(out_data, descriptor_context(out_data), tick_estimate(), cycle));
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
    previous_stall = (out_valid === 1'b1) && !out_ready;
    previous_data = out_data;

    if (axi_phase)
      sample_axi();
  endtask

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

  // session of a context, configured through its slice window
  task automatic configure_context(int context_number, int rate, int burst);
    logic [31:0] word;
    int slice;

    slice = slice_of_context(context_number);
    word = {burst[19:0], rate[11:0]};
    model.configure(context_number, rate, burst, tick_estimate());
    write_expect(slice_address(slice, 2 * (context_number >> 3)), word, 4'hF, RESPONSE_OKAY, "session configuration");
  endtask

  task automatic set_tick_period(int value);
    write_expect(ADDRESS_TICK_PERIOD, 32'(value), 4'hF, RESPONSE_OKAY, "tick period");
    tick_origin = tick_estimate() + 1;
    tick_period = (value < 16) ? 16 : value;
    tick_origin_cycle = cycle;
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
    model.reset();
    send_queue.delete();
    for (int i = 0; i < SLICES; i++)
      in_flight_slice[i] = 0;
    accepted_count = 0;
    released_count = 0;
    for (int i = 0; i < SLICES; i++)
      accepted_slice[i] = 0;
    tick_period = 900;
    tick_origin = 0;
    tick_origin_cycle = cycle + RESET_STRETCH + 3;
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

  task automatic finish_run();
    drain(40000, "end of run");
    check_counters("end of run");
    check_free_all("end of run");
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
    send_queue.delete();
    for (int i = 0; i < SLICES; i++)
      in_flight_slice[i] = 0;
    accepted_count = 0;
    released_count = 0;
    for (int i = 0; i < SLICES; i++)
      accepted_slice[i] = 0;
    tick_period = 900;
    tick_origin = 0;
    tick_origin_cycle = cycle + RESET_STRETCH + 3;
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
    int context_number;

    $display("[%0d] shaping: 16 sessions over all slices above their rates", cycle);
    set_tick_period(64);
    model.conformance_extra_ticks = 2;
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

    // Up to about 100 descriptors wait in the egress buffers and merges at one per cycle, so a release
    // leaves out_data up to 5 ticks of 24 cycles after its charge.
    model.conformance_extra_ticks = 6;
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

  // test selection
  initial begin
    model = new("top model");
    model.check_scheduler = 0;
    model.conformance_extra_ticks = 2;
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
    tick_period = 900;
    tick_origin = 0;
    tick_origin_cycle = 0;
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
      in_flight_slice[n] = 0;
      accepted_slice[n] = 0;
      released_slice[n] = 0;
      fair_count[n] = 0;
    end
    $display("run %s, clock period %0d ps", test_name, period_ps);

    apply_reset(10);
    wait_ready("start");
    case (test_name)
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
      default: bench_fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
