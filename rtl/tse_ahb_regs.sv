module tse_ahb_regs import tse_pkg::*; (
  input  logic hclk,
  input  logic hresetn,
  input  logic ahb_hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0] ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic ahb_hready,
  input  logic [15:0] ahb_haddr,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic irq,
  input  logic tx_down,
  input  logic tiles_ready,
  input  logic tiles_off,
  input  logic [10:0] key_words,
  input  logic key_complete,
  input  logic key_complete_event,
  input  logic packet_done_event,
  input  logic refused_event,
  input  logic mac_underrun_event,
  input  logic mac_length_event,
  input  logic key_overflow_event,
  input  logic power_ready_event,
  input  logic power_off_event,
  input  logic power_timeout_event,
  input  logic power_lost_event,
  input  logic [31:0] ts_first,
  input  logic [31:0] ts_rmarker,
  output logic command_valid,
  output logic [COMMAND_BITS-1:0] command,
  input  logic command_ready,
  output logic [CODE_BITS-1:0] code,
  output logic [1:0] code_length,
  output logic prf,
  output logic [9:0] sync_symbols,
  output logic [15:0] sfd,
  output logic [11:0] data_symbols,
  output logic [2:0] burst,
  output logic [1:0] hop,
  output logic [14:0] seed,
  output logic [2:0] sts_segments,
  output logic [7:0] sts_length,
  output logic [15:0] sts_gap,
  output logic [DELAY_BITS*NUM_CHAINS-1:0] delays,
  output logic [NUM_CHAINS-1:0] chains
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_ACCESS,
    PHASE_QUEUE_LATCH,
    PHASE_QUEUE_WAIT,
    PHASE_ERROR_FIRST,
    PHASE_ERROR_SECOND
  } phase_t;

  typedef enum logic [4:0] {
    REG_NONE,
    REG_ID,
    REG_PWR,
    REG_START,
    REG_STATUS,
    REG_IRQ_STATUS,
    REG_IRQ_ENABLE,
    REG_TS_FIRST,
    REG_TS_RMARKER,
    REG_PREAMBLE,
    REG_SFD,
    REG_DATA,
    REG_SEED,
    REG_STS,
    REG_DELAY,
    REG_OFFSET,
    REG_CODE,
    REG_COEF
  } register_t;

  localparam logic [8:0] COEF_COUNT_FULL = 9'(COEF_WRITES);

  logic take;
  register_t decoded;
  logic read_only;
  logic locked;
  logic tile_write;
  logic queued;
  logic busy_now;
  logic address_error;
  phase_t phase;
  register_t selected;
  logic write;
  logic [13:2] address;
  logic [2:0] index;
  logic start_blocked;
  logic key_complete_seen;
  logic [10:0] key_words_seen;
  logic [COEF_BITS-1:0] queued_data;
  logic [2:0] effective_segments;
  logic [10:0] key_needed;
  logic key_ready;
  logic queue_error;
  logic queue_skip;
  logic queue_push;
  logic queue_done;
  logic start_push;
  logic read_access;
  logic write_access;
  logic [31:0] read_value;
  logic [1:0] command_kind;
  logic [2:0] command_chain;
  logic [COEF_BITS-1:0] command_data;

  logic busy;
  logic power_on;
  logic [7:0][31:0] code_words;
  logic [NUM_CHAINS-1:0][DELAY_BITS-1:0] delay_words;
  logic [IRQ_BITS-1:0] irq_status;
  logic [IRQ_BITS-1:0] irq_enable;
  logic [IRQ_BITS-1:0] irq_events;
  logic [IRQ_BITS-1:0] irq_clear;
  logic tx_down_last;
  logic [31:0] ts_first_held;
  logic [31:0] ts_rmarker_held;
  logic [5:0] offsets [NUM_CHAINS];
  logic [8:0] coef_count [NUM_CHAINS];
  logic [NUM_CHAINS-1:0] coef_valid;
  logic chains_hit;
  logic chains_taken;
  logic chains_selected;
  logic [31:0] chains_value;

  // address phase
  assign take = ahb_hsel && ahb_htrans[1] && ahb_hready;

  always_comb begin
    decoded = REG_NONE;
    if (ahb_haddr[15:14] == 2'b10) begin
      if (ahb_haddr[10:5] < 6'(NUM_PHASES) && ahb_haddr[4:2] < 3'(FIR_SPAN)) begin
        decoded = REG_COEF;
      end
    end else if (ahb_haddr[15:9] == '0) begin
      case (ahb_haddr[8:5])
        4'h0: begin
          case (ahb_haddr[4:2])
            3'd0: decoded = REG_ID;
            3'd1: decoded = REG_PWR;
            3'd2: decoded = REG_START;
            3'd3: decoded = REG_STATUS;
            3'd4: decoded = REG_IRQ_STATUS;
            3'd5: decoded = REG_IRQ_ENABLE;
            3'd6: decoded = REG_TS_FIRST;
            default: decoded = REG_TS_RMARKER;
          endcase
        end
        4'h1: begin
          case (ahb_haddr[4:2])
            3'd0: decoded = REG_PREAMBLE;
            3'd1: decoded = REG_SFD;
            3'd2: decoded = REG_DATA;
            3'd3: decoded = REG_SEED;
            3'd4: decoded = REG_STS;
            default: decoded = REG_NONE;
          endcase
        end
        4'h2: decoded = REG_DELAY;
        4'h3: decoded = REG_OFFSET;
        4'h8: decoded = REG_CODE;
        default: decoded = REG_NONE;
      endcase
    end
  end

  // a start leaving in this cycle already counts as busy for the next address
  assign busy_now = busy || start_push;
  assign read_only = decoded inside {REG_ID, REG_STATUS, REG_TS_FIRST, REG_TS_RMARKER};
  assign locked = decoded inside {REG_PREAMBLE, REG_SFD, REG_DATA, REG_SEED, REG_STS, REG_DELAY, REG_CODE};
  assign tile_write = decoded inside {REG_OFFSET, REG_COEF};
  assign queued = decoded inside {REG_PWR, REG_START, REG_OFFSET, REG_COEF};
  // CHAINS is decoded beside the register map and overrides its error
  assign chains_hit = ahb_haddr == 16'h0034 && ahb_hsize == 3'b010;
  assign chains_taken = take && chains_hit && !(ahb_hwrite && busy_now);
  assign address_error = decoded == REG_NONE || ahb_hsize != 3'b010 || ahb_haddr[1:0] != 2'b00 || (ahb_hwrite && (read_only || (locked && busy_now) || (tile_write && (!tiles_ready || busy_now))));

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase <= PHASE_IDLE;
    end else if (take) begin
      if (chains_taken) begin
        phase <= PHASE_ACCESS;
      end else if (address_error) begin
        phase <= PHASE_ERROR_FIRST;
      end else if (ahb_hwrite && queued) begin
        phase <= PHASE_QUEUE_LATCH;
      end else begin
        phase <= PHASE_ACCESS;
      end
    end else begin
      case (phase)
        PHASE_QUEUE_LATCH: phase <= PHASE_QUEUE_WAIT;
        PHASE_QUEUE_WAIT: begin
          if (queue_error) begin
            phase <= PHASE_ERROR_SECOND;
          end else if (queue_done) begin
            phase <= PHASE_IDLE;
          end
        end
        PHASE_ERROR_FIRST: phase <= PHASE_ERROR_SECOND;
        default: phase <= PHASE_IDLE;
      endcase
    end
  end

  // the keystream state is taken in the address phase, where a tlast of the
  // same cycle is not yet counted, and its needed length later, so that an
  // STS write just ahead of the start counts
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      selected <= REG_NONE;
      write <= 1'b0;
      address <= '0;
      start_blocked <= 1'b0;
      key_complete_seen <= 1'b0;
      key_words_seen <= '0;
    end else if (take) begin
      selected <= decoded;
      write <= ahb_hwrite;
      address <= ahb_haddr[13:2];
      start_blocked <= tx_down || !tiles_ready || busy_now;
      key_complete_seen <= key_complete;
      key_words_seen <= key_words;
    end
  end

  assign index = address[4:2];

  // data phase
  assign read_access = phase == PHASE_ACCESS && !write;
  assign write_access = phase == PHASE_ACCESS && write;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      queued_data <= '0;
    end else if (phase == PHASE_QUEUE_LATCH) begin
      queued_data <= ahb_hwdata[COEF_BITS-1:0];
    end
  end

  assign effective_segments = sts_segments[2] ? 3'd4 : sts_segments;
  assign key_needed = effective_segments * ({3'd0, sts_length} + 11'd1);
  assign key_ready = effective_segments == 3'd0 || (key_complete_seen && key_words_seen == key_needed);

  assign queue_error = (selected == REG_OFFSET && queued_data[5:0] >= 6'(NUM_PHASES)) || (selected == REG_START && queued_data[0] && (start_blocked || !key_ready));
  assign queue_skip = selected == REG_START && !queued_data[0];
  assign queue_push = phase == PHASE_QUEUE_WAIT && !queue_error && !queue_skip && command_ready;
  assign queue_done = phase == PHASE_QUEUE_WAIT && !queue_error && (queue_skip || command_ready);
  assign start_push = queue_push && selected == REG_START;

  assign ahb_hreadyout = !(phase == PHASE_QUEUE_LATCH || phase == PHASE_ERROR_FIRST || (phase == PHASE_QUEUE_WAIT && !queue_done));
  assign ahb_hresp = phase == PHASE_ERROR_FIRST || phase == PHASE_ERROR_SECOND || (phase == PHASE_QUEUE_WAIT && queue_error);

  // queued writes
  always_comb begin
    case (selected)
      REG_PWR: command_kind = COMMAND_POWER;
      REG_OFFSET: command_kind = COMMAND_OFFSET;
      REG_COEF: command_kind = COMMAND_COEF;
      default: command_kind = COMMAND_START;
    endcase
  end

  assign command_chain = selected == REG_COEF ? address[13:11] : index;
  assign command_valid = queue_push;
  // A START carries the chain enables in its queue word, so the packet never
  // reads CHAINS across the crossing, where hresetn could be changing it.
  assign command_data = selected == REG_START ? COEF_BITS'(chains) : queued_data;
  assign command = {command_kind, command_chain, address[10:5], address[4:2], command_data};

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      power_on <= 1'b0;
    end else if (queue_push && selected == REG_PWR) begin
      power_on <= queued_data[0];
    end
  end

  for (genvar c = 0; c < NUM_CHAINS; c++) begin : g_chain
    always_ff @(posedge hclk) begin
      if (!hresetn) begin
        offsets[c] <= '0;
      end else if (queue_push && selected == REG_OFFSET && index == 3'(c)) begin
        offsets[c] <= queued_data[5:0];
      end
    end

    // accepted coefficient writes since the offset write or the power-up
    always_ff @(posedge hclk) begin
      if (!hresetn || !tiles_ready) begin
        coef_count[c] <= '0;
      end else if (queue_push && selected == REG_OFFSET && index == 3'(c)) begin
        coef_count[c] <= '0;
      end else if (queue_push && selected == REG_COEF && address[13:11] == 3'(c) && coef_count[c] != COEF_COUNT_FULL) begin
        coef_count[c] <= coef_count[c] + 9'd1;
      end
    end

    assign coef_valid[c] = coef_count[c] == COEF_COUNT_FULL;
  end

  always_ff @(posedge hclk) begin
    if (!hresetn || tx_down) begin
      busy <= 1'b0;
    end else if (start_push) begin
      busy <= 1'b1;
    end else if (packet_done_event || refused_event) begin
      busy <= 1'b0;
    end
  end

  // stamps, held data qualified by the done event
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ts_first_held <= '0;
      ts_rmarker_held <= '0;
    end else if (packet_done_event) begin
      ts_first_held <= ts_first;
      ts_rmarker_held <= ts_rmarker;
    end
  end

  // chain enables, locked like the packet registers
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      chains_selected <= 1'b0;
    end else if (take) begin
      chains_selected <= chains_hit;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      chains <= '1;
    end else if (write_access && chains_selected) begin
      chains <= ahb_hwdata[NUM_CHAINS-1:0];
    end
  end

  // plain registers
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      code_words <= '0;
      code_length <= '0;
      prf <= 1'b0;
      sync_symbols <= '0;
      sfd <= '0;
      data_symbols <= '0;
      burst <= '0;
      hop <= '0;
      seed <= '0;
      sts_segments <= '0;
      sts_length <= '0;
      sts_gap <= '0;
      delay_words <= '0;
      irq_enable <= '0;
    end else if (write_access) begin
      case (selected)
        REG_PREAMBLE: begin
          code_length <= ahb_hwdata[1:0];
          prf <= ahb_hwdata[2];
          sync_symbols <= ahb_hwdata[13:4];
        end
        REG_SFD: sfd <= ahb_hwdata[15:0];
        REG_DATA: begin
          data_symbols <= ahb_hwdata[11:0];
          burst <= ahb_hwdata[14:12];
          hop <= ahb_hwdata[17:16];
        end
        REG_SEED: seed <= ahb_hwdata[14:0];
        REG_STS: begin
          sts_segments <= ahb_hwdata[2:0];
          sts_length <= ahb_hwdata[15:8];
          sts_gap <= ahb_hwdata[31:16];
        end
        REG_DELAY: delay_words[index] <= ahb_hwdata[DELAY_BITS-1:0];
        REG_CODE: code_words[index] <= ahb_hwdata;
        REG_IRQ_ENABLE: irq_enable <= ahb_hwdata[IRQ_BITS-1:0];
        default: begin
        end
      endcase
    end
  end

  assign delays = delay_words;

  // chip 127 does not exist, its field is kept for read back only
  assign code = CODE_BITS'(code_words);

  // interrupt
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      tx_down_last <= 1'b0;
    end else begin
      tx_down_last <= tx_down;
    end
  end

  assign irq_events = {key_complete_event, tx_down && !tx_down_last, power_lost_event, power_timeout_event, power_off_event, power_ready_event, key_overflow_event, mac_length_event, mac_underrun_event, refused_event, packet_done_event};
  assign irq_clear = write_access && selected == REG_IRQ_STATUS ? ahb_hwdata[IRQ_BITS-1:0] : '0;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
    end
  end

  assign irq = |(irq_status & irq_enable);

  // read data
  always_comb begin
    case (selected)
      REG_ID: read_value = CHIP_ID;
      REG_PWR: read_value = {31'd0, power_on};
      REG_STATUS: read_value = {5'd0, key_words, coef_valid & {NUM_CHAINS{tiles_ready}}, 3'd0, tiles_off, !tx_down, key_complete, busy, tiles_ready};
      REG_IRQ_STATUS: read_value = {{(32 - IRQ_BITS){1'b0}}, irq_status};
      REG_IRQ_ENABLE: read_value = {{(32 - IRQ_BITS){1'b0}}, irq_enable};
      REG_TS_FIRST: read_value = ts_first_held;
      REG_TS_RMARKER: read_value = ts_rmarker_held;
      REG_PREAMBLE: read_value = {18'd0, sync_symbols, 1'b0, prf, code_length};
      REG_SFD: read_value = {16'd0, sfd};
      REG_DATA: read_value = {14'd0, hop, 1'b0, burst, data_symbols};
      REG_SEED: read_value = {17'd0, seed};
      REG_STS: read_value = {sts_gap, sts_length, 5'd0, sts_segments};
      REG_DELAY: read_value = {{(32 - DELAY_BITS){1'b0}}, delay_words[index]};
      REG_OFFSET: read_value = {26'd0, offsets[index]};
      REG_CODE: read_value = code_words[index];
      default: read_value = '0;
    endcase
  end

  assign chains_value = chains_selected ? 32'(chains) : '0;
  assign ahb_hrdata = read_access ? read_value | chains_value : '0;

  assert property (@(posedge hclk) disable iff (!hresetn)
    !$past(phase == PHASE_ERROR_FIRST) || (phase == PHASE_ERROR_SECOND && ahb_hresp && ahb_hreadyout));

  assert property (@(posedge hclk) disable iff (!hresetn)
    !command_valid || command_ready);

endmodule
