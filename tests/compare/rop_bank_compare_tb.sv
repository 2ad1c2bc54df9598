// Tile-bank partition of release 1.1 and of the current RTL run in lockstep from one random stimulus.
module rop_bank_compare_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 0.889;
  localparam real DRIVE_NS = PERIOD_NS / 4.0;  // inputs change a quarter period after the edge
  localparam int PIXELS = 128;
  localparam int ENTRIES = 6;
  localparam int OP_CREDITS = 8;
  localparam int INITIAL_RESET = 10;
  localparam int STALL_LIMIT = 5000;
  localparam int SHOWN_MISMATCHES = 20;

  // OPCODES
  localparam bit [3:0] OP_BLEND_ADD = 4'd0;
  localparam bit [3:0] OP_BLEND_OVER = 4'd1;
  localparam bit [3:0] OP_ADD = 4'd2;
  localparam bit [3:0] OP_XOR = 4'd9;
  localparam bit [3:0] OP_XCHG = 4'd10;
  localparam bit [3:0] OP_CAS = 4'd11;
  localparam bit [3:0] OP_WRITE = 4'd12;
  localparam bit [3:0] OP_DRAIN = 4'd13;
  localparam int OPCODES = 14;

  // CREDIT POLICIES
  typedef enum int {PROMPT, RANDOM, HOLD} policy_t;

  // SHARED INPUTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        op_valid = 1'b0;
  logic [95:0] op_data = '0;
  logic        ret_credit = 1'b0;
  logic        drain_credit = 1'b0;

  // OUTPUTS OF EACH RELEASE
  wire         old_op_credit;
  wire         old_ret_valid;
  wire [47:0]  old_ret_data;
  wire         old_drain_valid;
  wire [127:0] old_drain_data;
  wire [3:0]   old_scan_out;
  wire         new_op_credit;
  wire         new_ret_valid;
  wire [47:0]  new_ret_data;
  wire         new_drain_valid;
  wire [127:0] new_drain_data;
  wire [3:0]   new_scan_out;

  rop_bank_r11 #(
    .MERGE_DEPTH (ENTRIES)
  ) u_old (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (4'h0),
    .scan_out     (old_scan_out),
    .op_valid     (op_valid),
    .op_data      (op_data),
    .op_credit    (old_op_credit),
    .ret_valid    (old_ret_valid),
    .ret_data     (old_ret_data),
    .ret_credit   (ret_credit),
    .drain_valid  (old_drain_valid),
    .drain_data   (old_drain_data),
    .drain_credit (drain_credit)
  );

  rop_bank #(
    .MERGE_DEPTH (ENTRIES)
  ) u_new (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (4'h0),
    .scan_out     (new_scan_out),
    .op_valid     (op_valid),
    .op_data      (op_data),
    .op_credit    (new_op_credit),
    .ret_valid    (new_ret_valid),
    .ret_data     (new_ret_data),
    .ret_credit   (ret_credit),
    .drain_valid  (new_drain_valid),
    .drain_data   (new_drain_data),
    .drain_credit (drain_credit)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // RUN STATE
  int    seed = 1;
  int    cycles = 100000;
  int    cycle = 0;
  int    mismatches = 0;
  bit    judging = 1'b0;     // set once the first reset has cleared both copies
  bit    in_reset = 1'b1;
  string failure = "";

  always @(posedge clk) begin
    cycle++;
  end

  // MOUTH STATE
  // Credits and returns are taken from release 1.1 alone, and the comparison flags the other copy.
  int      op_credits = OP_CREDITS;
  int      ret_owed = 0;
  int      drain_owed = 0;
  int      drain_beats_due = 0;
  policy_t ret_policy = PROMPT;
  policy_t drain_policy = PROMPT;
  int      ret_permille = 1000;
  int      drain_permille = 1000;
  int      ret_hold_until = 0;
  int      drain_hold_until = 0;

  // TRANSFERS COMPARED
  int ops_sent = 0;
  int op_credits_compared = 0;
  int returns_compared = 0;
  int drain_beats_compared = 0;
  int ret_data_apart = 0;        // cycles without ret_valid in which ret_data differs, as the port allows
  int drain_data_apart = 0;

  // COVERAGE
  int opcode_count [OPCODES];
  int same_pixel_next = 0;       // an op on the pixel of the op in the cycle before
  int same_pixel_near = 0;       // within three cycles
  int isolated_ops = 0;          // after at least two idle cycles
  int window_full_cycles = 0;
  int direct_issues = 0;
  int combines = 0;
  int log_appends = 0;
  int log_sram_cycles = 0;
  int return_stall_cycles = 0;
  int drains = 0;
  int resets = 0;
  int last_op_cycle = -10;
  int last_pixel [PIXELS];

  // RANDOM CHOICES
  function automatic bit chance(int permille);
    return $urandom_range(999) < permille;
  endfunction

  function automatic int below(int limit);
    return $urandom_range(limit - 1);
  endfunction

  function automatic logic [95:0] noise();
    return {$urandom, $urandom, $urandom};
  endfunction

  // Small values make compare-and-swap succeed and min and max meet equal values.
  function automatic logic [31:0] pick_value();
    logic [31:0] common [8] = '{32'h0, 32'h1, 32'h2, 32'h5, 32'hff, 32'h7fff_ffff, 32'h8000_0000, 32'hffff_ffff};
    return chance(500) ? common[below(8)] : $urandom;
  endfunction

  function automatic bit [3:0] pick_mask();
    return chance(400) ? 4'hf : 4'(1 + below(15));
  endfunction

  function automatic bit [3:0] pick_opcode();
    return 4'(below(13));
  endfunction

  // COMPARISON
  function automatic string hex(logic [127:0] value, int bits);
    string text;
    text = $sformatf("%h", value);
    return text.substr(32 - bits / 4, 31);
  endfunction

  function automatic void mismatch(string port, string reading);
    mismatches++;
    if (mismatches <= SHOWN_MISMATCHES) begin
      $display("COMPARE MISMATCH cycle %0d %s: %s", cycle, port, reading);
    end
  endfunction

  function automatic void compare_control(string port, logic [3:0] old_value, logic [3:0] new_value);
    if (old_value !== new_value) begin
      mismatch(port, $sformatf("release 1.1 %h, release 1.2 %h", old_value, new_value));
    end else if (judging && $isunknown(old_value)) begin
      mismatch(port, $sformatf("unknown in both releases (%h)", old_value));
    end
  endfunction

  function automatic void compare_data(string port, logic [127:0] old_value, logic [127:0] new_value, int bits);
    if (old_value !== new_value) begin
      mismatch(port, $sformatf("release 1.1 %s, release 1.2 %s", hex(old_value, bits), hex(new_value, bits)));
    end else if ($isunknown(old_value)) begin
      mismatch(port, $sformatf("unknown in both releases (%s)", hex(old_value, bits)));
    end
  endfunction

  // Sampled at the falling edge, where the outputs hold what the next rising edge takes.
  always @(negedge clk) begin
    compare_control("op_credit", 4'(old_op_credit), 4'(new_op_credit));
    compare_control("ret_valid", 4'(old_ret_valid), 4'(new_ret_valid));
    compare_control("drain_valid", 4'(old_drain_valid), 4'(new_drain_valid));
    compare_control("scan_out", old_scan_out, new_scan_out);

    if (old_ret_valid === 1'b1 || new_ret_valid === 1'b1) begin
      compare_data("ret_data", 128'(old_ret_data), 128'(new_ret_data), 48);
      returns_compared++;
    end else if (old_ret_data !== new_ret_data) begin
      ret_data_apart++;
    end
    if (old_drain_valid === 1'b1 || new_drain_valid === 1'b1) begin
      compare_data("drain_data", old_drain_data, new_drain_data, 128);
      drain_beats_compared++;
    end else if (old_drain_data !== new_drain_data) begin
      drain_data_apart++;
    end
    if (old_op_credit === 1'b1) begin
      op_credits_compared++;
    end

    // Mouth
    if (!in_reset) begin
      if (old_op_credit === 1'b1) begin
        op_credits++;
        if (op_credits > OP_CREDITS) begin
          failure = "release 1.1 returned more op credits than operations sent";
        end
      end
      if (old_ret_valid === 1'b1) begin
        ret_owed++;
      end
      if (old_drain_valid === 1'b1) begin
        drain_owed++;
        drain_beats_due--;
      end
    end

    // Coverage
    if (u_old.u_window.valid_q === '1) begin
      window_full_cycles++;
    end
    if (u_old.u_window.direct === 1'b1) begin
      direct_issues++;
    end
    if (u_old.u_window.combine === 1'b1) begin
      combines++;
    end
    if (u_old.u_window.append_valid === 1'b1) begin
      log_appends++;
    end
    if (u_old.u_log.count_q != '0) begin
      log_sram_cycles++;
    end
    if (u_old.u_return.credits_q == '0 && u_old.u_return.count_q != '0) begin
      return_stall_cycles++;
    end
  end

  // CREDITS TO THE BANK
  always @(posedge clk) begin
    #(DRIVE_NS);
    ret_credit = 1'b0;
    drain_credit = 1'b0;
    if (!in_reset) begin
      if (ret_owed > 0 && cycle >= ret_hold_until && (ret_policy != RANDOM || chance(ret_permille))) begin
        ret_credit = 1'b1;
        ret_owed--;
      end
      if (drain_owed > 0 && cycle >= drain_hold_until && (drain_policy != RANDOM || chance(drain_permille))) begin
        drain_credit = 1'b1;
        drain_owed--;
      end
    end
  end

  function automatic void pick_policies();
    int draw;
    draw = below(10);
    ret_policy = (draw < 4) ? PROMPT : (draw < 8) ? RANDOM : HOLD;
    ret_permille = 150 + below(800);
    ret_hold_until = (ret_policy == HOLD) ? cycle + 20 + below(300) : 0;
    draw = below(10);
    drain_policy = (draw < 5) ? PROMPT : (draw < 9) ? RANDOM : HOLD;
    drain_permille = 150 + below(800);
    drain_hold_until = (drain_policy == HOLD) ? cycle + 10 + below(100) : 0;
  endfunction

  // STIMULUS
  task automatic tick();
    @(posedge clk);
    #(DRIVE_NS);
    if (failure != "") begin
      finish_run();
    end
  endtask

  task automatic idle(int count);
    op_valid = 1'b0;
    op_data = noise();
    repeat (count) begin
      tick();
    end
  endtask

  task automatic send(bit [3:0] opcode, int pixel, bit [3:0] mask, logic [31:0] operand, logic [31:0] compare = 32'd0,
                      bit returns = 1'b0);
    int waited;
    bit returning;
    bit [15:0] tag;

    waited = 0;
    while (op_credits == 0) begin
      op_valid = 1'b0;
      op_data = noise();
      tick();
      waited++;
      if (waited == STALL_LIMIT) begin
        failure = $sformatf("timeout: no op credit for %0d cycles", waited);
      end
    end

    returning = returns && opcode >= OP_ADD && opcode <= OP_CAS;
    tag = 16'($urandom);
    op_valid = 1'b1;
    op_data = {opcode, 7'(pixel), mask, returning, tag, operand, (opcode == OP_CAS) ? compare : 32'd0};
    op_credits--;
    ops_sent++;
    opcode_count[opcode]++;
    if (opcode != OP_DRAIN) begin
      if (last_pixel[pixel] == cycle - 1) begin
        same_pixel_next++;
      end
      if (last_pixel[pixel] >= cycle - 3) begin
        same_pixel_near++;
      end
      last_pixel[pixel] = cycle;
    end
    if (last_op_cycle < cycle - 2) begin
      isolated_ops++;
    end
    last_op_cycle = cycle;
    tick();
    op_valid = 1'b0;
    op_data = noise();
  endtask

  task automatic send_random(int pixel, bit [3:0] opcode);
    send(opcode, pixel, pick_mask(), pick_value(), pick_value(), chance(800));
  endtask

  // Operations on every pixel at up to one per cycle.
  task automatic phase_stream(int count);
    repeat (count) begin
      send_random(below(PIXELS), pick_opcode());
      if (chance(100)) begin
        idle(1 + below(3));
      end
    end
  endtask

  // Back-to-back operations on one to three pixels, of one commutative opcode or of any.
  task automatic phase_hot(int count);
    int pixels [3];
    int used;
    bit [3:0] opcode;
    bit one_opcode;
    used = 1 + below(3);
    foreach (pixels[i]) begin
      pixels[i] = below(PIXELS);
    end
    one_opcode = chance(500);
    opcode = chance(200) ? OP_BLEND_ADD : 4'(OP_ADD + below(OP_XOR - OP_ADD + 1));
    if (one_opcode && chance(500)) begin
      ret_policy = HOLD;
      ret_hold_until = cycle + 10 + below(100);
    end
    repeat (count) begin
      send_random(pixels[below(used)], one_opcode ? opcode : pick_opcode());
    end
  endtask

  // Returning atomics on more pixels than the window holds, with the returns held back.
  task automatic phase_window(int count);
    int first;
    int spread;
    first = below(PIXELS);
    spread = ENTRIES - 1 + below(6);
    ret_policy = HOLD;
    ret_hold_until = cycle + 30 + below(200);
    for (int i = 0; i < count; i++) begin
      send((i % 3 == 0) ? 4'(OP_ADD + below(OP_CAS - OP_ADD + 1)) : OP_ADD, (first + i % spread) % PIXELS, pick_mask(),
           pick_value(), pick_value(), 1'b1);
    end
  endtask

  // Order-dependent operations on a few pixels, which go through the log.
  task automatic phase_ordered(int count);
    int first;
    bit [3:0] ordered [3] = '{OP_BLEND_OVER, OP_XCHG, OP_CAS};
    first = below(PIXELS);
    repeat (count) begin
      send_random((first + below(2)) % PIXELS, chance(700) ? ordered[below(3)] : pick_opcode());
    end
  endtask

  // Single operations after idle cycles, so that each stage starts empty.
  task automatic phase_sparse(int count);
    int pixel;
    pixel = below(PIXELS);
    repeat (count) begin
      if (chance(500)) begin
        pixel = below(PIXELS);
      end
      send_random(pixel, pick_opcode());
      idle(2 + below(12));
    end
  endtask

  // Every sample of every pixel written, as a tile begin with clear sends it.
  task automatic phase_clear();
    logic [31:0] value;
    value = pick_value();
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      send(OP_WRITE, pixel, 4'hf, value);
    end
  endtask

  // One sample a write in pixel order, as a tile load sends it, sometimes ended early.
  task automatic phase_load();
    int beats;
    beats = chance(500) ? 4 * PIXELS : 1 + below(4 * PIXELS);
    for (int beat = 0; beat < beats; beat++) begin
      send(OP_WRITE, beat / 4, 4'b0001 << (beat % 4), $urandom);
      if (chance(30)) begin
        idle(1 + below(4));
      end
    end
  endtask

  // A tile end. Later operations wait until all 128 drain beats have reached the mouth.
  task automatic tile_end(bit interrupt);
    int waited;
    send(OP_DRAIN, 0, 4'h0, 32'd0);
    drain_beats_due = PIXELS;
    drains++;
    if (interrupt) begin
      idle(below(200));
      if (drain_beats_due > 0) begin
        reset_bank(8 + below(8));
        return;
      end
    end
    waited = 0;
    while (drain_beats_due > 0) begin
      idle(1);
      waited++;
      if (waited == STALL_LIMIT) begin
        failure = $sformatf("timeout: %0d drain beats still due after %0d cycles", drain_beats_due, waited);
      end
    end
  endtask

  // The partition's reset is synchronous and stays low for at least 8 edges.
  task automatic reset_bank(int length);
    in_reset = 1'b1;
    rst_n = 1'b0;
    idle(length);
    rst_n = 1'b1;
    tick();
    op_credits = OP_CREDITS;
    ret_owed = 0;
    drain_owed = 0;
    drain_beats_due = 0;
    resets++;
    in_reset = 1'b0;
  endtask

  task automatic wait_quiet();
    int waited;
    ret_policy = PROMPT;
    drain_policy = PROMPT;
    ret_hold_until = 0;
    drain_hold_until = 0;
    waited = 0;
    while (op_credits < OP_CREDITS || ret_owed > 0 || drain_owed > 0 || drain_beats_due > 0) begin
      idle(1);
      waited++;
      if (waited == STALL_LIMIT) begin
        failure = $sformatf("timeout: not quiet after %0d cycles (%0d op credits out, %0d drain beats due)", waited,
                            OP_CREDITS - op_credits, drain_beats_due);
      end
    end
    idle(20);
  endtask

  // VERDICT
  function automatic string opcode_name(int opcode);
    string names [OPCODES] = '{"BLEND_ADD", "BLEND_OVER", "ADD", "UMIN", "UMAX", "SMIN", "SMAX", "AND", "OR", "XOR",
                               "XCHG", "CAS", "WRITE", "DRAIN"};
    return names[opcode];
  endfunction

  task automatic finish_run();
    string opcodes;
    string holes;

    opcodes = "";
    holes = "";
    for (int opcode = 0; opcode < OPCODES; opcode++) begin
      opcodes = {opcodes, $sformatf(" %s %0d", opcode_name(opcode), opcode_count[opcode])};
      if (opcode_count[opcode] == 0) begin
        holes = {holes, " ", opcode_name(opcode)};
      end
    end
    if (window_full_cycles == 0) holes = {holes, " full-window"};
    if (combines == 0) holes = {holes, " combine"};
    if (log_appends == 0) holes = {holes, " log"};
    if (same_pixel_next == 0) holes = {holes, " same-pixel"};
    if (ops_sent == 0) holes = {holes, " op"};
    if (op_credits_compared == 0) holes = {holes, " op_credit"};
    if (returns_compared == 0) holes = {holes, " ret"};
    if (drain_beats_compared == 0) holes = {holes, " drain"};

    $display("COMPARE COVERAGE rop_bank opcodes:%s", opcodes);
    $display("COMPARE COVERAGE rop_bank events: same pixel next cycle %0d, within three cycles %0d, isolated %0d, direct issues %0d, combines %0d, log appends %0d, log SRAM busy cycles %0d, window full cycles %0d, return stall cycles %0d, drains %0d, resets %0d",
             same_pixel_next, same_pixel_near, isolated_ops, direct_issues, combines, log_appends, log_sram_cycles,
             window_full_cycles, return_stall_cycles, drains, resets);
    $display("COMPARE COVERAGE rop_bank cycles without valid in which data differs: ret_data %0d, drain_data %0d",
             ret_data_apart, drain_data_apart);

    if (failure == "" && mismatches > 0) begin
      failure = $sformatf("%0d mismatches, the first at the lines above", mismatches);
    end
    if (failure == "" && holes != "") begin
      failure = {"nothing seen of", holes};
    end
    if (failure != "") begin
      $display("COMPARE FAIL rop_bank seed %0d after %0d cycles: %s", seed, cycle, failure);
      $fatal(1, "comparison failed");
    end
    $display("COMPARE PASS rop_bank seed %0d: %0d cycles, transfers compared: op %0d, op_credit %0d, ret %0d, drain %0d",
             seed, cycle, ops_sent, op_credits_compared, returns_compared, drain_beats_compared);
    $finish;
  endtask

  // RUN
  initial begin
    int phase;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    foreach (last_pixel[pixel]) begin
      last_pixel[pixel] = -10;
    end

    rst_n = 1'b0;
    idle(INITIAL_RESET);
    rst_n = 1'b1;
    tick();
    in_reset = 1'b0;
    judging = 1'b1;
    phase_clear();
    wait_quiet();

    while (cycle < cycles) begin
      pick_policies();
      phase = below(100);
      if (phase < 25) begin
        phase_stream(50 + below(250));
      end else if (phase < 45) begin
        phase_hot(20 + below(100));
      end else if (phase < 60) begin
        phase_window(20 + below(60));
      end else if (phase < 72) begin
        phase_ordered(20 + below(80));
      end else if (phase < 84) begin
        phase_sparse(5 + below(20));
      end else if (phase < 90) begin
        phase_clear();
      end else begin
        phase_load();
      end

      if (chance(150)) begin
        tile_end(chance(200));
      end
      if (chance(50)) begin
        reset_bank(8 + below(8));
        if (chance(500)) begin
          phase_clear();
        end
      end
    end

    wait_quiet();
    tile_end(1'b0);
    wait_quiet();
    finish_run();
  end

endmodule
