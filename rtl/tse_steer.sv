module tse_steer import tse_pkg::*; (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [39:0]           delays,
  input  logic                  chip_valid,
  input  logic                  chip_pulse,
  input  logic                  chip_negative,
  input  logic [NUM_CHAINS-1:0] chain_enable,
  output logic [NUM_CHAINS-1:0] bcast_valid,
  output logic [NUM_CHAINS-1:0] bcast_pulse,
  output logic [NUM_CHAINS-1:0] bcast_negative
);

  logic [MAX_DELAY_CHIPS-1:0] history_pulse;
  logic [MAX_DELAY_CHIPS-1:0] history_negative;
  logic [MAX_DELAY_CHIPS:0]   tap_pulse;
  logic [MAX_DELAY_CHIPS:0]   tap_negative;

  // tap d holds the chip of d chip periods ago
  assign tap_pulse = {history_pulse, chip_pulse};
  assign tap_negative = {history_negative, chip_negative};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_pulse <= '0;
      history_negative <= '0;
    end else if (chip_valid) begin
      history_pulse <= tap_pulse[MAX_DELAY_CHIPS-1:0];
      history_negative <= tap_negative[MAX_DELAY_CHIPS-1:0];
    end
  end

  // broadcast registers
  // The tap is picked by a decoded and-or rather than an index, so that an
  // unknown delay still gives a zero chip while the history is zero.
  for (genvar chain = 0; chain < NUM_CHAINS; chain++) begin : g_chain
    logic [MAX_DELAY_CHIPS:0] tap_select;

    assign tap_select = {{MAX_DELAY_CHIPS{1'b0}}, 1'b1} << delays[5*chain +: 5];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bcast_valid[chain] <= 1'b0;
        bcast_pulse[chain] <= 1'b0;
        bcast_negative[chain] <= 1'b0;
      end else begin
        bcast_valid[chain] <= chip_valid;
        // a chain left out of the packet sees only zero chips, so that its
        // window stays clear whenever its tile is clocked
        if (!chain_enable[chain]) begin
          bcast_pulse[chain] <= 1'b0;
          bcast_negative[chain] <= 1'b0;
        end else if (chip_valid) begin
          bcast_pulse[chain] <= |(tap_pulse & tap_select);
          bcast_negative[chain] <= |(tap_negative & tap_select);
        end
      end
    end
  end

endmodule
