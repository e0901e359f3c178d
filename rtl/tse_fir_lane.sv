module tse_fir_lane import tse_pkg::*; (
  input  logic clk,
  input  logic scan_en,
  input  logic write_lane,
  input  logic [NUM_SLOTS-1:0] write_slot,
  input  logic [FIR_SPAN-1:0] write_tap,
  input  logic [COEF_BITS-1:0] write_data,
  input  logic [NUM_SLOTS-1:0] slot_select,
  input  logic newest,
  input  logic [FIR_SPAN:0] window_positive,
  input  logic [FIR_SPAN:0] window_negative,
  output logic [SAMPLE_BITS-1:0] sample
);

  // the sum holds FIR_SPAN full-scale terms of either sign
  localparam int SUM_BITS = COEF_BITS + $clog2(FIR_SPAN + 1);
  localparam int NUM_OPERANDS = FIR_SPAN + 1;
  localparam int NUM_ADDERS = NUM_OPERANDS - 2;
  localparam int NUM_VECTORS = NUM_OPERANDS + 2 * NUM_ADDERS;
  localparam logic [SUM_BITS-1:0] BIAS = SUM_BITS'(-(FIR_SPAN * (1 << (COEF_BITS - 1))));

  logic [FIR_SPAN-1:0][COEF_BITS-1:0] term;
  logic [FIR_SPAN-1:0] negate;
  logic [SUM_BITS-1:0] vector [NUM_VECTORS];
  logic [SUM_BITS-1:0] partial_sum;
  logic [SUM_BITS-1:0] partial_carry;
  logic [SUM_BITS-1:0] total;
  logic [SUM_BITS-SAMPLE_BITS:0] total_top;
  logic overflow;

  // coefficient bank
  // One gate serves the lane's whole bank and each word has a load enable.
  // A gate for every word gave 2,688 clocks per top, which made the testbench
  // about twenty times slower, while the coefficients are written only
  // between packets either way.
  logic bank_clk;

  tse_clock_gate u_bank_gate (
    .clk(clk),
    .enable(write_lane),
    .test_enable(scan_en),
    .gated_clk(bank_clk)
  );

  // terms
  for (genvar tap = 0; tap < FIR_SPAN; tap++) begin : g_tap
    logic [NUM_SLOTS-1:0][COEF_BITS-1:0] masked;
    logic [COEF_BITS-1:0] selected;
    logic chip_positive;
    logic chip_negative;

    for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_slot
      logic [COEF_BITS-1:0] coefficient;

      always_ff @(posedge bank_clk) begin
        if (write_slot[slot] && write_tap[tap]) begin
          coefficient <= write_data;
        end
      end

      assign masked[slot] = coefficient & {COEF_BITS{slot_select[slot]}};
    end

    always_comb begin
      selected = '0;
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        selected = selected | masked[slot];
      end
    end

    // the older chip serves samples that lie before this lane's offset
    assign chip_positive = newest ? window_positive[tap] : window_positive[tap + 1];
    assign chip_negative = newest ? window_negative[tap] : window_negative[tap + 1];

    // a negated term enters inverted, its +1 goes into the tree
    assign term[tap] = (selected & {COEF_BITS{chip_positive}}) | (~selected & {COEF_BITS{chip_negative}});
    assign negate[tap] = chip_negative;
  end

  // carry-save tree
  // Terms enter unsigned with the sign bit inverted, and BIAS takes back the
  // FIR_SPAN * 2^(COEF_BITS-1) that this adds. Each +1 of a negated term fills
  // bit 0 of BIAS or of a carry vector, which is otherwise empty.
  for (genvar tap = 0; tap < FIR_SPAN; tap++) begin : g_operand
    assign vector[tap] = SUM_BITS'({~term[tap][COEF_BITS-1], term[tap][COEF_BITS-2:0]});
  end

  assign vector[FIR_SPAN] = BIAS | SUM_BITS'(negate[0]);

  for (genvar adder = 0; adder < NUM_ADDERS; adder++) begin : g_adder
    logic [SUM_BITS-1:0] first;
    logic [SUM_BITS-1:0] second;
    logic [SUM_BITS-1:0] third;
    logic [SUM_BITS-2:0] majority;

    assign first = vector[3 * adder];
    assign second = vector[3 * adder + 1];
    assign third = vector[3 * adder + 2];
    assign majority = (first[SUM_BITS-2:0] & second[SUM_BITS-2:0]) | (first[SUM_BITS-2:0] & third[SUM_BITS-2:0]) | (second[SUM_BITS-2:0] & third[SUM_BITS-2:0]);
    assign vector[NUM_OPERANDS + 2 * adder] = first ^ second ^ third;
    assign vector[NUM_OPERANDS + 2 * adder + 1] = {majority, negate[adder + 1]};
  end

  always_ff @(posedge clk) begin
    partial_sum <= vector[NUM_VECTORS - 2];
    partial_carry <= vector[NUM_VECTORS - 1];
  end

  // final sum and saturation
  assign total = partial_sum + partial_carry;
  assign total_top = total[SUM_BITS-1:SAMPLE_BITS-1];
  assign overflow = !((&total_top) || !(|total_top));

  always_ff @(posedge clk) begin
    if (overflow) begin
      sample <= {total[SUM_BITS-1], {(SAMPLE_BITS - 1){~total[SUM_BITS-1]}}};
    end else begin
      sample <= total[SAMPLE_BITS-1:0];
    end
  end

endmodule
