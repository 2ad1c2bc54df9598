// Tile load port: beats become WRITE operations against the load unit's own op credits.
module rop_load
  import rop_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             load_valid,
  output logic             load_ready,
  input  logic             load_last,
  input  logic [255:0]     load_data,
  input  logic             start,
  output logic             done,
  input  logic [BANKS-1:0] credit_pulse,
  output logic             beat_valid,
  output logic [8:0]       beat_number,   // pixel index in [8:2], sample in [1:0]
  output logic [255:0]     beat_data
);

  localparam int CREDIT_WIDTH = $clog2(OP_BUFFER_DEPTH + 1);
  localparam logic [CREDIT_WIDTH-1:0] CREDIT_FULL = CREDIT_WIDTH'(OP_BUFFER_DEPTH);

  typedef enum logic [1:0] {
    IDLE,
    ACTIVE,
    FINISH
  } state_t;

  state_t                             state;
  state_t                             state_next;
  logic                               ready_q;
  logic                               accept;
  logic                               final_beat;
  logic [8:0]                         beat_count;
  logic [8:0]                         number_next;
  logic [BANKS-1:0][CREDIT_WIDTH-1:0] credit;
  logic [BANKS-1:0][CREDIT_WIDTH-1:0] credit_next;
  logic [BANKS-1:0][3:1]              credit_above;  // the credit is at least 1, 2 and 3
  logic [BANKS-1:0]                   give;
  logic [BANKS-1:0]                   enough_if_idle;
  logic [BANKS-1:0]                   enough_if_accept;
  logic [BANKS-1:0]                   credit_at_full;
  logic                               active_if_accept;
  logic                               active_if_idle;
  logic                               ready_if_accept;
  logic                               ready_if_idle;

  // PORT REGISTERS
  // Only beat_valid, the state and the ready flop see load_valid. The beat
  // count and the credits follow from beat_valid one edge later.
  assign load_ready = ready_q & rst_n;
  assign accept = load_valid & load_ready;

  // The beat registers load whenever ready is high, so that load_valid drives
  // no clock gate.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      beat_data <= load_data;
      beat_number <= number_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  // BEAT COUNT
  // number_next is the number a beat accepted at the coming edge will carry.
  assign number_next = beat_valid ? beat_count + 9'd1 : beat_count;
  assign final_beat = load_last | (number_next == 9'(LOAD_BEATS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 9'd0;
    end else if (start) begin
      beat_count <= 9'd0;
    end else begin
      beat_count <= number_next;
    end
  end

  // STATE
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = ACTIVE;
        end
      end
      ACTIVE: begin
        if (accept && final_beat) begin
          state_next = FINISH;
        end
      end
      FINISH: begin
        if (&credit_at_full && !beat_valid) begin
          state_next = IDLE;
        end
      end
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // The west issue waits for this pulse before it counts credits again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= (state == FINISH) & (&credit_at_full) & ~beat_valid;
    end
  end

  // OP CREDITS
  // Outside a load the credit pulses belong to the west issue. The credit of
  // the beat in beat_valid is still counted here, so the ready below takes it off.
  assign give = (state != IDLE) ? credit_pulse : '0;

  // The checks pick a level flag by the pulse and the beat in flight, so no
  // count is compared on the ready path.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      credit_at_full[b] = credit[b] == CREDIT_FULL;
      credit_next[b] = credit[b] + CREDIT_WIDTH'(give[b]) - CREDIT_WIDTH'(beat_valid);
      case ({give[b], beat_valid})
        2'b10: begin
          enough_if_idle[b] = 1'b1;
          enough_if_accept[b] = credit_above[b][1];
        end
        2'b01: begin
          enough_if_idle[b] = credit_above[b][2];
          enough_if_accept[b] = credit_above[b][3];
        end
        default: begin
          enough_if_idle[b] = credit_above[b][1];
          enough_if_accept[b] = credit_above[b][2];
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        credit[b] <= CREDIT_FULL;
        credit_above[b] <= 3'b111;
      end else begin
        credit[b] <= credit_next[b];
        credit_above[b][1] <= credit_next[b] >= CREDIT_WIDTH'(1);
        credit_above[b][2] <= credit_next[b] >= CREDIT_WIDTH'(2);
        credit_above[b][3] <= credit_next[b] >= CREDIT_WIDTH'(3);
      end
    end
  end

  // READY
  // Both outcomes of this cycle's handshake, next state included, are formed
  // from registers and load_last, so load_valid only selects between them.
  assign active_if_accept = ((state == IDLE) & start) | ((state == ACTIVE) & ~final_beat);
  assign active_if_idle = ((state == IDLE) & start) | (state == ACTIVE);
  assign ready_if_accept = active_if_accept & (&enough_if_accept);
  assign ready_if_idle = active_if_idle & (&enough_if_idle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= accept ? ready_if_accept : ready_if_idle;
    end
  end

endmodule
