`timescale 1ns/1ps

module reset_tb;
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
  logic [35:0] scan_out;

  bit released = 1'b0;
  int errors = 0;
  int samples = 0;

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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(36'd0),
    .scan_out(scan_out),
    .dac0_data(),
    .dac1_data(),
    .dac2_data(),
    .dac3_data(),
    .dac4_data(),
    .dac5_data(),
    .dac6_data(),
    .dac7_data()
  );

  tse_ahb_master u_ahb (.*);

  tse_pmic u_pmic (
    .clk_tx(clk_tx),
    .enabled(1'b1),
    .pwr_tx_req(pwr_tx_req),
    .pwr_tx_good(pwr_tx_good)
  );

  // control outputs, at every edge of either clock once both resets have ended
  task automatic judge(string clock);
    logic [5:0] outputs;
    outputs = {ahb_hreadyout, ahb_hresp, mac_tready, sts_tready, pwr_tx_req, irq};
    samples++;
    if ($isunknown(outputs)) begin
      errors++;
      if (errors <= 20) begin
        $error("at %0.3f ns (%s): ahb_hreadyout %b ahb_hresp %b mac_tready %b sts_tready %b pwr_tx_req %b irq %b",
               $realtime, clock, ahb_hreadyout, ahb_hresp, mac_tready, sts_tready, pwr_tx_req, irq);
      end
    end
  endtask

  always @(negedge clk_tx) if (released) judge("clk_tx");
  always @(negedge hclk) if (released) judge("hclk");

  task automatic access(bit write, logic [15:0] address, logic [31:0] data = 0);
    transfer_t list [$];
    list.push_back(transfer(write, address, data));
    u_ahb.run(list);
  endtask

  initial begin
    // both resets at their least lengths, from an unknown start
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
    released = 1'b1;

    access(0, ADDR_ID);
    access(1, ADDR_IRQ_ENABLE, 32'h3ff);
    access(1, ADDR_START, 1);
    access(1, ADDR_PWR, 1);
    for (int k = 0; k < 4; k++) begin
      @(negedge hclk);
      mac_tdata = $urandom;
      mac_tvalid = 1'b1;
      mac_tlast = (k == 3);
      sts_tdata = {$urandom, $urandom};
      sts_tvalid = 1'b1;
      sts_tlast = (k == 3);
    end
    @(negedge hclk);
    mac_tvalid = 1'b0;
    sts_tvalid = 1'b0;
    repeat (400) @(negedge hclk);
    access(0, ADDR_STATUS);
    access(0, ADDR_IRQ_STATUS);

    if (errors) begin
      $display("RESET FAIL: %0d of %0d samples with an unknown control output", errors, samples);
      $fatal(1);
    end
    $display("RESET PASS: %0d samples of six control outputs, none unknown", samples);
    $finish;
  end

endmodule
