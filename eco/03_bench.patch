--- a/designs/tse_top.json
+++ b/designs/tse_top.json
@@ -73,7 +73,8 @@
       "+test=resets",
       "+test=sweep",
       "+test=power",
-      "+test=resets +seed=2"
+      "+test=resets +seed=2",
+      "+test=chains"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -14,7 +14,7 @@
 	$(firstword $(wildcard tb/models/fakeram_256x64.sv) $(BENCH_DIR)/models/fakeram_256x64.sv)
 
 BENCH_RUNS := test=workload test=idle test=preamble test=sts test=offsets test=packets test=streams \
-	test=ahb test=resets test=sweep test=power test=resets,seed=2
+	test=ahb test=resets test=sweep test=power test=resets,seed=2 test=chains
 
 BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tse_tb
 
--- a/tb/tse_dac_scoreboard.sv
+++ b/tb/tse_dac_scoreboard.sv
@@ -180,7 +180,7 @@
         for (int c = 0; c < NUM_CHAINS && good; c++) begin
           logic [ROW_BITS-1:0] seen;
           seen = row_of(record[e], c);
-          if (chains[c].known && seen != chains[c].row(packet, relative)) good = 0;
+          if (chains[c].predictable() && seen != chains[c].row(packet, relative)) good = 0;
           if (seen != '0) nonzero++;
         end
         if (!good) break;
@@ -211,7 +211,7 @@
       latency_samples[c] = -1;
       chain_failed[c] = 0;
       first_seen[c] = -1;
-      if (chains[c].known) begin
+      if (chains[c].predictable()) begin
         known++;
         if (chains[c].window_last(packet) > last_needed) last_needed = chains[c].window_last(packet);
       end
@@ -235,7 +235,7 @@
         int q;
         seen = row_of(record[e], c);
         q = relative - chains[c].window_first();
-        if (!chains[c].known) begin
+        if (!chains[c].predictable()) begin
           if (relative >= chains[c].window_first() && relative < chains[c].window_last(packet)) continue;
           want = '0;
         end else begin
@@ -277,7 +277,8 @@
         int shift;
         failed += chain_failed[c];
         shift = chains[c].known ? shifted_match(packet, chains[c], int'(ts_first), c) : 0;
-        report($sformatf("%s: dac%0d has %0d mismatching cycles%s", where, c, chain_failed[c],
+        report($sformatf("%s: dac%0d has %0d mismatching cycles%s%s", where, c, chain_failed[c],
+                         chains[c].enabled ? "" : " with the chain left out of the packet",
                          shift != 0 ? $sformatf(", and matches the model %0d cycles later", shift) : ""));
       end
     end
--- a/tb/tse_gate_probe.sv
+++ b/tb/tse_gate_probe.sv
@@ -13,29 +13,40 @@
   logic [SPAN-1:0] packet = '0;
   logic [SPAN-1:0] ready = '0;
   logic [RESET_QUIET+LEAD_CYCLES:0] resets = '0;
+  logic [NUM_CHAINS-1:0] left_out = '0;
+  logic [NUM_CHAINS-1:0] rows;
   bit started = 0;
   bit open_error [NUM_CHAINS];
   bit closed_error [NUM_CHAINS];
+  bit row_error [NUM_CHAINS];
   int reports [NUM_CHAINS];
 
+  for (genvar c = 0; c < NUM_CHAINS; c++) begin : g_row
+    assign rows[c] = tse_tb.dut.g_chain[c].u_dac_gate.enable;
+  end
+
   initial begin
     foreach (writes[c]) begin
       writes[c] = '0;
       enables[c] = '0;
       open_error[c] = 0;
       closed_error[c] = 0;
+      row_error[c] = 0;
       reports[c] = 0;
     end
   end
 
-  function automatic void report(int chain, string text);
-    if (reports[chain] < MAX_REPORTS) tse_tb.environment.fail($sformatf("tile %0d clock gate: %s", chain, text));
+  function automatic void report(int chain, string gate, string text);
+    if (reports[chain] < MAX_REPORTS) tse_tb.environment.fail($sformatf("%s %0d clock gate: %s", gate, chain, text));
     reports[chain]++;
   endfunction
 
   // bit 0 is the current cycle, and cycle k lies LEAD_CYCLES behind it, so that a write can be seen ahead of k
   always @(negedge tse_tb.clk_tx) begin
     resets = {resets[RESET_QUIET+LEAD_CYCLES-1:0], !(tse_tb.hresetn && tse_tb.tx_resetn)};
+
+    // the enables that the bench wrote before the START of the packet that opens
+    if (tse_tb.dut.packet_open === 1'b1 && !packet[0]) left_out = ~tse_tb.packet_chains;
     packet = {packet[SPAN-2:0], tse_tb.dut.packet_open === 1'b1};
     ready = {ready[SPAN-2:0], tse_tb.dut.tiles_ready === 1'b1};
     for (int c = 0; c < NUM_CHAINS; c++) begin
@@ -45,29 +56,48 @@
 
     if (tse_tb.monitor && !started) begin
       started = 1;
-      tse_tb.notes.push_back($sformatf("tile clock gates probed: open from %0d cycles before each write to %0d after it and through every packet, closed otherwise",
+      tse_tb.notes.push_back($sformatf("tile clock gates probed: open from %0d cycles before each write to %0d after it and through every packet that takes the chain, closed otherwise",
                                        LEAD_CYCLES, HOLD_CYCLES));
+      tse_tb.notes.push_back("DAC row clock gates probed: closed while a packet that leaves the chain out is open");
+    end
+
+    if (started) begin
+      for (int c = 0; c < NUM_CHAINS; c++) begin
+        bit wrong;
+        wrong = packet[0] && left_out[c] && rows[c] !== 1'b0;
+        if (wrong && !row_error[c]) begin
+          report(c, "dac row", $sformatf("open in cycle %0d in a packet that leaves the chain out", tse_tb.u_dac.now()));
+        end
+        row_error[c] = wrong;
+      end
     end
 
     // checked only in ON, where the gates follow the work
     if (started && ready[LEAD_CYCLES]) begin
       for (int c = 0; c < NUM_CHAINS; c++) begin
         bit enable;
+        bit taken;
         bit must_open;
         bit may_open;
         enable = enables[c][LEAD_CYCLES];
-        must_open = writes[c] != '0 || packet[LEAD_CYCLES + 1];
-        may_open = must_open || packet[SPAN-1:LEAD_CYCLES] != '0 || resets != '0;
+        taken = !left_out[c];
+        must_open = writes[c] != '0 || (taken && packet[LEAD_CYCLES + 1]);
+        may_open = must_open || (taken && packet[SPAN-1:LEAD_CYCLES] != '0) || resets != '0;
 
         if (must_open && !enable && !open_error[c]) begin
-          report(c, $sformatf("closed in cycle %0d with %s", tse_tb.u_dac.now() - LEAD_CYCLES,
-                              packet[LEAD_CYCLES + 1] ? "a packet open" : "a write within its span"));
+          report(c, "tile", $sformatf("closed in cycle %0d with %s", tse_tb.u_dac.now() - LEAD_CYCLES,
+                                      (taken && packet[LEAD_CYCLES + 1]) ? "a packet open" : "a write within its span"));
         end
         open_error[c] = must_open && !enable;
 
         if (!may_open && enable && !closed_error[c]) begin
-          report(c, $sformatf("open in cycle %0d more than %0d cycles after its last write or packet",
-                              tse_tb.u_dac.now() - LEAD_CYCLES, HOLD_CYCLES));
+          if (packet[LEAD_CYCLES]) begin
+            report(c, "tile", $sformatf("open in cycle %0d in a packet that leaves the chain out, more than %0d cycles after its last write",
+                                        tse_tb.u_dac.now() - LEAD_CYCLES, HOLD_CYCLES));
+          end else begin
+            report(c, "tile", $sformatf("open in cycle %0d more than %0d cycles after its last write or packet",
+                                        tse_tb.u_dac.now() - LEAD_CYCLES, HOLD_CYCLES));
+          end
         end
         closed_error[c] = !may_open && enable;
       end
--- a/tb/tse_tb.sv
+++ b/tb/tse_tb.sv
@@ -197,6 +197,7 @@
   int reg_delay [NUM_CHAINS] = '{default: 0};
   int written_delay [NUM_CHAINS] = '{default: 0};
   int reg_offset [NUM_CHAINS] = '{default: 0};
+  logic [7:0] reg_chains = CHAINS_RESET;
   logic [31:0] irq_enable = 0;
 
   // tile contents
@@ -207,6 +208,7 @@
 
   tse_packet packet;
   tse_chain snapshot [NUM_CHAINS];
+  logic [7:0] packet_chains = CHAINS_RESET;
   logic [31:0] start_cycle = 0;
   logic [31:0] last_ts_first = 0;
   bit ts_valid = 0;
@@ -631,7 +633,9 @@
         snapshot[c] = new;
         snapshot[c].copy(chains[c]);
         snapshot[c].delay = written_delay[c];
+        snapshot[c].enabled = reg_chains[c];
       end
+      packet_chains = reg_chains;
     endfunction
 
     task automatic wait_keystream(tse_packet p, string where);
@@ -641,8 +645,10 @@
       end
     endtask
 
-    // behind adds a locked write and a COEF write directly behind START, which must both get ERROR
-    task automatic begin_packet(tse_packet p, string where, bit configure = 1, bit behind = 0);
+    // behind adds a locked write and a COEF write directly behind START, which must both get ERROR, and
+    // chains_behind a CHAINS write of the other enables ahead of them
+    task automatic begin_packet(tse_packet p, string where, bit configure = 1, bit behind = 0,
+                                bit chains_behind = 0);
       transfer_t list [$];
       if (verbose) $display("%0.1f ns: %s", $realtime, where);
       packet = p;
@@ -653,6 +659,7 @@
       take_snapshot();
       void'(u_dac.check_zero({where, ", before START"}));
       list.push_back(transfer(1, ADDR_START, 32'h1));
+      if (chains_behind) list.push_back(transfer(1, ADDR_CHAINS, 32'(~reg_chains)));
       if (behind) begin
         list.push_back(transfer(1, ADDR_SEED, 32'h1234));
         list.push_back(transfer(1, coef_address(3, 0, 0), 32'h1));
@@ -732,6 +739,7 @@
       foreach (reg_delay[c]) reg_delay[c] = 0;
       foreach (written_delay[c]) written_delay[c] = 0;
       foreach (reg_offset[c]) reg_offset[c] = 0;
+      reg_chains = CHAINS_RESET;
       irq_enable = 0;
       streams_after_reset();
     endtask
@@ -826,14 +834,17 @@
       int delays [NUM_CHAINS] = '{0, 3, 7, 12, 17, 22, 27, 31};
       int words = 5;
       int count = 2;
+      logic [7:0] enabled = 8'hFF;
       int lowest = 16 * 1000;
       int latency [$];
       tse_packet list [$];
 
       void'($value$plusargs("words=%d", words));
       void'($value$plusargs("packets=%d", count));
+      void'($value$plusargs("chains=%h", enabled));
       watchdog_ns = 400000.0;
       power_up("workload power-up");
+      if (enabled != 8'hFF) set_chains(enabled, "workload chains");
       for (int c = 0; c < 6; c++) coef_pulse(c, 1700.0 + 60.0 * c, 0.7 * c);
       coef_extreme(6);
       coef_extreme(7);
@@ -857,6 +868,7 @@
         end_packet(where);
         for (int c = 0; c < NUM_CHAINS; c++) begin
           int rate;
+          if (!enabled[c]) continue;
           rate = (u_dac.window_cycles[c] > 0) ? (u_dac.window_samples[c] / u_dac.window_cycles[c]) : 0;
           if (rate < lowest) lowest = rate;
           latency.push_back(u_dac.latency_samples[c]);
@@ -867,7 +879,7 @@
       end
       burst_end_ns = $realtime;
 
-      expect_true(snapshot[6].saturated_high > 0 && snapshot[6].saturated_low > 0 &&
+      expect_true(enabled[7:6] != 2'b11 || snapshot[6].saturated_high > 0 && snapshot[6].saturated_low > 0 &&
                   snapshot[7].saturated_high > 0 && snapshot[7].saturated_low > 0,
                   "workload: the bursts did not reach both saturation limits");
       latency.sort();
@@ -1444,7 +1456,7 @@
       set_irq_enable(MASK_IRQ);
 
       // addresses, sizes and alignment
-      bad = '{16'h0034, 16'h0038, 16'h003C, 16'h0080, 16'h00FC, 16'h0120, 16'h0200, 16'h4000, 16'h7FFC, 16'hC000,
+      bad = '{16'h0038, 16'h003C, 16'h0080, 16'h00FC, 16'h0120, 16'h0200, 16'h4000, 16'h7FFC, 16'hC000,
               16'hFFFC, 16'h0022, 16'h0021, 16'h8002};
       list.delete();
       foreach (bad[i]) begin
@@ -1630,6 +1642,7 @@
         expect_true(!list[i].error && list[i].rdata == 0,
                     $sformatf("%s: %h reads %h after hresetn", where, list[i].addr, list[i].rdata));
       end
+      read_check(ADDR_CHAINS, 32'(CHAINS_RESET), '1, {where, ": CHAINS after hresetn"});
       wait_status(32'h0000_0001, 32'h0000_0001, 400.0, {where, ": TILES_READY after hresetn"});
       read_status(status);
       expect_true(status[ST_TILES_READY] && !status[ST_BUSY] && coef_valid_field(status) == 0 &&
@@ -1656,11 +1669,12 @@
       list.push_back(transfer(0, ADDR_STS));
       list.push_back(transfer(0, ADDR_CODE + 16'd4));
       list.push_back(transfer(0, ADDR_DELAY + 16'd20));
+      list.push_back(transfer(0, ADDR_CHAINS));
       list.push_back(transfer(0, ADDR_IRQ_ENABLE));
       u_ahb.run(list);
       begin
-        logic [31:0] expected [6];
-        expected = '{reg_preamble, reg_data, reg_sts, reg_code[1], 32'(written_delay[5]), irq_enable};
+        logic [31:0] expected [7];
+        expected = '{reg_preamble, reg_data, reg_sts, reg_code[1], 32'(written_delay[5]), 32'(reg_chains), irq_enable};
         foreach (expected[i]) begin
           expect_true(list[i].rdata == expected[i],
                       $sformatf("%s: %h reads %h after tx_resetn, expected %h", where, list[i].addr, list[i].rdata,
@@ -2120,6 +2134,231 @@
       note("power-up timing, OFF during a packet, START behind OFF refused, down then up inside the bound, timeouts both ways, lost rail, test mode after it, tx_resetn with the tiles on, late coefficients and a COEF write behind the power-down");
     endtask
 
+    // chain enables
+    task automatic set_chains(logic [7:0] value, string where);
+      write_reg(ADDR_CHAINS, ($urandom & ~MASK_CHAINS) | 32'(value), where);
+      reg_chains = value;
+    endtask
+
+    task automatic check_latency(string where);
+      for (int c = 0; c < NUM_CHAINS; c++) begin
+        int expected;
+        expected = packet_chains[c] ? NUM_LANES * DAC_LATENCY + snapshot[c].offset : -1;
+        expect_true(u_dac.latency_samples[c] == expected,
+                    $sformatf("%s: dac%0d latency %0d samples at offset %0d, expected %0d", where, c,
+                              u_dac.latency_samples[c], snapshot[c].offset, expected));
+      end
+    endtask
+
+    task automatic chains_packet(logic [7:0] enables, int segments, string where);
+      tse_packet p;
+      set_chains(enables, where);
+      random_delays();
+      p = short_packet(16, segments);
+      queue_streams(p);
+      send_packet(p, where);
+      check_latency(where);
+    endtask
+
+    // a SYNC at the high PRF whose code chips are all pulses, so that every fourth chip is a pulse
+    function automatic tse_packet pulse_packet(int sync);
+      tse_packet p;
+      p = new_packet(0, 1, sync, 0, 0, 0, 0, 0, 0);
+      foreach (p.code[w]) p.code[w] = 32'h5555_5555 | ($urandom & 32'hAAAA_AAAA);
+      return p;
+    endfunction
+
+    // rail lost and restored in a packet without chain 0
+    task automatic chains_rail_restored();
+      string where;
+      tse_packet p;
+      logic [31:0] events;
+      logic [31:0] status;
+      logic [31:0] ts_first;
+      int offsets [NUM_CHAINS];
+      int shift;
+      int pulse;
+      where = "chains, rail restored in a packet without chain 0";
+      set_chains(8'hFE, where);
+      random_delays();
+      p = pulse_packet(6);
+      begin_packet(p, where);
+      wait_tx_cycle(start_cycle + 450);
+      shift = u_dac.check_prefix(packet, snapshot, start_cycle, 80, where);
+      ts_first = start_cycle + 32'(shift);
+
+      // the tiles lose their contents, and chain 0 stays zero
+      foreach (snapshot[c]) snapshot[c].known = 0;
+      u_pmic.lose = 1;
+      wait_irq(32'(1) << IRQ_PWR_OFF, 400 * tx_period_ns + 400.0, where, events);
+      expect_events(events, (32'(1) << IRQ_PWR_LOST) | (32'(1) << IRQ_PWR_OFF), 0, where);
+
+      // the PMIC's answer puts a pulse into chain 0's tile in the middle of the tiles' release, counted from the
+      // request: up_cycles - 1 cycles to pwr_tx_good, 4 more (synchronizer and state) and the reset cycles to the
+      // release, and a chip enters the tile 2 cycles after it reaches the chain's tap
+      u_pmic.up_cycles = 4000;
+      fork
+        power_up(where);
+        begin
+          longint rise;
+          longint middle;
+          longint entry;
+          int answer = 16;
+          rise = u_pmic.req_rise;
+          wait (u_pmic.req_rise != rise);
+          middle = u_pmic.req_rise + longint'(u_dac.now()) - u_dac.ticks + answer + 4 + POWER_RESET_CYCLES +
+                   POWER_RELEASE_CYCLES / 2;
+          pulse = 0;
+          entry = longint'(ts_first) + CHIP_CYCLES * snapshot[0].delay + 2;
+          while (entry < middle) begin
+            pulse += 4;
+            entry += CHIP_CYCLES * 4;
+          end
+          u_pmic.up_cycles = answer + 1 + int'(entry - middle);
+        end
+      join
+      u_pmic.up_cycles = 64;
+      expect_true(pulse < p.sync_symbols() * p.symbol_chips(),
+                  $sformatf("%s: the release meets chip %0d, past the SYNC", where, pulse));
+      read_status(status);
+      expect_true(status[ST_BUSY], $sformatf("%s: the packet ended before the tiles were ready (STATUS %h)", where,
+                                             status));
+      end_packet(where);
+      expect_true(last_ts_first == ts_first, $sformatf("%s: TS_FIRST %0d, the samples matched %0d", where,
+                                                       last_ts_first, ts_first));
+
+      // chain 0 reloaded and back in
+      foreach (offsets[c]) offsets[c] = chains[c].offset;
+      coef_random(0);
+      offsets[0] = $urandom_range(47);
+      load_chains(8'h01, offsets, {where, ", reload of chain 0"});
+      set_chains(8'hFF, where);
+      random_delays();
+      p = short_packet(16, 0);
+      queue_streams(p);
+      send_packet(p, "chains, chain 0 back in after the restored rail");
+      expect_true(u_dac.latency_samples[0] == NUM_LANES * DAC_LATENCY + offsets[0],
+                  $sformatf("chains, chain 0 back in after the restored rail: dac0 latency %0d samples at offset %0d",
+                            u_dac.latency_samples[0], offsets[0]));
+    endtask
+
+    // hresetn in a packet without chain 0, and chain 0 reloaded in the abort drain
+    task automatic chains_reload_in_drain();
+      string where;
+      tse_packet p;
+      transfer_t list [$];
+      transfer_t rest [$];
+      logic [31:0] status;
+      int refused = 0;
+      where = "chains, hresetn in a packet without chain 0";
+      set_chains(8'hFE, where);
+      random_delays();
+
+      // the writes reach the tile about 15 chip periods into the drain, while chain 0's tap still passes the
+      // packet's chips, and the reload stops after four of them until the drain is over, because a tile clocked
+      // to its end would be flushed by the drain's zero chips
+      reg_delay[0] = 31;
+      p = pulse_packet(6);
+      begin_packet(p, where);
+      wait_tx_cycle(start_cycle + 600);
+      void'(u_dac.check_prefix(packet, snapshot, start_cycle, 80, where));
+      packets_checked++;
+      apply_hresetn(8);
+
+      // first transfers after hresetn
+      coef_random(0);
+      chains[0].offset = $urandom_range(47);
+      add_chain_writes(list, 0, chains[0].offset);
+      rest = list[4:$];
+      list = list[0:3];
+      u_ahb.run(list);
+      tx_cycles(CHIP_CYCLES * DRAIN_CHIPS);
+      u_ahb.run(rest);
+      foreach (list[i]) if (list[i].error) refused++;
+      foreach (rest[i]) if (rest[i].error) refused++;
+      expect_true(refused == 0, $sformatf("%s: %0d of the writes to chain 0 refused", where, refused));
+      reg_offset[0] = chains[0].offset;
+      read_check(ADDR_CHAINS, 32'(CHAINS_RESET), '1, {where, ": CHAINS after hresetn"});
+      wait_status(32'h0000_0100, 32'h0000_0100, 400.0, {where, ": COEF_VALID of chain 0"});
+      read_status(status);
+      expect_true(status[ST_TILES_READY] && !status[ST_BUSY] && coef_valid_field(status) == 8'h01,
+                  $sformatf("%s: STATUS %h after hresetn and the reload of chain 0", where, status));
+      set_irq_enable(MASK_IRQ);
+
+      random_delays();
+      p = short_packet(16, 0);
+      queue_streams(p);
+      send_packet(p, "chains, chain 0 back in after the abort");
+      check_latency("chains, chain 0 back in after the abort");
+    endtask
+
+    task automatic test_chains();
+      tse_packet p;
+      transfer_t list [$];
+      logic [31:0] status;
+      logic [31:0] value;
+      watchdog_ns = 300000.0;
+
+      // reset value and field
+      value = $urandom;
+      list.push_back(transfer(0, ADDR_CHAINS));
+      list.push_back(transfer(1, ADDR_CHAINS, 32'hFFFF_FF00));
+      list.push_back(transfer(0, ADDR_CHAINS));
+      list.push_back(transfer(1, ADDR_CHAINS, value));
+      list.push_back(transfer(0, ADDR_CHAINS));
+      list.push_back(transfer(1, ADDR_CHAINS, 32'hFFFF_FFFF));
+      list.push_back(transfer(0, ADDR_CHAINS));
+      u_ahb.run(list);
+      foreach (list[i]) expect_true(!list[i].error, $sformatf("chains: transfer %0d to CHAINS got ERROR", i));
+      expect_true(list[0].rdata == 32'(CHAINS_RESET) && list[2].rdata == 0 && list[4].rdata == (value & MASK_CHAINS) &&
+                  list[6].rdata == MASK_CHAINS,
+                  $sformatf("chains: CHAINS reads %h after reset, then %h, %h and %h after writing %h, %h and ones",
+                            list[0].rdata, list[2].rdata, list[4].rdata, list[6].rdata, list[1].wdata, value));
+      reg_chains = CHAINS_RESET;
+      setup_tiles("chains");
+
+      // one chain out, CHAINS written directly behind START and during the packet
+      set_chains(8'hFE, "chains, chain 0 out");
+      p = short_packet(16, 0);
+      queue_streams(p);
+      begin_packet(p, "chains, chain 0 out", 1, 0, 1);
+      read_check(ADDR_CHAINS, 32'hFE, '1, "chains: CHAINS after a write directly behind START");
+      wait_tx_cycle(start_cycle + 600);
+      write_refused(ADDR_CHAINS, 32'h01, "chains: CHAINS write while BUSY");
+      read_check(ADDR_CHAINS, 32'hFE, '1, "chains: CHAINS after a write while BUSY");
+      end_packet("chains, chain 0 out");
+      check_latency("chains, chain 0 out");
+
+      for (int c = 1; c < NUM_CHAINS; c++) chains_packet(~(8'h01 << c), 0, $sformatf("chains, chain %0d out", c));
+      chains_packet(8'h5A, 0, "chains, chains 0, 2, 5 and 7 out");
+
+      // every chain out, with both streams
+      chains_packet(8'h00, 1, "chains, every chain out");
+      read_status(status);
+      expect_true(ks_words_field(status) == 0 && !status[ST_KS_COMPLETE],
+                  $sformatf("chains: STATUS %h, the keystream was not used by the packet with every chain out", status));
+
+      // new offset and coefficients for chain 2 while it is out
+      coef_random(2);
+      chains[2].offset = $urandom_range(47);
+      count_check(2, "chains, reload of chain 2 while it is out");
+      check_offsets("chains: after the reload of chain 2");
+
+      chains_packet(8'hA5, 1, "chains, chains 0, 2, 5 and 7 back in");
+
+      // chain 0 out while chips pass it, then back in
+      chains_reload_in_drain();
+      chains_rail_restored();
+
+      // reset value again, and kept through tx_resetn
+      apply_hresetn(8);
+      check_after_hresetn("chains, hresetn");
+      set_chains(8'h3C, "chains, before tx_resetn");
+      apply_tx_resetn(32);
+      check_after_tx_resetn("chains, tx_resetn", 1);
+      note("CHAINS reset value and field, every chain out alone, CHAINS writes refused directly behind START and while BUSY, chains 0, 2, 5 and 7 out, every chain out with both streams used, chain 2 reloaded while out and back in with chains 0, 5 and 7, chain 0 out in a packet aborted by hresetn with writes to it in the drain and in a packet in which the rail was restored, and back in after each, CHAINS through hresetn and tx_resetn");
+    endtask
+
   endclass
 
   // tready in reset
@@ -2176,6 +2415,7 @@
       "resets": environment.test_resets();
       "sweep": environment.test_sweep();
       "power": environment.test_power();
+      "chains": environment.test_chains();
       default: environment.fail($sformatf("unknown test %s", test));
     endcase
     environment.finish_run();
