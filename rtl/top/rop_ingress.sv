// Fragment link ingress with a plain port register and a two-entry skid buffer.
module rop_ingress #(
  parameter int CLASS_BITS = 25
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  frag_valid,
  output logic                  frag_ready,
  input  logic [95:0]           frag_data,
  input  logic [CLASS_BITS-1:0] frag_class,    // decoded from frag_data ahead of the port register
  input  logic                  hold,          // tile phase that takes no packets
  output logic                  port_valid,
  output logic [95:0]           port_data,
  output logic [CLASS_BITS-1:0] port_class,
  output logic                  buffer_valid,  // the skid buffer holds the head packet
  output logic                  buffer_select, // copy of buffer_valid for the field select
  output logic [95:0]           buffer_data,
  output logic [CLASS_BITS-1:0] buffer_class,
  input  logic                  head_consume
);

  logic                       ready_q;
  logic                       transfer;
  logic [1:0][95:0]           entry;
  logic [1:0][CLASS_BITS-1:0] entry_class;
  logic                       write_slot;
  logic                       read_slot;
  logic                       class_slot;        // copy of read_slot for the class select
  logic [1:0]                 count;
  logic                       pop;
  logic                       push;
  logic [1:0]                 count_if_consume;
  logic [1:0]                 count_if_wait;
  logic                       ready_if_consume;
  logic                       ready_if_wait;

  // PORT REGISTER
  assign frag_ready = ready_q & rst_n;
  assign transfer = frag_valid & frag_ready;

  // The port register loads whenever ready is high, so that frag_valid drives
  // no clock gate.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      port_data <= frag_data;
      port_class <= frag_class;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= transfer;
    end
  end

  // HEAD
  // Each packet is classified before the port register, and its class is kept
  // beside it. The class select has its own copies of the select flops,
  // because the issue decision starts from it.
  assign buffer_data = entry[read_slot];
  assign buffer_class = entry_class[class_slot];

  // SKID BUFFER
  // The port packet is always written to the free slot, and the slot is kept
  // only when the packet is not taken at once. Only the pointers depend on the
  // issue decision. A valid port packet always finds a free slot, because the
  // ready below allows at most two packets between buffer and port register.
  assign pop = head_consume & buffer_valid;
  assign push = port_valid & ~(head_consume & ~buffer_valid);

  always_ff @(posedge clk) begin
    if (port_valid) begin
      entry[write_slot] <= port_data;
      entry_class[write_slot] <= port_class;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      class_slot <= 1'b0;
      count <= 2'd0;
      buffer_valid <= 1'b0;
      buffer_select <= 1'b0;
    end else begin
      write_slot <= write_slot ^ push;
      read_slot <= read_slot ^ pop;
      class_slot <= read_slot ^ pop;
      if (head_consume) begin
        count <= count_if_consume;
        buffer_valid <= count_if_consume != 2'd0;
        buffer_select <= count_if_consume != 2'd0;
      end else begin
        count <= count_if_wait;
        buffer_valid <= count_if_wait != 2'd0;
        buffer_select <= count_if_wait != 2'd0;
      end
    end
  end

  // READY
  // Ready is set only when the buffer can take the packet in the port register
  // and one more, because a packet accepted now reaches the buffer two edges later.
  // Both outcomes of the issue decision are formed ahead, and consume selects.
  assign count_if_consume = count - {1'b0, buffer_valid} + {1'b0, port_valid & buffer_valid};
  assign count_if_wait = count + {1'b0, port_valid};
  assign ready_if_consume = ~hold & (count_if_consume == 2'd0 || (count_if_consume == 2'd1 && !transfer));
  assign ready_if_wait = ~hold & (count_if_wait == 2'd0 || (count_if_wait == 2'd1 && !transfer));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= head_consume ? ready_if_consume : ready_if_wait;
    end
  end

endmodule
