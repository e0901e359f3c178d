module tse_top import tse_pkg::*; (
  input  logic clk_tx,
  input  logic hclk,
  input  logic hresetn,
  input  logic tx_resetn,
  input  logic ahb_hsel,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic ahb_hready,
  input  logic [15:0] ahb_haddr,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  input  logic [31:0] mac_tdata,
  input  logic mac_tvalid,
  input  logic mac_tlast,
  output logic mac_tready,
  input  logic [63:0] sts_tdata,
  input  logic sts_tvalid,
  input  logic sts_tlast,
  output logic sts_tready,
  output logic pwr_tx_req,
  input  logic pwr_tx_good,
  output logic irq,
  input  logic scan_en,
  input  logic test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out,
  output logic [223:0] dac0_data,
  output logic [223:0] dac1_data,
  output logic [223:0] dac2_data,
  output logic [223:0] dac3_data,
  output logic [223:0] dac4_data,
  output logic [223:0] dac5_data,
  output logic [223:0] dac6_data,
  output logic [223:0] dac7_data
);

  // resets as seen in each domain
  logic tx_rst_n;
  logic tx_up;
  logic tx_down;
  logic hclk_up;
  logic hclk_down;
  logic crossing_rst_n;

  // hclk side
  logic command_valid;
  logic [COMMAND_BITS-1:0] command;
  logic command_ready;
  logic [CODE_BITS-1:0] code;
  logic [1:0] code_length;
  logic prf;
  logic [9:0] sync_symbols;
  logic [15:0] sfd;
  logic [11:0] data_symbols;
  logic [2:0] burst;
  logic [1:0] hop;
  logic [14:0] seed;
  logic [2:0] sts_segments;
  logic [7:0] sts_length;
  logic [15:0] sts_gap;
  logic [DELAY_BITS*NUM_CHAINS-1:0] delays;
  logic [NUM_CHAINS-1:0] chains;
  logic packet_started_event;
  logic packet_done_event;
  logic refused_event;
  logic mac_underrun_event;
  logic mac_length_event;
  logic power_ready_event;
  logic power_off_event;
  logic power_timeout_event;
  logic power_lost_event;
  logic tiles_ready_level;
  logic tiles_off_level;
  logic [10:0] key_words;
  logic key_complete;
  logic key_complete_event;
  logic key_overflow_event;
  logic sts_clock_enable;
  logic sts_clk;
  logic [KEY_RAMS-1:0] ram_enable;
  logic [KEY_RAMS-1:0] ram_clk;
  logic ram_write;
  logic [7:0] ram_address;
  logic [63:0] ram_write_data;
  logic [KEY_RAMS-1:0][63:0] ram_read_data;

  // clk_tx side
  logic packet_clk;
  logic packet_clock_enable;
  logic dac_clock_enable;
  logic dac_clear_all;
  logic power_request;
  logic packet_open;
  logic packet_clock_request;
  logic [NUM_CHAINS-1:0] tile_clock_request;
  logic tiles_ready;
  logic tiles_writable;
  logic tiles_off;
  logic power_ready;
  logic power_off;
  logic power_timeout;
  logic power_lost;
  logic tile_rst_n;
  logic tile_clamp_open;
  logic [NUM_CHAINS-1:0] tile_clock_enable;
  logic [NUM_CHAINS-1:0] tile_cfg_valid;
  logic tile_cfg_offset;
  logic [5:0] tile_cfg_phase;
  logic [2:0] tile_cfg_tap;
  logic [COEF_BITS-1:0] tile_cfg_data;
  logic start;
  logic chip_strobe;
  logic [31:0] cycle_count;
  logic [CODE_BITS-1:0] packet_code;
  logic [1:0] packet_code_length;
  logic packet_prf;
  logic [9:0] packet_sync_symbols;
  logic [15:0] packet_sfd;
  logic [11:0] packet_data_symbols;
  logic [2:0] packet_burst;
  logic [1:0] packet_hop;
  logic [14:0] packet_seed;
  logic [2:0] packet_sts_segments;
  logic [7:0] packet_sts_length;
  logic [15:0] packet_sts_gap;
  logic [DELAY_BITS*NUM_CHAINS-1:0] packet_delays;
  logic [NUM_CHAINS-1:0] packet_chains;
  logic [NUM_CHAINS-1:0] dac_chain_enable;
  logic mac_valid;
  logic [31:0] mac_data;
  logic mac_last;
  logic mac_pop;
  logic key_valid;
  logic [63:0] key_data;
  logic key_pop;
  logic chip_valid;
  logic chip_pulse;
  logic chip_negative;
  logic chain_active;
  logic dac_clear;
  logic packet_done;
  logic [31:0] ts_first;
  logic [31:0] ts_rmarker;
  logic mac_underrun;
  logic mac_length;
  logic [NUM_CHAINS-1:0] bcast_valid;
  logic [NUM_CHAINS-1:0] bcast_pulse;
  logic [NUM_CHAINS-1:0] bcast_negative;
  logic [NUM_CHAINS-1:0] tile_clk;
  logic [NUM_CHAINS-1:0] dac_clk;
  logic [NUM_CHAINS-1:0][LANE_BUS_BITS-1:0] tile_samples;
  logic [NUM_CHAINS-1:0][TILE_SCAN_CHAINS-1:0] tile_scan_out;
  logic [NUM_CHAINS-1:0][LANE_BUS_BITS-1:0] dac_data;

  // resets
  tse_reset_sync u_tx_reset_sync (
    .clk(clk_tx),
    .async_rst_n(tx_resetn),
    .test_mode(test_mode),
    .rst_n(tx_rst_n)
  );

  // the two views of the other domain's reset keep sampling through their
  // own domain's reset, so each shows the other side as it is from the
  // first cycle after it
  tse_sync u_hclk_up_sync (
    .clk(clk_tx),
    .rst_n(1'b1),
    .d(hresetn),
    .q(hclk_up)
  );

  tse_sync u_tx_up_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d(tx_rst_n),
    .q(tx_up)
  );

  assign hclk_down = !hclk_up;
  assign tx_down = !tx_up;

  assign crossing_rst_n = tx_rst_n && !hclk_down;

  // hclk units
  tse_ahb_regs u_ahb_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_haddr(ahb_haddr),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .tx_down(tx_down),
    .tiles_ready(tiles_ready_level),
    .tiles_off(tiles_off_level),
    .key_words(key_words),
    .key_complete(key_complete),
    .key_complete_event(key_complete_event),
    .packet_done_event(packet_done_event),
    .refused_event(refused_event),
    .mac_underrun_event(mac_underrun_event),
    .mac_length_event(mac_length_event),
    .key_overflow_event(key_overflow_event),
    .power_ready_event(power_ready_event),
    .power_off_event(power_off_event),
    .power_timeout_event(power_timeout_event),
    .power_lost_event(power_lost_event),
    .ts_first(ts_first),
    .ts_rmarker(ts_rmarker),
    .command_valid(command_valid),
    .command(command),
    .command_ready(command_ready),
    .code(code),
    .code_length(code_length),
    .prf(prf),
    .sync_symbols(sync_symbols),
    .sfd(sfd),
    .data_symbols(data_symbols),
    .burst(burst),
    .hop(hop),
    .seed(seed),
    .sts_segments(sts_segments),
    .sts_length(sts_length),
    .sts_gap(sts_gap),
    .delays(delays),
    .chains(chains)
  );

  tse_mac_fifo u_mac_fifo (
    .hclk(hclk),
    .hresetn(hresetn),
    .tx_down(tx_down),
    .mac_tdata(mac_tdata),
    .mac_tvalid(mac_tvalid),
    .mac_tlast(mac_tlast),
    .mac_tready(mac_tready),
    .read_clk(packet_clk),
    .read_rst_n(crossing_rst_n),
    .read_pop(mac_pop),
    .read_valid(mac_valid),
    .read_data(mac_data),
    .read_last(mac_last)
  );

  tse_sts_buffer u_sts_buffer (
    .clk(sts_clk),
    .hresetn(hresetn),
    .tx_down(tx_down),
    .sts_tdata(sts_tdata),
    .sts_tvalid(sts_tvalid),
    .sts_tlast(sts_tlast),
    .sts_tready(sts_tready),
    .packet_started(packet_started_event),
    .sts_segments(sts_segments),
    .words(key_words),
    .complete(key_complete),
    .complete_event(key_complete_event),
    .overflow(key_overflow_event),
    .clock_enable(sts_clock_enable),
    .ram_enable(ram_enable),
    .ram_write(ram_write),
    .ram_address(ram_address),
    .ram_write_data(ram_write_data),
    .ram_read_data(ram_read_data),
    .read_clk(packet_clk),
    .read_rst_n(crossing_rst_n),
    .read_pop(key_pop),
    .read_valid(key_valid),
    .read_data(key_data)
  );

  tse_clock_gate u_sts_gate (
    .clk(hclk),
    .enable(sts_clock_enable),
    .test_enable(scan_en),
    .gated_clk(sts_clk)
  );

  // keystream rams, clocked only for an access
  for (genvar r = 0; r < KEY_RAMS; r++) begin : g_ram_clock
    tse_clock_gate u_ram_gate (
      .clk(hclk),
      .enable(ram_enable[r]),
      .test_enable(scan_en),
      .gated_clk(ram_clk[r])
    );
  end

  tse_sram_256x64 u_sts_ram0 (
    .clk(ram_clk[0]),
    .enable(ram_enable[0]),
    .write(ram_write),
    .address(ram_address),
    .write_data(ram_write_data),
    .read_data(ram_read_data[0])
  );

  tse_sram_256x64 u_sts_ram1 (
    .clk(ram_clk[1]),
    .enable(ram_enable[1]),
    .write(ram_write),
    .address(ram_address),
    .write_data(ram_write_data),
    .read_data(ram_read_data[1])
  );

  tse_sram_256x64 u_sts_ram2 (
    .clk(ram_clk[2]),
    .enable(ram_enable[2]),
    .write(ram_write),
    .address(ram_address),
    .write_data(ram_write_data),
    .read_data(ram_read_data[2])
  );

  tse_sram_256x64 u_sts_ram3 (
    .clk(ram_clk[3]),
    .enable(ram_enable[3]),
    .write(ram_write),
    .address(ram_address),
    .write_data(ram_write_data),
    .read_data(ram_read_data[3])
  );

  // crossings
  tse_cfg_cdc u_cfg_cdc (
    .hclk(hclk),
    .hresetn(hresetn),
    .tx_down(tx_down),
    .command_valid(command_valid),
    .command(command),
    .command_ready(command_ready),
    .code(code),
    .code_length(code_length),
    .prf(prf),
    .sync_symbols(sync_symbols),
    .sfd(sfd),
    .data_symbols(data_symbols),
    .burst(burst),
    .hop(hop),
    .seed(seed),
    .sts_segments(sts_segments),
    .sts_length(sts_length),
    .sts_gap(sts_gap),
    .delays(delays),
    .packet_started_event(packet_started_event),
    .packet_done_event(packet_done_event),
    .refused_event(refused_event),
    .mac_underrun_event(mac_underrun_event),
    .mac_length_event(mac_length_event),
    .power_ready_event(power_ready_event),
    .power_off_event(power_off_event),
    .power_timeout_event(power_timeout_event),
    .power_lost_event(power_lost_event),
    .tiles_ready_level(tiles_ready_level),
    .tiles_off_level(tiles_off_level),
    .clk_tx(clk_tx),
    .tx_rst_n(tx_rst_n),
    .hclk_down(hclk_down),
    .packet_clk(packet_clk),
    .power_request(power_request),
    .packet_open(packet_open),
    .packet_clock_request(packet_clock_request),
    .tile_clock_request(tile_clock_request),
    .tiles_ready(tiles_ready),
    .tiles_writable(tiles_writable),
    .tiles_off(tiles_off),
    .power_ready(power_ready),
    .power_off(power_off),
    .power_timeout(power_timeout),
    .power_lost(power_lost),
    .tile_cfg_valid(tile_cfg_valid),
    .tile_cfg_offset(tile_cfg_offset),
    .tile_cfg_phase(tile_cfg_phase),
    .tile_cfg_tap(tile_cfg_tap),
    .tile_cfg_data(tile_cfg_data),
    .start(start),
    .chip_strobe(chip_strobe),
    .cycle_count(cycle_count),
    .packet_code(packet_code),
    .packet_code_length(packet_code_length),
    .packet_prf(packet_prf),
    .packet_sync_symbols(packet_sync_symbols),
    .packet_sfd(packet_sfd),
    .packet_data_symbols(packet_data_symbols),
    .packet_burst(packet_burst),
    .packet_hop(packet_hop),
    .packet_seed(packet_seed),
    .packet_sts_segments(packet_sts_segments),
    .packet_sts_length(packet_sts_length),
    .packet_sts_gap(packet_sts_gap),
    .packet_delays(packet_delays),
    .packet_chains(packet_chains),
    .chain_active(chain_active),
    .packet_done(packet_done),
    .mac_underrun(mac_underrun),
    .mac_length(mac_length),
    .mac_pop(mac_pop),
    .mac_valid(mac_valid),
    .mac_last(mac_last)
  );

  // clk_tx units
  tse_power_ctrl u_power_ctrl (
    .clk(clk_tx),
    .rst_n(tx_rst_n),
    .test_mode(test_mode),
    .pwr_tx_good(pwr_tx_good),
    .power_request(power_request),
    .packet_active(packet_open),
    .tile_clock_request(tile_clock_request),
    .chain_enable(packet_chains),
    .pwr_tx_req(pwr_tx_req),
    .tile_rst_n(tile_rst_n),
    .clamp_open(tile_clamp_open),
    .tile_clock_enable(tile_clock_enable),
    .tiles_ready(tiles_ready),
    .tiles_writable(tiles_writable),
    .tiles_off(tiles_off),
    .power_ready(power_ready),
    .power_off(power_off),
    .power_timeout(power_timeout),
    .power_lost(power_lost)
  );

  // packet logic clock, also open through a reset or an abort
  assign packet_clock_enable = packet_clock_request || !tx_rst_n || hclk_down || dac_clear;

  tse_clock_gate u_packet_gate (
    .clk(clk_tx),
    .enable(packet_clock_enable),
    .test_enable(scan_en),
    .gated_clk(packet_clk)
  );

  tse_sequencer u_sequencer (
    .clk(packet_clk),
    .rst_n(tx_rst_n),
    .abort(hclk_down),
    .chip_strobe(chip_strobe),
    .cycle_count(cycle_count),
    .start(start),
    .code(packet_code),
    .code_length(packet_code_length),
    .prf(packet_prf),
    .sync_symbols(packet_sync_symbols),
    .sfd(packet_sfd),
    .data_symbols(packet_data_symbols),
    .burst(packet_burst),
    .hop(packet_hop),
    .seed(packet_seed),
    .sts_segments(packet_sts_segments),
    .sts_length(packet_sts_length),
    .sts_gap(packet_sts_gap),
    .mac_valid(mac_valid),
    .mac_data(mac_data),
    .mac_last(mac_last),
    .mac_pop(mac_pop),
    .sts_valid(key_valid),
    .sts_data(key_data),
    .sts_pop(key_pop),
    .chip_valid(chip_valid),
    .chip_pulse(chip_pulse),
    .chip_negative(chip_negative),
    .chain_active(chain_active),
    .dac_clear(dac_clear),
    .packet_done(packet_done),
    .ts_first(ts_first),
    .ts_rmarker(ts_rmarker),
    .mac_underrun(mac_underrun),
    .mac_length(mac_length)
  );

  tse_steer u_steer (
    .clk(packet_clk),
    .rst_n(tx_rst_n),
    .delays(packet_delays),
    .chip_valid(chip_valid),
    .chip_pulse(chip_pulse),
    .chip_negative(chip_negative),
    .chain_enable(packet_chains),
    .bcast_valid(bcast_valid),
    .bcast_pulse(bcast_pulse),
    .bcast_negative(bcast_negative)
  );

  // chains: tile clock, clamps and dac row
  assign dac_clock_enable = packet_open || !tx_rst_n || hclk_down || dac_clear;
  assign dac_clear_all = !tx_rst_n || hclk_down || dac_clear;

  for (genvar c = 0; c < NUM_CHAINS; c++) begin : g_chain
    // a chain left out of the packet keeps its dac row stopped while the
    // packet is open, so that its lanes hold the zero of the last clear
    assign dac_chain_enable[c] = dac_clock_enable && (packet_chains[c] || !packet_open);

    tse_clock_gate u_tile_gate (
      .clk(clk_tx),
      .enable(tile_clock_enable[c]),
      .test_enable(scan_en),
      .gated_clk(tile_clk[c])
    );

    tse_clock_gate u_dac_gate (
      .clk(clk_tx),
      .enable(dac_chain_enable[c]),
      .test_enable(scan_en),
      .gated_clk(dac_clk[c])
    );

    tse_iso_clamp u_clamp (
      .clk(dac_clk[c]),
      .clear(dac_clear_all),
      .clamp_open(tile_clamp_open),
      .tile_samples(tile_samples[c]),
      .tile_scan_out(tile_scan_out[c]),
      .dac_data(dac_data[c]),
      .scan_out(scan_out[TILE_SCAN_CHAINS*c +: TILE_SCAN_CHAINS])
    );

    // the tile's clock covers two cycles before a write and four after it
    assert property (@(posedge clk_tx) disable iff (tx_resetn !== 1'b1 || tx_rst_n !== 1'b1)
      !tile_cfg_valid[c] || (tile_clock_enable[c] && $past(tile_clock_enable[c]) && $past(tile_clock_enable[c], 2)));

    assert property (@(posedge clk_tx) disable iff (tx_resetn !== 1'b1 || tx_rst_n !== 1'b1)
      !($past(tile_cfg_valid[c]) || $past(tile_cfg_valid[c], 2) || $past(tile_cfg_valid[c], 3) || $past(tile_cfg_valid[c], 4)) || !tiles_ready || tile_clock_enable[c]);
  end

  tse_tile u_tile0 (
    .clk_tx(tile_clk[0]),
    .tile_rst_n(tile_rst_n),
    .chip_valid(bcast_valid[0]),
    .chip_pulse(bcast_pulse[0]),
    .chip_negative(bcast_negative[0]),
    .cfg_valid(tile_cfg_valid[0]),
    .cfg_offset(tile_cfg_offset),
    .cfg_phase(tile_cfg_phase),
    .cfg_tap(tile_cfg_tap),
    .cfg_data(tile_cfg_data),
    .samples(tile_samples[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(tile_scan_out[0])
  );

  tse_tile u_tile1 (
    .clk_tx(tile_clk[1]),
    .tile_rst_n(tile_rst_n),
    .chip_valid(bcast_valid[1]),
    .chip_pulse(bcast_pulse[1]),
    .chip_negative(bcast_negative[1]),
    .cfg_valid(tile_cfg_valid[1]),
    .cfg_offset(tile_cfg_offset),
    .cfg_phase(tile_cfg_phase),
    .cfg_tap(tile_cfg_tap),
    .cfg_data(tile_cfg_data),
    .samples(tile_samples[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(tile_scan_out[1])
  );

  tse_tile u_tile2 (
    .clk_tx(tile_clk[2]),
    .tile_rst_n(tile_rst_n),
    .chip_valid(bcast_valid[2]),
    .chip_pulse(bcast_pulse[2]),
    .chip_negative(bcast_negative[2]),
    .cfg_valid(tile_cfg_valid[2]),
    .cfg_offset(tile_cfg_offset),
    .cfg_phase(tile_cfg_phase),
    .cfg_tap(tile_cfg_tap),
    .cfg_data(tile_cfg_data),
    .samples(tile_samples[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(tile_scan_out[2])
  );

  tse_tile u_tile3 (
    .clk_tx(tile_clk[3]),
    .tile_rst_n(tile_rst_n),
    .chip_valid(bcast_valid[3]),
    .chip_pulse(bcast_pulse[3]),
    .chip_negative(bcast_negative[3]),
    .cfg_valid(tile_cfg_valid[3]),
    .cfg_offset(tile_cfg_offset),
    .cfg_phase(tile_cfg_phase),
    .cfg_tap(tile_cfg_tap),
    .cfg_data(tile_cfg_data),
    .samples(tile_samples[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(tile_scan_out[3])
  );

  tse_tile u_tile4 (
    .clk_tx(tile_clk[4]),
    .tile_rst_n(tile_rst_n),
    .chip_valid(bcast_valid[4]),
    .chip_pulse(bcast_pulse[4]),
    .chip_negative(bcast_negative[4]),
    .cfg_valid(tile_cfg_valid[4]),
    .cfg_offset(tile_cfg_offset),
    .cfg_phase(tile_cfg_phase),
    .cfg_tap(tile_cfg_tap),
    .cfg_data(tile_cfg_data),
    .samples(tile_samples[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(tile_scan_out[4])
  );

  tse_tile u_tile5 (
    .clk_tx(tile_clk[5]),
    .tile_rst_n(tile_rst_n),
    .chip_valid(bcast_valid[5]),
    .chip_pulse(bcast_pulse[5]),
    .chip_negative(bcast_negative[5]),
    .cfg_valid(tile_cfg_valid[5]),
    .cfg_offset(tile_cfg_offset),
    .cfg_phase(tile_cfg_phase),
    .cfg_tap(tile_cfg_tap),
    .cfg_data(tile_cfg_data),
    .samples(tile_samples[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(tile_scan_out[5])
  );

  tse_tile u_tile6 (
    .clk_tx(tile_clk[6]),
    .tile_rst_n(tile_rst_n),
    .chip_valid(bcast_valid[6]),
    .chip_pulse(bcast_pulse[6]),
    .chip_negative(bcast_negative[6]),
    .cfg_valid(tile_cfg_valid[6]),
    .cfg_offset(tile_cfg_offset),
    .cfg_phase(tile_cfg_phase),
    .cfg_tap(tile_cfg_tap),
    .cfg_data(tile_cfg_data),
    .samples(tile_samples[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(tile_scan_out[6])
  );

  tse_tile u_tile7 (
    .clk_tx(tile_clk[7]),
    .tile_rst_n(tile_rst_n),
    .chip_valid(bcast_valid[7]),
    .chip_pulse(bcast_pulse[7]),
    .chip_negative(bcast_negative[7]),
    .cfg_valid(tile_cfg_valid[7]),
    .cfg_offset(tile_cfg_offset),
    .cfg_phase(tile_cfg_phase),
    .cfg_tap(tile_cfg_tap),
    .cfg_data(tile_cfg_data),
    .samples(tile_samples[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(tile_scan_out[7])
  );

  // dac ports and the top's own chains, stitched after placement
  assign dac0_data = dac_data[0];
  assign dac1_data = dac_data[1];
  assign dac2_data = dac_data[2];
  assign dac3_data = dac_data[3];
  assign dac4_data = dac_data[4];
  assign dac5_data = dac_data[5];
  assign dac6_data = dac_data[6];
  assign dac7_data = dac_data[7];
  assign scan_out[SCAN_CHAINS-1:NUM_CHAINS*TILE_SCAN_CHAINS] = '0;

  // Rules between units. They are disabled by the reset pins as well, because
  // the gate-level runs start every register at random and the domain resets
  // are registers too.

  // the packet starts on the powered tiles with its clock already open
  assert property (@(posedge clk_tx) disable iff (tx_resetn !== 1'b1 || tx_rst_n !== 1'b1)
    !start || (tiles_ready && packet_clock_enable && !chain_active));

  // A tile takes a coefficient a cycle after its window, so a write may reach
  // a tile in a packet only in an abort's drain, whose DAC rows are cleared.
  // The DAC clocks run one cycle past the drain, while the windows still hold
  // its zero chips, so that cycle takes writes too.
  assert property (@(posedge clk_tx) disable iff (tx_resetn !== 1'b1 || tx_rst_n !== 1'b1)
    tile_cfg_valid == '0 || !chain_active || dac_clear_all);

  // clamps and tile clocks follow the power state
  assert property (@(posedge clk_tx) disable iff (tx_resetn !== 1'b1 || tx_rst_n !== 1'b1)
    test_mode || tiles_ready || !tile_clamp_open);

  assert property (@(posedge clk_tx) disable iff (tx_resetn !== 1'b1 || tx_rst_n !== 1'b1)
    test_mode || pwr_tx_req || (tile_clock_enable == '0 && !tile_rst_n));

  // stream words are taken only when they are there
  assert property (@(posedge packet_clk) disable iff (tx_resetn !== 1'b1 || hresetn !== 1'b1 || crossing_rst_n !== 1'b1)
    !key_pop || key_valid);

  assert property (@(posedge packet_clk) disable iff (tx_resetn !== 1'b1 || hresetn !== 1'b1 || crossing_rst_n !== 1'b1 || hclk_down !== 1'b0)
    !mac_pop || mac_valid);

endmodule
