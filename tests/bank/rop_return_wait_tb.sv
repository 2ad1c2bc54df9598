// Return wait of combined accumulators among exchanges and blends, at three window depths.
interface rop_bank_ports (
  input logic clk
);

  logic         rst_n;
  logic         op_valid;
  logic [95:0]  op_data;
  logic         ret_credit;
  logic         drain_credit;
  logic         op_credit;
  logic         ret_valid;
  logic [47:0]  ret_data;
  logic         drain_valid;
  logic [127:0] drain_data;

endinterface

module rop_return_wait_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 0.889;
  localparam real DRIVE_NS = PERIOD_NS / 4.0;  // inputs change a quarter period after the edge
  localparam int BANKS = 3;
  localparam int DEPTHS [BANKS] = '{6, 9, 12};
  localparam int PIXELS = 128;
  localparam int OP_CREDITS = 8;
  localparam int RETURN_SLOTS = 2;
  localparam int DRAIN_SLOTS = 5;
  localparam int CREDIT_DELAY = 2;             // edges from a beat to the pulse that frees its slot
  localparam int RETURNS_IN_FLIGHT = 16;
  localparam int LEADING_EXCHANGES [2] = '{40, 41};
  localparam int TRAILING_EXCHANGES = 40;
  localparam int STREAM_FIRST_PIXEL = 10;
  localparam int STREAM_LAST_PIXEL = 109;
  localparam int SAME_PIXEL = 5;
  localparam int SAME_PIXEL_START = 1000;
  localparam int GROUP_FIRST_PIXEL = 5;        // groups cycle over three pixels from here
  localparam int BLEND_PIXEL = 17;
  localparam int OPENING_FIRST_PIXEL = 40;
  localparam int WAIT_BOUND = 200;             // edges from op_data to the return beat
  localparam int STREAM_LIMIT = 10000;         // edges of stream while pixel 5 has returns out
  localparam int QUIET_LIMIT = 4000;
  localparam int SETTLE_CYCLES = 12;
  localparam int SHOWN_ERRORS = 20;            // for each depth

  // OPCODES
  localparam bit [3:0] OP_BLEND_ADD = 4'd0;
  localparam bit [3:0] OP_ADD = 4'd2;
  localparam bit [3:0] OP_UMIN = 4'd3;
  localparam bit [3:0] OP_UMAX = 4'd4;
  localparam bit [3:0] OP_AND = 4'd7;
  localparam bit [3:0] OP_OR = 4'd8;
  localparam bit [3:0] OP_XOR = 4'd9;
  localparam bit [3:0] OP_XCHG = 4'd10;
  localparam bit [3:0] OP_WRITE = 4'd12;
  localparam bit [3:0] OP_DRAIN = 4'd13;

  // CLOCK
  logic clk = 1'b0;
  int   edge_count = 0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  always @(posedge clk) begin
    edge_count++;
  end

  typedef struct {
    logic [31:0] value;
    int          sent;
    bit          watched;
    bit          late;     // reported over the bound
    string       name;
  } outstanding_t;

  // BENCH
  class return_bench;

    virtual rop_bank_ports ports;
    int    depth;
    string label;

    // REFERENCE STATE
    logic [31:0]  pixel_value [PIXELS][4];
    outstanding_t outstanding [int];
    logic [31:0]  drain_expected [PIXELS][4];
    int           drains_due = 0;
    int           drain_beat = 0;

    // MOUTH STATE
    int op_credits = OP_CREDITS;
    int return_beats_held = 0;
    int drain_beats_held = 0;
    int return_credit_edges [$];
    int drain_credit_edges [$];
    bit checking = 1'b0;

    // RUN STATE
    int        errors = 0;
    string     variant = "setup";
    bit [15:0] next_tag = 16'd1;
    int        returns_checked = 0;
    int        drain_beats_checked = 0;
    int        watched_left = 0;
    int        watched_waits [$];
    int        worst_watched = 0;
    int        worst_stream = 0;
    int        worst_overall = 0;
    string     summary [$];

    function new(virtual rop_bank_ports ports, int depth);
      this.ports = ports;
      this.depth = depth;
      label = $sformatf("depth %0d", depth);
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= SHOWN_ERRORS) begin
        $error("RETURN ERROR %s, %s: %s", label, variant, message);
      end
    endfunction

    function string opcode_name(bit [3:0] opcode);
      case (opcode)
        OP_BLEND_ADD: return "BLEND_ADD";
        OP_ADD: return "ADD";
        OP_UMIN: return "UMIN";
        OP_UMAX: return "UMAX";
        OP_AND: return "AND";
        OP_OR: return "OR";
        OP_XOR: return "XOR";
        OP_XCHG: return "XCHG";
        default: return $sformatf("opcode %0d", opcode);
      endcase
    endfunction

    function logic [31:0] operate(bit [3:0] opcode, logic [31:0] d, logic [31:0] s);
      logic [31:0] sum;
      case (opcode)
        OP_BLEND_ADD: begin
          for (int c = 0; c < 4; c++) begin
            sum[8*c +: 8] = (9'(d[8*c +: 8]) + 9'(s[8*c +: 8]) > 9'd255) ? 8'd255 : d[8*c +: 8] + s[8*c +: 8];
          end
          return sum;
        end
        OP_ADD: return d + s;
        OP_UMIN: return (d < s) ? d : s;
        OP_UMAX: return (d > s) ? d : s;
        OP_AND: return d & s;
        OP_OR: return d | s;
        OP_XOR: return d ^ s;
        default: return s;
      endcase
    endfunction

    function int lowest(bit [3:0] mask);
      for (int s = 0; s < 4; s++) begin
        if (mask[s]) begin
          return s;
        end
      end
      return 0;
    endfunction

    // PORT MONITOR
    function void take_return(logic [47:0] beat, int beat_edge);
      int tag;
      int waited;

      return_beats_held++;
      return_credit_edges.push_back(beat_edge + CREDIT_DELAY);
      if (return_beats_held > RETURN_SLOTS) begin
        fail($sformatf("return beat %h sent with no return slot free", beat));
      end
      if ($isunknown(beat[47:32])) begin
        fail($sformatf("return beat with an unknown tag: %h", beat));
        return;
      end

      tag = int'(beat[47:32]);
      if (!outstanding.exists(tag)) begin
        fail($sformatf("return tag %h was not expected (value %h)", beat[47:32], beat[31:0]));
        return;
      end
      if (beat[31:0] !== outstanding[tag].value) begin
        fail($sformatf("%s, tag %h: returned %h, expected %h", outstanding[tag].name, beat[47:32], beat[31:0],
                       outstanding[tag].value));
      end

      waited = beat_edge - outstanding[tag].sent;

      // The bound is also checked here, since a beat on the edge that crosses it is taken before
      // the outstanding entries are scanned.
      if (waited > WAIT_BOUND && !outstanding[tag].late) begin
        fail($sformatf("%s, tag %h, sent at edge %0d: returned after %0d edges", outstanding[tag].name, beat[47:32],
                       outstanding[tag].sent, waited));
      end
      if (outstanding[tag].watched) begin
        watched_waits.push_back(waited);
        watched_left--;
        if (waited > worst_watched) begin
          worst_watched = waited;
        end
      end else if (waited > worst_stream) begin
        worst_stream = waited;
      end
      returns_checked++;
      outstanding.delete(tag);
    endfunction

    function void take_drain_beat(logic [127:0] beat, int beat_edge);
      drain_beats_held++;
      drain_credit_edges.push_back(beat_edge + CREDIT_DELAY);
      if (drain_beats_held > DRAIN_SLOTS) begin
        fail("drain beat sent with no drain slot free");
      end
      if (drains_due == 0) begin
        fail($sformatf("drain beat %h with no drain outstanding", beat));
        return;
      end
      for (int s = 0; s < 4; s++) begin
        if (beat[32*s +: 32] !== drain_expected[drain_beat][s]) begin
          fail($sformatf("drain of pixel %0d sample %0d is %h, expected %h", drain_beat, s, beat[32*s +: 32],
                         drain_expected[drain_beat][s]));
        end
      end
      drain_beats_checked++;
      drain_beat++;
      if (drain_beat == PIXELS) begin
        drain_beat = 0;
        drains_due--;
      end
    endfunction

    // Called at the falling edge, so the outputs seen are those that the next rising edge takes.
    function void check_outputs();
      int upcoming;
      upcoming = edge_count + 1;
      if (!checking) begin
        return;
      end

      if ($isunknown({ports.op_credit, ports.ret_valid, ports.drain_valid})) begin
        fail($sformatf("edge %0d: op_credit %b, ret_valid %b, drain_valid %b", upcoming, ports.op_credit,
                       ports.ret_valid, ports.drain_valid));
      end
      if (ports.op_credit === 1'b1) begin
        op_credits++;
        if (op_credits > OP_CREDITS) begin
          fail("more op credits returned than operations sent");
        end
      end
      if (ports.ret_valid === 1'b1) begin
        take_return(ports.ret_data, upcoming);
      end
      if (ports.drain_valid === 1'b1) begin
        take_drain_beat(ports.drain_data, upcoming);
      end

      // Wait bound
      foreach (outstanding[tag]) begin
        if (!outstanding[tag].late && upcoming - outstanding[tag].sent > WAIT_BOUND) begin
          outstanding[tag].late = 1'b1;
          fail($sformatf("%s, tag %h, sent at edge %0d: no return within %0d edges", outstanding[tag].name,
                         16'(tag), outstanding[tag].sent, WAIT_BOUND));
        end
      end
    endfunction

    // STIMULUS
    // Slot credits are driven last in the cycle, after the operation.
    function void send_credits();
      int target;
      target = edge_count + 1;
      ports.ret_credit = 1'b0;
      ports.drain_credit = 1'b0;
      if (return_credit_edges.size() != 0 && return_credit_edges[0] <= target) begin
        void'(return_credit_edges.pop_front());
        return_beats_held--;
        ports.ret_credit = 1'b1;
      end
      if (drain_credit_edges.size() != 0 && drain_credit_edges[0] <= target) begin
        void'(drain_credit_edges.pop_front());
        drain_beats_held--;
        ports.drain_credit = 1'b1;
      end
    endfunction

    task tick();
      send_credits();
      @(posedge ports.clk);
      #(DRIVE_NS);
    endtask

    task idle(int cycles);
      repeat (cycles) begin
        tick();
      end
    endtask

    // Returning ops also wait for the top's limit on returns in flight.
    task send(bit [3:0] opcode, int pixel, bit [3:0] mask, logic [31:0] operand, bit returns,
              bit watched = 1'b0);
      int waited;
      bit [15:0] tag;
      outstanding_t entry;

      waited = 0;
      while (op_credits == 0 || (returns && outstanding.num() >= RETURNS_IN_FLIGHT)) begin
        tick();
        waited++;
        if (waited == QUIET_LIMIT) begin
          fail($sformatf("no room to send for %0d cycles", waited));
          return;
        end
      end

      tag = next_tag;
      next_tag++;
      if (returns) begin
        entry.value = pixel_value[pixel][lowest(mask)];
        entry.sent = edge_count + 1;
        entry.watched = watched;
        entry.late = 1'b0;
        entry.name = $sformatf("%s on pixel %0d", opcode_name(opcode), pixel);
        outstanding[int'(tag)] = entry;
        if (watched) begin
          watched_left++;
        end
      end
      if (opcode == OP_DRAIN) begin
        drain_expected = pixel_value;
        drains_due++;
      end else begin
        for (int s = 0; s < 4; s++) begin
          if (mask[s]) begin
            pixel_value[pixel][s] = operate(opcode, pixel_value[pixel][s], operand);
          end
        end
      end

      ports.op_valid = 1'b1;
      ports.op_data = {opcode, 7'(pixel), mask, returns, tag, operand, 32'd0};
      op_credits--;
      tick();
      ports.op_valid = 1'b0;
      ports.op_data = {$urandom, $urandom, $urandom};
    endtask

    task send_exchange();
      send(OP_XCHG, $urandom_range(STREAM_LAST_PIXEL, STREAM_FIRST_PIXEL), 4'h1, $urandom, 1'b1);
    endtask

    task wait_quiet();
      int cycles;
      cycles = 0;
      while (outstanding.num() != 0 || drains_due != 0 || op_credits != OP_CREDITS || return_beats_held != 0 ||
             drain_beats_held != 0) begin
        tick();
        cycles++;
        if (cycles == QUIET_LIMIT) begin
          fail($sformatf("not quiet after %0d cycles: %0d returns and %0d drains outstanding, %0d op credits",
                         cycles, outstanding.num(), drains_due, op_credits));
          outstanding.delete();
          return;
        end
      end
      idle(SETTLE_CYCLES);
    endtask

    task reset_bank();
      ports.rst_n = 1'b0;
      ports.op_valid = 1'b0;
      ports.op_data = '0;
      ports.ret_credit = 1'b0;
      ports.drain_credit = 1'b0;
      repeat (10) begin
        @(posedge ports.clk);
      end
      #(DRIVE_NS);
      ports.rst_n = 1'b1;
      idle(2);
    endtask

    // SAME-PIXEL OPERATIONS IN THE STREAM
    task stream_case(bit [3:0] opcode, int count, int leading);
      int first_sent;
      string waits;

      variant = $sformatf("%0d %s on pixel %0d after %0d exchanges", count, opcode_name(opcode), SAME_PIXEL, leading);
      send(OP_WRITE, SAME_PIXEL, 4'hF, SAME_PIXEL_START, 1'b0);
      wait_quiet();
      worst_watched = 0;
      worst_stream = 0;
      watched_waits.delete();

      for (int k = 0; k < leading; k++) begin
        send_exchange();
      end
      first_sent = edge_count + 1;
      for (int k = 0; k < count; k++) begin
        case (opcode)
          OP_ADD: send(OP_ADD, SAME_PIXEL, 4'h1, 32'd1, 1'b1, 1'b1);
          OP_UMIN: send(OP_UMIN, SAME_PIXEL, 4'h1, SAME_PIXEL_START - 100 * (k + 1), 1'b1, 1'b1);
          default: send(opcode, SAME_PIXEL, 4'h1, 32'h11 << k, 1'b1, 1'b1);
        endcase
      end
      while (watched_left != 0 && edge_count - first_sent < STREAM_LIMIT) begin
        send_exchange();
      end
      if (watched_left != 0) begin
        fail($sformatf("%0d of %0d operations on pixel %0d still not returned %0d edges after the first was sent",
                       watched_left, count, SAME_PIXEL, edge_count - first_sent));
      end
      for (int k = 0; k < TRAILING_EXCHANGES; k++) begin
        send_exchange();
      end
      wait_quiet();

      send(OP_DRAIN, 0, 4'h0, 32'd0, 1'b0);
      wait_quiet();

      waits = "";
      foreach (watched_waits[k]) begin
        waits = {waits, $sformatf(" %0d", watched_waits[k])};
      end
      if (worst_watched > worst_overall) begin
        worst_overall = worst_watched;
      end
      if (worst_stream > worst_overall) begin
        worst_overall = worst_stream;
      end
      summary.push_back($sformatf("RETURN WAIT %s, %s: worst %0d edges (each:%s), %0d on the exchanges", label,
                                  variant, worst_watched, waits, worst_stream));
    endtask

    // GROUPS AMONG EXCHANGES AND BLENDS
    // Groups of returning atomics on one sample of three pixels in turn, one group every
    // `spacing` steps, with a blend on one sample of BLEND_PIXEL every `blend_every` steps and an
    // exchange in `exchange_permille` of the steps. `opening` exchanges fill the return queue first.
    task group_case(int opening, int steps, int spacing, int smallest, int largest, bit mixed, int blend_every,
                    int exchange_permille);
      bit [3:0] opcodes [6] = '{OP_ADD, OP_UMIN, OP_UMAX, OP_AND, OP_OR, OP_XOR};
      int group;

      variant = $sformatf("%0d exchanges, then groups of %0d to %0d %s every %0d steps, blend every %0d steps, exchanges in %0d%% of %0d steps",
                          opening, smallest, largest, mixed ? "mixed opcodes" : "ADD", spacing, blend_every,
                          exchange_permille / 10, steps);
      worst_watched = 0;
      worst_stream = 0;
      watched_waits.delete();

      for (int k = 0; k < opening; k++) begin
        send(OP_XCHG, OPENING_FIRST_PIXEL + k, 4'h1, $urandom, 1'b1);
      end
      group = 0;
      for (int step = 0; step < steps; step++) begin
        int size;
        int sample;
        bit [3:0] opcode;

        // Group on one sample
        if (step % spacing == 0) begin
          size = $urandom_range(largest, smallest);
          sample = mixed ? $urandom_range(3, 0) : 0;
          opcode = mixed ? opcodes[group % 6] : OP_ADD;
          repeat (size) begin
            send(opcode, GROUP_FIRST_PIXEL + group % 3, 4'h1 << sample, $urandom, 1'b1, 1'b1);
          end
          group++;
        end

        // Blend and exchange
        if (blend_every > 0 && step % blend_every == 0) begin
          sample = $urandom_range(3, 0);
          send(OP_BLEND_ADD, BLEND_PIXEL, 4'h1 << sample, $urandom & 32'h0303_0303, 1'b0);
        end
        if ($urandom_range(999, 0) < exchange_permille) begin
          send_exchange();
        end
      end
      wait_quiet();

      send(OP_DRAIN, 0, 4'h0, 32'd0, 1'b0);
      wait_quiet();

      if (worst_watched > worst_overall) begin
        worst_overall = worst_watched;
      end
      if (worst_stream > worst_overall) begin
        worst_overall = worst_stream;
      end
      summary.push_back($sformatf("RETURN WAIT %s, %s: worst %0d edges on the groups, %0d on the exchanges", label,
                                  variant, worst_watched, worst_stream));
    endtask

    task run();
      bit [3:0] opcodes [3] = '{OP_ADD, OP_UMIN, OP_XOR};
      int counts [2] = '{3, 5};
      int seed;

      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed * 100 + depth));

      #(DRIVE_NS);
      reset_bank();
      checking = 1'b1;

      // Setup
      for (int pixel = 0; pixel < PIXELS; pixel++) begin
        send(OP_WRITE, pixel, 4'hF, $urandom, 1'b0);
      end
      wait_quiet();

      // Two lengths of the leading stream meet the return credit loop at two phases.
      foreach (counts[c]) begin
        foreach (opcodes[o]) begin
          foreach (LEADING_EXCHANGES[l]) begin
            stream_case(opcodes[o], counts[c], LEADING_EXCHANGES[l]);
          end
        end
      end
      group_case(8, 300, 4, 4, 4, 1'b0, 2, 0);
      group_case(8, 300, 3, 2, 4, 1'b1, 2, 250);
      group_case(8, 300, 2, 2, 4, 1'b1, 1, 0);

      // The last of 14 exchanges waits at the log head while groups of four ADDs come at the
      // return rate, which a hold kept by any short accumulator starves.
      group_case(14, 600, 4, 4, 4, 1'b0, 1, 0);
      summary.push_back($sformatf("RETURN WAIT %s: worst %0d edges over all cases", label, worst_overall));
    endtask

  endclass

  // BANKS
  return_bench benches [BANKS];
  int          finished = 0;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    rop_bank_ports ports (.clk(clk));
    wire [3:0] scan_out;

    rop_bank #(
      .MERGE_DEPTH (DEPTHS[b])
    ) dut (
      .clk          (clk),
      .rst_n        (ports.rst_n),
      .scan_en      (1'b0),
      .scan_in      (4'h0),
      .scan_out     (scan_out),
      .op_valid     (ports.op_valid),
      .op_data      (ports.op_data),
      .op_credit    (ports.op_credit),
      .ret_valid    (ports.ret_valid),
      .ret_data     (ports.ret_data),
      .ret_credit   (ports.ret_credit),
      .drain_valid  (ports.drain_valid),
      .drain_data   (ports.drain_data),
      .drain_credit (ports.drain_credit)
    );

    initial begin
      ports.rst_n = 1'b0;
      ports.op_valid = 1'b0;
      ports.ret_credit = 1'b0;
      ports.drain_credit = 1'b0;
      benches[b] = new(ports, DEPTHS[b]);
      benches[b].run();
      finished++;
    end

    always @(negedge clk) begin
      if (benches[b] != null) begin
        benches[b].check_outputs();
      end
    end
  end

  // VERDICT
  // The failure is an else branch, because Verilator carries on past $finish.
  initial begin
    int errors;
    int worst;
    int returns;
    int beats;

    wait (finished == BANKS);
    errors = 0;
    worst = 0;
    returns = 0;
    beats = 0;
    foreach (benches[b]) begin
      foreach (benches[b].summary[k]) begin
        $display("%s", benches[b].summary[k]);
      end
      errors += benches[b].errors;
      returns += benches[b].returns_checked;
      beats += benches[b].drain_beats_checked;
      if (benches[b].worst_overall > worst) begin
        worst = benches[b].worst_overall;
      end
    end
    if (errors == 0) begin
      $display("RETURN PASS: worst wait %0d edges against %0d, %0d returns and %0d drain beats checked in %0d edges",
               worst, WAIT_BOUND, returns, beats, edge_count);
      $finish;
    end else begin
      $display("RETURN FAIL: %0d errors, worst wait %0d edges against %0d", errors, worst, WAIT_BOUND);
      $fatal(1, "return wait tests failed");
    end
  end

endmodule
