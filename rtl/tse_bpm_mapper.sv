module tse_bpm_mapper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init,
  input  logic        step,
  input  logic        load,
  input  logic [1:0]  bits,
  input  logic        enable,
  input  logic [2:0]  burst,
  input  logic [1:0]  hop,
  input  logic [14:0] seed,
  output logic        pulse,
  output logic        negative,
  output logic        symbol_first,
  output logic        symbol_last
);

  logic [3:0]  burst_mask;
  logic [2:0]  hop_mask;
  logic [3:0]  chip;
  logic        chip_last;
  logic [2:0]  slot;
  logic        slot_last;
  logic [1:0]  quarter;
  logic [14:0] lfsr;
  logic        scramble;
  logic        position;
  logic        polarity;
  logic [2:0]  hop_slot;
  logic        carries;
  logic        in_burst;

  // ncpb = 2^burst chips, capped at 16
  always_comb begin
    case (burst)
      3'd0: burst_mask = 4'b0000;
      3'd1: burst_mask = 4'b0001;
      3'd2: burst_mask = 4'b0011;
      3'd3: burst_mask = 4'b0111;
      default: burst_mask = 4'b1111;
    endcase
  end

  always_comb begin
    case (hop)
      2'd0: hop_mask = 3'b000;
      2'd1: hop_mask = 3'b001;
      2'd2: hop_mask = 3'b011;
      default: hop_mask = 3'b111;
    endcase
  end

  // symbol as quarter, hop slot and chip of the burst slot
  assign chip_last = &(chip | ~burst_mask);
  assign slot_last = &(slot | ~hop_mask);
  assign symbol_first = chip == 4'd0 && slot == 3'd0 && quarter == 2'd0;
  assign symbol_last = chip_last && slot_last && &quarter;

  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      chip <= '0;
      slot <= '0;
      quarter <= '0;
    end else if (step) begin
      chip <= (chip + 4'd1) & burst_mask;
      if (chip_last) begin
        slot <= (slot + 3'd1) & hop_mask;
      end
      if (chip_last && slot_last) begin
        quarter <= quarter + 2'd1;
      end
    end
  end

  // burst in the first quarter of the half that g0 selects
  assign in_burst = quarter == {position, 1'b0} && slot == hop_slot;
  assign scramble = lfsr[14] ^ lfsr[13];
  assign pulse = in_burst && carries;
  assign negative = polarity ^ scramble;

  // hopping and scrambling sequence
  always_ff @(posedge clk) begin
    if (init) begin
      lfsr <= seed;
    end else if (step && pulse) begin
      lfsr <= {lfsr[13:0], scramble};
    end
  end

  // symbol head
  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      carries <= 1'b0;
    end else if (load) begin
      carries <= enable;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      position <= bits[0];
      polarity <= bits[1];
      hop_slot <= lfsr[2:0] & hop_mask;
    end
  end

endmodule
