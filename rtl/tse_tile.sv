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

  localparam int WINDOW_COPIES = 4;
  localparam int LANES_PER_COPY = NUM_LANES / WINDOW_COPIES;

  logic reset_q;
  logic chip_valid_q;
  logic chip_pulse_q;
  logic chip_negative_q;
  logic cfg_valid_q;
  logic cfg_offset_q;
  logic [5:0] cfg_phase_q;
  logic [2:0] cfg_tap_q;
  logic [COEF_BITS-1:0] cfg_data_q;

  logic [5:0] offset;
  logic [6:0] position;
  logic [5:0] wrapped;
  logic coefficient_write;
  logic [NUM_LANES-1:0] write_lane;
  logic [NUM_SLOTS-1:0] write_slot;
  logic [FIR_SPAN-1:0] write_tap;
  logic [COEF_BITS-1:0] write_data;

  logic [FIR_SPAN:0] window_positive [WINDOW_COPIES];
  logic [FIR_SPAN:0] window_negative [WINDOW_COPIES];
  logic [NUM_SLOTS-1:0] slot_select [WINDOW_COPIES];
  logic [NUM_LANES-1:0] newest;
  logic [FIR_SPAN:0] window_positive_late [WINDOW_COPIES];
  logic [FIR_SPAN:0] window_negative_late [WINDOW_COPIES];
  logic [NUM_SLOTS-1:0] slot_select_late [NUM_LANES];
  logic [NUM_LANES-1:0] newest_late;

  // input register
  // The reset is registered beside the inputs, so that stage 1 drops every
  // transfer sampled in reset and takes the first one after it. Stages 3 to 5
  // have no reset of their own: they load the cleared window and the zero
  // terms that it gives, so the samples are zero from the fourth edge after
  // the reset is sampled.
  always_ff @(posedge clk_tx) begin
    reset_q <= !tile_rst_n;
    chip_valid_q <= chip_valid;
    chip_pulse_q <= chip_pulse;
    chip_negative_q <= chip_negative;
    cfg_valid_q <= cfg_valid;
    cfg_offset_q <= cfg_offset;
    cfg_phase_q <= cfg_phase;
    cfg_tap_q <= cfg_tap;
    cfg_data_q <= cfg_data;
  end

  // offset register
  always_ff @(posedge clk_tx) begin
    if (reset_q) begin
      offset <= '0;
    end else if (cfg_valid_q && cfg_offset_q && cfg_data_q[5:0] < 6'(NUM_PHASES)) begin
      offset <= cfg_data_q[5:0];
    end
  end

  // coefficient address at the current offset
  assign position = {1'b0, cfg_phase_q} + {1'b0, offset};
  assign wrapped = (position >= 7'(NUM_PHASES)) ? 6'(position - 7'(NUM_PHASES)) : position[5:0];
  assign coefficient_write = cfg_valid_q && !cfg_offset_q && cfg_phase_q < 6'(NUM_PHASES);

  always_ff @(posedge clk_tx) begin
    if (reset_q || !coefficient_write) begin
      write_lane <= '0;
    end else begin
      write_lane <= NUM_LANES'(1) << wrapped[3:0];
    end
  end

  // a tap of FIR_SPAN or more shifts out and selects no bank
  always_ff @(posedge clk_tx) begin
    write_slot <= NUM_SLOTS'(1) << wrapped[5:4];
    write_tap <= FIR_SPAN'(1) << cfg_tap_q;
    write_data <= cfg_data_q;
  end

  // chip window and k phase, one copy for each group of lanes
  for (genvar copy = 0; copy < WINDOW_COPIES; copy++) begin : g_copy
    always_ff @(posedge clk_tx) begin
      if (reset_q) begin
        window_positive[copy] <= '0;
        window_negative[copy] <= '0;
        slot_select[copy] <= '0;
      end else begin
        if (chip_valid_q) begin
          window_positive[copy] <= {window_positive[copy][FIR_SPAN-1:0], chip_pulse_q & !chip_negative_q};
          window_negative[copy] <= {window_negative[copy][FIR_SPAN-1:0], chip_pulse_q & chip_negative_q};
        end
        slot_select[copy] <= {slot_select[copy][NUM_SLOTS-2:0], chip_valid_q};
      end
    end

    // lane selects: the newest chip serves sample 16k + l from the offset on
    for (genvar member = 0; member < LANES_PER_COPY; member++) begin : g_select
      localparam int LANE = copy * LANES_PER_COPY + member;

      logic [NUM_SLOTS-1:0] next_slot;
      logic next_newest;

      assign next_slot = {slot_select[copy][NUM_SLOTS-2:0], chip_valid_q};

      always_comb begin
        next_newest = 1'b0;
        for (int slot = 0; slot < NUM_SLOTS; slot++) begin
          next_newest = next_newest | (next_slot[slot] & (offset <= 6'(slot * NUM_LANES + LANE)));
        end
      end

      always_ff @(posedge clk_tx) begin
        if (reset_q) begin
          newest[LANE] <= 1'b0;
        end else begin
          newest[LANE] <= next_newest;
        end
      end
    end
  end

  // term selects
  // Stage 3 holds the window and the selects a cycle longer in place of the
  // lanes' 1,456 term flops, and the terms are formed ahead of the carry-save
  // tree, so a term takes its coefficient a cycle later than the window. A
  // bank is written only with the window empty, where every term is zero, or
  // in the drain of an aborted packet, whose samples never reach the DAC.
  // Each lane has its own phase select, which drives 84 term gates.
  for (genvar copy = 0; copy < WINDOW_COPIES; copy++) begin : g_late
    always_ff @(posedge clk_tx) begin
      window_positive_late[copy] <= window_positive[copy];
      window_negative_late[copy] <= window_negative[copy];
    end
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_select_late
    always_ff @(posedge clk_tx) begin
      slot_select_late[lane] <= slot_select[lane / LANES_PER_COPY];
      newest_late[lane] <= newest[lane];
    end
  end

  // lanes
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    tse_fir_lane u_lane (
      .clk(clk_tx),
      .scan_en(scan_en),
      .write_lane(write_lane[lane]),
      .write_slot(write_slot),
      .write_tap(write_tap),
      .write_data(write_data),
      .slot_select(slot_select_late[lane]),
      .newest(newest_late[lane]),
      .window_positive(window_positive_late[lane / LANES_PER_COPY]),
      .window_negative(window_negative_late[lane / LANES_PER_COPY]),
      .sample(samples[lane * SAMPLE_BITS +: SAMPLE_BITS])
    );
  end

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
