module glitch_recorder;
  import tse_pkg::*;

  localparam int STIMULUS_BITS = 32;
  localparam int RESPONSE_BITS = TILE_SCAN_CHAINS + LANE_BUS_BITS;

  logic [NUM_CHAINS-1:0] clocks;
  logic [STIMULUS_BITS-1:0] stimulus [NUM_CHAINS];
  logic [RESPONSE_BITS-1:0] response [NUM_CHAINS];
  int pulses [NUM_CHAINS];
  int streams [NUM_CHAINS];
  string folder;

  // The order of the bits is the replay bench's too.
  `define GLITCH_TILE(index, tile) \
    assign clocks[index] = tile.clk_tx; \
    assign stimulus[index] = {tile.tile_rst_n, tile.chip_valid, tile.chip_pulse, tile.chip_negative, tile.cfg_valid, \
                              tile.cfg_offset, tile.cfg_phase, tile.cfg_tap, tile.cfg_data, tile.scan_en, tile.scan_in}; \
    assign response[index] = {tile.scan_out, tile.samples};

  `GLITCH_TILE(0, tse_tb.dut.u_tile0)
  `GLITCH_TILE(1, tse_tb.dut.u_tile1)
  `GLITCH_TILE(2, tse_tb.dut.u_tile2)
  `GLITCH_TILE(3, tse_tb.dut.u_tile3)
  `GLITCH_TILE(4, tse_tb.dut.u_tile4)
  `GLITCH_TILE(5, tse_tb.dut.u_tile5)
  `GLITCH_TILE(6, tse_tb.dut.u_tile6)
  `GLITCH_TILE(7, tse_tb.dut.u_tile7)

  for (genvar tile = 0; tile < NUM_CHAINS; tile++) begin : g_pulse
    always @(posedge clocks[tile]) pulses[tile]++;
  end

  initial begin
    if (!$value$plusargs("record=%s", folder)) begin
      $display("RECORD FAIL: no +record=FOLDER");
      $finish;
    end
    foreach (streams[tile]) begin
      pulses[tile] = 0;
      streams[tile] = $fopen($sformatf("%s/tile%0d.txt", folder, tile), "w");
      if (streams[tile] == 0) begin
        $display("RECORD FAIL: cannot write %s/tile%0d.txt", folder, tile);
        $finish;
      end
    end
  end

  // One line a clk_tx cycle, taken a quarter period after its falling edge,
  // when the netlist has settled: the cycle, whether the tile's clock rose in
  // it, the ports that its next edge takes and the outputs of this edge.
  // Cycle 0 holds the ports ahead of the first edge.
  initial begin
    longint cycle = 0;
    int seen [NUM_CHAINS];
    foreach (seen[tile]) seen[tile] = 0;
    #(tse_tb.tx_period_ns / 4.0);
    foreach (streams[tile]) $fdisplay(streams[tile], "period_ns %0.6f", tse_tb.tx_period_ns);
    forever begin
      foreach (streams[tile]) begin
        $fdisplay(streams[tile], "%0d %0d %h %h", cycle, pulses[tile] != seen[tile], stimulus[tile], response[tile]);
        seen[tile] = pulses[tile];
      end
      @(negedge tse_tb.clk_tx);
      cycle++;
      #(tse_tb.tx_period_ns / 4.0);
    end
  end

  final begin
    foreach (streams[tile]) $fclose(streams[tile]);
  end

endmodule

bind tse_tb glitch_recorder u_glitch_recorder ();
