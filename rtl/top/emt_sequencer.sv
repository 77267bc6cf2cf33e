// Timestep sequencer of the macro.
// Commands taken from the links move it from idle through clearing, sending, compute, the two drain passes and
// readout, and it holds the counters that end each phase: home sums written against the home count, and halo sums
// added against those expected on each edge. It also owns the configuration path, the pitch register, the status
// flags and the rules that decide which waiting packet may be taken.
module emt_sequencer
  import emt_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // link head flits
  input  logic [3:0][63:0] link_data,
  input  logic [3:0][3:0]  link_return_hops,

  // dispatch
  input  logic [3:0]       serial_request,
  input  logic [3:0]       serial_command,
  input  logic [3:0]       command_take,
  input  logic [3:0]       grant,
  output logic [3:0]       takeable,
  input  logic [3:0]       waiting_command,
  output logic [3:0]       command_phase,
  output logic [3:0]       node_phase,
  input  logic [3:0]       node_in_progress,
  input  logic [3:0]       config_word_valid,
  output logic             config_word_ready,
  output logic             node_allowed,
  output logic             sum_hold,
  output logic [4:0]       region_block,
  input  logic [4:0]       sum_pending_regions,
  input  logic             store_pending,

  // status events
  input  logic [3:0]       cut_event,
  input  logic [3:0]       unexpected_event,
  input  logic             overflow_event,
  input  logic             run_table_event,

  // counter events
  input  logic [3:0]       sum_written,
  input  logic [3:0]       sum_discard,
  input  logic             home_sum_written,
  input  logic             record_sent,
  input  logic [8:0]       home_count,

  // region tables
  output logic             table_clear,

  // force unit
  output logic             clear_start,
  input  logic             clear_busy,
  input  logic             force_busy,

  // feeder
  output logic             feeder_start,
  input  logic             feeder_walking,
  output logic             feeder_config_valid,
  output logic [5:0]       feeder_config_address,
  output logic [63:0]      feeder_config_data,
  input  logic             feeder_config_ready,

  // macro configuration
  output logic [63:0]      pitch,

  // send engine
  output logic             send_start,
  output logic [3:0]       send_link_mask,
  output logic [4:0]       send_source_mask,
  output logic [3:0]       send_hop,
  input  logic             send_busy,

  // drain engine
  output logic             drain_start,
  output logic             drain_east_west,
  output logic             readout_start,
  output logic             done_start,
  output logic [1:0]       reply_link,
  output logic [3:0]       reply_hops,
  output logic [3:0]       flags,
  input  logic             drain_busy,

  // phases for clock gating
  output logic             phase_compute,
  output logic             phase_send,
  output logic             phase_force
);

  typedef enum logic [3:0] {
    STATE_IDLE           = 4'd0,
    STATE_CLEAR_SETTLE   = 4'd1,
    STATE_CLEARING       = 4'd2,
    STATE_SENDING        = 4'd3,
    STATE_COMPUTE        = 4'd4,
    STATE_NS_SETTLE      = 4'd5,
    STATE_NS_DRAIN       = 4'd6,
    STATE_NS_WAIT        = 4'd7,
    STATE_EW_SETTLE      = 4'd8,
    STATE_EW_DRAIN       = 4'd9,
    STATE_EW_WAIT        = 4'd10,
    STATE_DONE           = 4'd11,
    STATE_READOUT_SETTLE = 4'd12,
    STATE_READOUT        = 4'd13
  } state_t;

  state_t state;

  // Units started by a pulse show busy a cycle or two later, so every wait on a unit first lets this guard expire.
  logic [1:0] guard;
  logic       guard_done;

  assign guard_done = (guard == 2'd0);

  // command taken this cycle
  logic        command_valid;
  logic [63:0] command_header;
  logic [3:0]  command_hops;
  logic [1:0]  command_link;
  logic [3:0]  command_type;

  always_comb begin
    command_header = '0;
    command_hops = '0;
    command_link = '0;
    for (int link = 0; link < 4; link++) begin
      if (command_take[link]) begin
        command_header = command_header | link_data[link];
        command_hops = command_hops | link_return_hops[link];
        command_link = command_link | 2'(link);
      end
    end
  end

  assign command_valid = |command_take;
  assign command_type = command_header[3:0];

  // Which waiting packet may be taken. A command header stops new node packets from the cycle after it shows at
  // the head of a dispatch's stream or of a waiting queue, and it is granted only once that stop is in force, so no
  // node packet can start alongside it. The register keeps the links' head decode out of each other's ready paths.
  logic command_waiting;
  logic command_ok;
  logic [4:0] phase_copy_command;
  logic [4:0] phase_copy_node;

  assign command_phase = phase_copy_command[3:0];
  assign node_phase = phase_copy_node[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      command_waiting <= 1'b0;
    else
      command_waiting <= ((serial_request & serial_command) != 4'd0) || (waiting_command != 4'd0);
  end

  // The phases alone decide whether a packet at a local queue's head goes to its waiting queue. Every other
  // condition below ends by itself.
  assign command_ok = phase_copy_command[4] && command_waiting && (grant == 4'd0) && (node_in_progress == 4'd0);
  assign node_allowed = phase_copy_node[4] && !command_waiting;

  for (genvar link = 0; link < 4; link++) begin : gen_takeable
    logic [3:0] request_type;

    assign request_type = link_data[link][3:0];

    assign takeable[link] = serial_request[link]
                         && (!serial_command[link]          ? node_allowed
                           : (request_type == PKT_BEGIN)    ? command_ok && !force_busy
                           : (request_type == PKT_START)    ? command_ok && !store_pending
                           :                                  command_ok);
  end

  // phase outputs
  logic [4:0] blocked;

  always_comb begin
    case (state)
      STATE_NS_SETTLE, STATE_NS_DRAIN:           blocked = 5'b01010;
      STATE_EW_SETTLE, STATE_EW_DRAIN:           blocked = 5'b10100;
      STATE_READOUT_SETTLE, STATE_READOUT:       blocked = 5'b00001;
      default:                                   blocked = 5'b00000;
    endcase
  end

  assign region_block = blocked;
  assign sum_hold = (state == STATE_CLEAR_SETTLE) || (state == STATE_CLEARING);

  // Begin clears the status flags at once, and the region tables and the expected halo-sum counts a cycle later
  // from a register, so the tables' clear starts at a flop. Nothing reaches either in that cycle: a command that
  // waits stops new node packets from the next cycle, halo-sum words wait in the clear phases, and begin is taken
  // only with the force unit idle.
  logic begin_taken;

  assign begin_taken = command_valid && (command_type == PKT_BEGIN);

  always_ff @(posedge clk) begin
    if (!rst_n)
      table_clear <= 1'b0;
    else
      table_clear <= begin_taken;
  end

  a_clear_quiet: assert property (@(posedge clk) disable iff (!rst_n)
                                  !table_clear || (!record_sent && (sum_written == 4'd0) && (sum_discard == 4'd0)));

  // A region is read only when no halo-sum word for it waits at a dispatch and the guard has run out since the
  // last one left, which covers the three stages from the force unit's issue register to its memory write. Other
  // updates may go on meanwhile, since they write other banks.
  logic blocked_pending;
  logic settled;

  assign blocked_pending = ((sum_pending_regions & blocked) != 5'd0);
  assign settled = guard_done && !blocked_pending;

  // Halo sums still expected per edge. Each record sent adds its hop count plus one, and each halo-sum word added or
  // discarded takes one off. The count is signed, so words that arrive early never wrap it.
  logic [3:0][16:0] awaited;
  logic [8:0]       home_sums;
  logic             north_south_complete;
  logic             east_west_complete;

  assign north_south_complete = (awaited[0][16] || (awaited[0] == '0)) && (awaited[2][16] || (awaited[2] == '0));
  assign east_west_complete = (awaited[1][16] || (awaited[1] == '0)) && (awaited[3][16] || (awaited[3] == '0));

  // next state
  state_t state_next;

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (command_valid) begin
          case (command_type)
            PKT_BEGIN:   state_next = STATE_CLEAR_SETTLE;
            PKT_SEND:    state_next = STATE_SENDING;
            PKT_START:   state_next = STATE_COMPUTE;
            PKT_READOUT: state_next = STATE_READOUT_SETTLE;
            default:     state_next = STATE_IDLE;
          endcase
        end
      end
      STATE_CLEAR_SETTLE: begin
        if (guard_done && !force_busy)
          state_next = STATE_CLEARING;
      end
      STATE_CLEARING: begin
        if (guard_done && !clear_busy)
          state_next = STATE_IDLE;
      end
      STATE_SENDING: begin
        if (guard_done && !send_busy)
          state_next = STATE_IDLE;
      end
      STATE_COMPUTE: begin
        if (guard_done && !feeder_walking && (home_sums >= home_count))
          state_next = STATE_NS_SETTLE;
      end
      STATE_NS_SETTLE: begin
        if (settled)
          state_next = STATE_NS_DRAIN;
      end
      STATE_NS_DRAIN: begin
        if (guard_done && !drain_busy)
          state_next = STATE_NS_WAIT;
      end
      STATE_NS_WAIT: begin
        if (north_south_complete)
          state_next = STATE_EW_SETTLE;
      end
      STATE_EW_SETTLE: begin
        if (settled)
          state_next = STATE_EW_DRAIN;
      end
      STATE_EW_DRAIN: begin
        if (guard_done && !drain_busy)
          state_next = STATE_EW_WAIT;
      end
      STATE_EW_WAIT: begin
        if (east_west_complete)
          state_next = STATE_DONE;
      end
      STATE_DONE: begin
        if (guard_done && !drain_busy)
          state_next = STATE_IDLE;
      end
      STATE_READOUT_SETTLE: begin
        if (settled)
          state_next = STATE_READOUT;
      end
      STATE_READOUT: begin
        if (guard_done && !drain_busy)
          state_next = STATE_IDLE;
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  // The waiting queues' phases are registered from the next state, so their divert and head selection start at
  // flops. Each link's waiting queue has a copy of its own, which placement puts beside it, and a fifth copy serves
  // the command grant here. Every copy equals the decode of the present state in every cycle, so keep stops
  // synthesis from merging them.
  for (genvar copy = 0; copy < 5; copy++) begin : g_phase
    logic command_copy;
    logic node_copy;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        command_copy <= 1'b1;
        node_copy <= 1'b1;
      end else begin
        command_copy <= (state_next == STATE_IDLE);
        node_copy <= (state_next == STATE_IDLE) || (state_next == STATE_CLEAR_SETTLE)
                  || (state_next == STATE_CLEARING) || (state_next == STATE_SENDING);
      end
    end

    assign phase_copy_command[copy] = command_copy;
    assign phase_copy_node[copy] = node_copy;

    a_command_phase: assert property (@(posedge clk) disable iff (!rst_n) command_copy == (state == STATE_IDLE));
    a_node_phase: assert property (@(posedge clk) disable iff (!rst_n)
                                   node_copy == ((state == STATE_IDLE) || (state == STATE_CLEAR_SETTLE)
                                              || (state == STATE_CLEARING) || (state == STATE_SENDING)));
  end

  // Each state is entered with its guard set and its unit started, except the idle state and the two waits for
  // halo sums.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      guard <= '0;
      clear_start <= 1'b0;
      feeder_start <= 1'b0;
      send_start <= 1'b0;
      drain_start <= 1'b0;
      drain_east_west <= 1'b0;
      readout_start <= 1'b0;
      done_start <= 1'b0;
      send_link_mask <= '0;
      send_source_mask <= '0;
      send_hop <= '0;
      reply_link <= '0;
      reply_hops <= '0;
    end else begin
      state <= state_next;
      clear_start <= 1'b0;
      feeder_start <= 1'b0;
      send_start <= 1'b0;
      drain_start <= 1'b0;
      readout_start <= 1'b0;
      done_start <= 1'b0;
      if (blocked_pending)
        guard <= 2'd3;
      else if (!guard_done)
        guard <= guard - 1'b1;

      if (state_next != state) begin
        case (state_next)
          STATE_CLEAR_SETTLE: begin
            guard <= 2'd3;
          end
          STATE_CLEARING: begin
            guard <= 2'd3;
            clear_start <= 1'b1;
          end
          STATE_SENDING: begin
            guard <= 2'd3;
            send_start <= 1'b1;
            send_link_mask <= command_header[15:12];
            send_source_mask <= command_header[20:16];
            send_hop <= command_header[27:24];
          end
          STATE_COMPUTE: begin
            guard <= 2'd3;
            feeder_start <= 1'b1;
            reply_link <= command_link;
            reply_hops <= command_hops;
          end
          STATE_NS_SETTLE, STATE_EW_SETTLE: begin
            guard <= 2'd3;
          end
          STATE_NS_DRAIN: begin
            guard <= 2'd3;
            drain_start <= 1'b1;
            drain_east_west <= 1'b0;
          end
          STATE_EW_DRAIN: begin
            guard <= 2'd3;
            drain_start <= 1'b1;
            drain_east_west <= 1'b1;
          end
          STATE_DONE: begin
            guard <= 2'd3;
            done_start <= 1'b1;
          end
          STATE_READOUT_SETTLE: begin
            guard <= 2'd3;
            reply_link <= command_link;
            reply_hops <= command_hops;
          end
          STATE_READOUT: begin
            guard <= 2'd3;
            readout_start <= 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n || table_clear) begin
      awaited <= '0;
    end else begin
      for (int link = 0; link < 4; link++) begin
        awaited[link] <= awaited[link]
                       + ((record_sent && send_link_mask[link]) ? {13'd0, send_hop} + 17'd1 : 17'd0)
                       - 17'(sum_written[link]) - 17'(sum_discard[link]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || feeder_start)
      home_sums <= '0;
    else if (home_sum_written)
      home_sums <= home_sums + 1'b1;
  end

  // status flags
  logic cut_flag;
  logic overflow_flag;
  logic run_table_flag;
  logic unexpected_flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_flag <= 1'b0;
      overflow_flag <= 1'b0;
      run_table_flag <= 1'b0;
      unexpected_flag <= 1'b0;
    end else begin
      cut_flag <= (cut_flag && !begin_taken) || (cut_event != 4'd0);
      overflow_flag <= (overflow_flag && !begin_taken) || overflow_event;
      run_table_flag <= (run_table_flag && !begin_taken) || run_table_event;
      unexpected_flag <= (unexpected_flag && !begin_taken) || (unexpected_event != 4'd0);
    end
  end

  assign flags = {unexpected_flag, run_table_flag, overflow_flag, cut_flag};

  // configuration words
  logic [8:0]  config_address;
  logic        config_tile;
  logic        config_accept;
  logic [63:0] config_word;

  always_comb begin
    config_word = '0;
    for (int link = 0; link < 4; link++) begin
      if (config_word_valid[link])
        config_word = config_word | link_data[link];
    end
  end

  assign config_tile = (config_address < 9'(CFG_PITCH));
  assign config_word_ready = !config_tile || feeder_config_ready;
  assign config_accept = (config_word_valid != 4'd0) && config_word_ready;
  assign feeder_config_valid = (config_word_valid != 4'd0) && config_tile;
  assign feeder_config_address = config_address[5:0];
  assign feeder_config_data = config_word;

  always_ff @(posedge clk) begin
    if (!rst_n)
      config_address <= '0;
    else if (command_valid && (command_type == PKT_CONFIG))
      config_address <= {1'b0, command_header[27:20]};
    else if (config_accept)
      config_address <= config_address + 1'b1;
  end

  // The pitch register has no reset path of its own, so it is loaded with zero during reset.
  emt_load_register #(
    .WIDTH (64)
  ) u_pitch (
    .clk      (clk),
    .scan_en  (scan_en),
    .load     (!rst_n || (config_accept && (config_address == 9'(CFG_PITCH)))),
    .data_in  (rst_n ? config_word : 64'd0),
    .data_out (pitch)
  );

  // phases for clock gating
  assign phase_compute = (state == STATE_COMPUTE);
  assign phase_send = (state == STATE_SENDING);
  assign phase_force = (state != STATE_IDLE) && (state != STATE_SENDING);

endmodule
