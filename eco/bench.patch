diff --git a/tb/ambr_ref_pkg.sv b/tb/ambr_ref_pkg.sv
index f3b8f1d..1d44992 100644
--- a/tb/ambr_ref_pkg.sv
+++ b/tb/ambr_ref_pkg.sv
@@ -6,6 +6,9 @@ package ambr_ref_pkg;
   localparam int LENGTH_MAX = 16383;
   localparam int OVERHEAD_MAX = 255;
   localparam int QUANTUM_FLOOR = LENGTH_MAX + OVERHEAD_MAX;
+  localparam int CHARGE_MAX = LENGTH_MAX + OVERHEAD_MAX;
+  localparam int SLICE_COUNT = 8;
+  localparam int OVERHEADS = 4;
   localparam int SESSIONS_PER_SLICE = 128;
   localparam int CONTEXTS = 1024;
   localparam int BEARERS = 4;
@@ -60,6 +63,8 @@ package ambr_ref_pkg;
     int          session;
     int          bearer;
     int          length;
+    int          charge_low;
+    int          charge_high;
     kind_t       kind;
     longint      accept_cycle;
     longint      accept_tick;
@@ -133,7 +138,10 @@ package ambr_ref_pkg;
   // bench passes: the local session in the slice bench, the context at the
   // top. Passing charges are applied at acceptance, queued ones when their
   // release is seen, which is exact while the bench keeps ticks away from
-  // descriptors in flight.
+  // descriptors in flight. A charge is the length plus the overhead that the
+  // bearer selects. A descriptor in flight while its overhead or select
+  // changes may be charged with either value: the model keeps the range,
+  // charges the lowest value, and holds the spread in charge_slack.
   class ambr_ref;
     string name;
     int errors;
@@ -169,6 +177,10 @@ package ambr_ref_pkg;
     longint queued_bytes [CONTEXTS];
     longint passed_bytes [CONTEXTS];
     int quantum [CONTEXTS*BEARERS];
+    bit context_keys;
+    int overhead [SLICE_COUNT][OVERHEADS];
+    int select_of [CONTEXTS*BEARERS];
+    longint charge_slack [CONTEXTS];
 
     // descriptors in flight
     int pending [CONTEXTS*BEARERS][$];
@@ -201,7 +213,7 @@ package ambr_ref_pkg;
 
     // deficit round-robin service difference, in quanta
     real service_difference [CONTEXTS*BEARERS*BEARERS];
-    int longest_length [CONTEXTS*BEARERS];
+    int longest_charge [CONTEXTS*BEARERS];
 
     function new(string model_name);
       name = model_name;
@@ -239,6 +251,7 @@ package ambr_ref_pkg;
         unsure_count[s] = 0;
         queued_bytes[s] = 0;
         passed_bytes[s] = 0;
+        charge_slack[s] = 0;
         history_tick[s].delete();
         history_bytes[s].delete();
         wait_state[s] = WAIT_IDLE;
@@ -250,10 +263,14 @@ package ambr_ref_pkg;
         due_high_known[s] = 0;
       end
       served_first = 0;
+      for (int n = 0; n < SLICE_COUNT; n++)
+        for (int k = 0; k < OVERHEADS; k++)
+          overhead[n][k] = 0;
       for (int i = 0; i < CONTEXTS*BEARERS; i++) begin
         queued_count[i] = 0;
         quantum[i] = 0;
-        longest_length[i] = 0;
+        longest_charge[i] = 0;
+        select_of[i] = 0;
         pending[i].delete();
       end
       for (int i = 0; i < CONTEXTS*BEARERS*BEARERS; i++)
@@ -299,6 +316,79 @@ package ambr_ref_pkg;
       quantum[session*BEARERS + bearer] = value;
     endfunction
 
+    // slice of a session key: one slice in the slice bench, the context's slice at the top
+    function int slice_of_key(int session);
+      return context_keys ? slice_of_context(session) : 0;
+    endfunction
+
+    function int charge_of(int session, int bearer, int length);
+      return length + overhead[slice_of_key(session)][select_of[session*BEARERS + bearer]];
+    endfunction
+
+    // Widen the charge range of one descriptor in flight to take in a new value
+    function void widen(int handle, int value);
+      entry_t entry;
+
+      entry = entries[handle];
+      if (value >= entry.charge_low && value <= entry.charge_high)
+        return;
+      if (entry.kind == KIND_PASS) begin
+        // charged at acceptance with its lowest value, so the level moves with the lowest
+        if (value < entry.charge_low) begin
+          level[entry.session] += entry.charge_low - value;
+          charge_slack[entry.session] += entry.charge_low - value;
+        end
+        else begin
+          passed_bytes[entry.session] += value - entry.charge_high;
+          charge_slack[entry.session] += value - entry.charge_high;
+        end
+      end
+      else if (entry.kind == KIND_QUEUE && value > entry.charge_high) begin
+        queued_bytes[entry.session] += value - entry.charge_high;
+      end
+      if (value < entry.charge_low)
+        entry.charge_low = value;
+      else
+        entry.charge_high = value;
+      entries[handle] = entry;
+    endfunction
+
+    // Reprice every descriptor of one bearer in flight, or of one overhead of a slice. With settled set,
+    // the bench knows that none of them is charged before the write, so their charges take the new value.
+    function void reprice(int slice, int select, int session, int bearer, bit settled);
+      entry_t entry;
+      int value;
+
+      foreach (entries[handle]) begin
+        entry = entries[handle];
+        if (session >= 0 && (entry.session != session || entry.bearer != bearer))
+          continue;
+        if (session < 0 && (slice_of_key(entry.session) != slice || select_of[entry.session*BEARERS + entry.bearer] != select))
+          continue;
+        value = charge_of(entry.session, entry.bearer, entry.length);
+        if (settled && entry.kind != KIND_PASS) begin
+          if (entry.kind == KIND_QUEUE)
+            queued_bytes[entry.session] += value - entry.charge_high;
+          entry.charge_low = value;
+          entry.charge_high = value;
+          entries[handle] = entry;
+        end
+        else begin
+          widen(handle, value);
+        end
+      end
+    endfunction
+
+    function void set_select(int session, int bearer, int select, bit settled);
+      select_of[session*BEARERS + bearer] = select & 3;
+      reprice(0, 0, session, bearer, settled);
+    endfunction
+
+    function void set_overhead(int slice, int select, int value, bit settled);
+      overhead[slice][select] = value & 255;
+      reprice(slice, select, -1, 0, settled);
+    endfunction
+
     function int effective_quantum(int session, int bearer);
       int value;
 
@@ -320,8 +410,8 @@ package ambr_ref_pkg;
     function void level_range(int session, longint tick, output longint low, output longint high);
       longint value;
 
-      low = level_at(session, tick);
-      high = low;
+      low = level_at(session, tick) - charge_slack[session];
+      high = level_at(session, tick);
       if (!uncertain[session])
         return;
       for (longint t = last_tick[session] + 1; t <= config_tick[session]; t++) begin
@@ -362,9 +452,19 @@ package ambr_ref_pkg;
     endfunction
 
     // How far the charges of passes in flight and of dequeues seen can leave the slice's level below the
-    // model's: the model knows every charge
+    // model's: the model charges the lowest value of each
     function longint charge_spread(int session);
-      return 0;
+      longint spread;
+      int handle;
+
+      spread = charge_slack[session];
+      for (int b = 0; b < BEARERS; b++)
+        foreach (pending[session*BEARERS + b][i]) begin
+          handle = pending[session*BEARERS + b][i];
+          if (entries.exists(handle) && entries[handle].kind == KIND_PASS)
+            spread += entries[handle].charge_high - entries[handle].charge_low;
+        end
+      return spread;
     endfunction
 
     // Ceiling of a need over a rate, as the wheel's divider gives it
@@ -481,6 +581,8 @@ package ambr_ref_pkg;
       entry.session = session;
       entry.bearer = descriptor_bearer(descriptor);
       entry.length = descriptor_length(descriptor);
+      entry.charge_low = charge_of(session, entry.bearer, entry.length);
+      entry.charge_high = entry.charge_low;
       entry.accept_cycle = cycle;
       entry.accept_tick = tick;
       entry.kind = predict(session, entry.bearer, tick);
@@ -506,13 +608,13 @@ package ambr_ref_pkg;
       case (entry.kind)
         KIND_PASS: begin
           bucket_operation(session, tick);
-          level[session] -= entry.length;
-          passed_bytes[session] += entry.length;
+          level[session] -= entry.charge_low;
+          passed_bytes[session] += entry.charge_high;
           passed_total++;
         end
         KIND_QUEUE: begin
           queued_count[index]++;
-          queued_bytes[session] += entry.length;
+          queued_bytes[session] += entry.charge_high;
           queued_total++;
         end
         default: begin
@@ -528,15 +630,15 @@ package ambr_ref_pkg;
       return entry.kind;
     endfunction
 
-    // sliding-window AMBR bound over the release history
-    function void check_window(int session, longint tick, int length);
+    // sliding-window AMBR bound over the release history, in charged bytes
+    function void check_window(int session, longint tick, int charge, int last_charge);
       longint bytes;
       longint allowed;
       longint window;
       int count;
 
       history_tick[session].push_back(tick);
-      history_bytes[session].push_back(length);
+      history_bytes[session].push_back(charge);
       while (history_tick[session].size() > 600) begin
         void'(history_tick[session].pop_front());
         void'(history_bytes[session].pop_front());
@@ -549,7 +651,7 @@ package ambr_ref_pkg;
       for (int i = count - 1; i >= 0; i--) begin
         bytes += history_bytes[session][i];
         window = tick - history_tick[session][i];
-        allowed = longint'(burst_bound[session]) + longint'(rate_bound[session]) * (window + conformance_extra_ticks) + length;
+        allowed = longint'(burst_bound[session]) + longint'(rate_bound[session]) * (window + conformance_extra_ticks) + last_charge;
         if (bytes > allowed) begin
           fail($sformatf("session %0d released %0d B over ticks %0d..%0d, bound %0d B (burst %0d, rate %0d B/tick)",
                          session, bytes, history_tick[session][i], tick, allowed, burst_bound[session], rate_bound[session]));
@@ -559,16 +661,16 @@ package ambr_ref_pkg;
     endfunction
 
     // deficit round-robin share between backlogged bearers of one session
-    function void check_shares(int session, int bearer, int length);
+    function void check_shares(int session, int bearer, int charge);
       int index;
       int other_index;
       real limit;
       real step;
 
       index = session*BEARERS + bearer;
-      if (length > longest_length[index])
-        longest_length[index] = length;
-      step = real'(length) / real'(effective_quantum(session, bearer));
+      if (charge > longest_charge[index])
+        longest_charge[index] = charge;
+      step = real'(charge) / real'(effective_quantum(session, bearer));
       for (int other = 0; other < BEARERS; other++) begin
         if (other == bearer)
           continue;
@@ -580,8 +682,8 @@ package ambr_ref_pkg;
         end
         service_difference[index*BEARERS + other] += step;
         service_difference[other_index*BEARERS + bearer] -= step;
-        limit = 2.0 + real'(longest_length[index]) / real'(effective_quantum(session, bearer))
-                    + real'(LENGTH_MAX) / real'(effective_quantum(session, other));
+        limit = 2.0 + real'(longest_charge[index]) / real'(effective_quantum(session, bearer))
+                    + real'(CHARGE_MAX) / real'(effective_quantum(session, other));
         if (service_difference[index*BEARERS + other] > limit)
           fail($sformatf("session %0d bearer %0d served %0.2f quanta more than backlogged bearer %0d (limit %0.2f)",
                          session, bearer, service_difference[index*BEARERS + other], other, limit));
@@ -686,7 +788,7 @@ package ambr_ref_pkg;
       case (entry.kind)
         KIND_QUEUE: begin
           queued_count[index]--;
-          queued_bytes[entry.session] -= entry.length;
+          queued_bytes[entry.session] -= entry.charge_high;
           dequeued_total++;
           // Add back passes not yet seen: a slice releases a session's descriptors in the order of
           // their charges, so those were charged after this dequeue, though charged here at acceptance.
@@ -697,26 +799,28 @@ package ambr_ref_pkg;
               && highest < -longint'(rate[entry.session]) * conformance_extra_ticks)
             fail($sformatf("cycle %0d: session %0d dequeued handle %0d at level %0d (negative)", cycle, entry.session, handle, highest));
           if (check_scheduler)
-            check_shares(entry.session, entry.bearer, entry.length);
+            check_shares(entry.session, entry.bearer, entry.charge_low);
           capped = level_at(entry.session, tick) < level[entry.session] + longint'(rate[entry.session]) * (tick - last_tick[entry.session]);
           bucket_operation(entry.session, tick);
-          level[entry.session] -= entry.length;
+          level[entry.session] -= entry.charge_low;
+          charge_slack[entry.session] += entry.charge_high - entry.charge_low;
           after_dequeue(entry.session, tick, capped);
         end
         KIND_UNSURE: begin
           unsure_count[entry.session]--;
           bucket_operation(entry.session, tick);
-          level[entry.session] -= entry.length;
+          level[entry.session] -= entry.charge_low;
+          charge_slack[entry.session] += entry.charge_high - entry.charge_low;
           wait_state[entry.session] = WAIT_UNKNOWN;
         end
         default: begin
-          passed_bytes[entry.session] -= entry.length;
+          passed_bytes[entry.session] -= entry.charge_high;
         end
       endcase
       if (backlog_total(entry.session) == 0 && !inexact[entry.session])
         wait_state[entry.session] = WAIT_IDLE;
 
-      check_window(entry.session, tick, entry.length);
+      check_window(entry.session, tick, entry.charge_low, entry.charge_high);
       return entry.kind;
     endfunction
 
@@ -770,8 +874,14 @@ package ambr_ref_pkg;
         return;
       end
       expected = level[session];
-      if (seen != expected)
-        fail($sformatf("%s: session %0d level %0d, expected %0d", where, session, seen, expected));
+      if (seen > expected || seen < expected - charge_slack[session])
+        fail($sformatf("%s: session %0d level %0d, expected %0d (less at most %0d of charges in doubt)", where, session,
+                       seen, expected, charge_slack[session]));
+      // a level read back settles the charges in doubt
+      else if (entries.num() == 0 || in_flight_session(session) == 0) begin
+        level[session] = seen;
+        charge_slack[session] = 0;
+      end
     endfunction
   endclass
 
diff --git a/tb/ambr_slice_tb.sv b/tb/ambr_slice_tb.sv
index f9f2c2f..212eccb 100644
--- a/tb/ambr_slice_tb.sv
+++ b/tb/ambr_slice_tb.sv
@@ -117,6 +117,7 @@ module ambr_slice_tb;
   logic [31:0] cfg_rdata_q;
   int          quantum_written [SESSIONS_PER_SLICE*BEARERS];
   int          select_written [SESSIONS_PER_SLICE*BEARERS];
+  bit          charges_settled;
 
   // time base
   longint tick_count;
@@ -395,6 +396,13 @@ module ambr_slice_tb;
     select_written[session*BEARERS + bearer] = select;
     model.set_quantum(session, bearer, quantum);
     cfg_write(WORD_BEARER_CONFIG + 4*session + bearer, word);
+    model.set_select(session, bearer, select, charges_settled);
+  endtask
+
+  // an overhead applies from the write's answer, so the model learns it after the answer
+  task automatic write_overhead(int select, logic [31:0] value);
+    cfg_write(WORD_OVERHEAD + select, value);
+    model.set_overhead(0, select, int'(value[7:0]), charges_settled);
   endtask
 
   // read back what software wrote, and the queue count when it is settled
@@ -1431,44 +1439,221 @@ module ambr_slice_tb;
       cadence_round(36 + 8 * ahead, ahead, 38 + 8 * ahead);
   endtask
 
-  // case 4: overhead words and selects survive passing traffic; the frozen design charges length only
+  // The late change: the bucket and the deficit charge the length plus the overhead that the bearer selects
+  int overhead_value [OVERHEADS] = '{37, 100, 201, 255};
+
+  // queue packets behind a first one that passes, then drain them and check the release order
+  task automatic drr_with_charges(int session, int quanta [BEARERS], int selects [BEARERS], int lengths [BEARERS][$],
+                                  string where);
+    charges_settled = 1;
+    for (int b = 0; b < BEARERS; b++) begin
+      configure_bearer(session, b, quanta[b], selects[b]);
+      drr_lengths[b].delete();
+      drr_quanta[b] = quanta[b];
+    end
+    send(session, 0, 64);
+    for (int i = 0; i < 24; i++)
+      for (int b = 0; b < BEARERS; b++)
+        if (i < lengths[b].size()) begin
+          send(session, b, lengths[b][i]);
+          drr_lengths[b].push_back(lengths[b][i] + model.overhead[0][selects[b]]);
+        end
+    wait_quiet();
+    charges_settled = 0;
+    release_bearers[session].delete();
+    configure_session(session, 3000, 8000);
+    drain_session(session, 400, where);
+    expected_drr_order(0);
+    check_drr_order(session, where);
+    send(session, 1, 10);
+    wait_quiet();
+    check_level(session, where);
+  endtask
+
   task automatic test_overhead();
-    $display("[%0d] overhead: registers and selects under passing traffic", cycle);
+    int quanta [BEARERS];
+    int selects [BEARERS];
+    int lengths [BEARERS][$];
+    int session;
+    int value;
+    int old_value;
+    longint seen;
+    int seen_old;
+    int seen_new;
+    int held_seen;
+    longint expected;
+    longint doubt;
+    logic [31:0] data;
+
+    // sessions with tokens, configured before the first tick so that their levels stay exact
     configure_session(50, 4095, 1000000);
-    configure_session(51, 10, 1000000);
-    for (int i = 0; i < 4; i++)
-      cfg_write(WORD_OVERHEAD + i, 32'(10 * (i + 1) + 100));
-    for (int i = 0; i < 4; i++)
-      cfg_expect(WORD_OVERHEAD + i, 32'(10 * (i + 1) + 100), 32'h0000_00FF, "overhead");
+    for (int k = 0; k < OVERHEADS; k++)
+      configure_session(52 + k, 4095, 1000000);
+    configure_session(63, 4095, 16000);
+    for (int offset = 0; offset < 12; offset++)
+      configure_session(70 + offset, 4095, 1000000);
+
+    // overhead 0, the frozen behaviour: selects set, charge is the length
+    $display("[%0d] overhead: overhead 0 charges the length alone", cycle);
     for (int b = 0; b < BEARERS; b++)
-      configure_bearer(50, b, 1000 * (b + 1), (b + 1) & 3);
+      configure_bearer(50, b, 1000 * (b + 1), b);
     quiet_ticks(3);
-    for (int i = 0; i < 30; i++) begin
+    for (int i = 0; i < 30; i++)
       send(50, i & 3, 200 + i);
-      if (i == 10)
-        configure_bearer(50, 2, 7777, 3);
-      if (i == 25)
-        configure_bearer(50, 0, 123, 2);
+    wait_quiet();
+    check_level(50, "overhead 0");
+
+    // the four words, 8 bits each
+    $display("[%0d] overhead: words 0x100 to 0x103", cycle);
+    charges_settled = 1;
+    for (int k = 0; k < OVERHEADS; k++)
+      write_overhead(k, 32'hABCD_1200 | 32'(overhead_value[k]));
+    charges_settled = 0;
+    for (int k = 0; k < OVERHEADS; k++)
+      cfg_expect(WORD_OVERHEAD + k, 32'(overhead_value[k]), 32'hFFFF_FFFF, "overhead word");
+
+    // bucket: passing packets of one session per select
+    $display("[%0d] overhead: bucket charges length plus overhead, selects 0 to 3", cycle);
+    for (int k = 0; k < OVERHEADS; k++) begin
+      for (int b = 0; b < BEARERS; b++)
+        configure_bearer(52 + k, b, 0, k);
     end
+    quiet_ticks(3);
+    for (int i = 0; i < 8; i++)
+      for (int k = 0; k < OVERHEADS; k++)
+        send(52 + k, i & 3, 1000 + 111 * i);
+    wait_quiet();
+    for (int k = 0; k < OVERHEADS; k++)
+      check_level(52 + k, $sformatf("bucket charge, select %0d", k));
+
+    // deficit: 1,000 B packets give 16, 15, 13 and 13 a visit against the 16,638 B floor, 16 without overheads
+    $display("[%0d] overhead: deficit charges length plus overhead, selects 0 to 3", cycle);
+    quanta = '{0, 0, 0, 0};
+    selects = '{0, 1, 2, 3};
+    for (int b = 0; b < BEARERS; b++) begin
+      lengths[b].delete();
+      for (int i = 0; i < 20; i++)
+        lengths[b].push_back(1000);
+    end
+    drr_with_charges(60, quanta, selects, lengths, "deficit charge, selects 0 to 3");
+
+    // largest length and overhead: 16,638 B fills the quantum floor, so bearer 1 takes one a visit;
+    // bearer 0's quantum of 33,100 B takes two lengths of 16,383 B but only one charge of 16,638 B
+    $display("[%0d] overhead: largest length with the largest overhead", cycle);
+    configure_bearer(63, 2, 0, 3);
+    quiet_ticks(5);
+    send(63, 2, LENGTH_MAX);
     wait_quiet();
-    check_level(50, "charge without overhead");
+    check_level(63, "largest charge in the bucket");
+    quanta = '{33100, 0, 0, 0};
+    selects = '{3, 3, 0, 0};
     for (int b = 0; b < BEARERS; b++)
-      check_bearer(50, b, 1, "selects after passing traffic");
+      lengths[b].delete();
+    for (int i = 0; i < 4; i++) begin
+      lengths[0].push_back(LENGTH_MAX);
+      lengths[1].push_back(LENGTH_MAX);
+    end
+    drr_with_charges(62, quanta, selects, lengths, "largest charge in the deficit");
 
-    send(51, 0, 5000);
-    for (int i = 0; i < 6; i++)
-      send(51, i & 1, 1000);
+    // a select change on a backlogged bearer: its queued packets are charged at dequeue with the new select
+    $display("[%0d] overhead: select change on a backlogged bearer", cycle);
+    send(64, 2, 64);
+    for (int i = 0; i < 10; i++)
+      send(64, 2, 900 + 50 * i);
     wait_quiet();
-    configure_bearer(51, 0, 500, 3);
-    configure_bearer(51, 1, 600, 1);
-    check_settled_session(51, "queued with selects");
-    configure_session(51, 2000, 1000000);
-    drain_session(51, 100, "queued with selects");
-    check_level(51, "queued charge without overhead");
-    check_bearer(51, 0, 1, "select after dequeue");
-    check_bearer(51, 1, 1, "select after dequeue");
-    for (int i = 0; i < 4; i++)
-      cfg_expect(WORD_OVERHEAD + i, 32'(10 * (i + 1) + 100), 32'h0000_00FF, "overhead after traffic");
+    charges_settled = 1;
+    configure_bearer(64, 2, 0, 3);
+    charges_settled = 0;
+    check_bearer(64, 2, 1, "select written on a backlogged bearer");
+    configure_session(64, 3000, 8000);
+    drain_session(64, 200, "select change on a backlogged bearer");
+    check_level(64, "select change on a backlogged bearer");
+
+    // a write meets a passing packet in flight: the packet takes the old or the new overhead, whole
+    $display("[%0d] overhead: overhead write at 12 offsets from a passing packet", cycle);
+    seen_old = 0;
+    seen_new = 0;
+    for (int offset = 0; offset < 12; offset++) begin
+      session = 70 + offset;
+      configure_bearer(session, 0, 0, 1);
+      quiet_ticks(1);
+      send(session, 2, 10);
+      wait_quiet();
+      check_level(session, "before the write");
+      old_value = model.overhead[0][1];
+      value = (old_value == 100) ? 180 : 100;
+      // the packet goes 6 cycles before the write starts, up to 5 cycles after it
+      if (offset < 6) begin
+        send(session, 0, 1500);
+        wait_cycles(6 - offset);
+        write_overhead(1, 32'(value));
+      end
+      else begin
+        fork
+          write_overhead(1, 32'(value));
+          begin
+            wait_cycles(offset - 6);
+            send(session, 0, 1500);
+          end
+        join
+      end
+      wait_quiet();
+      expected = model.level[session];
+      doubt = model.charge_slack[session];
+      read_state(session, data);
+      seen = sign_extend_level(data);
+      if (doubt == 0)
+        seen_old++;
+      else if (seen == expected - doubt)
+        if (value > old_value)
+          seen_new++;
+        else
+          seen_old++;
+      else if (seen == expected)
+        if (value > old_value)
+          seen_old++;
+        else
+          seen_new++;
+      else
+        bench_fail($sformatf("overhead write at offset %0d: level %0d, neither %0d nor %0d", offset, seen, expected,
+                             expected - doubt));
+      model.check_level(session, tick_count, sign_extend_level(data), "overhead write in flight");
+    end
+    $display("[%0d] overhead: %0d packets took the overhead before the write, %0d the one after", cycle, seen_old, seen_new);
+    if (seen_old == 0 || seen_new == 0)
+      bench_fail("overhead writes in flight never met both sides of a packet's charge");
+
+    // writes while a session is held in service: the held bearer word keeps every select written
+    $display("[%0d] overhead: select and overhead writes to a session in service", cycle);
+    configure_session(95, 0, 1048575);
+    send(95, 0, 64);
+    for (int i = 0; i < 20; i++)
+      send(95, 0, 500);
+    wait_quiet();
+    configure_session(95, 4095, 1048575);
+    tick_interval = 16;
+    send_interval = 4;
+    held_seen = 0;
+    for (int i = 0; i < 150; i++) begin
+      send(95, 0, 500 + i);
+      if (i % 25 == 10) begin
+        wait (send_queue.size() == 0);
+        configure_bearer(95, 0, 2000 + i, (i / 25) & 3);
+        read_state(95, data);
+        if (data[STATE_IN_SERVICE])
+          held_seen++;
+        write_overhead((i / 25 + 1) & 3, 32'(40 + i));
+      end
+    end
+    wait (send_queue.size() == 0);
+    send_interval = 1;
+    tick_interval = 0;
+    wait_quiet();
+    if (held_seen == 0)
+      bench_fail("no select write found session 95 in service");
+    check_bearer(95, 0, 1, "select written in service");
+    for (int k = 0; k < OVERHEADS; k++)
+      cfg_expect(WORD_OVERHEAD + k, 32'(model.overhead[0][k]), 32'hFFFF_FFFF, "overhead after traffic");
   endtask
 
   // the wheel: a session falls due ceil(need / rate) ticks after its insertion
diff --git a/tb/ambr_top_tb.sv b/tb/ambr_top_tb.sv
index 1aa2775..31cada6 100644
--- a/tb/ambr_top_tb.sv
+++ b/tb/ambr_top_tb.sv
@@ -1514,6 +1514,17 @@ module ambr_top_tb;
     set_tick_period(64);
     for (int i = 0; i < 16; i++)
       configure_context(context_of(i % SLICES, open_session(i / SLICES)), 300 + 100 * i, 3000 + 500 * (i % 4));
+
+    // overheads in every slice window, the largest in slice 7, and bearer b on select b
+    for (int n = 0; n < SLICES; n++)
+      for (int k = 0; k < 4; k++) begin
+        write_expect(slice_address(n, WORD_OVERHEAD + k), 32'((n == 7 && k == 3) ? 255 : 60 * k + 5 * n), 4'hF,
+                     RESPONSE_OKAY, "overhead");
+        model.set_overhead(n, k, (n == 7 && k == 3) ? 255 : 60 * k + 5 * n, 1);
+      end
+    for (int i = 0; i < 16; i++)
+      for (int b = 0; b < BEARERS; b++)
+        configure_bearer(context_of(i % SLICES, open_session(i / SLICES)), b, 0, b);
     for (int i = 0; i < 1500; i++) begin
       context_number = context_of(i % SLICES, open_session((i / SLICES) % 2));
       send(context_number, $urandom_range(3, 0), $urandom_range(1500, 64));
@@ -1567,6 +1578,7 @@ module ambr_top_tb;
     select_written[index] = select;
     write_expect(slice_address(slice_of_context(context_number), WORD_BEARER_CONFIG + 4 * (context_number >> 3) + bearer),
                  {14'd0, select[1:0], quantum[15:0]}, 4'hF, RESPONSE_OKAY, "bearer configuration");
+    model.set_select(context_number, bearer, select, 0);
   endtask
 
   // quantum and select as written; the queued count too when no release is in flight
@@ -1912,6 +1924,7 @@ module ambr_top_tb;
   // test selection
   initial begin
     model = new("top model");
+    model.context_keys = 1;
     test_name = "workload";
     void'($value$plusargs("test=%s", test_name));
     cycle = 0;
