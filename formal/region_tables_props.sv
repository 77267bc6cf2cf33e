// Proof properties of the region tables' match registers and cell ends
module region_tables_props (
  input logic                       clk,
  input logic                       rst_n,
  input logic [3:0]                 node_header,
  input logic [3:0]                 node_record,
  input logic [3:0][3:0]            link_return_hops,
  input logic [3:0][3:0]            header_cell,
  input logic [3:0][2:0]            header_source,
  input logic [3:0][7:0]            header_base,
  input logic [3:0][7:0]            region_count,
  input logic [3:0][2:0]            run_total,
  input logic [3:0]                 continues_run,
  input logic [3:0][3:0][6:0]       run_first,
  input logic [3:0][3:0][2:0]       run_source,
  input logic [3:0][3:0][3:0]       run_return,
  input logic [3:0][3:0][7:0]       run_base,
  input logic [3:0][3:0][7:0]       run_count,
  input logic [3:0][3:0][3:0]       run_last_cell,
  input logic [3:0]                 opens_run,
  input logic [3:0]                 halo_store,
  input logic [3:0][1:0]            last_run,
  input logic [3:0][7:0]            end_next,
  input logic [3:0][15:0]           suffix,
  input logic [3:0][3:0]            run_valid,
  input logic [3:0][3:0][15:0][7:0] run_cell_end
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

  // invariants that close the induction
  for (genvar region = 0; region < 4; region++) begin : gen_props
    logic [1:0] last;
    logic [8:0] run_end;
    logic       continues_original;

    assign last = 2'(run_total[region] - 3'd1);
    assign run_end = {1'b0, run_base[region][last]} + {1'b0, run_count[region][last]};

    // Records are counted from the first record of the last run, so its count never wraps
    always_comb begin
      if (started) begin
        run_total_bound : assert (run_total[region] <= 3'd4);
        region_count_bound : assert (region_count[region] <= 8'd128);
        if (run_total[region] != 3'd0)
          last_run_count : assert ({2'b0, run_first[region][last]} + {1'b0, run_count[region][last]}
                                   == {1'b0, region_count[region]});
      end
    end

    // match against the run words
    assign continues_original = (run_total[region] != 3'd0)
                             && (header_source[region] == run_source[region][last])
                             && (link_return_hops[region] == run_return[region][last])
                             && ({1'b0, header_base[region]} == run_end)
                             && (header_cell[region] >= run_last_cell[region][last]);

    always_comb begin
      if (started)
        match_unchanged : assert (continues_run[region] == continues_original);
    end
  end

  // Reference cell ends from same-cycle writes, as the tables made them before the writes were registered. A run's
  // cell ends must equal them a cycle late in every cycle that follows a valid cycle of the run. Other runs are not
  // checked, because neither side has a reset and a header or record in a reset cycle writes only the reference.
  logic [3:0][3:0] valid_before = '0;

  always_ff @(posedge clk)
    valid_before <= started ? run_valid : '0;

  for (genvar region = 0; region < 4; region++) begin : gen_reference
    for (genvar run = 0; run < 4; run++) begin : gen_run
      logic opening;
      logic storing;

      assign opening = opens_run[region] && (run_total[region] == 3'(run));
      assign storing = halo_store[region] && (last_run[region] == 2'(run));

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
      end
    end
  end

endmodule

bind emt_region_tables region_tables_props props (.*);
