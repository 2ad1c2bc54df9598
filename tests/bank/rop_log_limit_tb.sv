module rop_log_limit_bank #(
  parameter int MERGE_DEPTH = 6
) (
  input  logic clk,
  output bit   done,
  output int   errors
);

  timeunit 1ns;
  timeprecision 1ps;

  import rop_tb_pkg::*;

  localparam real DRIVE_NS = 0.889 / 4.0;   // inputs change a quarter period after the edge
  localparam int OP_CREDITS = 8;
  localparam int RETURN_SLOTS = 2;
  localparam int DRAIN_SLOTS = 5;
  localparam int CREDIT_DELAY = 2;
  localparam int RETURN_PLACES = 6;         // two mouth slots and the four-beat return queue
  localparam int RETURNS_IN_FLIGHT = 16;
  localparam int ROOM_WORDS = LOG_WORDS - 2;  // most words reserved at which a two-word append fits
  localparam int HEAD_PIXEL = 37;
  localparam int FIRST_PRIMING_PIXEL = 64;
  localparam int HOLD_CYCLES = 40;
  localparam int QUIET_LIMIT = 2000;
  localparam int SHOWN_ERRORS = 20;

  // PORTS
  logic         rst_n;
  logic         op_valid;
  logic [95:0]  op_data;
  logic         op_credit;
  logic         ret_valid;
  logic [47:0]  ret_data;
  logic         ret_credit;
  logic         drain_valid;
  logic [127:0] drain_data;
  logic         drain_credit;
  wire  [3:0]   scan_out;

  rop_bank #(
    .MERGE_DEPTH (MERGE_DEPTH)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (4'h0),
    .scan_out     (scan_out),
    .op_valid     (op_valid),
    .op_data      (op_data),
    .op_credit    (op_credit),
    .ret_valid    (ret_valid),
    .ret_data     (ret_data),
    .ret_credit   (ret_credit),
    .drain_valid  (drain_valid),
    .drain_data   (drain_data),
    .drain_credit (drain_credit)
  );

  // REFERENCE STATE
  bit [31:0] pixel_value [BANK_PIXELS][SAMPLES];
  bit [31:0] drain_expected [BANK_PIXELS][SAMPLES];
  bit [31:0] expected_value [int];
  string     expected_name [int];
  int        drains_due = 0;
  int        drain_pixel = 0;
  int        returns_checked = 0;

  // MOUTH STATE
  int op_credits = OP_CREDITS;
  int return_beats_held = 0;
  int drain_beats_held = 0;
  int return_credit_edges [$];
  int drain_credit_edges [$];
  bit hold_returns = 1'b0;

  // CORNER COUNTS
  int corner_cycles = 0;
  int corner_words = 0;
  int most_reserved = 0;

  int        edge_count = 0;
  bit        checking = 1'b0;
  string     label = $sformatf("depth %0d", MERGE_DEPTH);
  bit [15:0] next_tag = 16'd1;
  rop_random random;

  function void fail(string message);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $error("LOG LIMIT ERROR %s: %s", label, message);
    end
  endfunction

  always @(posedge clk) begin
    edge_count++;
  end

  // PORT MONITOR
  function void take_return(logic [47:0] beat);
    int tag;
    return_beats_held++;
    return_credit_edges.push_back(edge_count + 1 + CREDIT_DELAY);
    if (return_beats_held > RETURN_SLOTS) begin
      fail($sformatf("return beat %h sent with no return slot free", beat));
    end
    tag = int'(beat[47:32]);
    if ($isunknown(beat) || !expected_value.exists(tag)) begin
      fail($sformatf("return beat %h was not expected", beat));
      return;
    end
    if (beat[31:0] !== expected_value[tag]) begin
      fail($sformatf("%s, tag %h: returned %h, expected %h", expected_name[tag], beat[47:32], beat[31:0],
                     expected_value[tag]));
    end
    returns_checked++;
    expected_value.delete(tag);
  endfunction

  function void take_drain_beat(logic [127:0] beat);
    drain_beats_held++;
    drain_credit_edges.push_back(edge_count + 1 + CREDIT_DELAY);
    if (drain_beats_held > DRAIN_SLOTS) begin
      fail("drain beat sent with no drain slot free");
    end
    if (drains_due == 0) begin
      fail($sformatf("drain beat %h with no drain outstanding", beat));
      return;
    end
    for (int s = 0; s < SAMPLES; s++) begin
      if (beat[32*s +: 32] !== drain_expected[drain_pixel][s]) begin
        fail($sformatf("pixel %0d sample %0d drained as %h, expected %h", drain_pixel, s, beat[32*s +: 32],
                       drain_expected[drain_pixel][s]));
      end
    end
    drain_pixel++;
    if (drain_pixel == BANK_PIXELS) begin
      drain_pixel = 0;
      drains_due--;
    end
  endfunction

  // Sampled at the falling edge, where the values are those that the next rising edge takes.
  always @(negedge clk) begin
    int reserved;
    if (checking) begin
      if ($isunknown({op_credit, ret_valid, drain_valid})) begin
        fail($sformatf("edge %0d: op_credit %b, ret_valid %b, drain_valid %b", edge_count + 1, op_credit, ret_valid,
                       drain_valid));
      end
      if (op_credit === 1'b1) begin
        op_credits++;
      end
      if (ret_valid === 1'b1) begin
        take_return(ret_data);
      end
      if (drain_valid === 1'b1) begin
        take_drain_beat(drain_data);
      end

      // Log room
      reserved = int'(dut.u_log.reserved_q);
      if (reserved > most_reserved) begin
        most_reserved = reserved;
      end
      if (reserved > LOG_WORDS) begin
        fail($sformatf("edge %0d: %0d log words reserved in a log of %0d", edge_count + 1, reserved, LOG_WORDS));
      end
      if (dut.u_window.match_valid_q === 1'b1 && dut.u_window.m_opcode == ATOMIC_CAS && reserved > ROOM_WORDS) begin
        corner_cycles++;
        corner_words = reserved;
        if (dut.advance !== 1'b0) begin
          fail($sformatf("edge %0d: compare-and-swap leaves match with %0d log words reserved", edge_count + 1,
                         reserved));
        end
      end
    end
  end

  // STIMULUS
  // Return credits stay queued while they are held back, and then come one per cycle.
  function void send_credits();
    ret_credit = 1'b0;
    drain_credit = 1'b0;
    if (!hold_returns && return_credit_edges.size() != 0 && return_credit_edges[0] <= edge_count + 1) begin
      void'(return_credit_edges.pop_front());
      return_beats_held--;
      ret_credit = 1'b1;
    end
    if (drain_credit_edges.size() != 0 && drain_credit_edges[0] <= edge_count + 1) begin
      void'(drain_credit_edges.pop_front());
      drain_beats_held--;
      drain_credit = 1'b1;
    end
  endfunction

  task automatic tick();
    send_credits();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      tick();
    end
  endtask

  task automatic send(bit [3:0] opcode, int pixel, bit [3:0] mask, bit [31:0] operand, bit returns,
                      bit [31:0] compare = 32'd0);
    int waited;
    int low;

    waited = 0;
    while (op_credits == 0) begin
      tick();
      waited++;
      if (waited == QUIET_LIMIT) begin
        fail($sformatf("no op credit for %0d cycles", waited));
        return;
      end
    end

    low = 0;
    while (low < SAMPLES - 1 && !mask[low]) begin
      low++;
    end
    if (returns) begin
      expected_value[int'(next_tag)] = pixel_value[pixel][low];
      expected_name[int'(next_tag)] = $sformatf("%s on pixel %0d", opcode_name(opcode), pixel);
    end
    if (opcode == rop_pkg::OP_DRAIN) begin
      drain_expected = pixel_value;
      drains_due++;
    end else begin
      for (int s = 0; s < SAMPLES; s++) begin
        if (mask[s]) begin
          pixel_value[pixel][s] = (opcode == rop_pkg::OP_WRITE) ? operand : apply_opcode(opcode, pixel_value[pixel][s], operand, compare);
        end
      end
    end

    op_valid = 1'b1;
    op_data = {opcode, 7'(pixel), mask, returns, next_tag, operand, compare};
    next_tag++;
    op_credits--;
    tick();
    op_valid = 1'b0;
    op_data = {random.word(), random.word(), random.word()};
  endtask

  task automatic wait_quiet();
    int cycles;
    cycles = 0;
    while (expected_value.num() != 0 || drains_due != 0 || op_credits != OP_CREDITS || return_beats_held != 0 ||
           drain_beats_held != 0) begin
      tick();
      cycles++;
      if (cycles == QUIET_LIMIT) begin
        fail($sformatf("not quiet after %0d cycles: %0d returns and %0d drains outstanding, %0d op credits", cycles,
                       expected_value.num(), drains_due, op_credits));
        return;
      end
    end
    idle(4);
  endtask

  // FILL OF THE LOG
  // The head register holds the waiting op and the SRAM output holds one word that is no longer
  // reserved, so the log stands one word short of full after LOG_WORDS words behind the head.
  task automatic fill_log(int words, ref int returns);
    bit [3:0]  opcodes [3] = '{BLEND_OVER, ATOMIC_XCHG, ATOMIC_CAS};
    bit [3:0]  opcode;
    bit [3:0]  mask;
    bit [31:0] compare;
    bit        returning;

    while (words > 0) begin
      opcode = opcodes[random.below(3)];
      if (opcode == ATOMIC_CAS && words == 1) begin
        opcode = ATOMIC_XCHG;
      end
      mask = 4'(random.range(1, 15));
      compare = random.chance(500) ? pixel_value[HEAD_PIXEL][random.below(SAMPLES)] : random.word();
      returning = opcode != BLEND_OVER && returns < RETURNS_IN_FLIGHT - 1 && random.chance(250);
      returns += int'(returning);
      send(opcode, HEAD_PIXEL, mask, random.word(), returning, opcode == ATOMIC_CAS ? compare : 32'd0);
      words -= (opcode == ATOMIC_CAS) ? 2 : 1;
    end
  endtask

  initial begin
    bit short_fill;
    int seed;
    int returns;
    int words;

    short_fill = $test$plusargs("short");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));

    random = new(64'(seed * 100 + MERGE_DEPTH));
    rst_n = 1'b0;
    op_valid = 1'b0;
    op_data = '0;
    ret_credit = 1'b0;
    drain_credit = 1'b0;
    repeat (10) begin
      @(posedge clk);
    end
    #(DRIVE_NS);
    rst_n = 1'b1;
    idle(2);
    checking = 1'b1;

    // Setup
    for (int pixel = 0; pixel < BANK_PIXELS; pixel++) begin
      send(rop_pkg::OP_WRITE, pixel, 4'hF, random.word(), 1'b0);
    end
    wait_quiet();

    // Return space used up
    hold_returns = 1'b1;
    for (int k = 0; k < RETURN_PLACES; k++) begin
      send(ATOMIC_XCHG, FIRST_PRIMING_PIXEL + k, 4'h1, random.word(), 1'b1);
    end
    idle(8);
    send(ATOMIC_XCHG, HEAD_PIXEL, 4'h1, random.word(), 1'b1);
    idle(4);

    // Log one word short of full
    returns = RETURN_PLACES + 1;
    words = short_fill ? LOG_WORDS - 1 : LOG_WORDS;
    fill_log(words, returns);
    send(ATOMIC_CAS, HEAD_PIXEL, 4'hF, random.word(), 1'b1, pixel_value[HEAD_PIXEL][0]);
    idle(HOLD_CYCLES);

    // Release
    hold_returns = 1'b0;
    wait_quiet();
    send(rop_pkg::OP_DRAIN, 0, 4'h0, 32'd0, 1'b0);
    wait_quiet();

    if (corner_cycles == 0) begin
      fail($sformatf("no compare-and-swap stood in match with more than %0d log words reserved (at most %0d)",
                     ROOM_WORDS, most_reserved));
    end
    $display("LOG LIMIT CORNER %s: %0d cycles with a compare-and-swap held in match above %0d reserved log words (%0d there), %0d at most overall, %0d returns checked",
             label, corner_cycles, ROOM_WORDS, corner_words, most_reserved, returns_checked);
    done = 1'b1;
  end

endmodule

module rop_log_limit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 0.889;
  localparam int BANKS = 2;

  logic clk = 1'b0;
  bit   done [BANKS];
  int   errors [BANKS];

  always #(PERIOD_NS / 2.0) clk = ~clk;

  rop_log_limit_bank #(.MERGE_DEPTH (6)) u_depth_6 (.clk (clk), .done (done[0]), .errors (errors[0]));
  rop_log_limit_bank #(.MERGE_DEPTH (12)) u_depth_12 (.clk (clk), .done (done[1]), .errors (errors[1]));

  // The short fill sends one word fewer, so the compare-and-swap fits and the corner is missed.
  initial begin
    if ($test$plusargs("short")) begin
      $display("LOG LIMIT SHORT: the fill is one word short");
    end
  end

  // VERDICT
  // The failure is an else branch, because Verilator carries on past $finish.
  initial begin
    wait (done[0] && done[1]);
    if (errors[0] + errors[1] == 0) begin
      $display("LOG LIMIT PASS");
      $finish;
    end else begin
      $display("LOG LIMIT FAIL: %0d errors", errors[0] + errors[1]);
      $fatal(1, "log limit tests failed");
    end
  end

endmodule
