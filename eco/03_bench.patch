diff --git a/designs/tse_top.json b/designs/tse_top.json
index d220b75..ac5cb0f 100644
--- a/designs/tse_top.json
+++ b/designs/tse_top.json
@@ -69,7 +69,7 @@
       "+test=offsets",
       "+test=packets",
       "+test=streams",
-      "+test=ahb",
+      "+test=ahb+ks_irq",
       "+test=resets",
       "+test=sweep",
       "+test=power",
diff --git a/tb/bench.mk b/tb/bench.mk
index 4b424cc..a44fa16 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -14,7 +14,7 @@ BENCH_CELLS := $(firstword $(wildcard tb/models/icg_cell.sv) $(BENCH_DIR)/models
 	$(firstword $(wildcard tb/models/fakeram_256x64.sv) $(BENCH_DIR)/models/fakeram_256x64.sv)
 
 BENCH_RUNS := test=workload test=idle test=preamble test=sts test=offsets test=packets test=streams \
-	test=ahb test=resets test=sweep test=power test=resets,seed=2 test=chains+drain
+	test=ahb+ks_irq test=resets test=sweep test=power test=resets,seed=2 test=chains+drain
 
 BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tse_tb
 
@@ -86,3 +86,14 @@ bench-bad:
 	$(call bench_bad_case,$(BENCH_BAD_DIR)/chains_dac_row_ignored,chains_dac_row_ignored,tse_top.sv,chains,dac row 0 clock gate: open in cycle [0-9]* in a packet that leaves the chain out)
 	$(call bench_bad_case,$(BENCH_BAD_DIR)/drain_dac_not_cleared,drain_dac_not_cleared,tse_top.sv,drain,DAC lanes after the abort with chains 0 and 1 written: dac[0-9] nonzero in cycle [0-9]*)
 	$(call bench_bad_case,$(BENCH_BAD_DIR)/drain_write_lost,drain_write_lost,tse_tile.sv,drain,tile 1 output has [0-9]* mismatching cycles against the tile model)
+
+# The KS_COMPLETE interrupt's bad cases are sed edits of the RTL, on each of
+# which test=ks_irq must fail: the event never set, the clear winning over a
+# tlast at the same edge, irq ignoring the enable of bit 10, and bit 10 kept
+# through hresetn.
+.PHONY: bench-bad-irq
+bench-bad-irq:
+	$(call bench_bad_case,$(BENCH_BAD_DIR)/ks_irq_never_set,ks_irq_never_set,tse_sts_buffer.sv,ks_irq,IRQ_STATUS read across the tlast: IRQ_STATUS [0-9a-f]* with its data phase ending at the tlast)
+	$(call bench_bad_case,$(BENCH_BAD_DIR)/ks_irq_clear_wins,ks_irq_clear_wins,tse_ahb_regs.sv,ks_irq,clearing write at the tlast: IRQ_STATUS [0-9a-f]* after the write)
+	$(call bench_bad_case,$(BENCH_BAD_DIR)/ks_irq_enable_ignored,ks_irq_enable_ignored,tse_ahb_regs.sv,ks_irq,irq high with every enable but KS_COMPLETE)
+	$(call bench_bad_case,$(BENCH_BAD_DIR)/ks_irq_kept_by_hresetn,ks_irq_kept_by_hresetn,tse_ahb_regs.sv,ks_irq,read IRQ_STATUS 00000400. IRQ_ENABLE 00000000)
diff --git a/tb/tse_stream_source.sv b/tb/tse_stream_source.sv
index 9bfdc7d..97d1857 100644
--- a/tb/tse_stream_source.sv
+++ b/tb/tse_stream_source.sv
@@ -27,6 +27,7 @@ module tse_stream_source (
   int dropped = 0;
   int backpressure = 0;
   int last_tlast_cycle = -1;
+  int tlasts = 0;
   int watch_count = -1;
   int watch_cycle = -1;
   int errors = 0;
@@ -112,7 +113,10 @@ module tse_stream_source (
         end
         taken[word.packet] = 1;
         open_packet = word.last ? -1 : word.packet;
-        if (word.last) last_tlast_cycle = cycle;
+        if (word.last) begin
+          last_tlast_cycle = cycle;
+          tlasts++;
+        end
         accepted++;
         if (accepted == watch_count) watch_cycle = cycle;
         consumed = 1;
diff --git a/tb/tse_tb.sv b/tb/tse_tb.sv
index 9e5686b..d4443a7 100644
--- a/tb/tse_tb.sv
+++ b/tb/tse_tb.sv
@@ -200,6 +200,9 @@ module tse_tb;
   logic [7:0] reg_chains = CHAINS_RESET;
   logic [31:0] irq_enable = 0;
 
+  // keystream tlasts taken when IRQ_STATUS was last read by an event check
+  int ks_tlasts_read = 0;
+
   // tile contents
   tse_chain chains [NUM_CHAINS];
 
@@ -375,11 +378,17 @@ module tse_tb;
     endtask
 
     // event check
+    // KS_COMPLETE may stand wherever a keystream's tlast was taken since the last check, and test=ks_irq
+    // checks its timing
     task automatic expect_events(input logic [31:0] seen_before, input logic [31:0] expected, input logic [31:0] allowed,
                                  input string where);
       logic [31:0] status;
       logic [31:0] seen;
+      int tlasts;
+      tlasts = u_sts.tlasts;
+      if (tlasts != ks_tlasts_read) allowed |= 32'(1) << IRQ_KS_COMPLETE;
       read_reg(ADDR_IRQ_STATUS, status, where);
+      ks_tlasts_read = tlasts;
       seen = status | seen_before;
       if ((seen & expected) != expected) begin
         fail($sformatf("%s: missing events %s (IRQ_STATUS %h)", where, irq_names(expected & ~seen), status));
@@ -804,6 +813,7 @@ module tse_tb;
       ts_valid = 0;
       tile_watch = '0;
       tile_written = '0;
+      ks_tlasts_read = u_sts.tlasts;
       hresetn_next = 1;
       @(negedge hclk);
       @(negedge clk_tx);
@@ -2489,6 +2499,264 @@ module tse_tb;
                      differing));
     endtask
 
+    // KS_COMPLETE interrupt
+    // A keystream of count words whose tlast word is held back, so that it is taken at the edge that ends hclk
+    // cycle target, lead cycles on.
+    task automatic keystream_held(input int count, input int lead, input string where, output int target);
+      word_list list;
+      logic [63:0] part [$];
+      list = random_words(count, 64);
+      part = list.words[0:count - 2];
+      list.id = u_sts.push_packet(part, 0);
+      ks_future.push_back(list);
+      drain_sources(2000.0, where);
+      part = '{list.words[count - 1]};
+      u_sts.hold = 1;
+      void'(u_sts.push_packet(part, 1));
+      @(negedge hclk);
+      target = u_sts.cycle + lead;
+      u_sts.hold_until = target;
+      u_sts.hold = 0;
+    endtask
+
+    // transfers back to back, the first with its address phase in hclk cycle first
+    task automatic run_from(ref transfer_t list [$], input int first, input string where);
+      while (u_ahb.cycle < first - 1) @(negedge hclk);
+      #(0.1);
+      u_ahb.run(list);
+      foreach (list[i]) begin
+        expect_true(list[i].address_cycle == first + i && !list[i].error,
+                    $sformatf("%s: transfer %0d to %h in address cycle %0d (%s), planned %0d", where, i, list[i].addr,
+                              list[i].address_cycle, list[i].error ? "ERROR" : "OKAY", first + i));
+      end
+    endtask
+
+    function automatic void expect_tlast(int target, string where);
+      expect_true(u_sts.last_tlast_cycle == target,
+                  $sformatf("%s: tlast taken in cycle %0d, planned %0d", where, u_sts.last_tlast_cycle, target));
+    endfunction
+
+    // the interrupt's own value, with bits 31:11 zero
+    function automatic bit ks_bit(logic [31:0] status, string where);
+      expect_true(status[31:11] == 0, $sformatf("%s: IRQ_STATUS %h has bits above 10", where, status));
+      return status[IRQ_KS_COMPLETE];
+    endfunction
+
+    // a packet that takes the stored two-word keystream, so that the buffer takes the next one
+    task automatic ks_packet(string where);
+      tse_packet p;
+      p = new_packet(0, 1, 0, 0, 0, 0, 2, 0, $urandom_range(20));
+      send_packet(p, where);
+    endtask
+
+    task automatic test_ks_irq();
+      transfer_t list [$];
+      logic [31:0] status;
+      logic [31:0] ks_mask;
+      logic [63:0] words [$];
+      bit irq_before;
+      bit irq_after;
+      int target;
+      int release_cycle;
+      string where;
+      watchdog_ns = 300000.0;
+      ks_mask = 32'(1) << IRQ_KS_COMPLETE;
+      setup_tiles("ks_irq");
+
+      // enable and field
+      list.delete();
+      list.push_back(transfer(1, ADDR_IRQ_ENABLE, 32'hFFFF_FFFF));
+      list.push_back(transfer(0, ADDR_IRQ_ENABLE));
+      list.push_back(transfer(1, ADDR_IRQ_ENABLE, ks_mask));
+      list.push_back(transfer(0, ADDR_IRQ_ENABLE));
+      list.push_back(transfer(0, ADDR_IRQ_STATUS));
+      u_ahb.run(list);
+      irq_enable = ks_mask;
+      expect_true(list[1].rdata == 32'h0000_07FF && list[3].rdata == ks_mask && list[4].rdata == 0,
+                  $sformatf("ks_irq: IRQ_ENABLE reads %h after ones and %h after bit 10, IRQ_STATUS %h", list[1].rdata,
+                            list[3].rdata, list[4].rdata));
+      expect_true(!irq, "ks_irq: irq high with IRQ_STATUS clear");
+
+      // the tlast's edge: IRQ_STATUS read at its address phase and the one before, STATUS after it, and irq
+      where = "ks_irq, IRQ_STATUS read across the tlast";
+      keystream_held(2, 5, where, target);
+      list.delete();
+      list.push_back(transfer(0, ADDR_IRQ_STATUS));
+      list.push_back(transfer(0, ADDR_STATUS));
+      list.push_back(transfer(0, ADDR_IRQ_STATUS));
+      fork
+        run_from(list, target - 1, where);
+        begin
+          while (u_ahb.cycle < target) @(negedge hclk);
+          #(1.2);
+          irq_before = irq;
+          @(negedge hclk);
+          #(1.2);
+          irq_after = irq;
+        end
+      join
+      expect_tlast(target, where);
+      expect_true(!ks_bit(list[0].rdata, where) && list[1].rdata[ST_KS_COMPLETE] && ks_bit(list[2].rdata, where),
+                  $sformatf("%s: IRQ_STATUS %h with its data phase ending at the tlast, STATUS %h and IRQ_STATUS %h after it",
+                            where, list[0].rdata, list[1].rdata, list[2].rdata));
+      expect_true(!irq_before && irq_after,
+                  $sformatf("%s: irq %0d in the tlast's cycle and %0d in the next with only KS_COMPLETE enabled", where,
+                            irq_before, irq_after));
+      expect_true(list[2].rdata == ks_mask, $sformatf("%s: IRQ_STATUS %h after the tlast", where, list[2].rdata));
+
+      // irq follows the enable of bit 10 alone, and W1C clears only the bits written
+      set_irq_enable(MASK_IRQ & ~ks_mask);
+      hclk_cycles(1);
+      #(1.2);
+      expect_true(!irq, "ks_irq: irq high with every enable but KS_COMPLETE");
+      set_irq_enable(0);
+      hclk_cycles(1);
+      #(1.2);
+      expect_true(!irq, "ks_irq: irq high with IRQ_ENABLE clear");
+      set_irq_enable(ks_mask);
+      hclk_cycles(1);
+      #(1.2);
+      expect_true(irq, "ks_irq: irq low with KS_COMPLETE set and enabled");
+      write_reg(ADDR_IRQ_STATUS, ~ks_mask, "ks_irq: W1C of the other bits");
+      read_reg(ADDR_IRQ_STATUS, status, "ks_irq");
+      expect_true(status == ks_mask && irq, $sformatf("ks_irq: IRQ_STATUS %h, irq %0d after W1C of the other bits", status,
+                                                      irq));
+      write_reg(ADDR_IRQ_STATUS, ks_mask, "ks_irq: W1C of KS_COMPLETE");
+      read_reg(ADDR_IRQ_STATUS, status, "ks_irq");
+      #(1.2);
+      expect_true(status == 0 && !irq, $sformatf("ks_irq: IRQ_STATUS %h, irq %0d after W1C of KS_COMPLETE", status, irq));
+      read_status(status);
+      expect_true(status[ST_KS_COMPLETE] && ks_words_field(status) == 2,
+                  $sformatf("ks_irq: STATUS %h after W1C of KS_COMPLETE in IRQ_STATUS", status));
+      ks_tlasts_read = u_sts.tlasts;
+      set_irq_enable(MASK_IRQ);
+      ks_packet("ks_irq, packet after the first keystream");
+
+      // STATUS read at the address phase before the tlast's edge and IRQ_STATUS at the one that it ends
+      where = "ks_irq, STATUS read across the tlast";
+      keystream_held(2, 5, where, target);
+      list.delete();
+      list.push_back(transfer(0, ADDR_STATUS));
+      list.push_back(transfer(0, ADDR_IRQ_STATUS));
+      list.push_back(transfer(0, ADDR_STATUS));
+      run_from(list, target - 1, where);
+      expect_tlast(target, where);
+      expect_true(!list[0].rdata[ST_KS_COMPLETE] && ks_bit(list[1].rdata, where) && list[2].rdata[ST_KS_COMPLETE],
+                  $sformatf("%s: STATUS %h with its data phase ending at the tlast, IRQ_STATUS %h and STATUS %h after it",
+                            where, list[0].rdata, list[1].rdata, list[2].rdata));
+      ks_packet("ks_irq, packet after the second keystream");
+
+      // a clearing write whose data phase ends at the tlast's edge leaves the bit set, one an edge later clears it
+      for (int late = 0; late < 2; late++) begin
+        where = late ? "ks_irq, clearing write one cycle after the tlast" : "ks_irq, clearing write at the tlast";
+        keystream_held(2, 5, where, target);
+        list.delete();
+        list.push_back(transfer(1, ADDR_IRQ_STATUS, ks_mask));
+        list.push_back(transfer(0, ADDR_IRQ_STATUS));
+        run_from(list, target - 1 + late, where);
+        expect_tlast(target, where);
+        expect_true(ks_bit(list[1].rdata, where) == !late,
+                    $sformatf("%s: IRQ_STATUS %h after the write", where, list[1].rdata));
+        ks_packet({where, ", packet"});
+      end
+
+      // an overflowing keystream is discarded through its tlast and never sets the bit, which irq would show
+      where = "ks_irq, overflowing keystream";
+      expect_events(0, 0, 0, where);
+      set_irq_enable(ks_mask);
+      words.delete();
+      for (int i = 0; i < KEYSTREAM_MAX_WORDS + 3; i++) words.push_back({$urandom, $urandom});
+      void'(u_sts.push_packet(words, 1));
+      begin
+        int high = 0;
+        while (!u_sts.idle()) begin
+          @(negedge hclk);
+          #(1.2);
+          if (irq) high++;
+        end
+        hclk_cycles(4);
+        expect_true(high == 0 && !irq, $sformatf("%s: irq high in %0d cycles with only KS_COMPLETE enabled", where, high));
+      end
+      read_reg(ADDR_IRQ_STATUS, status, where);
+      expect_true(!ks_bit(status, where) && status[IRQ_STS_OVERFLOW],
+                  $sformatf("%s: IRQ_STATUS %h after 1027 words", where, status));
+      read_status(status);
+      expect_true(!status[ST_KS_COMPLETE] && ks_words_field(status) == 0,
+                  $sformatf("%s: STATUS %h after 1027 words", where, status));
+      set_irq_enable(MASK_IRQ);
+      expect_events(0, 32'(1) << IRQ_STS_OVERFLOW, 0, where);
+
+      // tx_resetn keeps both bits, and the first transfer after it sees them
+      where = "ks_irq, tx_resetn";
+      keystream_held(2, 3, where, target);
+      drain_sources(2000.0, where);
+      read_reg(ADDR_IRQ_STATUS, status, where);
+      expect_true(status == ks_mask, $sformatf("%s: IRQ_STATUS %h before tx_resetn", where, status));
+      apply_tx_resetn(32);
+      #(0.1);
+      list.delete();
+      list.push_back(transfer(0, ADDR_IRQ_STATUS));
+      list.push_back(transfer(0, ADDR_IRQ_ENABLE));
+      list.push_back(transfer(1, ADDR_IRQ_STATUS, ks_mask));
+      list.push_back(transfer(0, ADDR_IRQ_STATUS));
+      release_cycle = u_ahb.cycle + (hclk ? 0 : 1);
+      u_ahb.run(list);
+      foreach (list[i]) expect_true(!list[i].error, $sformatf("%s: transfer %0d after tx_resetn got ERROR", where, i));
+      expect_true(list[0].address_cycle == release_cycle && ks_bit(list[0].rdata, where) &&
+                  list[1].rdata == MASK_IRQ && !ks_bit(list[3].rdata, where),
+                  $sformatf("%s: first transfers after tx_resetn (address phase in cycle %0d, planned %0d) read IRQ_STATUS %h, IRQ_ENABLE %h, then IRQ_STATUS %h after W1C",
+                            where, list[0].address_cycle, release_cycle, list[0].rdata, list[1].rdata, list[3].rdata));
+      check_after_tx_resetn(where, 1);
+
+      // the rest of a keystream cut by tx_resetn is taken and dropped through its tlast, which sets nothing
+      where = "ks_irq, keystream cut by tx_resetn";
+      words = random_words(3, 64).words;
+      void'(u_sts.push_packet(words[0:1], 0));
+      drain_sources(2000.0, where);
+      apply_tx_resetn(32);
+      void'(u_sts.push_packet(words[2:2], 1));
+      drain_sources(2000.0, where);
+      hclk_cycles(2);
+      read_reg(ADDR_IRQ_STATUS, status, where);
+      expect_true(!ks_bit(status, where), $sformatf("%s: IRQ_STATUS %h after the dropped tlast", where, status));
+      read_status(status);
+      expect_true(!status[ST_KS_COMPLETE] && ks_words_field(status) == 0,
+                  $sformatf("%s: STATUS %h after the dropped tlast", where, status));
+      check_after_tx_resetn(where, 0);
+
+      // hresetn clears both bits, and the first transfer after it sees them clear
+      where = "ks_irq, hresetn";
+      keystream_held(2, 3, where, target);
+      drain_sources(2000.0, where);
+      read_reg(ADDR_IRQ_STATUS, status, where);
+      expect_true(status == ks_mask && irq, $sformatf("%s: IRQ_STATUS %h, irq %0d before hresetn", where, status, irq));
+      apply_hresetn(8);
+      release_cycle = u_ahb.cycle + 1;
+      list.delete();
+      list.push_back(transfer(0, ADDR_IRQ_STATUS));
+      list.push_back(transfer(0, ADDR_IRQ_ENABLE));
+      list.push_back(transfer(1, ADDR_IRQ_ENABLE, ks_mask));
+      list.push_back(transfer(0, ADDR_IRQ_ENABLE));
+      u_ahb.run(list);
+      irq_enable = ks_mask;
+      foreach (list[i]) expect_true(!list[i].error, $sformatf("%s: transfer %0d after hresetn got ERROR", where, i));
+      expect_true(list[0].address_cycle == release_cycle && list[0].rdata == 0 && list[1].rdata == 0 &&
+                  list[3].rdata == ks_mask && !irq,
+                  $sformatf("%s: first transfers after hresetn (address phase in cycle %0d, planned %0d) read IRQ_STATUS %h, IRQ_ENABLE %h, then IRQ_ENABLE %h, irq %0d",
+                            where, list[0].address_cycle, release_cycle, list[0].rdata, list[1].rdata, list[3].rdata, irq));
+
+      // the bit is set again by the next keystream
+      where = "ks_irq, keystream after hresetn";
+      keystream_held(2, 3, where, target);
+      drain_sources(2000.0, where);
+      hclk_cycles(1);
+      #(1.2);
+      expect_true(irq, $sformatf("%s: irq low with KS_COMPLETE enabled", where));
+      set_irq_enable(MASK_IRQ);
+      expect_events(0, ks_mask, 0, where);
+      note("KS_COMPLETE set at the tlast's edge together with STATUS.KS_COMPLETE, IRQ_STATUS and STATUS read across that edge, irq from its enable alone, W1C against the tlast's edge and one cycle after it, no bit for an overflowing keystream or for one dropped after tx_resetn, kept by tx_resetn and cleared by hresetn with a transfer in the first cycle after each");
+    endtask
+
   endclass
 
   // tready in reset
@@ -2560,6 +2828,7 @@ module tse_tb;
           "power": environment.test_power();
           "chains": environment.test_chains();
           "drain": environment.test_drain();
+          "ks_irq": environment.test_ks_irq();
           default: environment.fail($sformatf("unknown test %s", names[k]));
         endcase
       end
