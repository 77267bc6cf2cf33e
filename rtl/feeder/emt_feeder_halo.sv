// Halo run ranges of the next feeder group
//
// Once the stream has taken every halo range of its group, the next group's
// window is looked up in all run tables at once (ten runs in regions n and s,
// four in e and w): one cycle reads the column before the window for the
// range starts, the next reads the window's last column for the range ends,
// and a third turns each end into a span and marks the runs with a record in
// the window as pending. Each region offers its lowest pending run to its own
// stream lane, and the stream skips all other runs at no cost. Ranges count
// records within the run's stack, and the lane maps them to memory words.
module emt_feeder_halo
  import emt_pkg::HALO_RUNS;
  import emt_pkg::NORTH_SOUTH_RUNS;
  import emt_pkg::EAST_WEST_RUNS;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   start,
  input  logic [3:0][HALO_RUNS-1:0]              run_valid,
  input  logic [3:0][HALO_RUNS-1:0]              run_stack,
  input  logic [3:0][HALO_RUNS-1:0][6:0]         run_first,
  input  logic [3:0][HALO_RUNS-1:0][15:0][7:0]   run_cell_end,
  input  logic                                   window_cells_valid,
  input  logic [3:0]                             window_first_cell,
  input  logic [3:0]                             window_last_cell,
  input  logic [3:0]                             region_take,
  input  logic                                   group_advance,
  output logic                                   next_ready,
  output logic [3:0]                             region_any,
  output logic [3:0]                             region_stack,
  output logic [3:0][7:0]                        region_start,
  output logic [3:0][7:0]                        region_span
);

  typedef enum logic [1:0] {
    LOOKUP_IDLE,
    LOOKUP_START,
    LOOKUP_END,
    LOOKUP_CHECK
  } lookup_state_t;

  typedef logic [3:0][HALO_RUNS-1:0] run_set_t;

  // run slots that exist in each region
  function automatic run_set_t used_runs();
    run_set_t used;
    for (int region = 0; region < 4; region++) begin
      for (int run = 0; run < HALO_RUNS; run++) begin
        used[region][run] = run < ((region % 2 == 1) ? EAST_WEST_RUNS : NORTH_SOUTH_RUNS);
      end
    end
    return used;
  endfunction

  localparam run_set_t USED = used_runs();

  lookup_state_t                      state;
  logic                               lookup_begin;
  logic [15:0]                        column;
  logic                               column_first;
  logic [3:0][HALO_RUNS-1:0][7:0]     column_end;
  logic [3:0][HALO_RUNS-1:0][7:0]     run_start;
  logic [3:0][HALO_RUNS-1:0][7:0]     run_span;
  run_set_t                           pending;
  run_set_t                           first_run;
  run_set_t                           found;
  run_set_t                           candidates;
  run_set_t                           lowest;
  run_set_t                           taken;

  function automatic logic [7:0] column_entry(input logic [15:0][7:0] cell_end, input logic [15:0] select);
    logic [7:0] entry;
    entry = 8'd0;
    for (int position = 0; position < 16; position++) begin
      entry = entry | (cell_end[position] & {8{select[position]}});
    end
    return entry;
  endfunction

  // One column of every run table. The column is held one-hot, so each
  // select bit drives one AND per table bit rather than a multiplexer level.
  for (genvar region = 0; region < 4; region++) begin : g_column
    for (genvar run = 0; run < HALO_RUNS; run++) begin : g_run
      assign column_end[region][run] = column_entry(run_cell_end[region][run], column);
    end
  end

  // Runs with a record in the window, and the runs still pending once each
  // region's lowest has been taken. The next lowest of every region is found
  // from registers alone, so a take from the stream only selects it.
  always_comb begin
    for (int region = 0; region < 4; region++) begin
      for (int run = 0; run < HALO_RUNS; run++) begin
        found[region][run] = USED[region][run] && run_valid[region][run]
                          && (run_span[region][run] > run_start[region][run]);
      end
    end
  end

  assign candidates = ((state == LOOKUP_CHECK) ? found : (pending & ~first_run)) & USED;

  always_comb begin
    lowest = '0;
    for (int region = 0; region < 4; region++) begin
      for (int run = HALO_RUNS - 1; run >= 0; run--) begin
        if (candidates[region][run])
          lowest[region] = HALO_RUNS'(1) << run;
      end
    end
  end

  // range and stack of each region's lowest pending run
  always_comb begin
    for (int region = 0; region < 4; region++) begin
      region_start[region] = 8'd0;
      region_span[region] = 8'd0;
      region_stack[region] = 1'b0;
      for (int run = 0; run < HALO_RUNS; run++) begin
        region_start[region] = region_start[region] | (run_start[region][run] & {8{first_run[region][run]}});
        region_span[region] = region_span[region] | (run_span[region][run] & {8{first_run[region][run]}});
        region_stack[region] = region_stack[region] | (run_stack[region][run] && first_run[region][run]);
      end
      region_any[region] = (pending[region] != '0);
    end
  end

  always_comb begin
    for (int region = 0; region < 4; region++) begin
      taken[region] = {HALO_RUNS{region_take[region]}};
    end
  end

  assign lookup_begin = (state == LOOKUP_IDLE) && window_cells_valid && !next_ready && (pending == '0);

  // lookup sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= LOOKUP_IDLE;
      next_ready <= 1'b0;
      pending <= '0;
      first_run <= '0;
    end else if (start) begin
      state <= LOOKUP_IDLE;
      next_ready <= 1'b0;
      pending <= '0;
      first_run <= '0;
    end else begin
      if (state == LOOKUP_CHECK) begin
        pending <= candidates;
        first_run <= lowest;
      end else begin
        pending <= ((pending & ~taken) | (candidates & taken)) & USED;
        first_run <= ((first_run & ~taken) | (lowest & taken)) & USED;
      end
      case (state)
        LOOKUP_IDLE:
          if (lookup_begin)
            state <= LOOKUP_START;
        LOOKUP_START:
          state <= LOOKUP_END;
        LOOKUP_END:
          state <= LOOKUP_CHECK;
        LOOKUP_CHECK: begin
          state <= LOOKUP_IDLE;
          next_ready <= 1'b1;
        end
        default:
          state <= LOOKUP_IDLE;
      endcase
      if (group_advance)
        next_ready <= 1'b0;
    end
  end

  // Each table read goes straight into a register. The span register holds
  // the range end for one cycle and the span, one less than the record count,
  // from then on.
  always_ff @(posedge clk) begin
    if (lookup_begin) begin
      column <= 16'd1 << (window_first_cell - 4'd1);
      column_first <= (window_first_cell == 4'd0);
    end
    case (state)
      LOOKUP_START: begin
        column <= 16'd1 << window_last_cell;
        for (int region = 0; region < 4; region++) begin
          for (int run = 0; run < HALO_RUNS; run++) begin
            run_start[region][run] <= column_first ? {1'b0, run_first[region][run]} : column_end[region][run];
          end
        end
      end
      LOOKUP_END: begin
        run_span <= column_end;
      end
      LOOKUP_CHECK: begin
        for (int region = 0; region < 4; region++) begin
          for (int run = 0; run < HALO_RUNS; run++) begin
            run_span[region][run] <= run_span[region][run] - run_start[region][run] - 8'd1;
          end
        end
      end
      default: begin
      end
    endcase
  end

endmodule
