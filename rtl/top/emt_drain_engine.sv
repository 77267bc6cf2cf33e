// Force packet engine for the drain, the readout and the done packet.
// A drain of one axis takes the runs of one of its two halo regions in order and turns each run into one halo-sum
// packet on the region's own link, with the run's words read through a read port of the force unit (downward from
// word 127 for a run of stack 1). Two engines drain the two regions of an axis side by side on their own links. A
// readout sends the home words as one forces packet, and a done packet is a single header. Reads are issued only
// against free space in the output queue, so any fixed read latency keeps the stream in order.
module emt_drain_engine
  import emt_pkg::*;
#(
  parameter int OUT_DEPTH = 4,
  parameter bit SECOND_REGION = 1'b0  // drains s or w rather than n or e
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // jobs
  input  logic                  start_drain,
  input  logic                  drain_east_west,
  input  logic                  start_readout,
  input  logic                  start_done,
  input  logic [1:0]            reply_link,
  input  logic [3:0]            reply_hops,
  input  logic [3:0]            flags,
  input  logic [8:0]            home_count,

  // halo runs, [region n e s w][run]
  input  logic [3:0][HALO_RUNS-1:0]       run_valid,
  input  logic [3:0][HALO_RUNS-1:0]       run_stack,
  input  logic [3:0][HALO_RUNS-1:0][6:0]  run_first,
  input  logic [3:0][HALO_RUNS-1:0][2:0]  run_source,
  input  logic [3:0][HALO_RUNS-1:0][3:0]  run_return,
  input  logic [3:0][HALO_RUNS-1:0][7:0]  run_base,
  input  logic [3:0][HALO_RUNS-1:0][7:0]  run_count,

  // force memory read port
  output logic                  read_valid,
  output logic [2:0]            read_region,
  output logic [7:0]            read_index,
  input  logic                  read_ready,
  input  logic                  read_data_valid,
  input  logic [63:0]           read_data,

  // packet stream
  output logic                  out_valid,
  output logic                  out_head,
  output logic                  out_last,
  output logic [63:0]           out_data,
  output logic [1:0]            out_link,
  input  logic                  out_ready,

  output logic                  busy
);

  localparam int CREDIT_BITS = $clog2(OUT_DEPTH + 1);

  typedef enum logic [1:0] {
    STATE_IDLE   = 2'd0,
    STATE_RUN    = 2'd1,
    STATE_HEADER = 2'd2,
    STATE_STREAM = 2'd3
  } state_t;

  typedef enum logic [1:0] {
    MODE_DRAIN   = 2'd0,
    MODE_READOUT = 2'd1,
    MODE_DONE    = 2'd2
  } mode_t;

  state_t     state;
  mode_t      mode;
  logic       east_west;
  logic [3:0] slot;
  logic [3:0] packet_slot;
  logic       packet_stack;
  logic       slots_left;
  logic [7:0] packet_index;
  logic [8:0] packet_remaining;
  logic [8:0] arrivals_remaining;
  logic [1:0] arrivals_link;

  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] outstanding;
  logic                   header_push;
  logic                   read_issue;
  logic                   out_pop;

  // run at the scanned slot of this engine's region; runs are valid from slot 0 on, so the first slot that is not
  // valid ends the drain
  logic [1:0] slot_region;
  logic       slot_valid;
  logic       slot_used;
  logic       slot_last;

  assign slot_region = {SECOND_REGION, east_west};
  assign slot_valid = run_valid[slot_region][slot];
  assign slot_used = slot_valid && (run_count[slot_region][slot] != 8'd0);
  assign slot_last = !slot_valid
                  || (slot == (east_west ? 4'(EAST_WEST_RUNS - 1) : 4'(NORTH_SOUTH_RUNS - 1)));

  // header of the packet being started
  logic [1:0]  packet_region;
  logic [63:0] header_word;
  logic [1:0]  packet_link;

  assign packet_region = {SECOND_REGION, east_west};

  always_comb begin
    header_word = '0;
    packet_link = reply_link;
    case (mode)
      MODE_DRAIN: begin
        header_word[3:0] = PKT_HALO_SUM;
        header_word[7:4] = run_return[packet_region][packet_slot];
        header_word[15:13] = run_source[packet_region][packet_slot];
        header_word[27:20] = run_base[packet_region][packet_slot];
        header_word[36:28] = {1'b0, run_count[packet_region][packet_slot]};
        packet_link = packet_region;
      end
      MODE_READOUT: begin
        header_word[3:0] = PKT_FORCES;
        header_word[7:4] = reply_hops;
        header_word[36:28] = home_count;
      end
      default: begin
        header_word[3:0] = PKT_DONE;
        header_word[7:4] = reply_hops;
        header_word[51:48] = flags;
      end
    endcase
  end

  assign header_push = (state == STATE_HEADER) && (outstanding == '0) && (credits != '0);
  assign read_valid = (state == STATE_STREAM) && (packet_remaining != 9'd0) && (credits != '0);
  assign read_issue = read_valid && read_ready;
  assign read_index = {packet_index[7], packet_index[6:0] ^ {7{packet_stack}}};
  assign read_region = (mode == MODE_DRAIN) ? 3'({1'b0, packet_region} + 3'd1) : REGION_HOME;

  // job sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      mode <= MODE_DRAIN;
      east_west <= 1'b0;
      slot <= '0;
      packet_slot <= '0;
      packet_stack <= 1'b0;
      slots_left <= 1'b0;
      packet_index <= '0;
      packet_remaining <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start_drain) begin
            state <= STATE_RUN;
            mode <= MODE_DRAIN;
            east_west <= drain_east_west;
            slot <= '0;
          end else if (start_readout) begin
            state <= STATE_HEADER;
            mode <= MODE_READOUT;
            packet_stack <= 1'b0;
            packet_index <= '0;
            packet_remaining <= home_count;
          end else if (start_done) begin
            state <= STATE_HEADER;
            mode <= MODE_DONE;
            packet_remaining <= '0;
          end
        end
        STATE_RUN: begin
          if (slot_used) begin
            state <= STATE_HEADER;
            packet_slot <= slot;
            packet_stack <= run_stack[slot_region][slot];
            packet_index <= {1'b0, run_first[slot_region][slot]};
            packet_remaining <= {1'b0, run_count[slot_region][slot]};
          end else if (slot_last) begin
            state <= STATE_IDLE;
          end
          slots_left <= !slot_last;
          slot <= slot + 1'b1;
        end
        STATE_HEADER: begin
          if (header_push && (packet_remaining != 9'd0))
            state <= STATE_STREAM;
          else if (header_push)
            state <= STATE_IDLE;
        end
        default: begin
          if (read_issue) begin
            packet_index <= packet_index + 1'b1;
            packet_remaining <= packet_remaining - 1'b1;
            if ((packet_remaining == 9'd1) && (mode == MODE_DRAIN) && slots_left)
              state <= STATE_RUN;
            else if (packet_remaining == 9'd1)
              state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Read data of a packet may still arrive after the next run has been selected, so its link is kept from the
  // header.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(OUT_DEPTH);
      outstanding <= '0;
      arrivals_remaining <= '0;
      arrivals_link <= '0;
    end else begin
      credits <= credits - CREDIT_BITS'(header_push || read_issue) + CREDIT_BITS'(out_pop);
      outstanding <= outstanding + CREDIT_BITS'(read_issue) - CREDIT_BITS'(read_data_valid);
      if (header_push) begin
        arrivals_remaining <= packet_remaining;
        arrivals_link <= packet_link;
      end else if (read_data_valid)
        arrivals_remaining <= arrivals_remaining - 1'b1;
    end
  end

  // output queue: head, last, link, word
  logic        out_any;
  logic        out_full;
  logic [67:0] out_word;

  emt_queue #(
    .WIDTH (68),
    .DEPTH (OUT_DEPTH)
  ) u_out_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (header_push || read_data_valid),
    .push_data  (header_push ? {1'b1, (packet_remaining == 9'd0), packet_link, header_word}
                             : {1'b0, (arrivals_remaining == 9'd1), arrivals_link, read_data}),
    .pop        (out_pop),
    .head_valid (out_any),
    .head_data  (out_word),
    .full       (out_full)
  );

  assign out_valid = out_any;
  assign out_head = out_word[67];
  assign out_last = out_word[66];
  assign out_link = out_word[65:64];
  assign out_data = out_word[63:0];
  assign out_pop = out_any && out_ready;

  // Reads and headers are issued only against credits, so the queue never overflows.
  out_queue_space : assert property (@(posedge clk) disable iff (!rst_n)
    !((header_push || read_data_valid) && out_full));

  assign busy = (state != STATE_IDLE) || (outstanding != '0) || out_any;

endmodule
