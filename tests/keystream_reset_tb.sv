`timescale 1ns/1ps

module keystream_reset_tb;
  import tse_model::*;
  import tse_bench_pkg::*;

  localparam real HCLK_NS = 2.5;
  localparam real SAMPLE_NS = 1.2;
  localparam int RESET_CYCLES = 8;
  localparam int KEYSTREAM_WORDS = 6;
  localparam logic [31:0] KS_MASK = 32'(1) << IRQ_KS_COMPLETE;
  localparam logic [31:0] DONE_MASK = 32'(1) << IRQ_DONE;

  // SFD and STS only: eight symbols of 31 code chips at the high PRF
  localparam logic [31:0] PACKET_PREAMBLE = 32'h0000_0004;
  localparam logic [31:0] PACKET_SFD = 32'h0000_5555;
  localparam logic [31:0] PACKET_CODE = 32'h5555_5555;
  localparam int SFD_CHIPS = 8 * 31 * 4;

  real tx_period_ns = 0.667735;
  real watchdog_ns = 500.0e3;

  logic clk_tx = 0;
  logic hclk = 0;
  logic hresetn = 0;
  logic tx_resetn = 0;

  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  logic [63:0] sts_tdata = 0;
  logic sts_tvalid = 0;
  logic sts_tlast = 0;
  logic sts_tready;

  logic mac_tready;
  logic pwr_tx_req;
  logic pwr_tx_good;
  logic irq;
  logic [35:0] scan_out;
  logic pmic_enabled = 0;

  logic [ROW_BITS-1:0] dac [NUM_CHAINS];

  // clocks
  initial begin
    longint edges = 0;
    forever begin
      edges++;
      #(edges * tx_period_ns / 2.0 - $realtime);
      clk_tx = !clk_tx;
    end
  end

  initial begin
    longint edges = 0;
    forever begin
      edges++;
      #(edges * HCLK_NS / 2.0 - $realtime);
      hclk = !hclk;
    end
  end

  tse_top dut (
    .clk_tx(clk_tx),
    .hclk(hclk),
    .hresetn(hresetn),
    .tx_resetn(tx_resetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .mac_tdata(32'd0),
    .mac_tvalid(1'b0),
    .mac_tlast(1'b0),
    .mac_tready(mac_tready),
    .sts_tdata(sts_tdata),
    .sts_tvalid(sts_tvalid),
    .sts_tlast(sts_tlast),
    .sts_tready(sts_tready),
    .pwr_tx_req(pwr_tx_req),
    .pwr_tx_good(pwr_tx_good),
    .irq(irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(36'd0),
    .scan_out(scan_out),
    .dac0_data(dac[0]),
    .dac1_data(dac[1]),
    .dac2_data(dac[2]),
    .dac3_data(dac[3]),
    .dac4_data(dac[4]),
    .dac5_data(dac[5]),
    .dac6_data(dac[6]),
    .dac7_data(dac[7])
  );

  tse_ahb_master u_ahb (.*);

  tse_pmic u_pmic (
    .clk_tx(clk_tx),
    .enabled(pmic_enabled),
    .pwr_tx_req(pwr_tx_req),
    .pwr_tx_good(pwr_tx_good)
  );

  // results
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("  error at %0.1f ns: %s", $realtime, text);
  endfunction

  task automatic finish(bit passed);
    int total;
    total = errors + u_ahb.errors + u_pmic.errors;
    if (passed && total == 0) begin
      $display("KEYSTREAM RESET PASS");
      $finish;
    end else begin
      $display("%0d errors", total);
      $display("KEYSTREAM RESET FAIL");
      $fatal(1, "keystream reset test failed");
    end
  endtask

  initial begin
    #(1.0);
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("timed out at %0.1f ns", $realtime));
    finish(0);
  end

  // keystream words that the packet takes
  // a pop counts where the packet clock will pass the next clk_tx edge
  logic [63:0] popped [$];

  always @(negedge clk_tx) begin
    if (dut.packet_clock_enable === 1'b1 && dut.key_pop === 1'b1 && dut.key_valid === 1'b1) begin
      popped.push_back(dut.key_data);
    end
  end

  // register access
  task automatic write_reg(logic [15:0] addr, logic [31:0] data, string where);
    bit error;
    int waits;
    u_ahb.write(addr, data, error, waits);
    if (error) fail($sformatf("%s: write of %h to %h got ERROR", where, data, addr));
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] data, input string where);
    bit error;
    u_ahb.read(addr, data, error);
    if (error) fail($sformatf("%s: read of %h got ERROR", where, addr));
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, real timeout_ns, string where);
    logic [31:0] status;
    real limit;
    limit = $realtime + timeout_ns;
    forever begin
      read_reg(ADDR_STATUS, status, where);
      if ((status & mask) == value) break;
      if ($realtime > limit) begin
        fail($sformatf("%s: STATUS %h did not reach %h under mask %h", where, status, value, mask));
        break;
      end
    end
  endtask

  function automatic int ks_words(logic [31:0] status);
    return int'(status[26:16]);
  endfunction

  // irq as sampled before the next rising edge of hclk
  task automatic sample_irq(output logic value);
    @(negedge hclk);
    #(SAMPLE_NS);
    value = irq;
  endtask

  // keystream source
  // It never looks at hresetn, so a word that it presents stays valid through the reset until it is taken.
  typedef struct {
    logic [63:0] data;
    bit last;
  } word_t;

  word_t pending [$];
  logic irq_at_tlast;
  logic irq_after_tlast;
  bit tlast_taken = 0;
  real release_ns = 0.0;
  bit awaiting_ready = 0;
  int ready_cycle = -1;

  always @(negedge hclk) begin
    sts_tvalid = pending.size() > 0;
    sts_tdata = sts_tvalid ? pending[0].data : '0;
    sts_tlast = sts_tvalid && pending[0].last;
    #(SAMPLE_NS);
    if (awaiting_ready && hresetn && sts_tready === 1'b1) begin
      ready_cycle = int'($floor(($realtime - release_ns) / HCLK_NS));
      awaiting_ready = 0;
    end
    if (tlast_taken) irq_after_tlast = irq;
    tlast_taken = 0;
    if (sts_tvalid && sts_tready === 1'b1) begin
      if (sts_tlast) begin
        irq_at_tlast = irq;
        tlast_taken = 1;
      end
      void'(pending.pop_front());
    end
  end

  function automatic void push_words(logic [63:0] words [$], bit close);
    foreach (words[i]) pending.push_back('{data: words[i], last: close && i == words.size() - 1});
  endfunction

  // until the last word pushed is taken, and back at a falling edge
  task automatic drain_words(string where);
    real limit;
    limit = $realtime + 1000.0;
    while (pending.size() > 0) begin
      @(negedge hclk);
      if ($realtime > limit) begin
        fail($sformatf("%s: %0d keystream words still waiting for sts_tready", where, pending.size()));
        pending.delete();
      end
    end
    @(negedge hclk);
  endtask

  task automatic stream(logic [63:0] words [$], bit close, string where);
    push_words(words, close);
    drain_words(where);
  endtask

  // hresetn from a falling edge, with sts_tready sampled in every cycle of it
  int valid_in_reset;

  task automatic pulse_hresetn(string where);
    int high = 0;
    valid_in_reset = 0;
    hresetn = 0;
    repeat (RESET_CYCLES) begin
      #(SAMPLE_NS);
      if (sts_tready !== 1'b0) high++;
      if (sts_tvalid) valid_in_reset++;
      @(negedge hclk);
    end
    if (high > 0) fail($sformatf("%s: sts_tready high in %0d of the %0d cycles of hresetn", where, high, RESET_CYCLES));
    if (irq !== 1'b0) fail($sformatf("%s: irq %b at the end of hresetn", where, irq));
    hresetn = 1;
    release_ns = $realtime;
    ready_cycle = -1;
    awaiting_ready = 1;
  endtask

  // packet registers, which hresetn clears
  task automatic program_packet(int words, string where);
    transfer_t list [$];
    int refused = 0;
    list.push_back(transfer(1, ADDR_PREAMBLE, PACKET_PREAMBLE));
    list.push_back(transfer(1, ADDR_SFD, PACKET_SFD));
    list.push_back(transfer(1, ADDR_CODE, PACKET_CODE));
    list.push_back(transfer(1, ADDR_CODE + 16'd4, PACKET_CODE));
    list.push_back(transfer(1, ADDR_DATA, 32'h0));
    list.push_back(transfer(1, ADDR_STS, 32'((words - 1) << 8) | 32'h1));
    u_ahb.run(list);
    foreach (list[i]) if (list[i].error) refused++;
    if (refused > 0) fail($sformatf("%s: %0d packet register writes got ERROR", where, refused));
  endtask

  // one packet that takes the stored keystream, which must be exactly the words given
  task automatic run_packet(logic [63:0] expected [$], string where);
    logic [31:0] events;
    logic [31:0] status;
    bit error;
    int waits;
    real limit;
    wait_status(32'h0000_000B, 32'h0000_0009, 2000.0, {where, ", before START"});
    program_packet(expected.size(), where);
    popped.delete();
    u_ahb.write(ADDR_START, 32'h1, error, waits);
    if (error) begin
      fail($sformatf("%s: START for %0d keystream words got ERROR", where, expected.size()));
      return;
    end

    limit = $realtime + (SFD_CHIPS + 8 * 64 * expected.size() + DRAIN_CHIPS + 2000) * CHIP_CYCLES * tx_period_ns;
    forever begin
      read_reg(ADDR_IRQ_STATUS, events, where);
      if (events[IRQ_DONE]) break;
      if ($realtime > limit) begin
        fail($sformatf("%s: no DONE (IRQ_STATUS %h)", where, events));
        return;
      end
      repeat (20) @(negedge hclk);
    end

    if (popped.size() != expected.size()) begin
      fail($sformatf("%s: the packet took %0d keystream words, expected %0d", where, popped.size(), expected.size()));
    end
    foreach (expected[i]) begin
      if (i < popped.size() && popped[i] !== expected[i]) begin
        fail($sformatf("%s: keystream word %0d taken by the packet is %h, expected %h", where, i, popped[i],
                       expected[i]));
      end
    end
    read_reg(ADDR_STATUS, status, where);
    if (status[ST_KS_COMPLETE] || ks_words(status) != 0) begin
      fail($sformatf("%s: STATUS %h after the packet, expected an empty keystream buffer", where, status));
    end
  endtask

  // bring-up
  task automatic bring_up();
    repeat (12) @(negedge hclk);
    repeat (40) @(negedge clk_tx);
    @(negedge hclk);
    hresetn = 1;
    @(negedge clk_tx);
    tx_resetn = 1;
    pmic_enabled = 1;
    wait_status(32'h0000_001F, 32'h0000_0018, 2000.0, "after reset");
    write_reg(ADDR_PWR, 1, "power-up");
    wait_status(32'h0000_0001, 32'h0000_0001, (u_pmic.up_cycles + 400) * tx_period_ns + 400.0, "power-up");
    write_reg(ADDR_IRQ_STATUS, MASK_IRQ, "bring-up");
  endtask

  // one cut keystream
  // cut words are taken ahead of hresetn, and with hold the source presents the next word through it
  task automatic cut_keystream(int cut, bit hold);
    string where;
    logic [63:0] words [$];
    logic [63:0] head [$];
    logic [63:0] middle [$];
    logic [63:0] rest [$];
    logic [63:0] tail [$];
    logic [63:0] previous [$];
    logic [31:0] status;
    logic [31:0] events;
    logic [31:0] enables;
    logic irq_now;
    bit between;
    int errors_start;
    int remaining;

    where = $sformatf("hresetn after word %0d of %0d", cut, KEYSTREAM_WORDS);
    if (hold) where = {where, ", next word held through it"};
    else where = {where, ", source idle in it"};
    errors_start = errors;
    remaining = KEYSTREAM_WORDS - cut;
    between = !(hold && remaining == 1);
    for (int i = 0; i < KEYSTREAM_WORDS; i++) words.push_back({8'hC0 | 8'(cut), 8'(hold), 16'(i), $urandom});
    for (int i = 0; i < cut; i++) head.push_back(words[i]);
    for (int i = cut; i < KEYSTREAM_WORDS - 1; i++) middle.push_back(words[i]);
    for (int i = cut; i < KEYSTREAM_WORDS; i++) rest.push_back(words[i]);
    tail.push_back(words[KEYSTREAM_WORDS-1]);

    // a used keystream, its bit 10 and DONE left standing
    previous.push_back({32'hAAAA_0000 | 32'(cut), $urandom});
    write_reg(ADDR_IRQ_ENABLE, KS_MASK, where);
    stream(previous, 1, where);
    run_packet(previous, {where, ", previous keystream"});
    read_reg(ADDR_IRQ_STATUS, events, where);
    if (events !== (KS_MASK | DONE_MASK) || irq !== 1'b1) begin
      fail($sformatf("%s: IRQ_STATUS %h and irq %b before the cut keystream, expected %h and 1", where, events, irq,
                     KS_MASK | DONE_MASK));
    end

    // start of the cut keystream
    stream(head, 0, where);
    read_reg(ADDR_STATUS, status, where);
    if (status[ST_KS_COMPLETE] || ks_words(status) != cut) begin
      fail($sformatf("%s: STATUS %h before hresetn, expected KS_WORDS %0d without KS_COMPLETE", where, status, cut));
    end

    // hresetn and the rest but its tlast
    @(negedge hclk);
    if (hold) push_words(between ? middle : tail, !between);
    pulse_hresetn(where);
    if (!hold) push_words(middle, 0);
    drain_words(where);

    // nothing from before hresetn
    if (between) begin
      read_reg(ADDR_IRQ_STATUS, events, where);
      read_reg(ADDR_IRQ_ENABLE, enables, where);
      read_reg(ADDR_STATUS, status, where);
      if (events !== 0) fail($sformatf("%s: IRQ_STATUS %h between hresetn and the tlast, expected 0", where, events));
      if (enables !== 0) fail($sformatf("%s: IRQ_ENABLE %h after hresetn, expected 0", where, enables));
      if (ks_words(status) != remaining - 1 || status[ST_KS_COMPLETE]) begin
        fail($sformatf("%s: STATUS %h between hresetn and the tlast, KS_WORDS %0d (expected %0d) and KS_COMPLETE %0d (expected 0)",
                       where, status, ks_words(status), remaining - 1, status[ST_KS_COMPLETE]));
      end
      write_reg(ADDR_IRQ_ENABLE, KS_MASK, where);
      sample_irq(irq_now);
      if (irq_now !== 1'b0) fail($sformatf("%s: irq %b before the tlast with KS_COMPLETE enabled", where, irq_now));

      stream(tail, 1, where);
      if (irq_at_tlast !== 1'b0 || irq_after_tlast !== 1'b1) begin
        fail($sformatf("%s: irq %b in the tlast's cycle and %b in the next, expected 0 and 1", where, irq_at_tlast,
                       irq_after_tlast));
      end
    end

    // the words after hresetn as a new keystream
    read_reg(ADDR_IRQ_STATUS, events, where);
    read_reg(ADDR_STATUS, status, where);
    if (events !== KS_MASK) fail($sformatf("%s: IRQ_STATUS %h after the tlast, expected %h", where, events, KS_MASK));
    if (!status[ST_KS_COMPLETE] || ks_words(status) != remaining) begin
      fail($sformatf("%s: STATUS %h after the tlast, KS_WORDS %0d (expected %0d) and KS_COMPLETE %0d (expected 1)",
                     where, status, ks_words(status), remaining, status[ST_KS_COMPLETE]));
    end
    if (sts_tready !== 1'b0) fail($sformatf("%s: sts_tready %b with a complete keystream held", where, sts_tready));
    for (int i = 0; i < remaining; i++) begin
      if (dut.u_sts_ram0.u_ram.words[i] !== rest[i]) begin
        fail($sformatf("%s: buffer row %0d holds %h, expected word %0d of the keystream %h", where, i,
                       dut.u_sts_ram0.u_ram.words[i], cut + i, rest[i]));
      end
    end
    if (!between) begin
      read_reg(ADDR_IRQ_ENABLE, enables, where);
      sample_irq(irq_now);
      if (enables !== 0) fail($sformatf("%s: IRQ_ENABLE %h after hresetn, expected 0", where, enables));
      if (irq_now !== 1'b0) fail($sformatf("%s: irq %b with KS_COMPLETE set and IRQ_ENABLE clear", where, irq_now));
      write_reg(ADDR_IRQ_ENABLE, KS_MASK, where);
    end
    sample_irq(irq_now);
    if (irq_now !== 1'b1) fail($sformatf("%s: irq %b with KS_COMPLETE set and enabled", where, irq_now));

    // W1C
    write_reg(ADDR_IRQ_STATUS, KS_MASK, where);
    read_reg(ADDR_IRQ_STATUS, events, where);
    read_reg(ADDR_STATUS, status, where);
    sample_irq(irq_now);
    if (events !== 0 || irq_now !== 1'b0) begin
      fail($sformatf("%s: IRQ_STATUS %h and irq %b after W1C of KS_COMPLETE, expected 0 and 0", where, events, irq_now));
    end
    if (!status[ST_KS_COMPLETE] || ks_words(status) != remaining) begin
      fail($sformatf("%s: STATUS %h after W1C of KS_COMPLETE in IRQ_STATUS", where, status));
    end

    // START for the whole keystream as sent, then for the words after hresetn
    begin
      bit error;
      int waits;
      wait_status(32'h0000_000B, 32'h0000_0009, 2000.0, where);
      program_packet(KEYSTREAM_WORDS, where);
      u_ahb.write(ADDR_START, 32'h1, error, waits);
      if (!error) begin
        fail($sformatf("%s: START for all %0d words accepted, expected ERROR with %0d words after hresetn", where,
                       KEYSTREAM_WORDS, remaining));
        repeat ((SFD_CHIPS + 8 * 64 * KEYSTREAM_WORDS + 2 * DRAIN_CHIPS) * CHIP_CYCLES) @(negedge clk_tx);
      end
    end
    run_packet(rest, where);
    read_reg(ADDR_IRQ_STATUS, events, where);
    if (events !== DONE_MASK) fail($sformatf("%s: IRQ_STATUS %h after the packet, expected %h", where, events, DONE_MASK));
    write_reg(ADDR_IRQ_STATUS, MASK_IRQ, where);

    $display("%s: sts_tvalid in %0d of %0d reset cycles, sts_tready high in cycle %0d after the release, %0d words taken as a new keystream: %s",
             where, valid_in_reset, RESET_CYCLES, ready_cycle, remaining, errors == errors_start ? "pass" : "FAIL");
  endtask

  initial begin
    void'($urandom(1));
    $display("clk_tx %0.6f ns, hclk %0.1f ns, keystream of %0d words, hresetn for %0d hclk cycles", tx_period_ns,
             HCLK_NS, KEYSTREAM_WORDS, RESET_CYCLES);
    bring_up();
    cut_keystream(1, 1);
    cut_keystream(2, 0);
    cut_keystream(3, 1);
    cut_keystream(KEYSTREAM_WORDS - 1, 0);
    cut_keystream(KEYSTREAM_WORDS - 1, 1);
    finish(1);
  end

endmodule
