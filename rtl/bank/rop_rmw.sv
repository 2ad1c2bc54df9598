// Read-modify-write execute stage with the result register that feeds the SRAM write.
module rop_rmw (
  input  logic             clk,
  input  logic             reset_n,

  // EXECUTE COMMAND
  input  logic             issue_valid,
  input  logic [3:0]       issue_entry,
  input  logic [6:0]       issue_pixel,
  input  logic [3:0]       issue_opcode,
  input  logic [3:0]       issue_mask,
  input  logic [127:0]     issue_operand,
  input  logic [31:0]      issue_compare,
  input  logic [3:0]       issue_slot_valid,
  input  logic [3:0][15:0] issue_slot_tag,
  input  logic [3:0][1:0]  issue_slot_sample,
  input  logic [3:0]       issue_slot_prefix_valid,
  input  logic [3:0][31:0] issue_slot_prefix,
  input  logic             issue_forward,
  input  logic             issue_from_sram,
  input  logic [127:0]     issue_preselect,

  // DATA SRAM
  input  logic             read_enable,
  input  logic [127:0]     read_data,
  output logic [127:0]     sram_data,
  output logic             write_enable,
  output logic [6:0]       write_address,
  output logic [127:0]     write_data,

  // STATE FOR THE SCHEDULER
  output logic             exec_valid,
  output logic [3:0]       exec_entry,
  output logic             result_valid,
  output logic [3:0]       result_entry,
  output logic [127:0]     result_value,

  // RETURN BEATS
  output logic [3:0]       beat_valid,
  output logic [3:0][47:0] beat_data
);

  // REGISTERED SRAM DATA
  logic         sram_read_q;   // a read was made at the last edge
  logic [127:0] sram_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sram_read_q <= 1'b0;
    end else begin
      sram_read_q <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (sram_read_q) begin
      sram_data_q <= read_data;
    end
  end

  assign sram_data = sram_data_q;

  // EXECUTE REGISTER
  logic             exec_valid_q;
  logic [3:0]       exec_entry_q;
  logic [6:0]       exec_pixel_q;
  logic [3:0]       exec_opcode_q;
  logic [3:0]       exec_mask_q;
  logic [127:0]     exec_operand_q;
  logic [31:0]      exec_compare_q;
  logic [3:0]       exec_slot_valid_q;
  logic [3:0][15:0] exec_slot_tag_q;
  logic [3:0][1:0]  exec_slot_sample_q;
  logic [3:0]       exec_slot_prefix_valid_q;
  logic [3:0][31:0] exec_slot_prefix_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      exec_valid_q <= 1'b0;
      exec_slot_valid_q <= '0;
    end else begin
      exec_valid_q <= issue_valid;
      exec_slot_valid_q <= issue_valid ? issue_slot_valid : 4'h0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      exec_entry_q <= issue_entry;
      exec_pixel_q <= issue_pixel;
      exec_opcode_q <= issue_opcode;
      exec_mask_q <= issue_mask;
      exec_operand_q <= issue_operand;
      exec_compare_q <= issue_compare;
      exec_slot_tag_q <= issue_slot_tag;
      exec_slot_sample_q <= issue_slot_sample;
      exec_slot_prefix_valid_q <= issue_slot_prefix_valid;
      exec_slot_prefix_q <= issue_slot_prefix;
    end
  end

  // OLD VALUE REGISTER
  // The source is chosen before the edge, so the ALU starts from a flop and the forward select
  // meets the ALU output late in the cycle instead of fanning out at its start.
  logic [127:0] old_value;
  logic [127:0] new_value;

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      if (issue_forward) begin
        old_value <= new_value;
      end else if (issue_from_sram) begin
        old_value <= read_data;
      end else begin
        old_value <= issue_preselect;
      end
    end
  end

  // FOUR-SAMPLE ALU
  rop_blend_alu u_alu (
    .opcode    (exec_opcode_q),
    .mask      (exec_mask_q),
    .operand   (exec_operand_q),
    .compare   (exec_compare_q),
    .old_value (old_value),
    .new_value (new_value)
  );

  // RETURN LANES
  for (genvar j = 0; j < 4; j++) begin : g_lane
    logic [31:0] old_sample;
    logic [31:0] combined;

    assign old_sample = old_value[32*exec_slot_sample_q[j] +: 32];

    // Blends never return, so the lanes leave out blend add.
    rop_int_alu #(
      .BLEND (1'b0)
    ) u_lane (
      .opcode (exec_opcode_q),
      .left   (old_sample),
      .right  (exec_slot_prefix_q[j]),
      .result (combined)
    );

    assign beat_valid[j] = exec_slot_valid_q[j];
    assign beat_data[j] = {exec_slot_tag_q[j], exec_slot_prefix_valid_q[j] ? combined : old_sample};
  end

  // RESULT REGISTER
  logic [127:0] result_q;
  logic       result_valid_q;
  logic [3:0] result_entry_q;
  logic [6:0] result_pixel_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid_q <= 1'b0;
    end else begin
      result_valid_q <= exec_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (exec_valid_q) begin
      result_q <= new_value;
      result_entry_q <= exec_entry_q;
      result_pixel_q <= exec_pixel_q;
    end
  end

  // OUTPUTS
  assign exec_valid = exec_valid_q;
  assign exec_entry = exec_entry_q;
  assign result_valid = result_valid_q;
  assign result_entry = result_entry_q;
  assign result_value = result_q;
  assign write_enable = result_valid_q;
  assign write_address = result_pixel_q;
  assign write_data = result_q;

endmodule
