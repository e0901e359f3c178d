module tse_preamble (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         init,
  input  logic         step,
  input  logic         sfd,
  input  logic [2:0]   symbol,
  input  logic [1:0]   code_length,
  input  logic         prf,
  input  logic [253:0] code,
  input  logic [15:0]  sfd_values,
  output logic         pulse,
  output logic         negative,
  output logic         symbol_last
);

  logic [3:0] spread;
  logic [3:0] spread_mask;
  logic       spread_last;
  logic [6:0] index;
  logic [6:0] index_end;
  logic       index_last;
  logic [255:0] code_bits;
  logic [1:0] code_chip;
  logic [1:0] factor;

  // delta 16 at the base prf, 4 at the high prf
  assign spread_mask = prf ? 4'b0011 : 4'b1111;
  assign spread_last = &(spread | ~spread_mask);

  always_comb begin
    case (code_length)
      2'd0: index_end = 7'd30;
      2'd1: index_end = 7'd90;
      default: index_end = 7'd126;
    endcase
  end

  assign index_last = index == index_end;
  assign symbol_last = spread_last && index_last;

  // position in the symbol
  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      spread <= '0;
      index <= '0;
    end else if (step) begin
      spread <= (spread + 4'd1) & spread_mask;
      if (spread_last) begin
        index <= index_last ? 7'd0 : index + 7'd1;
      end
    end
  end

  // chip 127 does not exist
  assign code_bits = {2'b00, code};

  // the index moves only on a step, so the code chip is read a cycle later
  always_ff @(posedge clk) begin
    code_chip <= code_bits[2*index +: 2];
  end

  // ternary chip times the symbol's factor
  assign factor = sfd ? sfd_values[2*symbol +: 2] : 2'b01;
  assign pulse = spread == 4'd0 && code_chip[0] && factor[0];
  assign negative = code_chip[1] ^ factor[1];

endmodule
