// Top level of release 1.1 and of the current RTL run in lockstep from one random stimulus.
module bytom_rop_compare_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 0.889;
  localparam real DRIVE_NS = PERIOD_NS / 5.0;
  localparam int INITIAL_RESET = 12;
  localparam int STALL_LIMIT = 20000;
  localparam int SHOWN_MISMATCHES = 20;
  localparam int OPCODES = 16;

  // PACKET KINDS AND COMMANDS
  localparam bit [1:0] KIND_FRAGMENT = 2'd0;
  localparam bit [1:0] KIND_CONFIG = 2'd1;
  localparam bit [1:0] KIND_TILE = 2'd2;
  localparam bit [1:0] KIND_EXTENSION = 2'd3;
  localparam bit [1:0] BEGIN_KEEP = 2'd0;
  localparam bit [1:0] BEGIN_CLEAR = 2'd1;
  localparam bit [1:0] BEGIN_LOAD = 2'd2;
  localparam bit [1:0] TILE_END = 2'd3;

  // OPCODES
  localparam bit [3:0] OP_BLEND_ADD = 4'd0;
  localparam bit [3:0] OP_BLEND_OVER = 4'd1;
  localparam bit [3:0] OP_ADD = 4'd2;
  localparam bit [3:0] OP_XOR = 4'd9;
  localparam bit [3:0] OP_XCHG = 4'd10;
  localparam bit [3:0] OP_CAS = 4'd11;

  // SHARED INPUTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         frag_valid = 1'b0;
  logic [95:0]  frag_data = '0;
  logic         ret_ready = 1'b0;
  logic         wb_ready = 1'b0;
  logic         load_valid = 1'b0;
  logic         load_last = 1'b0;
  logic [255:0] load_data = '0;
  logic         tex_in_valid = 1'b0;
  logic [255:0] tex_in_data = '0;

  // OUTPUTS OF EACH RELEASE
  wire          old_frag_ready;
  wire          old_ret_valid;
  wire  [47:0]  old_ret_data;
  wire          old_wb_valid;
  wire          old_wb_last;
  wire  [255:0] old_wb_data;
  wire          old_load_ready;
  wire          old_tex_out_valid;
  wire  [255:0] old_tex_out_data;
  wire  [35:0]  old_scan_out;
  wire          new_frag_ready;
  wire          new_ret_valid;
  wire  [47:0]  new_ret_data;
  wire          new_wb_valid;
  wire          new_wb_last;
  wire  [255:0] new_wb_data;
  wire          new_load_ready;
  wire          new_tex_out_valid;
  wire  [255:0] new_tex_out_data;
  wire  [35:0]  new_scan_out;

  bytom_rop_r11 u_old (
    .clk           (clk),
    .rst_n         (rst_n),
    .frag_valid    (frag_valid),
    .frag_ready    (old_frag_ready),
    .frag_data     (frag_data),
    .ret_valid     (old_ret_valid),
    .ret_ready     (ret_ready),
    .ret_data      (old_ret_data),
    .wb_valid      (old_wb_valid),
    .wb_ready      (wb_ready),
    .wb_last       (old_wb_last),
    .wb_data       (old_wb_data),
    .load_valid    (load_valid),
    .load_ready    (old_load_ready),
    .load_last     (load_last),
    .load_data     (load_data),
    .tex_in_valid  (tex_in_valid),
    .tex_in_data   (tex_in_data),
    .tex_out_valid (old_tex_out_valid),
    .tex_out_data  (old_tex_out_data),
    .scan_en       (1'b0),
    .scan_in       (36'h0),
    .scan_out      (old_scan_out)
  );

  bytom_rop u_new (
    .clk           (clk),
    .rst_n         (rst_n),
    .frag_valid    (frag_valid),
    .frag_ready    (new_frag_ready),
    .frag_data     (frag_data),
    .ret_valid     (new_ret_valid),
    .ret_ready     (ret_ready),
    .ret_data      (new_ret_data),
    .wb_valid      (new_wb_valid),
    .wb_ready      (wb_ready),
    .wb_last       (new_wb_last),
    .wb_data       (new_wb_data),
    .load_valid    (load_valid),
    .load_ready    (new_load_ready),
    .load_last     (load_last),
    .load_data     (load_data),
    .tex_in_valid  (tex_in_valid),
    .tex_in_data   (tex_in_data),
    .tex_out_valid (new_tex_out_valid),
    .tex_out_data  (new_tex_out_data),
    .scan_en       (1'b0),
    .scan_in       (36'h0),
    .scan_out      (new_scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // RUN STATE
  int    seed = 1;
  int    cycles = 100000;
  int    cycle = 0;
  int    mismatches = 0;
  bit    judging = 1'b0;     // set once the first reset has cleared both copies
  string failure = "";

  always @(posedge clk) begin
    cycle++;
  end

  // SENDER STATE
  // Readys are taken from release 1.1 alone, and the comparison flags the other copy.
  bit [95:0] packets [$];
  bit        frag_offered = 1'b0;
  int        frag_permille = 900;
  int        withdraw_permille = 0;
  int        load_permille = 700;
  int        ret_permille = 900;
  int        wb_permille = 900;
  int        tex_permille = 500;
  int        ret_stall = 0;
  int        wb_stall = 0;
  int        last_taken = 0;
  int        load_beat = 0;      // beats taken in the current load phase
  bit        settling = 1'b0;    // no more stalls or changes of rate
  bit        pressing = 1'b0;    // packets every cycle and every return taken

  // TRANSFERS COMPARED
  int frag_transfers = 0;
  int load_transfers = 0;
  int ret_compared = 0;
  int ret_transfers = 0;
  int wb_compared = 0;
  int wb_transfers = 0;
  int tex_compared = 0;
  int ret_data_apart = 0;        // cycles without the valid in which the data differs, as the port allows
  int wb_data_apart = 0;
  int tex_data_apart = 0;
  int bank_ops_compared = 0;     // the partitions' ports inside the top
  int bank_returns_compared = 0;
  int bank_drains_compared = 0;
  int bank_op_data_apart = 0;
  int bank_ret_data_apart = 0;
  int bank_drain_data_apart = 0;

  // COVERAGE
  int kind_count [4];
  int opcode_count [OPCODES];
  int tile_count [4];
  int wb_tiles [2];              // by resolve mode of the tile
  int zero_atomics = 0;
  int ordered_without_extension = 0;
  int blend_disabled = 0;
  int same_footprint_next = 0;
  int early_load_ends = 0;
  int resets = 0;
  bit resets_allowed = 1'b0;     // once a writeback has shown that every pixel was written
  int bank_window_full = 0;
  int bank_combines = 0;
  int bank_log_appends = 0;
  bit blend_enable = 1'b1;
  bit extension_pending = 1'b0;
  bit [7:0] last_footprint = 8'hff;

  // RANDOM CHOICES
  function automatic bit chance(int permille);
    return $urandom_range(999) < permille;
  endfunction

  function automatic int below(int limit);
    return $urandom_range(limit - 1);
  endfunction

  function automatic logic [255:0] wide();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [31:0] pick_value();
    logic [31:0] common [8] = '{32'h0, 32'h1, 32'h2, 32'h5, 32'hff, 32'h7fff_ffff, 32'h8000_0000, 32'hffff_ffff};
    return chance(500) ? common[below(8)] : $urandom;
  endfunction

  function automatic bit [15:0] pick_coverage();
    int draw;
    draw = below(10);
    if (draw < 4) return 16'hffff;
    if (draw < 5) return 16'h0;
    if (draw < 7) return 16'(1) << below(16);
    return 16'($urandom);
  endfunction

  // Reserved bits carry noise now and then, which both releases must ignore.
  function automatic bit [95:0] with_noise(bit [95:0] packet, bit [95:0] reserved);
    return chance(300) ? packet | ({$urandom, $urandom, $urandom} & reserved) : packet;
  endfunction

  function automatic bit [95:0] fragment(bit [3:0] opcode, bit [7:0] footprint, bit [15:0] coverage);
    bit [95:0] packet;
    packet = '0;
    packet[95:94] = KIND_FRAGMENT;
    packet[75:72] = opcode;
    packet[71:64] = footprint;
    packet[63:48] = coverage;
    packet[47:32] = 16'($urandom);
    packet[31:0] = pick_value();
    return with_noise(packet, {18'h3ffff, 76'h0});
  endfunction

  function automatic bit [95:0] config_packet(bit [31:0] clear_value, bit resolve, bit blend);
    return with_noise({KIND_CONFIG, 60'h0, blend, resolve, clear_value}, {2'b00, 60'hfff_ffff_ffff_ffff, 34'h0});
  endfunction

  function automatic bit [95:0] tile_packet(bit [1:0] command);
    return with_noise({KIND_TILE, 92'h0, command}, {2'b00, 92'hfff_ffff_ffff_ffff_ffff_ffff, 2'b00});
  endfunction

  function automatic bit [95:0] extension_packet(bit [31:0] compare);
    return with_noise({KIND_EXTENSION, 62'h0, compare}, {2'b00, 62'h3fff_ffff_ffff_ffff, 32'h0});
  endfunction

  // COMPARISON
  function automatic string hex(logic [255:0] value, int bits);
    string text;
    text = $sformatf("%h", value);
    return text.substr(64 - bits / 4, 63);
  endfunction

  function automatic void mismatch(string port, string reading);
    mismatches++;
    if (mismatches <= SHOWN_MISMATCHES) begin
      $display("COMPARE MISMATCH cycle %0d %s: %s", cycle, port, reading);
    end
  endfunction

  function automatic void compare_control(string port, logic [35:0] old_value, logic [35:0] new_value, int bits);
    if (old_value !== new_value) begin
      mismatch(port, $sformatf("release 1.1 %s, release 1.2 %s", hex(256'(old_value), bits), hex(256'(new_value), bits)));
    end else if (judging && $isunknown(old_value)) begin
      mismatch(port, $sformatf("unknown in both releases (%s)", hex(256'(old_value), bits)));
    end
  endfunction

  function automatic void compare_data(string port, logic [255:0] old_value, logic [255:0] new_value, int bits);
    if (old_value !== new_value) begin
      mismatch(port, $sformatf("release 1.1 %s, release 1.2 %s", hex(old_value, bits), hex(new_value, bits)));
    end else if ($isunknown(old_value)) begin
      mismatch(port, $sformatf("unknown in both releases (%s)", hex(old_value, bits)));
    end
  endfunction

  function automatic void count_packet(bit [95:0] packet);
    bit [3:0] opcode;
    bit [15:0] coverage;
    kind_count[packet[95:94]]++;
    case (packet[95:94])
      KIND_FRAGMENT: begin
        opcode = packet[75:72];
        coverage = packet[63:48];
        opcode_count[opcode]++;
        if (opcode >= OP_ADD && opcode <= OP_CAS && coverage == '0) begin
          zero_atomics++;
        end
        if (opcode == OP_CAS && !extension_pending) begin
          ordered_without_extension++;
        end
        if (opcode <= OP_BLEND_OVER && !blend_enable) begin
          blend_disabled++;
        end
        if (packet[71:64] == last_footprint) begin
          same_footprint_next++;
        end
        last_footprint = packet[71:64];
      end
      KIND_CONFIG: blend_enable = packet[33];
      KIND_TILE: tile_count[packet[1:0]]++;
      default: ;
    endcase
    extension_pending = packet[95:94] == KIND_EXTENSION;
  endfunction

  // Sampled at the falling edge, where the outputs hold what the next rising edge takes.
  always @(negedge clk) begin
    compare_control("frag_ready", 36'(old_frag_ready), 36'(new_frag_ready), 4);
    compare_control("ret_valid", 36'(old_ret_valid), 36'(new_ret_valid), 4);
    compare_control("wb_valid", 36'(old_wb_valid), 36'(new_wb_valid), 4);
    compare_control("wb_last", 36'(old_wb_last), 36'(new_wb_last), 4);
    compare_control("load_ready", 36'(old_load_ready), 36'(new_load_ready), 4);
    compare_control("tex_out_valid", 36'(old_tex_out_valid), 36'(new_tex_out_valid), 4);
    compare_control("scan_out", old_scan_out, new_scan_out, 36);

    if (old_ret_valid === 1'b1 || new_ret_valid === 1'b1) begin
      compare_data("ret_data", 256'(old_ret_data), 256'(new_ret_data), 48);
      ret_compared++;
      ret_transfers += ret_ready;
    end else if (old_ret_data !== new_ret_data) begin
      ret_data_apart++;
    end
    if (old_wb_valid === 1'b1 || new_wb_valid === 1'b1) begin
      compare_data("wb_data", old_wb_data, new_wb_data, 256);
      wb_compared++;
      wb_transfers += wb_ready;
      if (wb_ready && old_wb_last === 1'b1) begin
        wb_tiles[u_old.u_writeback.mode]++;
        resets_allowed = 1'b1;
      end
    end else if (old_wb_data !== new_wb_data) begin
      wb_data_apart++;
    end
    if (old_tex_out_valid === 1'b1 || new_tex_out_valid === 1'b1) begin
      compare_data("tex_out_data", old_tex_out_data, new_tex_out_data, 256);
      tex_compared++;
    end else if (old_tex_out_data !== new_tex_out_data) begin
      tex_data_apart++;
    end

    // Sender
    if (frag_offered && old_frag_ready === 1'b1) begin
      count_packet(packets.pop_front());
      frag_offered = 1'b0;
      frag_transfers++;
      last_taken = cycle;
    end
    if (load_valid && old_load_ready === 1'b1) begin
      load_transfers++;
      load_beat++;
      if (load_last && load_beat < 512) begin
        early_load_ends++;
      end
      if (load_last || load_beat == 512) begin
        load_beat = 0;
      end
    end
  end

  // PARTITION PORTS
  // Each partition's ports are compared by the rule of the partition's own interface.
  `define COMPARE_BANK_PORTS(b) \
    rop_bank_port_compare #( \
      .BANK (b) \
    ) u_bank``b``_ports ( \
      .clk              (clk), \
      .old_op_valid     (u_old.u_bank``b``.op_valid), \
      .old_op_data      (u_old.u_bank``b``.op_data), \
      .old_op_credit    (u_old.u_bank``b``.op_credit), \
      .old_ret_valid    (u_old.u_bank``b``.ret_valid), \
      .old_ret_data     (u_old.u_bank``b``.ret_data), \
      .old_ret_credit   (u_old.u_bank``b``.ret_credit), \
      .old_drain_valid  (u_old.u_bank``b``.drain_valid), \
      .old_drain_data   (u_old.u_bank``b``.drain_data), \
      .old_drain_credit (u_old.u_bank``b``.drain_credit), \
      .new_op_valid     (u_new.u_bank``b``.op_valid), \
      .new_op_data      (u_new.u_bank``b``.op_data), \
      .new_op_credit    (u_new.u_bank``b``.op_credit), \
      .new_ret_valid    (u_new.u_bank``b``.ret_valid), \
      .new_ret_data     (u_new.u_bank``b``.ret_data), \
      .new_ret_credit   (u_new.u_bank``b``.ret_credit), \
      .new_drain_valid  (u_new.u_bank``b``.drain_valid), \
      .new_drain_data   (u_new.u_bank``b``.drain_data), \
      .new_drain_credit (u_new.u_bank``b``.drain_credit) \
    );

  `COMPARE_BANK_PORTS(0)
  `COMPARE_BANK_PORTS(1)
  `COMPARE_BANK_PORTS(2)
  `COMPARE_BANK_PORTS(3)
  `COMPARE_BANK_PORTS(4)
  `COMPARE_BANK_PORTS(5)
  `COMPARE_BANK_PORTS(6)
  `COMPARE_BANK_PORTS(7)

  `undef COMPARE_BANK_PORTS

  // BANK ACTIVITY
  // Counted in release 1.1 by a monitor bound into each of its partitions.
  bind rop_bank_r11 rop_bank_compare_activity u_compare_activity (
    .clk         (clk),
    .window_full (u_window.valid_q == '1),
    .combine     (u_window.combine),
    .append      (u_window.append_valid)
  );

  // INPUTS
  always @(posedge clk) begin
    #(DRIVE_NS);
    if (!frag_offered && packets.size() > 0 && (pressing || chance(frag_permille))) begin
      frag_offered = 1'b1;
    end else if (frag_offered && !pressing && chance(withdraw_permille)) begin
      frag_offered = 1'b0;
    end
    frag_valid = frag_offered;
    frag_data = frag_offered ? packets[0] : {$urandom, $urandom, $urandom};

    load_valid = chance(load_permille);
    load_data = wide();
    load_last = chance(4);

    if (pressing) begin
      ret_ready = 1'b1;
    end else if (ret_stall > 0) begin
      ret_ready = 1'b0;
      ret_stall--;
    end else begin
      ret_ready = chance(ret_permille);
      if (!settling && chance(3)) begin
        ret_stall = below(300);
      end
    end

    if (wb_stall > 0) begin
      wb_ready = 1'b0;
      wb_stall--;
    end else begin
      wb_ready = chance(wb_permille);
      if (!settling && chance(3)) begin
        wb_stall = below(300);
      end
    end

    tex_in_valid = chance(tex_permille);
    tex_in_data = wide();

    if (!settling && chance(2)) begin
      frag_permille = 300 + below(701);
      withdraw_permille = chance(300) ? below(200) : 0;
      load_permille = 200 + below(801);
      ret_permille = 100 + below(901);
      wb_permille = 100 + below(901);
      tex_permille = below(1001);
    end

    if (failure == "" && packets.size() > 0 && cycle - last_taken > STALL_LIMIT) begin
      failure = $sformatf("timeout: no packet taken for %0d cycles", STALL_LIMIT);
    end
  end

  // STIMULUS
  task automatic tick();
    @(posedge clk);
    #(DRIVE_NS * 2.0);
    if (failure != "") begin
      finish_run();
    end
  endtask

  task automatic wait_queue(int depth);
    while (packets.size() > depth) begin
      tick();
    end
  endtask

  function automatic bit [3:0] pick_opcode();
    int draw;
    draw = below(100);
    if (draw < 25) return 4'(below(2));
    if (draw < 95) return 4'(OP_ADD + below(OP_CAS - OP_ADD + 1));
    return 4'(12 + below(4));
  endfunction

  // A compare-and-swap mostly follows its extension, and an extension now and then stands alone.
  function automatic void queue_fragment(bit [3:0] opcode, bit [7:0] footprint, bit [15:0] coverage);
    if (opcode == OP_CAS ? chance(900) : chance(20)) begin
      packets.push_back(extension_packet(pick_value()));
    end
    packets.push_back(fragment(opcode, footprint, coverage));
  endfunction

  task automatic burst_stream(int count);
    repeat (count) begin
      queue_fragment(pick_opcode(), 8'($urandom), pick_coverage());
      wait_queue(8);
    end
  endtask

  task automatic burst_hot(int count);
    bit [7:0] footprints [2];
    bit [3:0] opcode;
    bit one_opcode;
    footprints[0] = 8'($urandom);
    footprints[1] = 8'($urandom);
    one_opcode = chance(500);
    opcode = chance(200) ? OP_BLEND_ADD : 4'(OP_ADD + below(OP_XOR - OP_ADD + 1));
    repeat (count) begin
      queue_fragment(one_opcode ? opcode : pick_opcode(), footprints[below(2)], pick_coverage());
      wait_queue(8);
    end
  endtask

  // A random footprint whose lane 0 pixel lies in the given bank.
  function automatic bit [7:0] footprint_in_bank(bit [2:0] bank);
    bit [3:0] fx;
    bit [3:0] fy;
    fx = 4'($urandom);
    fy = 4'($urandom);
    fy[1] = bank[1];
    fx[1] = bank[0];
    fx[0] = bank[2] ^ fy[0];
    return {fy, fx};
  endfunction

  // Returning atomics at one a cycle, all returned by one bank, so that it backs up. On one
  // footprint its window combines and its log fills, and on many footprints its window fills.
  task automatic burst_press(int count);
    bit [7:0] footprint;
    bit [3:0] opcode;
    bit [2:0] bank;
    bit spread;
    footprint = 8'($urandom);
    opcode = 4'(OP_ADD + below(OP_XOR - OP_ADD + 1));
    bank = 3'($urandom);
    spread = chance(500);
    wait_queue(0);
    pressing = 1'b1;
    repeat (count) begin
      if (spread) begin
        queue_fragment(chance(800) ? opcode : pick_opcode(), footprint_in_bank(bank), 16'(1 + below(15)));
      end else begin
        queue_fragment(chance(800) ? opcode : pick_opcode(), footprint, chance(500) ? 16'hffff : pick_coverage());
      end
      wait_queue(4);
    end
    wait_queue(0);
    pressing = 1'b0;
  endtask

  task automatic burst_ordered(int count);
    bit [7:0] footprint;
    bit [3:0] ordered [3] = '{OP_BLEND_OVER, OP_XCHG, OP_CAS};
    footprint = 8'($urandom);
    repeat (count) begin
      queue_fragment(chance(700) ? ordered[below(3)] : pick_opcode(), chance(800) ? footprint : 8'($urandom),
                     pick_coverage());
      wait_queue(8);
    end
  endtask

  task automatic burst_sparse(int count);
    repeat (count) begin
      queue_fragment(pick_opcode(), 8'($urandom), pick_coverage());
      wait_queue(0);
      repeat (3 + below(20)) tick();
    end
  endtask

  task automatic configure();
    packets.push_back(config_packet(pick_value(), chance(400), chance(750)));
  endtask

  // The reset is asynchronous, so it falls and rises at random points between edges.
  task automatic reset_block(int length);
    @(posedge clk);
    #(PERIOD_NS * (0.05 + 0.9 * below(1000) / 1000.0));
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(PERIOD_NS * (0.05 + 0.9 * below(1000) / 1000.0));
    rst_n = 1'b1;
    resets++;
    load_beat = 0;
    last_taken = cycle;
    tick();
  endtask

  task automatic tile();
    int draw;
    draw = below(100);
    if (chance(500)) begin
      configure();
    end
    if (draw < 55) begin
      packets.push_back(tile_packet(BEGIN_CLEAR));
    end else if (draw < 80) begin
      packets.push_back(tile_packet(BEGIN_LOAD));
    end else if (draw < 95) begin
      packets.push_back(tile_packet(BEGIN_KEEP));
    end

    repeat (1 + below(6)) begin
      draw = below(100);
      if (draw < 30) begin
        burst_stream(20 + below(200));
      end else if (draw < 45) begin
        burst_press(20 + below(150));
      end else if (draw < 60) begin
        burst_hot(10 + below(80));
      end else if (draw < 80) begin
        burst_ordered(10 + below(60));
      end else if (draw < 92) begin
        burst_sparse(3 + below(15));
      end else begin
        configure();
      end
      if (resets_allowed && chance(30)) begin
        reset_block(8 + below(8));
      end
    end

    packets.push_back(tile_packet(TILE_END));
    if (chance(100)) begin
      packets.push_back(tile_packet(TILE_END));
    end
  endtask

  // The run ends once every packet is taken and the last writeback and returns have left.
  task automatic wait_quiet();
    int quiet;
    settling = 1'b1;
    ret_stall = 0;
    wb_stall = 0;
    ret_permille = 1000;
    wb_permille = 1000;
    frag_permille = 1000;
    withdraw_permille = 0;
    quiet = 0;
    while (quiet < 200) begin
      tick();
      quiet = (packets.size() == 0 && old_ret_valid !== 1'b1 && old_wb_valid !== 1'b1) ? quiet + 1 : 0;
      if (cycle - last_taken > STALL_LIMIT) begin
        failure = "timeout: the block did not go quiet";
      end
    end
  endtask

  // VERDICT
  function automatic string opcode_name(int opcode);
    string names [OPCODES] = '{"BLEND_ADD", "BLEND_OVER", "ADD", "UMIN", "UMAX", "SMIN", "SMAX", "AND", "OR", "XOR",
                               "XCHG", "CAS", "OP12", "OP13", "OP14", "OP15"};
    return names[opcode];
  endfunction

  task automatic finish_run();
    string opcodes;
    string holes;

    opcodes = "";
    holes = "";
    for (int opcode = 0; opcode < OPCODES; opcode++) begin
      opcodes = {opcodes, $sformatf(" %s %0d", opcode_name(opcode), opcode_count[opcode])};
      if (opcode_count[opcode] == 0 && opcode < 12) begin
        holes = {holes, " ", opcode_name(opcode)};
      end
    end
    if (tile_count[BEGIN_CLEAR] == 0) holes = {holes, " clear"};
    if (tile_count[BEGIN_LOAD] == 0) holes = {holes, " load"};
    if (wb_tiles[0] == 0) holes = {holes, " average-writeback"};
    if (wb_tiles[1] == 0) holes = {holes, " sample-writeback"};
    if (frag_transfers == 0) holes = {holes, " frag"};
    if (load_transfers == 0) holes = {holes, " load"};
    if (ret_transfers == 0) holes = {holes, " ret"};
    if (wb_transfers == 0) holes = {holes, " wb"};
    if (tex_compared == 0) holes = {holes, " tex"};
    if (bank_window_full == 0) holes = {holes, " full-window"};
    if (bank_combines == 0) holes = {holes, " combine"};
    if (bank_log_appends == 0) holes = {holes, " log"};
    if (bank_ops_compared == 0) holes = {holes, " partition-op"};
    if (bank_returns_compared == 0) holes = {holes, " partition-ret"};
    if (bank_drains_compared == 0) holes = {holes, " partition-drain"};

    $display("COMPARE COVERAGE bytom_rop packets: fragment %0d, configuration %0d, tile control %0d, extension %0d",
             kind_count[KIND_FRAGMENT], kind_count[KIND_CONFIG], kind_count[KIND_TILE], kind_count[KIND_EXTENSION]);
    $display("COMPARE COVERAGE bytom_rop opcodes:%s", opcodes);
    $display("COMPARE COVERAGE bytom_rop tiles: begin keep %0d, clear %0d, load %0d, end %0d, writebacks average %0d, sample %0d, loads ended early %0d",
             tile_count[BEGIN_KEEP], tile_count[BEGIN_CLEAR], tile_count[BEGIN_LOAD], tile_count[TILE_END], wb_tiles[0],
             wb_tiles[1], early_load_ends);
    $display("COMPARE COVERAGE bytom_rop events: same footprint next packet %0d, empty atomics %0d, compare-and-swap without extension %0d, blends while disabled %0d, bank window full cycles %0d, bank combines %0d, bank log appends %0d, resets %0d",
             same_footprint_next, zero_atomics, ordered_without_extension, blend_disabled, bank_window_full,
             bank_combines, bank_log_appends, resets);
    $display("COMPARE COVERAGE bytom_rop beats with valid: ret %0d, wb %0d, tex_out %0d",
             ret_compared, wb_compared, tex_compared);
    $display("COMPARE COVERAGE bytom_rop cycles without valid in which data differs: ret_data %0d, wb_data %0d, tex_out_data %0d",
             ret_data_apart, wb_data_apart, tex_data_apart);
    $display("COMPARE COVERAGE bytom_rop partition ports: op %0d, ret %0d, drain %0d compared; without valid the data differs in op_data %0d, ret_data %0d, drain_data %0d",
             bank_ops_compared, bank_returns_compared, bank_drains_compared, bank_op_data_apart, bank_ret_data_apart,
             bank_drain_data_apart);

    if (failure == "" && mismatches > 0) begin
      failure = $sformatf("%0d mismatches, the first at the lines above", mismatches);
    end
    if (failure == "" && holes != "") begin
      failure = {"nothing seen of", holes};
    end
    if (failure != "") begin
      $display("COMPARE FAIL bytom_rop seed %0d after %0d cycles: %s", seed, cycle, failure);
      $fatal(1, "comparison failed");
    end
    $display("COMPARE PASS bytom_rop seed %0d: %0d cycles, transfers compared: frag %0d, load %0d, ret %0d, wb %0d, tex_out %0d, partition op %0d, partition ret %0d, partition drain %0d",
             seed, cycle, frag_transfers, load_transfers, ret_transfers, wb_transfers, tex_compared, bank_ops_compared,
             bank_returns_compared, bank_drains_compared);
    $finish;
  endtask

  // RUN
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));

    rst_n = 1'b0;
    repeat (INITIAL_RESET) @(posedge clk);
    #(PERIOD_NS * 0.3);
    rst_n = 1'b1;
    repeat (4) tick();
    judging = 1'b1;

    // Every pixel is cleared first, so that no unknown SRAM word reaches a port.
    packets.push_back(config_packet(pick_value(), 1'b0, 1'b1));
    packets.push_back(tile_packet(BEGIN_CLEAR));

    while (cycle < cycles) begin
      tile();
    end

    wait_quiet();
    finish_run();
  end

endmodule

module rop_bank_port_compare #(
  parameter int BANK = 0
) (
  input logic         clk,
  input logic         old_op_valid,
  input logic [95:0]  old_op_data,
  input logic         old_op_credit,
  input logic         old_ret_valid,
  input logic [47:0]  old_ret_data,
  input logic         old_ret_credit,
  input logic         old_drain_valid,
  input logic [127:0] old_drain_data,
  input logic         old_drain_credit,
  input logic         new_op_valid,
  input logic [95:0]  new_op_data,
  input logic         new_op_credit,
  input logic         new_ret_valid,
  input logic [47:0]  new_ret_data,
  input logic         new_ret_credit,
  input logic         new_drain_valid,
  input logic [127:0] new_drain_data,
  input logic         new_drain_credit
);

  string prefix = $sformatf("u_bank%0d.", BANK);

  always @(negedge clk) begin
    bytom_rop_compare_tb.compare_control({prefix, "op_valid"}, 36'(old_op_valid), 36'(new_op_valid), 4);
    bytom_rop_compare_tb.compare_control({prefix, "op_credit"}, 36'(old_op_credit), 36'(new_op_credit), 4);
    bytom_rop_compare_tb.compare_control({prefix, "ret_valid"}, 36'(old_ret_valid), 36'(new_ret_valid), 4);
    bytom_rop_compare_tb.compare_control({prefix, "ret_credit"}, 36'(old_ret_credit), 36'(new_ret_credit), 4);
    bytom_rop_compare_tb.compare_control({prefix, "drain_valid"}, 36'(old_drain_valid), 36'(new_drain_valid), 4);
    bytom_rop_compare_tb.compare_control({prefix, "drain_credit"}, 36'(old_drain_credit), 36'(new_drain_credit), 4);

    if (old_op_valid === 1'b1 || new_op_valid === 1'b1) begin
      bytom_rop_compare_tb.compare_data({prefix, "op_data"}, 256'(old_op_data), 256'(new_op_data), 96);
      bytom_rop_compare_tb.bank_ops_compared++;
    end else if (old_op_data !== new_op_data) begin
      bytom_rop_compare_tb.bank_op_data_apart++;
    end
    if (old_ret_valid === 1'b1 || new_ret_valid === 1'b1) begin
      bytom_rop_compare_tb.compare_data({prefix, "ret_data"}, 256'(old_ret_data), 256'(new_ret_data), 48);
      bytom_rop_compare_tb.bank_returns_compared++;
    end else if (old_ret_data !== new_ret_data) begin
      bytom_rop_compare_tb.bank_ret_data_apart++;
    end
    if (old_drain_valid === 1'b1 || new_drain_valid === 1'b1) begin
      bytom_rop_compare_tb.compare_data({prefix, "drain_data"}, 256'(old_drain_data), 256'(new_drain_data), 128);
      bytom_rop_compare_tb.bank_drains_compared++;
    end else if (old_drain_data !== new_drain_data) begin
      bytom_rop_compare_tb.bank_drain_data_apart++;
    end
  end

endmodule

module rop_bank_compare_activity (
  input logic clk,
  input logic window_full,
  input logic combine,
  input logic append
);

  always @(negedge clk) begin
    bytom_rop_compare_tb.bank_window_full += int'(window_full === 1'b1);
    bytom_rop_compare_tb.bank_combines += int'(combine === 1'b1);
    bytom_rop_compare_tb.bank_log_appends += int'(append === 1'b1);
  end

endmodule
