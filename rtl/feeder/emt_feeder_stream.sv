// Segment lanes and read request register of the feeder
//
// A group streams from six lanes that take turns, one word per cycle: one
// lane per halo region, which walks that region's pending runs in order, and
// two home lanes that share the group's home range, the second followed by
// the loads of next-group homes that the range did not hold. The switch
// follows once every lane is empty, and the next group's lanes are loaded on
// the switch itself, so groups follow each other without an idle cycle. Each
// word leaves as a position memory read request.
//
// We take turns because a whole region can lie on the rejected side of every
// home particle of a group (the s halo always does). Streamed alone, such a
// region outlasts the edges queued in the tiles and the arrays stand idle.
module emt_feeder_stream (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic [8:0]      home_count,

  // next group's window
  input  logic            window_valid,
  input  logic [4:0]      window_group,
  input  logic            window_final,
  input  logic [7:0]      window_home_start,
  input  logic [7:0]      window_home_span,
  input  logic            window_home_any,
  input  logic [7:0]      window_load_start,
  input  logic [7:0]      window_load_span,
  input  logic            window_load_any,
  output logic            window_take,

  // halo runs, one pending run per region
  input  logic            next_ready,
  input  logic [3:0]      region_any,
  input  logic [3:0]      region_stack,
  input  logic [3:0][7:0] region_start,
  input  logic [3:0][7:0] region_span,
  output logic [3:0]      region_take,
  output logic            group_advance,

  // read requests
  input  logic            request_ready,
  output logic            request_take,
  output logic            request_valid,
  output logic            request_home,
  output logic            request_ne,
  output logic            request_sw,
  output logic [7:0]      request_address,
  output logic [1:0]      request_kind,
  output logic [9:0]      request_index,
  output logic            request_capture,
  output logic            stream_done
);

  import emt_pkg::BC_RECORD;
  import emt_pkg::BC_LOAD;
  import emt_pkg::BC_SWITCH;

  // Lanes 0 to 3 are halo regions n, e, s and w, and lanes 4 and 5 take the
  // first and second half of the home range. The home region holds twice the
  // records of a halo region, so the six lanes tend to run out together. The
  // first group's homes are loaded through the second home lane before the
  // first switch.
  localparam int LANES = 6;
  localparam int FIRST_HOME = 4;
  localparam int SECOND_HOME = 5;

  typedef enum logic [1:0] {
    STREAM_IDLE,
    STREAM_PREAMBLE,
    STREAM_RUN,
    STREAM_DONE
  } stream_state_t;

  stream_state_t state;

  // lanes
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][7:0]  lane_address;
  logic [LANES-1:0][7:0]  lane_remaining;
  logic [LANES-1:0]       lane_last;
  logic [3:0]             lane_stack;
  logic                   second_loads;

  // streaming group
  logic                   group_open;
  logic [5:0]             group_next;
  logic                   group_final;
  logic [7:0]             group_load_start;
  logic [7:0]             group_load_span;
  logic                   group_load_any;

  logic                   group_ready;
  logic                   preamble_open;
  logic                   open_group;
  logic                   switch_due;
  logic                   switch_go;
  logic                   go;
  logic [LANES-1:0]       lane_grant;
  logic [LANES-1:0]       lane_go;
  logic [LANES-1:0]       lane_end;
  logic [7:0]             preamble_span;

  assign group_ready = next_ready && window_valid;
  assign preamble_span = (home_count < 9'd8) ? 8'(home_count - 9'd1) : 8'd7;
  assign preamble_open = (state == STREAM_PREAMBLE) && group_ready;

  // turns between lanes
  // After a lane is served, the lanes above it come first, so each lane with
  // work is served at least once in every six cycles.
  logic [LANES-1:0] after_served;
  logic [LANES-1:0] later;
  logic [LANES-1:0] candidates;

  assign later = lane_valid & after_served;
  assign candidates = (later != '0) ? later : lane_valid;

  always_comb begin
    lane_grant = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (candidates[lane])
        lane_grant = LANES'(1) << lane;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_served <= '0;
    end else if (go && !switch_due) begin
      for (int lane = 0; lane < LANES; lane++) begin
        after_served[lane] <= (lane_grant & ((LANES'(1) << lane) - LANES'(1))) != '0;
      end
    end
  end

  // issue
  // A halo lane reloads in the cycle after its run ends, so the switch also
  // waits for runs of the streaming group that no lane holds yet.
  logic runs_pending;

  assign runs_pending = (region_any != 4'd0) && !next_ready;
  assign switch_due = group_open && (lane_valid == '0) && !runs_pending;
  assign go = request_ready && (switch_due || (lane_valid != '0));
  assign switch_go = request_ready && switch_due;
  assign lane_go = request_ready ? lane_grant : '0;
  assign lane_end = lane_go & lane_last;
  assign request_take = go;
  assign stream_done = (state == STREAM_DONE);

  // The next group opens on its predecessor's switch, or as soon as it is
  // ready when the stream had to wait for it.
  assign open_group = (state == STREAM_RUN) && !group_final && group_ready && (switch_go || !group_open);
  assign group_advance = open_group;
  assign window_take = open_group;

  // A region's runs of the streaming group are pending while the next
  // group's are not yet looked up. An empty lane takes its region's next run
  // from registers alone, which keeps the turn logic out of the halo unit.
  for (genvar region = 0; region < 4; region++) begin : g_take
    assign region_take[region] = region_any[region]
                              && (open_group || (group_open && !lane_valid[region] && !next_ready));
  end

  // walk sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STREAM_IDLE;
      group_open <= 1'b0;
    end else if (start) begin
      if (home_count != 9'd0)
        state <= STREAM_PREAMBLE;
      else
        state <= STREAM_DONE;
      group_open <= 1'b0;
    end else begin
      case (state)
        STREAM_PREAMBLE:
          if (group_ready) begin
            state <= STREAM_RUN;
            group_open <= 1'b1;
          end
        STREAM_RUN:
          if (switch_go && group_final) begin
            state <= STREAM_DONE;
            group_open <= 1'b0;
          end else if (open_group) begin
            group_open <= 1'b1;
          end else if (switch_go) begin
            group_open <= 1'b0;
          end
        default: begin
        end
      endcase
    end
  end

  // group fields
  always_ff @(posedge clk) begin
    if (start) begin
      group_final <= 1'b0;
    end else if (open_group) begin
      group_next <= 6'(window_group) + 6'd1;
      group_final <= window_final;
      group_load_start <= window_load_start;
      group_load_span <= window_load_span;
      group_load_any <= window_load_any;
    end
  end

  // halo lanes
  for (genvar region = 0; region < 4; region++) begin : g_halo_lane
    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        lane_valid[region] <= 1'b0;
      end else if (region_take[region]) begin
        lane_valid[region] <= 1'b1;
      end else if (open_group || lane_end[region]) begin
        lane_valid[region] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (region_take[region]) begin
        lane_stack[region] <= region_stack[region];
        lane_address[region] <= region_start[region];
        lane_remaining[region] <= region_span[region];
        lane_last[region] <= (region_span[region] == 8'd0);
      end else if (lane_go[region]) begin
        lane_address[region] <= lane_address[region] + 8'd1;
        lane_remaining[region] <= lane_remaining[region] - 8'd1;
        lane_last[region] <= (lane_remaining[region] == 8'd1);
      end
    end
  end

  // home lanes, split where the first half of the range ends
  logic [7:0] first_count;
  logic       first_fill;
  logic       second_fill;
  logic       second_fill_loads;
  logic [7:0] second_fill_start;
  logic [7:0] second_fill_span;

  assign first_count = window_home_span >> 1;
  assign first_fill = open_group && window_home_any && (first_count != 8'd0);

  always_comb begin
    second_fill = 1'b0;
    second_fill_loads = 1'b1;
    second_fill_start = group_load_start;
    second_fill_span = group_load_span;
    if (preamble_open) begin
      second_fill = 1'b1;
      second_fill_start = 8'd0;
      second_fill_span = preamble_span;
    end else if (open_group) begin
      second_fill = window_home_any || window_load_any;
      second_fill_loads = !window_home_any;
      second_fill_start = window_home_any ? (window_home_start + first_count) : window_load_start;
      second_fill_span = window_home_any ? (window_home_span - first_count) : window_load_span;
    end else if (lane_end[SECOND_HOME]) begin
      second_fill = !second_loads && group_load_any;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      lane_valid[FIRST_HOME] <= 1'b0;
    end else if (open_group || lane_end[FIRST_HOME]) begin
      lane_valid[FIRST_HOME] <= first_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (first_fill) begin
      lane_address[FIRST_HOME] <= window_home_start;
      lane_remaining[FIRST_HOME] <= first_count - 8'd1;
      lane_last[FIRST_HOME] <= (first_count == 8'd1);
    end else if (lane_go[FIRST_HOME]) begin
      lane_address[FIRST_HOME] <= lane_address[FIRST_HOME] + 8'd1;
      lane_remaining[FIRST_HOME] <= lane_remaining[FIRST_HOME] - 8'd1;
      lane_last[FIRST_HOME] <= (lane_remaining[FIRST_HOME] == 8'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      lane_valid[SECOND_HOME] <= 1'b0;
    end else if (preamble_open || open_group || lane_end[SECOND_HOME]) begin
      lane_valid[SECOND_HOME] <= second_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (second_fill) begin
      second_loads <= second_fill_loads;
      lane_address[SECOND_HOME] <= second_fill_start;
      lane_remaining[SECOND_HOME] <= second_fill_span;
      lane_last[SECOND_HOME] <= (second_fill_span == 8'd0);
    end else if (lane_go[SECOND_HOME]) begin
      lane_address[SECOND_HOME] <= lane_address[SECOND_HOME] + 8'd1;
      lane_remaining[SECOND_HOME] <= lane_remaining[SECOND_HOME] - 8'd1;
      lane_last[SECOND_HOME] <= (lane_remaining[SECOND_HOME] == 8'd1);
    end
  end

  // request word of the served lane
  logic [7:0] served_address;
  logic [9:0] served_index;
  logic [7:0] home_address;
  logic       home_capture;
  logic [3:0][6:0] halo_word;

  // A halo lane counts records within its run's stack, and stack 1 fills its region's words from the top down.
  for (genvar region = 0; region < 4; region++) begin : g_halo_word
    assign halo_word[region] = lane_address[region][6:0] ^ {7{lane_stack[region]}};
  end

  always_comb begin
    home_address = ({8{lane_grant[FIRST_HOME]}} & lane_address[FIRST_HOME])
                 | ({8{lane_grant[SECOND_HOME]}} & lane_address[SECOND_HOME]);
    served_address = home_address;
    served_index = {2'b00, home_address};
    for (int region = 0; region < 4; region++) begin
      served_address = served_address | ({8{lane_grant[region]}} & {1'(region), halo_word[region]});
      served_index = served_index | ({10{lane_grant[region]}} & {3'(region) + 3'd2, halo_word[region]});
    end
  end

  // Each home lane compares its own address, so the capture bit needs only the grant.
  logic first_next;
  logic second_next;

  assign first_next = ({1'b0, lane_address[FIRST_HOME][7:3]} == group_next);
  assign second_next = ({1'b0, lane_address[SECOND_HOME][7:3]} == group_next);
  assign home_capture = (lane_grant[FIRST_HOME] && first_next) || (lane_grant[SECOND_HOME] && second_next);

  // read request register, which drives the memory pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_home <= 1'b0;
      request_ne <= 1'b0;
      request_sw <= 1'b0;
    end else begin
      request_valid <= go;
      request_home <= lane_go[FIRST_HOME] || lane_go[SECOND_HOME];
      request_ne <= lane_go[0] || lane_go[1];
      request_sw <= lane_go[2] || lane_go[3];
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      request_address <= served_address;
      if (switch_due) begin
        request_kind <= BC_SWITCH;
        request_index <= 10'd0;
        request_capture <= 1'b0;
      end else begin
        request_kind <= (lane_grant[SECOND_HOME] && second_loads) ? BC_LOAD : BC_RECORD;
        request_index <= served_index;
        request_capture <= (lane_grant[SECOND_HOME] && second_loads) || home_capture;
      end
    end
  end

  // one lane at a time, and the switch only on empty lanes
  assert property (@(posedge clk) disable iff (!rst_n) (lane_go & (lane_go - LANES'(1))) == '0);

  assert property (@(posedge clk) disable iff (!rst_n) !(switch_go && (lane_valid != '0)));

endmodule
