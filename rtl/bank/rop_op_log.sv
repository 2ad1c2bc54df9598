// Operation log: a FIFO in the 64x64 SRAM behind a whole-operation head register.
module rop_op_log (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        append_valid,
  input  logic [3:0]  append_opcode,
  input  logic [3:0]  append_entry,
  input  logic [3:0]  append_mask,
  input  logic        append_return,
  input  logic [15:0] append_tag,
  input  logic [31:0] append_operand,
  input  logic [31:0] append_compare,
  input  logic        head_issue,
  output logic        head_ready,
  output logic [3:0]  head_opcode,
  output logic [3:0]  head_entry,
  output logic [3:0]  head_mask,
  output logic        head_return,
  output logic [15:0] head_tag,
  output logic [31:0] head_operand,
  output logic [31:0] head_compare,
  output logic        room,
  output logic        second_word_pending
);

  import rop_pkg::*;

  localparam int WORDS = 64;

  // HEAD REGISTER
  logic        head_valid_q;
  logic        head_complete_q;
  logic [3:0]  head_opcode_q;
  logic [3:0]  head_entry_q;
  logic [3:0]  head_mask_q;
  logic        head_return_q;
  logic [15:0] head_tag_q;
  logic [31:0] head_operand_q;
  logic [31:0] head_compare_q;

  // SRAM FIFO
  logic [5:0]  write_pointer_q;
  logic [5:0]  read_pointer_q;
  logic [6:0]  count_q;           // words written and not yet read
  logic [6:0]  reserved_q;        // words in staging and in the SRAM
  logic        read_valid_q;      // the SRAM output holds a word not yet taken
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data;         // bits 63 to 61 are spare
  /* verilator lint_on UNUSEDSIGNAL */

  // STAGING
  logic        stage_valid_q;
  logic        stage_cas_q;       // word 0 of a CAS, word 1 follows
  logic [63:0] stage_word_q;
  logic [31:0] stage_compare_q;

  logic        room_q;
  logic        head_free;
  logic        log_empty;
  logic        to_head;
  logic        to_stage;
  logic        take_first;
  logic        take_second;
  logic        consume;
  logic        read_enable;
  logic [63:0] append_word;
  logic        append_cas;
  logic [6:0]  reserved_next;

  assign append_word = {3'b000, append_opcode, append_entry, append_mask, append_return, append_tag, append_operand};
  assign append_cas = append_opcode == OP_CAS;

  // APPEND
  // An op goes straight into the head only when nothing else is anywhere in the log.
  assign head_free = !head_valid_q || head_issue;
  assign log_empty = !read_valid_q && (count_q == '0) && !stage_valid_q;
  assign to_head = append_valid && head_free && log_empty;
  assign to_stage = append_valid && !to_head;

  // HEAD REFILL
  assign take_second = head_valid_q && !head_complete_q && read_valid_q;
  assign take_first = head_free && read_valid_q;
  assign consume = take_first || take_second;
  assign read_enable = (count_q != '0) && (!read_valid_q || consume);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid_q <= 1'b0;
      head_complete_q <= 1'b0;
    end else if (take_second) begin
      head_complete_q <= 1'b1;
    end else if (take_first) begin
      head_valid_q <= 1'b1;
      head_complete_q <= read_data[60:57] != OP_CAS;
    end else if (to_head) begin
      head_valid_q <= 1'b1;
      head_complete_q <= 1'b1;
    end else if (head_issue) begin
      head_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_second) begin
      head_compare_q <= read_data[31:0];
    end else if (take_first) begin
      head_opcode_q <= read_data[60:57];
      head_entry_q <= read_data[56:53];
      head_mask_q <= read_data[52:49];
      head_return_q <= read_data[48];
      head_tag_q <= read_data[47:32];
      head_operand_q <= read_data[31:0];
    end else if (to_head) begin
      head_opcode_q <= append_opcode;
      head_entry_q <= append_entry;
      head_mask_q <= append_mask;
      head_return_q <= append_return;
      head_tag_q <= append_tag;
      head_operand_q <= append_operand;
      head_compare_q <= append_compare;
    end
  end

  // STAGING AND SRAM WRITE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid_q <= 1'b0;
      stage_cas_q <= 1'b0;
    end else if (stage_valid_q && stage_cas_q) begin
      stage_cas_q <= 1'b0;
    end else begin
      stage_valid_q <= to_stage;
      stage_cas_q <= to_stage && append_cas;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid_q && stage_cas_q) begin
      stage_word_q <= {32'd0, stage_compare_q};
    end else if (to_stage) begin
      stage_word_q <= append_word;
      stage_compare_q <= append_compare;
    end
  end

  // POINTERS AND COUNTS
  assign reserved_next = reserved_q + (to_stage ? (append_cas ? 7'd2 : 7'd1) : 7'd0) - 7'(read_enable);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      reserved_q <= '0;
      read_valid_q <= 1'b0;
      room_q <= 1'b1;
    end else begin
      write_pointer_q <= write_pointer_q + 6'(stage_valid_q);
      read_pointer_q <= read_pointer_q + 6'(read_enable);
      count_q <= count_q + 7'(stage_valid_q) - 7'(read_enable);
      reserved_q <= reserved_next;
      read_valid_q <= read_enable || (read_valid_q && !consume);
      room_q <= reserved_next <= 7'(WORDS - 2);
    end
  end

  rop_sram_64x64 u_sram (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_pointer_q),
    .read_data     (read_data),
    .write_enable  (stage_valid_q),
    .write_address (write_pointer_q),
    .write_data    (stage_word_q)
  );

  // OUTPUTS
  assign head_ready = head_valid_q && head_complete_q;
  assign head_opcode = head_opcode_q;
  assign head_entry = head_entry_q;
  assign head_mask = head_mask_q;
  assign head_return = head_return_q;
  assign head_tag = head_tag_q;
  assign head_operand = head_operand_q;
  assign head_compare = head_compare_q;
  assign room = room_q;
  assign second_word_pending = stage_cas_q;

endmodule
