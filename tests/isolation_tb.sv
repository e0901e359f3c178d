`timescale 1ns/1ps

module isolation_tb;
  import tse_model::*;
  import tse_bench_pkg::*;

  logic clk_tx = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic tx_resetn = 1'b0;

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

  logic [31:0] mac_tdata = '0;
  logic mac_tvalid = 1'b0;
  logic mac_tlast = 1'b0;
  logic mac_tready;
  logic [63:0] sts_tdata = '0;
  logic sts_tvalid = 1'b0;
  logic sts_tlast = 1'b0;
  logic sts_tready;

  logic pwr_tx_req;
  logic pwr_tx_good;
  logic irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;
  logic [223:0] dac_data [8];

  string test = "off";
  real judge_ns = -1.0;
  int errors = 0;

  always #0.3338675 clk_tx = !clk_tx;
  always #1.25 hclk = !hclk;

  tse_top dut (
    .clk_tx(clk_tx),
    .hclk(hclk),
    .hresetn(hresetn),
    .tx_resetn(tx_resetn),
    .ahb_hsel(ahb_hsel),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hready(ahb_hready),
    .ahb_haddr(ahb_haddr),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .mac_tdata(mac_tdata),
    .mac_tvalid(mac_tvalid),
    .mac_tlast(mac_tlast),
    .mac_tready(mac_tready),
    .sts_tdata(sts_tdata),
    .sts_tvalid(sts_tvalid),
    .sts_tlast(sts_tlast),
    .sts_tready(sts_tready),
    .pwr_tx_req(pwr_tx_req),
    .pwr_tx_good(pwr_tx_good),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .dac0_data(dac_data[0]),
    .dac1_data(dac_data[1]),
    .dac2_data(dac_data[2]),
    .dac3_data(dac_data[3]),
    .dac4_data(dac_data[4]),
    .dac5_data(dac_data[5]),
    .dac6_data(dac_data[6]),
    .dac7_data(dac_data[7])
  );

  tse_ahb_master u_ahb (.*);

  tse_pmic u_pmic (
    .clk_tx(clk_tx),
    .enabled(1'b1),
    .pwr_tx_req(pwr_tx_req),
    .pwr_tx_good(pwr_tx_good)
  );

  // the tiles' supply is the rail that the pmic reports
  always @(pwr_tx_good) tile_supply_pkg::rail = pwr_tx_good;

  // outputs, whatever the tiles drive
  always @(negedge clk_tx) begin
    if (judge_ns >= 0.0 && $realtime >= judge_ns) begin
      for (int c = 0; c < 8; c++) begin
        if ($isunknown(dac_data[c])) fail($sformatf("dac%0d_data is %h", c, dac_data[c]));
      end
      if ($isunknown(scan_out)) fail($sformatf("scan_out is %h with pwr_tx_good %b", scan_out, pwr_tx_good));
      if ($isunknown({ahb_hrdata, ahb_hreadyout, ahb_hresp, mac_tready, sts_tready, pwr_tx_req, irq})) begin
        fail("a fabric or power output is unknown");
      end
    end
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $error("at %0.3f ns: %s", $realtime, text);
  endfunction

  task automatic write_register(logic [15:0] address, logic [31:0] data, bit refused = 1'b0);
    transfer_t list [$];
    list.push_back(transfer(1, address, data));
    u_ahb.run(list);
    if (list[0].error != refused) fail($sformatf("write of %h to %h: response %b", data, address, list[0].error));
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    transfer_t list [$];
    list.push_back(transfer(0, address));
    u_ahb.run(list);
    data = list[0].rdata;
  endtask

  task automatic wait_status(int bit_index, int cycles);
    logic [31:0] status;
    for (int k = 0; k < cycles; k += 20) begin
      read_register(ADDR_STATUS, status);
      if (status[bit_index] === 1'b1) return;
      repeat (20) @(negedge hclk);
    end
    fail($sformatf("STATUS bit %0d not set after %0d hclk cycles", bit_index, cycles));
  endtask

  // The bus reset is held through the shift, because the shifted flops would
  // answer the bus monitor with random responses.
  task automatic enter_shift();
    @(negedge hclk);
    hresetn = 1'b0;
    @(negedge clk_tx);
    test_mode = 1'b1;
    scan_en = 1'b1;
  endtask

  task automatic shift(int cycles);
    repeat (cycles) begin
      @(negedge clk_tx);
      scan_in = {$urandom, $urandom};
    end
  endtask

  // both streams run while the tiles are off
  task automatic stream_words(int count);
    for (int k = 0; k < count; k++) begin
      @(negedge hclk);
      mac_tdata = $urandom;
      mac_tvalid = 1'b1;
      mac_tlast = (k == count - 1);
      sts_tdata = {$urandom, $urandom};
      sts_tvalid = 1'b1;
      sts_tlast = (k == count - 1);
    end
    @(negedge hclk);
    mac_tvalid = 1'b0;
    sts_tvalid = 1'b0;
  endtask

  initial begin
    logic [31:0] data;
    void'($value$plusargs("test=%s", test));
    if (!$value$plusargs("judge_ns=%f", judge_ns)) $fatal(1, "+judge_ns, where the activity window opens, is required");

    // resets at their least lengths
    fork
      begin
        repeat (8) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end
      begin
        repeat (32) @(posedge clk_tx);
        @(negedge clk_tx);
        tx_resetn = 1'b1;
      end
    join
    wait_status(ST_TILES_OFF, 800);
    if ($realtime >= judge_ns) fail("the tiles were not off before the window opened");
    while ($realtime < judge_ns) @(negedge hclk);

    case (test)
      "off": begin
        write_register(ADDR_IRQ_ENABLE, 32'h3ff);
        read_register(ADDR_ID, data);
        write_register(ADDR_START, 1, 1'b1);
        stream_words(6);
        read_register(ADDR_STATUS, data);
        repeat (200) @(negedge clk_tx);

        // test mode enters with the rail still off, and the pmic answers late
        u_pmic.up_cycles = 400;
        enter_shift();
        shift(300);
        if (pwr_tx_good !== 1'b0) fail("pwr_tx_good rose before the shift with the rail off ended");
        shift(300);
      end
      "on": begin
        write_register(ADDR_PWR, 1);
        wait_status(ST_TILES_READY, 2000);
        stream_words(6);
        repeat (100) @(negedge clk_tx);

        // test mode enters on a live rail, which then drops in the shift
        enter_shift();
        shift(200);
        u_pmic.lose = 1'b1;
        shift(300);
        if (pwr_tx_good !== 1'b0) fail("the rail did not drop");
      end
      default: fail($sformatf("no test %s", test));
    endcase

    if (errors) begin
      $display("ISOLATION FAIL: %0d errors in run %s", errors, test);
      $fatal(1);
    end
    $display("ISOLATION PASS: run %s", test);
    $finish;
  end

endmodule
