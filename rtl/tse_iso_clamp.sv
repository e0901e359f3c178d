module tse_iso_clamp import tse_pkg::*; (
  input  logic clk,
  input  logic clear,
  input  logic clamp_open,
  input  logic [LANE_BUS_BITS-1:0] tile_samples,
  input  logic [TILE_SCAN_CHAINS-1:0] tile_scan_out,
  output logic [LANE_BUS_BITS-1:0] dac_data,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  logic [LANE_BUS_BITS-1:0] clamped;

  // clamps
  assign clamped = tile_samples & {LANE_BUS_BITS{clamp_open}};
  assign scan_out = tile_scan_out & {TILE_SCAN_CHAINS{clamp_open}};

  // dac output register
  always_ff @(posedge clk) begin
    if (clear) begin
      dac_data <= '0;
    end else begin
      dac_data <= clamped;
    end
  end

endmodule
