module tse_sequencer import tse_pkg::*; (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         abort,
  input  logic         chip_strobe,
  input  logic [31:0]  cycle_count,
  input  logic         start,
  input  logic [253:0] code,
  input  logic [1:0]   code_length,
  input  logic         prf,
  input  logic [9:0]   sync_symbols,
  input  logic [15:0]  sfd,
  input  logic [11:0]  data_symbols,
  input  logic [2:0]   burst,
  input  logic [1:0]   hop,
  input  logic [14:0]  seed,
  input  logic [2:0]   sts_segments,
  input  logic [7:0]   sts_length,
  input  logic [15:0]  sts_gap,
  input  logic         mac_valid,
  input  logic [31:0]  mac_data,
  input  logic         mac_last,
  output logic         mac_pop,
  input  logic         sts_valid,
  input  logic [63:0]  sts_data,
  output logic         sts_pop,
  output logic         chip_valid,
  output logic         chip_pulse,
  output logic         chip_negative,
  output logic         chain_active,
  output logic         dac_clear,
  output logic         packet_done,
  output logic [31:0]  ts_first,
  output logic [31:0]  ts_rmarker,
  output logic         mac_underrun,
  output logic         mac_length
);

  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    SYNC,
    SFD,
    DATA,
    GAP,
    STS,
    DRAIN
  } section_t;

  section_t    section;
  section_t    next_section;
  section_t    sts_entry;
  section_t    after_data;
  section_t    after_sfd;
  logic [1:0]  strobe_delayed;
  logic        head_cycle;
  logic        step;
  logic        init;
  logic        unit_ending;
  logic        unit_last;
  logic        section_end;
  logic        drain_over;
  logic        closing;
  logic        aborting;
  logic        abort_entry;
  logic [15:0] count;
  logic [15:0] count_next;
  logic [15:0] count_limit;
  logic        count_last;
  logic [8:0]  sts_words;
  logic [2:0]  segment;
  logic [2:0]  segment_total;
  logic        segment_last;
  logic        next_pulse;
  logic        next_negative;
  logic        first_tag;
  logic        first_out;
  logic        marker_tag;
  logic        marker_out;

  logic        preamble_pulse;
  logic        preamble_negative;
  logic        preamble_last;
  logic        bpm_pulse;
  logic        bpm_negative;
  logic        bpm_first;
  logic        bpm_last;
  logic        sts_pulse;
  logic        sts_negative;
  logic        sts_last;

  logic        symbol_head;
  logic        word_first;
  logic        mac_present;
  logic        word_open;
  logic        symbol_data;
  logic        take;
  logic        underrun;
  logic        mute;
  logic        discard_pop;
  logic [7:0]  last_index;
  logic        last_word;
  logic [29:0] mac_held;
  logic [31:0] held_bits;
  logic [1:0]  symbol_bits;
  logic        mac_ok;
  logic        mac_closed;
  logic        mac_discard;

  // chip phase
  // The chip registers load in the cycle before the strobe, so that the
  // steering registers take them with chip_valid. The head of a symbol is
  // the cycle after the strobe, once the counts have settled.
  always_ff @(posedge clk) begin
    strobe_delayed <= {strobe_delayed[0], chip_strobe};
  end

  assign chip_valid = chip_strobe;
  assign head_cycle = strobe_delayed[0];
  assign step = strobe_delayed[1] && section != IDLE && section != LEAD;
  assign init = chip_strobe && section == LEAD;

  // end of the current symbol, pulse or chip
  always_comb begin
    case (section)
      SYNC: unit_ending = preamble_last;
      SFD: unit_ending = preamble_last;
      DATA: unit_ending = bpm_last;
      STS: unit_ending = sts_last;
      default: unit_ending = 1'b1;
    endcase
  end

  assign section_end = unit_last && count_last;

  // empty sections are left out
  assign segment_total = sts_segments[2] ? 3'd4 : sts_segments;
  assign segment_last = segment + 3'd1 == segment_total;
  assign sts_entry = sts_gap != 16'd0 ? GAP : STS;
  assign after_data = segment_total != 3'd0 ? sts_entry : DRAIN;
  assign after_sfd = data_symbols != 12'd0 ? DATA : after_data;

  always_comb begin
    case (section)
      LEAD: next_section = sync_symbols != 10'd0 ? SYNC : SFD;
      SYNC: next_section = SFD;
      SFD: next_section = after_sfd;
      DATA: next_section = after_data;
      GAP: next_section = STS;
      STS: next_section = segment_last ? DRAIN : sts_entry;
      default: next_section = IDLE;
    endcase
  end

  // packet control
  // An abort turns the packet into a drain of zero chips, which flushes the
  // chip history and the tile windows. It enters the drain on a strobe, as a
  // start does, so that the registered end flags settle before the next step.
  assign abort_entry = abort && chip_strobe && section != IDLE && !aborting;
  assign drain_over = chip_strobe && section == IDLE && chain_active;
  assign closing = head_cycle && section == IDLE && chain_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      section <= IDLE;
    end else if (abort_entry) begin
      section <= DRAIN;
    end else if (start) begin
      section <= LEAD;
    end else if (init || (step && section_end)) begin
      section <= next_section;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aborting <= 1'b0;
    end else if (abort_entry) begin
      aborting <= 1'b1;
    end else if (closing) begin
      aborting <= 1'b0;
    end
  end

  assign dac_clear = abort || aborting;

  // the clock stops after closing, so every pulse output is low by then
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_active <= 1'b0;
      packet_done <= 1'b0;
    end else begin
      packet_done <= drain_over && !aborting && !abort;
      if (start) begin
        chain_active <= 1'b1;
      end else if (closing) begin
        chain_active <= 1'b0;
      end
    end
  end

  // symbols, gap chips, pulses or drain chips of the section
  assign sts_words = {1'b0, sts_length} + 9'd1;

  always_comb begin
    case (section)
      SYNC: count_limit = {6'd0, sync_symbols};
      SFD: count_limit = 16'd8;
      DATA: count_limit = {4'd0, data_symbols};
      GAP: count_limit = sts_gap;
      STS: count_limit = {1'b0, sts_words, 6'd0};
      default: count_limit = 16'(DRAIN_CHIPS);
    endcase
  end

  assign count_next = count + 16'd1;

  // counts move only on a step, so their terminal compares are registered
  always_ff @(posedge clk) begin
    unit_last <= unit_ending;
    count_last <= count_next == count_limit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || init || abort_entry) begin
      count <= '0;
    end else if (step && section_end) begin
      count <= '0;
    end else if (step && unit_last) begin
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      segment <= '0;
    end else if (step && section_end && section == STS) begin
      segment <= segment + 3'd1;
    end
  end

  // generators
  tse_preamble u_preamble (
    .clk(clk),
    .rst_n(rst_n),
    .init(init),
    .step(step && (section == SYNC || section == SFD)),
    .sfd(section == SFD),
    .symbol(count[2:0]),
    .code_length(code_length),
    .prf(prf),
    .code(code),
    .sfd_values(sfd),
    .pulse(preamble_pulse),
    .negative(preamble_negative),
    .symbol_last(preamble_last)
  );

  tse_bpm_mapper u_bpm_mapper (
    .clk(clk),
    .rst_n(rst_n),
    .init(init),
    .step(step && section == DATA),
    .load(symbol_head),
    .bits(symbol_bits),
    .enable(symbol_data),
    .burst(burst),
    .hop(hop),
    .seed(seed),
    .pulse(bpm_pulse),
    .negative(bpm_negative),
    .symbol_first(bpm_first),
    .symbol_last(bpm_last)
  );

  tse_sts_assembler u_sts_assembler (
    .clk(clk),
    .rst_n(rst_n),
    .init(init),
    .step(step && section == STS),
    .index(count[5:0]),
    .key_data(sts_data),
    .key_valid(sts_valid),
    .key_pop(sts_pop),
    .pulse(sts_pulse),
    .negative(sts_negative),
    .pulse_last(sts_last)
  );

  // chip output
  always_comb begin
    case (section)
      SYNC: begin
        next_pulse = preamble_pulse;
        next_negative = preamble_negative;
      end
      SFD: begin
        next_pulse = preamble_pulse;
        next_negative = preamble_negative;
      end
      DATA: begin
        next_pulse = bpm_pulse;
        next_negative = bpm_negative;
      end
      STS: begin
        next_pulse = sts_pulse;
        next_negative = sts_negative;
      end
      default: begin
        next_pulse = 1'b0;
        next_negative = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      chip_pulse <= 1'b0;
      chip_negative <= 1'b0;
    end else if (step) begin
      chip_pulse <= next_pulse;
      chip_negative <= next_negative && next_pulse;
    end
  end

  // mac word taken at the head of its first symbol
  assign symbol_head = head_cycle && section == DATA && bpm_first;
  assign word_first = count[3:0] == 4'd0;
  assign mac_present = mac_valid && !mac_pop && !mac_discard;
  assign word_open = mac_present && !mac_closed;
  assign symbol_data = mac_ok && (word_open || !word_first);
  assign take = symbol_head && mac_ok && word_first && word_open;
  assign underrun = symbol_head && mac_ok && word_first && !mac_closed && !mac_present;
  assign mute = symbol_head && mac_ok && word_first && mac_closed;
  assign discard_pop = mac_discard && mac_valid && !mac_pop && !closing;

  assign last_index = data_symbols[11:4] - {7'd0, data_symbols[3:0] == 4'd0};

  always_ff @(posedge clk) begin
    last_word <= count[11:4] == last_index;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      mac_held <= mac_data[31:2];
    end
  end

  assign held_bits = {mac_held, 2'b00};
  assign symbol_bits = word_first ? mac_data[1:0] : held_bits[2*count[3:0] +: 2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_ok <= 1'b0;
      mac_closed <= 1'b0;
    end else if (init) begin
      mac_ok <= 1'b1;
      mac_closed <= 1'b0;
    end else begin
      if (underrun || mute) begin
        mac_ok <= 1'b0;
      end
      if (take && mac_last && !last_word) begin
        mac_closed <= 1'b1;
      end
    end
  end

  // discarding outlives the packet, and the fifo flush at an abort ends it
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      mac_discard <= 1'b0;
    end else if (underrun || (take && !mac_last && last_word)) begin
      mac_discard <= 1'b1;
    end else if (discard_pop && mac_last) begin
      mac_discard <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      mac_pop <= 1'b0;
    end else begin
      mac_pop <= take || discard_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_underrun <= 1'b0;
      mac_length <= 1'b0;
    end else begin
      mac_underrun <= underrun;
      mac_length <= take && mac_last != last_word;
    end
  end

  // stamps, taken when the tagged chip is in the broadcast registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_tag <= 1'b0;
    end else if (init) begin
      first_tag <= 1'b1;
    end else if (step) begin
      first_tag <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_out <= 1'b0;
      marker_tag <= 1'b0;
      marker_out <= 1'b0;
    end else if (step) begin
      first_out <= first_tag;
      marker_tag <= section == SFD && section_end;
      marker_out <= marker_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (head_cycle && first_out) begin
      ts_first <= cycle_count;
    end
  end

  always_ff @(posedge clk) begin
    if (head_cycle && marker_out) begin
      ts_rmarker <= cycle_count;
    end
  end

endmodule
