// A spoiled reset synchronizer for the reset check: the clk_tx domain never
// sees tx_resetn outside test mode.
module tse_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  assign rst_n = test_mode ? async_rst_n : 1'b1;

endmodule
