// Bit-exact reference model of the Strathspey-EMT tile and macro
package emt_model_pkg;

  // link and region codes
  localparam int REGION_HOME = 0;
  localparam int LINK_N = 1;
  localparam int LINK_E = 2;
  localparam int LINK_S = 3;
  localparam int LINK_W = 4;

  // packet types
  localparam int TYPE_NODE = 0;
  localparam int TYPE_HALO_SUM = 1;
  localparam int TYPE_CONFIG = 2;
  localparam int TYPE_BEGIN = 3;
  localparam int TYPE_SEND = 4;
  localparam int TYPE_START = 5;
  localparam int TYPE_READOUT = 6;
  localparam int TYPE_FORCES = 7;
  localparam int TYPE_DONE = 8;

  // broadcast word kinds
  localparam int KIND_RECORD = 0;
  localparam int KIND_LOAD = 1;
  localparam int KIND_SWITCH = 2;
  localparam int KIND_CONFIG = 3;

  localparam int HOME_CAPACITY = 256;
  localparam int HALO_CAPACITY = 128;
  localparam int RUN_CAPACITY_NS = 10;
  localparam int RUN_CAPACITY_EW = 4;
  localparam int CELL_COUNT = 16;

  function automatic int opposite_link(int link_code);
    return ((link_code + 1) % 4) + 1;
  endfunction

  function automatic string link_name(int link_code);
    case (link_code)
      LINK_N: return "n";
      LINK_E: return "e";
      LINK_S: return "s";
      LINK_W: return "w";
      default: return "?";
    endcase
  endfunction

  // Rk(value, shift): round half away from zero, then saturate to k bits
  function automatic longint round_saturate(longint value, int shift, int bits);
    longint rounded;
    longint limit;
    if (shift == 0)
      rounded = value;
    else
      rounded = (value + (longint'(1) <<< (shift - 1)) - ((value < 0) ? 1 : 0)) >>> shift;
    limit = (longint'(1) <<< (bits - 1)) - 1;
    if (rounded > limit)
      rounded = limit;
    if (rounded < -limit - 1)
      rounded = -limit - 1;
    return rounded;
  endfunction

  // deterministic generator, independent of the simulator's seed
  class emt_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      void'(next());
    endfunction

    function int unsigned next();
      state = state * 64'd6364136223846793005 + 64'd1442695040888963407;
      return int'(state >> 32);
    endfunction

    function int range(int low, int high);
      return low + int'(next() % unsigned'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [63:0] word();
      return {next(), next()};
    endfunction
  endclass

  // configuration registers

  class emt_config;
    byte w1[8][8];
    byte w2[8][8];
    byte w3[8];
    int b1[8];
    int b2[8];
    int b3;
    longint cutoff_sq;
    int s_disp;
    int s_emb;
    int s_r2;
    int s_h1;
    int s_h2;
    int s_out;
    int s_force;
    int pitch[5];

    function new();
      clear();
    endfunction

    function void clear();
      for (int j = 0; j < 8; j++) begin
        for (int i = 0; i < 8; i++) begin
          w1[j][i] = 0;
          w2[j][i] = 0;
        end
        w3[j] = 0;
        b1[j] = 0;
        b2[j] = 0;
      end
      b3 = 0;
      cutoff_sq = 0;
      s_disp = 0;
      s_emb = 0;
      s_r2 = 0;
      s_h1 = 0;
      s_h2 = 0;
      s_out = 0;
      s_force = 0;
      for (int k = 0; k < 5; k++)
        pitch[k] = 0;
    endfunction

    // macro address map; the tile sees addresses 0 to 63
    function void write(int address, logic [63:0] data);
      if (address < 8) begin
        for (int i = 0; i < 8; i++)
          w1[address][i] = data[8*i +: 8];
      end else if (address < 16) begin
        for (int i = 0; i < 8; i++)
          w2[address - 8][i] = data[8*i +: 8];
      end else if (address == 16) begin
        for (int i = 0; i < 8; i++)
          w3[i] = data[8*i +: 8];
      end else if (address < 25) begin
        b1[address - 17] = data[31:0];
      end else if (address < 33) begin
        b2[address - 25] = data[31:0];
      end else if (address == 33) begin
        b3 = data[31:0];
      end else if (address == 34) begin
        cutoff_sq = longint'({28'd0, data[35:0]});
      end else if (address == 35) begin
        s_disp = int'(data[4:0]);
        s_emb = int'(data[10:8]);
        s_r2 = int'(data[21:16]);
        s_h1 = int'(data[28:24]);
        s_h2 = int'(data[36:32]);
        s_out = int'(data[44:40]);
        s_force = int'(data[53:48]);
      end else if (address == 64) begin
        pitch[LINK_N] = int'($signed(data[15:0]));
        pitch[LINK_E] = int'($signed(data[31:16]));
        pitch[LINK_S] = int'($signed(data[47:32]));
        pitch[LINK_W] = int'($signed(data[63:48]));
      end
    endfunction

    function emt_config copy();
      emt_config other = new();
      other.w1 = w1;
      other.w2 = w2;
      other.w3 = w3;
      other.b1 = b1;
      other.b2 = b2;
      other.b3 = b3;
      other.cutoff_sq = cutoff_sq;
      other.s_disp = s_disp;
      other.s_emb = s_emb;
      other.s_r2 = s_r2;
      other.s_h1 = s_h1;
      other.s_h2 = s_h2;
      other.s_out = s_out;
      other.s_force = s_force;
      other.pitch = pitch;
      return other;
    endfunction
  endclass

  // node records

  function automatic int coordinate(logic [63:0] record, int axis);
    return int'($signed(record[16*axis +: 16]));
  endfunction

  function automatic int embedding(logic [63:0] record, int slot);
    return int'($signed(record[48 + 8*slot +: 8]));
  endfunction

  function automatic logic [63:0] make_record(int x, int y, int z, int embedding0, int embedding1);
    return {embedding1[7:0], embedding0[7:0], z[15:0], y[15:0], x[15:0]};
  endfunction

  function automatic bit record_valid(logic [63:0] record);
    return record[15:0] != 16'h8000 && record[31:16] != 16'h8000 && record[47:32] != 16'h8000;
  endfunction

  // A coordinate that leaves -32767 to 32767 becomes the invalid code.
  function automatic logic [63:0] translate_record(logic [63:0] record, int link_code, int pitch);
    int axis;
    int value;
    logic [63:0] moved;
    axis = (link_code == LINK_N || link_code == LINK_S) ? 1 : 0;
    moved = record;
    value = coordinate(record, axis);
    if (value != -32768) begin
      value = value + pitch;
      if (value < -32767 || value > 32767)
        value = -32768;
    end
    moved[16*axis +: 16] = value[15:0];
    return moved;
  endfunction

  // pair arithmetic

  function automatic bit pair_accepted(emt_config cfg, logic [63:0] home, logic [63:0] neighbor);
    int dx;
    int dy;
    int dz;
    longint r2;
    if (!record_valid(home) || !record_valid(neighbor))
      return 0;
    dx = coordinate(neighbor, 0) - coordinate(home, 0);
    dy = coordinate(neighbor, 1) - coordinate(home, 1);
    dz = coordinate(neighbor, 2) - coordinate(home, 2);
    r2 = longint'(dx) * dx + longint'(dy) * dy + longint'(dz) * dz;
    if (r2 >= cfg.cutoff_sq)
      return 0;
    return dy > 0 || (dy == 0 && dx > 0) || (dy == 0 && dx == 0 && dz > 0);
  endfunction

  // force on the home particle, three 21-bit components
  function automatic logic [62:0] pair_force(emt_config cfg, logic [63:0] home, logic [63:0] neighbor);
    int dx;
    int dy;
    int dz;
    longint r2;
    int feature[8];
    int hidden1[8];
    int hidden2[8];
    int accumulator;
    int magnitude;
    longint component[3];
    logic [62:0] result;

    // differences and features
    dx = coordinate(neighbor, 0) - coordinate(home, 0);
    dy = coordinate(neighbor, 1) - coordinate(home, 1);
    dz = coordinate(neighbor, 2) - coordinate(home, 2);
    r2 = longint'(dx) * dx + longint'(dy) * dy + longint'(dz) * dz;
    feature[0] = int'(round_saturate(dx, cfg.s_disp, 8));
    feature[1] = int'(round_saturate(dy, cfg.s_disp, 8));
    feature[2] = int'(round_saturate(dz, cfg.s_disp, 8));
    feature[3] = int'(round_saturate(r2, cfg.s_r2, 8));
    feature[4] = int'(round_saturate(embedding(home, 0), cfg.s_emb, 8));
    feature[5] = int'(round_saturate(embedding(home, 1), cfg.s_emb, 8));
    feature[6] = int'(round_saturate(embedding(neighbor, 0), cfg.s_emb, 8));
    feature[7] = int'(round_saturate(embedding(neighbor, 1), cfg.s_emb, 8));

    // layer 1
    for (int j = 0; j < 8; j++) begin
      accumulator = cfg.b1[j];
      for (int i = 0; i < 8; i++)
        accumulator = accumulator + int'(cfg.w1[j][i]) * feature[i];
      hidden1[j] = int'(round_saturate((accumulator > 0) ? accumulator : 0, cfg.s_h1, 8));
    end

    // layer 2
    for (int j = 0; j < 8; j++) begin
      accumulator = cfg.b2[j];
      for (int i = 0; i < 8; i++)
        accumulator = accumulator + int'(cfg.w2[j][i]) * hidden1[i];
      hidden2[j] = int'(round_saturate((accumulator > 0) ? accumulator : 0, cfg.s_h2, 8));
    end

    // output neuron, no ReLU
    accumulator = cfg.b3;
    for (int i = 0; i < 8; i++)
      accumulator = accumulator + int'(cfg.w3[i]) * hidden2[i];
    magnitude = int'(round_saturate(accumulator, cfg.s_out, 16));

    // force components
    component[0] = round_saturate(longint'(magnitude) * dx, cfg.s_force, 21);
    component[1] = round_saturate(longint'(magnitude) * dy, cfg.s_force, 21);
    component[2] = round_saturate(longint'(magnitude) * dz, cfg.s_force, 21);
    for (int k = 0; k < 3; k++)
      result[21*k +: 21] = component[k][20:0];
    return result;
  endfunction

  function automatic logic [62:0] force_add(logic [62:0] left, logic [62:0] right);
    logic [62:0] sum;
    for (int k = 0; k < 3; k++)
      sum[21*k +: 21] = left[21*k +: 21] + right[21*k +: 21];
    return sum;
  endfunction

  function automatic logic [62:0] force_negate(logic [62:0] value);
    logic [62:0] negated;
    for (int k = 0; k < 3; k++)
      negated[21*k +: 21] = 21'd0 - value[21*k +: 21];
    return negated;
  endfunction

  function automatic string force_text(logic [63:0] value);
    return $sformatf("(%0d, %0d, %0d)", $signed(value[20:0]), $signed(value[41:21]), $signed(value[62:42]));
  endfunction

  // packet headers

  function automatic int header_type(logic [63:0] header);
    return int'(header[3:0]);
  endfunction

  function automatic int header_hop(logic [63:0] header);
    return int'(header[7:4]);
  endfunction

  function automatic int header_return_hop(logic [63:0] header);
    return int'(header[11:8]);
  endfunction

  function automatic int header_count(logic [63:0] header);
    return int'(header[36:28]);
  endfunction

  function automatic int header_base(logic [63:0] header);
    return int'(header[27:20]);
  endfunction

  function automatic int header_region(logic [63:0] header);
    return int'(header[15:13]);
  endfunction

  // payload flits that follow a header
  function automatic int payload_length(logic [63:0] header);
    case (header_type(header))
      TYPE_NODE, TYPE_HALO_SUM, TYPE_CONFIG, TYPE_FORCES: return header_count(header);
      default: return 0;
    endcase
  endfunction

  function automatic logic [63:0] common_header(int packet_type, int hop, int return_hop);
    logic [63:0] header;
    header = '0;
    header[3:0] = packet_type[3:0];
    header[7:4] = hop[3:0];
    header[11:8] = return_hop[3:0];
    return header;
  endfunction

  function automatic logic [63:0] node_header(int hop, int return_hop, bit to_home, int source, int cell_index,
                                              int base, int count);
    logic [63:0] header;
    header = common_header(TYPE_NODE, hop, return_hop);
    header[12] = to_home;
    header[15:13] = source[2:0];
    header[19:16] = cell_index[3:0];
    header[27:20] = base[7:0];
    header[36:28] = count[8:0];
    return header;
  endfunction

  function automatic logic [63:0] halo_sum_header(int hop, int return_hop, int target, int base, int count);
    logic [63:0] header;
    header = common_header(TYPE_HALO_SUM, hop, return_hop);
    header[15:13] = target[2:0];
    header[27:20] = base[7:0];
    header[36:28] = count[8:0];
    return header;
  endfunction

  function automatic logic [63:0] config_header(int hop, int return_hop, int first, int count);
    logic [63:0] header;
    header = common_header(TYPE_CONFIG, hop, return_hop);
    header[27:20] = first[7:0];
    header[36:28] = count[8:0];
    return header;
  endfunction

  function automatic logic [63:0] send_header(int hop, int return_hop, int link_mask, int source_mask,
                                              int record_hop);
    logic [63:0] header;
    header = common_header(TYPE_SEND, hop, return_hop);
    header[15:12] = link_mask[3:0];
    header[20:16] = source_mask[4:0];
    header[27:24] = record_hop[3:0];
    return header;
  endfunction

  function automatic logic [63:0] forces_header(int hop, int count);
    logic [63:0] header;
    header = common_header(TYPE_FORCES, hop, 0);
    header[36:28] = count[8:0];
    return header;
  endfunction

  function automatic logic [63:0] done_header(int hop, bit cut, bit overflow, bit run_full, bit unexpected);
    logic [63:0] header;
    header = common_header(TYPE_DONE, hop, 0);
    header[48] = cut;
    header[49] = overflow;
    header[50] = run_full;
    header[51] = unexpected;
    return header;
  endfunction

  // packets as the bench sends and sees them

  class emt_packet;
    logic [63:0] header;
    logic [63:0] payload[$];
    bit headless;                 // payload flits sent outside any packet
    int cut_after;                // payload flits sent before the next header, or -1
    int flit_cycle[$];            // cycle of each flit at the pins
    emt_packet source;            // input packet of a relayed packet
    int serial;

    function new(logic [63:0] header_word);
      header = header_word;
      headless = 0;
      cut_after = -1;
      source = null;
      serial = -1;
    endfunction

    function emt_packet copy();
      emt_packet other = new(header);
      other.payload = payload;
      return other;
    endfunction

    function bit same_as(emt_packet other);
      if (header != other.header || payload.size() != other.payload.size())
        return 0;
      foreach (payload[k])
        if (payload[k] !== other.payload[k])
          return 0;
      return 1;
    endfunction

    function string text();
      string line;
      line = $sformatf("type %0d hop %0d ret %0d header %016h, %0d words", header_type(header),
                       header_hop(header), header_return_hop(header), header, payload.size());
      return line;
    endfunction

    // first differing word, for error messages
    function string difference(emt_packet other);
      if (header != other.header)
        return $sformatf("header %016h, expected %016h", header, other.header);
      if (payload.size() != other.payload.size())
        return $sformatf("%0d words, expected %0d", payload.size(), other.payload.size());
      foreach (payload[k])
        if (payload[k] !== other.payload[k])
          return $sformatf("word %0d is %016h %s, expected %016h %s", k, payload[k], force_text(payload[k]),
                           other.payload[k], force_text(other.payload[k]));
      return "none";
    endfunction
  endclass

  // Builds a packet from a computed header. A constructor call whose argument is a function call is
  // avoided throughout, because the simulator passes zero for such an argument.
  function automatic emt_packet make_packet(logic [63:0] header);
    emt_packet packet = new(header);
    return packet;
  endfunction

  // tile model

  class emt_tile_result;
    bit home;
    int index;
    logic [62:0] force_value;

    function new(bit is_home, int particle, logic [62:0] value);
      home = is_home;
      index = particle;
      force_value = value;
    endfunction
  endclass

  class emt_tile_model;
    emt_config cfg;
    bit home_valid;
    logic [63:0] home_record;
    int home_index;
    bit next_valid;
    logic [63:0] next_record;
    int next_index;
    logic [62:0] home_sum;
    emt_tile_result expected[$];
    int edges;

    function new();
      cfg = new();
      reset();
    endfunction

    function void reset();
      cfg.clear();
      home_valid = 0;
      home_record = '0;
      home_index = 0;
      next_valid = 0;
      next_record = '0;
      next_index = 0;
      home_sum = '0;
      expected.delete();
      edges = 0;
    endfunction

    function void broadcast(int kind, bit capture, int index, logic [63:0] data);
      logic [62:0] value;
      emt_tile_result result;
      case (kind)
        KIND_RECORD: begin
          if (home_valid && pair_accepted(cfg, home_record, data)) begin
            value = pair_force(cfg, home_record, data);
            home_sum = force_add(home_sum, value);
            value = force_negate(value);
            result = new(0, index, value);
            expected.push_back(result);
            edges++;
          end
          if (capture) begin
            next_valid = 1;
            next_record = data;
            next_index = index;
          end
        end
        KIND_LOAD: begin
          if (capture) begin
            next_valid = 1;
            next_record = data;
            next_index = index;
          end
        end
        KIND_SWITCH: begin
          if (home_valid) begin
            result = new(1, home_index, home_sum);
            expected.push_back(result);
          end
          home_valid = next_valid;
          home_record = next_record;
          home_index = next_index;
          next_valid = 0;
          home_sum = '0;
        end
        default: cfg.write(index % 64, data);
      endcase
    endfunction
  endclass

  // macro model

  // A run's start is its first record's position within its stack.
  class emt_run;
    int stack;
    int source;
    int return_distance;
    int owner_base;
    int count;
    int start;
    int last_cell;
  endclass

  // Halo records of one return class: stack 0 holds return distance 0 from memory word 0 upward, stack 1
  // every greater distance from word 127 downward.
  class emt_stack;
    logic [63:0] records[$];
    int cells[$];
  endclass

  function automatic int stack_word(int stack, int position);
    return (stack == 0) ? position : HALO_CAPACITY - 1 - position;
  endfunction

  // record index that a node packet's base and a halo-sum word carry
  function automatic int stack_index(int stack, int position);
    return (stack == 0) ? position : HALO_CAPACITY + position;
  endfunction

  // Per-region and per-link queues are kept in objects and always changed through a handle: the
  // simulator corrupts a queue method called on an array element selected by a variable index.
  // The records and cells queues hold every stored record of the region in arrival order.
  class emt_region;
    logic [63:0] records[$];
    int cells[$];
    emt_stack stack[2];
    emt_run runs[$];

    function new();
      stack[0] = new();
      stack[1] = new();
    endfunction

    function int run_limit(int region);
      return (region == LINK_N || region == LINK_S) ? RUN_CAPACITY_NS : RUN_CAPACITY_EW;
    endfunction
  endclass

  class emt_packet_list;
    emt_packet items[$];

    function void push(emt_packet packet);
      items.push_back(packet);
    endfunction

    function emt_packet pop();
      return items.pop_front();
    endfunction

    function int size();
      return items.size();
    endfunction
  endclass

  class emt_macro_model;
    emt_config cfg;
    logic [63:0] home_record[$];
    int home_cell[$];
    emt_region halo[5];
    logic [63:0] home_force[HOME_CAPACITY];
    logic [63:0] halo_force[5][HALO_CAPACITY];
    bit flag_cut;
    bit flag_overflow;
    bit flag_run_full;
    bit flag_unexpected;
    int sums_expected[5];
    int sums_received[5];
    emt_packet_list outbox[5];

    // figures of the last compute phase
    longint edges;
    longint pairs_tested;
    longint records_broadcast;
    longint tile_edges[8];
    int groups;

    function new();
      cfg = new();
      reset();
    endfunction

    // memories keep their words through reset; begin clears them
    function void reset();
      cfg.clear();
      begin_timestep();
      for (int k = 0; k < 5; k++)
        outbox[k] = new();
    endfunction

    function void begin_timestep();
      home_record.delete();
      home_cell.delete();
      for (int r = 0; r < 5; r++) begin
        halo[r] = new();
        sums_expected[r] = 0;
        sums_received[r] = 0;
      end
      foreach (home_force[k])
        home_force[k] = '0;
      for (int r = 0; r < 5; r++)
        for (int k = 0; k < HALO_CAPACITY; k++)
          halo_force[r][k] = '0;
      flag_cut = 0;
      flag_overflow = 0;
      flag_run_full = 0;
      flag_unexpected = 0;
    endfunction

    function int home_count();
      return home_record.size();
    endfunction

    // A halo region's record index 128 + i is stack 1's i-th record, which sits in memory word 127 - i.
    // An index of 256 or more lies outside every region, and the word is discarded.
    function void add_force(int region, int index, logic [62:0] value);
      if (region == REGION_HOME && index < HOME_CAPACITY)
        home_force[index] = {1'b0, force_add(home_force[index][62:0], value)};
      else if (region >= 1 && region <= 4 && index < HALO_CAPACITY)
        add_word(region, index, value);
      else if (region >= 1 && region <= 4 && index < 2 * HALO_CAPACITY)
        add_word(region, 2 * HALO_CAPACITY - 1 - index, value);
    endfunction

    function void add_word(int region, int word, logic [62:0] value);
      halo_force[region][word] = {1'b0, force_add(halo_force[region][word][62:0], value)};
    endfunction

    // particle id to region and memory word
    function void add_to_particle(int particle, logic [62:0] value);
      if (particle < HOME_CAPACITY)
        add_force(REGION_HOME, particle, value);
      else
        add_word(1 + (particle - HOME_CAPACITY) / HALO_CAPACITY, (particle - HOME_CAPACITY) % HALO_CAPACITY, value);
    endfunction

    // a packet arriving on a link; returns the relayed copy, if any
    function emt_packet receive(int link_code, emt_packet packet);
      int packet_type;
      int hop;
      emt_packet relayed;
      logic [63:0] records[$];
      packet_type = header_type(packet.header);
      hop = header_hop(packet.header);
      relayed = null;
      if (packet_type > TYPE_DONE) begin
        flag_unexpected = 1;
        return null;
      end

      // node records of a halo packet enter the local frame first
      records = packet.payload;
      if (packet_type == TYPE_NODE && packet.header[12] == 1'b0)
        foreach (records[k])
          records[k] = translate_record(records[k], link_code, cfg.pitch[link_code]);

      if (hop > 0) begin
        relayed = new(packet.header);
        relayed.header[7:4] = 4'(hop - 1);
        relayed.payload = records;
      end

      case (packet_type)
        TYPE_NODE: begin
          if (packet.header[12] == 1'b0)
            store_halo(link_code, packet.header, records);
          else if (hop == 0)
            store_home(packet.header, records);
        end
        TYPE_HALO_SUM: begin
          if (hop == 0) begin
            foreach (records[k])
              add_force(header_region(packet.header), header_base(packet.header) + k, records[k][62:0]);
            sums_received[link_code] += records.size();
            if (header_region(packet.header) > 4 && records.size() > 0)
              flag_unexpected = 1;
          end
        end
        TYPE_CONFIG: begin
          if (hop == 0)
            foreach (records[k])
              if (header_base(packet.header) + k < 256)
                cfg.write(header_base(packet.header) + k, records[k]);
        end
        TYPE_BEGIN: begin
          if (hop == 0)
            begin_timestep();
        end
        TYPE_FORCES, TYPE_DONE: begin
          if (hop == 0)
            flag_unexpected = 1;
        end
        default: ;
      endcase
      return relayed;
    endfunction

    function void store_home(logic [63:0] header, logic [63:0] records[$]);
      foreach (records[k]) begin
        if (home_record.size() < HOME_CAPACITY) begin
          home_record.push_back(records[k]);
          home_cell.push_back(int'(header[19:16]));
        end else begin
          flag_overflow = 1;
        end
      end
    endfunction

    // A packet extends the last run of its own stack or opens a run there; the run limit counts both stacks.
    function void store_halo(int region, logic [63:0] header, logic [63:0] records[$]);
      int source;
      int distance;
      int base;
      int cell_index;
      int stored;
      int stack;
      emt_run run;
      emt_region area;
      emt_stack place;
      bit extend;
      area = halo[region];
      if (records.size() == 0)
        return;
      source = header_region(header);
      distance = header_return_hop(header) - header_hop(header);
      stack = (distance != 0) ? 1 : 0;
      place = area.stack[stack];
      base = header_base(header);
      cell_index = int'(header[19:16]);
      extend = 0;
      run = null;
      for (int r = area.runs.size() - 1; r >= 0 && run == null; r--)
        if (area.runs[r].stack == stack)
          run = area.runs[r];
      if (run != null)
        extend = run.source == source && run.return_distance == distance &&
                 ((run.owner_base + run.count) % 256) == base && cell_index >= run.last_cell;
      if (!extend) begin
        if (area.runs.size() == area.run_limit(region)) begin
          flag_run_full = 1;
          return;
        end
        if (area.records.size() >= HALO_CAPACITY && records.size() > 0) begin
          flag_overflow = 1;
          return;
        end
        run = new();
        run.stack = stack;
        run.source = source;
        run.return_distance = distance;
        run.owner_base = base;
        run.count = 0;
        run.start = place.records.size();
        run.last_cell = cell_index;
        area.runs.push_back(run);
      end
      stored = 0;
      foreach (records[k]) begin
        if (area.records.size() < HALO_CAPACITY) begin
          area.records.push_back(records[k]);
          area.cells.push_back(cell_index);
          place.records.push_back(records[k]);
          place.cells.push_back(cell_index);
          stored++;
        end else begin
          flag_overflow = 1;
        end
      end
      run.count += stored;
      run.last_cell = cell_index;
    endfunction

    // send command: one node packet per cell of each run, on every link of the mask
    function void send(emt_packet command);
      int link_mask;
      int source_mask;
      int record_hop;
      int first;
      emt_packet packet;
      emt_region area;
      emt_stack place;
      link_mask = int'(command.header[15:12]);
      source_mask = int'(command.header[20:16]);
      record_hop = int'(command.header[27:24]);
      for (int region = 0; region < 5; region++) begin
        if (source_mask[region]) begin
          if (region == REGION_HOME) begin
            first = 0;
            while (first < home_record.size()) begin
              packet = make_packet(node_header(record_hop, record_hop, 0, REGION_HOME, home_cell[first], first, 0));
              while (first < home_record.size() && home_cell[first] == header_cell(packet.header)) begin
                packet.payload.push_back(home_record[first]);
                first++;
              end
              post_send(packet, link_mask, record_hop);
            end
          end else begin
            area = halo[region];
            foreach (area.runs[r]) begin
              place = area.stack[area.runs[r].stack];
              first = area.runs[r].start;
              while (first < area.runs[r].start + area.runs[r].count) begin
                packet = make_packet(node_header(record_hop, record_hop, 0, region, place.cells[first],
                                                 stack_index(area.runs[r].stack, first), 0));
                while (first < area.runs[r].start + area.runs[r].count &&
                       place.cells[first] == header_cell(packet.header)) begin
                  packet.payload.push_back(place.records[first]);
                  first++;
                end
                post_send(packet, link_mask, record_hop);
              end
            end
          end
        end
      end
    endfunction

    function int header_cell(logic [63:0] header);
      return int'(header[19:16]);
    endfunction

    function void post_send(emt_packet packet, int link_mask, int record_hop);
      emt_packet copy;
      packet.header[36:28] = 9'(packet.payload.size());
      for (int link_code = LINK_N; link_code <= LINK_W; link_code++) begin
        if (link_mask[link_code - 1]) begin
          copy = packet.copy();
          outbox[link_code].push(copy);
          sums_expected[link_code] += packet.payload.size() * (record_hop + 1);
        end
      end
    endfunction

    // records of one group's window: particle ids and records
    function void group_window(int group, ref int particle[$], ref logic [63:0] record[$]);
      int first_cell;
      int last_cell;
      int last;
      emt_region area;
      emt_stack place;
      particle.delete();
      record.delete();
      last = (8 * group + 7 < home_record.size()) ? 8 * group + 7 : home_record.size() - 1;
      first_cell = home_cell[8 * group] - 1;
      last_cell = home_cell[last] + 1;
      foreach (home_record[k]) begin
        if (home_cell[k] >= first_cell && home_cell[k] <= last_cell) begin
          particle.push_back(k);
          record.push_back(home_record[k]);
        end
      end
      for (int region = 1; region < 5; region++) begin
        area = halo[region];
        for (int s = 0; s < 2; s++) begin
          place = area.stack[s];
          foreach (place.records[k]) begin
            if (place.cells[k] >= first_cell && place.cells[k] <= last_cell) begin
              particle.push_back(HOME_CAPACITY + (region - 1) * HALO_CAPACITY + stack_word(s, k));
              record.push_back(place.records[k]);
            end
          end
        end
      end
    endfunction

    // compute phase: every group against its window
    function void compute();
      int particle[$];
      logic [63:0] record[$];
      int members;
      logic [62:0] value;
      logic [62:0] sum;
      edges = 0;
      pairs_tested = 0;
      records_broadcast = 0;
      for (int t = 0; t < 8; t++)
        tile_edges[t] = 0;
      groups = (home_record.size() + 7) / 8;
      for (int group = 0; group < groups; group++) begin
        group_window(group, particle, record);
        members = (home_record.size() - 8 * group < 8) ? home_record.size() - 8 * group : 8;
        records_broadcast += record.size();
        pairs_tested += record.size() * members;
        for (int t = 0; t < members; t++) begin
          sum = '0;
          foreach (record[k]) begin
            if (pair_accepted(cfg, home_record[8 * group + t], record[k])) begin
              value = pair_force(cfg, home_record[8 * group + t], record[k]);
              sum = force_add(sum, value);
              add_to_particle(particle[k], force_negate(value));
              edges++;
              tile_edges[t]++;
            end
          end
          add_force(REGION_HOME, 8 * group + t, sum);
        end
      end
    endfunction

    // halo-sum packets of one region, one per run
    function void drain_region(int region, ref emt_packet packets[$]);
      emt_packet packet;
      emt_region area;
      area = halo[region];
      packets.delete();
      foreach (area.runs[r]) begin
        if (area.runs[r].count > 0) begin
          packet = make_packet(halo_sum_header(area.runs[r].return_distance, 0, area.runs[r].source,
                                               area.runs[r].owner_base, area.runs[r].count));
          for (int k = 0; k < area.runs[r].count; k++)
            packet.payload.push_back(halo_force[region][stack_word(area.runs[r].stack, area.runs[r].start + k)]);
          packets.push_back(packet);
        end
      end
    endfunction

    // drain and done, after every expected halo sum has been added
    function void finish(int start_link, emt_packet start);
      emt_packet packets[$];
      emt_packet done;
      int order[4] = '{LINK_N, LINK_S, LINK_E, LINK_W};
      foreach (order[k]) begin
        drain_region(order[k], packets);
        foreach (packets[p])
          outbox[order[k]].push(packets[p]);
      end
      done = make_packet(done_header(header_return_hop(start.header) - header_hop(start.header), flag_cut, flag_overflow,
                             flag_run_full, flag_unexpected));
      outbox[start_link].push(done);
    endfunction

    function void readout(int link_code, emt_packet command);
      emt_packet packet;
      packet = make_packet(forces_header(header_return_hop(command.header) - header_hop(command.header),
                                 home_record.size()));
      foreach (home_record[k])
        packet.payload.push_back(home_force[k]);
      outbox[link_code].push(packet);
    endfunction
  endclass

endpackage
