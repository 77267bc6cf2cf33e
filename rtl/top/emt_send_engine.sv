// Send command engine.
// A scanner walks the source regions in the order home, n, e, s, w, every valid run of each and its sixteen cells,
// one cell per cycle, and queues a packet for every cell that holds records. The streamer turns each packet into a
// node header and the records read from the position memory, and the same words go to every link of the mask.
// A halo packet's base is the region's record index of its first record, 128 plus the position for stack 1.
module emt_send_engine
  import emt_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // command
  input  logic                        start,
  input  logic [3:0]                  link_mask,
  input  logic [4:0]                  source_mask,
  input  logic [3:0]                  hop,

  // region tables
  input  logic [15:0][8:0]            home_cell_end,
  input  logic [3:0][HALO_RUNS-1:0]             run_valid,
  input  logic [3:0][HALO_RUNS-1:0]             run_stack,
  input  logic [3:0][HALO_RUNS-1:0][6:0]        run_first,
  input  logic [3:0][HALO_RUNS-1:0][15:0][7:0]  run_cell_end,

  // position memory reads, [home ne sw]
  output logic                        read_valid,
  output logic [1:0]                  read_memory,
  output logic [7:0]                  read_address,
  input  logic                        read_ready,
  input  logic [63:0]                 home_read_data,
  input  logic [63:0]                 ne_read_data,
  input  logic [63:0]                 sw_read_data,

  // packet stream to the links of the mask
  output logic                        out_valid,
  output logic                        out_head,
  output logic                        out_last,
  output logic [63:0]                 out_data,
  output logic [3:0]                  out_mask,
  input  logic                        out_ready,

  output logic                        record_sent,
  output logic                        busy
);

  localparam int OUT_DEPTH = 3;
  localparam int PACKET_BITS = 3 + 4 + 8 + 9;

  typedef enum logic [1:0] {
    SCAN_IDLE = 2'd0,
    SCAN_INIT = 2'd1,
    SCAN_CELL = 2'd2
  } scan_state_t;

  logic [4:0]  source_select;
  logic [3:0]  hop_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_mask <= '0;
      source_select <= '0;
      hop_count <= '0;
    end else if (start) begin
      out_mask <= link_mask;
      source_select <= source_mask;
      hop_count <= hop;
    end
  end

  // scanner
  scan_state_t scan_state;
  logic [2:0]  scan_region;
  logic [3:0]  scan_run;
  logic        scan_stack;
  logic [3:0]  scan_cell;
  logic [8:0]  scan_start;

  logic [3:0][HALO_RUNS-1:0][7:0] run_end_at_cell;
  logic [1:0]                     halo_region;
  logic                           run_enabled;
  logic                           run_stack_bit;
  logic [8:0]                     run_start;
  logic [8:0]                     cell_end;
  logic                           cell_used;
  logic                           packet_full;
  logic                           packet_push;
  logic                           run_done;
  logic                           region_skip;
  logic                           region_last;
  logic                           last_run;

  // The scanned cell's end is read from the tables a cycle ahead into a register of its own: cell 0 of the run
  // in SCAN_INIT, and the next cell in every SCAN_CELL cycle that moves on. The cell select then ends at that
  // register, and the scan step compares and queues from flops. A record stored into a region while a send of
  // that region runs may be missed (Strathspey-EMT interface, section Where requests meet), so a read a cycle
  // early is within the rules. The cell to read is a register of its own, 0 while a run opens and the scanned
  // cell plus one after, so the selects of the tables' cell ends start at flops.
  logic [3:0] read_cell;
  logic       read_load;
  logic [8:0] read_end;
  logic [8:0] cell_end_ahead;

  assign read_load = (scan_state == SCAN_INIT) || ((scan_state == SCAN_CELL) && !(cell_used && packet_full));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_cell <= '0;
    end else begin
      case (scan_state)
        SCAN_IDLE: read_cell <= '0;
        SCAN_INIT: read_cell <= 4'd1;
        default: begin
          if (!(cell_used && packet_full))
            read_cell <= scan_cell + 4'd2;
        end
      endcase
      if (run_done)
        read_cell <= '0;
    end
  end

  a_read_cell: assert property (@(posedge clk) disable iff (!rst_n)
                                ((scan_state != SCAN_INIT) || (read_cell == 4'd0))
                                && ((scan_state != SCAN_CELL) || (read_cell == scan_cell + 4'd1)));

  for (genvar region = 0; region < 4; region++) begin : gen_region
    for (genvar run = 0; run < HALO_RUNS; run++) begin : gen_run
      assign run_end_at_cell[region][run] = run_cell_end[region][run][read_cell];
    end
  end

  assign halo_region = 2'(scan_region - 3'd1);
  assign read_end = (scan_region == REGION_HOME) ? home_cell_end[read_cell]
                                                 : {1'b0, run_end_at_cell[halo_region][scan_run]};

  always_ff @(posedge clk) begin
    if (read_load)
      cell_end_ahead <= read_end;
  end

  always_comb begin
    if (scan_region == REGION_HOME) begin
      run_enabled = source_select[0];
      run_stack_bit = 1'b0;
      run_start = '0;
    end else begin
      run_enabled = source_select[scan_region] && run_valid[halo_region][scan_run];
      run_stack_bit = run_stack[halo_region][scan_run];
      run_start = {2'b00, run_first[halo_region][scan_run]};
    end
  end

  assign cell_end = cell_end_ahead;

  // With the tables unchanged since the read, the register holds the scanned cell's end.
  logic [8:0] live_end;

  assign live_end = (scan_region == REGION_HOME) ? home_cell_end[scan_cell]
                                                 : {1'b0, run_cell_end[halo_region][scan_run][scan_cell]};

  a_end_ahead: assert property (@(posedge clk) disable iff (!rst_n)
                                ((scan_state == SCAN_CELL) && $stable(home_cell_end) && $stable(run_cell_end))
                                |-> (cell_end_ahead == live_end));

  // Runs are valid from the first slot on, so a region ends at its first run that is not valid or not selected.
  assign cell_used = (cell_end != scan_start);
  assign packet_push = (scan_state == SCAN_CELL) && cell_used && !packet_full;
  assign run_done = ((scan_state == SCAN_INIT) && !run_enabled)
                 || ((scan_state == SCAN_CELL) && (scan_cell == 4'd15) && !(cell_used && packet_full));
  assign region_skip = (scan_state == SCAN_INIT) && !run_enabled;
  assign region_last = (scan_region == REGION_HOME) || region_skip
                    || (((scan_region == REGION_NORTH) || (scan_region == REGION_SOUTH))
                        ? (scan_run == 4'(NORTH_SOUTH_RUNS - 1)) : (scan_run == 4'(EAST_WEST_RUNS - 1)));
  assign last_run = (scan_region == REGION_WEST) && region_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_state <= SCAN_IDLE;
      scan_region <= '0;
      scan_run <= '0;
      scan_stack <= 1'b0;
      scan_cell <= '0;
      scan_start <= '0;
    end else begin
      case (scan_state)
        SCAN_IDLE: begin
          if (start && (link_mask != 4'd0)) begin
            scan_state <= SCAN_INIT;
            scan_region <= REGION_HOME;
            scan_run <= '0;
          end
        end
        SCAN_INIT: begin
          scan_start <= run_start;
          scan_stack <= run_stack_bit;
          scan_cell <= '0;
          if (run_enabled)
            scan_state <= SCAN_CELL;
        end
        default: begin
          if (!(cell_used && packet_full)) begin
            scan_start <= cell_end;
            scan_cell <= scan_cell + 1'b1;
          end
        end
      endcase

      // next run or region
      if (run_done) begin
        if (last_run) begin
          scan_state <= SCAN_IDLE;
        end else if (region_last) begin
          scan_state <= SCAN_INIT;
          scan_region <= scan_region + 1'b1;
          scan_run <= '0;
        end else begin
          scan_state <= SCAN_INIT;
          scan_run <= scan_run + 1'b1;
        end
      end
    end
  end

  // packets waiting to stream: region, cell, base, count
  logic                   packet_valid;
  logic [PACKET_BITS-1:0] packet_head;
  logic                   packet_pop;

  // The push waits on the run tables' cell select, so the entries load without gates of their own.
  emt_queue #(
    .WIDTH (PACKET_BITS),
    .DEPTH (2),
    .GATED (1'b0)
  ) u_packet_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (packet_push),
    .push_data   ({scan_region, scan_cell, scan_stack | scan_start[7], scan_start[6:0], 9'(cell_end - scan_start)}),
    .pop         (packet_pop),
    .head_valid  (packet_valid),
    .head_data   (packet_head),
    .full        (packet_full)
  );

  // streamer
  logic       streaming;
  logic [2:0] stream_region;
  logic [7:0] stream_index;
  logic [8:0] stream_remaining;
  logic       read_pending;
  logic       read_pending_last;
  logic [1:0] read_pending_memory;
  logic [2:0] credits;
  logic       header_push;
  logic       read_issue;
  logic       out_pop;
  logic [63:0] header_word;

  assign header_push = !streaming && packet_valid && !read_pending && (credits != 3'd0);
  assign packet_pop = header_push;

  assign read_valid = streaming && (credits != 3'd0);
  assign read_issue = read_valid && read_ready;

  always_comb begin
    case (stream_region)
      REGION_HOME:  read_memory = 2'd0;
      REGION_NORTH: read_memory = 2'd1;
      REGION_EAST:  read_memory = 2'd1;
      default:      read_memory = 2'd2;
    endcase
    if (stream_region == REGION_HOME)
      read_address = stream_index;
    else
      read_address = {(stream_region == REGION_EAST) || (stream_region == REGION_WEST),
                      stream_index[6:0] ^ {7{stream_index[7]}}};
  end

  always_comb begin
    header_word = '0;
    header_word[3:0] = PKT_NODE;
    header_word[7:4] = hop_count;
    header_word[11:8] = hop_count;
    header_word[15:13] = packet_head[23:21];
    header_word[19:16] = packet_head[20:17];
    header_word[27:20] = packet_head[16:9];
    header_word[36:28] = packet_head[8:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      stream_region <= '0;
      stream_index <= '0;
      stream_remaining <= '0;
      read_pending <= 1'b0;
      read_pending_last <= 1'b0;
      read_pending_memory <= '0;
      credits <= 3'(OUT_DEPTH);
    end else begin
      if (header_push) begin
        streaming <= 1'b1;
        stream_region <= packet_head[23:21];
        stream_index <= packet_head[16:9];
        stream_remaining <= packet_head[8:0];
      end else if (read_issue) begin
        stream_index <= stream_index + 1'b1;
        stream_remaining <= stream_remaining - 1'b1;
        if (stream_remaining == 9'd1)
          streaming <= 1'b0;
      end
      read_pending <= read_issue;
      read_pending_last <= (stream_remaining == 9'd1);
      read_pending_memory <= read_memory;
      credits <= credits - 3'(header_push || read_issue) + 3'(out_pop);
    end
  end

  // output queue
  logic [63:0] read_word;
  logic [65:0] out_word;
  logic        out_any;
  logic        out_full;

  always_comb begin
    case (read_pending_memory)
      2'd0:    read_word = home_read_data;
      2'd1:    read_word = ne_read_data;
      default: read_word = sw_read_data;
    endcase
  end

  emt_queue #(
    .WIDTH (66),
    .DEPTH (OUT_DEPTH)
  ) u_out_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (header_push || read_pending),
    .push_data   (header_push ? {2'b10, header_word} : {1'b0, read_pending_last, read_word}),
    .pop         (out_pop),
    .head_valid  (out_any),
    .head_data   (out_word),
    .full        (out_full)
  );

  assign out_valid = out_any;
  assign out_head = out_word[65];
  assign out_last = out_word[64];
  assign out_data = out_word[63:0];
  assign out_pop = out_any && out_ready;

  // Reads and headers are issued only against credits, so the queue never overflows.
  out_queue_space : assert property (@(posedge clk) disable iff (!rst_n)
    !((header_push || read_pending) && out_full));

  assign record_sent = read_issue;
  assign busy = (scan_state != SCAN_IDLE) || packet_valid || streaming || read_pending || out_any;

endmodule
