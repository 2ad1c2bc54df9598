// Two register stages of the texture return bus across the block.
module rop_texture_pipe (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         tex_in_valid,
  input  logic [255:0] tex_in_data,
  output logic         tex_out_valid,
  output logic [255:0] tex_out_data
);

  logic         stage1_valid;
  logic [255:0] stage1_data;
  logic         stage2_clk;

  // These registers take no reset. The bus has no ready, so a reset would drop
  // beats in flight, and two valid cycles from the neighbor flush the stages.

  // STAGE 1
  // The valid selects the data on the free clock, because a gate enabled from
  // the port would clock these registers early and eat into the port budget.
  always_ff @(posedge clk) begin
    stage1_valid <= tex_in_valid;
  end

  always_ff @(posedge clk) begin
    if (tex_in_valid) begin
      stage1_data <= tex_in_data;
    end
  end

  // STAGE 2
  rop_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge clk) begin
    tex_out_valid <= stage1_valid;
  end

  always_ff @(posedge stage2_clk) begin
    tex_out_data <= stage1_data;
  end

endmodule
