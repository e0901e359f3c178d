module tse_cfg_cdc import tse_pkg::*; (
  input  logic hclk,
  input  logic hresetn,
  input  logic tx_down,
  input  logic command_valid,
  input  logic [COMMAND_BITS-1:0] command,
  output logic command_ready,
  input  logic [CODE_BITS-1:0] code,
  input  logic [1:0] code_length,
  input  logic prf,
  input  logic [9:0] sync_symbols,
  input  logic [15:0] sfd,
  input  logic [11:0] data_symbols,
  input  logic [2:0] burst,
  input  logic [1:0] hop,
  input  logic [14:0] seed,
  input  logic [2:0] sts_segments,
  input  logic [7:0] sts_length,
  input  logic [15:0] sts_gap,
  input  logic [DELAY_BITS*NUM_CHAINS-1:0] delays,
  output logic packet_started_event,
  output logic packet_done_event,
  output logic refused_event,
  output logic mac_underrun_event,
  output logic mac_length_event,
  output logic power_ready_event,
  output logic power_off_event,
  output logic power_timeout_event,
  output logic power_lost_event,
  output logic tiles_ready_level,
  output logic tiles_off_level,

  input  logic clk_tx,
  input  logic tx_rst_n,
  input  logic hclk_down,
  input  logic packet_clk,
  output logic power_request,
  output logic packet_open,
  output logic packet_clock_request,
  output logic [NUM_CHAINS-1:0] tile_clock_request,
  input  logic tiles_ready,
  input  logic tiles_writable,
  input  logic tiles_off,
  input  logic power_ready,
  input  logic power_off,
  input  logic power_timeout,
  input  logic power_lost,
  output logic [NUM_CHAINS-1:0] tile_cfg_valid,
  output logic tile_cfg_offset,
  output logic [5:0] tile_cfg_phase,
  output logic [2:0] tile_cfg_tap,
  output logic [COEF_BITS-1:0] tile_cfg_data,
  output logic start,
  output logic chip_strobe,
  output logic [31:0] cycle_count,
  output logic [CODE_BITS-1:0] packet_code,
  output logic [1:0] packet_code_length,
  output logic packet_prf,
  output logic [9:0] packet_sync_symbols,
  output logic [15:0] packet_sfd,
  output logic [11:0] packet_data_symbols,
  output logic [2:0] packet_burst,
  output logic [1:0] packet_hop,
  output logic [14:0] packet_seed,
  output logic [2:0] packet_sts_segments,
  output logic [7:0] packet_sts_length,
  output logic [15:0] packet_sts_gap,
  output logic [DELAY_BITS*NUM_CHAINS-1:0] packet_delays,
  output logic [NUM_CHAINS-1:0] packet_chains,
  input  logic chain_active,
  input  logic packet_done,
  input  logic mac_underrun,
  input  logic mac_length,
  input  logic mac_pop,
  input  logic mac_valid,
  input  logic mac_last
);

  localparam int NUM_TOGGLES = 9;

  logic queue_full;
  logic crossing_rst_n;
  logic head_valid;
  logic [COMMAND_BITS-1:0] head;
  logic head_pop;
  logic held_valid;
  logic [COMMAND_BITS-1:0] held;
  logic [1:0] held_kind;
  logic [2:0] held_chain;
  logic [5:0] held_phase;
  logic [2:0] held_tap;
  logic [COEF_BITS-1:0] held_data;
  logic held_done;
  logic held_power;
  logic held_tile;
  logic held_start;
  logic tile_ready;
  logic tile_issue;
  logic tile_drop;
  logic start_pop;
  logic start_pending;
  logic start_allowed;
  logic [NUM_CHAINS-1:0] tile_wanted;
  logic [1:0] tile_open_age [NUM_CHAINS];
  logic [2:0] tile_hold [NUM_CHAINS];
  logic [2:0] chip_ring;
  logic [3:1] count_carry;
  logic discard_watch;
  logic started_toggle;
  logic refused_toggle;
  logic done_toggle;
  logic underrun_toggle;
  logic length_toggle;
  logic ready_toggle;
  logic off_toggle;
  logic timeout_toggle;
  logic lost_toggle;
  logic [NUM_TOGGLES-1:0] toggles_synced;
  logic [NUM_TOGGLES-1:0] toggles_delayed;
  logic [NUM_TOGGLES-1:0] toggles_last;
  logic [NUM_TOGGLES-1:0] toggle_events;
  logic [1:0] levels_synced;

  // command queue
  tse_async_fifo #(
    .WIDTH(COMMAND_BITS),
    .DEPTH(QUEUE_DEPTH)
  ) u_queue (
    .write_clk(hclk),
    .write_rst_n(hresetn && !tx_down),
    .write_valid(command_valid),
    .write_data(command),
    .write_full(queue_full),
    .read_clk(clk_tx),
    .read_rst_n(crossing_rst_n),
    .read_pop(head_pop),
    .read_valid(head_valid),
    .read_data(head)
  );

  assign command_ready = !queue_full && !tx_down;

  assign crossing_rst_n = tx_rst_n && !hclk_down;

  // the command is held in a register while it executes, which keeps the
  // queue's read mux out of the decisions below
  assign head_pop = head_valid && !held_valid;

  always_ff @(posedge clk_tx) begin
    if (!crossing_rst_n) begin
      held_valid <= 1'b0;
    end else if (head_pop) begin
      held_valid <= 1'b1;
    end else if (held_done) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_tx) begin
    if (head_pop) begin
      held <= head;
    end
  end

  // executor
  assign {held_kind, held_chain, held_phase, held_tap, held_data} = held;
  assign held_power = held_valid && !start_pending && held_kind == COMMAND_POWER;
  assign held_tile = held_valid && !start_pending && (held_kind == COMMAND_OFFSET || held_kind == COMMAND_COEF);
  assign held_start = held_valid && !start_pending && held_kind == COMMAND_START;
  assign tile_ready = tile_open_age[held_chain] == 2'd2;
  assign tile_issue = held_tile && tiles_writable && tile_ready;
  assign tile_drop = held_tile && !tiles_writable;

  // a start waits for the drain of an aborted packet
  assign start_pop = held_start && !packet_open;
  assign held_done = held_power || tile_issue || tile_drop || start_pop;

  // the power request is the tiles' power state, so hresetn keeps it, and a
  // lost rail drops it, so that only a new PWR write powers the tiles again
  always_ff @(posedge clk_tx) begin
    if (!tx_rst_n || power_lost) begin
      power_request <= 1'b0;
    end else if (held_power) begin
      power_request <= held_data[0];
    end
  end

  // tile clock, opened two cycles ahead of a write and held four after it
  // Only tx_rst_n clears the hold, so that a write already sent to a tile
  // keeps its clock through an hresetn that comes right behind it.
  for (genvar c = 0; c < NUM_CHAINS; c++) begin : g_tile_clock
    assign tile_wanted[c] = (held_tile && tiles_ready && held_chain == 3'(c)) || tile_hold[c] != 3'd0;

    always_ff @(posedge clk_tx) begin
      if (!tx_rst_n) begin
        tile_clock_request[c] <= 1'b0;
        tile_open_age[c] <= 2'd0;
        tile_hold[c] <= 3'd0;
      end else begin
        tile_clock_request[c] <= tile_wanted[c];
        if (!tile_clock_request[c]) begin
          tile_open_age[c] <= 2'd0;
        end else if (tile_open_age[c] != 2'd2) begin
          tile_open_age[c] <= tile_open_age[c] + 2'd1;
        end
        if (tile_issue && held_chain == 3'(c)) begin
          tile_hold[c] <= 3'd4;
        end else if (tile_hold[c] != 3'd0) begin
          tile_hold[c] <= tile_hold[c] - 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk_tx) begin
    if (!crossing_rst_n) begin
      tile_cfg_valid <= '0;
    end else if (tile_issue) begin
      tile_cfg_valid <= NUM_CHAINS'(1) << held_chain;
    end else begin
      tile_cfg_valid <= '0;
    end
  end

  always_ff @(posedge clk_tx) begin
    if (!tx_rst_n) begin
      tile_cfg_offset <= 1'b0;
      tile_cfg_phase <= '0;
      tile_cfg_tap <= '0;
      tile_cfg_data <= '0;
    end else if (tile_issue) begin
      tile_cfg_offset <= held_kind == COMMAND_OFFSET;
      tile_cfg_phase <= held_phase;
      tile_cfg_tap <= held_tap;
      tile_cfg_data <= held_data;
    end
  end

  // start: the packet clock opens, then the start goes out or is refused
  assign start_allowed = start_pending && tiles_ready && power_request;

  always_ff @(posedge clk_tx) begin
    if (!crossing_rst_n) begin
      start_pending <= 1'b0;
      start <= 1'b0;
    end else begin
      start_pending <= start_pop;
      start <= start_allowed;
    end
  end

  always_ff @(posedge clk_tx) begin
    if (!tx_rst_n) begin
      packet_open <= 1'b0;
    end else begin
      packet_open <= start_pop || start_pending || start || chain_active;
    end
  end

  // the captured configuration is held data for the crossing, taken when
  // the start command has left the queue
  always_ff @(posedge packet_clk) begin
    if (!tx_rst_n) begin
      packet_code <= '0;
      packet_code_length <= '0;
      packet_prf <= 1'b0;
      packet_sync_symbols <= '0;
      packet_sfd <= '0;
      packet_data_symbols <= '0;
      packet_burst <= '0;
      packet_hop <= '0;
      packet_seed <= '0;
      packet_sts_segments <= '0;
      packet_sts_length <= '0;
      packet_sts_gap <= '0;
      packet_delays <= '0;
    end else if (start_allowed) begin
      packet_code <= code;
      packet_code_length <= code_length;
      packet_prf <= prf;
      packet_sync_symbols <= sync_symbols;
      packet_sfd <= sfd;
      packet_data_symbols <= data_symbols;
      packet_burst <= burst;
      packet_hop <= hop;
      packet_seed <= seed;
      packet_sts_segments <= sts_segments;
      packet_sts_length <= sts_length;
      packet_sts_gap <= sts_gap;
      packet_delays <= delays;
    end
  end

  // The chain enables come with the start command and are taken as it
  // leaves the queue, so that they are in place when packet_open opens the
  // clocks. They are taken also in the first cycle of a crossing reset, in
  // which the start still opens packet_open for a cycle.
  always_ff @(posedge clk_tx) begin
    if (start_pop) begin
      packet_chains <= held_data[NUM_CHAINS-1:0];
    end
  end

  // the sequencer discards mac words after an underrun or a missing tlast up
  // to the next tlast, also after the packet, so its clock stays open then
  always_ff @(posedge packet_clk) begin
    if (!crossing_rst_n) begin
      discard_watch <= 1'b0;
    end else if (mac_pop && mac_valid && mac_last) begin
      discard_watch <= 1'b0;
    end else if (mac_underrun || mac_length) begin
      discard_watch <= 1'b1;
    end
  end

  assign packet_clock_request = packet_open || discard_watch;

  // cycle counter and chip strobe
  // the carry into each byte of the count is registered a cycle ahead, so
  // that every byte is an 8-bit increment
  always_ff @(posedge clk_tx) begin
    if (!tx_rst_n) begin
      cycle_count[7:0] <= '0;
      chip_ring <= 3'b001;
    end else begin
      cycle_count[7:0] <= cycle_count[7:0] + 8'd1;
      chip_ring <= {chip_ring[1:0], chip_ring[2]};
    end
  end

  for (genvar b = 1; b < 4; b++) begin : g_count_byte
    always_ff @(posedge clk_tx) begin
      if (!tx_rst_n) begin
        cycle_count[8*b +: 8] <= '0;
        count_carry[b] <= 1'b0;
      end else begin
        cycle_count[8*b +: 8] <= cycle_count[8*b +: 8] + {7'd0, count_carry[b]};
        count_carry[b] <= cycle_count[8*b-1:0] == {{(8*b-1){1'b1}}, 1'b0};
      end
    end
  end

  assign chip_strobe = chip_ring[0];

  // event toggles
  always_ff @(posedge clk_tx) begin
    if (!crossing_rst_n) begin
      started_toggle <= 1'b0;
      refused_toggle <= 1'b0;
      ready_toggle <= 1'b0;
      off_toggle <= 1'b0;
      timeout_toggle <= 1'b0;
      lost_toggle <= 1'b0;
    end else begin
      started_toggle <= started_toggle ^ start_allowed;
      refused_toggle <= refused_toggle ^ (start_pending && !start_allowed);
      ready_toggle <= ready_toggle ^ power_ready;
      off_toggle <= off_toggle ^ power_off;
      timeout_toggle <= timeout_toggle ^ power_timeout;
      lost_toggle <= lost_toggle ^ power_lost;
    end
  end

  always_ff @(posedge packet_clk) begin
    if (!crossing_rst_n) begin
      done_toggle <= 1'b0;
      underrun_toggle <= 1'b0;
      length_toggle <= 1'b0;
    end else begin
      done_toggle <= done_toggle ^ packet_done;
      underrun_toggle <= underrun_toggle ^ mac_underrun;
      length_toggle <= length_toggle ^ mac_length;
    end
  end

  // events in hclk
  tse_sync #(
    .WIDTH(NUM_TOGGLES)
  ) u_event_sync (
    .clk(hclk),
    .rst_n(hresetn && !tx_down),
    .d({lost_toggle, timeout_toggle, off_toggle, ready_toggle, length_toggle, underrun_toggle, refused_toggle, done_toggle, started_toggle}),
    .q(toggles_synced)
  );

  // a clk_tx reset clears the toggles one cycle after the register that
  // tx_down comes from, so the extra stage lets tx_down arrive no later than
  // that change, which it then masks
  always_ff @(posedge hclk) begin
    if (!hresetn || tx_down) begin
      toggles_delayed <= '0;
      toggles_last <= '0;
    end else begin
      toggles_delayed <= toggles_synced;
      toggles_last <= toggles_delayed;
    end
  end

  assign toggle_events = (toggles_delayed ^ toggles_last) & {NUM_TOGGLES{!tx_down}};
  assign {power_lost_event, power_timeout_event, power_off_event, power_ready_event, mac_length_event, mac_underrun_event, refused_event, packet_done_event, packet_started_event} = toggle_events;

  // the levels follow the clk_tx state also through hresetn, so that the
  // first transfer after it sees the tiles as they are
  tse_sync #(
    .WIDTH(2)
  ) u_level_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d({tiles_off, tiles_ready}),
    .q(levels_synced)
  );

  assign tiles_ready_level = levels_synced[0] && !tx_down;
  assign tiles_off_level = levels_synced[1] && !tx_down;

endmodule
