// Proof properties of the region tables' stacks, match registers and cell ends
module region_tables_props
  import emt_pkg::*;
(
  input logic                                    clk,
  input logic                                    rst_n,
  input logic [3:0]                              node_header,
  input logic [3:0]                              node_record,
  input logic [3:0][3:0]                         link_return_hops,
  input logic [3:0][3:0]                         header_cell,
  input logic [3:0][2:0]                         header_source,
  input logic [3:0][7:0]                         header_base,
  input logic [3:0]                              header_stack,
  input logic [3:0][7:0]                         region_count,
  input logic [3:0][1:0][7:0]                    stack_count,
  input logic [3:0][3:0]                         run_total,
  input logic [3:0][1:0]                         stack_open,
  input logic [3:0][1:0][3:0]                    stack_last,
  input logic [3:0]                              packet_drop,
  input logic [3:0]                              packet_stack,
  input logic [3:0][3:0]                         packet_run,
  input logic [3:0]                              continues_run,
  input logic [3:0][HALO_RUNS-1:0]               run_stack,
  input logic [3:0][HALO_RUNS-1:0][6:0]          run_first,
  input logic [3:0][HALO_RUNS-1:0][2:0]          run_source,
  input logic [3:0][HALO_RUNS-1:0][3:0]          run_return,
  input logic [3:0][HALO_RUNS-1:0][7:0]          run_base,
  input logic [3:0][HALO_RUNS-1:0][7:0]          run_count,
  input logic [3:0][HALO_RUNS-1:0][3:0]          run_last_cell,
  input logic [3:0]                              opens_run,
  input logic [3:0]                              halo_store,
  input logic [3:0][7:0]                         halo_address,
  input logic [3:0][7:0]                         end_next,
  input logic [3:0][15:0]                        suffix,
  input logic [3:0][HALO_RUNS-1:0]               run_valid,
  input logic [3:0][HALO_RUNS-1:0][15:0][7:0]    run_cell_end
);

  // environment
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (!rst_n);
  end

  // The dispatch takes a header and a payload flit of one link in different cycles
  always_comb
    assume ((node_header & node_record) == 4'b0);

  // invariants that close the induction, and the stacks' bounds
  for (genvar region = 0; region < 4; region++) begin : gen_props
    localparam int LIMIT = (region % 2 == 1) ? EAST_WEST_RUNS : NORTH_SOUTH_RUNS;

    always_comb begin
      if (started) begin
        run_total_bound : assert (run_total[region] <= 4'(LIMIT));
        region_count_bound : assert (region_count[region] <= 8'd128);
        stacks_fill_region : assert ({1'b0, stack_count[region][0]} + {1'b0, stack_count[region][1]}
                                     == {1'b0, region_count[region]});
        if (!packet_drop[region])
          packet_in_last_run : assert (stack_open[region][packet_stack[region]]
                                       && (packet_run[region] == stack_last[region][packet_stack[region]]));
      end
    end

    // Stack 0 fills words upward from 0 and stack 1 downward from 127, and a kept record never lands on the
    // other stack's words
    always_comb begin
      if (started && halo_store[region]) begin
        store_in_free_word : assert (region_count[region] < 8'd128);
        store_address : assert (halo_address[region]
                                == {region % 2 == 1, packet_stack[region] ? 7'(8'd127 - stack_count[region][1])
                                                                          : stack_count[region][0][6:0]});
      end
    end

    for (genvar stack = 0; stack < 2; stack++) begin : gen_stack
      logic [3:0] last;

      assign last = stack_last[region][stack];

      // Records are counted from the first record of each stack's last run, so its count never wraps
      always_comb begin
        if (started) begin
          if (stack_open[region][stack]) begin
            last_run_valid : assert (last < run_total[region]);
            last_run_stack : assert (run_stack[region][last] == 1'(stack));
            last_run_count : assert ({2'b0, run_first[region][last]} + {1'b0, run_count[region][last]}
                                     == {1'b0, stack_count[region][stack]});
          end else begin
            empty_stack : assert (stack_count[region][stack] == 8'd0);
          end
        end
      end
    end

    // Runs of stack 0 came back over no hop, and runs of stack 1 over one or more
    for (genvar run = 0; run < LIMIT; run++) begin : gen_run_stack
      always_comb begin
        if (started && run_valid[region][run])
          run_return_stack : assert (run_stack[region][run] == (run_return[region][run] != 4'd0));
      end
    end

    // match against the words of the last run of the header's stack
    logic [3:0] header_last;
    logic [8:0] run_end;
    logic       continues_original;

    assign header_last = stack_last[region][header_stack[region]];
    assign run_end = {1'b0, run_base[region][header_last]} + {1'b0, run_count[region][header_last]};
    assign continues_original = stack_open[region][header_stack[region]]
                             && (header_source[region] == run_source[region][header_last])
                             && (link_return_hops[region] == run_return[region][header_last])
                             && ({1'b0, header_base[region]} == run_end)
                             && (header_cell[region] >= run_last_cell[region][header_last]);

    always_comb begin
      if (started) begin
        header_stack_code : assert (header_stack[region] == (link_return_hops[region] != 4'd0));
        match_unchanged : assert (continues_run[region] == continues_original);
      end
    end
  end

  // Reference cell ends from same-cycle writes, as the tables made them before the writes were registered. A run's
  // cell ends must equal them a cycle late in every cycle that follows a valid cycle of the run. Other runs are not
  // checked, because neither side has a reset and a header or record in a reset cycle writes only the reference.
  // The reference's last cell is the end of the run within its stack.
  logic [3:0][HALO_RUNS-1:0] valid_before = '0;

  always_ff @(posedge clk)
    valid_before <= started ? run_valid : '0;

  for (genvar region = 0; region < 4; region++) begin : gen_reference
    localparam int LIMIT = (region % 2 == 1) ? EAST_WEST_RUNS : NORTH_SOUTH_RUNS;

    for (genvar run = 0; run < LIMIT; run++) begin : gen_run
      logic opening;
      logic storing;

      assign opening = opens_run[region] && (run_total[region] == 4'(run));
      assign storing = halo_store[region] && (stack_last[region][packet_stack[region]] == 4'(run));

      for (genvar slot = 0; slot < 16; slot++) begin : gen_cell
        logic [7:0] same_cycle_end;
        logic [7:0] end_before;

        always_ff @(posedge clk) begin
          if (opening || (storing && suffix[region][slot]))
            same_cycle_end <= end_next[region];
          end_before <= same_cycle_end;
        end

        always_comb begin
          if (valid_before[region][run])
            cell_end_late : assert (run_cell_end[region][run][slot] == end_before);
        end

        if (slot == 15) begin : gen_run_end
          always_comb begin
            if (started && run_valid[region][run])
              run_end_in_stack : assert (same_cycle_end == {1'b0, run_first[region][run]} + run_count[region][run]);
          end
        end
      end
    end
  end

endmodule

bind emt_region_tables region_tables_props props (.*);
