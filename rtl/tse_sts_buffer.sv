module tse_sts_buffer import tse_pkg::*; (
  input  logic clk,
  input  logic hresetn,
  input  logic tx_down,
  input  logic [63:0] sts_tdata,
  input  logic sts_tvalid,
  input  logic sts_tlast,
  output logic sts_tready,
  input  logic packet_started,
  input  logic [2:0] sts_segments,
  output logic [10:0] words,
  output logic complete,
  output logic complete_event,
  output logic overflow,
  output logic clock_enable,
  output logic [KEY_RAMS-1:0] ram_enable,
  output logic ram_write,
  output logic [7:0] ram_address,
  output logic [63:0] ram_write_data,
  input  logic [KEY_RAMS-1:0][63:0] ram_read_data,
  input  logic read_clk,
  input  logic read_rst_n,
  input  logic read_pop,
  output logic read_valid,
  output logic [63:0] read_data
);

  typedef enum logic [1:0] {
    READ_ISSUE,
    READ_WAIT,
    READ_PUSH
  } read_state_t;

  logic crossing_rst_n;
  logic filling;
  logic ready;
  logic accept;
  logic store;
  logic overrun;
  logic in_packet;
  logic dropping;
  logic prefetching;
  read_state_t read_state;
  logic [9:0] read_index;
  logic read_issue;
  logic push;
  logic push_last;
  logic fifo_full;

  assign crossing_rst_n = hresetn && !tx_down;

  // stream side
  // hresetn gates the port directly, and inside the synchronous resets win
  assign filling = !complete && !prefetching;
  assign ready = !tx_down && (dropping || filling);
  assign sts_tready = hresetn && ready;
  assign accept = sts_tvalid && ready;
  assign store = accept && !dropping && words != 11'(KEY_WORDS_MAX);
  assign overrun = accept && !dropping && words == 11'(KEY_WORDS_MAX);
  assign overflow = overrun;
  assign complete_event = store && sts_tlast;

  always_ff @(posedge clk) begin
    if (!hresetn) begin
      in_packet <= 1'b0;
    end else if (accept) begin
      in_packet <= !sts_tlast;
    end
  end

  // dropping covers the rest of a keystream cut by a reset or past the buffer
  always_ff @(posedge clk) begin
    if (!hresetn) begin
      dropping <= 1'b0;
    end else if (tx_down) begin
      dropping <= in_packet;
    end else if (accept) begin
      dropping <= (dropping || overrun) && !sts_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!crossing_rst_n || push_last || overrun) begin
      words <= '0;
      complete <= 1'b0;
    end else if (store) begin
      words <= words + 1'b1;
      complete <= sts_tlast;
    end
  end

  // ram port, one access a cycle
  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      ram_enable <= '0;
    end else if (store) begin
      ram_enable <= KEY_RAMS'(1) << words[9:8];
    end else if (read_issue) begin
      ram_enable <= KEY_RAMS'(1) << read_index[9:8];
    end else begin
      ram_enable <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      ram_write <= 1'b1;
      ram_address <= words[7:0];
      ram_write_data <= sts_tdata;
    end else if (read_issue) begin
      ram_write <= 1'b0;
      ram_address <= read_index[7:0];
    end
  end

  // prefetch once a packet with sts has started
  assign read_issue = prefetching && read_state == READ_ISSUE;
  assign push = prefetching && read_state == READ_PUSH && !fifo_full;
  assign push_last = push && {1'b0, read_index} + 11'd1 == words;

  always_ff @(posedge clk) begin
    if (!crossing_rst_n || push_last) begin
      prefetching <= 1'b0;
    end else if (packet_started && complete && sts_segments != 3'd0) begin
      prefetching <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!crossing_rst_n || !prefetching) begin
      read_state <= READ_ISSUE;
      read_index <= '0;
    end else begin
      case (read_state)
        READ_ISSUE: read_state <= READ_WAIT;
        READ_WAIT: read_state <= READ_PUSH;
        default: begin
          if (push) begin
            read_state <= READ_ISSUE;
            read_index <= read_index + 1'b1;
          end
        end
      endcase
    end
  end

  // the ram output holds while its data waits for room in the fifo, because
  // the ram clock only runs for an access
  tse_async_fifo #(
    .WIDTH(64),
    .DEPTH(KEY_FIFO_DEPTH)
  ) u_fifo (
    .write_clk(clk),
    .write_rst_n(crossing_rst_n),
    .write_valid(push),
    .write_data(ram_read_data[read_index[9:8]]),
    .write_full(fifo_full),
    .read_clk(read_clk),
    .read_rst_n(read_rst_n),
    .read_pop(read_pop),
    .read_valid(read_valid),
    .read_data(read_data)
  );

  // root clock gate: any stream transfer, reset, access or prefetch
  assign clock_enable = !crossing_rst_n || accept || packet_started || prefetching || ram_enable != '0;

endmodule
