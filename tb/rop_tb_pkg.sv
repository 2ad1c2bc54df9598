// Packet formats, arithmetic and the serial pixel model of the Bytom-ROP testbench.
package rop_tb_pkg;

  // PACKET KINDS
  localparam bit [1:0] KIND_FRAGMENT = 2'd0;
  localparam bit [1:0] KIND_CONFIG = 2'd1;
  localparam bit [1:0] KIND_TILE = 2'd2;
  localparam bit [1:0] KIND_EXTENSION = 2'd3;

  // TILE COMMANDS
  localparam bit [1:0] BEGIN_KEEP = 2'd0;
  localparam bit [1:0] BEGIN_CLEAR = 2'd1;
  localparam bit [1:0] BEGIN_LOAD = 2'd2;
  localparam bit [1:0] TILE_END = 2'd3;

  // OPCODES
  localparam bit [3:0] BLEND_ADD = 4'd0;
  localparam bit [3:0] BLEND_OVER = 4'd1;
  localparam bit [3:0] ATOMIC_ADD = 4'd2;
  localparam bit [3:0] ATOMIC_UMIN = 4'd3;
  localparam bit [3:0] ATOMIC_UMAX = 4'd4;
  localparam bit [3:0] ATOMIC_SMIN = 4'd5;
  localparam bit [3:0] ATOMIC_SMAX = 4'd6;
  localparam bit [3:0] ATOMIC_AND = 4'd7;
  localparam bit [3:0] ATOMIC_OR = 4'd8;
  localparam bit [3:0] ATOMIC_XOR = 4'd9;
  localparam bit [3:0] ATOMIC_XCHG = 4'd10;
  localparam bit [3:0] ATOMIC_CAS = 4'd11;

  // TILE GEOMETRY
  localparam int BANKS = 8;
  localparam int BANK_PIXELS = 128;
  localparam int SAMPLES = 4;
  localparam int LOAD_BEATS = 512;
  localparam int LOG_WORDS = 64;   // operation log of one bank

  // Return slots between ingress and the port: the west FIFO plus two at each bank mouth.
  localparam int RETURN_SLOTS = 16 + 2 * BANKS;

  // BANK MONITOR COUNTS
  // Only a build that binds the bank monitor sets these, since the sign-off bench stays at the
  // ports.
  bit monitor_bound = 0;
  int held_read_count = 0;     // op held in match across its pixel's last write while the entry frees
  int freed_ahead_count = 0;   // the next op's entry frees while the op in match waits on a full window
  int log_limit_count = 0;     // compare-and-swap in match with the log one word short of full
  int short_wait_count = 0;    // returning accumulator of two or more slots short of return places

  function automatic string opcode_name(bit [3:0] opcode);
    case (opcode)
      BLEND_ADD: return "BLEND_ADD";
      BLEND_OVER: return "BLEND_OVER";
      ATOMIC_ADD: return "ADD";
      ATOMIC_UMIN: return "UMIN";
      ATOMIC_UMAX: return "UMAX";
      ATOMIC_SMIN: return "SMIN";
      ATOMIC_SMAX: return "SMAX";
      ATOMIC_AND: return "AND";
      ATOMIC_OR: return "OR";
      ATOMIC_XOR: return "XOR";
      ATOMIC_XCHG: return "XCHG";
      ATOMIC_CAS: return "CAS";
      default: return $sformatf("RESERVED%0d", opcode);
    endcase
  endfunction

  function automatic bit is_atomic(bit [3:0] opcode);
    return opcode >= ATOMIC_ADD && opcode <= ATOMIC_CAS;
  endfunction

  function automatic bit is_commutative(bit [3:0] opcode);
    return opcode == BLEND_ADD || (opcode >= ATOMIC_ADD && opcode <= ATOMIC_XOR);
  endfunction

  // PIXEL MAPPING
  function automatic bit [2:0] bank_of(int x, int y);
    bit [4:0] px;
    bit [4:0] py;
    bit [3:0] fx;
    bit [3:0] fy;
    px = x[4:0];
    py = y[4:0];
    fx = px[4:1];
    fy = py[4:1];
    return {fx[0] ^ fy[0], py[0] ^ fy[1], px[0] ^ fx[1]};
  endfunction

  function automatic bit [6:0] index_of(int x, int y);
    bit [4:0] px;
    bit [4:0] py;
    px = x[4:0];
    py = y[4:0];
    return {py[4:1], px[4:2]};
  endfunction

  function automatic int lane_x(int fx, int lane);
    return 2 * fx + (lane & 1);
  endfunction

  function automatic int lane_y(int fy, int lane);
    return 2 * fy + (lane >> 1);
  endfunction

  function automatic void pixel_of(int bank, int index, output int x, output int y);
    bit [2:0] b;
    bit [6:0] i;
    bit [3:0] fx;
    bit [3:0] fy;
    b = bank[2:0];
    i = index[6:0];
    fy = i[6:3];
    fx = {i[2:0], b[2] ^ i[3]};
    x = 2 * fx + (b[0] ^ i[0]);
    y = 2 * fy + (b[1] ^ i[4]);
  endfunction

  // ARITHMETIC
  function automatic bit [31:0] blend_add(bit [31:0] d, bit [31:0] s);
    bit [31:0] result;
    for (int c = 0; c < 4; c++) begin
      int sum;
      sum = d[8*c +: 8] + s[8*c +: 8];
      result[8*c +: 8] = sum > 255 ? 8'd255 : sum[7:0];
    end
    return result;
  endfunction

  function automatic bit [31:0] blend_over(bit [31:0] d, bit [31:0] s);
    bit [31:0] result;
    int alpha;
    alpha = s[31:24];
    for (int c = 0; c < 4; c++) begin
      int scaled;
      int sum;
      scaled = (d[8*c +: 8] * (255 - alpha) + 127) / 255;
      sum = s[8*c +: 8] + scaled;
      result[8*c +: 8] = sum > 255 ? 8'd255 : sum[7:0];
    end
    return result;
  endfunction

  function automatic bit [31:0] apply_opcode(bit [3:0] opcode, bit [31:0] d, bit [31:0] s, bit [31:0] compare);
    case (opcode)
      BLEND_ADD: return blend_add(d, s);
      BLEND_OVER: return blend_over(d, s);
      ATOMIC_ADD: return d + s;
      ATOMIC_UMIN: return d < s ? d : s;
      ATOMIC_UMAX: return d > s ? d : s;
      ATOMIC_SMIN: return $signed(d) < $signed(s) ? d : s;
      ATOMIC_SMAX: return $signed(d) > $signed(s) ? d : s;
      ATOMIC_AND: return d & s;
      ATOMIC_OR: return d | s;
      ATOMIC_XOR: return d ^ s;
      ATOMIC_XCHG: return s;
      ATOMIC_CAS: return d == compare ? s : d;
      default: return d;
    endcase
  endfunction

  function automatic bit [31:0] resolve_average(bit [31:0] s0, bit [31:0] s1, bit [31:0] s2, bit [31:0] s3);
    bit [31:0] result;
    for (int c = 0; c < 4; c++) begin
      int sum;
      sum = s0[8*c +: 8] + s1[8*c +: 8] + s2[8*c +: 8] + s3[8*c +: 8] + 2;
      result[8*c +: 8] = sum[9:2];
    end
    return result;
  endfunction

  function automatic int lowest_sample(bit [15:0] coverage);
    for (int k = 0; k < 16; k++) begin
      if (coverage[k]) begin
        return k;
      end
    end
    return -1;
  endfunction

  // PACKET BUILDERS
  function automatic bit [95:0] fragment_packet(bit [3:0] opcode, int fx, int fy, bit [15:0] coverage,
                                                bit [31:0] operand, bit [15:0] tag);
    bit [95:0] packet;
    packet = '0;
    packet[95:94] = KIND_FRAGMENT;
    packet[75:72] = opcode;
    packet[71:68] = fy[3:0];
    packet[67:64] = fx[3:0];
    packet[63:48] = coverage;
    packet[47:32] = tag;
    packet[31:0] = operand;
    return packet;
  endfunction

  function automatic bit [95:0] config_packet(bit [31:0] clear_value, bit resolve_sample, bit blend_enable);
    bit [95:0] packet;
    packet = '0;
    packet[95:94] = KIND_CONFIG;
    packet[33] = blend_enable;
    packet[32] = resolve_sample;
    packet[31:0] = clear_value;
    return packet;
  endfunction

  function automatic bit [95:0] tile_packet(bit [1:0] command);
    bit [95:0] packet;
    packet = '0;
    packet[95:94] = KIND_TILE;
    packet[1:0] = command;
    return packet;
  endfunction

  function automatic bit [95:0] extension_packet(bit [31:0] compare);
    bit [95:0] packet;
    packet = '0;
    packet[95:94] = KIND_EXTENSION;
    packet[31:0] = compare;
    return packet;
  endfunction

  // Fill the bits that the packet's kind leaves unused.
  function automatic bit [95:0] with_reserved(bit [95:0] packet, bit [95:0] noise);
    bit [95:0] used;
    case (packet[95:94])
      KIND_FRAGMENT: used = {2'b11, 18'd0, {76{1'b1}}};
      KIND_CONFIG: used = {2'b11, 60'd0, {34{1'b1}}};
      KIND_TILE: used = {2'b11, 92'd0, 2'b11};
      default: used = {2'b11, 62'd0, {32{1'b1}}};
    endcase
    return (packet & used) | (noise & ~used);
  endfunction

  function automatic string packet_text(bit [95:0] packet);
    case (packet[95:94])
      KIND_FRAGMENT:
        return $sformatf("%s fx=%0d fy=%0d cov=%04h operand=%08h tag=%04h", opcode_name(packet[75:72]),
                         packet[67:64], packet[71:68], packet[63:48], packet[31:0], packet[47:32]);
      KIND_CONFIG:
        return $sformatf("config clear=%08h resolve=%0d blend=%0d", packet[31:0], packet[32], packet[33]);
      KIND_TILE: begin
        case (packet[1:0])
          BEGIN_KEEP: return "tile begin keep";
          BEGIN_CLEAR: return "tile begin clear";
          BEGIN_LOAD: return "tile begin load";
          default: return "tile end";
        endcase
      end
      default: return $sformatf("extension compare=%08h", packet[31:0]);
    endcase
  endfunction

  // RANDOM NUMBERS
  // An own xorshift generator keeps the stimulus identical in every simulator and start state.
  class rop_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'd1;
      end
      repeat (8) begin
        void'(next());
      end
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function bit [31:0] word();
      bit [63:0] value;
      value = next();
      return value[63:32];
    endfunction

    function int below(int limit);
      bit [63:0] value;
      if (limit <= 1) begin
        return 0;
      end
      value = next();
      return int'(value[62:31] % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int permille);
      return below(1000) < permille;
    endfunction

    function bit [95:0] packet_noise();
      bit [95:0] value;
      for (int k = 0; k < 3; k++) begin
        value[32*k +: 32] = word();
      end
      return value;
    endfunction

    function bit [255:0] wide();
      bit [255:0] value;
      for (int k = 0; k < 8; k++) begin
        value[32*k +: 32] = word();
      end
      return value;
    endfunction
  endclass

  // EXPECTED RESULTS
  typedef struct {
    bit [15:0] tag;
    bit [31:0] value;
    bit known;
    bit [95:0] packet;
  } expected_return_t;

  class rop_tile_image;
    bit [31:0] value [BANKS][BANK_PIXELS][SAMPLES];
    bit known [BANKS][BANK_PIXELS][SAMPLES];
    bit sample_mode;
    int unsigned serial;
    int number;

    function int beats();
      return sample_mode ? LOAD_BEATS : BANK_PIXELS;
    endfunction

    function void beat(int index, output bit [255:0] data, output bit [7:0] lane_known);
      data = '0;
      lane_known = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (sample_mode) begin
          data[32*b +: 32] = value[b][index / 4][index % 4];
          lane_known[b] = known[b][index / 4][index % 4];
        end else begin
          data[32*b +: 32] = resolve_average(value[b][index][0], value[b][index][1],
                                             value[b][index][2], value[b][index][3]);
          lane_known[b] = known[b][index][0] & known[b][index][1] & known[b][index][2] & known[b][index][3];
        end
      end
    endfunction
  endclass

  // SERIAL PIXEL MODEL
  // Packets apply one at a time in the order given, and packets behind a load begin wait for the
  // load beats.
  class rop_model;
    bit [31:0] value [BANKS][BANK_PIXELS][SAMPLES];
    bit known [BANKS][BANK_PIXELS][SAMPLES];

    bit [31:0] clear_value;
    bit resolve_sample;
    bit blend_enable;
    bit extension_valid;
    bit [31:0] extension_value;
    bit load_active;
    int load_beat;
    bit [95:0] held [$];

    int unsigned serial;
    int tiles_made;
    int dropped;

    expected_return_t returns [$];
    rop_tile_image tiles [$];

    function new();
      forget();
      defaults();
      serial = 0;
      tiles_made = 0;
      dropped = 0;
    endfunction

    function void defaults();
      clear_value = 0;
      resolve_sample = 0;
      blend_enable = 1;
      extension_valid = 0;
      extension_value = 0;
      load_active = 0;
      load_beat = 0;
      held.delete();
    endfunction

    function void forget();
      for (int b = 0; b < BANKS; b++) begin
        for (int i = 0; i < BANK_PIXELS; i++) begin
          for (int s = 0; s < SAMPLES; s++) begin
            value[b][i][s] = 0;
            known[b][i][s] = 0;
          end
        end
      end
    endfunction

    function void copy_from(rop_model other);
      for (int b = 0; b < BANKS; b++) begin
        for (int i = 0; i < BANK_PIXELS; i++) begin
          for (int s = 0; s < SAMPLES; s++) begin
            value[b][i][s] = other.value[b][i][s];
            known[b][i][s] = other.known[b][i][s];
          end
        end
      end
      clear_value = other.clear_value;
      resolve_sample = other.resolve_sample;
      blend_enable = other.blend_enable;
      extension_valid = other.extension_valid;
      extension_value = other.extension_value;
      load_active = other.load_active;
      load_beat = other.load_beat;
      held = other.held;
      serial = other.serial;
    endfunction

    function void reset(bit keep_contents);
      defaults();
      if (!keep_contents) begin
        forget();
      end
    endfunction

    function void packet(bit [95:0] data);
      if (load_active) begin
        held.push_back(data);
      end else begin
        process(data);
      end
    endfunction

    function void process(bit [95:0] data);
      bit had_extension;
      bit [31:0] compare;
      serial++;
      had_extension = extension_valid;
      compare = extension_value;
      extension_valid = 0;
      case (data[95:94])
        KIND_FRAGMENT: fragment(data, had_extension, compare);
        KIND_CONFIG: begin
          clear_value = data[31:0];
          resolve_sample = data[32];
          blend_enable = data[33];
        end
        KIND_TILE: tile(data[1:0]);
        default: begin
          extension_valid = 1;
          extension_value = data[31:0];
        end
      endcase
    endfunction

    function void tile(bit [1:0] command);
      case (command)
        BEGIN_CLEAR: begin
          for (int b = 0; b < BANKS; b++) begin
            for (int i = 0; i < BANK_PIXELS; i++) begin
              for (int s = 0; s < SAMPLES; s++) begin
                value[b][i][s] = clear_value;
                known[b][i][s] = 1;
              end
            end
          end
        end
        BEGIN_LOAD: begin
          load_active = 1;
          load_beat = 0;
        end
        TILE_END: begin
          rop_tile_image image;
          image = new();
          for (int b = 0; b < BANKS; b++) begin
            for (int i = 0; i < BANK_PIXELS; i++) begin
              for (int s = 0; s < SAMPLES; s++) begin
                image.value[b][i][s] = value[b][i][s];
                image.known[b][i][s] = known[b][i][s];
              end
            end
          end
          image.sample_mode = resolve_sample;
          image.serial = serial;
          image.number = tiles_made;
          tiles_made++;
          tiles.push_back(image);
        end
        default: begin
        end
      endcase
    endfunction

    function void fragment(bit [95:0] data, bit had_extension, bit [31:0] compare);
      bit [3:0] opcode;
      bit [15:0] coverage;
      bit [31:0] operand;
      int fx;
      int fy;
      int first;
      expected_return_t result;
      opcode = data[75:72];
      coverage = data[63:48];
      operand = data[31:0];
      fx = data[67:64];
      fy = data[71:68];

      if (opcode > ATOMIC_CAS || (opcode <= BLEND_OVER && !blend_enable) ||
          (opcode == ATOMIC_CAS && !had_extension) || coverage == 0) begin
        dropped++;
        return;
      end

      first = lowest_sample(coverage);
      result.tag = data[47:32];
      result.packet = data;
      result.value = 0;
      result.known = 0;
      for (int lane = 0; lane < 4; lane++) begin
        int b;
        int i;
        b = bank_of(lane_x(fx, lane), lane_y(fy, lane));
        i = index_of(lane_x(fx, lane), lane_y(fy, lane));
        for (int s = 0; s < SAMPLES; s++) begin
          if (coverage[4*lane + s]) begin
            if (4*lane + s == first) begin
              result.value = value[b][i][s];
              result.known = known[b][i][s];
            end
            value[b][i][s] = apply_opcode(opcode, value[b][i][s], operand, compare);
            if (opcode == ATOMIC_XCHG) begin
              known[b][i][s] = 1;
            end
          end
        end
      end
      if (is_atomic(opcode)) begin
        returns.push_back(result);
      end
    endfunction

    // Returns 0 when no load phase is open.
    function bit load(bit [255:0] data, bit last);
      int i;
      int s;
      if (!load_active) begin
        return 0;
      end
      i = load_beat / 4;
      s = load_beat % 4;
      for (int b = 0; b < BANKS; b++) begin
        value[b][i][s] = data[32*b +: 32];
        known[b][i][s] = 1;
      end
      load_beat++;
      if (last || load_beat == LOAD_BEATS) begin
        load_active = 0;
        while (held.size() > 0 && !load_active) begin
          process(held.pop_front());
        end
      end
      return 1;
    endfunction

    // Checks the model against worked examples and the pixel mapping. Returns an empty string
    // when everything agrees.
    function string self_test();
      rop_model check;
      bit [31:0] sample0;
      bit [31:0] sample1;
      bit is_known;
      check = new();
      check.packet(fragment_packet(ATOMIC_XCHG, 0, 0, 16'h0001, 100, 1));
      check.packet(fragment_packet(ATOMIC_XCHG, 0, 0, 16'h0002, 200, 2));
      check.returns.delete();
      check.packet(fragment_packet(ATOMIC_ADD, 0, 0, 16'h0002, 5, 3));
      check.packet(fragment_packet(ATOMIC_ADD, 0, 0, 16'h0003, 2, 4));
      check.sample_at(0, 0, 0, sample0, is_known);
      check.sample_at(0, 0, 1, sample1, is_known);
      if (check.returns.size() != 2 || check.returns[0].value != 200 || check.returns[1].value != 100 ||
          sample0 != 102 || sample1 != 207) begin
        return "unequal-mask add gives the wrong result";
      end
      if (blend_over(32'h0000_00C8, 32'h8000_0040) != 32'h8000_00A4 ||
          blend_over(32'hC8C8_C8C8, 32'h640A_0A0A) != 32'hDE84_8484 ||
          blend_add(32'hF001_0203, 32'h2002_0304) != 32'hFF03_0507) begin
        return "blend arithmetic";
      end
      if (resolve_average(32'h00FF_0001, 32'h00FF_0002, 32'h00FF_0003, 32'h00FE_0004) != 32'h00FF_0003 ||
          apply_opcode(ATOMIC_SMIN, 32'hFFFF_FFFF, 32'd1, 0) != 32'hFFFF_FFFF ||
          apply_opcode(ATOMIC_UMIN, 32'hFFFF_FFFF, 32'd1, 0) != 32'd1) begin
        return "resolve or integer arithmetic";
      end
      for (int position = 0; position < 256; position++) begin
        bit [7:0] hit;
        hit = '0;
        for (int lane = 0; lane < 4; lane++) begin
          int x;
          int y;
          int back_x;
          int back_y;
          x = lane_x(position % 16, lane);
          y = lane_y(position / 16, lane);
          hit[bank_of(x, y)] = 1;
          pixel_of(bank_of(x, y), index_of(x, y), back_x, back_y);
          if (back_x != x || back_y != y) begin
            return $sformatf("pixel (%0d, %0d) maps back to (%0d, %0d)", x, y, back_x, back_y);
          end
        end
        if ($countones(hit) != 4) begin
          return $sformatf("footprint %0d hits banks %b", position, hit);
        end
      end
      return "";
    endfunction

    function void sample_at(int x, int y, int s, output bit [31:0] data, output bit is_known);
      data = value[bank_of(x, y)][index_of(x, y)][s];
      is_known = known[bank_of(x, y)][index_of(x, y)][s];
    endfunction
  endclass

  // STIMULUS
  typedef struct {
    bit [95:0] data;
    int delay;
    int phase;
    int flags;
  } frag_item_t;

  typedef struct {
    bit [255:0] data;
    bit last;
    int delay;
  } load_item_t;

  localparam int TURN_START = 1;
  localparam int TURN_END = 2;

  // Builds the packet and load-beat queues. The shadow model applies everything as it is queued,
  // so a compare value can be chosen to match.
  class rop_stimulus;
    rop_random gen;
    rop_model shadow;
    frag_item_t frag_queue [$];
    load_item_t load_queue [$];
    bit [15:0] tag_counter;

    function new(bit [63:0] seed);
      gen = new(seed);
      shadow = new();
      tag_counter = 0;
    endfunction

    function void flush(rop_model state);
      frag_queue.delete();
      load_queue.delete();
      shadow.copy_from(state);
    endfunction

    function bit [15:0] next_tag();
      tag_counter++;
      return tag_counter;
    endfunction

    function void send(bit [95:0] data, int delay = 0, int phase = 0, int flags = 0);
      frag_item_t item;
      item.data = data;
      item.delay = delay;
      item.phase = phase;
      item.flags = flags;
      frag_queue.push_back(item);
      shadow.packet(data);
      shadow.returns.delete();
      shadow.tiles.delete();
    endfunction

    function void send_load_beat(bit [255:0] data, bit last, int delay = 0);
      load_item_t item;
      item.data = data;
      item.last = last;
      item.delay = delay;
      load_queue.push_back(item);
      void'(shadow.load(data, last));
      shadow.returns.delete();
      shadow.tiles.delete();
    endfunction

    // Value of the lowest covered sample once everything queued has applied
    function bit [31:0] hint(int fx, int fy, bit [15:0] coverage);
      int first;
      bit [31:0] value;
      bit known;
      first = lowest_sample(coverage);
      if (first < 0) begin
        return gen.word();
      end
      shadow.sample_at(lane_x(fx, first / 4), lane_y(fy, first / 4), first % 4, value, known);
      return value;
    endfunction

    function bit [31:0] random_operand();
      case (gen.below(4))
        0: return gen.below(16);
        1: return -gen.below(16);
        default: return gen.word();
      endcase
    endfunction

    function bit [15:0] random_coverage();
      bit [15:0] coverage;
      case (gen.below(8))
        0, 1, 2: return 16'hFFFF;
        3: return 16'h1 << gen.below(16);
        4: return 16'hF << (4 * gen.below(4));
        default: begin
          coverage = gen.word();
          return coverage == 0 ? 16'h0100 : coverage;
        end
      endcase
    endfunction

    function bit [3:0] random_opcode();
      return gen.below(12);
    endfunction

    // A compare-and-swap goes out with its extension directly ahead of it.
    function bit [15:0] send_op(bit [3:0] opcode, int fx, int fy, bit [15:0] coverage, bit [31:0] operand,
                                int delay = 0, int phase = 0, int flags = 0);
      bit [15:0] tag;
      tag = next_tag();
      if (opcode == ATOMIC_CAS) begin
        bit [31:0] compare;
        compare = gen.chance(600) ? hint(fx, fy, coverage) : gen.word();
        send(extension_packet(compare), delay);
        delay = 0;
      end
      send(fragment_packet(opcode, fx, fy, coverage, operand, tag), delay, phase, flags);
      return tag;
    endfunction

    // Random draws go one to a statement, so every simulator builds the same stimulus.
    function void send_random_op(bit [3:0] opcode, int fx, int fy, int delay = 0);
      bit [15:0] coverage;
      bit [31:0] operand;
      coverage = random_coverage();
      operand = random_operand();
      void'(send_op(opcode, fx, fy, coverage, operand, delay));
    endfunction

    function bit [15:0] send_placed(bit [3:0] opcode, bit [15:0] coverage, int span_x = 16, int span_y = 16,
                                    int max_delay = 0);
      int fx;
      int fy;
      bit [31:0] operand;
      int delay;
      fx = gen.below(span_x);
      fy = gen.below(span_y);
      operand = random_operand();
      delay = gen.below(max_delay + 1);
      return send_op(opcode, fx, fy, coverage, operand, delay);
    endfunction

    function void send_any_of(bit [3:0] opcode, int span_x = 16, int span_y = 16, int max_delay = 0);
      bit [15:0] coverage;
      coverage = random_coverage();
      void'(send_placed(opcode, coverage, span_x, span_y, max_delay));
    endfunction

    function void send_any(int span_x = 16, int span_y = 16, int max_delay = 0);
      bit [3:0] opcode;
      opcode = random_opcode();
      send_any_of(opcode, span_x, span_y, max_delay);
    endfunction

    function void send_raw(bit [3:0] opcode, int fx, int fy, bit [15:0] coverage, bit [31:0] operand,
                           int delay = 0);
      send(fragment_packet(opcode, fx, fy, coverage, operand, next_tag()), delay);
    endfunction

    function void configure(bit [31:0] clear_value, bit resolve_sample, bit blend_enable, int delay = 0);
      send(config_packet(clear_value, resolve_sample, blend_enable), delay);
    endfunction

    function void begin_clear(int delay = 0);
      send(tile_packet(BEGIN_CLEAR), delay);
    endfunction

    function void begin_keep(int delay = 0);
      send(tile_packet(BEGIN_KEEP), delay);
    endfunction

    function void end_tile(int delay = 0, int flags = 0);
      send(tile_packet(TILE_END), delay, 0, flags);
    endfunction

    // With beats_first the beats are queued ahead of their tile begin, so they are offered while
    // the load link is still closed.
    function void begin_load(int beats, int begin_delay = 0, bit beats_first = 0);
      bit [255:0] data [$];
      if (beats_first) begin
        for (int k = 0; k < beats; k++) begin
          load_item_t item;
          item.data = gen.wide();
          item.last = k == beats - 1;
          item.delay = 0;
          load_queue.push_back(item);
          data.push_back(item.data);
        end
        send(tile_packet(BEGIN_LOAD), begin_delay);
        foreach (data[k]) begin
          void'(shadow.load(data[k], k == beats - 1));
        end
        shadow.returns.delete();
        shadow.tiles.delete();
      end else begin
        send(tile_packet(BEGIN_LOAD), begin_delay);
        for (int k = 0; k < beats; k++) begin
          send_load_beat(gen.wide(), k == beats - 1);
        end
      end
    endfunction

    function void send_random_packet(bit hot, bit tiles, bit malformed);
      int fx;
      int fy;
      int choice;
      if (hot) begin
        fx = gen.below(3);
        fy = gen.below(2);
      end else begin
        fx = gen.below(16);
        fy = gen.below(16);
      end
      choice = gen.below(100);
      if (tiles && choice < 3) begin
        end_tile();
      end else if (tiles && choice < 5) begin
        begin_clear();
      end else if (tiles && choice < 6) begin
        begin_load(gen.chance(500) ? gen.range(1, 80) : LOAD_BEATS);
      end else if (tiles && choice < 9) begin
        bit [31:0] clear_value;
        bit resolve_sample;
        clear_value = gen.word();
        resolve_sample = gen.below(2);
        configure(clear_value, resolve_sample, gen.chance(850));
      end else if (malformed && choice < 12) begin
        bit [3:0] opcode;
        bit [15:0] coverage;
        bit [31:0] operand;
        int kind;
        kind = gen.below(4);
        opcode = kind == 0 ? gen.range(12, 15) : kind == 1 ? ATOMIC_CAS : random_opcode();
        coverage = random_coverage();
        operand = gen.word();
        case (kind)
          0, 1: send_raw(opcode, fx, fy, coverage, operand);
          2: send(extension_packet(operand));
          default: send(with_reserved(fragment_packet(opcode, fx, fy, coverage, operand, next_tag()),
                                      gen.packet_noise()));
        endcase
      end else if (choice < 16) begin
        bit [3:0] opcode;
        opcode = random_opcode();
        void'(send_op(opcode, fx, fy, 16'h0000, gen.word()));
      end else begin
        bit [3:0] opcode;
        opcode = random_opcode();
        send_random_op(opcode, fx, fy, gen.chance(850) ? 0 : gen.range(1, 4));
      end
    endfunction
  endclass

endpackage
