--- a/rtl/top/rop_decode.sv
+++ b/rtl/top/rop_decode.sv
@@ -40,6 +40,8 @@
   output logic                  resolve_mode
 );
 
+  localparam logic [3:0] OP_LOAD = 4'd12;  // link opcode, sent to the banks as OP_ADD
+
   typedef struct packed {
     logic             is_fragment;
     logic             is_config;
@@ -61,6 +63,7 @@
   logic [95:0]   head_data;
   packet_class_t head_class;
   logic          head_taken;
+  logic          load_opcode;   // head opcode is LOAD
 
   // CLASSIFY
   // Everything that depends on the packet alone is decoded before the port
@@ -87,7 +90,7 @@
     result.tile_end = result.is_tile & (packet[1:0] == TILE_END);
     result.blend = code == OP_BLEND_ADD || code == OP_BLEND_OVER;
     result.cas = code == OP_CAS;
-    result.atomic = code >= OP_ADD && code <= OP_CAS;
+    result.atomic = code >= OP_ADD && code <= OP_LOAD;
     result.usable = result.is_fragment & (result.blend | result.atomic) & (mask != 16'h0000);
     result.need = '0;
     for (int lane = 0; lane < 4; lane++) begin
@@ -124,11 +127,19 @@
   // Lane L holds pixel (2 fx + L[0], 2 fy + L[1]).
   assign head_data = buffer_select ? buffer_data : port_data;
   assign tile_command = head_data[1:0];
-  assign opcode = head_data[FRAG_OPCODE_LSB +: 4];
   assign coverage = head_data[FRAG_COVERAGE_LSB +: 16];
   assign pixel_index = {head_data[FRAG_FY_LSB +: 4], head_data[FRAG_FX_LSB + 1 +: 3]};
   assign tag = head_data[FRAG_TAG_LSB +: 16];
-  assign operand = head_data[FRAG_OPERAND_LSB +: 32];
+
+  // LOAD REMAP
+  // Opcode 12 is the banks' own WRITE, so a LOAD goes to them as ADD with
+  // operand 0, which returns the old value and changes no sample. The term is
+  // decoded from the head's opcode bits because a class bit would be a new
+  // register. It is not qualified by the kind, since the issue register takes
+  // these fields for fragments only.
+  assign load_opcode = head_data[FRAG_OPCODE_LSB +: 4] == OP_LOAD;
+  assign opcode = load_opcode ? OP_ADD : head_data[FRAG_OPCODE_LSB +: 4];
+  assign operand = load_opcode ? 32'h0000_0000 : head_data[FRAG_OPERAND_LSB +: 32];
   assign compare = head_class.cas ? extension_value : 32'h0000_0000;
 
   always_comb begin
--- a/model/rop_model.py
+++ b/model/rop_model.py
@@ -31,6 +31,10 @@
 OP_WRITE = 12
 OP_DRAIN = 13
 
+# Opcode 12 on the fragment link. The banks know 12 as OP_WRITE, so the decode sends a LOAD to
+# them as an ADD of 0.
+OP_LOAD = 12
+
 OPCODE_NAMES = {
     "BLEND_ADD": OP_BLEND_ADD,
     "BLEND_OVER": OP_BLEND_OVER,
@@ -46,10 +50,13 @@
     "CAS": OP_CAS,
 }
 
+LINK_OPCODE_NAMES = dict(OPCODE_NAMES, LOAD=OP_LOAD)
+
 COMMUTATIVE = {OP_BLEND_ADD, OP_ADD, OP_UMIN, OP_UMAX, OP_SMIN, OP_SMAX, OP_AND, OP_OR, OP_XOR}
 ORDER_DEPENDENT = {OP_BLEND_OVER, OP_XCHG, OP_CAS}
 BLENDS = {OP_BLEND_ADD, OP_BLEND_OVER}
 ATOMICS = set(range(OP_ADD, OP_CAS + 1))
+LINK_ATOMICS = ATOMICS | {OP_LOAD}
 
 # GEOMETRY
 BANKS = 8
@@ -316,15 +323,18 @@
         fx = bits(word, 64, 4)
         fy = bits(word, 68, 4)
 
-        malformed = opcode > OP_CAS or (opcode == OP_CAS and compare is None)
+        malformed = opcode > OP_LOAD or (opcode == OP_CAS and compare is None)
         disabled = opcode in BLENDS and not self.blend_enable
         if malformed or disabled or coverage == 0:
             self.dropped += 1
             return
 
         return_lane = None
-        if opcode in ATOMICS:
+        if opcode in LINK_ATOMICS:
             return_lane = ((coverage & -coverage).bit_length() - 1) // SAMPLES
+        if opcode == OP_LOAD:
+            opcode = OP_ADD
+            operand = 0
         for lane in range(4):
             mask = bits(coverage, 4 * lane, 4)
             if mask == 0:
@@ -438,7 +448,7 @@
         rop.packet(int(tokens[1], 16))
     elif verb == "fragment":
         opcode = fields["op"]
-        opcode = OPCODE_NAMES[opcode] if opcode in OPCODE_NAMES else parse_number(opcode)
+        opcode = LINK_OPCODE_NAMES[opcode] if opcode in LINK_OPCODE_NAMES else parse_number(opcode)
         rop.packet(encode_fragment(parse_number(fields["fx"]), parse_number(fields["fy"]), opcode,
                                    parse_number(fields.get("cov", "0xffff")),
                                    parse_number(fields.get("operand", "0")),
--- a/tb/bytom_rop_tb.sv
+++ b/tb/bytom_rop_tb.sv
@@ -670,6 +670,7 @@
   int reset_length = 8;
   bit reset_stray = 0;
   bit reset_offer = 0;
+  bit [3:0] reset_opcode = ATOMIC_ADD;
   bit reset_busy = 0;
 
   task automatic request_reset(int length, bit stray_load = 0, bit offer = 0);
@@ -696,7 +697,7 @@
         #(period_ns * (0.05 + 0.9 * gen.below(1000) / 1000.0));
         rst_n = 1'b1;
         if (reset_offer) begin
-          stim.send_any_of(ATOMIC_ADD);
+          stim.send_any_of(reset_opcode);
         end
         while (reset_low || edge_count < reset_release + 3) begin
           @(posedge clk);
@@ -776,7 +777,7 @@
         opcode = theme;
         coverage = coverage & 16'h000F;
       end else if (kind < 5) begin
-        opcode = ATOMIC_ADD + gen.below(10);
+        opcode = ATOMIC_ADD + gen.below(11);
         coverage = coverage & 16'h000F;
       end else if (kind < 8) begin
         opcode = gen.below(2);
@@ -1242,7 +1243,7 @@
     stim.begin_clear();
     wait_idle();
     wait_edges(300);
-    for (int opcode = ATOMIC_ADD; opcode <= ATOMIC_CAS; opcode++) begin
+    for (int opcode = ATOMIC_ADD; opcode <= ATOMIC_LOAD; opcode++) begin
       int worst;
       worst = 0;
       for (int trial = 0; trial < 4; trial++) begin
@@ -1566,6 +1567,7 @@
     wait_edges(300);
 
     // Pixel (1, 1), sample 0 in bank 3
+    return_wait_case(ATOMIC_LOAD, 3, 3, 0, 0, 0, ATOMIC_XCHG, 1000, 10000);
     return_wait_case(ATOMIC_ADD, 3, 3, 0, 0, 1, ATOMIC_XCHG, 1000, 10000);
     return_wait_case(ATOMIC_ADD, 3, 3, 0, 0, 0, ATOMIC_XCHG, 1000, RETURN_WAIT_STREAM);
 
@@ -1617,6 +1619,384 @@
     wait_idle();
   endtask
 
+  // TEST: ATOMIC LOAD
+  // The tile holds distinct words and is drained in sample mode, so a load that reads the wrong
+  // sample or writes its operand shows in a return or in the writeback. Load operands are never
+  // 0 for the same reason.
+  function automatic bit [15:0] send_load(int fx, int fy, bit [15:0] coverage, int delay = 0, int phase = 0);
+    bit [31:0] operand;
+    operand = gen.word() | 32'h8000_0001;
+    return stim.send_op(ATOMIC_LOAD, fx, fy, coverage, operand, delay, phase);
+  endfunction
+
+  function automatic void pixel_op(bit [3:0] opcode, int fx, int fy, bit [15:0] coverage, int delay = 0);
+    bit [31:0] operand;
+    operand = gen.word();
+    if (opcode == ATOMIC_LOAD) begin
+      void'(send_load(fx, fy, coverage, delay));
+    end else if (opcode > ATOMIC_LOAD) begin
+      stim.send_raw(opcode, fx, fy, coverage, operand, delay);
+    end else begin
+      void'(stim.send_op(opcode, fx, fy, coverage, operand, delay));
+    end
+  endfunction
+
+  function automatic bit [15:0] lane_mask(int lane);
+    return 16'(gen.range(1, 15)) << (4 * lane);
+  endfunction
+
+  // Alone, with the lowest covered sample in each of the 16 places. A second load on the same
+  // samples follows once the first has returned, so a write by the first shows at once.
+  task automatic load_alone();
+    int worst;
+    worst = 0;
+    for (int first = 0; first < 16; first++) begin
+      bit [15:0] coverage;
+      bit [15:0] tag;
+      int fx;
+      int fy;
+      coverage = gen.word();
+      coverage = (coverage | (16'h1 << first)) & (16'hFFFF << first);
+      fx = gen.below(16);
+      fy = gen.below(16);
+      wait_idle();
+      wait_edges(20);
+      tag = send_load(fx, fy, coverage);
+      wait_idle();
+      void'(send_load(fx, fy, 16'h1 << first));
+      if (!latency.exists(tag)) begin
+        fail($sformatf("no return seen for the isolated LOAD with coverage %04h", coverage));
+      end else begin
+        if (latency[tag] > LATENCY_LIMIT) begin
+          fail($sformatf("isolated LOAD with coverage %04h returned after %0d cycles, limit %0d", coverage,
+                         latency[tag], LATENCY_LIMIT));
+        end
+        if (latency[tag] > worst) begin
+          worst = latency[tag];
+        end
+      end
+    end
+    $display("bench: isolated LOAD, lowest covered sample 0 to 15: %0d cycles", worst);
+  endtask
+
+  // Only high samples covered, back to back on one footprint and spread over the tile
+  task automatic load_high_samples();
+    bit [15:0] high [8] = '{16'h8000, 16'hC000, 16'hF000, 16'h8800, 16'h0080, 16'h0800, 16'h8080, 16'hE000};
+    for (int k = 0; k < 32; k++) begin
+      void'(send_load(k < 16 ? 5 : gen.below(16), k < 16 ? 10 : gen.below(16), high[k % 8]));
+      if (k % 4 == 3) begin
+        void'(stim.send_op(ATOMIC_XCHG, 5, 10, 16'hF000, gen.word()));
+      end
+    end
+    wait_idle();
+  endtask
+
+  // Loads among adds on one pixel, seven returning ops a round, so an entry's return slots run
+  // out and later ops go to the log. With pressed set, exchanges of a pressure pixel in the same
+  // bank hold the return places first, so the adds and loads meet in one accumulator.
+  task automatic load_among_adds(bit pressed);
+    for (int round = 0; round < 8; round++) begin
+      int taken [$];
+      int lane;
+      int target;
+      lane = round % 4;
+      target = pick_position(round, lane, taken);
+      if (pressed) begin
+        int pressure;
+        pressure = pick_position(round, 0, taken);
+        repeat (4) press(pressure, ATOMIC_ADD + gen.below(8));
+        repeat (8) press(pressure, ATOMIC_XCHG);
+      end
+      for (int k = 0; k < 7; k++) begin
+        pixel_op(k % 2 == 0 || gen.chance(300) ? ATOMIC_LOAD : ATOMIC_ADD, target % 16, target / 16, lane_mask(lane));
+      end
+      wait_idle();
+    end
+  endtask
+
+  // Loads around every other opcode on one pixel, reserved ones included: equal, unequal and
+  // multi-lane masks back to back, then spaced
+  task automatic load_among_all();
+    int gaps [4] = '{1, 2, 3, 5};
+    for (int opcode = 0; opcode < 16; opcode++) begin
+      if (opcode == ATOMIC_LOAD) begin
+        continue;
+      end
+      for (int variant = 0; variant < 4; variant++) begin
+        int lane;
+        int fx;
+        int fy;
+        bit [15:0] mask;
+        lane = (opcode + variant) % 4;
+        fx = gen.below(16);
+        fy = gen.below(16);
+        mask = lane_mask(lane);
+        for (int k = 0; k < 5; k++) begin
+          bit [15:0] coverage;
+          int delay;
+          case (variant)
+            0: coverage = mask;
+            1: coverage = lane_mask(lane);
+            2: coverage = stim.random_coverage();
+            default: coverage = k % 2 == 0 ? 16'hFFFF : lane_mask(lane);
+          endcase
+          delay = variant < 3 ? 0 : gaps[k % 4];
+          pixel_op(k % 2 == 0 ? ATOMIC_LOAD : 4'(opcode), fx, fy, coverage, delay);
+        end
+      end
+    end
+    wait_idle();
+  endtask
+
+  // Loads behind an exchange and a compare-and-swap on the same samples, that swap and that
+  // fail, and loads queued in the log behind a source-over run
+  task automatic load_after_ordered();
+    for (int round = 0; round < 16; round++) begin
+      int lane;
+      int fx;
+      int fy;
+      int delay;
+      bit [15:0] mask;
+      bit [31:0] compare;
+      lane = round % 4;
+      fx = gen.below(16);
+      fy = gen.below(16);
+      mask = lane_mask(lane);
+      delay = round < 8 ? 0 : gen.range(1, 2);
+      case (round % 4)
+        0: begin
+          void'(stim.send_op(ATOMIC_XCHG, fx, fy, mask, gen.word()));
+          void'(send_load(fx, fy, mask, delay));
+          void'(send_load(fx, fy, lane_mask(lane)));
+        end
+        1: begin
+          compare = stim.hint(fx, fy, mask);
+          if (round >= 8) begin
+            compare = ~compare;
+          end
+          stim.send(extension_packet(compare));
+          stim.send_raw(ATOMIC_CAS, fx, fy, mask, gen.word());
+          void'(send_load(fx, fy, mask, delay));
+        end
+        2: begin
+          void'(stim.send_op(ATOMIC_XCHG, fx, fy, lane_mask(lane), gen.word()));
+          void'(stim.send_op(ATOMIC_CAS, fx, fy, lane_mask(lane), gen.word()));
+          void'(send_load(fx, fy, mask, delay));
+          void'(stim.send_op(ATOMIC_ADD, fx, fy, lane_mask(lane), gen.word()));
+          void'(send_load(fx, fy, mask));
+        end
+        default: begin
+          repeat (6) void'(stim.send_op(BLEND_OVER, fx, fy, lane_mask(lane), gen.word()));
+          void'(stim.send_op(ATOMIC_XCHG, fx, fy, mask, gen.word()));
+          void'(send_load(fx, fy, mask, delay));
+          void'(send_load(fx, fy, lane_mask(lane)));
+          void'(stim.send_op(ATOMIC_XCHG, fx, fy, lane_mask(lane), gen.word()));
+          void'(send_load(fx, fy, mask));
+        end
+      endcase
+    end
+
+    // A load takes the extension ahead of it, so the compare-and-swap behind it is dropped
+    stim.send(extension_packet(stim.hint(3, 3, 16'h0001)));
+    void'(send_load(3, 3, 16'h0001));
+    stim.send_raw(ATOMIC_CAS, 3, 3, 16'h0001, 32'h5A5A_5A5A);
+    void'(send_load(3, 3, 16'h0001));
+    wait_idle();
+  endtask
+
+  // Loads behind every commutative opcode combined in one accumulator, on all four samples of a
+  // pixel in every bank. As in combine_burst, exchanges of a pressure pixel wait in the log and
+  // take each return place that frees, so the target's accumulator waits while three ops of one
+  // opcode join it. The loads on samples 1 to 3 join an add accumulator as prefixes and queue in
+  // the log behind any other, and the writeback shows every sample.
+  task automatic load_after_combines();
+    for (int bank = 0; bank < 8; bank++) begin
+      foreach (COMMUTATIVE[k]) begin
+        int taken [$];
+        int pressure;
+        int target;
+        int lane;
+        lane = 1 + (bank + k) % 3;
+        pressure = pick_position(bank, 0, taken);
+        target = pick_position(bank, lane, taken);
+        repeat (6) press(pressure, ATOMIC_ADD + gen.below(8));
+        repeat (8) press(pressure, ATOMIC_XCHG);
+        repeat (3) void'(stim.send_op(COMMUTATIVE[k], target % 16, target / 16, 16'hF << (4 * lane), wide_operand()));
+        for (int sample = 1; sample < 4; sample++) begin
+          void'(send_load(target % 16, target / 16, 16'h1 << (4 * lane + sample)));
+        end
+        wait_idle();
+      end
+    end
+  endtask
+
+  // Full rate on distinct footprints, on one footprint, and between full-coverage blends
+  task automatic load_streams();
+    for (int stream = 0; stream < 3; stream++) begin
+      wait_idle();
+      wait_edges(20);
+      for (int k = 0; k < 128; k++) begin
+        int position;
+        position = stream == 0 ? (k * 37) % 256 : stream == 1 ? 99 : gen.below(256);
+        if (stream == 2 && k % 2 == 1) begin
+          void'(stim.send_op(BLEND_ADD, position % 16, position / 16, 16'hFFFF, gen.word() & 32'h0F0F_0F0F, 0, 40 + stream));
+        end else begin
+          void'(send_load(position % 16, position / 16, 16'hFFFF, 0, 40 + stream));
+        end
+      end
+    end
+    wait_idle();
+    $display("bench: LOAD stream on distinct footprints: %0.3f a cycle", phase_rate(40));
+    $display("bench: LOAD stream on one footprint: %0.3f a cycle", phase_rate(41));
+    $display("bench: LOAD and BLEND_ADD stream: %0.3f a cycle", phase_rate(42));
+  endtask
+
+  // Return back-pressure, and loads without coverage
+  task automatic load_pressure();
+    bit [15:0] coverage;
+    wait_idle();
+    wait_edges(20);
+
+    // Twice as many loads as return slots while ret_ready is low
+    ret_stall = 300;
+    for (int k = 0; k < 2 * RETURN_SLOTS; k++) begin
+      coverage = stim.random_coverage();
+      void'(send_load(gen.below(16), gen.below(16), coverage));
+    end
+    wait_edges(150);
+    if (stim.frag_queue.size() == 0 && !frag_offered) begin
+      fail($sformatf("all %0d loads taken while ret_ready was low, with %0d return slots", 2 * RETURN_SLOTS,
+                     RETURN_SLOTS));
+    end
+    wait_idle();
+
+    // Loads and atomics on a few pixels with rare, then alternating readiness
+    for (int phase = 0; phase < 2; phase++) begin
+      ret_permille = phase == 0 ? 150 : 1000;
+      ret_toggle = phase == 1;
+      for (int k = 0; k < 80; k++) begin
+        bit [3:0] opcode;
+        opcode = gen.chance(500) ? ATOMIC_LOAD : ATOMIC_ADD + gen.below(10);
+        coverage = stim.random_coverage();
+        pixel_op(opcode, gen.below(4), gen.below(2), coverage);
+      end
+      wait_idle();
+    end
+    ret_permille = 1000;
+    ret_toggle = 0;
+
+    // Loads without coverage hold no return slot, also while returns are held back
+    wait_edges(20);
+    ret_stall = 100000;
+    for (int k = 0; k < 12; k++) begin
+      void'(send_load(k, 1, 16'hFFFF));
+    end
+    for (int k = 0; k < 2 * RETURN_SLOTS; k++) begin
+      void'(send_load(gen.below(16), gen.below(16), 16'h0000));
+    end
+    void'(send_load(9, 9, 16'h0100));
+    wait_edges(400);
+    if (stim.frag_queue.size() > 0 || frag_offered) begin
+      fail($sformatf("with 13 returns held, %0d packets still wait, so loads without coverage hold return slots",
+                     stim.frag_queue.size() + frag_offered));
+    end
+    ret_stall = 0;
+    wait_idle();
+
+    // Blend enable at 0 drops the blends around the loads, but not the loads
+    stim.configure(gen.word(), 1, 0);
+    for (int k = 0; k < 30; k++) begin
+      coverage = stim.random_coverage();
+      pixel_op(k % 3 == 0 ? 4'(gen.below(2)) : k % 3 == 1 ? ATOMIC_LOAD : ATOMIC_ADD, k % 4, 6, coverage);
+    end
+    stim.configure(gen.word(), 1, 1);
+    wait_idle();
+  endtask
+
+  // Loads behind a clear, held behind a load begin, around tile ends and early load ends
+  task automatic load_tiles();
+    stim.configure(32'h1357_9BDF, 1, 1);
+    stim.begin_clear();
+    repeat (8) void'(send_load(gen.below(16), gen.below(16), stim.random_coverage()));
+
+    load_permille = 300;
+    stim.begin_load(LOAD_BEATS);
+    repeat (8) void'(send_load(gen.below(16), gen.below(16), stim.random_coverage()));
+    stim.end_tile();
+    repeat (12) void'(send_load(gen.below(16), gen.below(16), stim.random_coverage()));
+    wait_idle();
+
+    stim.begin_load(4 * gen.range(2, 20) + gen.below(4));
+    repeat (12) void'(send_load(gen.below(16), gen.below(3), stim.random_coverage()));
+    load_permille = 1000;
+    stim.begin_load(LOAD_BEATS, 10, 1);
+    repeat (8) void'(send_load(gen.below(16), gen.below(16), stim.random_coverage()));
+    wait_sent();
+
+    // The second tile end and the loads behind it wait for the first writeback
+    wb_stall = 300;
+    stim.end_tile();
+    repeat (12) void'(send_load(gen.below(16), gen.below(16), stim.random_coverage()));
+    stim.end_tile();
+    repeat (12) void'(send_load(gen.below(16), gen.below(16), stim.random_coverage()));
+    wait_idle();
+  endtask
+
+  // Kept contents read by a load in the first cycle after a reset, then loads in flight when a
+  // reset acts
+  task automatic load_reset();
+    stim.configure(gen.word(), 1, 1);
+    stim.begin_clear();
+    repeat (30) pixel_op(stim.random_opcode(), gen.below(16), gen.below(16), stim.random_coverage());
+    stim.end_tile();
+    wait_idle();
+    wait_edges(20);
+    reset_opcode = ATOMIC_LOAD;
+    request_reset(8, 0, 1);
+    wait_idle();
+
+    for (int round = 0; round < 3; round++) begin
+      repeat (40) begin
+        bit [3:0] opcode;
+        opcode = gen.chance(600) ? ATOMIC_LOAD : stim.random_opcode();
+        pixel_op(opcode, gen.below(16), gen.below(16), stim.random_coverage());
+      end
+      wait_edges(gen.range(4, 40));
+      request_reset(8, round == 1, 1);
+      wait_idle();
+    end
+    reset_opcode = ATOMIC_ADD;
+
+    stim.configure(gen.word(), 1, 1);
+    stim.begin_clear();
+    repeat (20) void'(send_load(gen.below(16), gen.below(16), stim.random_coverage()));
+    stim.end_tile();
+    wait_idle();
+  endtask
+
+  task automatic test_load();
+    stim.configure(gen.word(), 1, 1);
+    stim.begin_load(LOAD_BEATS);
+    load_alone();
+    load_high_samples();
+    load_among_adds(0);
+    load_among_adds(1);
+    load_among_all();
+    load_after_ordered();
+    load_after_combines();
+    stim.end_tile();
+    wait_idle();
+
+    stim.begin_load(LOAD_BEATS);
+    load_streams();
+    load_pressure();
+    stim.end_tile();
+    wait_idle();
+
+    load_tiles();
+    load_reset();
+  endtask
+
   // TEST: TEXTURE BUS
   task automatic test_texture();
     stim.configure(gen.word(), 0, 1);
@@ -1665,8 +2045,8 @@
 
     // Every ordered pair of opcodes, back to back and then spaced
     for (int pass = 0; pass < 2; pass++) begin
-      for (int first = 0; first < 12; first++) begin
-        for (int second = 0; second < 12; second++) begin
+      for (int first = 0; first < 13; first++) begin
+        for (int second = 0; second < 13; second++) begin
           int fx;
           int fy;
           bit [15:0] coverage_a;
@@ -1925,7 +2305,7 @@
 
     // More empty atomics than return slots, then one that returns
     for (int k = 0; k < 2 * RETURN_SLOTS; k++) begin
-      void'(stim.send_placed(ATOMIC_ADD + k % 10, 16'h0000));
+      void'(stim.send_placed(ATOMIC_ADD + k % 11, 16'h0000));
     end
     void'(stim.send_op(ATOMIC_ADD, 4, 4, 16'h0001, 7));
     wait_idle();
@@ -1937,7 +2317,7 @@
       void'(stim.send_op(ATOMIC_ADD, k, 1, 16'hFFFF, 1));
     end
     for (int k = 0; k < 2 * RETURN_SLOTS; k++) begin
-      void'(stim.send_placed(ATOMIC_ADD + k % 10, 16'h0000));
+      void'(stim.send_placed(ATOMIC_ADD + k % 11, 16'h0000));
     end
     void'(stim.send_op(ATOMIC_XCHG, 9, 9, 16'h0100, 77));
     wait_edges(400);
@@ -1950,7 +2330,7 @@
 
     // Empty and returning atomics interleaved on one pixel
     for (int k = 0; k < 60; k++) begin
-      opcode = ATOMIC_ADD + gen.below(10);
+      opcode = ATOMIC_ADD + gen.below(11);
       coverage = k % 2 == 0 ? 16'h0000 : stim.random_coverage();
       void'(stim.send_op(opcode, 7, 7, coverage, gen.word()));
     end
@@ -2056,7 +2436,7 @@
       if (k % 150 == 149) begin
         stim.end_tile();
       end
-      stim.send_any_of(gen.chance(700) ? ATOMIC_ADD + gen.below(10) : gen.below(2), 4, 2);
+      stim.send_any_of(gen.chance(700) ? ATOMIC_ADD + gen.below(11) : gen.below(2), 4, 2);
     end
     wait_idle();
 
@@ -2065,7 +2445,7 @@
     wb_permille = 1000;
     ret_stall = 700;
     for (int k = 0; k < 100; k++) begin
-      stim.send_any_of(ATOMIC_ADD + gen.below(10));
+      stim.send_any_of(ATOMIC_ADD + gen.below(11));
     end
     wait_idle();
 
@@ -2075,7 +2455,7 @@
     stim.end_tile();
     stim.begin_clear();
     for (int k = 0; k < 50; k++) begin
-      stim.send_any_of(ATOMIC_ADD + gen.below(10));
+      stim.send_any_of(ATOMIC_ADD + gen.below(11));
     end
     stim.end_tile();
     wait_idle();
@@ -2110,7 +2490,7 @@
     stim.begin_clear();
 
     // Reserved opcodes, then a real atomic on the same pixel
-    for (int opcode = 12; opcode < 16; opcode++) begin
+    for (int opcode = 13; opcode < 16; opcode++) begin
       stim.send_raw(opcode, 2, 3, 16'hFFFF, gen.word());
       void'(stim.send_op(ATOMIC_ADD, 2, 3, 16'hFFFF, 1));
     end
@@ -2376,8 +2756,10 @@
       "workload": test_workload();
       "atomics": begin
         test_atomics();
+        test_load();
         test_return_wait();
       end
+      "load": test_load();
       "return_wait": test_return_wait();
       "texture": test_texture();
       "hazards": test_hazards();
--- a/tb/rop_tb_pkg.sv
+++ b/tb/rop_tb_pkg.sv
@@ -26,6 +26,7 @@
   localparam bit [3:0] ATOMIC_XOR = 4'd9;
   localparam bit [3:0] ATOMIC_XCHG = 4'd10;
   localparam bit [3:0] ATOMIC_CAS = 4'd11;
+  localparam bit [3:0] ATOMIC_LOAD = 4'd12;
 
   // TILE GEOMETRY
   localparam int BANKS = 8;
@@ -60,16 +61,17 @@
       ATOMIC_XOR: return "XOR";
       ATOMIC_XCHG: return "XCHG";
       ATOMIC_CAS: return "CAS";
+      ATOMIC_LOAD: return "LOAD";
       default: return $sformatf("RESERVED%0d", opcode);
     endcase
   endfunction
 
   function automatic bit is_atomic(bit [3:0] opcode);
-    return opcode >= ATOMIC_ADD && opcode <= ATOMIC_CAS;
+    return opcode >= ATOMIC_ADD && opcode <= ATOMIC_LOAD;
   endfunction
 
   function automatic bit is_commutative(bit [3:0] opcode);
-    return opcode == BLEND_ADD || (opcode >= ATOMIC_ADD && opcode <= ATOMIC_XOR);
+    return opcode == BLEND_ADD || (opcode >= ATOMIC_ADD && opcode <= ATOMIC_XOR) || opcode == ATOMIC_LOAD;
   endfunction
 
   // PIXEL MAPPING
@@ -153,6 +155,7 @@
       ATOMIC_XOR: return d ^ s;
       ATOMIC_XCHG: return s;
       ATOMIC_CAS: return d == compare ? s : d;
+      ATOMIC_LOAD: return d;
       default: return d;
     endcase
   endfunction
@@ -507,7 +510,7 @@
       fx = data[67:64];
       fy = data[71:68];
 
-      if (opcode > ATOMIC_CAS || (opcode <= BLEND_OVER && !blend_enable) ||
+      if (opcode > ATOMIC_LOAD || (opcode <= BLEND_OVER && !blend_enable) ||
           (opcode == ATOMIC_CAS && !had_extension) || coverage == 0) begin
         dropped++;
         return;
@@ -583,6 +586,16 @@
           sample0 != 102 || sample1 != 207) begin
         return "unequal-mask add gives the wrong result";
       end
+      check.returns.delete();
+      check.packet(config_packet(0, 0, 0));
+      check.packet(fragment_packet(ATOMIC_LOAD, 0, 0, 16'h0002, 32'hFFFF_FFFF, 5));
+      check.packet(fragment_packet(ATOMIC_LOAD, 0, 0, 16'h0000, 32'hFFFF_FFFF, 6));
+      check.packet(fragment_packet(4'd13, 0, 0, 16'h0001, 32'hFFFF_FFFF, 7));
+      check.sample_at(0, 0, 1, sample1, is_known);
+      if (check.returns.size() != 1 || check.returns[0].tag != 5 || check.returns[0].value != 207 ||
+          sample1 != 207) begin
+        return "load returns the wrong value, changes a sample or is not dropped without coverage";
+      end
       if (blend_over(32'h0000_00C8, 32'h8000_0040) != 32'h8000_00A4 ||
           blend_over(32'hC8C8_C8C8, 32'h640A_0A0A) != 32'hDE84_8484 ||
           blend_add(32'hF001_0203, 32'h2002_0304) != 32'hFF03_0507) begin
@@ -723,7 +736,7 @@
     endfunction
 
     function bit [3:0] random_opcode();
-      return gen.below(12);
+      return gen.below(13);
     endfunction
 
     // A compare-and-swap goes out with its extension directly ahead of it.
@@ -853,7 +866,7 @@
         bit [31:0] operand;
         int kind;
         kind = gen.below(4);
-        opcode = kind == 0 ? gen.range(12, 15) : kind == 1 ? ATOMIC_CAS : random_opcode();
+        opcode = kind == 0 ? gen.range(13, 15) : kind == 1 ? ATOMIC_CAS : random_opcode();
         coverage = random_coverage();
         operand = gen.word();
         case (kind)
--- a/tests/model/test_rop_model.py
+++ b/tests/model/test_rop_model.py
@@ -221,6 +221,85 @@
     assert rop.sample(1, 1, 0) == rgba(2, 2, 2, 2)
 
 
+# ATOMIC LOAD
+
+def test_load_returns_old_value_and_changes_nothing():
+    rop = m.Rop(initial=0)
+    for s in range(4):
+        rop.set_sample(6, 3, s, 10 + s)
+    assert fragment(rop, 6, 3, m.OP_LOAD, [1, 3], 0xFFFFFFFF, tag=0x21) == [(0x21, 11)]
+    assert [rop.sample(6, 3, s) for s in range(4)] == [10, 11, 12, 13]
+
+
+def test_load_takes_its_place_in_serial_order():
+    rop = m.Rop(initial=0)
+    rop.set_sample(4, 4, 0, 100)
+    assert fragment(rop, 4, 4, m.OP_ADD, [0], 5, tag=1) == [(1, 100)]
+    assert fragment(rop, 4, 4, m.OP_LOAD, [0], 7, tag=2) == [(2, 105)]
+    assert fragment(rop, 4, 4, m.OP_XCHG, [0], 9, tag=3) == [(3, 105)]
+    assert fragment(rop, 4, 4, m.OP_LOAD, [0], 7, tag=4) == [(4, 9)]
+    rop.packet(m.encode_extension(9))
+    assert fragment(rop, 4, 4, m.OP_CAS, [0], 33, tag=5) == [(5, 9)]
+    assert fragment(rop, 4, 4, m.OP_LOAD, [0], 7, tag=6) == [(6, 33)]
+    assert rop.sample(4, 4, 0) == 33
+
+
+def test_load_reads_lowest_covered_sample_in_a_high_lane():
+    rop = m.Rop(initial=0)
+    rop.record_bank_ops = True
+    for lane in range(4):
+        x, y = m.pixel_of(7, 2, lane)
+        for s in range(4):
+            rop.set_sample(x, y, s, 16 * lane + s)
+    rop.packet(m.encode_fragment(7, 2, m.OP_LOAD, 0xC000, 0x1234, tag=0x66))
+    assert rop.take_returns() == [(0x66, 16 * 3 + 2)]
+    assert len(rop.bank_log) == 1
+    op = m.decode_op(rop.bank_log[0][1])
+    assert (op["opcode"], op["operand"], op["mask"], op["ret"]) == (m.OP_ADD, 0, 0xC, True)
+
+
+def test_load_never_reaches_a_bank_as_write():
+    rop = m.Rop(initial=0)
+    rop.record_bank_ops = True
+    rop.packet(m.encode_fragment(1, 1, m.OP_LOAD, 0xFFFF, 0xFFFFFFFF, tag=1))
+    assert [m.decode_op(word)["opcode"] for _, word in rop.bank_log] == [m.OP_ADD] * 4
+    assert [m.decode_op(word)["ret"] for _, word in rop.bank_log].count(True) == 1
+
+
+def test_load_without_coverage_is_dropped():
+    rop = m.Rop(initial=5)
+    rop.record_bank_ops = True
+    rop.packet(m.encode_fragment(0, 0, m.OP_LOAD, 0, 1, 1))
+    assert rop.take_returns() == []
+    assert rop.bank_log == []
+
+
+def test_load_ignores_blend_enable():
+    rop = m.Rop(initial=5)
+    rop.packet(m.encode_config(blend_enable=False))
+    assert fragment(rop, 2, 2, m.OP_LOAD, [0], 1, tag=8) == [(8, 5)]
+
+
+def test_load_takes_the_extension_away():
+    rop = m.Rop(initial=5)
+    rop.packet(m.encode_extension(5))
+    assert fragment(rop, 0, 0, m.OP_LOAD, [0], 1, tag=1) == [(1, 5)]
+    assert fragment(rop, 0, 0, m.OP_CAS, [0], 9, tag=2) == []
+    assert rop.sample(0, 0, 0) == 5
+
+
+def test_load_of_unknown_contents_is_unknown():
+    rop = m.Rop()
+    assert fragment(rop, 0, 0, m.OP_LOAD, [0], 1, tag=1) == [(1, None)]
+    assert rop.sample(0, 0, 0) is None
+
+
+def test_load_by_name_in_a_trace():
+    out = io.StringIO()
+    m.run_trace(["fragment fx=0 fy=0 op=LOAD cov=0x0001 operand=3 tag=0x9"], out, initial=4)
+    assert out.getvalue().splitlines() == ["ret 0009 00000004"]
+
+
 # MALFORMED AND DROPPED PACKETS
 
 def test_cas_without_extension_is_dropped():
@@ -255,7 +334,7 @@
 
 
 def test_reserved_opcodes_are_dropped():
-    for opcode in range(12, 16):
+    for opcode in range(13, 16):
         rop = m.Rop(initial=5)
         rop.record_bank_ops = True
         assert fragment(rop, 0, 0, opcode, [0, 1, 2, 3], 9, tag=1) == []
