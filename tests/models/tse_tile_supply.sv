package tile_supply_pkg;

  logic rail = 1'b0;

endpackage

module tse_tile import tse_pkg::*; (
  input  logic clk_tx,
  input  logic tile_rst_n,
  input  logic chip_valid,
  input  logic chip_pulse,
  input  logic chip_negative,
  input  logic cfg_valid,
  input  logic cfg_offset,
  input  logic [5:0] cfg_phase,
  input  logic [2:0] cfg_tap,
  input  logic [COEF_BITS-1:0] cfg_data,
  output logic [LANE_BUS_BITS-1:0] samples,
  input  logic scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  // every output is unknown while VDD_TX is off
  assign samples = tile_supply_pkg::rail ? '0 : 'x;
  assign scan_out = tile_supply_pkg::rail ? '0 : 'x;

endmodule
