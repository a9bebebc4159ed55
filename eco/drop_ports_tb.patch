diff -ru a/model/bistre_sc_model.py b/model/bistre_sc_model.py
--- a/model/bistre_sc_model.py
+++ b/model/bistre_sc_model.py
@@ -21,6 +21,7 @@
 SCRATCH = 0x04
 STATUS = 0x08
 DROPPED = 0x0C
+DROP_PORTS = 0x50
 BANK_COUNTERS = ("repeats", "stale", "freed", "protocol")
 
 
@@ -142,6 +143,7 @@
     def __init__(self):
         self.rate = 0
         self.egress = []
+        self.early_drops = 0
         self.core_reset()
 
     # resets
@@ -152,6 +154,7 @@
         self.scratch = 0
         self.rate = 0
         self.dropped = 0
+        self.drop_ports = 0
         self.counters = [{name: 0 for name in BANK_COUNTERS} for _ in range(BANKS)]
         self.lines_held = 0
         for record in self.egress:
@@ -194,15 +197,39 @@
             self._enqueue(port, ("config", flit))
         else:
             self.dropped = (self.dropped + 1) & MASK32
+            if not self.early_drops >> port & 1:
+                self.drop_ports |= 1 << port
+
+    def drops(self, port, flit):
+        """Tells whether the port drops this flit, given the flits that it has accepted."""
+        if self.ports[port].header is not None:
+            return False
+        kind = field_of(flit, 3, 0)
+        if kind == TYPE_PARTIAL and field_of(flit, 50, 48) <= 4:
+            return False
+        return not (kind in (TYPE_CONFIG_WRITE, TYPE_CONFIG_READ) and port == 0)
 
     def run(self, transfers):
         for port, flit in transfers:
             self.accept(port, flit)
 
     def cycle(self, flits):
-        """Takes the flits accepted in one cycle, as a map from port to flit."""
+        """Takes the flits accepted in one cycle, as a map from port to flit.
+
+        The drops of a cycle set their DROP_PORTS bits ahead of the register
+        access that port 0 makes in the same cycle, which therefore reads them
+        and clears them. DROPPED counts them after that access. A drop in the
+        next cycle meets a clearing write in the register block and keeps its
+        bit.
+        """
+        self.early_drops = 0
+        for port, flit in flits.items():
+            if self.drops(port, flit):
+                self.early_drops |= 1 << port
+        self.drop_ports |= self.early_drops
         for port in sorted(flits):
             self.accept(port, flits[port])
+        self.early_drops = 0
 
     def _decode_partial(self, port, header, beats):
         return (
@@ -321,6 +348,8 @@
             self.ctrl = value & 1
         elif address == SCRATCH:
             self.scratch = value & MASK32
+        elif address == DROP_PORTS:
+            self.drop_ports &= ~value & ((1 << PORTS) - 1)
 
     def read_register(self, address):
         address &= 0xFC
@@ -332,6 +361,8 @@
             return self.rate
         if address == DROPPED:
             return self.dropped
+        if address == DROP_PORTS:
+            return self.drop_ports
         if 0x10 <= address < 0x10 + 0x10 * BANKS:
             bank, offset = divmod(address - 0x10, 0x10)
             return self.counters[bank][BANK_COUNTERS[offset // 4]]
diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -46,8 +46,17 @@
 transferred them. A summary is predicted when the model completes a record,
 and its header word and both line halves must match exactly. A missing,
 duplicated, unexpected or wrong word fails the run, as does a word sent without
-a credit. At the end of every run all registers, one unmapped address and
-0xFC are read on port 0 and compared with the model.
+a credit. At the end of every test all registers and the unmapped address 0xFC
+are read on port 0 and compared with the model.
+
+``DROP_PORTS`` is predicted from the cycles in which the ports transfer the
+drops and the register accesses. With the skid buffers empty, a flit reaches
+its port head in the cycle after its transfer, and a write to ``DROP_PORTS``
+clears in the cycle after that. The write therefore clears the drops
+transferred up to its own cycle, a drop transferred one cycle later meets the
+clear and keeps its bit, and a read sees the drops transferred in its own
+cycle. The directed cases check that their drops were transferred in the
+cycles they aim at.
 
 Partials of different ports to one record may be judged in either order. The
 model therefore checks, for every partial, that moving it ahead of each partial
@@ -90,8 +99,11 @@
 Runs
 ----
 
-Each run is one plusargs entry (``+test=NAME``) and ends with ``BENCH PASS``
-or ``BENCH FAIL``.
+Each run is one plusargs entry and ends with ``BENCH PASS`` or ``BENCH
+FAIL``. ``+test=NAME`` names one test, and a list such as
+``+test=config,drop_ports,counters`` runs the tests one after the other in one
+simulation, with the registers read after each. Sign-off takes at most twelve
+runs, so the ``config`` run also carries the two tests of release 1.4.
 
 .. list-table::
    :header-rows: 1
@@ -151,6 +163,20 @@
    * - ``counterexamples``
      - the cases taken from the counterexamples and mutant traces of the
        protocol models, listed below
+   * - ``drop_ports``
+     - ``DROP_PORTS``: drops on each port in turn, on three ports with a read
+       in the same cycle and on all eight in one cycle, writes that clear
+       nothing, partial clears with address bits 1:0 set, every address read
+       while bits are set, drops from one cycle before to two cycles after a
+       clearing write (port 0 right after its own write), an ``rst_xs_n``
+       reset, drops behind partials in mid-traffic, and a core reset followed
+       by a read and a drop in the first cycle
+   * - ``counters``
+     - every bank counter and ``DROPPED`` past 0x100, then past 0x1_0000 and
+       0x1_0100, except ``FREED`` of banks 1 and 2, which stop at 0x140;
+       about 300,000 cycles of stale partials with lines on ports 0 to 3 and
+       repeats, protocol errors, dataless stale partials and drops on ports 4
+       to 7
 
 Counterexample cases
 --------------------
@@ -241,3 +267,8 @@
 * Directed cases rely on the latency bound to order judgements across ports.
 * A lost credit is seen only in the ``resets`` run, where exactly one credit is
   returned after an egress reset.
+* The prediction of ``DROP_PORTS`` holds only while the port heads do not wait,
+  so clearing writes and reads of ``DROP_PORTS`` are sent only with no other
+  traffic.
+* No counter reaches bit 24, which would take 2^24 events, and ``FREED`` of
+  banks 1 and 2 stops short of 0x1_0000. The counter proof covers those bytes.
diff -ru a/tb/bistre_sc_scoreboard_pkg.sv b/tb/bistre_sc_scoreboard_pkg.sv
--- a/tb/bistre_sc_scoreboard_pkg.sv
+++ b/tb/bistre_sc_scoreboard_pkg.sv
@@ -68,6 +68,7 @@
     int freed[NUM_BANKS];
     int protocol[NUM_BANKS];
     int dropped;
+    int drop_ports;
     int ctrl;
     int scratch;
     int rate_in_effect;
@@ -76,6 +77,13 @@
     int beats_left[NUM_DIES];
     int beat_line[NUM_DIES];
 
+    // transfer times of the last drop and the last clearing write of each DROP_PORTS bit, and the
+    // DROP_PORTS reads transferred in the current cycle
+    realtime drop_time[NUM_DIES];
+    realtime clear_time[NUM_DIES];
+    realtime drop_read_time = -1.0;
+    int drop_read_tags[$];
+
     // lines as the dies sent them
     logic [511:0] line_data[int];
     int line_beats[int];
@@ -120,8 +128,12 @@
       for (int port = 0; port < NUM_DIES; port++) begin
         beats_left[port] = 0;
         beat_line[port] = 0;
+        drop_time[port] = -1.0;
+        clear_time[port] = -1.0;
       end
+      drop_read_tags.delete();
       dropped = 0;
+      drop_ports = 0;
       ctrl = 1;
       scratch = 0;
       rate_in_effect = 0;
@@ -327,6 +339,7 @@
         'h04: return scratch;
         'h08: return rate_in_effect;
         'h0c: return dropped;
+        'h50: return drop_ports;
         default: ;
       endcase
       if (address < 'h10 || address >= 'h50) begin
@@ -340,6 +353,34 @@
       endcase
     endfunction
 
+    // A drop and a clearing write reach their port heads in the cycle after their transfer, and the
+    // write clears in the cycle after that. The write therefore clears the drops transferred up to its
+    // own cycle, and a drop transferred one cycle later meets the clear and keeps its bit.
+    function void clear_drop_ports(int mask, realtime now);
+      for (int port = 0; port < NUM_DIES; port++) begin
+        if ((mask >> port) & 1) begin
+          drop_ports &= ~(1 << port);
+          clear_time[port] = now;
+        end
+      end
+    endfunction
+
+    // A read sees the drops transferred in its own cycle. The simulator may hand over the read
+    // before such a drop, which then sets its bit in the expected response too.
+    function void note_drop(int port, realtime now);
+      drop_time[port] = now;
+      if (clear_time[port] != now) begin
+        drop_ports |= 1 << port;
+      end
+      if (drop_read_time == now) begin
+        foreach (drop_read_tags[i]) begin
+          if (expected_read.exists(drop_read_tags[i])) begin
+            expected_read[drop_read_tags[i]][32 + port] = 1'b1;
+          end
+        end
+      end
+    endfunction
+
     // every flit that a port transfers, in order
     function void port_transfer(int port, logic [127:0] data, realtime now);
       int kind = int'(data[3:0]);
@@ -380,6 +421,8 @@
           ctrl = int'(data[63:32]);
         end else if (address == 'h04) begin
           scratch = int'(data[63:32]);
+        end else if (address == 'h50) begin
+          clear_drop_ports(int'(data[63:32]), now);
         end
       end else if (port == 0 && kind == 3) begin
         logic [255:0] word = '0;
@@ -395,8 +438,16 @@
         end
         expected_read[tag] = word;
         read_optional[tag] = 0;
+        if ((address & 'hfc) == 'h50) begin
+          if (drop_read_time != now) begin
+            drop_read_tags.delete();
+            drop_read_time = now;
+          end
+          drop_read_tags.push_back(tag);
+        end
       end else begin
         dropped++;
+        note_drop(port, now);
       end
     endfunction
 
diff -ru a/tb/bistre_sc_tb.sv b/tb/bistre_sc_tb.sv
--- a/tb/bistre_sc_tb.sv
+++ b/tb/bistre_sc_tb.sv
@@ -257,10 +257,26 @@
   end
 
   // run control
+  // A run may name several tests, separated by commas, which follow each other in one simulation.
   string test;
+  string tests[$];
+  bit long_run;
   int seed;
   int tag_counter;
 
+  function automatic void split_tests();
+    int start = 0;
+    tests.delete();
+    for (int i = 0; i <= test.len(); i++) begin
+      if (i == test.len() || test[i] == ",") begin
+        tests.push_back(test.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+    long_run = 0;
+    foreach (tests[i]) long_run |= tests[i] == "counters";
+  endfunction
+
   task automatic setup();
     home = new();
     scoreboard = new();
@@ -268,7 +284,8 @@
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if ($value$plusargs("period_ns=%f", half_a)) half_a = half_a / 2.0;
     core_period = 2.0 * half_a;
-    home.seed_random(seed + test.len() * 1000 + int'(test[0]) * 77);
+    split_tests();
+    home.seed_random(seed + tests[0].len() * 1000 + int'(tests[0][0]) * 77);
     scoreboard.reset_model();
     home.reset_home(seed);
     for (int die = 0; die < NUM_DIES; die++) begin
@@ -281,13 +298,14 @@
     core_reset_pending = 0;
     cycle = 0;
     tag_counter = 1;
-    if (test == "rate_b") begin
+    if (tests[0] == "rate_b") begin
       target_rate = 1'b1;
     end
   endtask
 
   initial begin
     #200000.0;
+    if (long_run) #1000000.0;
     bench_error("watchdog: the run did not finish");
     finish_run();
   end
@@ -1504,6 +1522,302 @@
     dropped_line_case();
   endtask
 
+  // DROP_PORTS
+  // A packet that the port drops: a reserved type, a reserved state or, on ports 1 to 7, a
+  // configuration packet. Bit 51 is random, and none of them carries beats.
+  function automatic logic [127:0] drop_header(int port, int variant);
+    logic [127:0] header = home.rand128();
+    int type_code = (variant * 5 + port) % 13;
+    case (variant % 3)
+      0: header[3:0] = 4'(type_code == 0 ? 0 : type_code + 3);
+      1: begin
+        header[3:0] = 4'd1;
+        header[50:48] = 3'(5 + variant % 3);
+      end
+      default: header[3:0] = 4'(port == 0 ? 0 : 2 + variant % 2);
+    endcase
+    return header;
+  endfunction
+
+  function automatic void push_drop(int port, int variant);
+    home.push_flit(port, drop_header(port, variant));
+  endfunction
+
+  function automatic void expect_drop_ports(int value, string what);
+    if (scoreboard.drop_ports != value) begin
+      bench_error($sformatf("drop_ports: after %s the model holds %02h, the case expects %02h", what,
+                            scoreboard.drop_ports, value));
+    end
+  endfunction
+
+  // the drop on a port transferred the given number of cycles after a reference transfer
+  function automatic void expect_drop_cycle(int port, realtime reference, int cycles);
+    realtime offset = scoreboard.drop_time[port] - reference;
+    if (offset < cycles * core_period - 0.001 || offset > cycles * core_period + 0.001) begin
+      bench_error($sformatf("stimulus: the drop on port %0d came %0.3f ns after the reference, not %0d cycles", port,
+                            offset, cycles));
+    end
+  endfunction
+
+  task automatic run_drop_ports();
+    realtime written;
+
+    // what an earlier test left, then every bit cleared
+    barrier();
+    read_register('h50);
+    write_register('h50, 'hffff_ffff);
+    read_register('h50);
+    barrier();
+    expect_drop_ports('h00, "a write of all ones");
+
+    // one port at a time, the bits gathering
+    for (int port = 0; port < NUM_DIES; port++) begin
+      push_drop(port, port);
+      barrier();
+      read_register('h50);
+    end
+    barrier();
+    expect_drop_ports('hff, "a drop on each port in turn");
+
+    // writes that clear nothing, then partial clears with address bits 1:0 set
+    write_register('h50, 'h0);
+    write_register('h50, 'hffff_ff00);
+    write_register('h04, 'hff);
+    write_register('h4c, 'hff);
+    write_register('h54, 'hff);
+    read_register('h50);
+    write_register('h51, 'h5a);
+    read_register('h52);
+    write_register('h50, 'h81);
+    read_register('h53);
+    barrier();
+    expect_drop_ports('h24, "two partial clears");
+
+    // every address, so that DROP_PORTS shows at 0x50 alone
+    for (int address = 'h00; address < 'h100; address += 4) begin
+      read_register(address);
+    end
+    barrier();
+
+    // three ports in one cycle, and a read in that cycle, which already sees them
+    push_drop(1, 9);
+    push_drop(4, 10);
+    push_drop(6, 11);
+    read_register('h50);
+    barrier();
+    expect_drop_cycle(1, scoreboard.drop_read_time, 0);
+    expect_drop_cycle(4, scoreboard.drop_read_time, 0);
+    expect_drop_cycle(6, scoreboard.drop_read_time, 0);
+    expect_drop_ports('h76, "drops on three ports in one cycle");
+
+    // all eight in one cycle
+    for (int port = 0; port < NUM_DIES; port++) begin
+      push_drop(port, 12 + port);
+    end
+    barrier();
+    read_register('h50);
+    barrier();
+    expect_drop_ports('hff, "drops on all ports in one cycle");
+
+    // One write clears every bit while drops come from one cycle before it to two cycles after it.
+    // Port 0 drops in the cycle after its own write.
+    home.push_idle(0, 1);
+    write_register('h50, 'hff);
+    push_drop(0, 20);
+    push_drop(1, 21);
+    for (int port = 2; port <= 4; port++) begin
+      home.push_idle(port, port - 1);
+      push_drop(port, 20 + port);
+    end
+    barrier();
+    written = scoreboard.clear_time[0];
+    expect_drop_cycle(1, written, -1);
+    expect_drop_cycle(2, written, 0);
+    expect_drop_cycle(3, written, 1);
+    expect_drop_cycle(0, written, 1);
+    expect_drop_cycle(4, written, 2);
+    read_register('h50);
+    barrier();
+    expect_drop_ports('h19, "drops around a clearing write");
+
+    // a partial clear that meets a drop on a clear bit, and a drop on a bit that it leaves alone
+    write_register('h50, 'h48);
+    home.push_idle(6, 1);
+    push_drop(6, 26);
+    push_drop(5, 27);
+    barrier();
+    written = scoreboard.clear_time[6];
+    expect_drop_cycle(6, written, 1);
+    expect_drop_cycle(5, written, 0);
+    read_register('h50);
+    barrier();
+    expect_drop_ports('h71, "drops around a partial clear");
+
+    // an egress reset leaves the register alone
+    xs_reset(6.0);
+    settle_egress_reset();
+    read_register('h50);
+    barrier();
+
+    // drops behind partials in mid-traffic
+    fork
+      random_traffic(400, 20, 8, -1, 4);
+      begin
+        wait_cycles(150);
+        push_drop(2, 28);
+        push_drop(7, 29);
+      end
+    join
+    drain(20000);
+    read_register('h50);
+    barrier();
+    expect_drop_ports('hf5, "drops in mid-traffic");
+
+    // a core reset clears it, and a read and a drop in the first cycle after the reset
+    core_reset(4.0, 0);
+    read_register('h50);
+    push_drop(6, 30);
+    barrier();
+    expect_drop_cycle(6, scoreboard.drop_read_time, 0);
+    expect_drop_ports('h40, "a core reset");
+  endtask
+
+  // counters past their byte boundaries
+  // Every bank counter and DROPPED are driven past 0x100, then past 0x1_0000 and 0x1_0100, so that
+  // each byte below bit 24 steps on its carry flag. FREED goes past 0x1_0000 in banks 0 and 3 alone:
+  // the dirty buffer takes two beats a cycle, so every bank's 65,536 lines would take 600,000 cycles.
+  localparam int WIDE_RECORDS = 32;
+  localparam int NARROW_RECORDS = 16;
+
+  int wide_ids[NUM_BANKS][$];
+  int narrow_ids[NUM_BANKS][$];
+
+  // Done records take the events: every die answered a wide record, only die 0 a narrow one. An
+  // older epoch is stale and frees any line, the record's own epoch is a repeat on a wide record and
+  // a protocol error on a narrow one from dies 1 to 7.
+  task automatic open_count_records();
+    for (int bank = 0; bank < NUM_BANKS; bank++) begin
+      wide_ids[bank].delete();
+      narrow_ids[bank].delete();
+      for (int i = 0; i < WIDE_RECORDS + NARROW_RECORDS; i++) begin
+        int id = home.pick_free_id(bank);
+        int mask = i < WIDE_RECORDS ? 'hff : 'h01;
+        home.open_snoop(id, mask, home.random_states(mask, -1), -1);
+        home.send_partials(id, mask);
+        if (i < WIDE_RECORDS) wide_ids[bank].push_back(id);
+        else narrow_ids[bank].push_back(id);
+      end
+    end
+    drain(20000);
+  endtask
+
+  // events sent so far, the targets, and each port's place in its sequence
+  int sent_stale[NUM_BANKS];
+  int sent_freed[NUM_BANKS];
+  int sent_repeats[NUM_BANKS];
+  int sent_protocol[NUM_BANKS];
+  int sent_drops;
+  int count_target;
+  int freed_target[NUM_BANKS];
+  int count_step[NUM_DIES];
+
+  // Next event of a port. Ports 0 to 3 send stale partials with lines, ports 4 to 7 the events
+  // without data, so that a port waiting for the dirty buffer holds up no other kind.
+  localparam int LINE_PORTS = 4;
+
+  function automatic void push_stale(int port, int bank, int index, bit line);
+    int id = wide_ids[bank][index % WIDE_RECORDS];
+    sent_stale[bank]++;
+    sent_freed[bank] += line;
+    home.push_partial(port, (home.home_snoop[id].epoch + 8 + index % 8) % 16, id, home.home_snoop[id].requester, 'hff,
+                      STATE_S, line, {home.rand128(), home.rand128(), home.rand128(), home.rand128()});
+  endfunction
+
+  function automatic bit push_count_event(int port);
+    for (int attempt = 0; attempt < 4 * NUM_BANKS; attempt++) begin
+      int step = count_step[port]++;
+      int bank = (step / 4 + port) % NUM_BANKS;
+      int index = step / (4 * NUM_BANKS);
+      int wide = wide_ids[bank][index % WIDE_RECORDS];
+      int narrow = narrow_ids[bank][index % NARROW_RECORDS];
+      if (port < LINE_PORTS) begin
+        if (sent_freed[bank] < freed_target[bank]) begin
+          push_stale(port, bank, index, 1);
+          return 1;
+        end
+      end else begin
+        case (step % 4)
+          0: begin
+            if (sent_stale[bank] < count_target && freed_target[bank] < count_target) begin
+              push_stale(port, bank, index, 0);
+              return 1;
+            end
+          end
+          1: begin
+            if (sent_repeats[bank] < count_target) begin
+              sent_repeats[bank]++;
+              home.push_partial(port, home.home_snoop[wide].epoch, wide, home.home_snoop[wide].requester, 'hff,
+                                STATE_I, 0, '0);
+              return 1;
+            end
+          end
+          2: begin
+            if (sent_protocol[bank] < count_target) begin
+              sent_protocol[bank]++;
+              home.push_partial(port, home.home_snoop[narrow].epoch, narrow, home.home_snoop[narrow].requester,
+                                'h01, STATE_E, 0, '0);
+              return 1;
+            end
+          end
+          default: begin
+            if (sent_drops < count_target) begin
+              sent_drops++;
+              push_drop(port, index);
+              return 1;
+            end
+          end
+        endcase
+      end
+    end
+    return 0;
+  endfunction
+
+  task automatic count_traffic();
+    bit busy = 1;
+    while (busy) begin
+      @(negedge fabric_clk);
+      busy = 0;
+      for (int port = 0; port < NUM_DIES; port++) begin
+        while (die_queue[port].size() < 12 && push_count_event(port)) begin
+          busy = 1;
+        end
+        busy |= die_queue[port].size() != 0;
+      end
+    end
+  endtask
+
+  task automatic run_counters();
+    realtime start = $realtime;
+    open_count_records();
+    for (int bank = 0; bank < NUM_BANKS; bank++) begin
+      sent_stale[bank] = 0;
+      sent_freed[bank] = 0;
+      sent_repeats[bank] = 0;
+      sent_protocol[bank] = 0;
+      freed_target[bank] = 'h140;
+    end
+    sent_drops = 0;
+    foreach (count_step[port]) count_step[port] = 0;
+    count_target = 'h140;
+    count_traffic();
+    check_registers();
+    count_target = 'h1_0140;
+    freed_target[0] = count_target;
+    freed_target[3] = count_target;
+    count_traffic();
+    $display("counters: %0d cycles from the first event to the last", int'(($realtime - start) / core_period));
+  endtask
+
   // end of run
   task automatic finish_run();
     scoreboard.report(test);
@@ -1523,22 +1837,26 @@
   initial begin
     setup();
     power_on();
-    case (test)
-      "workload": run_workload();
-      "latency": run_latency();
-      "lanes": run_lanes();
-      "banks": run_banks();
-      "retries": run_retries();
-      "pointers": run_pointers();
-      "config": run_config();
-      "credits": run_credits();
-      "resets": run_resets();
-      "rateswitch": run_rateswitch();
-      "rate_b": run_rate_b();
-      "counterexamples": run_counterexamples();
-      default: bench_error($sformatf("no run named %s", test));
-    endcase
-    check_registers();
+    foreach (tests[i]) begin
+      case (tests[i])
+        "workload": run_workload();
+        "latency": run_latency();
+        "lanes": run_lanes();
+        "banks": run_banks();
+        "retries": run_retries();
+        "pointers": run_pointers();
+        "config": run_config();
+        "credits": run_credits();
+        "resets": run_resets();
+        "rateswitch": run_rateswitch();
+        "rate_b": run_rate_b();
+        "counterexamples": run_counterexamples();
+        "drop_ports": run_drop_ports();
+        "counters": run_counters();
+        default: bench_error($sformatf("no run named %s", tests[i]));
+      endcase
+      check_registers();
+    end
     if (home.outstanding_snoops() != 0) begin
       bench_error($sformatf("%0d snoops never completed", home.outstanding_snoops()));
     end
diff -ru a/tests/model/test_ingress_and_registers.py b/tests/model/test_ingress_and_registers.py
--- a/tests/model/test_ingress_and_registers.py
+++ b/tests/model/test_ingress_and_registers.py
@@ -2,6 +2,7 @@
 
 from bistre_sc_model import (
     CTRL,
+    DROP_PORTS,
     DROPPED,
     SCRATCH,
     STATUS,
@@ -159,3 +160,134 @@
     model.accept(6, partial_header(1, 0x003, 0x9, 1 << 6, 1))
     assert len(model.egress) == 1
     assert field_of(model.egress[0].words[0], 51, 48) == 1
+
+
+# DROP_PORTS
+RESERVED_TYPE = 0x7
+RESERVED_STATE = partial_header(1, 0x010, 0x5, 0xFF, 6)
+
+
+def drop_ports(model):
+    return model.read_register(DROP_PORTS)
+
+
+def read_value(model, address):
+    return field_of(read_via_port(model, address), 63, 32)
+
+
+def test_drop_ports_reset_value():
+    assert drop_ports(BistreSC()) == 0
+
+
+@pytest.mark.parametrize("port", range(8))
+@pytest.mark.parametrize("flit", [RESERVED_TYPE | (1 << 51), RESERVED_STATE])
+def test_drop_sets_bit_of_its_port(port, flit):
+    model = BistreSC()
+    model.accept(port, flit)
+    assert drop_ports(model) == 1 << port
+    assert model.read_register(DROPPED) == 1
+
+
+@pytest.mark.parametrize("port", range(1, 8))
+def test_config_on_other_ports_sets_their_bit(port):
+    model = BistreSC()
+    model.accept(port, config_write(SCRATCH, 1))
+    model.accept(port, config_read(SCRATCH, 2))
+    assert drop_ports(model) == 1 << port
+    assert model.read_register(SCRATCH) == 0
+
+
+def test_partials_and_beats_set_nothing():
+    model = BistreSC()
+    model.accept(2, partial_header(1, 0x002, 0x33, 1 << 2, 4, line=True))
+    for _ in range(4):
+        model.accept(2, RESERVED_TYPE)
+    model.accept(5, partial_header(1, 0x006, 0x33, 1 << 5, 1))
+    assert drop_ports(model) == 0
+    assert len(model.egress) == 2
+
+
+def test_bits_gather_and_stay_set():
+    model = BistreSC()
+    for port in (6, 1, 6, 3):
+        model.accept(port, RESERVED_TYPE)
+    model.accept(6, partial_header(1, 0x004, 0x1, 1 << 6, 1))
+    assert drop_ports(model) == 0x4A
+    assert read_value(model, DROP_PORTS | 0x3) == 0x4A
+
+
+def test_drops_on_all_ports_in_one_cycle():
+    model = BistreSC()
+    model.cycle({port: RESERVED_TYPE for port in range(8)})
+    assert drop_ports(model) == 0xFF
+    assert model.read_register(DROPPED) == 8
+
+
+def test_write_one_clears_and_upper_bits_read_zero():
+    model = BistreSC()
+    model.cycle({port: RESERVED_TYPE for port in range(8)})
+    model.accept(0, config_write(DROP_PORTS, 0))
+    model.accept(0, config_write(DROP_PORTS, 0xFFFF_FF00))
+    assert drop_ports(model) == 0xFF
+    model.accept(0, config_write(DROP_PORTS | 0x1, 0x5A))
+    assert drop_ports(model) == 0xA5
+    model.accept(0, config_write(DROP_PORTS, 0xFFFF_FFFF))
+    assert read_value(model, DROP_PORTS) == 0
+
+
+def test_other_writes_leave_it_alone():
+    model = BistreSC()
+    model.accept(4, RESERVED_TYPE)
+    for address in (0x00, SCRATCH, DROPPED, 0x4C, 0x54, 0xFC):
+        model.accept(0, config_write(address, 0xFFFF_FFFF))
+    assert drop_ports(model) == 0x10
+
+
+def test_unmapped_neighbours_still_read_zero():
+    model = BistreSC()
+    model.accept(3, RESERVED_TYPE)
+    for address in range(0x54, 0x100, 4):
+        assert read_value(model, address) == 0
+
+
+def test_read_in_the_cycle_of_a_drop_sees_its_bit_but_not_its_count():
+    model = BistreSC()
+    model.cycle({0: config_read(DROP_PORTS, 1), 3: RESERVED_TYPE})
+    model.cycle({0: config_read(DROPPED, 2), 5: RESERVED_TYPE})
+    words = [field_of(record.words[0], 63, 32) for record in model.egress]
+    assert words == [0x08, 1]
+    assert drop_ports(model) == 0x28
+
+
+def test_clear_and_drop_in_the_same_cycle_at_the_ports():
+    model = BistreSC()
+    model.cycle({0: config_write(DROP_PORTS, 0xFF), 2: RESERVED_TYPE})
+    assert drop_ports(model) == 0
+
+
+def test_drop_meeting_its_clear_keeps_its_bit():
+    model = BistreSC()
+    model.cycle({port: RESERVED_TYPE for port in (1, 4)})
+    model.cycle({0: config_write(DROP_PORTS, 0x12)})
+    model.cycle({4: RESERVED_TYPE})
+    assert drop_ports(model) == 0x10
+
+
+def test_drop_on_port_0_after_its_own_clear_keeps_its_bit():
+    model = BistreSC()
+    model.accept(0, RESERVED_TYPE)
+    model.accept(0, config_write(DROP_PORTS, 0x01))
+    assert drop_ports(model) == 0
+    model.accept(0, RESERVED_TYPE)
+    assert drop_ports(model) == 0x01
+
+
+def test_drop_ports_resets():
+    model = BistreSC()
+    model.accept(7, RESERVED_TYPE)
+    model.egress_reset()
+    assert drop_ports(model) == 0x80
+    model.core_reset()
+    assert drop_ports(model) == 0
+    model.accept(2, RESERVED_TYPE)
+    assert drop_ports(model) == 0x04
diff -ru a/tests/unit/config_regs_tb.sv b/tests/unit/config_regs_tb.sv
--- a/tests/unit/config_regs_tb.sv
+++ b/tests/unit/config_regs_tb.sv
@@ -46,6 +46,8 @@
   logic        pending_ctrl;
   logic [31:0] model_scratch;
   logic [31:0] model_dropped;
+  logic [7:0]  model_drop_ports;
+  logic [7:0]  pending_drop_clear;
   logic [31:0] model_bank[NUM_BANKS][4];
   cfg_resp_t   expected[$];
 
@@ -81,6 +83,7 @@
       1: return model_scratch;
       2: return {31'd0, status_rate};
       3: return model_dropped;
+      20: return {24'd0, model_drop_ports};
       default: begin
         if ((word >= 4) && (word < 4 + 4 * NUM_BANKS)) return model_bank[(word - 4) / 4][word % 4];
         return '0;
@@ -95,6 +98,8 @@
     pending_ctrl = 1'b0;
     model_scratch = '0;
     model_dropped = '0;
+    model_drop_ports = '0;
+    pending_drop_clear = '0;
     for (int bank = 0; bank < NUM_BANKS; bank++) begin
       for (int kind = 0; kind < 4; kind++) model_bank[bank][kind] = '0;
     end
@@ -183,6 +188,9 @@
       // model of this edge
       if (pending_ctrl_write) applied_ctrl = pending_ctrl;
       pending_ctrl_write = 1'b0;
+      // a drop sets its bit at this edge and wins over a clear written one edge earlier
+      model_drop_ports = ev_drop | (model_drop_ports & ~pending_drop_clear);
+      pending_drop_clear = '0;
       accepted = cfg_valid & cfg_ready;
       status_rate = rate_next;
       if (accepted && !cfg_req.write) begin
@@ -196,6 +204,7 @@
           pending_ctrl = cfg_req.wdata[0];
         end
         if (cfg_req.addr[7:2] == 6'd1) model_scratch = cfg_req.wdata;
+        if (cfg_req.addr[7:2] == 6'd20) pending_drop_clear = cfg_req.wdata[7:0];
       end
       model_dropped = model_dropped + 32'($countones(ev_drop));
       if ($countones(ev_drop) > 1) multi_drops++;
