`timescale 1ns/1ps

module start_reset_tb;
  import tse_model::*;
  import tse_bench_pkg::*;

  localparam real HCLK_NS = 2.5;
  localparam logic [7:0] SWEPT_CHAINS = 8'h0F;
  localparam logic [7:0] RECOVERY_CHAINS = 8'hF0;
  localparam int RESET_CYCLES = 8;
  localparam int ABORT_CYCLES = 8;
  localparam int REPORT_LIMIT = 4;
  localparam real ALIGN_TOLERANCE_NS = 0.0035;

  // SFD only: eight symbols of 31 code chips at the high PRF
  localparam logic [31:0] PACKET_PREAMBLE = 32'h0000_0004;
  localparam logic [31:0] PACKET_SFD = 32'h0000_5555;
  localparam logic [31:0] PACKET_CODE = 32'h5555_5555;
  localparam int PACKET_CHIPS = 8 * 31 * 4;
  localparam int DONE_CYCLES = CHIP_CYCLES * (PACKET_CHIPS - 1) + CHIP_CYCLES * DRAIN_CHIPS;

  real tx_period_ns = 0.667735;
  int steps = 4;
  int cycles_after = 4;
  int phases = 4;
  real watchdog_ns = 0.0;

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

  logic mac_tready;
  logic sts_tready;
  logic pwr_tx_req;
  logic pwr_tx_good;
  logic irq;
  logic [35:0] scan_out;
  logic pmic_enabled = 0;

  logic [ROW_BITS-1:0] dac [NUM_CHAINS];

  // clocks
  // every edge sits at its exact multiple of the half period, as in the bench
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
    .sts_tdata(64'd0),
    .sts_tvalid(1'b0),
    .sts_tlast(1'b0),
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
  int reports = 0;

  function automatic void fail(string text);
    errors++;
    reports++;
    if (reports <= REPORT_LIMIT) $display("  error at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic real cycles(real ns);
    return ns / tx_period_ns;
  endfunction

  function automatic string signed_cycles(real ns);
    return $sformatf("%s%0.2f", ns < 0.0 ? "-" : "+", cycles(ns < 0.0 ? -ns : ns));
  endfunction

  function automatic string first_sample(logic [ROW_BITS-1:0] row);
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (row[SAMPLE_BITS * lane +: SAMPLE_BITS] !== '0) begin
        return $sformatf("%0d on lane %0d", $signed(row[SAMPLE_BITS * lane +: SAMPLE_BITS]), lane);
      end
    end
    return "zero";
  endfunction

  task automatic finish(bit passed);
    int total;
    total = errors + u_ahb.errors + u_pmic.errors;
    if (passed && total == 0) begin
      $display("START RESET PASS");
      $finish;
    end else begin
      $display("%0d errors", total);
      $display("START RESET FAIL");
      $fatal(1, "start reset test failed");
    end
  endtask

  // about ten times the simulated time of each offset
  initial begin
    #(1.0);
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) begin
      watchdog_ns = 100.0e3 + phases * (steps * (8 + cycles_after) + 1) * 30.0e3;
    end
    #(watchdog_ns);
    $display("timed out at %0.1f ns", $realtime);
    finish(0);
  end

  // START data phase
  // sampled where the master samples, just before the rising edge that ends the phase
  bit start_data = 0;
  int start_ends = 0;
  real start_end_ns = 0.0;
  bit start_error = 0;

  always @(negedge hclk) begin
    #(1.2);
    if (!hresetn) begin
      start_data = 0;
    end else if (ahb_hready) begin
      if (start_data) begin
        start_end_ns = $realtime + HCLK_NS / 2.0 - 1.2;
        start_error = ahb_hresp;
        start_ends++;
      end
      start_data = ahb_hsel && ahb_htrans == HTRANS_NONSEQ && ahb_hwrite && ahb_haddr == ADDR_START;
    end
  end

  // queue pops, packet enables and DAC rows
  // packet_chains is compared with the enables written before the last START from the edge after its start_pop
  // until the next start_pop, and each mismatch is reported once a pop and chain
  bit watching = 0;
  logic [7:0] next_chains = 8'h00;
  logic [7:0] held_chains = 8'h00;
  bit holding = 0;
  bit take_pending = 0;
  logic [7:0] taken_chains = 8'h00;
  bit pop_in_reset = 0;
  int pops = 0;
  real pop_ns = 0.0;
  int chains_mismatches = 0;
  bit aborting = 0;
  int abort_edges = 0;
  int nonzero_rows [NUM_CHAINS] = '{default: 0};
  bit dac_reported [NUM_CHAINS] = '{default: 0};

  always @(posedge clk_tx) if (aborting) abort_edges++;

  always @(negedge clk_tx) begin
    logic [7:0] chains_now;
    logic pop;
    chains_now = dut.u_cfg_cdc.packet_chains;
    pop = dut.u_cfg_cdc.start_pop;
    if (watching) begin
      if (take_pending) begin
        taken_chains = chains_now;
        take_pending = 0;
      end
      if (holding && chains_now !== held_chains) begin
        chains_mismatches++;
        if (chains_mismatches == 1) begin
          fail($sformatf("packet_chains %h at %0.2f cycles after start_pop, written %h", chains_now,
                         cycles($realtime - pop_ns), held_chains));
        end
      end
      for (int c = 0; c < NUM_CHAINS; c++) begin
        if (dac[c] !== '0) nonzero_rows[c]++;
        if (dac[c] !== '0 && !dac_reported[c]) begin
          if (!(holding && held_chains[c])) begin
            fail($sformatf("dac%0d carries %s in a packet that leaves chain %0d out", c, first_sample(dac[c]), c));
            dac_reported[c] = 1;
          end else if (aborting && abort_edges >= ABORT_CYCLES) begin
            fail($sformatf("dac%0d carries %s %0d cycles after hresetn", c, first_sample(dac[c]), abort_edges));
            dac_reported[c] = 1;
          end
        end
      end
      if (pop === 1'b1) begin
        pops++;
        pop_ns = $realtime + tx_period_ns / 2.0;
        pop_in_reset = dut.u_cfg_cdc.hclk_down;
        held_chains = next_chains;
        holding = 1;
        take_pending = 1;
        chains_mismatches = 0;
        foreach (dac_reported[c]) dac_reported[c] = 0;
        if (hresetn) aborting = 0;
      end else if (pop !== 1'b0) begin
        fail($sformatf("start_pop is %b", pop));
      end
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

  task automatic read_expect(logic [15:0] addr, logic [31:0] expected, string where);
    logic [31:0] data;
    read_reg(addr, data, where);
    if (data !== expected) fail($sformatf("%s: %h reads %h, expected %h", where, addr, data, expected));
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

  task automatic wait_done(real timeout_ns, string where, output bit done);
    logic [31:0] events;
    real limit;
    limit = $realtime + timeout_ns;
    done = 0;
    forever begin
      read_reg(ADDR_IRQ_STATUS, events, where);
      if (events[IRQ_DONE]) begin
        done = 1;
        if (events !== 32'(1) << IRQ_DONE) fail($sformatf("%s: IRQ_STATUS %h with DONE", where, events));
        write_reg(ADDR_IRQ_STATUS, MASK_IRQ, where);
        break;
      end
      if ($realtime > limit) begin
        fail($sformatf("%s: no DONE within %0.0f ns (IRQ_STATUS %h)", where, timeout_ns, events));
        break;
      end
      repeat (20) @(negedge hclk);
    end
  endtask

  // hresetn
  task automatic assert_hresetn();
    hresetn = 0;
    aborting = 1;
    abort_edges = 0;
  endtask

  task automatic release_hresetn();
    repeat (RESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1;
  endtask

  // bring-up
  task automatic bring_up();
    transfer_t list [$];
    int refused = 0;
    repeat (12) @(negedge hclk);
    repeat (40) @(negedge clk_tx);
    @(negedge hclk);
    hresetn = 1;
    @(negedge clk_tx);
    tx_resetn = 1;
    pmic_enabled = 1;
    wait_status(32'h0000_001F, 32'h0000_0018, 2000.0, "after reset");
    watching = 1;

    write_reg(ADDR_PWR, 1, "power-up");
    wait_status(32'h0000_0001, 32'h0000_0001, (u_pmic.up_cycles + 400) * tx_period_ns + 400.0, "power-up");

    // offsets and coefficients
    for (int c = 0; c < NUM_CHAINS; c++) begin
      list.push_back(transfer(1, ADDR_OFFSET + 16'(4 * c), 32'(6 * c)));
      for (int p = 0; p < NUM_PHASES; p++) begin
        for (int j = 0; j < FIR_SPAN; j++) begin
          list.push_back(transfer(1, coef_address(c, p, j), 32'($urandom_range(4095))));
        end
      end
    end
    u_ahb.run(list);
    foreach (list[i]) if (list[i].error) refused++;
    if (refused > 0) fail($sformatf("bring-up: %0d of %0d offset and coefficient writes refused", refused, list.size()));
    wait_status(32'h0000_FF00, 32'h0000_FF00, 2000.0, "bring-up, COEF_VALID");
    write_reg(ADDR_IRQ_STATUS, MASK_IRQ, "bring-up");
  endtask

  // packet registers and enables, which hresetn clears
  task automatic program_packet(logic [7:0] enables, string where);
    transfer_t list [$];
    int refused = 0;
    list.push_back(transfer(1, ADDR_PREAMBLE, PACKET_PREAMBLE));
    list.push_back(transfer(1, ADDR_SFD, PACKET_SFD));
    list.push_back(transfer(1, ADDR_CODE, PACKET_CODE));
    list.push_back(transfer(1, ADDR_CODE + 16'd4, PACKET_CODE));
    list.push_back(transfer(1, ADDR_CHAINS, 32'hA5A5_A500 | 32'(enables)));
    list.push_back(transfer(0, ADDR_CHAINS));
    u_ahb.run(list);
    foreach (list[i]) if (list[i].error) refused++;
    if (refused > 0) fail($sformatf("%s: %0d packet register transfers got ERROR", where, refused));
    if (list[5].rdata !== 32'(enables)) fail($sformatf("%s: CHAINS reads %h, written %h", where, list[5].rdata, enables));
  endtask

  // START alignment
  // The START is submitted only where its data phase will end a fixed fraction of a clk_tx period after a rising
  // edge of clk_tx, so that every offset meets the same crossing. With one wait state that phase ends 3.5 hclk
  // periods after the falling edge that it is submitted behind. The 125 phases that hclk takes against clk_tx lie
  // 5.3 ps apart, so one is always within the tolerance.
  real start_phase_ns;

  function automatic real tx_phase(real t);
    real since;
    since = t - tx_period_ns / 2.0;
    return since - tx_period_ns * $floor(since / tx_period_ns);
  endfunction

  task automatic align_start(string where);
    for (int n = 0; n < 400; n++) begin
      real error;
      @(negedge hclk);
      error = tx_phase($realtime + 3.5 * HCLK_NS) - start_phase_ns;
      if (error < ALIGN_TOLERANCE_NS && error > -ALIGN_TOLERANCE_NS) begin
        #(0.1);
        return;
      end
    end
    fail($sformatf("%s: no falling edge of hclk at clk_tx phase %0.3f ns", where, start_phase_ns));
  endtask

  // one START, with hresetn after delay_ns when delay_ns is not negative
  task automatic send_start(input logic [7:0] enables, input real delay_ns, input string where, output real end_ns);
    transfer_t list [$];
    int ends_before;
    real expected_end;
    align_start(where);
    expected_end = $realtime - 0.1 + 3.5 * HCLK_NS;
    next_chains = enables;
    ends_before = start_ends;
    list.push_back(transfer(1, ADDR_START, 32'h1));
    u_ahb.submit(list);
    fork
      u_ahb.collect(list);
      begin
        wait (start_ends != ends_before);
        if (delay_ns >= 0.0) begin
          #(start_end_ns + delay_ns - $realtime);
          assert_hresetn();
        end
      end
    join
    end_ns = start_end_ns;
    if (list[0].error || start_error) fail($sformatf("%s: START got ERROR", where));
    if (start_end_ns - expected_end > 0.001 || expected_end - start_end_ns > 0.001) begin
      fail($sformatf("%s: START data phase ended at %0.3f ns, expected %0.3f ns with one wait state", where,
                     start_end_ns, expected_end));
    end
  endtask

  // a whole packet, and which DAC ports carried samples
  task automatic run_packet(input logic [7:0] enables, input string where, output real pop_after_ns);
    int pops_before;
    real end_ns;
    real pop_at;
    bit done;
    logic [7:0] carried;
    foreach (nonzero_rows[c]) nonzero_rows[c] = 0;
    pops_before = pops;
    send_start(enables, -1.0, where, end_ns);
    wait_done((DONE_CYCLES + 2000) * tx_period_ns + 2000.0, where, done);
    pop_at = pop_ns;
    pop_after_ns = pop_at - end_ns;
    if (pops - pops_before != 1) begin
      fail($sformatf("%s: %0d start_pop cycles for one START", where, pops - pops_before));
    end else if (done && $realtime - pop_at < DONE_CYCLES * tx_period_ns) begin
      fail($sformatf("%s: DONE seen %0.0f cycles after start_pop, before the packet could drain", where,
                     cycles($realtime - pop_at)));
    end
    if (taken_chains !== enables) fail($sformatf("%s: took enables %h, written %h", where, taken_chains, enables));
    foreach (nonzero_rows[c]) carried[c] = nonzero_rows[c] > 0;
    if (carried !== enables) fail($sformatf("%s: samples on chains %h, enabled %h", where, carried, enables));
    read_masked(ADDR_STATUS, 32'h0000_0009, 32'h0000_000B, where);
  endtask

  task automatic read_masked(logic [15:0] addr, logic [31:0] expected, logic [31:0] mask, string where);
    logic [31:0] data;
    read_reg(addr, data, where);
    if ((data & mask) !== expected) fail($sformatf("%s: %h reads %h, expected %h under mask %h", where, addr, data,
                                                   expected, mask));
  endtask

  // sweep
  real reference_pop_ns;
  string label;
  string failing;
  int failing_offsets = 0;
  int swept = 0;
  int dropped = 0;
  int taken_before = 0;
  int taken_after = 0;
  int taken_in_reset = 0;

  task automatic sweep_offset(int k);
    string where;
    string outcome;
    real delay_ns;
    real end_ns;
    real reset_ns;
    real release_ns;
    real pop_edge;
    real unused;
    int errors_before;
    int pops_before;
    int swept_pops;
    bit pop_reset;
    logic [7:0] took;

    where = $sformatf("%soffset %0d", label, k);
    errors_before = errors;
    reports = 0;
    swept++;
    delay_ns = k * tx_period_ns / steps + 0.001;
    program_packet(SWEPT_CHAINS, where);
    pops_before = pops;
    send_start(SWEPT_CHAINS, delay_ns, where, end_ns);
    reset_ns = end_ns + delay_ns;
    release_hresetn();
    release_ns = $realtime;
    swept_pops = pops - pops_before;
    pop_edge = pop_ns;
    pop_reset = pop_in_reset;
    took = taken_chains;

    // the START either left the queue before the clk_tx side saw hresetn, or was dropped with the queue
    if (swept_pops == 0) begin
      outcome = "START dropped";
      dropped++;
      if (reset_ns > end_ns + reference_pop_ns) begin
        fail($sformatf("%s: no start_pop although hresetn came %0.2f cycles after the reference pop", where,
                       cycles(reset_ns - end_ns - reference_pop_ns)));
      end
    end else if (swept_pops == 1) begin
      if (pop_edge < reset_ns) begin
        outcome = $sformatf("start_pop %0.2f cycles before hresetn", cycles(reset_ns - pop_edge));
        taken_before++;
      end else begin
        outcome = $sformatf("start_pop %0.2f cycles after hresetn", cycles(pop_edge - reset_ns));
        taken_after++;
      end
      if (pop_reset) begin
        outcome = {outcome, " in the crossing reset"};
        taken_in_reset++;
      end
      outcome = $sformatf("%s, took %h", outcome, took);
      if (pop_edge > release_ns) fail($sformatf("%s: start_pop after hresetn was released", where));
      if (took !== SWEPT_CHAINS) begin
        outcome = $sformatf("%s (expected %h)", outcome, SWEPT_CHAINS);
        fail($sformatf("%s: the START took enables %h, written %h", where, took, SWEPT_CHAINS));
      end
    end else begin
      outcome = $sformatf("%0d start_pop cycles", swept_pops);
      fail($sformatf("%s: %0d start_pop cycles for one START", where, swept_pops));
    end

    // recovery
    repeat (4) @(negedge hclk);
    read_expect(ADDR_CHAINS, 32'(CHAINS_RESET), {where, ", after hresetn"});
    wait_status(32'h0000_000B, 32'h0000_0009, 2000.0, {where, ", after hresetn"});
    program_packet(RECOVERY_CHAINS, {where, ", recovery"});
    run_packet(RECOVERY_CHAINS, {where, ", recovery"}, unused);

    if (errors != errors_before) begin
      failing = {failing, $sformatf(" %0d", k)};
      failing_offsets++;
    end
    $display("%soffset %2d: hresetn %5.2f cycles after the START (%s from the reference pop), %s, recovered with %h: %s",
             label, k, cycles(delay_ns), signed_cycles(delay_ns - reference_pop_ns), outcome, RECOVERY_CHAINS,
             errors == errors_before ? "pass" : "FAIL");
  endtask

  // The reference packet of each START phase follows an hresetn, as every swept START does.
  task automatic sweep_phase(int phase);
    int offsets;
    int errors_before;
    real pop_after_ns;
    errors_before = errors;
    start_phase_ns = tx_period_ns / (2 * steps) + phase * tx_period_ns / phases;
    label = phases > 1 ? $sformatf("phase %0d ", phase) : "";
    @(negedge hclk);
    assert_hresetn();
    release_hresetn();
    repeat (4) @(negedge hclk);
    wait_status(32'h0000_000B, 32'h0000_0009, 2000.0, {label, "reference, after hresetn"});
    program_packet(SWEPT_CHAINS, {label, "reference"});
    run_packet(SWEPT_CHAINS, {label, "reference"}, pop_after_ns);
    reference_pop_ns = pop_after_ns;
    $display("%sreference: START data phase ending %0.3f ns after a clk_tx rising edge, start_pop %0.2f cycles after it, took %h, DONE",
             label, start_phase_ns, cycles(reference_pop_ns), taken_chains);
    if (errors != errors_before) finish(0);
    offsets = int'($floor((reference_pop_ns + cycles_after * tx_period_ns) / (tx_period_ns / steps))) + 1;
    failing = "";
    for (int k = 0; k < offsets; k++) sweep_offset(k);
    if (failing == "") failing = " none";
    $display("%s%0d offsets, failing:%s", label, offsets, failing);
  endtask

  initial begin
    void'($value$plusargs("steps=%d", steps));
    void'($value$plusargs("cycles_after=%d", cycles_after));
    void'($value$plusargs("phases=%d", phases));
    void'($urandom(1));
    $display("clk_tx %0.6f ns, hclk %0.1f ns, hresetn stepped by 1/%0d clk_tx cycle, START phases %0d", tx_period_ns,
             HCLK_NS, steps, phases);
    bring_up();
    for (int phase = 0; phase < phases; phase++) sweep_phase(phase);

    $display("%0d offsets: %0d STARTs dropped, start_pop %0d times before hresetn and %0d after it (%0d in the crossing reset), %0d failing",
             swept, dropped, taken_before, taken_after, taken_in_reset, failing_offsets);
    finish(1);
  end

endmodule
