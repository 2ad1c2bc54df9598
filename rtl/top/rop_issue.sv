// Whole-footprint issue against op credits and return reservations, and the issue register.
module rop_issue
  import rop_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  // FRAGMENT AT THE HEAD
  input  logic [BANKS-1:0] need,
  input  logic [3:0]       live,
  input  logic [3:0]       first_live,
  input  logic             frag_atomic,
  input  logic [3:0][2:0]  frag_lane_bank,
  input  logic [3:0]       frag_opcode,
  input  logic [15:0]      frag_coverage,
  input  logic [6:0]       frag_index,
  input  logic [15:0]      frag_tag,
  input  logic [31:0]      frag_operand,
  input  logic [31:0]      frag_compare,
  output logic             frag_ok,        // every target bank has a credit and a return slot is free
  input  logic             frag_go,
  // BROADCAST OPERATION
  input  logic             broadcast_select,  // the issue register takes the broadcast fields
  input  logic             broadcast_go,
  input  logic [3:0]       broadcast_opcode,
  input  logic [6:0]       broadcast_index,
  input  logic [31:0]      broadcast_operand,
  input  logic             broadcast_full,
  // CREDITS
  input  logic [BANKS-1:0] credit_pulse,
  input  logic             own_credits,
  output logic             all_credit,
  output logic             credits_full,
  input  logic             return_release,    // registered, one cycle after the slot freed
  // ISSUE REGISTER
  output logic [3:0]       lane_valid,
  output logic [3:0][2:0]  lane_bank,
  output logic [3:0][3:0]  lane_mask,
  output logic [3:0]       lane_return,
  output logic             broadcast_valid,
  output logic             op_full_mask,      // broadcast WRITE covers every sample
  output logic [3:0]       op_opcode,
  output logic [6:0]       op_index,
  output logic [15:0]      op_tag,
  output logic [31:0]      op_operand,
  output logic [31:0]      op_compare
);

  localparam int CREDIT_WIDTH = $clog2(OP_BUFFER_DEPTH + 1);
  localparam int RESERVE_WIDTH = $clog2(RET_FIFO_DEPTH + 1);
  localparam logic [CREDIT_WIDTH-1:0] CREDIT_FULL = CREDIT_WIDTH'(OP_BUFFER_DEPTH);
  localparam logic [RESERVE_WIDTH-1:0] RESERVE_FULL = RESERVE_WIDTH'(RET_FIFO_DEPTH);

  logic [BANKS-1:0][CREDIT_WIDTH-1:0] credit;          // without the take of the last cycle
  logic [BANKS-1:0][CREDIT_WIDTH-1:0] credit_now;
  logic [BANKS-1:0]                   taken;           // a take not yet in credit
  logic [BANKS-1:0]                   nonzero_if_hold;
  logic [BANKS-1:0]                   nonzero_if_take;
  logic [BANKS-1:0]                   full_if_hold;
  logic [BANKS-1:0]                   credit_nonzero;
  logic [BANKS-1:0]                   credit_at_full;
  logic [BANKS-1:0]                   take;
  logic [BANKS-1:0]                   give;
  logic [RESERVE_WIDTH-1:0]           reserved;        // without the reservation of the last cycle
  logic [RESERVE_WIDTH-1:0]           reserved_now;
  logic                               reserved_last;   // a reservation not yet in reserved
  logic                               reserve_free;
  logic                               reserve;
  logic                               issue_load;      // a valid bit is set at this edge

  // ISSUE CHECK
  // Credit and reservation state is kept in flops that say "non-zero" and
  // "not full" directly, so the check is a single AND over the banks.
  assign all_credit = &credit_nonzero;
  assign credits_full = &credit_at_full;
  assign frag_ok = (&(~need | credit_nonzero)) & (~frag_atomic | reserve_free);

  // OP CREDITS
  // Credit pulses that arrive while the load unit owns the banks are its own.
  // The counters take the issue decision one edge late, so that no adder sits
  // behind it. Only the flags see the decision, as a select between two
  // compares of the same count.
  assign take = broadcast_go ? {BANKS{1'b1}} : (frag_go ? need : '0);
  assign give = own_credits ? credit_pulse : '0;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      credit_now[b] = credit[b] + CREDIT_WIDTH'(give[b]) - CREDIT_WIDTH'(taken[b]);
      nonzero_if_hold[b] = credit_now[b] != '0;
      nonzero_if_take[b] = credit_now[b] > CREDIT_WIDTH'(1);
      full_if_hold[b] = credit_now[b] == CREDIT_FULL;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        credit[b] <= CREDIT_FULL;
        taken[b] <= 1'b0;
        credit_nonzero[b] <= 1'b1;
        credit_at_full[b] <= 1'b1;
      end else begin
        credit[b] <= credit_now[b];
        taken[b] <= take[b];
        credit_nonzero[b] <= take[b] ? nonzero_if_take[b] : nonzero_if_hold[b];
        credit_at_full[b] <= ~take[b] & full_if_hold[b];
      end
    end
  end

  // RETURN RESERVATION
  // An issued fragment is active, so an atomic opcode reserves. The count
  // lags by one edge in the same way as the credits.
  assign reserve = frag_go & frag_atomic;
  assign reserved_now = reserved + RESERVE_WIDTH'(reserved_last) - RESERVE_WIDTH'(return_release);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      reserved_last <= 1'b0;
      reserve_free <= 1'b1;
    end else begin
      reserved <= reserved_now;
      reserved_last <= reserve;
      reserve_free <= reserve ? (reserved_now != RESERVE_FULL - 1'b1) : (reserved_now != RESERVE_FULL);
    end
  end

  // ISSUE REGISTER
  // The mouths look at the fields only beside a valid bit, so they load only
  // when a valid bit is set.
  assign issue_load = frag_go | broadcast_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 4'h0;
      broadcast_valid <= 1'b0;
    end else begin
      lane_valid <= frag_go ? live : 4'h0;
      broadcast_valid <= broadcast_go;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      lane_bank <= frag_lane_bank;
      lane_mask <= frag_coverage;
      lane_return <= frag_atomic ? first_live : 4'h0;
      op_full_mask <= broadcast_full;
      if (broadcast_select) begin
        op_opcode <= broadcast_opcode;
        op_index <= broadcast_index;
        op_tag <= 16'h0000;
        op_operand <= broadcast_operand;
        op_compare <= 32'h0000_0000;
      end else begin
        op_opcode <= frag_opcode;
        op_index <= frag_index;
        op_tag <= frag_tag;
        op_operand <= frag_operand;
        op_compare <= frag_compare;
      end
    end
  end

endmodule
