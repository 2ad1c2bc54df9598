// Merge window: match, combining, entry allocation and the execute scheduler.
module rop_merge_window #(
  parameter int MERGE_DEPTH = 6,
  parameter int RETURN_QUEUE_DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // OP ENTERING MATCH
  input  logic             candidate_valid,
  input  logic [95:0]      candidate_op,
  output logic             advance,
  output logic             match_valid,
  output logic [6:0]       match_pixel,
  output logic             drain_pending,
  output logic             window_empty,
  input  logic             drain_done,

  // LOG
  output logic             append_valid,
  output logic [3:0]       append_opcode,
  output logic [3:0]       append_entry,
  output logic [3:0]       append_mask,
  output logic             append_return,
  output logic [15:0]      append_tag,
  output logic [31:0]      append_operand,
  output logic [31:0]      append_compare,
  output logic             head_issue,
  input  logic             head_ready,
  input  logic [3:0]       head_opcode,
  input  logic [3:0]       head_entry,
  input  logic [3:0]       head_mask,
  input  logic             head_return,
  input  logic [15:0]      head_tag,
  input  logic [31:0]      head_operand,
  input  logic [31:0]      head_compare,
  input  logic             log_room,
  input  logic             log_second_word_pending,

  // EXECUTE STAGE STATE
  input  logic [2:0]       return_queue_next_count,
  input  logic             exec_valid,
  input  logic [3:0]       exec_entry,
  input  logic             result_valid,
  input  logic [3:0]       result_entry,
  input  logic [127:0]     result_value,
  input  logic [127:0]     sram_data,

  // EXECUTE COMMAND
  output logic             issue_valid,
  output logic [3:0]       issue_entry,
  output logic [6:0]       issue_pixel,
  output logic [3:0]       issue_opcode,
  output logic [3:0]       issue_mask,
  output logic [127:0]     issue_operand,
  output logic [31:0]      issue_compare,
  output logic [3:0]       issue_slot_valid,
  output logic [3:0][15:0] issue_slot_tag,
  output logic [3:0][1:0]  issue_slot_sample,
  output logic [3:0]       issue_slot_prefix_valid,
  output logic [3:0][31:0] issue_slot_prefix,
  output logic             issue_forward,
  output logic             issue_from_sram,
  output logic [127:0]     issue_preselect
);

  import rop_pkg::*;

  localparam int ENTRIES = MERGE_DEPTH;
  localparam int REQUESTERS = MERGE_DEPTH + 1;
  localparam int HEAD = MERGE_DEPTH;

  function automatic logic [1:0] lowest_sample(input logic [3:0] mask);
    if (mask[0]) begin
      return 2'd0;
    end else if (mask[1]) begin
      return 2'd1;
    end else if (mask[2]) begin
      return 2'd2;
    end else if (mask[3]) begin
      return 2'd3;
    end
    return 2'd0;
  endfunction

  // MATCH REGISTER
  logic        match_valid_q;
  logic [95:0] match_op_q;

  // WINDOW ENTRIES
  logic [ENTRIES-1:0] valid_q;
  logic [127:0]       value_q [ENTRIES];
  logic [ENTRIES-1:0] acc_pending_q;
  logic [3:0]         slot_valid_q [ENTRIES];
  logic [6:0]         log_count_q [ENTRIES];

  // Each entry's registers stand in its own block on its gated clock (ENTRY DATA); these arrays
  // only gather their outputs.
  logic [6:0]         pixel_q [ENTRIES];
  logic [3:0]         acc_opcode_q [ENTRIES];
  logic [3:0]         acc_mask_q [ENTRIES];
  logic [127:0]       acc_q [ENTRIES];
  logic [3:0][15:0]   slot_tag_q [ENTRIES];
  logic [3:0][1:0]    slot_sample_q [ENTRIES];
  logic [3:0]         slot_prefix_valid_q [ENTRIES];
  logic [3:0][31:0]   slot_prefix_q [ENTRIES];

  logic               allocated_valid_q;  // an entry was allocated at the last edge
  logic [ENTRIES-1:0] allocated_q;
  logic [ENTRIES-1:0] free_q;             // lowest free entry, one-hot
  logic               window_room_q;
  logic [3:0]         pointer_q;          // round-robin start

  // MATCH DECODE
  logic [3:0]  m_opcode;
  logic [6:0]  m_pixel;
  logic [3:0]  m_mask;
  logic        m_return;
  logic [15:0] m_tag;
  logic [31:0] m_operand;
  logic [31:0] m_compare;
  logic        m_drain;
  logic        m_drop;
  logic        m_ordered;
  logic        m_go;

  assign m_opcode = match_op_q[OPW_OPCODE_LSB +: 4];
  assign m_pixel = match_op_q[OPW_PIXEL_LSB +: 7];
  assign m_mask = match_op_q[OPW_MASK_LSB +: 4];
  assign m_return = match_op_q[OPW_RETURN_BIT];
  assign m_tag = match_op_q[OPW_TAG_LSB +: 16];
  assign m_operand = match_op_q[OPW_OPERAND_LSB +: 32];
  assign m_compare = match_op_q[OPW_COMPARE_LSB +: 32];

  assign m_drain = m_opcode == OP_DRAIN;
  assign m_drop = m_opcode > OP_DRAIN;
  assign m_ordered = (m_opcode == OP_BLEND_OVER) || (m_opcode == OP_XCHG) || (m_opcode == OP_CAS);

  // ADVANCE
  // Built from registers only, because it steers the data SRAM read address.
  assign advance = !match_valid_q || (m_drain ? drain_done : (window_room_q && log_room && !log_second_word_pending));
  assign m_go = match_valid_q && advance && !m_drain && !m_drop;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      match_valid_q <= 1'b0;
    end else if (advance) begin
      match_valid_q <= candidate_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && candidate_valid) begin
      match_op_q <= candidate_op;
    end
  end

  assign match_valid = match_valid_q;
  assign match_pixel = m_pixel;
  assign drain_pending = match_valid_q && m_drain;
  assign window_empty = valid_q == '0;

  // PIXEL COMPARE AND HIT SELECT
  // The pixel compare is made in the cycle before match, against each entry's pixel as it will
  // stand at the match edge, so only the registered result and the valid bit remain in match.
  logic [ENTRIES-1:0] pixel_match_q;
  logic [ENTRIES-1:0] pixel_match_next;
  logic [6:0]         next_pixel;
  logic               next_same_pixel;
  logic [ENTRIES-1:0] hit;
  logic               any_hit;
  logic [3:0]         hit_index;
  logic               hit_acc_pending;
  logic               hit_log_busy;
  logic [3:0]         hit_acc_opcode;
  logic [3:0]         hit_acc_mask;
  logic [127:0]       hit_acc;
  logic [3:0]         hit_slot_valid;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      hit[i] = valid_q[i] && pixel_match_q[i];
    end
  end

  assign any_hit = hit != '0;

  always_comb begin
    hit_index = '0;
    hit_acc_pending = 1'b0;
    hit_log_busy = 1'b0;
    hit_acc_opcode = '0;
    hit_acc_mask = '0;
    hit_acc = '0;
    hit_slot_valid = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      hit_index = hit_index | ({4{hit[i]}} & 4'(i));
      hit_acc_pending = hit_acc_pending | (hit[i] && acc_pending_q[i]);
      hit_log_busy = hit_log_busy | (hit[i] && (log_count_q[i] != '0));
      hit_acc_opcode = hit_acc_opcode | ({4{hit[i]}} & acc_opcode_q[i]);
      hit_acc_mask = hit_acc_mask | ({4{hit[i]}} & acc_mask_q[i]);
      hit_acc = hit_acc | ({128{hit[i]}} & acc_q[i]);
      hit_slot_valid = hit_slot_valid | ({4{hit[i]}} & slot_valid_q[i]);
    end
  end

  // FREE ENTRY FOR ALLOCATION
  logic [ENTRIES-1:0] allocate_onehot;
  logic [3:0]         allocate_index;

  always_comb begin
    allocate_onehot = '0;
    allocate_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!valid_q[i]) begin
        allocate_onehot = '0;
        allocate_onehot[i] = 1'b1;
        allocate_index = 4'(i);
      end
    end
  end

  // RETURN SPACE
  // Return slots fill from the lowest, so a slot vector is a thermometer count and is checked
  // against registered space flags (space_q[k] means at least k + 1 free places in this cycle).
  logic [3:0] space_q;

  function automatic logic return_space(input logic [3:0] space, input logic [3:0] needed);
    return (needed & ~space) == 4'h0;
  endfunction

  // EXECUTE SCHEDULER
  logic [REQUESTERS-1:0] request;
  logic [REQUESTERS-1:0] grant;
  logic [3:0]            grant_index;
  logic                  grant_any;
  logic [ENTRIES-1:0]    grant_entry;
  logic [ENTRIES-1:0]    head_onehot;
  logic                  head_blocked;
  logic                  head_request;
  logic [ENTRIES-1:0]    exec_onehot;
  logic [ENTRIES-1:0]    result_onehot;

  // RETURN ORDER
  // A requester that needs return places and lacks them is short. One short requester at a time
  // owns the places that the queue frees: while it waits, every other requester that needs a
  // place waits too (accumulators, the log head and the direct path), and work that needs none
  // goes on. The owner is released when it is granted, and the next one is taken round robin
  // among the short requesters, so a requester that needs more places than others cannot be
  // passed for ever, and neither can one that needs fewer. Built from registers only.
  logic [REQUESTERS-1:0] needs_place;
  logic [REQUESTERS-1:0] base_request;
  logic [REQUESTERS-1:0] return_short;
  logic [REQUESTERS-1:0] owner_q;
  logic                  owner_valid_q;
  logic [3:0]            owner_start_q;
  logic [REQUESTERS-1:0] owner_next;
  logic [3:0]            owner_next_index;
  logic                  owner_found;
  logic                  owner_release;

  // The head waits while its pixel still has an older accumulator to execute.
  assign head_blocked = (acc_pending_q & head_onehot) != '0;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      head_onehot[i] = head_entry == 4'(i);
      exec_onehot[i] = exec_valid && (exec_entry == 4'(i));
      result_onehot[i] = result_valid && (result_entry == 4'(i));
      needs_place[i] = slot_valid_q[i] != '0;
      base_request[i] = acc_pending_q[i] && return_space(space_q, slot_valid_q[i]);
      return_short[i] = acc_pending_q[i] && !return_space(space_q, slot_valid_q[i]);
    end
    needs_place[HEAD] = head_return;
    base_request[HEAD] = head_ready && !head_blocked && return_space(space_q, {3'b000, head_return});
    return_short[HEAD] = head_ready && !head_blocked && !return_space(space_q, {3'b000, head_return});
  end

  always_comb begin
    request = base_request & ~(owner_valid_q ? (needs_place & ~owner_q) : '0);
  end

  assign head_request = request[HEAD];

  // NEXT OWNER
  always_comb begin
    owner_next = '0;
    owner_next_index = '0;
    owner_found = 1'b0;
    for (int k = 0; k < REQUESTERS; k++) begin
      if (!owner_found && return_short[k] && (4'(k) >= owner_start_q)) begin
        owner_next[k] = 1'b1;
        owner_next_index = 4'(k);
        owner_found = 1'b1;
      end
    end
    for (int k = 0; k < REQUESTERS; k++) begin
      if (!owner_found && return_short[k]) begin
        owner_next[k] = 1'b1;
        owner_next_index = 4'(k);
        owner_found = 1'b1;
      end
    end
  end

  always_comb begin
    logic found;

    grant = '0;
    grant_index = '0;
    found = 1'b0;
    for (int k = 0; k < REQUESTERS; k++) begin
      if (!found && request[k] && (4'(k) >= pointer_q)) begin
        grant[k] = 1'b1;
        grant_index = 4'(k);
        found = 1'b1;
      end
    end
    for (int k = 0; k < REQUESTERS; k++) begin
      if (!found && request[k]) begin
        grant[k] = 1'b1;
        grant_index = 4'(k);
        found = 1'b1;
      end
    end
  end

  assign grant_any = grant != '0;
  assign grant_entry = grant[ENTRIES-1:0];
  assign head_issue = grant[HEAD];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer_q <= '0;
    end else if (grant_any) begin
      pointer_q <= (grant_index == 4'(REQUESTERS - 1)) ? '0 : grant_index + 1'b1;
    end
  end

  // The owner goes when it is granted or no longer asks, and a new one is taken in the next cycle.
  assign owner_release = owner_valid_q && (((grant & owner_q) != '0) || ((owner_q & (base_request | return_short)) == '0));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      owner_valid_q <= 1'b0;
      owner_q <= '0;
      owner_start_q <= '0;
    end else if (owner_release) begin
      owner_valid_q <= 1'b0;
      owner_q <= '0;
    end else if (!owner_valid_q && owner_found) begin
      owner_valid_q <= 1'b1;
      owner_q <= owner_next;
      owner_start_q <= (owner_next_index == 4'(REQUESTERS - 1)) ? '0 : owner_next_index + 1'b1;
    end
  end

  // MATCH DECISION
  logic hit_chosen;
  logic compatible;
  logic direct;
  logic to_log;
  logic new_acc;
  logic combine;
  logic allocate;
  logic [ENTRIES-1:0] target_onehot;
  logic [3:0]         target_index;

  assign hit_chosen = (hit & grant_entry) != '0;
  assign compatible = (hit_acc_opcode == m_opcode) && (!m_return || (hit_slot_valid != 4'hf));

  assign direct = m_go && !grant_any && !(any_hit && (hit_acc_pending || hit_log_busy)) && return_space(space_q, {3'b000, m_return}) && !(owner_valid_q && m_return);
  assign to_log = m_go && !direct && ((any_hit && hit_log_busy) || m_ordered || (any_hit && hit_acc_pending && !hit_chosen && !compatible));
  assign new_acc = m_go && !direct && !to_log && (!any_hit || !hit_acc_pending || hit_chosen);
  assign combine = m_go && !direct && !to_log && any_hit && hit_acc_pending && !hit_chosen;
  assign allocate = m_go && !any_hit;

  assign target_onehot = any_hit ? hit : allocate_onehot;
  assign target_index = any_hit ? hit_index : allocate_index;

  // COMBINE
  logic [127:0] merged;
  logic [1:0]   return_sample;
  logic [3:0]   free_slot;

  rop_combine_alu u_combine (
    .opcode           (m_opcode),
    .mask             (m_mask),
    .operand          (m_operand),
    .accumulator_mask (hit_acc_mask),
    .accumulator      (hit_acc),
    .merged           (merged)
  );

  assign return_sample = lowest_sample(m_mask);

  always_comb begin
    free_slot = '0;
    for (int k = 3; k >= 0; k--) begin
      if (!hit_slot_valid[k]) begin
        free_slot = '0;
        free_slot[k] = 1'b1;
      end
    end
  end

  // PIXEL COMPARE FOR THE NEXT MATCH
  assign next_pixel = advance ? candidate_op[OPW_PIXEL_LSB +: 7] : m_pixel;
  assign next_same_pixel = next_pixel == m_pixel;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      pixel_match_next[i] = (allocate && allocate_onehot[i]) ? next_same_pixel : (next_pixel == pixel_q[i]);
    end
  end

  always_ff @(posedge clk) begin
    pixel_match_q <= pixel_match_next;
  end

  // ENTRY FREE RULE
  // An entry stays visible for one cycle after its last write reaches the SRAM,
  // so an op whose read was made on the write edge still finds it.
  logic [ENTRIES-1:0] release_entry;
  logic [ENTRIES-1:0] valid_next;
  logic [ENTRIES-1:0] free_next;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      release_entry[i] = valid_q[i] && !acc_pending_q[i] && (log_count_q[i] == '0) && !exec_onehot[i] && !result_onehot[i] && !(hit[i] && m_go);
      valid_next[i] = (valid_q[i] && !release_entry[i]) || (allocate && allocate_onehot[i]);
    end
  end

  // NEXT FREE ENTRY
  always_comb begin
    free_next = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!valid_next[i]) begin
        free_next = '0;
        free_next[i] = 1'b1;
      end
    end
  end

  // ENTRY CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= '0;
      acc_pending_q <= '0;
      window_room_q <= 1'b1;
      allocated_valid_q <= 1'b0;
      allocated_q <= '0;
      free_q <= ENTRIES'(1);
      for (int i = 0; i < ENTRIES; i++) begin
        slot_valid_q[i] <= '0;
        log_count_q[i] <= '0;
      end
    end else begin
      valid_q <= valid_next;
      window_room_q <= valid_next != '1;
      allocated_valid_q <= allocate;
      allocated_q <= allocate_onehot;
      free_q <= free_next;
      for (int i = 0; i < ENTRIES; i++) begin
        if (new_acc && target_onehot[i]) begin
          acc_pending_q[i] <= 1'b1;
          slot_valid_q[i] <= {3'b000, m_return};
        end else if (combine && target_onehot[i]) begin
          slot_valid_q[i] <= slot_valid_q[i] | (m_return ? free_slot : 4'h0);
        end else if (grant_entry[i]) begin
          acc_pending_q[i] <= 1'b0;
          slot_valid_q[i] <= '0;
        end
        log_count_q[i] <= log_count_q[i] + 7'(to_log && target_onehot[i]) - 7'(head_issue && head_onehot[i]);
      end
    end
  end

  // ENTRY DATA
  // An entry is clocked while it is valid and while it is the next free one, so the entry that
  // a match allocates takes its fields on the allocating edge.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;

    rop_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_q[i] || free_q[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [6:0]       entry_pixel_q;
    logic [3:0]       entry_opcode_q;
    logic [3:0]       entry_mask_q;
    logic [127:0]     entry_acc_q;
    logic [3:0][15:0] entry_slot_tag_q;
    logic [3:0][1:0]  entry_slot_sample_q;
    logic [3:0]       entry_prefix_valid_q;
    logic [3:0][31:0] entry_prefix_q;

    always_ff @(posedge entry_clk) begin
      if (allocate && allocate_onehot[i]) begin
        entry_pixel_q <= m_pixel;
      end

      if (new_acc && target_onehot[i]) begin
        entry_opcode_q <= m_opcode;
        entry_mask_q <= m_mask;
        entry_acc_q <= {4{m_operand}};
        entry_slot_tag_q[0] <= m_tag;
        entry_slot_sample_q[0] <= return_sample;
        entry_prefix_valid_q[0] <= 1'b0;
      end else if (combine && target_onehot[i]) begin
        entry_mask_q <= entry_mask_q | m_mask;
        entry_acc_q <= merged;
        for (int k = 0; k < 4; k++) begin
          if (m_return && free_slot[k]) begin
            entry_slot_tag_q[k] <= m_tag;
            entry_slot_sample_q[k] <= return_sample;
            entry_prefix_valid_q[k] <= hit_acc_mask[return_sample];
            entry_prefix_q[k] <= hit_acc[32*return_sample +: 32];
          end
        end
      end
    end

    assign pixel_q[i] = entry_pixel_q;
    assign acc_opcode_q[i] = entry_opcode_q;
    assign acc_mask_q[i] = entry_mask_q;
    assign acc_q[i] = entry_acc_q;
    assign slot_tag_q[i] = entry_slot_tag_q;
    assign slot_sample_q[i] = entry_slot_sample_q;
    assign slot_prefix_valid_q[i] = entry_prefix_valid_q;
    assign slot_prefix_q[i] = entry_prefix_q;
  end

  // ENTRY VALUE
  // The fill uses the read made for the allocating op, one edge after allocation.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (allocated_valid_q && allocated_q[i]) begin
        value_q[i] <= sram_data;
      end else if (result_onehot[i]) begin
        value_q[i] <= result_value;
      end
    end
  end

  // LOG APPEND
  assign append_valid = to_log;
  assign append_opcode = m_opcode;
  assign append_entry = target_index;
  assign append_mask = m_mask;
  assign append_return = m_return;
  assign append_tag = m_tag;
  assign append_operand = m_operand;
  assign append_compare = m_compare;

  // EXECUTE COMMAND
  logic [ENTRIES-1:0] issue_onehot;
  logic               from_acc;
  logic [3:0]         single_opcode;
  logic [3:0]         single_mask;
  logic               single_return;
  logic [15:0]        single_tag;
  logic [31:0]        single_operand;
  logic [3:0]         acc_opcode;
  logic [3:0]         acc_mask;
  logic [127:0]       acc_operand;
  logic [3:0]         acc_slot_valid;
  logic [3:0][15:0]   acc_slot_tag;
  logic [3:0][1:0]    acc_slot_sample;
  logic [3:0]         acc_slot_prefix_valid;
  logic [3:0][31:0]   acc_slot_prefix;
  logic [6:0]         entry_pixel;
  logic [127:0]       entry_value;
  logic               preselect_result;
  logic               preselect_sram;

  assign from_acc = grant_entry != '0;
  assign issue_valid = grant_any || direct;
  assign issue_onehot = grant_entry | (head_issue ? head_onehot : '0) | (direct ? hit : '0);

  assign single_opcode = head_issue ? head_opcode : m_opcode;
  assign single_mask = head_issue ? head_mask : m_mask;
  assign single_return = head_issue ? head_return : m_return;
  assign single_tag = head_issue ? head_tag : m_tag;
  assign single_operand = head_issue ? head_operand : m_operand;

  always_comb begin
    acc_opcode = '0;
    acc_mask = '0;
    acc_operand = '0;
    acc_slot_valid = '0;
    acc_slot_tag = '0;
    acc_slot_sample = '0;
    acc_slot_prefix_valid = '0;
    acc_slot_prefix = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      acc_opcode = acc_opcode | ({4{grant_entry[i]}} & acc_opcode_q[i]);
      acc_mask = acc_mask | ({4{grant_entry[i]}} & acc_mask_q[i]);
      acc_operand = acc_operand | ({128{grant_entry[i]}} & acc_q[i]);
      acc_slot_valid = acc_slot_valid | ({4{grant_entry[i]}} & slot_valid_q[i]);
      acc_slot_tag = acc_slot_tag | ({64{grant_entry[i]}} & slot_tag_q[i]);
      acc_slot_sample = acc_slot_sample | ({8{grant_entry[i]}} & slot_sample_q[i]);
      acc_slot_prefix_valid = acc_slot_prefix_valid | ({4{grant_entry[i]}} & slot_prefix_valid_q[i]);
      acc_slot_prefix = acc_slot_prefix | ({128{grant_entry[i]}} & slot_prefix_q[i]);
    end
  end

  always_comb begin
    entry_pixel = '0;
    entry_value = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      entry_pixel = entry_pixel | ({7{issue_onehot[i]}} & pixel_q[i]);
      entry_value = entry_value | ({128{issue_onehot[i]}} & value_q[i]);
    end
  end

  always_comb begin
    if (head_issue) begin
      issue_entry = head_entry;
    end else if (from_acc) begin
      issue_entry = grant_index;
    end else begin
      issue_entry = target_index;
    end
  end

  assign issue_pixel = direct ? m_pixel : entry_pixel;
  assign issue_opcode = from_acc ? acc_opcode : single_opcode;
  assign issue_mask = from_acc ? acc_mask : single_mask;
  assign issue_operand = from_acc ? acc_operand : {4{single_operand}};
  assign issue_compare = head_issue ? head_compare : m_compare;
  assign issue_slot_valid = from_acc ? acc_slot_valid : {3'b000, single_return};
  assign issue_slot_tag = from_acc ? acc_slot_tag : {48'd0, single_tag};
  assign issue_slot_sample = from_acc ? acc_slot_sample : {6'd0, lowest_sample(single_mask)};
  assign issue_slot_prefix_valid = from_acc ? acc_slot_prefix_valid : 4'h0;
  assign issue_slot_prefix = acc_slot_prefix;

  // RETURN SPACE FOR THE NEXT CYCLE
  // Returns of this cycle's exec_q are already in the queue's next count, and the command issued
  // now brings its own slots.
  logic [2:0] issue_returns;
  logic [3:0] used_next;

  assign issue_returns = issue_valid ? (3'(issue_slot_valid[0]) + 3'(issue_slot_valid[1]) + 3'(issue_slot_valid[2]) + 3'(issue_slot_valid[3])) : 3'd0;
  assign used_next = {1'b0, return_queue_next_count} + {1'b0, issue_returns};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      space_q <= '1;
    end else begin
      for (int k = 0; k < 4; k++) begin
        space_q[k] <= (used_next + 4'(k + 1)) <= 4'(RETURN_QUEUE_DEPTH);
      end
    end
  end

  // OLD VALUE SOURCE
  assign issue_forward = (issue_onehot & exec_onehot) != '0;
  assign issue_from_sram = direct && !any_hit;
  assign preselect_result = (issue_onehot & result_onehot) != '0;
  assign preselect_sram = allocated_valid_q && ((issue_onehot & allocated_q) != '0);

  always_comb begin
    if (preselect_result) begin
      issue_preselect = result_value;
    end else if (preselect_sram) begin
      issue_preselect = sram_data;
    end else begin
      issue_preselect = entry_value;
    end
  end

endmodule
