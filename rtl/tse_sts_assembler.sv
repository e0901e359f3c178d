module tse_sts_assembler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init,
  input  logic        step,
  input  logic [5:0]  index,
  input  logic [63:0] key_data,
  input  logic        key_valid,
  output logic        key_pop,
  output logic        pulse,
  output logic        negative,
  output logic        pulse_last
);

  logic [2:0] chip;
  logic       key_bit;

  // one pulse every eight chips
  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      chip <= '0;
    end else if (step) begin
      chip <= chip + 3'd1;
    end
  end

  assign pulse_last = &chip;

  // the index moves only on a step, so the bit is read a cycle later
  always_ff @(posedge clk) begin
    key_bit <= key_data[index];
  end

  assign pulse = chip == 3'd0;
  assign negative = key_bit;

  // word done after its 64th pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_pop <= 1'b0;
    end else begin
      key_pop <= step && pulse && &index && key_valid;
    end
  end

endmodule
