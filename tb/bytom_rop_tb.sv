// Self-checking top-level testbench of Bytom-ROP.
module bytom_rop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rop_tb_pkg::*;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic frag_valid = 1'b0;
  logic [95:0] frag_data = '0;
  wire frag_ready;
  wire ret_valid;
  logic ret_ready = 1'b0;
  wire [47:0] ret_data;
  wire wb_valid;
  logic wb_ready = 1'b0;
  wire wb_last;
  wire [255:0] wb_data;
  logic load_valid = 1'b0;
  wire load_ready;
  logic load_last = 1'b0;
  logic [255:0] load_data = '0;
  logic tex_in_valid = 1'b0;
  logic [255:0] tex_in_data = '0;
  wire tex_out_valid;
  wire [255:0] tex_out_data;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  bytom_rop dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .frag_valid    (frag_valid),
    .frag_ready    (frag_ready),
    .frag_data     (frag_data),
    .ret_valid     (ret_valid),
    .ret_ready     (ret_ready),
    .ret_data      (ret_data),
    .wb_valid      (wb_valid),
    .wb_ready      (wb_ready),
    .wb_last       (wb_last),
    .wb_data       (wb_data),
    .load_valid    (load_valid),
    .load_ready    (load_ready),
    .load_last     (load_last),
    .load_data     (load_data),
    .tex_in_valid  (tex_in_valid),
    .tex_in_data   (tex_in_data),
    .tex_out_valid (tex_out_valid),
    .tex_out_data  (tex_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN SETTINGS
  real period_ns = 0.889;
  string test_name = "workload";
  int seed = 1;
  bit trace = 0;
  int edge_limit = 40000;
  int stall_limit = 3000;
  localparam int LATENCY_LIMIT = 12;
  localparam int ISOLATED_LATENCY = 10;  // the specification's register count, no spine stage

  // CLOCK
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = period_ns / 2.0;
    forever begin
      #(high_ns) clk = 1'b1;
      #(period_ns - high_ns) clk = 1'b0;
    end
  end

  // MODELS AND RANDOM STREAMS
  rop_model model = new();
  rop_stimulus stim = new(64'd1);
  rop_random gen;
  rop_random policy = new(64'd2);

  // SCOREBOARD STATE
  int errors = 0;
  int edge_count = 0;
  bit judging = 0;
  string abort_reason = "";
  expected_return_t outstanding [bit [15:0]];
  bit returned [bit [15:0]];
  int accept_edge [bit [15:0]];
  int latency [bit [15:0]];
  int return_edge [bit [15:0]];
  rop_tile_image expected_tiles [$];
  int wb_beat = 0;
  int returns_checked = 0;
  int beats_checked = 0;
  int tiles_checked = 0;
  int packets_taken = 0;
  int load_beats_taken = 0;
  int texture_beats = 0;
  int texture_latency_max = 0;
  int texture_unmatched = 0;

  // Contents survive a reset only after a drained tile with nothing taken behind it.
  bit settled = 0;
  int unsigned settled_serial = 0;
  int settled_edge = 0;

  // RESET TRACKING
  bit reset_low = 0;
  bit reset_seen = 0;
  int reset_start = 0;
  int reset_release = 0;
  bit quiet = 0;
  int resets_acted = 0;

  // LINK DRIVERS
  frag_item_t frag_current;
  bit frag_offered = 0;
  int frag_permille = 1000;
  int withdraw_permille = 0;   // lower a valid that was not taken, and offer the next packet first

  load_item_t load_current;
  bit load_offered = 0;
  int load_permille = 1000;
  bit load_stray = 0;    // offer a beat with no load phase open

  int ret_permille = 1000;
  int ret_stall = 0;
  bit ret_toggle = 0;
  int wb_permille = 1000;
  int wb_stall = 0;
  bit wb_toggle = 0;

  localparam int TEXTURE_RANDOM = 0;
  localparam int TEXTURE_TOGGLE = 1;
  localparam int TEXTURE_BURST = 2;
  int tex_mode = TEXTURE_RANDOM;
  int tex_permille = 300;
  int tex_burst = 0;

  bit frag_fire = 0;
  bit load_fire = 0;
  bit ret_fire = 0;
  bit wb_fire = 0;
  int stall_edges = 0;

  // OUTPUTS AS SAMPLED
  // Outputs are read at the falling edge, where they hold the value that the next rising edge
  // samples, so no ordering against the design's own flops is involved.
  logic seen_frag_ready = 1'b0;
  logic seen_load_ready = 1'b0;
  logic seen_ret_valid = 1'b0;
  logic [47:0] seen_ret_data = '0;
  logic seen_wb_valid = 1'b0;
  logic seen_wb_last = 1'b0;
  logic [255:0] seen_wb_data = '0;
  logic seen_tex_out_valid = 1'b0;
  logic [255:0] seen_tex_out_data = '0;

  always @(negedge clk) begin
    seen_frag_ready = frag_ready;
    seen_load_ready = load_ready;
    seen_ret_valid = ret_valid;
    seen_ret_data = ret_data;
    seen_wb_valid = wb_valid;
    seen_wb_last = wb_last;
    seen_wb_data = wb_data;
    seen_tex_out_valid = tex_out_valid;
    seen_tex_out_data = tex_out_data;
  end

  // Controls just after the edge, before any input moves. A control that differs at the falling
  // edge followed an input combinationally.
  logic early_frag_ready = 1'b0;
  logic early_load_ready = 1'b0;
  logic early_ret_valid = 1'b0;
  logic early_wb_valid = 1'b0;
  bit early_taken = 0;

  // Beats left waiting at the previous edge
  bit held_ret = 0;
  logic [47:0] held_ret_data = '0;
  bit held_wb = 0;
  logic [255:0] held_wb_data = '0;
  logic held_wb_last = 1'b0;

  // Texture beats by edge
  bit tex_history_valid [8] = '{default: 1'b0};
  bit [255:0] tex_history_data [8] = '{default: '0};

  // FIGURE STATE
  int phase_first [int];
  int phase_last [int];
  int phase_count [int];
  int turn_start_edge = -1;
  int turnaround_max = -1;
  int wb_first_edge = 0;
  real writeback_rate [int];   // beats a cycle over each tile's writeback, by tile number

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("BENCH FAIL: edge %0d: %s", edge_count, message);
    end
    if (errors == 30) begin
      $display("BENCH FAIL: later failures are counted but not shown");
    end
  endfunction

  function automatic string pending_text();
    string text;
    int shown;
    text = $sformatf("queued packets %0d (one offered %0d), queued load beats %0d, load phase %0d at beat %0d, returns outstanding %0d, tiles to write back %0d (at beat %0d)",
                     stim.frag_queue.size(), frag_offered, stim.load_queue.size(), model.load_active,
                     model.load_beat, outstanding.size(), expected_tiles.size(), wb_beat);
    if (frag_offered) begin
      text = {text, $sformatf("; offered: %s", packet_text(frag_current.data))};
    end
    shown = 0;
    foreach (outstanding[tag]) begin
      if (shown < 4) begin
        text = {text, $sformatf("; no return yet for %s", packet_text(outstanding[tag].packet))};
      end
      shown++;
    end
    return text;
  endfunction

  function automatic void end_run(string reason);
    $display("FIGURE cycles %0d", edge_count);
    if (monitor_bound) begin
      $display("bench: bank monitor: %0d held reads, %0d entries freed ahead, %0d compare-and-swaps at the log limit",
               held_read_count, freed_ahead_count, log_limit_count);
    end
    $display("bench: test %s seed %0d: %0d packets, %0d load beats, %0d returns, %0d writeback beats in %0d tiles, %0d texture beats, %0d resets",
             test_name, seed, packets_taken, load_beats_taken, returns_checked, beats_checked, tiles_checked,
             texture_beats, resets_acted);
    if (reason != "") begin
      fail(reason);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish(0);
    end else begin
      $display("BENCH FAIL: %0d failed checks", errors);
      $fatal(1, "testbench failed");
    end
  endfunction

  function automatic bit work_pending();
    return frag_offered || stim.frag_queue.size() > 0 || load_offered || stim.load_queue.size() > 0 ||
           outstanding.size() > 0 || expected_tiles.size() > 0 || model.load_active;
  endfunction

  // SCOREBOARD
  function automatic void collect();
    while (model.returns.size() > 0) begin
      expected_return_t expected;
      expected = model.returns.pop_front();
      if (outstanding.exists(expected.tag)) begin
        fail($sformatf("testbench reused tag %04h", expected.tag));
      end
      outstanding[expected.tag] = expected;
    end
    while (model.tiles.size() > 0) begin
      expected_tiles.push_back(model.tiles.pop_front());
    end
  endfunction

  function automatic void take_packet();
    bit [95:0] packet;
    packet = frag_data;
    packets_taken++;
    if (trace) begin
      $display("bench: edge %0d take %s", edge_count, packet_text(packet));
    end
    if (packet[95:94] == KIND_FRAGMENT && is_atomic(packet[75:72])) begin
      accept_edge[packet[47:32]] = edge_count;
    end
    model.packet(packet);
    collect();

    if (frag_current.phase > 0) begin
      if (!phase_first.exists(frag_current.phase)) begin
        phase_first[frag_current.phase] = edge_count;
        phase_count[frag_current.phase] = 0;
      end
      phase_last[frag_current.phase] = edge_count;
      phase_count[frag_current.phase]++;
    end
    if ((frag_current.flags & TURN_START) != 0) begin
      turn_start_edge = edge_count;
    end
    if ((frag_current.flags & TURN_END) != 0 && turn_start_edge >= 0) begin
      if (edge_count - turn_start_edge > turnaround_max) begin
        turnaround_max = edge_count - turn_start_edge;
      end
      turn_start_edge = -1;
    end
  endfunction

  function automatic void take_load_beat();
    load_beats_taken++;
    if (!model.load(load_data, load_last)) begin
      fail("load beat taken outside a load phase");
    end
    collect();
  endfunction

  function automatic void check_return();
    bit [15:0] tag;
    expected_return_t expected;
    if ($isunknown(seen_ret_data[47:32])) begin
      fail($sformatf("return beat with unknown tag %h", seen_ret_data));
      return;
    end
    tag = seen_ret_data[47:32];
    if (trace) begin
      $display("bench: edge %0d return tag %04h value %08h", edge_count, tag, seen_ret_data[31:0]);
    end
    if (!outstanding.exists(tag)) begin
      if (returned.exists(tag)) begin
        fail($sformatf("second return for tag %04h (value %08h)", tag, seen_ret_data[31:0]));
      end else begin
        fail($sformatf("return with tag %04h (value %08h) that no taken atomic expects", tag, seen_ret_data[31:0]));
      end
      return;
    end
    expected = outstanding[tag];
    if (expected.known && seen_ret_data[31:0] !== expected.value) begin
      fail($sformatf("return of %s: old value %08h, expected %08h", packet_text(expected.packet),
                     seen_ret_data[31:0], expected.value));
    end
    outstanding.delete(tag);
    returned[tag] = 1;
    return_edge[tag] = edge_count;
    returns_checked++;
  endfunction

  function automatic void check_writeback();
    rop_tile_image image;
    bit [255:0] expected;
    bit [7:0] lane_known;
    bit last_expected;
    if (expected_tiles.size() == 0) begin
      fail($sformatf("writeback beat with no tile end outstanding (wb_last %b)", seen_wb_last));
      return;
    end
    image = expected_tiles[0];
    image.beat(wb_beat, expected, lane_known);
    for (int b = 0; b < BANKS; b++) begin
      if (lane_known[b] && seen_wb_data[32*b +: 32] !== expected[32*b +: 32]) begin
        int x;
        int y;
        pixel_of(b, image.sample_mode ? wb_beat / 4 : wb_beat, x, y);
        fail($sformatf("tile %0d, %s beat %0d, bank %0d, pixel (%0d, %0d)%s: got %08h, expected %08h",
                       image.number, image.sample_mode ? "sample" : "average", wb_beat, b, x, y,
                       image.sample_mode ? $sformatf(" sample %0d", wb_beat % 4) : "",
                       seen_wb_data[32*b +: 32], expected[32*b +: 32]));
        break;
      end
    end
    last_expected = wb_beat == image.beats() - 1;
    if (seen_wb_last !== last_expected) begin
      fail($sformatf("tile %0d, beat %0d of %0d: wb_last %b", image.number, wb_beat, image.beats(), seen_wb_last));
    end
    if (wb_beat == 0) begin
      wb_first_edge = edge_count;
    end
    beats_checked++;
    wb_beat++;
    if (wb_beat == image.beats()) begin
      void'(expected_tiles.pop_front());
      wb_beat = 0;
      tiles_checked++;
      writeback_rate[image.number] = real'(image.beats()) / real'(edge_count - wb_first_edge + 1);
      settled = 1;
      settled_serial = image.serial;
      settled_edge = edge_count;
    end
  endfunction

  // Runs at edge E0 + 4, the first edge at which the design's registers are cleared
  function automatic void reset_acts();
    bit keep;
    keep = settled && settled_serial == model.serial && settled_edge < reset_start &&
           expected_tiles.size() == 0 && !model.load_active;
    model.reset(keep);
    stim.flush(model);
    outstanding.delete();
    expected_tiles.delete();
    wb_beat = 0;
    frag_offered = 0;
    load_offered = 0;
    turn_start_edge = -1;
    resets_acted++;
    if (trace) begin
      $display("bench: edge %0d reset acts, contents %s", edge_count, keep ? "kept" : "unknown");
    end
  endfunction

  // EDGE MONITOR
  function automatic void monitor_edge();
    edge_count++;

    // Reset window, edges E0 + 4 to R0 + 3
    if (rst_n !== 1'b1) begin
      if (!reset_low) begin
        reset_low = 1;
        reset_seen = 1;
        reset_start = edge_count;
      end
    end else if (reset_low) begin
      reset_low = 0;
      reset_release = edge_count;
    end
    quiet = reset_seen && edge_count >= reset_start + 4 && (reset_low || edge_count <= reset_release + 3);
    if (quiet && edge_count == reset_start + 4) begin
      reset_acts();
      judging = 1;
    end

    frag_fire = 0;
    load_fire = 0;
    ret_fire = 0;
    wb_fire = 0;
    if (judging) begin
      frag_fire = frag_valid && seen_frag_ready === 1'b1;
      load_fire = load_valid && seen_load_ready === 1'b1;
      ret_fire = seen_ret_valid === 1'b1 && ret_ready;
      wb_fire = seen_wb_valid === 1'b1 && wb_ready;

      // Known controls
      if ($isunknown({seen_frag_ready, seen_load_ready, seen_ret_valid, seen_wb_valid})) begin
        fail($sformatf("unknown control output: frag_ready %b load_ready %b ret_valid %b wb_valid %b",
                       seen_frag_ready, seen_load_ready, seen_ret_valid, seen_wb_valid));
      end
      if (seen_wb_valid === 1'b1 && $isunknown(seen_wb_last)) begin
        fail("wb_last unknown on a writeback beat");
      end

      // Quiet in reset
      if (quiet) begin
        if (seen_frag_ready !== 1'b0 || seen_load_ready !== 1'b0) begin
          fail($sformatf("ready in reset (E0 at edge %0d): frag_ready %b load_ready %b",
                         reset_start, seen_frag_ready, seen_load_ready));
        end
        if (seen_ret_valid !== 1'b0 || seen_wb_valid !== 1'b0) begin
          fail($sformatf("valid in reset (E0 at edge %0d): ret_valid %b wb_valid %b",
                         reset_start, seen_ret_valid, seen_wb_valid));
        end
      end

      // Valid and data hold until taken
      if (held_ret && !quiet) begin
        if (seen_ret_valid !== 1'b1 || seen_ret_data !== held_ret_data) begin
          fail($sformatf("return beat %h withdrawn or changed before it was taken (now valid %b, data %h)",
                         held_ret_data, seen_ret_valid, seen_ret_data));
        end
      end
      if (held_wb && !quiet) begin
        if (seen_wb_valid !== 1'b1 || seen_wb_data !== held_wb_data || seen_wb_last !== held_wb_last) begin
          fail($sformatf("writeback beat %0d withdrawn or changed before it was taken", wb_beat));
        end
      end

      // Latency to the first sight of each tag
      if (seen_ret_valid === 1'b1 && !$isunknown(seen_ret_data[47:32])) begin
        if (accept_edge.exists(seen_ret_data[47:32]) && !latency.exists(seen_ret_data[47:32])) begin
          latency[seen_ret_data[47:32]] = edge_count - accept_edge[seen_ret_data[47:32]];
        end
      end

      if (quiet && (frag_fire || load_fire || ret_fire || wb_fire)) begin
        fail("transfer completed while the design was in reset");
      end
      if (ret_fire) begin
        check_return();
      end
      if (wb_fire) begin
        check_writeback();
      end
      if (load_fire) begin
        take_load_beat();
      end
      if (frag_fire) begin
        take_packet();
      end

      held_ret = seen_ret_valid === 1'b1 && !ret_ready;
      held_ret_data = seen_ret_data;
      held_wb = seen_wb_valid === 1'b1 && !wb_ready;
      held_wb_data = seen_wb_data;
      held_wb_last = seen_wb_last;
    end

    // Texture beats two edges late, from the third edge on
    tex_history_valid[edge_count % 8] = tex_in_valid;
    tex_history_data[edge_count % 8] = tex_in_data;
    if (edge_count >= 3) begin
      bit expected_valid;
      expected_valid = tex_history_valid[(edge_count - 2) % 8];
      if (seen_tex_out_valid !== expected_valid) begin
        fail($sformatf("tex_out_valid %b, expected %b from edge %0d", seen_tex_out_valid, expected_valid,
                       edge_count - 2));
      end else if (expected_valid && seen_tex_out_data !== tex_history_data[(edge_count - 2) % 8]) begin
        fail($sformatf("tex_out_data %h, expected %h from edge %0d", seen_tex_out_data,
                       tex_history_data[(edge_count - 2) % 8], edge_count - 2));
      end
      if (seen_tex_out_valid === 1'b1) begin
        int found;
        found = 0;
        for (int back = 1; back <= 6 && found == 0; back++) begin
          if (edge_count - back >= 1 && tex_history_valid[(edge_count - back) % 8] &&
              tex_history_data[(edge_count - back) % 8] === seen_tex_out_data) begin
            found = back;
          end
        end
        texture_beats++;
        if (found == 0) begin
          texture_unmatched++;
        end else if (found > texture_latency_max) begin
          texture_latency_max = found;
        end
      end
    end

    // Watchdogs
    if (frag_fire || load_fire || ret_fire || wb_fire || !work_pending()) begin
      stall_edges = 0;
    end else begin
      stall_edges++;
    end
    if (stall_edges > stall_limit) begin
      end_run($sformatf("watchdog: no transfer for %0d edges with work pending: %s", stall_limit, pending_text()));
    end
    if (edge_count > edge_limit) begin
      end_run($sformatf("watchdog: run passed %0d edges: %s", edge_limit, pending_text()));
    end
    if (abort_reason != "") begin
      end_run($sformatf("%s: %s", abort_reason, pending_text()));
    end
  endfunction

  // DRIVERS
  function automatic void drive_inputs();
    if (frag_fire) begin
      frag_offered = 0;
    end else if (frag_offered && policy.chance(withdraw_permille)) begin
      if (stim.frag_queue.size() > 0 && policy.chance(500)) begin
        stim.frag_queue.insert(1, frag_current);
      end else begin
        stim.frag_queue.push_front(frag_current);
      end
      frag_offered = 0;
    end
    if (!frag_offered && stim.frag_queue.size() > 0) begin
      if (stim.frag_queue[0].delay > 0) begin
        stim.frag_queue[0].delay = stim.frag_queue[0].delay - 1;
      end else if (policy.chance(frag_permille)) begin
        frag_current = stim.frag_queue.pop_front();
        frag_offered = 1;
      end
    end
    frag_valid = frag_offered;
    frag_data = frag_offered ? frag_current.data : policy.packet_noise();

    if (load_fire) begin
      load_offered = 0;
    end else if (load_offered && policy.chance(withdraw_permille)) begin
      stim.load_queue.push_front(load_current);
      load_offered = 0;
    end
    if (!load_offered && stim.load_queue.size() > 0) begin
      if (stim.load_queue[0].delay > 0) begin
        stim.load_queue[0].delay = stim.load_queue[0].delay - 1;
      end else if (policy.chance(load_permille)) begin
        load_current = stim.load_queue.pop_front();
        load_offered = 1;
      end
    end
    load_valid = load_offered || load_stray;
    load_data = load_offered ? load_current.data : policy.wide();
    load_last = load_offered ? load_current.last : policy.chance(500);

    if (ret_stall > 0) begin
      ret_ready = 1'b0;
      ret_stall--;
    end else if (ret_toggle) begin
      ret_ready = !ret_ready;
    end else begin
      ret_ready = policy.chance(ret_permille);
    end

    if (wb_stall > 0) begin
      wb_ready = 1'b0;
      wb_stall--;
    end else if (wb_toggle) begin
      wb_ready = !wb_ready;
    end else begin
      wb_ready = policy.chance(wb_permille);
    end

    case (tex_mode)
      TEXTURE_TOGGLE: tex_in_valid = !tex_in_valid;
      TEXTURE_BURST: begin
        tex_burst = (tex_burst + 1) % 16;
        tex_in_valid = tex_burst < 8;
      end
      default: tex_in_valid = policy.chance(tex_permille);
    endcase
    tex_in_data = policy.wide();
  endfunction

  always @(posedge clk) begin
    monitor_edge();
    #(period_ns * 0.1);
    early_frag_ready = frag_ready;
    early_load_ready = load_ready;
    early_ret_valid = ret_valid;
    early_wb_valid = wb_valid;
    early_taken = 1;
    #(period_ns * 0.1);
    drive_inputs();
  end

  always @(negedge clk) begin
    if (judging && early_taken && !quiet && !$isunknown({early_frag_ready, early_load_ready, early_ret_valid, early_wb_valid}) &&
        {early_frag_ready, early_load_ready, early_ret_valid, early_wb_valid} !== {frag_ready, load_ready, ret_valid, wb_valid}) begin
      fail($sformatf("controls moved with the inputs inside a cycle: frag_ready %b to %b, load_ready %b to %b, ret_valid %b to %b, wb_valid %b to %b",
                     early_frag_ready, frag_ready, early_load_ready, load_ready, early_ret_valid, ret_valid,
                     early_wb_valid, wb_valid));
    end
  end

  // WAITING
  task automatic wait_edges(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_sent();
    while (frag_offered || stim.frag_queue.size() > 0) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    while (work_pending()) begin
      @(negedge clk);
      waited++;
      if (waited == 20000) begin
        abort_reason = "still busy after 20000 edges";
      end
    end
  endtask

  // RESET AGENT
  // rst_n falls at a random point between two edges, stays low for exactly reset_length sampled
  // edges and rises at a random point again. A stray load beat, if asked for, is offered from
  // E0 + 5 to R0 + 3, and an atomic queued as rst_n rises is offered in the first cycle after
  // release.
  int reset_length = 8;
  bit reset_stray = 0;
  bit reset_offer = 0;
  bit reset_busy = 0;

  task automatic request_reset(int length, bit stray_load = 0, bit offer = 0);
    reset_length = length;
    reset_stray = stray_load;
    reset_offer = offer;
    reset_busy = 1;
    while (reset_busy) begin
      @(negedge clk);
    end
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (reset_busy) begin
        @(posedge clk);
        #(period_ns * (0.05 + 0.9 * gen.below(1000) / 1000.0));
        rst_n = 1'b0;
        repeat (5) @(posedge clk);
        #(period_ns * 0.1);
        load_stray = reset_stray;
        repeat (reset_length - 5) @(posedge clk);
        #(period_ns * (0.05 + 0.9 * gen.below(1000) / 1000.0));
        rst_n = 1'b1;
        if (reset_offer) begin
          stim.send_any_of(ATOMIC_ADD);
        end
        while (reset_low || edge_count < reset_release + 3) begin
          @(posedge clk);
          #(period_ns * 0.1);
        end
        load_stray = 0;
        reset_busy = 0;
      end
    end
  end

  // FIGURES
  function automatic real phase_rate(int phase);
    if (!phase_first.exists(phase)) begin
      return 0.0;
    end
    return real'(phase_count[phase]) / real'(phase_last[phase] - phase_first[phase] + 1);
  endfunction

  // The ingress skid buffer takes the first packets behind a tile begin while the clear still
  // runs. Configuration packets that repeat the current settings fill it, so the first fragment
  // of the tile is taken when fragments can flow, and the rate covers the fragment phase alone.
  function automatic void restate(bit [31:0] clear_value);
    repeat (4) stim.configure(clear_value, 0, 1);
  endfunction

  // Footprints whose pixel in the given lane sits in the given bank
  function automatic void footprints_with_lane(int bank, int lane, ref int positions [$]);
    positions.delete();
    for (int position = 0; position < 256; position++) begin
      if (bank_of(lane_x(position % 16, lane), lane_y(position / 16, lane)) == bank) begin
        positions.push_back(position);
      end
    end
  endfunction

  function automatic void footprints_in_bank(int bank, ref int positions [$]);
    footprints_with_lane(bank, 0, positions);
  endfunction

  // A bank that has used its own return space must hold later atomics in the merge window, so
  // operations on those pixels combine or queue in the log instead of going straight to
  // execute. A bank sends returns slower than one a cycle, so a dense burst of returning atomics
  // into one bank fills its return space, and a mix then lands on its pixels. The narrow style
  // repeats one commutative opcode on one pixel to use every return slot of an entry, and the
  // wide style spreads over more pixels than the window has entries.
  localparam int NARROW = 0;
  localparam int MIXED = 1;
  localparam int WIDE = 2;

  task automatic contention_round(int bank, int style, int packets);
    int positions [$];
    int chosen [$];
    bit [3:0] theme;
    footprints_in_bank(bank, positions);
    repeat (style == WIDE ? 12 : style == MIXED ? 3 : 1) begin
      chosen.push_back(positions[gen.below(positions.size())]);
    end
    theme = ATOMIC_ADD + gen.below(8);
    ret_stall = gen.chance(300) ? gen.range(20, 120) : 0;
    ret_permille = gen.chance(600) ? 1000 : gen.range(500, 950);
    for (int k = 0; k < 12; k++) begin
      int position;
      position = positions[gen.below(positions.size())];
      void'(stim.send_op(ATOMIC_ADD, position % 16, position / 16, 16'h0001 << gen.below(4), 1));
    end
    for (int k = 0; k < packets; k++) begin
      int position;
      int kind;
      bit [3:0] opcode;
      bit [15:0] coverage;
      bit [31:0] operand;
      position = chosen[gen.below(chosen.size())];
      kind = gen.below(10);
      coverage = gen.word();
      if (style == NARROW && kind < 7) begin
        opcode = theme;
        coverage = coverage & 16'h000F;
      end else if (kind < 5) begin
        opcode = ATOMIC_ADD + gen.below(10);
        coverage = coverage & 16'h000F;
      end else if (kind < 8) begin
        opcode = gen.below(2);
        coverage = coverage & 16'h000F;
      end else begin
        opcode = stim.random_opcode();
        coverage = stim.random_coverage();
      end
      if (coverage == 0) begin
        coverage = 16'h0001 << gen.below(4);
      end
      operand = stim.random_operand();
      void'(stim.send_op(opcode, position % 16, position / 16, coverage, operand, gen.chance(950) ? 0 : gen.range(1, 3)));
    end
    wait_idle();
    ret_permille = 1000;
  endtask

  // COMBINING UNDER RETURN PRESSURE
  localparam bit [3:0] COMMUTATIVE [9] = '{BLEND_ADD, ATOMIC_ADD, ATOMIC_UMIN, ATOMIC_UMAX, ATOMIC_SMIN,
                                           ATOMIC_SMAX, ATOMIC_AND, ATOMIC_OR, ATOMIC_XOR};

  function automatic bit [31:0] wide_operand();
    return gen.chance(800) ? gen.word() : stim.random_operand();
  endfunction

  // Returning atomic with lane 0 covered, so the return leaves from that pixel's bank
  function automatic void press(int position, bit [3:0] opcode);
    bit [15:0] coverage;
    coverage = 16'(gen.range(1, 15));
    if (gen.chance(250)) begin
      coverage = coverage | (16'(gen.word()) & 16'hFFF0);
    end
    void'(stim.send_op(opcode, position % 16, position / 16, coverage, wide_operand()));
  endfunction

  // Random footprint whose pixel in the lane sits in the bank, other than those already taken
  function automatic int pick_position(int bank, int lane, ref int taken [$]);
    int positions [$];
    int position;
    bit fresh;
    footprints_with_lane(bank, lane, positions);
    do begin
      position = positions[gen.below(positions.size())];
      fresh = 1;
      foreach (taken[k]) begin
        if (taken[k] == position) begin
          fresh = 0;
        end
      end
    end while (!fresh);
    taken.push_back(position);
    return position;
  endfunction

  // The pressure pixel's exchanges wait in the log and take every return place that frees, so the
  // target's accumulator, started by two to five returning ops, waits in the window while later
  // ops that return from a lower lane in another bank combine into it. In a replayed burst a
  // source-over run queued behind the exchanges keeps the execute slot busy instead, and pairs of
  // ops without and with a return follow each other, so a returning op can join an accumulator
  // that has no return slot yet and take its first slot with a prefix. Blends always take that
  // form, because a blend accumulator never waits for return places.
  task automatic combine_burst(int bank, bit [3:0] opcode, int ops, bit ordered = 0);
    int taken [$];
    int lane;
    int target;
    int pressure;
    int returning;
    bit replayed;
    bit [3:0] pressure_opcode;
    pressure = pick_position(bank, 0, taken);
    lane = gen.range(1, 3);
    target = pick_position(bank, lane, taken);
    returning = gen.range(2, 5);
    replayed = opcode == BLEND_ADD || gen.chance(250);
    pressure_opcode = ATOMIC_ADD + gen.below(8);

    repeat (6) press(pressure, pressure_opcode);
    repeat (8) press(pressure, ATOMIC_XCHG);
    if (replayed) begin
      repeat (20) void'(stim.send_op(BLEND_OVER, pressure % 16, pressure / 16, 16'(gen.range(1, 15)), gen.word()));
    end

    for (int k = 0; k < ops; k++) begin
      bit [3:0] target_opcode;
      bit [15:0] coverage;
      bit silent;
      if (!replayed && k > returning && k % 2 == 1) begin
        press(pressure, ATOMIC_XCHG);
      end else if (replayed && k % 2 == 0 && gen.chance(500)) begin
        void'(stim.send_op(BLEND_OVER, pressure % 16, pressure / 16, 16'(gen.range(1, 15)), gen.word()));
      end
      target_opcode = opcode;
      if (ordered && gen.chance(250)) begin
        case (gen.below(3))
          0: target_opcode = ATOMIC_XCHG;
          1: target_opcode = ATOMIC_CAS;
          default: target_opcode = BLEND_OVER;
        endcase
      end
      silent = replayed ? k % 2 == 0 : k >= returning;
      coverage = 16'(gen.range(1, 15)) << (4 * lane);
      if (silent) begin
        coverage = coverage | (16'(gen.range(1, 15)) << (4 * gen.below(lane)));
      end
      void'(stim.send_op(target_opcode, target % 16, target / 16, coverage, wide_operand()));
    end
  endtask

  // The pressure pixel and five holders wait for return places, so the window fills up to its
  // last entry. A second op for each holder advances whenever an entry has left and joins its
  // holder's accumulator while that still waits, whichever entry it sits in. The target's ops
  // follow, as in a burst.
  task automatic combine_spread(int bank, bit [3:0] opcode);
    int taken [$];
    int lane;
    int target;
    int pressure;
    int holders [5];
    bit [3:0] holder_opcodes [5];
    pressure = pick_position(bank, 0, taken);
    lane = gen.range(1, 3);
    target = pick_position(bank, lane, taken);
    for (int h = 0; h < 5; h++) begin
      holders[h] = pick_position(bank, 0, taken);
      holder_opcodes[h] = ATOMIC_ADD + gen.below(8);
    end

    repeat (4) press(pressure, ATOMIC_ADD + gen.below(8));
    repeat (8) press(pressure, ATOMIC_XCHG);
    repeat (2) begin
      foreach (holders[h]) begin
        press(holders[h], holder_opcodes[h]);
      end
    end

    for (int k = 0; k < 6; k++) begin
      bit [15:0] coverage;
      coverage = 16'(gen.range(1, 15)) << (4 * lane);
      if (k >= 2) begin
        coverage = coverage | (16'(gen.range(1, 15)) << (4 * gen.below(lane)));
      end
      void'(stim.send_op(opcode, target % 16, target / 16, coverage, wide_operand()));
    end
  endtask

  // The log pixel's accumulator holds four return slots, so the log head waits behind it while
  // single returns from a rotating set of other pixels keep the return queue busy, and the
  // source-over and compare-and-swap ops of the log pixel pile up in the log.
  task automatic log_fill(int bank);
    int taken [$];
    int others [$];
    int logged;
    bit [3:0] opcode;
    logged = pick_position(bank, 0, taken);
    footprints_with_lane(bank, 0, others);
    foreach (others[k]) begin
      if (others[k] == logged) begin
        others.delete(k);
        break;
      end
    end

    for (int k = 0; k < 12; k++) begin
      press(others[k], ATOMIC_ADD + gen.below(8));
    end

    opcode = ATOMIC_ADD + gen.below(8);
    repeat (4) void'(stim.send_op(opcode, logged % 16, logged / 16, 16'(gen.range(1, 15)), wide_operand()));
    for (int k = 0; k < 40; k++) begin
      void'(stim.send_op(gen.chance(300) ? ATOMIC_CAS : BLEND_OVER, logged % 16, logged / 16,
                         16'(gen.range(1, 15)), gen.word()));
      for (int j = 0; j < 4; j++) begin
        press(others[(12 + 4 * k + j) % others.size()], ATOMIC_ADD + gen.below(8));
      end
    end
    wait_idle();
  endtask

  // As in log_fill, but with one source-over per single return, so the log grows by a word every
  // other cycle. The head and the log SRAM's output register hold two of the source-overs, so 60
  // of them leave 58 words reserved. A compare-and-swap and three more source-overs then bring the
  // log to 63 words, one short of the SRAM, with a compare-and-swap next in match, which must wait
  // for room for both of its words. The first compare-and-swap steps over 59, so a room check
  // that also stops there still lets the log reach 63.
  task automatic log_to_room(int bank);
    int taken [$];
    int others [$];
    int logged;
    int next;
    bit [3:0] opcode;
    bit [3:0] tail [6] = '{ATOMIC_CAS, BLEND_OVER, BLEND_OVER, BLEND_OVER, ATOMIC_CAS, ATOMIC_CAS};
    logged = pick_position(bank, 0, taken);
    footprints_with_lane(bank, 0, others);
    foreach (others[k]) begin
      if (others[k] == logged) begin
        others.delete(k);
        break;
      end
    end

    next = 0;
    repeat (12) begin
      press(others[next % others.size()], ATOMIC_ADD + gen.below(8));
      next++;
    end
    opcode = ATOMIC_ADD + gen.below(8);
    repeat (4) void'(stim.send_op(opcode, logged % 16, logged / 16, 16'(gen.range(1, 15)), wide_operand()));

    for (int k = 0; k < LOG_WORDS - 4; k++) begin
      void'(stim.send_op(BLEND_OVER, logged % 16, logged / 16, 16'(gen.range(1, 15)), gen.word()));
      press(others[next % others.size()], ATOMIC_ADD + gen.below(8));
      next++;
    end

    // No single return between the last source-over and the compare-and-swap at the limit
    foreach (tail[k]) begin
      void'(stim.send_op(tail[k], logged % 16, logged / 16, 16'(gen.range(1, 15)), gen.word()));
      if (k != 3) begin
        press(others[next % others.size()], ATOMIC_ADD + gen.below(8));
        next++;
      end
    end
    wait_idle();
  endtask

  // Tile writes during a log replay. The exchanges and the source-over run of the replay pixel
  // pile up in the log while returns are short, so the load or clear writes find the execute
  // slot taken and combine or wait in the window.
  task automatic replay_under_writes(int bank, bit load);
    int taken [$];
    int pressure;
    int replay;
    bit [3:0] opcode;
    pressure = pick_position(bank, 0, taken);
    replay = pick_position(bank, 0, taken);
    opcode = ATOMIC_ADD + gen.below(8);

    repeat (8) press(pressure, opcode);
    repeat (12) press(replay, ATOMIC_XCHG);
    repeat (40) void'(stim.send_op(BLEND_OVER, replay % 16, replay / 16, 16'(gen.range(1, 15)), gen.word()));

    if (load) begin
      stim.begin_load(4 * gen.range(8, 32));
    end else begin
      stim.begin_clear();
    end
    wait_idle();
  endtask

  // Load, every commutative opcode twice and an ordered mix on one bank, drained in sample mode.
  // The clear at the end overwrites its own replay, whose returns are still checked.
  task automatic combine_sweep(int bank, int ops);
    int order [9];
    for (int k = 0; k < 9; k++) begin
      order[k] = k;
    end
    for (int k = 8; k > 0; k--) begin
      int other;
      int swap;
      other = gen.below(k + 1);
      swap = order[k];
      order[k] = order[other];
      order[other] = swap;
    end

    stim.configure(gen.word(), 1, 1);
    replay_under_writes(bank, 1);

    repeat (2) begin
      foreach (order[k]) begin
        combine_burst(bank, COMMUTATIVE[order[k]], ops);
        wait_idle();
      end
    end
    combine_burst(bank, COMMUTATIVE[gen.below(9)], 2 * ops, 1);
    combine_burst(bank, COMMUTATIVE[gen.below(9)], ops, 1);
    wait_idle();

    repeat (3) begin
      combine_spread(bank, COMMUTATIVE[1 + gen.below(8)]);
      wait_idle();
    end
    log_fill(bank);
    stim.end_tile();
    wait_idle();

    replay_under_writes(bank, 0);
  endtask

  // TEST: WORKLOAD
  // Full-coverage additive blends over whole tiles, then one tile each of distinct and repeated
  // footprints for both blend classes.
  task automatic test_workload();
    int order [256];
    real rate;
    real worst;
    real slowest;
    bit [31:0] clear_value;
    tex_permille = 500;
    clear_value = gen.word() & 32'h3F3F_3F3F;
    stim.configure(clear_value, 0, 1);
    wait_idle();
    $display("FIGURE workload_start_ns %0d", int'($realtime));
    for (int tile = 0; tile < 4; tile++) begin
      stim.begin_clear();
      restate(clear_value);
      for (int layer = 0; layer < 2; layer++) begin
        for (int k = 0; k < 256; k++) begin
          order[k] = k;
        end
        for (int k = 255; k > 0; k--) begin
          int other;
          int swap;
          other = gen.below(k + 1);
          swap = order[k];
          order[k] = order[other];
          order[other] = swap;
        end
        for (int k = 0; k < 256; k++) begin
          void'(stim.send_op(BLEND_ADD, order[k] % 16, order[k] / 16, 16'hFFFF, gen.word() & 32'h1F1F_1F1F, 0,
                             tile + 1, (tile > 0 && layer == 0 && k == 0) ? TURN_END : 0));
        end
      end
      stim.end_tile(0, tile < 3 ? TURN_START : 0);
    end
    wait_idle();
    $display("FIGURE workload_end_ns %0d", int'($realtime));

    // Distinct pixels, then one footprint over and over, for each blend class
    for (int stream = 0; stream < 4; stream++) begin
      bit [3:0] opcode;
      opcode = stream < 2 ? BLEND_ADD : BLEND_OVER;
      clear_value = gen.word();
      stim.configure(clear_value, 0, 1);
      stim.begin_clear();
      restate(clear_value);
      for (int k = 0; k < 256; k++) begin
        int position;
        position = stream % 2 == 0 ? k : 37;
        void'(stim.send_op(opcode, position % 16, position / 16, 16'hFFFF,
                           gen.word() & (opcode == BLEND_ADD ? 32'h0707_0707 : 32'hFFFF_FFFF), 0, 10 + stream));
      end
      stim.end_tile();
    end
    wait_idle();

    worst = 1.0e9;
    for (int phase = 1; phase <= 4; phase++) begin
      rate = phase_rate(phase);
      $display("bench: workload tile %0d: %0d footprints at %0.3f a cycle", phase - 1, phase_count[phase], rate);
      if (rate < worst) begin
        worst = rate;
      end
    end
    for (int stream = 0; stream < 4; stream++) begin
      rate = phase_rate(10 + stream);
      $display("bench: %s stream on %s pixels: %0.3f a cycle", stream < 2 ? "BLEND_ADD" : "BLEND_OVER",
               stream % 2 == 0 ? "distinct" : "the same", rate);
      // A chain of source-over on one pixel is printed for the record only.
      if (stream != 3 && rate < worst) begin
        worst = rate;
      end
    end
    $display("FIGURE footprint_rate %0.3f", worst);
    $display("FIGURE tile_turnaround_cycles %0d", turnaround_max);

    // Average-mode writebacks with wb_ready held at 1, for the record
    slowest = 1.0e9;
    foreach (writeback_rate[number]) begin
      if (writeback_rate[number] < slowest) begin
        slowest = writeback_rate[number];
      end
    end
    $display("FIGURE writeback_rate %0.3f", slowest);
    if (worst < 1.0) begin
      fail($sformatf("full-coverage footprints taken at %0.3f a cycle, below one a cycle", worst));
    end
  endtask

  // LOG HEAD TURNS
  // The scheduler is round robin over the entries and the log head, so a log head with return
  // space is granted within one turn however often an entry asks. Once the head has taken the
  // execute slot from a blend add stream on one pixel, that pixel's accumulator asks in every
  // cycle. Exchanges on other pixels of the bank wait in the log behind the return space, so they
  // must all return while the stream is still being taken. The first holder's exchanges use up
  // the return space, the later holders go straight to the log and keep their entries, and the
  // stream pixel takes the next entry. With lead set, one blend on the stream pixel holds entry 0
  // while the first holder allocates, so the stream takes entry 0.
  localparam int TURN_FIRST_EXCHANGES = 12;
  localparam int TURN_LATER_EXCHANGES = 1;
  localparam int TURN_STREAM = 256;

  function automatic void stream_op(int position, int phase);
    void'(stim.send_op(BLEND_ADD, position % 16, position / 16, 16'(gen.range(1, 15)), gen.word() & 32'h0303_0303,
                       0, phase));
  endfunction

  task automatic head_turns(int bank, int holders, bit lead, int phase, int isolated_latency);
    int taken [$];
    int logged [$];
    int streamed;
    int stream_end;
    int last_return;
    int overlapped;
    bit [15:0] tags [$];
    for (int h = 0; h < holders; h++) begin
      logged.push_back(pick_position(bank, 0, taken));
    end
    streamed = pick_position(bank, 0, taken);
    wait_idle();
    wait_edges(20);

    if (lead) begin
      stream_op(streamed, 0);
    end
    foreach (logged[h]) begin
      repeat (h == 0 ? TURN_FIRST_EXCHANGES : TURN_LATER_EXCHANGES) begin
        tags.push_back(stim.send_op(ATOMIC_XCHG, logged[h] % 16, logged[h] / 16, 16'(gen.range(1, 15)), gen.word()));
      end
    end
    for (int k = 0; k < TURN_STREAM; k++) begin
      stream_op(streamed, phase);
    end
    wait_idle();

    stream_end = phase_last[phase];
    last_return = 0;
    overlapped = 0;
    foreach (tags[k]) begin
      int seen;
      if (!latency.exists(tags[k])) begin
        fail($sformatf("bank %0d: no return seen for exchange %04h", bank, tags[k]));
      end else begin
        seen = accept_edge[tags[k]] + latency[tags[k]];
        if (seen > last_return) begin
          last_return = seen;
        end
        if (seen >= phase_first[phase] + isolated_latency) begin
          overlapped++;
        end
        if (seen > stream_end) begin
          fail($sformatf("bank %0d: exchange %04h on a log pixel returned at edge %0d, after the blend stream on another pixel ended at edge %0d",
                         bank, tags[k], seen, stream_end));
        end
      end
    end
    $display("bench: bank %0d, %0d log pixels: %0d exchanges, %0d executed behind the first stream op, the last returned at edge %0d, stream taken from edge %0d to %0d at %0.3f a cycle",
             bank, holders, tags.size(), overlapped, last_return, phase_first[phase], stream_end, phase_rate(phase));

    // A return seen less than the isolated latency after the stream's first fragment was taken
    // executed before that fragment reached match, so the round did not test the arbiter.
    if (overlapped == 0) begin
      fail($sformatf("bank %0d: no exchange executed behind the first op of the blend stream", bank));
    end
  endtask

  // TEST: ISOLATED ATOMICS
  task automatic test_atomics();
    int largest;
    largest = 0;
    stim.configure(32'h8000_0011, 0, 1);
    stim.begin_clear();
    wait_idle();
    wait_edges(300);
    for (int opcode = ATOMIC_ADD; opcode <= ATOMIC_CAS; opcode++) begin
      int worst;
      worst = 0;
      for (int trial = 0; trial < 4; trial++) begin
        bit [15:0] coverage;
        bit [15:0] tag;
        // Lowest covered sample in lane `trial`, full coverage on the first trial
        coverage = gen.word();
        coverage = (coverage | (16'h1 << (4 * trial + gen.below(4)))) & (16'hFFFF << (4 * trial));
        if (trial == 0) begin
          coverage = 16'hFFFF;
        end
        wait_idle();
        wait_edges(20);
        tag = stim.send_placed(opcode, coverage);
        wait_idle();
        if (!latency.exists(tag)) begin
          fail($sformatf("no return seen for the isolated %s", opcode_name(opcode)));
        end else begin
          if (latency[tag] > LATENCY_LIMIT) begin
            fail($sformatf("isolated %s returned after %0d cycles, limit %0d", opcode_name(opcode), latency[tag],
                           LATENCY_LIMIT));
          end else if (latency[tag] != ISOLATED_LATENCY) begin
            fail($sformatf("isolated %s returned after %0d cycles, not %0d", opcode_name(opcode), latency[tag],
                           ISOLATED_LATENCY));
          end
          if (latency[tag] > worst) begin
            worst = latency[tag];
          end
        end
      end
      $display("bench: isolated %s: %0d cycles", opcode_name(opcode), worst);
      if (worst > largest) begin
        largest = worst;
      end
    end
    $display("FIGURE atomic_latency_cycles %0d", largest);

    // Two on each bank, one edge apart in phase
    // An idle bank must send a returning atomic straight to execute in every cycle. A return
    // owner taken while no requester is short would stop that in every other cycle only.
    for (int bank = 0; bank < 8; bank++) begin
      int positions [$];
      footprints_with_lane(bank, 0, positions);
      for (int trial = 0; trial < 2; trial++) begin
        int position;
        bit [3:0] opcode;
        bit [15:0] tag;
        position = positions[gen.below(positions.size())];
        opcode = 4'(ATOMIC_ADD + gen.below(8));
        wait_idle();
        wait_edges(20 + trial);
        tag = stim.send_op(opcode, position % 16, position / 16, 16'h1 << gen.below(4), gen.word());
        wait_idle();
        if (!latency.exists(tag)) begin
          fail($sformatf("no return seen for the isolated %s on bank %0d", opcode_name(opcode), bank));
        end else if (latency[tag] != ISOLATED_LATENCY) begin
          fail($sformatf("isolated %s on bank %0d returned after %0d cycles, not %0d", opcode_name(opcode), bank,
                         latency[tag], ISOLATED_LATENCY));
        end
      end
    end

    // Full-coverage returning atomics on distinct footprints and on one footprint, for the record
    for (int stream = 0; stream < 2; stream++) begin
      wait_idle();
      wait_edges(20);
      for (int k = 0; k < 128; k++) begin
        int position;
        position = stream == 0 ? (k * 37) % 256 : 99;
        void'(stim.send_op(ATOMIC_ADD, position % 16, position / 16, 16'hFFFF, 1, 0, 20 + stream));
      end
    end
    wait_idle();
    $display("bench: returning ADD stream on distinct footprints: %0.3f a cycle", phase_rate(20));
    $display("bench: returning ADD stream on one footprint: %0.3f a cycle", phase_rate(21));
    $display("FIGURE atomic_stream_rate %0.3f", phase_rate(20) < phase_rate(21) ? phase_rate(20) : phase_rate(21));

    // Log head against a busy accumulator in entries 0 to 4
    head_turns(gen.below(8), 1, 1, 30, largest);
    for (int holders = 1; holders <= 4; holders++) begin
      head_turns(2 * holders - 2 + gen.below(2), holders, 0, 30 + holders, largest);
    end
    stim.end_tile();
    wait_idle();
  endtask

  // TEST: RETURN WAIT
  // Atomics on one sample combine into an accumulator with several return slots, while other
  // atomics and blends on the same bank keep its return path busy. Every return must leave within
  // RETURN_WAIT_LIMIT edges of its fragment being taken, with every output ready. The scheduler's
  // rules bound the wait only loosely, so the limit stands well above the worst burst of a sweep
  // of 14,400 such stimuli (106 edges) and far below a starved return, whose wait grows by about
  // two edges with each step of the stream.
  localparam int RETURN_WAIT_LIMIT = 200;
  localparam int RETURN_WAIT_STREAM = 1500;

  bit late [bit [15:0]];
  int return_wait_worst = 0;

  function automatic void watch_waits();
    foreach (outstanding[tag]) begin
      if (accept_edge.exists(tag) && !late.exists(tag) && edge_count - accept_edge[tag] > RETURN_WAIT_LIMIT) begin
        late[tag] = 1;
        fail($sformatf("%s taken at edge %0d has not returned after %0d edges", packet_text(outstanding[tag].packet),
                       accept_edge[tag], RETURN_WAIT_LIMIT));
      end
    end
  endfunction

  // Sample 0 of a random pixel of the bank other than the target's
  function automatic void return_stream_op(bit [3:0] opcode, int bank, int target);
    int index;
    int x;
    int y;
    do begin
      index = gen.below(BANK_PIXELS);
    end while (index == target);
    pixel_of(bank, index, x, y);
    void'(stim.send_op(opcode, x / 2, y / 2, 16'h1 << (4 * (x % 2 + 2 * (y % 2))), gen.word()));
  endfunction

  // The stream runs 60 fragments ahead of the targets and stream_edges edges after the last
  // target was taken, offered in permille of the cycles.
  task automatic return_wait_case(bit [3:0] opcode, int count, int bank, int index, int sample, bit zero,
                                  bit [3:0] stream_opcode, int permille, int stream_edges);
    int x;
    int y;
    bit [15:0] coverage;
    bit [15:0] first_tag;
    bit [15:0] targets [$];
    int tags;
    int stream_end;
    int short_before;
    int worst;
    int worst_target;
    bit [15:0] worst_tag;
    string operands;
    operands = zero ? " of 0" : "";
    pixel_of(bank, index, x, y);
    coverage = 16'h1 << (4 * (x % 2 + 2 * (y % 2)) + sample);
    if (edge_limit < edge_count + stream_edges + 4000) begin
      edge_limit = edge_count + stream_edges + 4000;
    end
    short_before = short_wait_count;
    first_tag = stim.tag_counter + 1;
    frag_permille = permille;

    repeat (60) return_stream_op(stream_opcode, bank, index);
    repeat (count) begin
      targets.push_back(stim.send_op(opcode, x / 2, y / 2, coverage, zero ? 32'h0 : gen.word()));
    end
    while (!accept_edge.exists(targets[count - 1]) || edge_count < accept_edge[targets[count - 1]] + stream_edges) begin
      if (stim.frag_queue.size() < 2) begin
        return_stream_op(stream_opcode, bank, index);
      end
      watch_waits();
      @(negedge clk);
    end
    stream_end = edge_count;
    frag_permille = 1000;
    while (work_pending()) begin
      watch_waits();
      @(negedge clk);
    end

    // Waits from the fragment taken to its return beat taken
    tags = 16'(stim.tag_counter - first_tag) + 1;
    worst = 0;
    worst_tag = first_tag;
    for (int k = 0; k < tags; k++) begin
      bit [15:0] tag;
      tag = first_tag + 16'(k);
      if (accept_edge.exists(tag) && return_edge.exists(tag)) begin
        if (return_edge[tag] - accept_edge[tag] > worst) begin
          worst = return_edge[tag] - accept_edge[tag];
          worst_tag = tag;
        end
      end else begin
        fail($sformatf("no wait measured for tag %04h", tag));
      end
    end
    worst_target = 0;
    foreach (targets[k]) begin
      if (return_edge.exists(targets[k])) begin
        if (return_edge[targets[k]] - accept_edge[targets[k]] > worst_target) begin
          worst_target = return_edge[targets[k]] - accept_edge[targets[k]];
        end
        if (return_edge[targets[k]] >= stream_end) begin
          fail($sformatf("%s %04h on bank %0d returned at edge %0d, once the %s stream had ended at edge %0d",
                         opcode_name(opcode), targets[k], bank, return_edge[targets[k]], opcode_name(stream_opcode),
                         stream_end));
        end
      end
    end
    $display("bench: return wait, %0d %s%s on bank %0d index %0d sample %0d amid %s offered in %0d%% of cycles: %0d returns, worst %0d edges (tag %04h), targets %0d, stream to edge %0d",
             count, opcode_name(opcode), operands, bank, index, sample, opcode_name(stream_opcode), permille / 10,
             tags, worst, worst_tag, worst_target, stream_end);
    if (worst > return_wait_worst) begin
      return_wait_worst = worst;
    end
    if (monitor_bound && short_wait_count == short_before) begin
      fail($sformatf("bank %0d: no accumulator of two or more return slots waited for return places", bank));
    end
  endtask

  // Groups of two to four returning atomics on one sample of pixels 5 to 7 of the bank, one group
  // every `spacing` steps, with a blend on one of a few pixels of other lanes every `blend_every`
  // steps and an exchange in `exchange_permille` of the steps. `opening` exchanges on pixels 40
  // onwards fill the bank's return queue first, and with `opening_first` each of them must return
  // before the last op of the groups is taken. The whole stimulus is queued at once, so ingress
  // never waits for it.
  task automatic return_group_case(int bank, int steps, int spacing, int smallest, int largest, bit mixed,
                                   int blend_every, int exchange_permille, int opening, bit opening_first = 0);
    bit [15:0] returning [$];
    int group;
    int short_before;
    int worst;
    bit [15:0] worst_tag;
    string opcodes;
    bit [15:0] last_tag;
    opcodes = mixed ? "mixed opcodes" : "ADD";
    if (edge_limit < edge_count + 8 * steps + 4000) begin
      edge_limit = edge_count + 8 * steps + 4000;
    end
    short_before = short_wait_count;

    // Return queue filled
    for (int k = 0; k < opening; k++) begin
      int x;
      int y;
      pixel_of(bank, 40 + k, x, y);
      returning.push_back(stim.send_op(ATOMIC_XCHG, x / 2, y / 2, 16'h1 << (4 * (x % 2 + 2 * (y % 2))), gen.word()));
    end

    group = 0;
    for (int step = 0; step < steps; step++) begin
      int x;
      int y;
      int lane;
      int index;
      int sample;
      int size;
      bit [3:0] opcode;

      // Group on one sample
      if (step % spacing == 0) begin
        pixel_of(bank, 5 + group % 3, x, y);
        lane = x % 2 + 2 * (y % 2);
        size = gen.range(smallest, largest);
        sample = mixed ? gen.below(4) : 0;
        opcode = mixed ? 4'(ATOMIC_ADD + group % 8) : ATOMIC_ADD;
        repeat (size) begin
          returning.push_back(stim.send_op(opcode, x / 2, y / 2, 16'h1 << (4 * lane + sample), gen.word()));
        end
        group++;
      end

      // Blend on another lane
      if (blend_every > 0 && step % blend_every == 0) begin
        do begin
          index = 16 + gen.below(3);
          pixel_of(bank, index, x, y);
          lane = x % 2 + 2 * (y % 2);
        end while (lane == 0);
        sample = gen.below(4);
        void'(stim.send_op(BLEND_ADD, x / 2, y / 2, 16'h1 << (4 * lane + sample), gen.word() & 32'h0303_0303));
      end

      // Exchange on sample 0
      if (gen.chance(exchange_permille)) begin
        index = 32 + gen.below(96);
        pixel_of(bank, index, x, y);
        returning.push_back(stim.send_op(ATOMIC_XCHG, x / 2, y / 2, 16'h1 << (4 * (x % 2 + 2 * (y % 2))),
                                         gen.word()));
      end
    end
    last_tag = stim.tag_counter;
    while (work_pending()) begin
      watch_waits();
      @(negedge clk);
    end

    // Opening exchanges back before the groups end
    if (opening_first) begin
      for (int k = 0; k < opening; k++) begin
        if (return_edge.exists(returning[k]) && accept_edge.exists(last_tag) &&
            return_edge[returning[k]] >= accept_edge[last_tag]) begin
          fail($sformatf("XCHG %04h on bank %0d returned at edge %0d, once the last group op was taken at edge %0d",
                         returning[k], bank, return_edge[returning[k]], accept_edge[last_tag]));
        end
      end
    end

    worst = 0;
    worst_tag = returning[0];
    foreach (returning[k]) begin
      if (accept_edge.exists(returning[k]) && return_edge.exists(returning[k])) begin
        if (return_edge[returning[k]] - accept_edge[returning[k]] > worst) begin
          worst = return_edge[returning[k]] - accept_edge[returning[k]];
          worst_tag = returning[k];
        end
      end else begin
        fail($sformatf("no wait measured for tag %04h", returning[k]));
      end
    end
    $display("bench: return wait, %0d exchanges, then groups of %0d to %0d %s every %0d steps on bank %0d, blend every %0d steps, exchanges in %0d%% of %0d steps: %0d returns, worst %0d edges (tag %04h)",
             opening, smallest, largest, opcodes, spacing, bank, blend_every, exchange_permille / 10, steps,
             returning.size(), worst, worst_tag);
    if (worst > return_wait_worst) begin
      return_wait_worst = worst;
    end
    if (monitor_bound && short_wait_count == short_before) begin
      fail($sformatf("bank %0d: no accumulator of two or more return slots waited for return places", bank));
    end
  endtask

  task automatic test_return_wait();
    stim.configure(gen.word(), 1, 1);
    stim.begin_clear();
    wait_idle();
    wait_edges(300);

    // Pixel (1, 1), sample 0 in bank 3
    return_wait_case(ATOMIC_ADD, 3, 3, 0, 0, 1, ATOMIC_XCHG, 1000, 10000);
    return_wait_case(ATOMIC_ADD, 3, 3, 0, 0, 0, ATOMIC_XCHG, 1000, RETURN_WAIT_STREAM);

    // Three and five on one sample, other banks and samples
    return_wait_case(ATOMIC_ADD, 5, 0, gen.below(BANK_PIXELS), gen.below(4), 0, ATOMIC_XCHG, 1000, RETURN_WAIT_STREAM);
    return_wait_case(ATOMIC_UMIN, 3, 1, gen.below(BANK_PIXELS), gen.below(4), 0, ATOMIC_XCHG, 1000, RETURN_WAIT_STREAM);
    return_wait_case(ATOMIC_UMIN, 5, 2, gen.below(BANK_PIXELS), gen.below(4), 0, ATOMIC_XCHG, 1000, RETURN_WAIT_STREAM);
    return_wait_case(ATOMIC_XOR, 3, 4, gen.below(BANK_PIXELS), gen.below(4), 0, ATOMIC_XCHG, 1000, RETURN_WAIT_STREAM);
    return_wait_case(ATOMIC_XOR, 5, 5, gen.below(BANK_PIXELS), gen.below(4), 0, ATOMIC_XCHG, 1000, RETURN_WAIT_STREAM);

    // Stream offered in 70% of cycles
    return_wait_case(ATOMIC_ADD, 3, 6, gen.below(BANK_PIXELS), gen.below(4), 0, ATOMIC_XCHG, 700, RETURN_WAIT_STREAM);
    return_wait_case(ATOMIC_XOR, 5, 7, gen.below(BANK_PIXELS), gen.below(4), 0, ATOMIC_XCHG, 700, RETURN_WAIT_STREAM);

    // Commutative streams
    return_wait_case(ATOMIC_ADD, 3, 2, gen.below(BANK_PIXELS), gen.below(4), 0, ATOMIC_UMAX, 1000, RETURN_WAIT_STREAM);
    return_wait_case(ATOMIC_UMIN, 5, 5, gen.below(BANK_PIXELS), gen.below(4), 0, ATOMIC_UMAX, 1000, RETURN_WAIT_STREAM);
    return_wait_case(ATOMIC_XOR, 3, 1, gen.below(BANK_PIXELS), gen.below(4), 0, ATOMIC_ADD, 1000, RETURN_WAIT_STREAM);
    return_wait_case(ATOMIC_UMIN, 5, 6, gen.below(BANK_PIXELS), gen.below(4), 0, ATOMIC_ADD, 1000, RETURN_WAIT_STREAM);

    // Groups among blends and exchanges, with ingress never idle
    return_group_case(6, 300, 4, 4, 4, 0, 2, 0, 8);
    return_group_case(1, 300, 3, 2, 4, 1, 2, 250, 8);
    return_group_case(3, 300, 2, 2, 4, 1, 1, 0, 8);
    return_group_case(5, 300, 2, 2, 2, 1, 0, 500, 8);
    return_group_case(0, 300, 2, 4, 4, 1, 2, 0, 8);

    // Log head exchange behind four-slot groups
    // The last of 14 exchanges waits at the log head while groups of four ADDs come at the bank's
    // return rate. A return hold that any short accumulator may keep starves it, by about two
    // edges a step.
    return_group_case(6, 600, 4, 4, 4, 0, 1, 0, 14);

    // Every bank, short streams
    // Single UMAX returns take each return place as it frees, so the three ADDs get theirs only
    // when the owner's turn wraps from the last requester to the first. Two-slot groups on three
    // pixels, one every step, keep some accumulator short in every cycle, and the exchanges at
    // the log head must still get their turn before the groups end.
    for (int bank = 0; bank < 8; bank++) begin
      return_wait_case(ATOMIC_ADD, 3, bank, gen.below(BANK_PIXELS), gen.below(4), 0, ATOMIC_UMAX, 1000, 200);
      return_group_case(bank, 50, 1, 2, 2, 0, 0, 0, 14, 1);
    end

    $display("bench: return wait: worst %0d edges, limit %0d", return_wait_worst, RETURN_WAIT_LIMIT);
    if (return_wait_worst > RETURN_WAIT_LIMIT) begin
      fail($sformatf("a return waited %0d edges, over %0d", return_wait_worst, RETURN_WAIT_LIMIT));
    end
    stim.end_tile();
    wait_idle();
  endtask

  // TEST: TEXTURE BUS
  task automatic test_texture();
    stim.configure(gen.word(), 0, 1);
    stim.begin_clear();
    tex_mode = TEXTURE_RANDOM;
    tex_permille = 1000;
    wait_edges(200);
    tex_permille = 500;
    wait_edges(300);
    tex_permille = 100;
    wait_edges(200);
    tex_mode = TEXTURE_TOGGLE;
    wait_edges(100);
    tex_mode = TEXTURE_BURST;
    wait_edges(200);
    tex_mode = TEXTURE_RANDOM;
    tex_permille = 0;
    wait_edges(40);
    tex_permille = 700;
    for (int k = 0; k < 200; k++) begin
      stim.send_any(16, 16, 2);
    end
    stim.end_tile();
    wait_idle();
    if (texture_unmatched > 0) begin
      fail($sformatf("%0d beats on tex_out match no recent tex_in beat", texture_unmatched));
    end
    $display("bench: %0d texture beats checked", texture_beats);
    $display("FIGURE texture_latency_cycles %0d", texture_latency_max);
  endtask

  // TEST: SAME-PIXEL HAZARDS
  task automatic test_hazards();
    int gaps [5] = '{1, 2, 3, 5, 8};
    bit [3:0] commutative [9] = '{BLEND_ADD, ATOMIC_ADD, ATOMIC_UMIN, ATOMIC_UMAX, ATOMIC_SMIN, ATOMIC_SMAX,
                                  ATOMIC_AND, ATOMIC_OR, ATOMIC_XOR};
    bit [31:0] first_operand [9] = '{32'h0505_0505, 5, 150, 250, 32'hFFFF_FFFB, 300, 32'h0F0, 32'h101, 32'h55};
    bit [31:0] second_operand [9] = '{32'h0202_0202, 2, 120, 150, 150, 32'hFFFF_FFFF, 32'h3C, 32'h1000, 32'hFF};
    bit [3:0] mixed [6] = '{ATOMIC_ADD, ATOMIC_XCHG, BLEND_ADD, ATOMIC_CAS, ATOMIC_XOR, BLEND_OVER};
    bit [3:0] returning [4] = '{ATOMIC_ADD, ATOMIC_XCHG, ATOMIC_CAS, ATOMIC_SMAX};
    int bank_zero [$];
    bit [15:0] coverage;
    bit [31:0] operand;

    stim.begin_load(LOAD_BEATS);

    // Every ordered pair of opcodes, back to back and then spaced
    for (int pass = 0; pass < 2; pass++) begin
      for (int first = 0; first < 12; first++) begin
        for (int second = 0; second < 12; second++) begin
          int fx;
          int fy;
          bit [15:0] coverage_a;
          bit [15:0] coverage_b;
          fx = gen.below(16);
          fy = gen.below(16);
          coverage_a = stim.random_coverage();
          case ((first + second) % 4)
            0: coverage_b = coverage_a;
            1: coverage_b = 16'hFFFF;
            2: coverage_b = stim.random_coverage();
            default: coverage_b = coverage_a == 16'hFFFF ? 16'h0001 : ~coverage_a;
          endcase
          operand = stim.random_operand();
          void'(stim.send_op(first, fx, fy, coverage_a, operand, gen.below(2)));
          operand = stim.random_operand();
          void'(stim.send_op(second, fx, fy, coverage_b, operand, pass == 0 ? 0 : gaps[(first + second) % 5]));
        end
      end
    end

    // Unequal masks on one pixel: A covers sample 1, B samples 0 and 1
    for (int op = 0; op < 9; op++) begin
      for (int variant = 0; variant < 3; variant++) begin
        int lane;
        int fx;
        int fy;
        lane = (op + variant) % 4;
        fx = gen.below(16);
        fy = gen.below(16);
        void'(stim.send_op(ATOMIC_XCHG, fx, fy, 16'h1 << (4 * lane), commutative[op] == BLEND_ADD ? 32'h6464_6464 : 100));
        void'(stim.send_op(ATOMIC_XCHG, fx, fy, 16'h2 << (4 * lane), commutative[op] == BLEND_ADD ? 32'hC8C8_C8C8 : 200));
        if (variant == 1) begin
          void'(stim.send_op(commutative[op], fx, fy, 16'h3 << (4 * lane), second_operand[op]));
          void'(stim.send_op(commutative[op], fx, fy, 16'h2 << (4 * lane), first_operand[op]));
        end else begin
          void'(stim.send_op(commutative[op], fx, fy, 16'h2 << (4 * lane), first_operand[op]));
          void'(stim.send_op(commutative[op], fx, fy, 16'h3 << (4 * lane), second_operand[op], variant == 2 ? 2 : 0));
        end
      end
    end

    // More returning atomics on one pixel than an entry has return slots
    for (int k = 0; k < 10; k++) begin
      coverage = k % 3 == 0 ? 16'hFFFF : stim.random_coverage();
      void'(stim.send_op(ATOMIC_ADD, 5, 9, coverage, gen.below(100)));
    end
    for (int k = 0; k < 10; k++) begin
      coverage = stim.random_coverage();
      void'(stim.send_op(ATOMIC_UMAX, 5, 9, coverage, gen.word()));
    end

    // Classes alternating on one pixel
    for (int k = 0; k < 24; k++) begin
      coverage = stim.random_coverage();
      operand = gen.word();
      void'(stim.send_op(mixed[k % 6], 11, 2, coverage, operand, k >= 12 ? gen.below(3) : 0));
    end

    // One bank, many pixels
    footprints_in_bank(0, bank_zero);
    for (int k = 0; k < 40; k++) begin
      void'(stim.send_op(k % 2 == 0 ? BLEND_OVER : ATOMIC_XCHG, bank_zero[k % 32] % 16, bank_zero[k % 32] / 16,
                         16'h000F, gen.word()));
    end
    for (int k = 0; k < 40; k++) begin
      void'(stim.send_op(ATOMIC_ADD, bank_zero[(7 * k) % 32] % 16, bank_zero[(7 * k) % 32] / 16, 16'h0003, gen.word()));
    end

    // Long order-dependent runs on one pixel, to fill the log
    for (int k = 0; k < 70; k++) begin
      void'(stim.send_op(k % 2 == 0 ? BLEND_OVER : ATOMIC_XCHG, 3, 3, 16'h0010, gen.word()));
    end
    for (int k = 0; k < 40; k++) begin
      void'(stim.send_op(ATOMIC_CAS, 3, 4, 16'h00F0, gen.word()));
    end

    // The unequal-mask case again, with the pixel's bank out of return space, so A and B meet in
    // one accumulator
    wait_idle();
    for (int op = 0; op < 9; op++) begin
      for (int variant = 0; variant < 2; variant++) begin
        int positions [$];
        int position;
        int lane;
        int fx;
        int fy;
        int bank;
        lane = (op + variant) % 4;
        fx = gen.below(16);
        fy = gen.below(16);
        bank = bank_of(lane_x(fx, lane), lane_y(fy, lane));
        void'(stim.send_op(ATOMIC_XCHG, fx, fy, 16'h1 << (4 * lane), commutative[op] == BLEND_ADD ? 32'h6464_6464 : 100));
        void'(stim.send_op(ATOMIC_XCHG, fx, fy, 16'h2 << (4 * lane), commutative[op] == BLEND_ADD ? 32'hC8C8_C8C8 : 200));
        wait_idle();
        footprints_in_bank(bank, positions);
        ret_stall = 150;
        for (int k = 0; k < 7; k++) begin
          position = positions[gen.below(positions.size())];
          void'(stim.send_op(ATOMIC_ADD, position % 16, position / 16, 16'h0001, 1));
        end
        if (variant == 1) begin
          void'(stim.send_op(commutative[op], fx, fy, 16'h3 << (4 * lane), second_operand[op]));
          void'(stim.send_op(commutative[op], fx, fy, 16'h2 << (4 * lane), first_operand[op]));
        end else begin
          void'(stim.send_op(commutative[op], fx, fy, 16'h2 << (4 * lane), first_operand[op]));
          void'(stim.send_op(commutative[op], fx, fy, 16'h3 << (4 * lane), second_operand[op]));
        end
        void'(stim.send_op(commutative[op], fx, fy, 16'h1 << (4 * lane), first_operand[op]));
        wait_idle();
      end
    end

    // Contention on the pixels of one bank, every bank in every style
    for (int round = 0; round < 24; round++) begin
      contention_round(round % 8, round / 8, 60);
    end

    // A pixel held in the window with a long order-dependent run behind it, to fill the log
    for (int bank = 0; bank < 8; bank++) begin
      int positions [$];
      int position;
      footprints_in_bank(bank, positions);
      position = positions[gen.below(positions.size())];
      for (int k = 0; k < 16; k++) begin
        void'(stim.send_op(ATOMIC_ADD, position % 16, position / 16, 16'h0001 << (k % 4), 1));
      end
      for (int k = 0; k < 80; k++) begin
        bit [15:0] coverage;
        coverage = gen.word();
        coverage = coverage & 16'h000F;
        coverage = coverage == 0 ? 16'h0001 : coverage;
        void'(stim.send_op(k % 9 == 4 ? ATOMIC_CAS : BLEND_OVER, position % 16, position / 16, coverage, gen.word()));
      end
      wait_idle();
    end

    // Lowest covered sample in each lane, full and partial
    for (int lane = 0; lane < 4; lane++) begin
      for (int k = 0; k < 8; k++) begin
        bit [15:0] coverage;
        coverage = gen.word();
        coverage = (coverage | (16'h1 << (4 * lane + k % 4))) & (16'hFFFF << (4 * lane + k % 4));
        if (lane == 0 && k == 0) begin
          coverage = 16'hFFFF;
        end
        void'(stim.send_placed(returning[k % 4], coverage, 16, 16, 1));
      end
    end

    stim.end_tile();
    wait_idle();

    // Every commutative opcode combining in every bank
    stim.begin_load(LOAD_BEATS);
    for (int bank = 0; bank < 8; bank++) begin
      combine_sweep(bank, 12);
    end

    // The log one word short of full in two banks, drained in sample mode
    stim.configure(gen.word(), 1, 1);
    stim.begin_load(LOAD_BEATS);
    log_to_room(0);
    log_to_room(5);
    stim.end_tile();
    wait_idle();
    if (monitor_bound && log_limit_count == 0) begin
      fail("no compare-and-swap reached match with the log one word short of full");
    end
  endtask

  // TEST: HELD READ
  // Returning adds on distinct pixels of one bank outrun its return credits, so the window fills
  // and each later op waits in match for an entry to free. A source-over on the pixel of an
  // earlier add follows the add at a swept position. Where that add's entry frees while the
  // source-over waits in match, the source-over's first read came before the add's write, and
  // where it frees while the op ahead waits, that op takes the entry and the source-over finds
  // none. The sweep gives both orders.
  localparam int HELD_BURST = 20;

  task automatic held_read_round(int bank, int position, int behind, int hold);
    int taken [$];
    int pixels [$];
    int target;
    bit [15:0] over_coverage;
    bit [31:0] over_operand;
    for (int k = 0; k < HELD_BURST; k++) begin
      pixels.push_back(pick_position(bank, 0, taken));
    end
    target = pixels[position - behind];
    over_coverage = 16'(gen.range(1, 15));
    over_operand = gen.word();
    over_operand[31:24] = 8'(gen.below(200));

    // Start from an idle bank, so the sweep sets the phase
    wait_idle();
    wait_edges(20);
    ret_stall = hold;

    for (int k = 0; k < HELD_BURST; k++) begin
      bit [15:0] coverage;
      coverage = k == position - behind ? 16'h000F : 16'(gen.range(1, 15));
      void'(stim.send_op(ATOMIC_ADD, pixels[k] % 16, pixels[k] / 16, coverage, gen.word() | 32'h0101_0101));
      if (k == position) begin
        void'(stim.send_op(BLEND_OVER, target % 16, target / 16, over_coverage, over_operand));
      end
    end

    // The source-over's result, returned by an OR of zero
    void'(stim.send_op(ATOMIC_OR, target % 16, target / 16, over_coverage, 32'h0000_0000));
  endtask

  task automatic test_held_read();
    int round;
    stim.configure(gen.word(), 1, 1);
    stim.begin_load(LOAD_BEATS);

    round = 0;
    for (int position = 12; position < HELD_BURST; position++) begin
      for (int behind = 4; behind <= 7; behind++) begin
        held_read_round(round % 8, position, behind, 0);
        round++;
      end
    end

    // ret_ready held low through the burst. No bank waits on it, but once the return path holds
    // its 16 beats the next returning add waits inside the design, with everything behind it,
    // until the returns are released.
    for (int position = 13; position <= 16; position++) begin
      for (int behind = 4; behind <= 6; behind++) begin
        held_read_round(round % 8, position, behind, 40);
        round++;
      end
    end
    stim.end_tile();
    wait_idle();

    if (monitor_bound) begin
      if (held_read_count == 0) begin
        fail("no op was held in match across its pixel's last write while that pixel's entry freed");
      end
      if (freed_ahead_count == 0) begin
        fail("no op waited in match on a full window while the next op's entry freed");
      end
    end else begin
      $display("bench: no bank monitor in this build, so the held-read orders are not counted");
    end
  endtask

  // TEST: EMPTY-COVERAGE ATOMICS
  task automatic test_empty();
    bit [3:0] opcode;
    bit [15:0] coverage;
    stim.configure(32'h0000_0100, 1, 1);
    stim.begin_clear();

    // More empty atomics than return slots, then one that returns
    for (int k = 0; k < 2 * RETURN_SLOTS; k++) begin
      void'(stim.send_placed(ATOMIC_ADD + k % 10, 16'h0000));
    end
    void'(stim.send_op(ATOMIC_ADD, 4, 4, 16'h0001, 7));
    wait_idle();

    // Returns held back: empty atomics must still pass while slots remain
    wait_edges(20);
    ret_stall = 100000;
    for (int k = 0; k < 12; k++) begin
      void'(stim.send_op(ATOMIC_ADD, k, 1, 16'hFFFF, 1));
    end
    for (int k = 0; k < 2 * RETURN_SLOTS; k++) begin
      void'(stim.send_placed(ATOMIC_ADD + k % 10, 16'h0000));
    end
    void'(stim.send_op(ATOMIC_XCHG, 9, 9, 16'h0100, 77));
    wait_edges(400);
    if (stim.frag_queue.size() > 0 || frag_offered) begin
      fail($sformatf("with 13 returns held, %0d packets still wait, so empty atomics hold return slots",
                     stim.frag_queue.size() + frag_offered));
    end
    ret_stall = 0;
    wait_idle();

    // Empty and returning atomics interleaved on one pixel
    for (int k = 0; k < 60; k++) begin
      opcode = ATOMIC_ADD + gen.below(10);
      coverage = k % 2 == 0 ? 16'h0000 : stim.random_coverage();
      void'(stim.send_op(opcode, 7, 7, coverage, gen.word()));
    end
    for (int k = 0; k < 8; k++) begin
      opcode = gen.below(2);
      void'(stim.send_op(opcode, 7, 7, 16'h0000, gen.word()));
    end
    stim.end_tile();
    wait_idle();
  endtask

  // TEST: TILE CLEAR, LOAD AND DRAIN
  task automatic test_tiles();
    // Clear, average mode
    stim.configure(32'h1020_3040, 0, 1);
    stim.begin_clear();
    repeat (40) stim.send_any();
    stim.end_tile();

    // Keep, sample mode
    stim.configure(32'hDEAD_BEEF, 1, 1);
    stim.begin_keep();
    repeat (40) stim.send_any();
    stim.end_tile();
    wait_idle();

    // Load with gaps, beats offered before the load begin is taken
    load_permille = 500;
    stim.begin_load(LOAD_BEATS, 30, 1);
    repeat (30) stim.send_any();
    stim.end_tile();
    wait_idle();

    // Early load_last, part way through a pixel
    stim.configure(32'h5555_AAAA, 0, 1);
    stim.begin_clear();
    stim.begin_load(138);
    repeat (30) stim.send_any();
    stim.end_tile();

    // A beat offered after an early load_last must wait for the next load begin
    wait_idle();
    load_stray = 1;
    wait_edges(40);
    load_stray = 0;

    // Load ended by its first beat
    load_permille = 1000;
    stim.begin_load(1);
    stim.end_tile();
    wait_idle();

    // Resolve mode changed directly after a tile end while the writeback is held
    stim.configure(32'h0102_0304, 0, 1);
    stim.begin_clear();
    repeat (20) stim.send_any();
    wait_sent();
    wb_stall = 400;
    stim.end_tile();
    stim.configure(32'hF0E0_D0C0, 1, 1);
    stim.begin_clear();
    repeat (20) stim.send_any();
    stim.end_tile();
    wait_idle();
    wb_stall = 300;
    stim.end_tile();
    stim.configure(32'h7777_7777, 0, 1);
    stim.end_tile();
    wait_idle();

    // The next tile's clear behind a slowly leaving writeback
    wb_permille = 200;
    stim.end_tile();
    stim.configure(32'h2468_ACE0, 0, 1);
    stim.begin_clear();
    repeat (30) stim.send_any();
    stim.end_tile();
    wait_idle();
    wb_permille = 1000;

    // Tile ends back to back, random writeback readiness
    wb_permille = 500;
    load_permille = 700;
    stim.begin_load(LOAD_BEATS);
    stim.end_tile();
    stim.end_tile();
    repeat (20) stim.send_any();
    stim.end_tile();
    wait_idle();
    wb_permille = 1000;
  endtask

  // TEST: BACK-PRESSURE
  task automatic test_backpressure();
    withdraw_permille = 150;
    stim.configure(32'h0000_0000, 0, 1);
    stim.begin_clear();

    // Random readiness on both outputs
    ret_permille = 300;
    wb_permille = 400;
    for (int k = 0; k < 450; k++) begin
      if (k % 150 == 149) begin
        stim.end_tile();
      end
      stim.send_any_of(gen.chance(700) ? ATOMIC_ADD + gen.below(10) : gen.below(2), 4, 2);
    end
    wait_idle();

    // Long return stall
    ret_permille = 1000;
    wb_permille = 1000;
    ret_stall = 700;
    for (int k = 0; k < 100; k++) begin
      stim.send_any_of(ATOMIC_ADD + gen.below(10));
    end
    wait_idle();

    // Long writeback stall with the next tile waiting
    wait_edges(2);
    wb_stall = 800;
    stim.end_tile();
    stim.begin_clear();
    for (int k = 0; k < 50; k++) begin
      stim.send_any_of(ATOMIC_ADD + gen.below(10));
    end
    stim.end_tile();
    wait_idle();

    // Alternating readiness
    ret_toggle = 1;
    wb_toggle = 1;
    for (int k = 0; k < 200; k++) begin
      stim.send_any(8, 8);
    end
    stim.end_tile();
    wait_idle();
    ret_toggle = 0;
    wb_toggle = 0;

    // Rare readiness
    ret_permille = 100;
    wb_permille = 100;
    for (int k = 0; k < 150; k++) begin
      stim.send_any();
    end
    stim.end_tile();
    wait_idle();
    ret_permille = 1000;
    wb_permille = 1000;
    withdraw_permille = 0;
  endtask

  // TEST: MALFORMED PACKETS
  task automatic test_malformed();
    stim.configure(32'h0000_1000, 1, 1);
    stim.begin_clear();

    // Reserved opcodes, then a real atomic on the same pixel
    for (int opcode = 12; opcode < 16; opcode++) begin
      stim.send_raw(opcode, 2, 3, 16'hFFFF, gen.word());
      void'(stim.send_op(ATOMIC_ADD, 2, 3, 16'hFFFF, 1));
    end

    // Compare-and-swap without its extension
    stim.send_raw(ATOMIC_CAS, 4, 5, 16'hFFFF, 32'h1234_5678);
    stim.send_raw(ATOMIC_CAS, 4, 5, 16'h00FF, 32'h0000_0000, 3);
    void'(stim.send_op(ATOMIC_CAS, 4, 5, 16'hFFFF, 32'h0000_2222));

    // Extensions followed by something other than a compare-and-swap
    stim.send(extension_packet(32'h0000_1000));
    void'(stim.send_op(ATOMIC_ADD, 6, 6, 16'hFFFF, 3));
    stim.send_raw(ATOMIC_CAS, 6, 6, 16'hFFFF, 32'hAAAA_0000);
    stim.send(extension_packet(32'h0000_1000));
    stim.configure(32'h0000_1000, 1, 1);
    stim.send_raw(ATOMIC_CAS, 6, 7, 16'hFFFF, 32'hAAAA_0001);
    stim.send(extension_packet(32'h0000_1000));
    stim.begin_keep();
    stim.send_raw(ATOMIC_CAS, 6, 8, 16'hFFFF, 32'hAAAA_0002);
    stim.send(extension_packet(32'h0000_1000));
    stim.send_raw(13, 6, 9, 16'hFFFF, 32'hAAAA_0003);
    stim.send_raw(ATOMIC_CAS, 6, 9, 16'hFFFF, 32'hAAAA_0004);
    stim.send(extension_packet(32'h0000_1000));
    stim.send_raw(BLEND_ADD, 6, 10, 16'hFFFF, 32'h0101_0101);
    stim.send_raw(ATOMIC_CAS, 6, 10, 16'hFFFF, 32'hAAAA_0005);
    stim.send(extension_packet(32'h0000_1000));
    stim.send_raw(ATOMIC_CAS, 6, 11, 16'h0000, 32'hAAAA_0006);
    stim.send_raw(ATOMIC_CAS, 6, 11, 16'hFFFF, 32'hAAAA_0007);

    // Two extensions in a row: the second compare value is used
    stim.send(extension_packet(32'h0000_9999));
    stim.send(extension_packet(32'h0000_1000));
    stim.send_raw(ATOMIC_CAS, 7, 1, 16'hFFFF, 32'hBBBB_0000);
    stim.send(extension_packet(32'h0000_1000));
    stim.send(extension_packet(32'h0000_9999), 4);
    stim.send_raw(ATOMIC_CAS, 7, 2, 16'hFFFF, 32'hBBBB_0001, 5);

    // Blends while blend enable is 0
    stim.configure(32'h0000_1000, 1, 0);
    for (int k = 0; k < 16; k++) begin
      stim.send_raw(k % 2, k, 12, 16'hFFFF, 32'h4040_4040);
      if (k % 4 == 0) begin
        void'(stim.send_op(ATOMIC_ADD, k, 12, 16'h000F, 1));
      end
    end
    stim.configure(32'h0000_1000, 1, 1);
    for (int k = 0; k < 16; k++) begin
      stim.send_raw(k % 2, k, 13, 16'hFFFF, 32'h4040_4040);
    end

    // Reserved bits set in every kind
    for (int k = 0; k < 60; k++) begin
      bit [95:0] packet;
      case (k % 6)
        0: packet = extension_packet(stim.hint(k % 16, 14, 16'hFFFF));
        1: packet = fragment_packet(ATOMIC_CAS, k % 16, 14, 16'hFFFF, gen.word(), stim.next_tag());
        2: packet = config_packet(32'h0000_1000, k % 12 == 2, 1);
        3: packet = tile_packet(BEGIN_KEEP);
        default: begin
          bit [3:0] opcode;
          bit [15:0] coverage;
          opcode = stim.random_opcode();
          coverage = stim.random_coverage();
          packet = fragment_packet(opcode, k % 16, 14, coverage, gen.word(), stim.next_tag());
        end
      endcase
      stim.send(with_reserved(packet, gen.packet_noise()));
    end
    stim.configure(32'h0000_1000, 1, 1);
    stim.end_tile();
    wait_idle();
  endtask

  // TEST: RESET
  bit background = 0;

  initial begin
    forever begin
      @(negedge clk);
      if (background && stim.frag_queue.size() < 4) begin
        stim.send_random_packet(gen.chance(300), 1, 0);
      end
    end
  end

  task automatic test_reset();
    tex_permille = 600;

    // Settle a known tile and a configuration away from the reset values
    stim.configure(32'h0A0B_0C0D, 0, 1);
    stim.begin_clear();
    repeat (60) stim.send_any();
    stim.configure(32'h1111_1111, 1, 0);
    stim.end_tile();
    wait_idle();
    wait_edges(20);

    // Reset alone at the minimum length, an atomic in the first cycle after release, then the
    // kept contents in average mode with blends enabled and a clear to zero
    request_reset(8, 0, 1);
    wait_idle();
    stim.send_raw(BLEND_ADD, 1, 1, 16'hFFFF, 32'h0101_0101);
    stim.end_tile();
    stim.begin_clear();
    stim.end_tile();
    wait_idle();

    // Reset in mid-traffic with outputs ready at random
    ret_permille = 600;
    wb_permille = 600;
    for (int round = 0; round < 3; round++) begin
      background = 1;
      wait_edges(gen.range(60, 200));
      request_reset(8, 1, 0);
      wait_edges(gen.range(20, 60));
      background = 0;
      wait_idle();
    end

    // Reset during a load phase
    load_permille = 400;
    stim.begin_clear();
    stim.begin_load(LOAD_BEATS);
    wait_edges(200);
    request_reset(8, 1, 1);
    wait_idle();
    load_permille = 1000;

    // Reset during a clear
    stim.configure(32'h3333_3333, 0, 1);
    stim.begin_clear();
    wait_edges(40);
    request_reset(8, 0, 1);
    wait_idle();

    // Reset during a drain and writeback
    stim.begin_clear();
    repeat (30) stim.send_any();
    stim.end_tile();
    wait_sent();
    wait_edges(gen.range(10, 120));
    request_reset(8, 0, 0);
    wait_idle();

    // Minimum-length resets close together under traffic, then a long one
    background = 1;
    request_reset(8, 1, 0);
    wait_edges(3);
    request_reset(8, 1, 0);
    wait_edges(gen.range(30, 80));
    request_reset(25, 1, 0);
    wait_edges(50);
    background = 0;
    wait_idle();

    // Known contents again
    ret_permille = 1000;
    wb_permille = 1000;
    stim.configure(32'h0F0F_0F0F, 0, 1);
    stim.begin_clear();
    repeat (60) stim.send_any();
    stim.end_tile();
    wait_idle();
  endtask

  // TEST: RANDOM STRESS
  task automatic test_random();
    int start;
    start = edge_count;
    stim.configure(gen.word(), 0, 1);
    stim.begin_clear();
    while (edge_count < start + 3500) begin
      int choice;
      choice = gen.below(1000);
      if (choice < 450) begin
        repeat (gen.range(1, 12)) stim.send_random_packet(gen.chance(400), 0, 0);
      end else if (choice < 600) begin
        stim.send_random_packet(gen.chance(400), 1, 1);
      end else if (choice < 660) begin
        case (gen.below(3))
          0: stim.begin_clear();
          1: stim.begin_keep();
          default: stim.begin_load(gen.chance(500) ? gen.range(1, 200) : LOAD_BEATS);
        endcase
        repeat (gen.range(5, 40)) stim.send_random_packet(gen.chance(300), 0, 0);
        stim.end_tile();
      end else if (choice < 740) begin
        case (gen.below(5))
          0: ret_permille = 1000;
          1: ret_permille = gen.range(50, 900);
          2: ret_stall = gen.range(20, 400);
          3: wb_stall = gen.range(20, 400);
          default: wb_permille = gen.range(100, 1000);
        endcase
        ret_toggle = gen.chance(100);
        wb_toggle = gen.chance(100);
      end else if (choice < 820) begin
        frag_permille = gen.chance(500) ? 1000 : gen.range(200, 1000);
        withdraw_permille = gen.chance(500) ? 0 : gen.range(20, 300);
        load_permille = gen.range(300, 1000);
        tex_permille = gen.below(1001);
      end else if (choice < 826) begin
        int length;
        bit stray_load;
        wait_edges(gen.range(1, 30));
        length = gen.range(8, 12);
        stray_load = gen.chance(500);
        request_reset(length, stray_load, gen.chance(500));
      end else if (choice < 850) begin
        int bank;
        wait_idle();
        bank = gen.below(8);
        contention_round(bank, gen.below(3), gen.range(10, 60));
      end else if (choice < 870) begin
        wait_idle();
      end else begin
        wait_edges(gen.range(1, 40));
      end
      while (stim.frag_queue.size() >= 10) begin
        @(negedge clk);
      end
    end
    ret_permille = 1000;
    wb_permille = 1000;
    ret_toggle = 0;
    wb_toggle = 0;
    frag_permille = 1000;
    withdraw_permille = 0;
    stim.end_tile();
    wait_idle();

    // Combining under return pressure in two banks, from known contents
    stim.begin_load(LOAD_BEATS);
    repeat (2) combine_sweep(gen.below(8), gen.range(8, 16));
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($test$plusargs("trace")) begin
      trace = 1;
    end
    stim = new(64'(seed) * 64'd1000003 + 64'd11);
    gen = stim.gen;
    policy = new(64'(seed) * 64'd7919 + 64'd5);
    if (model.self_test() != "") begin
      fail($sformatf("testbench model self test: %s", model.self_test()));
    end

    // Power-up reset, released between two edges
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    while (!judging || reset_low || edge_count < reset_release + 4) begin
      @(posedge clk);
      #(period_ns * 0.1);
    end
    @(negedge clk);

    case (test_name)
      "workload": test_workload();
      "atomics": begin
        test_atomics();
        test_return_wait();
      end
      "return_wait": test_return_wait();
      "texture": test_texture();
      "hazards": test_hazards();
      "empty": test_empty();
      "tiles": test_tiles();
      "backpressure": test_backpressure();
      "malformed": begin
        test_malformed();
        test_empty();
      end
      "reset": test_reset();
      "random": test_random();
      "held_read": test_held_read();
      default: end_run($sformatf("unknown test %s", test_name));
    endcase

    // Quiet tail: nothing may leave once every expected beat has
    ret_permille = 1000;
    wb_permille = 1000;
    ret_stall = 0;
    wb_stall = 0;
    ret_toggle = 0;
    wb_toggle = 0;
    wait_idle();
    wait_edges(64);
    if (work_pending()) begin
      end_run($sformatf("work left at the end: %s", pending_text()));
    end
    end_run("");
  end

endmodule
