module tse_power_ctrl import tse_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic pwr_tx_good,
  input  logic power_request,
  input  logic packet_active,
  input  logic [NUM_CHAINS-1:0] tile_clock_request,
  input  logic [NUM_CHAINS-1:0] chain_enable,
  output logic pwr_tx_req,
  output logic tile_rst_n,
  output logic clamp_open,
  output logic [NUM_CHAINS-1:0] tile_clock_enable,
  output logic tiles_ready,
  output logic tiles_writable,
  output logic tiles_off,
  output logic power_ready,
  output logic power_off,
  output logic power_timeout,
  output logic power_lost
);

  typedef enum logic [2:0] {
    STATE_OFF,
    STATE_UP,
    STATE_RESET,
    STATE_RELEASE,
    STATE_ON,
    STATE_DOWN
  } state_t;

  // the pmic has the bound from the change of pwr_tx_req, and its answer
  // takes up to three more cycles through the synchronizer to the state
  localparam logic [11:0] TIMEOUT_DWELL = 12'(POWER_BOUND_CYCLES + 3);

  state_t state;
  state_t next_state;
  state_t previous_state;
  logic entry;
  logic good;
  logic [11:0] dwell;
  logic dwell_end;
  logic dwell_full;
  logic dwell_carry;
  logic request;
  logic settled;
  logic powered;
  logic waiting;

  // the rail counts as up until the synchronizer has seen the pin, so that
  // DOWN cannot reach OFF early
  tse_sync #(
    .RESET_VALUE(1'b1)
  ) u_good_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(pwr_tx_good),
    .q(good)
  );

  // power sequence
  assign powered = state == STATE_RESET || state == STATE_RELEASE || state == STATE_ON;

  always_comb begin
    next_state = state;
    case (state)
      STATE_OFF: begin
        if (power_request && !good) begin
          next_state = STATE_UP;
        end
      end
      STATE_UP: begin
        if (good) begin
          next_state = power_request ? STATE_RESET : STATE_DOWN;
        end
      end
      STATE_RESET: begin
        if (!good) begin
          next_state = STATE_DOWN;
        end else if (dwell_end) begin
          next_state = STATE_RELEASE;
        end
      end
      STATE_RELEASE: begin
        if (!good) begin
          next_state = STATE_DOWN;
        end else if (dwell_end) begin
          next_state = STATE_ON;
        end
      end
      STATE_ON: begin
        if (!good || (!power_request && !packet_active)) begin
          next_state = STATE_DOWN;
        end
      end
      default: begin
        if (!good && settled) begin
          next_state = STATE_OFF;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_DOWN;
    end else begin
      state <= next_state;
    end
  end

  // dwell in the state
  // the dwell restarts from the registered state, which keeps the state
  // decision out of the counter, so it is valid from the second cycle in a
  // state, and it stops past the timeout, so that the timeout fires once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_state <= STATE_DOWN;
    end else begin
      previous_state <= state;
    end
  end

  assign entry = state != previous_state;

  always_ff @(posedge clk) begin
    if (!rst_n || entry) begin
      dwell <= 12'd1;
      dwell_carry <= 1'b0;
      dwell_full <= 1'b0;
    end else if (!dwell_full) begin
      // the carry into the upper bits is registered a cycle ahead
      dwell[3:0] <= dwell[3:0] + 4'd1;
      dwell[11:4] <= dwell[11:4] + {7'd0, dwell_carry};
      dwell_carry <= dwell[3:0] == 4'he;
      dwell_full <= dwell == TIMEOUT_DWELL;
    end
  end

  // A request that tx_resetn withdrew can still be answered, so after the
  // reset DOWN takes a low rail as the end of the handshake only once the
  // pmic's bound has passed. The dwell runs from the release, as the reset
  // leaves the state in DOWN.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled <= 1'b0;
    end else if (dwell == 12'(POWER_BOUND_CYCLES)) begin
      settled <= 1'b1;
    end
  end

  // the end of RESET and RELEASE is found a cycle ahead
  always_ff @(posedge clk) begin
    if (!rst_n || entry) begin
      dwell_end <= 1'b0;
    end else begin
      dwell_end <= (state == STATE_RESET && dwell == 12'(TILE_RESET_CYCLES - 2)) || (state == STATE_RELEASE && dwell == 12'(TILE_RELEASE_CYCLES - 2));
    end
  end

  // pins, enables and levels for hclk, registered with the state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      tile_rst_n <= 1'b0;
      tiles_ready <= 1'b0;
      tiles_off <= 1'b0;
      tile_clock_enable <= '0;
    end else begin
      request <= next_state != STATE_OFF && next_state != STATE_DOWN;
      tile_rst_n <= next_state == STATE_RELEASE || next_state == STATE_ON;
      tiles_ready <= next_state == STATE_ON;
      tiles_off <= next_state == STATE_OFF;
      if (next_state == STATE_RESET || next_state == STATE_RELEASE) begin
        tile_clock_enable <= '1;
      end else if (next_state == STATE_ON) begin
        tile_clock_enable <= tile_clock_request | ({NUM_CHAINS{packet_active}} & chain_enable);
      end else begin
        tile_clock_enable <= '0;
      end
    end
  end

  // a tile write goes out only if the tiles stay on for the next cycle
  assign tiles_writable = tiles_ready && next_state == STATE_ON;

  // test mode keeps the supply up and follows the raw rail for the clamps
  assign pwr_tx_req = request || test_mode;

  // the clamps close in the same cycle as the synchronized rail falls
  assign clamp_open = test_mode ? pwr_tx_good : tiles_ready && good;

  // status and events
  assign waiting = state == STATE_UP || state == STATE_DOWN;
  assign power_ready = state != STATE_ON && next_state == STATE_ON;
  assign power_off = state != STATE_OFF && next_state == STATE_OFF;
  assign power_timeout = waiting && !entry && !dwell_full && dwell == TIMEOUT_DWELL;
  assign power_lost = powered && !good;

endmodule
