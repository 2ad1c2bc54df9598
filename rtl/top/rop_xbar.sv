// Lane select and op register at one bank mouth.
module rop_xbar
  import rop_pkg::*;
#(
  parameter int BANK = 0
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
  input  logic [8:0]      load_beat,     // pixel index and sample
  input  logic [31:0]     load_value,
  // BANK OP PORT
  output logic            op_valid,
  output logic [95:0]     op_data
);

  localparam logic [2:0] BANK_ID = 3'(BANK);

  logic [3:0]  hit;
  logic        west_valid;
  logic [3:0]  west_mask;
  logic        west_return;
  logic [95:0] west_word;
  logic [95:0] load_word;
  logic        op_load;

  // LANE SELECT
  // The four lanes of a footprint always name four different banks, so at
  // most one lane hits.
  always_comb begin
    west_mask = 4'h0;
    for (int lane = 0; lane < 4; lane++) begin
      hit[lane] = lane_valid[lane] & (lane_bank[lane] == BANK_ID);
      west_mask = west_mask | (hit[lane] ? lane_mask[lane] : 4'h0);
    end
    if (broadcast_valid) begin
      west_mask = {4{op_full_mask}};
    end
  end

  assign west_valid = (hit != 4'h0) | broadcast_valid;
  assign west_return = (hit & lane_return) != 4'h0;

  always_comb begin
    west_word = '0;
    west_word[OPW_OPCODE_LSB +: 4] = op_opcode;
    west_word[OPW_PIXEL_LSB +: 7] = op_index;
    west_word[OPW_MASK_LSB +: 4] = west_mask;
    west_word[OPW_RETURN_BIT] = west_return;
    west_word[OPW_TAG_LSB +: 16] = op_tag;
    west_word[OPW_OPERAND_LSB +: 32] = op_operand;
    west_word[OPW_COMPARE_LSB +: 32] = op_compare;
  end

  // LOAD WRITE
  always_comb begin
    load_word = '0;
    load_word[OPW_OPCODE_LSB +: 4] = OP_WRITE;
    load_word[OPW_PIXEL_LSB +: 7] = load_beat[8:2];
    load_word[OPW_MASK_LSB +: 4] = 4'b0001 << load_beat[1:0];
    load_word[OPW_OPERAND_LSB +: 32] = load_value;
  end

  // OP REGISTER
  // The west lanes and the load lane are never valid together, because the
  // west issue gives its credits to the load unit for the whole load phase.
  assign op_load = west_valid | load_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= op_load;
    end
  end

  // Word loads with the valid
  always_ff @(posedge clk) begin
    if (op_load) begin
      op_data <= load_valid ? load_word : west_word;
    end
  end

endmodule
