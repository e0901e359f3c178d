module tse_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8
) (
  input  logic write_clk,
  input  logic write_rst_n,
  input  logic write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic write_full,
  input  logic read_clk,
  input  logic read_rst_n,
  input  logic read_pop,
  output logic read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);

  logic [ADDRESS_BITS:0] write_count;
  logic [ADDRESS_BITS:0] write_count_next;
  logic [ADDRESS_BITS:0] write_gray;
  logic [ADDRESS_BITS:0] write_gray_synced;
  logic [ADDRESS_BITS:0] read_count;
  logic [ADDRESS_BITS:0] read_count_next;
  logic [ADDRESS_BITS:0] read_gray;
  logic [ADDRESS_BITS:0] read_gray_synced;
  logic [WIDTH-1:0] memory [DEPTH];

  // write side
  assign write_count_next = write_count + 1'b1;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (write_valid) begin
      write_count <= write_count_next;
      write_gray <= write_count_next ^ (write_count_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_valid) begin
      memory[write_count[ADDRESS_BITS-1:0]] <= write_data;
    end
  end

  tse_sync #(
    .WIDTH(ADDRESS_BITS + 1)
  ) u_read_sync (
    .clk(write_clk),
    .rst_n(write_rst_n),
    .d(read_gray),
    .q(read_gray_synced)
  );

  // full when the pointers differ in their two top bits only
  assign write_full = write_gray == {~read_gray_synced[ADDRESS_BITS -: 2], read_gray_synced[ADDRESS_BITS-2:0]};

  // read side, first word fall through
  assign read_count_next = read_count + 1'b1;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (read_pop) begin
      read_count <= read_count_next;
      read_gray <= read_count_next ^ (read_count_next >> 1);
    end
  end

  tse_sync #(
    .WIDTH(ADDRESS_BITS + 1)
  ) u_write_sync (
    .clk(read_clk),
    .rst_n(read_rst_n),
    .d(write_gray),
    .q(write_gray_synced)
  );

  assign read_valid = read_gray != write_gray_synced;
  assign read_data = memory[read_count[ADDRESS_BITS-1:0]];

endmodule
