module tse_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic first;
  logic second;
  logic domain;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // the extra stage makes the assertion synchronous as well, so that a root
  // clock gate's enable and the registers behind it see the reset together
  always_ff @(posedge clk) begin
    domain <= second;
  end

  assign rst_n = test_mode ? async_rst_n : domain;

endmodule
