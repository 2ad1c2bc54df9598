// Idle bench that gives the activity of both levels for the idle power figure.
module rop_idle_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rop_tb_pkg::*;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         frag_valid = 1'b0;
  logic [95:0]  frag_data = '0;
  wire          frag_ready;
  wire          ret_valid;
  logic         ret_ready = 1'b1;
  wire  [47:0]  ret_data;
  wire          wb_valid;
  logic         wb_ready = 1'b1;
  wire          wb_last;
  wire  [255:0] wb_data;
  logic         load_valid = 1'b0;
  wire          load_ready;
  logic         load_last = 1'b0;
  logic [255:0] load_data = '0;
  logic         tex_in_valid = 1'b0;
  logic [255:0] tex_in_data = '0;
  wire          tex_out_valid;
  wire  [255:0] tex_out_data;
  wire  [35:0]  scan_out;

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
    .scan_en       (1'b0),
    .scan_in       (36'd0),
    .scan_out      (scan_out)
  );

  // RUN SETTINGS
  // The activity window opens on rising edge window_cycle, at window_cycle * period_ps from the
  // start, and closes idle_cycles edges later when the run ends.
  function automatic int plusarg_or(string name, int fallback);
    int value;
    return $value$plusargs({name, "=%d"}, value) ? value : fallback;
  endfunction

  int  period_ps = plusarg_or("period_ps", 889);
  int  window_cycle = plusarg_or("window_cycle", 512);
  int  idle_cycles = plusarg_or("idle_cycles", 2000);
  real period_ns = period_ps / 1000.0;
  int  reset_edges = 16;
  int  errors = 0;

  // CLOCK
  // Rising edges fall on whole periods from time 0. Both phases are whole picoseconds, because
  // half of 889 ps would be rounded and stretch every period by 1 ps.
  initial begin
    int high_ps;
    high_ps = period_ps / 2;
    forever begin
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
      #((period_ps - high_ps) * 1ps);
    end
  end

  // PACKETS
  // Called a quarter period after an edge. frag_ready comes from a flop, so once it is 1 there the
  // next edge takes the packet.
  task automatic send(bit [95:0] packet);
    while (frag_ready !== 1'b1) begin
      @(posedge clk);
      #(period_ns / 4.0);
    end
    frag_data = packet;
    frag_valid = 1'b1;
    @(posedge clk);
    #(period_ns / 4.0);
    frag_valid = 1'b0;
    frag_data = '0;
  endtask

  // IDLE CHECK
  task automatic check_idle(int cycle);
    if ({frag_ready, load_ready, ret_valid, wb_valid, tex_out_valid} !== 5'b10000) begin
      $display("IDLE FAIL cycle %0d: frag_ready %b load_ready %b ret_valid %b wb_valid %b tex_out_valid %b",
               cycle, frag_ready, load_ready, ret_valid, wb_valid, tex_out_valid);
      errors++;
    end
  endtask

  initial begin
    #(period_ns / 4.0);

    // RESET
    repeat (reset_edges) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;

    // TILE MODE
    send(config_packet(32'd0, 1'b0, 1'b1));
    send(tile_packet(BEGIN_KEEP));

    // IDLE WINDOW
    // Both packets must have passed every stage and returned their credits well before the
    // window opens.
    if ($realtime + 100 * period_ns > window_cycle * period_ns) begin
      $error("IDLE FAIL: the tile mode was set at %0.3f ns, too late for a window at cycle %0d",
             $realtime, window_cycle);
      $finish;
    end
    while ($realtime < window_cycle * period_ns) begin
      @(posedge clk);
      #(period_ns / 4.0);
    end
    $display("IDLE window from %0.3f ns, %0d cycles of %0d ps", window_cycle * period_ns, idle_cycles,
             period_ps);
    for (int cycle = 0; cycle < idle_cycles; cycle++) begin
      check_idle(cycle);
      @(posedge clk);
      if (cycle < idle_cycles - 1) begin
        #(period_ns / 4.0);
      end
    end

    if (errors == 0) begin
      $display("IDLE PASS: %0d cycles", idle_cycles);
    end else begin
      $error("IDLE FAIL: %0d cycles not idle", errors);
    end
    $finish;
  end

endmodule
