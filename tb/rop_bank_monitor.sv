// White-box monitor of one bank's match stage and log, bound into every rop_bank instance.
module rop_bank_monitor #(
  parameter int ENTRIES = 6
) (
  input logic               clk,
  input logic               match_valid,
  input logic               advance,
  input logic               drain_pending,
  input logic [3:0]         match_opcode,
  input logic [6:0]         match_pixel,
  input logic               candidate_valid,
  input logic [95:0]        candidate_op,
  input logic [ENTRIES-1:0] entry_valid,
  input logic [6:0]         entry_pixel [ENTRIES],
  input logic [ENTRIES-1:0] entry_release,
  input logic               write_enable,
  input logic [6:0]         write_address,
  input logic [6:0]         log_reserved,
  input logic [ENTRIES-1:0] acc_pending,
  input logic [3:0]         slot_valid [ENTRIES],
  input logic [3:0]         return_space
);

  import rop_tb_pkg::*;

  localparam int LOG_LIMIT = 63;   // one word short of the log SRAM, too few for a compare-and-swap
  localparam int SHOWN = 4;

  string where = $sformatf("%m");
  int edge_count = 0;
  int enter_edge = 0;              // edge at which the op in match made its first read
  int last_write [128];

  initial begin
    monitor_bound = 1;
    foreach (last_write[pixel]) begin
      last_write[pixel] = -1;
    end
  end

  // Sampled at the falling edge, where the values are those that the next rising edge takes.
  always @(negedge clk) begin
    bit held;
    bit any_hit;
    logic [6:0] next_pixel;
    held = match_valid === 1'b1 && advance === 1'b0 && drain_pending === 1'b0;
    next_pixel = candidate_op[rop_pkg::OPW_PIXEL_LSB +: 7];

    // HELD ACROSS ITS PIXEL'S LAST WRITE
    // A read on the edge that writes the word returns the old word, so the first read was stale.
    if (held) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (entry_release[i] && entry_pixel[i] == match_pixel && enter_edge <= last_write[match_pixel]) begin
          held_read_count++;
          if (held_read_count <= SHOWN) begin
            $display("bench: %s: cycle after edge %0d, opcode %0d on pixel %0d held in match while its entry %0d frees (first read at edge %0d, last write at edge %0d)",
                     where, edge_count, match_opcode, match_pixel, i, enter_edge, last_write[match_pixel]);
          end
        end
      end
    end

    // NEXT OP'S ENTRY FREED WHILE THE WINDOW IS FULL
    any_hit = 0;
    for (int i = 0; i < ENTRIES; i++) begin
      any_hit = any_hit | (entry_valid[i] && entry_pixel[i] == match_pixel);
    end
    if (held && !any_hit && entry_valid == '1 && candidate_valid === 1'b1) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (entry_release[i] && entry_pixel[i] == next_pixel) begin
          freed_ahead_count++;
          if (freed_ahead_count <= SHOWN) begin
            $display("bench: %s: cycle after edge %0d, opcode %0d on pixel %0d waits in match on a full window while entry %0d of the next op's pixel %0d frees",
                     where, edge_count, match_opcode, match_pixel, i, next_pixel);
          end
        end
      end
    end

    // LOG AT ITS ROOM LIMIT
    if (match_valid === 1'b1 && match_opcode == rop_pkg::OP_CAS && log_reserved == 7'(LOG_LIMIT)) begin
      log_limit_count++;
      if (log_limit_count <= SHOWN) begin
        $display("bench: %s: cycle after edge %0d, compare-and-swap on pixel %0d in match with %0d log words reserved",
                 where, edge_count, match_pixel, LOG_LIMIT);
      end
    end

    // ACCUMULATOR SHORT OF RETURN PLACES
    for (int i = 0; i < ENTRIES; i++) begin
      if (acc_pending[i] === 1'b1 && slot_valid[i][1] === 1'b1 && (slot_valid[i] & ~return_space) != 4'h0) begin
        short_wait_count++;
        break;
      end
    end

    if (advance === 1'b1 && candidate_valid === 1'b1) begin
      enter_edge = edge_count + 1;
    end
    if (write_enable === 1'b1) begin
      last_write[write_address] = edge_count + 1;
    end
  end

  always @(posedge clk) begin
    edge_count++;
  end

endmodule

bind rop_bank rop_bank_monitor #(
  .ENTRIES (MERGE_DEPTH)
) u_monitor (
  .clk             (clk),
  .match_valid     (match_valid),
  .advance         (advance),
  .drain_pending   (drain_pending),
  .match_opcode    (u_window.m_opcode),
  .match_pixel     (match_pixel),
  .candidate_valid (candidate_valid),
  .candidate_op    (candidate_op),
  .entry_valid     (u_window.valid_q),
  .entry_pixel     (u_window.pixel_q),
  .entry_release   (u_window.release_entry),
  .write_enable    (write_enable),
  .write_address   (write_address),
  .log_reserved    (u_log.reserved_q),
  .acc_pending     (u_window.acc_pending_q),
  .slot_valid      (u_window.slot_valid_q),
  .return_space    (u_window.space_q)
);
