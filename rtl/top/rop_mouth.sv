// Registers and buffers at the spine mouth of one bank.
module rop_mouth
  import rop_pkg::*;
#(
  parameter int BANK = 0,
  parameter int LANE_SLOTS = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  // WEST ISSUE LANES
  input  logic [3:0]      lane_valid,
  input  logic [3:0][2:0] lane_bank,
  input  logic [3:0][3:0] lane_mask,
  input  logic [3:0]      lane_return,
  input  logic            broadcast_valid,
  input  logic            op_full_mask,
  input  logic [3:0]      op_opcode,
  input  logic [6:0]      op_index,
  input  logic [15:0]     op_tag,
  input  logic [31:0]     op_operand,
  input  logic [31:0]     op_compare,
  // EAST LOAD LANE
  input  logic            load_valid,
  input  logic [8:0]      load_beat,
  input  logic [31:0]     load_value,
  // BANK PORTS
  output logic            bank_op_valid,
  output logic [95:0]     bank_op_data,
  input  logic            bank_op_credit,
  input  logic            bank_ret_valid,
  input  logic [47:0]     bank_ret_data,
  output logic            bank_ret_credit,
  input  logic            bank_drain_valid,
  input  logic [127:0]    bank_drain_data,
  output logic            bank_drain_credit,
  // TO THE ENDS
  output logic            credit_pulse,
  output logic            return_valid,
  output logic [47:0]     return_data,
  output logic            drained,       // the 128th drain beat of a tile reached the mouth
  input  logic            sample_mode,
  output logic            lane_out_valid,
  output logic [31:0]     lane_out_data,
  input  logic            lane_credit
);

  localparam int DRAIN_COUNT_WIDTH = $clog2(DRAIN_SLOTS_AT_MOUTH + 1);

  logic [DRAIN_SLOTS_AT_MOUTH-1:0][127:0] drain_entry;
  logic [DRAIN_SLOTS_AT_MOUTH-1:0]        drain_write_slot;
  logic [DRAIN_SLOTS_AT_MOUTH-1:0]        drain_read_slot;
  logic [DRAIN_SLOTS_AT_MOUTH-1:0]        drain_read_slot_next;
  logic [3:0][DRAIN_SLOTS_AT_MOUTH:0]     pixel_select;   // one-hot per channel, the top bit picks the bank port
  logic [127:0]                           pixel_data;
  logic                                   pixel_valid;
  logic [DRAIN_COUNT_WIDTH-1:0]           drain_count;
  logic [DRAIN_COUNT_WIDTH-1:0]           drain_count_next;
  logic                                   drain_empty;
  logic                                   drain_single;   // one pixel in the buffer
  logic                                   drain_double;
  logic                                   drain_full;     // every slot holds a pixel
  logic                                   empty_next;
  logic                                   single_next;
  logic                                   draining;       // a tile's drain beats are on their way
  logic                                   draining_next;
  logic                                   pixel_expected; // a pixel may reach the resolver in this cycle
  logic [6:0]                             drain_beats;
  logic                                   drain_last_beat; // drain_beats is 127
  logic                                   drain_pop;
  logic                                   mode;

  // OP PORT
  rop_xbar #(
    .BANK (BANK)
  ) u_xbar (
    .clk             (clk),
    .rst_n           (rst_n),
    .lane_valid      (lane_valid),
    .lane_bank       (lane_bank),
    .lane_mask       (lane_mask),
    .lane_return     (lane_return),
    .broadcast_valid (broadcast_valid),
    .op_full_mask    (op_full_mask),
    .op_opcode       (op_opcode),
    .op_index        (op_index),
    .op_tag          (op_tag),
    .op_operand      (op_operand),
    .op_compare      (op_compare),
    .load_valid      (load_valid),
    .load_beat       (load_beat),
    .load_value      (load_value),
    .op_valid        (bank_op_valid),
    .op_data         (bank_op_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse <= 1'b0;
    end else begin
      credit_pulse <= bank_op_credit;
    end
  end

  // RETURN CAPTURE
  // The return FIFO takes every beat in the cycle after capture, so the slot
  // is handed back to the bank as soon as it fills.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= bank_ret_valid;
    end
  end

  // The return FIFO reads return_data only in the cycle that return_valid is
  // high, so the register loads every cycle and bank_ret_valid drives no data
  // enables.
  always_ff @(posedge clk) begin
    return_data <= bank_ret_data;
  end

  assign bank_ret_credit = return_valid;

  // DRAIN BUFFER
  // The bank sends a drain beat only against a credit, so a slot is always
  // free. In average mode a beat that finds the buffer empty goes straight
  // into the resolver stage, and its credit leaves on the same edge. That
  // makes the credit loop five cycles, which five slots cover. The entry is
  // written in that case too, because the write pointer does not move and the
  // slot stays free.
  // The slot under the write pointer holds no unread pixel unless the buffer
  // is full, so it loads the bank port on every edge while the buffer is not
  // full, whether a beat arrives or not. Its enable then comes from flops
  // alone, and bank_drain_valid drives no data enables.
  // The slots load only while the tile drains, so that they hold still
  // between tiles.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DRAIN_SLOTS_AT_MOUTH; slot++) begin
      if (drain_write_slot[slot] && !drain_full && draining) begin
        drain_entry[slot] <= bank_drain_data;
      end
    end
  end

  assign pixel_valid = ~drain_empty | (bank_drain_valid & ~mode);

  // The select has one copy for each colour channel, because each bit would
  // otherwise drive all 128 data bits.
  always_comb begin
    for (int sample = 0; sample < 4; sample++) begin
      for (int channel = 0; channel < 4; channel++) begin
        pixel_data[32*sample + 8*channel +: 8] = pixel_select[channel][DRAIN_SLOTS_AT_MOUTH] ? bank_drain_data[32*sample + 8*channel +: 8] : 8'h00;
        for (int slot = 0; slot < DRAIN_SLOTS_AT_MOUTH; slot++) begin
          pixel_data[32*sample + 8*channel +: 8] = pixel_data[32*sample + 8*channel +: 8]
                                                 | (pixel_select[channel][slot] ? drain_entry[slot][32*sample + 8*channel +: 8] : 8'h00);
        end
      end
    end
  end

  // The count flags are chosen by the arrival and the pop, so the pop does not
  // ripple through the count before the select register.
  assign drain_count_next = drain_count + DRAIN_COUNT_WIDTH'(bank_drain_valid) - DRAIN_COUNT_WIDTH'(drain_pop);
  assign drain_double = drain_count == DRAIN_COUNT_WIDTH'(2);

  always_comb begin
    case ({bank_drain_valid, drain_pop})
      2'b10: begin
        empty_next = 1'b0;
        single_next = drain_empty;
      end
      2'b01: begin
        empty_next = drain_single;
        single_next = drain_double;
      end
      default: begin
        empty_next = drain_empty;
        single_next = drain_single;
      end
    endcase
  end

  assign drain_read_slot_next = (drain_pop && !drain_empty)
    ? {drain_read_slot[DRAIN_SLOTS_AT_MOUTH-2:0], drain_read_slot[DRAIN_SLOTS_AT_MOUTH-1]}
    : drain_read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_write_slot <= DRAIN_SLOTS_AT_MOUTH'(1);
      drain_read_slot <= DRAIN_SLOTS_AT_MOUTH'(1);
      drain_count <= '0;
      drain_empty <= 1'b1;
      drain_single <= 1'b0;
      drain_full <= 1'b0;
      pixel_select <= {4{1'b1, DRAIN_SLOTS_AT_MOUTH'(0)}};
    end else begin
      if (bank_drain_valid && !(drain_pop && drain_empty)) begin
        drain_write_slot <= {drain_write_slot[DRAIN_SLOTS_AT_MOUTH-2:0], drain_write_slot[DRAIN_SLOTS_AT_MOUTH-1]};
      end
      drain_read_slot <= drain_read_slot_next;
      drain_count <= drain_count_next;
      drain_empty <= empty_next;
      drain_single <= single_next;
      drain_full <= drain_count_next == DRAIN_COUNT_WIDTH'(DRAIN_SLOTS_AT_MOUTH);
      pixel_select <= empty_next ? {4{1'b1, DRAIN_SLOTS_AT_MOUTH'(0)}} : {4{1'b0, drain_read_slot_next}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_drain_credit <= 1'b0;
    end else begin
      bank_drain_credit <= drain_pop;
    end
  end

  // DRAIN WINDOW
  // draining is set by the DRAIN operation that leaves for the bank, some
  // cycles before its first beat can return, and cleared by the tile's last
  // beat. pixel_expected also covers the pixels still waiting in the slots.
  assign draining_next = (bank_op_valid && bank_op_data[OPW_OPCODE_LSB +: 4] == OP_DRAIN)
                         || (draining && !(bank_drain_valid && drain_last_beat));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      pixel_expected <= 1'b0;
    end else begin
      draining <= draining_next;
      pixel_expected <= draining_next || (drain_count_next != '0);
    end
  end

  // DRAIN COUNT
  // The last beat of a tile is flagged as the count reaches 127, so the bank's
  // drain valid reaches drained through one gate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_beats <= 7'd0;
      drain_last_beat <= 1'b0;
      drained <= 1'b0;
    end else begin
      drain_beats <= drain_beats + 7'(bank_drain_valid);
      if (bank_drain_valid) begin
        drain_last_beat <= drain_beats == 7'd126;
      end
      drained <= bank_drain_valid & drain_last_beat;
    end
  end

  // RESOLVE
  // The tile mode is registered here before use. It changes only at a tile
  // end, at least four edges before the first drain beat of that tile arrives,
  // and only after the writeback of the tile before has left.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= 1'b0;
    end else begin
      mode <= sample_mode;
    end
  end

  rop_resolver #(
    .LANE_SLOTS (LANE_SLOTS)
  ) u_resolver (
    .clk         (clk),
    .rst_n       (rst_n),
    .sample_mode (mode),
    .pixel_valid    (pixel_valid),
    .pixel_expected (pixel_expected),
    .pixel_data     (pixel_data),
    .pop         (drain_pop),
    .lane_valid  (lane_out_valid),
    .lane_data   (lane_out_data),
    .lane_credit (lane_credit)
  );

endmodule
