// Directed tests of the tile-bank partition at its ports, on the cases that gated registers can break.
module rop_gating_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 0.889;
  localparam real DRIVE_NS = PERIOD_NS / 4.0;  // inputs change a quarter period after the edge
  localparam int PIXELS = 128;
  localparam int OP_CREDITS = 8;
  localparam int RETURN_SLOTS = 2;
  localparam int DRAIN_SLOTS = 5;
  localparam int SETTLE_CYCLES = 12;
  localparam int QUIET_LIMIT = 4000;
  localparam int CREDIT_LIMIT = 400;
  localparam int SHOWN_ERRORS = 30;

  // OPCODES
  localparam bit [3:0] OP_BLEND_ADD = 4'd0;
  localparam bit [3:0] OP_BLEND_OVER = 4'd1;
  localparam bit [3:0] OP_ADD = 4'd2;
  localparam bit [3:0] OP_UMIN = 4'd3;
  localparam bit [3:0] OP_UMAX = 4'd4;
  localparam bit [3:0] OP_SMIN = 4'd5;
  localparam bit [3:0] OP_SMAX = 4'd6;
  localparam bit [3:0] OP_AND = 4'd7;
  localparam bit [3:0] OP_OR = 4'd8;
  localparam bit [3:0] OP_XOR = 4'd9;
  localparam bit [3:0] OP_XCHG = 4'd10;
  localparam bit [3:0] OP_CAS = 4'd11;
  localparam bit [3:0] OP_WRITE = 4'd12;
  localparam bit [3:0] OP_DRAIN = 4'd13;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         op_valid = 1'b0;
  logic [95:0]  op_data = '0;
  logic         ret_credit = 1'b0;
  logic         drain_credit = 1'b0;
  wire          op_credit;
  wire          ret_valid;
  wire  [47:0]  ret_data;
  wire          drain_valid;
  wire  [127:0] drain_data;
  wire  [3:0]   scan_out;

  rop_bank dut (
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

  always #(PERIOD_NS / 2.0) clk = ~clk;

  int edge_count = 0;

  always @(posedge clk) begin
    edge_count++;
  end

  // SERIAL REFERENCE
  // Every operation takes effect in the order in which it is sent on op_data.
  typedef struct {
    logic [31:0] value;
    bit          known;
    string       variant;
  } expected_return_t;

  class drain_image;
    logic [31:0] value [PIXELS][4];
    bit          known [PIXELS][4];
    string       writer [PIXELS];
    string       variant;
  endclass

  // BENCH
  // The stimulus and checks are methods of one class, because Verilator would otherwise inline every
  // task call at each call site.
  class gating_bench;

    // REFERENCE STATE
    logic [31:0] pixel_value [PIXELS][4];
    bit          pixel_known [PIXELS][4];
    string       pixel_writer [PIXELS];   // variant of the last operation on the pixel
    bit          pixel_busy [PIXELS];     // sent to since the bank was last quiet

    expected_return_t expected [int];
    drain_image       drains [$];
    int               drain_beat = 0;

    // MOUTH STATE
    int op_credits = OP_CREDITS;
    int return_pulses_due = 0;
    int return_beats_held = 0;             // taken at the mouth and not yet freed
    int drain_pulses_due = 0;
    int drain_beats_held = 0;
    bit return_hold = 1'b0;
    bit drain_hold = 1'b0;
    int return_gap = 0;                    // idle cycles between credit pulses
    int drain_gap = 0;
    int last_return_pulse = 0;
    int last_drain_pulse = 0;

    // RESET STATE
    bit in_reset = 1'b0;
    bit checking = 1'b0;
    int reset_first = 0;                   // E0, the first edge that samples rst_n low
    int reset_release = 0;                 // R0, the first edge after it that samples rst_n high

    // RUN STATE
    int        errors = 0;
    int        seed = 1;
    string     only_case = "";
    string     case_name = "setup";
    string     variant = "setup";
    int        case_errors = 0;
    int        case_variants = 0;
    int        variants = 0;
    int        returns_checked = 0;
    int        drain_beats_checked = 0;
    int        pixel_cursor = 0;
    bit [15:0] next_tag = 16'd1;

    function void fail(string message);
      errors++;
      case_errors++;
      if (errors <= SHOWN_ERRORS) begin
        $error("GATING ERROR %s: %s", variant, message);
      end
    endfunction

    // ARITHMETIC
    function int lowest_sample(bit [3:0] mask);
      for (int s = 0; s < 4; s++) begin
        if (mask[s]) begin
          return s;
        end
      end
      return 0;
    endfunction

    function logic [31:0] blend_add(logic [31:0] d, logic [31:0] s);
      logic [31:0] sum;
      for (int c = 0; c < 4; c++) begin
        int total;
        total = int'(d[8*c +: 8]) + int'(s[8*c +: 8]);
        sum[8*c +: 8] = (total > 255) ? 8'd255 : 8'(total);
      end
      return sum;
    endfunction

    function logic [31:0] blend_over(logic [31:0] d, logic [31:0] s);
      logic [31:0] sum;
      int alpha;
      alpha = int'(s[31:24]);
      for (int c = 0; c < 4; c++) begin
        int total;
        total = int'(s[8*c +: 8]) + (int'(d[8*c +: 8]) * (255 - alpha) + 127) / 255;
        sum[8*c +: 8] = (total > 255) ? 8'd255 : 8'(total);
      end
      return sum;
    endfunction

    function logic [31:0] operate(bit [3:0] opcode, logic [31:0] d, logic [31:0] s, logic [31:0] compare);
      case (opcode)
        OP_BLEND_ADD: return blend_add(d, s);
        OP_BLEND_OVER: return blend_over(d, s);
        OP_ADD: return d + s;
        OP_UMIN: return (d < s) ? d : s;
        OP_UMAX: return (d > s) ? d : s;
        OP_SMIN: return ($signed(d) < $signed(s)) ? d : s;
        OP_SMAX: return ($signed(d) > $signed(s)) ? d : s;
        OP_AND: return d & s;
        OP_OR: return d | s;
        OP_XOR: return d ^ s;
        OP_CAS: return (d == compare) ? s : d;
        default: return s;
      endcase
    endfunction

    function void reference(bit [3:0] opcode, int pixel, bit [3:0] mask, bit returns, bit [15:0] tag,
                            logic [31:0] operand, logic [31:0] compare);
      drain_image image;
      expected_return_t entry;
      int lowest;

      if (opcode == OP_DRAIN) begin
        image = new();
        image.value = pixel_value;
        image.known = pixel_known;
        image.writer = pixel_writer;
        image.variant = variant;
        drains.push_back(image);
        return;
      end

      if (returns) begin
        lowest = lowest_sample(mask);
        entry.value = pixel_value[pixel][lowest];
        entry.known = pixel_known[pixel][lowest];
        entry.variant = variant;
        if (expected.exists(int'(tag))) begin
          fail($sformatf("tag %h reused while its return is outstanding", tag));
        end
        expected[int'(tag)] = entry;
      end

      for (int s = 0; s < 4; s++) begin
        if (mask[s]) begin
          if (opcode == OP_WRITE || opcode == OP_XCHG) begin
            pixel_value[pixel][s] = operand;
            pixel_known[pixel][s] = 1'b1;
          end else begin
            pixel_value[pixel][s] = operate(opcode, pixel_value[pixel][s], operand, compare);
          end
        end
      end
      pixel_writer[pixel] = variant;
      pixel_busy[pixel] = 1'b1;
    endfunction

    // PORT MONITOR
    function void take_return(logic [47:0] beat);
      int tag;
      return_beats_held++;
      return_pulses_due++;
      if (return_beats_held > RETURN_SLOTS) begin
        fail($sformatf("return beat %h sent with no return credit left", beat));
      end
      if ($isunknown(beat[47:32])) begin
        fail($sformatf("return beat with an unknown tag: %h", beat));
        return;
      end
      tag = int'(beat[47:32]);
      if (!expected.exists(tag)) begin
        fail($sformatf("return tag %h was not expected (value %h)", beat[47:32], beat[31:0]));
        return;
      end
      if (expected[tag].known && beat[31:0] !== expected[tag].value) begin
        errors++;
        case_errors++;
        if (errors <= SHOWN_ERRORS) begin
          $error("GATING ERROR %s: return tag %h is %h, expected %h", expected[tag].variant, beat[47:32],
                 beat[31:0], expected[tag].value);
        end
      end
      returns_checked++;
      expected.delete(tag);
    endfunction

    function void take_drain_beat(logic [127:0] beat);
      drain_image image;
      drain_beats_held++;
      drain_pulses_due++;
      if (drain_beats_held > DRAIN_SLOTS) begin
        fail("drain beat sent with no drain credit left");
      end
      if (drains.size() == 0) begin
        fail($sformatf("drain beat %h with no drain outstanding", beat));
        return;
      end
      image = drains[0];
      for (int s = 0; s < 4; s++) begin
        if (image.known[drain_beat][s] && beat[32*s +: 32] !== image.value[drain_beat][s]) begin
          errors++;
          case_errors++;
          if (errors <= SHOWN_ERRORS) begin
            $error("GATING ERROR %s: drain of pixel %0d sample %0d is %h, expected %h (last written by %s)",
                   image.variant, drain_beat, s, beat[32*s +: 32], image.value[drain_beat][s],
                   image.writer[drain_beat]);
          end
        end
      end
      drain_beats_checked++;
      drain_beat++;
      if (drain_beat == PIXELS) begin
        void'(drains.pop_front());
        drain_beat = 0;
      end
    endfunction

    function void check_outputs();
      int upcoming;
      upcoming = edge_count + 1;

      // Outputs are 0 from just after E0 + 1 until the bank acts on its port again.
      if (reset_first > 0 && upcoming >= reset_first + 2 && upcoming <= reset_release + 1) begin
        if (op_credit !== 1'b0 || ret_valid !== 1'b0 || drain_valid !== 1'b0) begin
          fail($sformatf("edge %0d in reset: op_credit %b, ret_valid %b, drain_valid %b", upcoming, op_credit,
                         ret_valid, drain_valid));
        end
      end else if (checking) begin
        if ($isunknown({op_credit, ret_valid, drain_valid})) begin
          fail($sformatf("edge %0d: op_credit %b, ret_valid %b, drain_valid %b", upcoming, op_credit, ret_valid,
                         drain_valid));
        end
        if (op_credit === 1'b1) begin
          op_credits++;
          if (op_credits > OP_CREDITS) begin
            fail("more op credits returned than operations sent");
          end
        end
        if (ret_valid === 1'b1) begin
          take_return(ret_data);
        end
        if (drain_valid === 1'b1) begin
          take_drain_beat(drain_data);
        end
      end
    endfunction

    // MOUTH CREDITS
    // Each beat taken at the mouth is freed by one pulse, unless a case holds the slots.
    function void send_credits();
      ret_credit = 1'b0;
      drain_credit = 1'b0;
      if (!in_reset) begin
        if (return_pulses_due > 0 && !return_hold && edge_count - last_return_pulse > return_gap) begin
          ret_credit = 1'b1;
          return_pulses_due--;
          return_beats_held--;
          last_return_pulse = edge_count;
        end
        if (drain_pulses_due > 0 && !drain_hold && edge_count - last_drain_pulse > drain_gap) begin
          drain_credit = 1'b1;
          drain_pulses_due--;
          drain_beats_held--;
          last_drain_pulse = edge_count;
        end
      end
    endfunction

    // STIMULUS
    // The mouth credits are driven here, after the rest of the cycle's stimulus, to avoid a race with it
    // that simulators resolve in different orders.
    task tick();
      send_credits();
      @(posedge clk);
      #(DRIVE_NS);
    endtask

    task idle(int cycles);
      repeat (cycles) begin
        tick();
      end
    endtask

    function logic [95:0] noise();
      return {$urandom, $urandom, $urandom};
    endfunction

    // Atomics return unless told not to, and other opcodes never do.
    task send(bit [3:0] opcode, int pixel, bit [3:0] mask, logic [31:0] operand,
              logic [31:0] compare = 32'd0, bit returns = 1'b1);
      int waited;
      bit [15:0] tag;
      bit returning;

      returning = returns && opcode >= OP_ADD && opcode <= OP_CAS;
      waited = 0;
      while (op_credits == 0) begin
        tick();
        waited++;
        if (waited == CREDIT_LIMIT) begin
          fail($sformatf("no op credit for %0d cycles", waited));
          return_hold = 1'b0;
          drain_hold = 1'b0;
        end
        if (waited == 4 * CREDIT_LIMIT) begin
          finish_run("op credits never came back");
        end
      end

      tag = next_tag;
      next_tag++;
      reference(opcode, pixel, mask, returning, tag, operand, compare);
      op_valid = 1'b1;
      op_data = {opcode, 7'(pixel), mask, returning, tag, operand, (opcode == OP_CAS) ? compare : 32'd0};
      op_credits--;
      tick();
      op_valid = 1'b0;
      op_data = noise();
    endtask

    task set_pixel(int pixel, logic [31:0] value);
      send(OP_WRITE, pixel, 4'hF, value);
    endtask

    task drain();
      send(OP_DRAIN, 0, 4'h0, 32'd0);
    endtask

    // Waits until every return and drain beat has arrived and every credit is back.
    task wait_quiet();
      int cycles;
      return_hold = 1'b0;
      drain_hold = 1'b0;
      cycles = 0;
      while (expected.num() != 0 || drains.size() != 0 || op_credits != OP_CREDITS || return_beats_held != 0 ||
             drain_beats_held != 0) begin
        tick();
        cycles++;
        if (cycles == QUIET_LIMIT) begin
          foreach (expected[tag]) begin
            errors++;
            case_errors++;
            if (errors <= SHOWN_ERRORS) begin
              $error("GATING ERROR %s: return tag %h never came", expected[tag].variant, 16'(tag));
            end
          end
          fail($sformatf("not quiet after %0d cycles: %0d drains left, %0d op credits", cycles, drains.size(),
                         op_credits));
          finish_run("the bank did not finish its work");
        end
      end
      idle(SETTLE_CYCLES);
      foreach (pixel_busy[pixel]) begin
        pixel_busy[pixel] = 1'b0;
      end
    endtask

    // Drives rst_n low so that it is sampled low on exactly this many edges.
    task reset_bank(int length);
      in_reset = 1'b1;
      rst_n = 1'b0;
      op_valid = 1'b0;
      reset_first = edge_count + 1;
      reset_release = reset_first + length;
      idle(length);
      rst_n = 1'b1;
      tick();

      // In-flight work is discarded, and what it had written is unknown.
      expected.delete();
      drains.delete();
      drain_beat = 0;
      op_credits = OP_CREDITS;
      return_pulses_due = 0;
      return_beats_held = 0;
      drain_pulses_due = 0;
      drain_beats_held = 0;
      return_hold = 1'b0;
      drain_hold = 1'b0;
      foreach (pixel_busy[pixel]) begin
        if (pixel_busy[pixel]) begin
          for (int s = 0; s < 4; s++) begin
            pixel_known[pixel][s] = 1'b0;
          end
          pixel_busy[pixel] = 1'b0;
        end
      end
      in_reset = 1'b0;
    endtask

    function int fresh_pixel();
      pixel_cursor = (pixel_cursor + 37) % PIXELS;
      return pixel_cursor;
    endfunction

    function void begin_variant(string text);
      variant = $sformatf("%s: %s", case_name, text);
      variants++;
      case_variants++;
    endfunction

    function logic [31:0] current(int pixel, bit [3:0] mask);
      return pixel_value[pixel][lowest_sample(mask)];
    endfunction

    // Operand of the k-th operation of a chain, chosen so that each opcode changes the value.
    function logic [31:0] chain_operand(bit [3:0] opcode, int k);
      case (opcode)
        OP_XCHG: return 32'd100 + 32'(k);
        OP_UMAX: return 32'd50 + 32'(k);
        OP_SMIN: return 32'hFFFF_FFF0 + 32'(k);
        OP_AND: return 32'hFFFF_FFFD;
        OP_OR: return 32'h0000_0100;
        OP_XOR: return 32'h0000_0F0F;
        OP_BLEND_OVER: return 32'h8040_2010;
        OP_BLEND_ADD: return 32'h0102_0304;
        default: return 32'(k + 1);
      endcase
    endfunction

    // A compare-and-swap compares with the current value when asked to succeed.
    task send_chain_op(bit [3:0] opcode, int pixel, bit [3:0] mask, int k);
      logic [31:0] compare;
      compare = (k % 2 == 0) ? current(pixel, mask) : current(pixel, mask) + 32'd1;
      send(opcode, pixel, mask, chain_operand(opcode, k), compare);
    endtask

    // SETUP
    // Every sample of every pixel gets a known value, four samples apart.
    task fill_bank();
      case_name = "setup";
      begin_variant("every pixel written");
      for (int pixel = 0; pixel < PIXELS; pixel++) begin
        set_pixel(pixel, $urandom);
      end
      for (int pixel = 0; pixel < PIXELS; pixel++) begin
        send(OP_WRITE, pixel, 4'(1 << (pixel % 4)), $urandom);
      end
      wait_quiet();
      drain();
      wait_quiet();
    endtask

    // P1: SAME-PIXEL ATOMICS ONE CYCLE APART
    task case_p1_pair();
      bit [3:0] first_masks [8] = '{4'hF, 4'h1, 4'h4, 4'hC, 4'h3, 4'h1, 4'h8, 4'hF};
      bit [3:0] second_masks [8] = '{4'hF, 4'h1, 4'h4, 4'hC, 4'h6, 4'h2, 4'hF, 4'h2};
      for (int gap = 0; gap < 4; gap++) begin
        for (int m = 0; m < 8; m++) begin
          int pixel;
          pixel = fresh_pixel();
          begin_variant($sformatf("pixel %0d holding 10, add 1 (mask %h) then add 2 (mask %h) %0d cycles later",
                                  pixel, first_masks[m], second_masks[m], gap + 1));
          set_pixel(pixel, 32'd10);
          idle(SETTLE_CYCLES);
          send(OP_ADD, pixel, first_masks[m], 32'd1);
          idle(gap);
          send(OP_ADD, pixel, second_masks[m], 32'd2);
          wait_quiet();
        end
      end
    endtask

    // P1: CHAINS OF THREE AND FOUR
    task case_p1_chain();
      bit [3:0] chains [8][4] = '{
        '{OP_ADD, OP_ADD, OP_ADD, OP_ADD},
        '{OP_ADD, OP_ADD, OP_ADD, OP_ADD},
        '{OP_ADD, OP_XCHG, OP_ADD, OP_ADD},
        '{OP_XCHG, OP_ADD, OP_CAS, OP_ADD},
        '{OP_UMAX, OP_ADD, OP_SMIN, OP_XOR},
        '{OP_ADD, OP_OR, OP_AND, OP_ADD},
        '{OP_BLEND_OVER, OP_ADD, OP_ADD, OP_BLEND_ADD},
        '{OP_ADD, OP_CAS, OP_CAS, OP_ADD}
      };
      bit [3:0] masks [4] = '{4'hF, 4'h1, 4'h6, 4'h8};
      for (int length = 3; length <= 4; length++) begin
        for (int c = 0; c < 8; c++) begin
          for (int gap = 0; gap < 2; gap++) begin
            for (int spread = 0; spread < 2; spread++) begin
              int pixel;
              pixel = fresh_pixel();
              begin_variant($sformatf("pixel %0d holding 10, chain %0d of %0d operations, %s masks, %0d idle between",
                                      pixel, c, length, spread ? "mixed" : "full", gap));
              set_pixel(pixel, 32'd10);
              idle(SETTLE_CYCLES);
              for (int k = 0; k < length; k++) begin
                send_chain_op(chains[c][k], pixel, spread ? masks[k] : 4'hF, k);
                idle(gap);
              end
              wait_quiet();
            end
          end
        end
      end
    endtask

    // P1: THE LAST FREE WINDOW ENTRY
    // With the return slots held, returning adds on other pixels wait in the window and the same-pixel
    // chain comes in behind a growing number of them. Without the hold, a stream of other pixels keeps
    // entries busy just ahead of the chain.
    task case_p1_window();
      for (int held = 0; held < 2; held++) begin
        for (int others = 0; others <= 12; others++) begin
          for (int length = 2; length <= 4; length++) begin
            for (int first_returns = 0; first_returns < 2; first_returns++) begin
              int pixel;
              pixel = fresh_pixel();
              begin_variant($sformatf("pixel %0d holding 10, %0d-op chain behind %0d other pixels, return slots %s, first op %s",
                                      pixel, length, others, held ? "held" : "free",
                                      first_returns ? "returns" : "without return"));
              set_pixel(pixel, 32'd10);
              idle(SETTLE_CYCLES);
              return_hold = held;
              for (int k = 0; k < others; k++) begin
                if (held || k % 2 == 0) begin
                  send(OP_ADD, fresh_pixel(), 4'h1, 32'(k + 1));
                end else begin
                  send(OP_BLEND_ADD, fresh_pixel(), 4'hF, 32'h0101_0101);
                end
              end
              send(OP_ADD, pixel, 4'hF, 32'd1, 32'd0, first_returns);
              for (int k = 1; k < length; k++) begin
                send(OP_ADD, pixel, 4'hF, 32'(k + 1));
              end
              idle(8);
              wait_quiet();
            end
          end
        end
      end
    endtask

    // P2: AN ISOLATED ATOMIC AFTER EMPTY CYCLES
    // The operation before it, on another pixel holding 9, differs in opcode, mask and operand.
    task case_p2_isolated();
      bit [3:0] before_opcodes [6] = '{OP_ADD, OP_XCHG, OP_BLEND_OVER, OP_CAS, OP_OR, OP_WRITE};
      bit [3:0] before_masks [6] = '{4'hF, 4'h3, 4'hF, 4'h2, 4'hC, 4'hF};
      bit [3:0] alone_opcodes [3] = '{OP_ADD, OP_XCHG, OP_CAS};
      bit [3:0] alone_masks [3] = '{4'hF, 4'h4, 4'h9};
      int gaps [8] = '{0, 1, 2, 3, 4, 6, 10, 40};
      foreach (gaps[g]) begin
        foreach (before_opcodes[b]) begin
          foreach (alone_opcodes[a]) begin
            int pixel;
            int other;
            logic [31:0] operand;
            pixel = fresh_pixel();
            other = fresh_pixel();
            begin_variant($sformatf("%0d empty cycles after opcode %0d on pixel %0d holding 9, opcode %0d on pixel %0d holding 5",
                                    gaps[g], before_opcodes[b], other, alone_opcodes[a], pixel));
            set_pixel(pixel, 32'd5);
            set_pixel(other, 32'd9);
            idle(SETTLE_CYCLES);
            operand = (before_opcodes[b] == OP_ADD) ? 32'd0 : 32'd77;
            send(before_opcodes[b], other, before_masks[b], operand, 32'd9);
            idle(gaps[g]);
            operand = (alone_opcodes[a] == OP_ADD) ? 32'd1 : 32'd6;
            send(alone_opcodes[a], pixel, alone_masks[a], operand, 32'd5);
            wait_quiet();
          end
        end
      end
    endtask

    // P2: THE FIRST ACCESS AFTER A RESET
    // The bank is drained and quiet before the reset, so every pixel keeps its value. The first
    // operation is sampled at R0 + 1.
    task case_p2_reset();
      int lengths [3] = '{8, 9, 13};
      foreach (lengths[l]) begin
        for (int first = 0; first < 5; first++) begin
          int pixel;
          int other;
          pixel = fresh_pixel();
          other = fresh_pixel();
          begin_variant($sformatf("reset of %0d edges, first access %0d on pixel %0d holding 5, pixel %0d holding 9 read last",
                                  lengths[l], first, pixel, other));
          set_pixel(pixel, 32'd5);
          set_pixel(other, 32'd9);
          idle(SETTLE_CYCLES);
          send(OP_ADD, other, 4'hF, 32'd0);
          wait_quiet();
          drain();
          wait_quiet();
          send(OP_ADD, other, 4'hF, 32'd0);
          wait_quiet();
          reset_bank(lengths[l]);
          case (first)
            0: send(OP_ADD, pixel, 4'hF, 32'd1);
            1: send(OP_XCHG, pixel, 4'h2, 32'd77);
            2: begin
              send(OP_ADD, pixel, 4'hF, 32'd1);
              send(OP_ADD, pixel, 4'hF, 32'd2);
            end
            3: begin
              send(OP_BLEND_ADD, pixel, 4'hF, 32'h0101_0101);
              send(OP_ADD, pixel, 4'h1, 32'd1);
            end
            default: begin
              send(OP_ADD, pixel, 4'h1, 32'd1);
              send(OP_ADD, other, 4'h1, 32'd1);
              send(OP_ADD, pixel, 4'h1, 32'd2);
            end
          endcase
          wait_quiet();
        end
      end

      // In mid-traffic the pixels with work in flight become unknown, and are written again after.
      for (int offset = 0; offset < 6; offset++) begin
        int pixel;
        pixel = fresh_pixel();
        begin_variant($sformatf("reset of 8 edges %0d cycles into a burst, first access on pixel %0d holding 5",
                                offset, pixel));
        set_pixel(pixel, 32'd5);
        wait_quiet();
        return_hold = offset % 2;
        for (int k = 0; k < 6; k++) begin
          send((k == 3) ? OP_BLEND_OVER : OP_ADD, fresh_pixel(), 4'hF, 32'(k + 1));
        end
        idle(offset);
        reset_bank(8);
        send(OP_ADD, pixel, 4'hF, 32'd1);
        wait_quiet();
        for (int other = 0; other < PIXELS; other++) begin
          if (!pixel_known[other][0] || !pixel_known[other][1] || !pixel_known[other][2] || !pixel_known[other][3]) begin
            set_pixel(other, $urandom);
          end
        end
        wait_quiet();
      end
    endtask

    // S2: OPERATIONS HELD IN MATCH BEHIND A FULL WINDOW
    // Returning adds on other pixels outrun the held return slots and fill the window, one of them on
    // the pixel of a later operation, which must see that add once the slots come back.
    task case_s2_held();
      bit [3:0] later_opcodes [4] = '{OP_ADD, OP_OR, OP_XCHG, OP_BLEND_OVER};
      int positions [5] = '{1, 6, 8, 10, 11};
      int totals [2] = '{12, 14};
      foreach (totals[t]) begin
        foreach (positions[p]) begin
          for (int gap = 0; gap < 4; gap += 3) begin
            foreach (later_opcodes[l]) begin
              int pixel;
              pixel = fresh_pixel();
              begin_variant($sformatf("add on pixel %0d at place %0d of %0d, then opcode %0d on it, credits every %0d cycles",
                                      pixel, positions[p], totals[t], later_opcodes[l], gap + 1));
              set_pixel(pixel, 32'd1000);
              idle(SETTLE_CYCLES);
              return_hold = 1'b1;
              for (int k = 0; k < totals[t]; k++) begin
                if (k == positions[p]) begin
                  send(OP_ADD, pixel, 4'hF, 32'd5);
                end else begin
                  send(OP_ADD, fresh_pixel(), 4'h1, 32'(k + 1));
                end
              end
              send(later_opcodes[l], pixel, 4'hF, (later_opcodes[l] == OP_OR) ? 32'd0 : 32'h8040_2010);
              idle(6);
              return_gap = gap;
              wait_quiet();
              return_gap = 0;
            end
          end
        end
      end
    endtask

    // DRAIN BEHIND A BUSY WINDOW
    // Returning adds on other pixels first use up the return space, so that the work on pixels a to d
    // waits in accumulators and in the log. Operations sent after the drain must not show in it.
    task case_drain_busy();
      int releases [4] = '{-1, 0, 6, 30};
      foreach (releases[r]) begin
        for (int pacing = 0; pacing < 4; pacing += 3) begin
          for (int ahead = 0; ahead <= 6; ahead += 6) begin
            int a;
            int b;
            int c;
            int d;
            a = fresh_pixel();
            b = fresh_pixel();
            c = fresh_pixel();
            d = fresh_pixel();
            begin_variant($sformatf("drain behind %0d other adds and work on pixels %0d %0d %0d %0d, return slots %s%0d, drain credits every %0d cycles",
                                    ahead, a, b, c, d, (releases[r] < 0) ? "free" : "held for ",
                                    (releases[r] < 0) ? 0 : releases[r], pacing + 1));
            return_hold = releases[r] >= 0;
            for (int k = 0; k < ahead; k++) begin
              send(OP_ADD, fresh_pixel(), 4'h2, 32'(k + 1));
            end
            send(OP_ADD, a, 4'hF, 32'd1);
            send(OP_ADD, b, 4'h3, 32'd2);
            send(OP_ADD, a, 4'h1, 32'd3);
            send(OP_ADD, a, 4'h6, 32'd4);
            send(OP_BLEND_OVER, a, 4'hF, 32'h8040_2010);
            send(OP_XCHG, b, 4'h2, 32'd55);
            send(OP_CAS, c, 4'hF, 32'd66, current(c, 4'hF));
            send(OP_ADD, d, 4'h8, 32'd7, 32'd0, 1'b0);
            send(OP_OR, c, 4'h4, 32'h10);
            send(OP_ADD, a, 4'h8, 32'd5);
            drain();
            send(OP_ADD, a, 4'hF, 32'd100);
            send(OP_WRITE, b, 4'hF, 32'd200);
            send(OP_XCHG, c, 4'h1, 32'd300);
            send(OP_ADD, d, 4'h8, 32'd400);
            idle((releases[r] < 0) ? 0 : releases[r]);
            drain_gap = pacing;
            wait_quiet();
            drain_gap = 0;
          end
        end
      end
    endtask

    // DRAIN AT IDLE
    task case_drain_idle();
      for (int pacing = 0; pacing < 3; pacing++) begin
        begin_variant($sformatf("drain credits every %0d cycles", 2 * pacing + 1));
        drain_gap = 2 * pacing;
        drain();
        wait_quiet();
        drain_gap = 0;
      end

      begin_variant("drain slots held for 40 cycles");
      drain_hold = 1'b1;
      drain();
      idle(40);
      wait_quiet();

      begin_variant("two drains back to back");
      drain();
      drain();
      wait_quiet();

      begin_variant("atomics on pixels 127 and 0 right behind the drain");
      drain();
      send(OP_ADD, 127, 4'hF, 32'd1);
      send(OP_ADD, 0, 4'hF, 32'd1);
      send(OP_ADD, 127, 4'h1, 32'd2);
      wait_quiet();
    endtask

    // RUN
    task run_case(string name);
      if (only_case != "" && only_case != name) begin
        return;
      end
      case_name = name;
      case_errors = 0;
      case_variants = 0;
      case (name)
        "p1_pair": case_p1_pair();
        "p1_chain": case_p1_chain();
        "p1_window": case_p1_window();
        "p2_isolated": case_p2_isolated();
        "p2_reset": case_p2_reset();
        "s2_held": case_s2_held();
        "drain_busy": case_drain_busy();
        "drain_idle": case_drain_idle();
        default: fail($sformatf("no case %s", name));
      endcase

      // Every case ends with a drain of the whole bank.
      begin_variant("closing drain");
      drain();
      wait_quiet();
      $display("GATING case %s: %0d variants, %0d errors", name, case_variants, case_errors);
    endtask

    task finish_run(string reason);
      if (reason != "") begin
        fail(reason);
      end

      // The failure is an else branch, because Verilator carries on past $finish to the end of the task.
      if (errors == 0) begin
        $display("GATING PASS: %0d variants, %0d returns and %0d drain beats checked in %0d cycles", variants,
                 returns_checked, drain_beats_checked, edge_count);
        $finish;
      end else begin
        $display("GATING FAIL: %0d errors in %0d variants", errors, variants);
        $fatal(1, "gating tests failed");
      end
    endtask

    task run();
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("case=%s", only_case));
      void'($urandom(seed));

      #(DRIVE_NS);
      reset_bank(10);
      checking = 1'b1;
      fill_bank();

      run_case("p1_pair");
      run_case("p1_chain");
      run_case("p1_window");
      run_case("p2_isolated");
      run_case("p2_reset");
      run_case("s2_held");
      run_case("drain_busy");
      run_case("drain_idle");

      finish_run("");
    endtask

  endclass

  gating_bench bench = new();

  // PROCESSES
  // The outputs are sampled at the falling edge, where they hold what the next rising edge takes.
  always @(negedge clk) begin
    bench.check_outputs();
  end

  initial begin
    bench.run();
  end

endmodule