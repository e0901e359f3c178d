`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 36;
  localparam int TILE_CHAINS = 32;
`else
  localparam int CHAINS = 4;
  localparam int TILE_CHAINS = 4;
`endif

  // longer than any chain, so that the zeros fill it and the pattern passes it whole
  localparam int MAX_LENGTH = 2400;
  localparam int PATTERN_LENGTH = MAX_LENGTH + 400;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire pwr_tx_req;

  logic [CHAINS-1:0] pattern [PATTERN_LENGTH];
  logic [CHAINS-1:0] observed [PATTERN_LENGTH];
  int errors = 0;
  int tile_flops = 0;
  int top_flops = 0;
  int tile_chained = 0;
  int top_chained = 0;
  int shortest = PATTERN_LENGTH;
  int longest = 0;
  bit shifting = 1'b0;

  always #5 clk = !clk;

`ifdef TOP_LEVEL
  tse_top dut (
    .clk_tx(clk),
    .hclk(clk),
    .hresetn(1'b1),
    .tx_resetn(1'b1),
    .ahb_hsel(1'b0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b010),
    .ahb_hburst(3'b000),
    .ahb_hprot(4'b0000),
    .ahb_hready(1'b1),
    .ahb_haddr(16'h0000),
    .ahb_hwdata(32'h0000_0000),
    .mac_tdata(32'h0000_0000),
    .mac_tvalid(1'b0),
    .mac_tlast(1'b0),
    .sts_tdata(64'h0),
    .sts_tvalid(1'b0),
    .sts_tlast(1'b0),
    .pwr_tx_req(pwr_tx_req),
    .pwr_tx_good(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // the supply request must hold whatever the power controller's flops carry
  always @(negedge clk) begin
    if (shifting && pwr_tx_req !== 1'b1) begin
      errors++;
      if (errors < 20) $error("pwr_tx_req is %b during the shift at %0t", pwr_tx_req, $time);
    end
  end
`else
  assign pwr_tx_req = 1'b1;

  tse_tile dut (
    .clk_tx(clk),
    .tile_rst_n(1'b1),
    .chip_valid(1'b0),
    .chip_pulse(1'b0),
    .chip_negative(1'b0),
    .cfg_valid(1'b0),
    .cfg_offset(1'b0),
    .cfg_phase(6'd0),
    .cfg_tap(3'd0),
    .cfg_data(12'd0),
    .samples(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  initial begin
    int seed;
    int length;
    int inversion;
    logic expected;

    if (!$value$plusargs("tile_flops=%d", tile_flops) || !$value$plusargs("top_flops=%d", top_flops)) begin
      $fatal(1, "+tile_flops and +top_flops are required");
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // the first bit is 1 on every chain, so that its arrival gives the length
    pattern[0] = '1;
    for (int t = 1; t < PATTERN_LENGTH; t++) begin
      pattern[t] = CHAINS'({$urandom, $urandom});
    end

    shifting = 1'b1;
    repeat (MAX_LENGTH) @(negedge clk);

    for (int t = 0; t < PATTERN_LENGTH; t++) begin
      @(negedge clk);
      observed[t] = scan_out;
      scan_in = pattern[t];
    end
    shifting = 1'b0;

    // Each flop holds the complement of its scan input, so a chain of L flops
    // gives its input back L cycles later, inverted when L is odd.
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = -1;
      for (int t = 1; t < PATTERN_LENGTH; t++) begin
        if (observed[t][chain] !== observed[0][chain]) begin
          length = t;
          break;
        end
      end
      if (length < 0 || $isunknown(observed[0][chain]) || $isunknown(observed[length][chain])) begin
        $error("chain %0d: the pattern never reached scan_out[%0d], which read %b", chain, chain, observed[0][chain]);
        errors++;
        continue;
      end
      inversion = length % 2;
      for (int t = 0; t < PATTERN_LENGTH; t++) begin
        expected = (t >= length ? pattern[t - length][chain] : 1'b0) ^ inversion[0];
        if (observed[t][chain] !== expected) begin
          $error("chain %0d: bit %0d read %b, expected %b after %0d flops", chain, t, observed[t][chain], expected, length);
          errors++;
          break;
        end
      end
      $display("chain %0d: %0d flops", chain, length);
      shortest = (length < shortest) ? length : shortest;
      longest = (length > longest) ? length : longest;
      if (chain < TILE_CHAINS) begin
        tile_chained += length;
      end else begin
        top_chained += length;
      end
    end

    // every scan flop of the netlists lies in exactly one chain
    if (tile_chained != tile_flops || top_chained != top_flops) begin
      $error("the chains hold %0d tile and %0d top flops, the netlists %0d and %0d", tile_chained, top_chained,
             tile_flops, top_flops);
      errors++;
    end

    if (errors) begin
      $display("SCAN FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("SCAN PASS: %0d chains of %0d to %0d flops", CHAINS, shortest, longest);
    $finish;
  end

endmodule
