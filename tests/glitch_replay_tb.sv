module glitch_replay_tb;
  import tse_pkg::*;

  localparam int RESPONSE_BITS = TILE_SCAN_CHAINS + LANE_BUS_BITS;
  localparam int MAX_REPORTS = 5;

  typedef struct packed {
    logic tile_rst_n;
    logic chip_valid;
    logic chip_pulse;
    logic chip_negative;
    logic cfg_valid;
    logic cfg_offset;
    logic [5:0] cfg_phase;
    logic [2:0] cfg_tap;
    logic [COEF_BITS-1:0] cfg_data;
    logic scan_en;
    logic [TILE_SCAN_CHAINS-1:0] scan_in;
  } tile_ports_t;

  logic clk_tx = 0;
  tile_ports_t ports = '0;
  logic [RESPONSE_BITS-1:0] response;

  tse_tile dut (
    .clk_tx(clk_tx),
    .tile_rst_n(ports.tile_rst_n),
    .chip_valid(ports.chip_valid),
    .chip_pulse(ports.chip_pulse),
    .chip_negative(ports.chip_negative),
    .cfg_valid(ports.cfg_valid),
    .cfg_offset(ports.cfg_offset),
    .cfg_phase(ports.cfg_phase),
    .cfg_tap(ports.cfg_tap),
    .cfg_data(ports.cfg_data),
    .samples(response[LANE_BUS_BITS-1:0]),
    .scan_en(ports.scan_en),
    .scan_in(ports.scan_in),
    .scan_out(response[RESPONSE_BITS-1:LANE_BUS_BITS])
  );

  // The recording's cycle m holds whether the tile's clock rose at
  // (m - 1/2) periods, the ports that its next edge takes and the outputs a
  // quarter period after the falling edge at m periods. The clock edges sit
  // where the workload bench puts them, so the activity window starts at the
  // same time as the power check's. The ports change on the falling edge, and
  // the outputs are compared where the recording took them.
  // With cell delays the clock tree and the logic both settle from unknown,
  // and a register whose data input changes before its clock is known starts
  // unknown. The datapath has no reset and clears only as the coefficients
  // are written, so unknown outputs are allowed before the window.
  initial begin
    string recording;
    string responses;
    real period_ns;
    real window_ns = 0.0;
    real until_ns = 1.0e12;
    longint cycle;
    longint compared = 0;
    longint unknown = 0;
    longint differing = 0;
    real settled_ns = 0.0;
    int pulse;
    int input_stream;
    int output_stream = 0;
    tile_ports_t recorded_ports;
    logic [RESPONSE_BITS-1:0] expected;

    if (!$value$plusargs("recording=%s", recording)) begin
      $display("REPLAY FAIL: no +recording=FILE");
      $finish;
    end
    void'($value$plusargs("window_ns=%f", window_ns));
    void'($value$plusargs("until_ns=%f", until_ns));
    input_stream = $fopen(recording, "r");
    if (input_stream == 0 || $fscanf(input_stream, "period_ns %f\n", period_ns) != 1) begin
      $display("REPLAY FAIL: %s is no recording", recording);
      $finish;
    end
    if ($value$plusargs("responses=%s", responses)) output_stream = $fopen(responses, "w");

    while ($fscanf(input_stream, "%d %d %h %h\n", cycle, pulse, recorded_ports, expected) == 4) begin
      if (cycle > 0) begin
        #((cycle - 0.5) * period_ns - $realtime);
        if (cycle * period_ns > until_ns) break;
        clk_tx = pulse[0];
        #(cycle * period_ns - $realtime);
        clk_tx = 0;
      end
      ports = recorded_ports;
      #((cycle + 0.25) * period_ns - $realtime);
      if (output_stream != 0) $fdisplay(output_stream, "%0d %h", cycle, response);
      compared++;
      if (response !== expected) begin
        if ($isunknown(response) && $realtime < window_ns) begin
          unknown++;
          settled_ns = $realtime;
        end else begin
          differing++;
          if (differing <= MAX_REPORTS) $display("REPLAY differs in cycle %0d: %h, recorded %h", cycle, response, expected);
        end
      end
    end

    $display("REPLAY %0d cycles to %0.1f ns, %0d unknown up to %0.1f ns, %0d differ", compared, $realtime, unknown,
             settled_ns, differing);
    if (compared == 0 || differing > 0) $display("REPLAY FAIL");
    else $display("REPLAY PASS");
    if (output_stream != 0) $fclose(output_stream);
    $finish;
  end

endmodule
