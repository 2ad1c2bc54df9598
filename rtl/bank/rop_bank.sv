// Tile-bank partition: 128 pixels of four samples with a merge window, an operation log and a blend pipeline.
module rop_bank #(
  parameter int MERGE_DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,    // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,
  input  logic         op_valid,
  input  logic [95:0]  op_data,
  output logic         op_credit,
  output logic         ret_valid,
  output logic [47:0]  ret_data,
  input  logic         ret_credit,
  output logic         drain_valid,
  output logic [127:0] drain_data,
  input  logic         drain_credit
);

  localparam int RETURN_QUEUE_DEPTH = 4;

  // RESET PORT REGISTER
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign scan_out = 4'h0;

  // INPUT AND OP BUFFER
  logic        candidate_valid;
  logic [95:0] candidate_op;
  logic        advance;

  rop_bank_input u_input (
    .clk             (clk),
    .reset_n         (reset_n_q),
    .op_valid        (op_valid),
    .op_data         (op_data),
    .take            (advance),
    .candidate_valid (candidate_valid),
    .candidate_op    (candidate_op),
    .op_credit       (op_credit)
  );

  // MERGE WINDOW
  logic             match_valid;
  logic [6:0]       match_pixel;
  logic             drain_pending;
  logic             window_empty;
  logic             drain_done;
  logic             append_valid;
  logic [3:0]       append_opcode;
  logic [3:0]       append_entry;
  logic [3:0]       append_mask;
  logic             append_return;
  logic [15:0]      append_tag;
  logic [31:0]      append_operand;
  logic [31:0]      append_compare;
  logic             head_issue;
  logic             head_ready;
  logic [3:0]       head_opcode;
  logic [3:0]       head_entry;
  logic [3:0]       head_mask;
  logic             head_return;
  logic [15:0]      head_tag;
  logic [31:0]      head_operand;
  logic [31:0]      head_compare;
  logic             log_room;
  logic             log_second_word_pending;
  logic [2:0]       return_queue_next_count;
  logic             exec_valid;
  logic [3:0]       exec_entry;
  logic             result_valid;
  logic [3:0]       result_entry;
  logic [127:0]     result_value;
  logic [127:0]     sram_data;
  logic             issue_valid;
  logic [3:0]       issue_entry;
  logic [6:0]       issue_pixel;
  logic [3:0]       issue_opcode;
  logic [3:0]       issue_mask;
  logic [127:0]     issue_operand;
  logic [31:0]      issue_compare;
  logic [3:0]       issue_slot_valid;
  logic [3:0][15:0] issue_slot_tag;
  logic [3:0][1:0]  issue_slot_sample;
  logic [3:0]       issue_slot_prefix_valid;
  logic [3:0][31:0] issue_slot_prefix;
  logic             issue_forward;
  logic             issue_from_sram;
  logic [127:0]     issue_preselect;

  rop_merge_window #(
    .MERGE_DEPTH        (MERGE_DEPTH),
    .RETURN_QUEUE_DEPTH (RETURN_QUEUE_DEPTH)
  ) u_window (
    .clk                     (clk),
    .reset_n                 (reset_n_q),
    .scan_en                 (scan_en),
    .candidate_valid         (candidate_valid),
    .candidate_op            (candidate_op),
    .advance                 (advance),
    .match_valid             (match_valid),
    .match_pixel             (match_pixel),
    .drain_pending           (drain_pending),
    .window_empty            (window_empty),
    .drain_done              (drain_done),
    .append_valid            (append_valid),
    .append_opcode           (append_opcode),
    .append_entry            (append_entry),
    .append_mask             (append_mask),
    .append_return           (append_return),
    .append_tag              (append_tag),
    .append_operand          (append_operand),
    .append_compare          (append_compare),
    .head_issue              (head_issue),
    .head_ready              (head_ready),
    .head_opcode             (head_opcode),
    .head_entry              (head_entry),
    .head_mask               (head_mask),
    .head_return             (head_return),
    .head_tag                (head_tag),
    .head_operand            (head_operand),
    .head_compare            (head_compare),
    .log_room                (log_room),
    .log_second_word_pending (log_second_word_pending),
    .return_queue_next_count (return_queue_next_count),
    .exec_valid              (exec_valid),
    .exec_entry              (exec_entry),
    .result_valid            (result_valid),
    .result_entry            (result_entry),
    .result_value            (result_value),
    .sram_data               (sram_data),
    .issue_valid             (issue_valid),
    .issue_entry             (issue_entry),
    .issue_pixel             (issue_pixel),
    .issue_opcode            (issue_opcode),
    .issue_mask              (issue_mask),
    .issue_operand           (issue_operand),
    .issue_compare           (issue_compare),
    .issue_slot_valid        (issue_slot_valid),
    .issue_slot_tag          (issue_slot_tag),
    .issue_slot_sample       (issue_slot_sample),
    .issue_slot_prefix_valid (issue_slot_prefix_valid),
    .issue_slot_prefix       (issue_slot_prefix),
    .issue_forward           (issue_forward),
    .issue_from_sram         (issue_from_sram),
    .issue_preselect         (issue_preselect)
  );

  // OPERATION LOG
  rop_op_log u_log (
    .clk                 (clk),
    .reset_n             (reset_n_q),
    .scan_en             (scan_en),
    .append_valid        (append_valid),
    .append_opcode       (append_opcode),
    .append_entry        (append_entry),
    .append_mask         (append_mask),
    .append_return       (append_return),
    .append_tag          (append_tag),
    .append_operand      (append_operand),
    .append_compare      (append_compare),
    .head_issue          (head_issue),
    .head_ready          (head_ready),
    .head_opcode         (head_opcode),
    .head_entry          (head_entry),
    .head_mask           (head_mask),
    .head_return         (head_return),
    .head_tag            (head_tag),
    .head_operand        (head_operand),
    .head_compare        (head_compare),
    .room                (log_room),
    .second_word_pending (log_second_word_pending)
  );

  // EXECUTE
  logic             read_enable;
  logic [127:0]     read_data;
  logic             write_enable;
  logic [6:0]       write_address;
  logic [127:0]     write_data;
  logic [3:0]       beat_valid;
  logic [3:0][47:0] beat_data;

  rop_rmw u_rmw (
    .clk                     (clk),
    .reset_n                 (reset_n_q),
    .issue_valid             (issue_valid),
    .issue_entry             (issue_entry),
    .issue_pixel             (issue_pixel),
    .issue_opcode            (issue_opcode),
    .issue_mask              (issue_mask),
    .issue_operand           (issue_operand),
    .issue_compare           (issue_compare),
    .issue_slot_valid        (issue_slot_valid),
    .issue_slot_tag          (issue_slot_tag),
    .issue_slot_sample       (issue_slot_sample),
    .issue_slot_prefix_valid (issue_slot_prefix_valid),
    .issue_slot_prefix       (issue_slot_prefix),
    .issue_forward           (issue_forward),
    .issue_from_sram         (issue_from_sram),
    .issue_preselect         (issue_preselect),
    .read_enable             (read_enable),
    .read_data               (read_data),
    .sram_data               (sram_data),
    .write_enable            (write_enable),
    .write_address           (write_address),
    .write_data              (write_data),
    .exec_valid              (exec_valid),
    .exec_entry              (exec_entry),
    .result_valid            (result_valid),
    .result_entry            (result_entry),
    .result_value            (result_value),
    .beat_valid              (beat_valid),
    .beat_data               (beat_data)
  );

  // RETURN PORT
  rop_return_queue #(
    .DEPTH (RETURN_QUEUE_DEPTH)
  ) u_return (
    .clk         (clk),
    .reset_n     (reset_n_q),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .ret_credit  (ret_credit),
    .ret_valid   (ret_valid),
    .ret_data    (ret_data),
    .next_count  (return_queue_next_count)
  );

  // DRAIN
  logic       drain_read;
  logic [6:0] drain_index;

  rop_bank_drain u_drain (
    .clk           (clk),
    .reset_n       (reset_n_q),
    .drain_pending (drain_pending),
    .window_empty  (window_empty),
    .drain_credit  (drain_credit),
    .read_data     (read_data),
    .read_request  (drain_read),
    .read_index    (drain_index),
    .done          (drain_done),
    .drain_valid   (drain_valid),
    .drain_data    (drain_data)
  );

  // DATA SRAM READ PORT
  // The read is made on the edge an op enters match and again on every edge it is held there.
  logic [6:0] read_address;

  assign read_enable = drain_read || (advance ? candidate_valid : (match_valid && !drain_pending));
  assign read_address = drain_read ? drain_index : (advance ? candidate_op[rop_pkg::OPW_PIXEL_LSB +: 7] : match_pixel);

  // DATA SRAMS
  // Samples 0 and 1 sit in the low SRAM and samples 2 and 3 in the high one, at the same address.
  rop_sram_128x64 u_sram_low (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[63:0]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[63:0])
  );

  rop_sram_128x64 u_sram_high (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[127:64]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[127:64])
  );

endmodule
