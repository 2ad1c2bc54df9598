// Return FIFO that takes a beat from every bank mouth in one cycle and feeds the return port.
module rop_return_fifo
  import rop_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [BANKS-1:0]       arrive_valid,
  input  logic [BANKS-1:0][47:0] arrive_data,
  output logic                   ret_valid,
  input  logic                   ret_ready,
  output logic [47:0]            ret_data,
  output logic                   release_slot   // a reserved return entered the port register last cycle
);

  // RET_FIFO_DEPTH must be a power of two, because the pointers wrap freely.
  localparam int POINTER_WIDTH = $clog2(RET_FIFO_DEPTH);
  localparam int COUNT_WIDTH = $clog2(RET_FIFO_DEPTH + 1);
  localparam int RANK_WIDTH = $clog2(BANKS + 1);

  logic [BANKS-1:0]                     landed_valid;
  logic [BANKS-1:0][47:0]               landed_data;
  logic [RET_FIFO_DEPTH-1:0][47:0]      entry;
  logic [POINTER_WIDTH-1:0]             write_pointer;
  logic [POINTER_WIDTH-1:0]             read_pointer;
  logic [COUNT_WIDTH-1:0]               count;
  logic [BANKS-1:0][RANK_WIDTH-1:0]     rank;
  logic [RANK_WIDTH-1:0]                arrivals;
  logic [RET_FIFO_DEPTH-1:0][BANKS-1:0] slot_select;
  logic [RET_FIFO_DEPTH-1:0][47:0]      slot_data;
  logic [RET_FIFO_DEPTH-1:0]            slot_write;
  logic [47:0]                          first_data;
  logic                                 have_any;
  logic                                 out_valid;
  logic                                 take;
  logic [47:0]                          take_data;
  logic                                 took;
  logic [COUNT_WIDTH-1:0]               effective_count;
  logic [POINTER_WIDTH-1:0]             effective_read_pointer;

  // LANDING REGISTERS
  // The mouth returns cross the spine into plain registers, so the compaction
  // below starts from local flops and not from the far end of the spine.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed_valid <= '0;
    end else begin
      landed_valid <= arrive_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (arrive_valid[b]) begin
        landed_data[b] <= arrive_data[b];
      end
    end
  end

  // RANK OF EACH ARRIVAL
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      rank[b] = '0;
      for (int lower = 0; lower < b; lower++) begin
        rank[b] = rank[b] + RANK_WIDTH'(landed_valid[lower]);
      end
    end
  end

  assign arrivals = rank[BANKS-1] + RANK_WIDTH'(landed_valid[BANKS-1]);

  // SLOT WRITE SELECT
  // Arrival b goes to slot write_pointer + rank[b]. Capacity is never exceeded,
  // because every return holds a slot reserved when its fragment issued.
  always_comb begin
    for (int slot = 0; slot < RET_FIFO_DEPTH; slot++) begin
      slot_data[slot] = '0;
      for (int b = 0; b < BANKS; b++) begin
        slot_select[slot][b] = landed_valid[b] & (POINTER_WIDTH'(slot) - write_pointer == POINTER_WIDTH'(rank[b]));
        slot_data[slot] = slot_data[slot] | (slot_select[slot][b] ? landed_data[b] : 48'h0);
      end
    end
  end

  // A slot's enable compares its distance from write_pointer with the number
  // of arrivals, which keeps the ranks and the select off the gate's path.
  always_comb begin
    for (int slot = 0; slot < RET_FIFO_DEPTH; slot++) begin
      slot_write[slot] = (POINTER_WIDTH'(slot) - write_pointer) < POINTER_WIDTH'(arrivals);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < RET_FIFO_DEPTH; slot++) begin
      if (slot_write[slot]) begin
        entry[slot] <= slot_data[slot];
      end
    end
  end

  // BYPASS SOURCE
  always_comb begin
    first_data = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (landed_valid[b]) begin
        first_data = landed_data[b];
      end
    end
  end

  // PORT REGISTER
  // ret_ready drives only the port register and the took flag. The pointer
  // and count follow from the took flag one edge later, and the head below is
  // read through the effective values so that the lag is invisible.
  assign effective_count = count - COUNT_WIDTH'(took);
  assign effective_read_pointer = read_pointer + POINTER_WIDTH'(took);
  assign have_any = (effective_count != '0) | (landed_valid != '0);
  assign take = (~out_valid | ret_ready) & have_any;
  assign take_data = (effective_count != '0) ? entry[effective_read_pointer] : first_data;
  assign release_slot = took;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      took <= 1'b0;
    end else begin
      took <= take;
      if (!out_valid || ret_ready) begin
        out_valid <= have_any;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || ret_ready) begin
      ret_data <= take_data;
    end
  end

  assign ret_valid = out_valid & rst_n;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(arrivals);
      read_pointer <= effective_read_pointer;
      count <= effective_count + COUNT_WIDTH'(arrivals);
    end
  end

endmodule
