module tse_mac_fifo import tse_pkg::*; (
  input  logic hclk,
  input  logic hresetn,
  input  logic tx_down,
  input  logic [31:0] mac_tdata,
  input  logic mac_tvalid,
  input  logic mac_tlast,
  output logic mac_tready,
  input  logic read_clk,
  input  logic read_rst_n,
  input  logic read_pop,
  output logic read_valid,
  output logic [31:0] read_data,
  output logic read_last
);

  logic full;
  logic ready;
  logic accept;
  logic in_packet;
  logic dropping;

  // hresetn gates the port directly, so that no transfer is offered in the
  // first cycle of the reset either, and inside the synchronous resets win
  assign ready = !tx_down && (dropping || !full);
  assign mac_tready = hresetn && ready;
  assign accept = mac_tvalid && ready;

  // stream packet state, kept through a clk_tx reset
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      in_packet <= 1'b0;
    end else if (accept) begin
      in_packet <= !mac_tlast;
    end
  end

  // the rest of a packet cut by a reset is dropped up to its tlast
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      dropping <= 1'b0;
    end else if (tx_down) begin
      dropping <= in_packet;
    end else if (accept && mac_tlast) begin
      dropping <= 1'b0;
    end
  end

  tse_async_fifo #(
    .WIDTH(33),
    .DEPTH(MAC_FIFO_DEPTH)
  ) u_fifo (
    .write_clk(hclk),
    .write_rst_n(hresetn && !tx_down),
    .write_valid(accept && !dropping),
    .write_data({mac_tlast, mac_tdata}),
    .write_full(full),
    .read_clk(read_clk),
    .read_rst_n(read_rst_n),
    .read_pop(read_pop),
    .read_valid(read_valid),
    .read_data({read_last, read_data})
  );

endmodule
