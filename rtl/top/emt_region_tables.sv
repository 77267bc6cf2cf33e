// Home and halo region tables.
// Records are appended in arrival order, and each stored record moves the cumulative end of its cell and of every
// later cell of its run to the new count, so cells that a run never saw keep the previous end. A halo region is
// filled by two stacks, records with return distance 0 from word 0 upward and the others from word 127 downward,
// and a halo packet extends the last run of its own stack when it continues that run, or else opens a new run
// (ten in regions n and s, four in e and w). The tables give each link's next store address and whether its next
// record will be kept.
module emt_region_tables
  import emt_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clear,

  // store events from the four links
  input  logic [3:0]                  node_header,
  input  logic [3:0]                  node_home,
  input  logic [3:0]                  node_record,
  input  logic [3:0][63:0]            link_data,
  input  logic [3:0][3:0]             link_return_hops,

  // store addresses
  output logic                        home_accept,
  output logic [7:0]                  home_address,
  output logic [3:0]                  halo_accept,
  output logic [3:0][7:0]             halo_address,

  // home region
  output logic [8:0]                  home_count,
  output logic [15:0][8:0]            home_cell_end,

  // halo runs in opening order, [region n e s w][run]; first record and cell ends count within the run's stack
  output logic [3:0][HALO_RUNS-1:0]             run_valid,
  output logic [3:0][HALO_RUNS-1:0]             run_stack,
  output logic [3:0][HALO_RUNS-1:0][6:0]        run_first,
  output logic [3:0][HALO_RUNS-1:0][15:0][7:0]  run_cell_end,
  output logic [3:0][HALO_RUNS-1:0][2:0]        run_source,
  output logic [3:0][HALO_RUNS-1:0][3:0]        run_return,
  output logic [3:0][HALO_RUNS-1:0][7:0]        run_base,
  output logic [3:0][HALO_RUNS-1:0][7:0]        run_count,

  // status pulses
  output logic                        overflow,
  output logic                        run_table_full
);

  // Table words are registers with a load enable rather than words behind clock gates of their own. A gate would
  // be clocked well ahead of the registers that decode its load, and the header match is too deep for that. Words
  // carry no reset, because a run's words are all written when it opens and the words of runs that are not valid
  // are never used.

  // home region
  logic       home_header;
  logic       home_record;
  logic       home_store;
  logic       home_reset;
  logic [3:0] home_header_cell;
  logic [3:0] home_packet_cell;
  logic [8:0] home_end_next;
  logic [15:0] home_suffix;

  assign home_header = |(node_header & node_home);
  assign home_record = |(node_record & node_home);
  assign home_accept = !home_count[8];
  assign home_address = home_count[7:0];
  assign home_store = home_record && home_accept;
  assign home_reset = !rst_n || clear;
  assign home_end_next = home_reset ? 9'd0 : home_count + 1'b1;
  assign home_suffix = 16'hffff << home_packet_cell;

  // header fields of each link
  logic [3:0][3:0] header_cell;
  logic [3:0][2:0] header_source;
  logic [3:0][7:0] header_base;

  for (genvar link = 0; link < 4; link++) begin : gen_header
    assign header_cell[link] = link_data[link][19:16];
    assign header_source[link] = link_data[link][15:13];
    assign header_base[link] = link_data[link][27:20];
  end

  always_comb begin
    home_header_cell = '0;
    for (int link = 0; link < 4; link++) begin
      if (node_header[link] && node_home[link])
        home_header_cell = home_header_cell | header_cell[link];
    end
  end

  always_ff @(posedge clk) begin
    if (home_reset) begin
      home_count <= '0;
      home_packet_cell <= '0;
    end else begin
      if (home_header)
        home_packet_cell <= home_header_cell;
      if (home_store)
        home_count <= home_count + 1'b1;
    end
  end

  // The home cell ends are written a cycle after the record that moves them, from a registered store enable, cell
  // mask and end value, as the halo runs' cell ends are: after the tree of run 035 their loads, which hang on the
  // dispatch's record and the node phase, missed setup by 144.0 ps on all 144 registers.
  logic        home_write;
  logic [15:0] home_write_mask;
  logic [8:0]  home_write_end;

  always_ff @(posedge clk) begin
    if (home_reset)
      home_write <= 1'b0;
    else
      home_write <= home_store;
  end

  always_ff @(posedge clk) begin
    home_write_mask <= home_suffix;
    home_write_end <= home_end_next;
  end

  for (genvar slot = 0; slot < 16; slot++) begin : gen_home_cell
    logic [8:0] cell_end;

    always_ff @(posedge clk) begin
      if (home_reset)
        cell_end <= 9'd0;
      else if (home_write && home_write_mask[slot])
        cell_end <= home_write_end;
    end

    assign home_cell_end[slot] = cell_end;
  end

  // halo regions, one per link, with stacks [0] for return distance 0 and [1] for the others
  logic [3:0][7:0]               region_count;
  logic [3:0][1:0][7:0]          stack_count;
  logic [3:0][3:0]               run_total;
  logic [3:0][1:0]               stack_open;
  logic [3:0][1:0][3:0]          stack_last;
  logic [3:0]                    packet_drop;
  logic [3:0]                    packet_stack;
  logic [3:0][3:0]               packet_run;
  logic [3:0][3:0]               packet_cell;
  logic [3:0][HALO_RUNS-1:0][3:0] run_last_cell;

  logic [3:0]                    header_stack;
  logic [3:0]                    halo_header;
  logic [3:0]                    halo_store;
  logic [3:0][1:0]               stack_match;
  logic [3:0]                    continues_run;
  logic [3:0]                    opens_run;
  logic [3:0]                    table_full;
  logic [3:0]                    region_full;
  logic [3:0][1:0][8:0]          match_end;
  logic [3:0][1:0][2:0]          match_source;
  logic [3:0][3:0]               match_return;
  logic [3:0][1:0][3:0]          match_cell;
  logic [3:0][1:0][7:0]          match_count;
  logic [3:0][7:0]               end_next;
  logic [3:0][7:0]               count_next;
  logic [3:0][15:0]              suffix;

  // A header continues the last run of its stack when it comes from the same source over the same hops, starts
  // at the run's end and does not go back in cell order. Each stack's last run has its source, hops, end (base
  // plus count), count and last cell in registers of their own beside the run words, so the match reads no run
  // select and no adder: through them the loads of a run's cell ends missed setup by 50.2 ps at global route
  // (run 022). Both stacks are matched side by side and the header's stack picks one at the end.
  for (genvar region = 0; region < 4; region++) begin : gen_match
    localparam int LIMIT = (region % 2 == 1) ? EAST_WEST_RUNS : NORTH_SOUTH_RUNS;

    assign header_stack[region] = (link_return_hops[region] != 4'd0);
    assign halo_header[region] = node_header[region] && !node_home[region];
    assign halo_accept[region] = !packet_drop[region] && !region_count[region][7];
    assign halo_address[region] = {region % 2 == 1,
                                   packet_stack[region] ? ~stack_count[region][1][6:0] : stack_count[region][0][6:0]};
    assign halo_store[region] = node_record[region] && !node_home[region] && halo_accept[region];

    for (genvar stack = 0; stack < 2; stack++) begin : gen_stack
      logic return_match;

      if (stack == 0) begin : gen_near
        assign return_match = 1'b1;
      end else begin : gen_far
        assign return_match = (link_return_hops[region] == match_return[region]);
      end

      assign stack_match[region][stack] = stack_open[region][stack]
                                       && (header_source[region] == match_source[region][stack])
                                       && return_match
                                       && ({1'b0, header_base[region]} == match_end[region][stack])
                                       && (header_cell[region] >= match_cell[region][stack]);
    end

    assign continues_run[region] = header_stack[region] ? stack_match[region][1] : stack_match[region][0];
    assign region_full[region] = region_count[region][7];
    assign table_full[region] = (run_total[region] == 4'(LIMIT));
    assign opens_run[region] = halo_header[region] && !continues_run[region] && !table_full[region]
                            && !region_full[region];

    assign end_next[region] = opens_run[region] ? stack_count[region][header_stack[region]]
                                                : stack_count[region][packet_stack[region]] + 1'b1;
    assign count_next[region] = halo_header[region] ? 8'd0 : match_count[region][packet_stack[region]] + 1'b1;
    assign suffix[region] = 16'hffff << packet_cell[region];

    for (genvar run = 0; run < HALO_RUNS; run++) begin : gen_valid
      assign run_valid[region][run] = (4'(run) < run_total[region]);
    end
  end

  // Region bookkeeping. A record is kept only after a header has chosen its stack and run, so the packet starts
  // out dropped.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      region_count <= '0;
      stack_count <= '0;
      run_total <= '0;
      stack_open <= '0;
      packet_drop <= '1;
      packet_cell <= '0;
    end else begin
      for (int region = 0; region < 4; region++) begin
        if (halo_header[region]) begin
          packet_cell[region] <= header_cell[region];
          packet_drop[region] <= !continues_run[region] && !opens_run[region];
        end
        if (opens_run[region]) begin
          run_total[region] <= run_total[region] + 1'b1;
          stack_open[region][header_stack[region]] <= 1'b1;
        end
        if (halo_store[region]) begin
          region_count[region] <= region_count[region] + 1'b1;
          stack_count[region][packet_stack[region]] <= stack_count[region][packet_stack[region]] + 1'b1;
        end
      end
    end
  end

  // The packet's stack and run, and the last run of each stack. Like the run words they carry no reset, since
  // they are read only while the packet is kept or the stack has a run.
  always_ff @(posedge clk) begin
    for (int region = 0; region < 4; region++) begin
      if (halo_header[region]) begin
        packet_stack[region] <= header_stack[region];
        packet_run[region] <= opens_run[region] ? run_total[region] : stack_last[region][header_stack[region]];
      end
      if (opens_run[region])
        stack_last[region][header_stack[region]] <= run_total[region];
    end
  end

  // the last runs' match fields, written with their words
  always_ff @(posedge clk) begin
    for (int region = 0; region < 4; region++) begin
      for (int stack = 0; stack < 2; stack++) begin
        if (opens_run[region] && (header_stack[region] == 1'(stack))) begin
          match_end[region][stack] <= {1'b0, header_base[region]};
          match_source[region][stack] <= header_source[region];
          match_count[region][stack] <= 8'd0;
        end else if (halo_store[region] && (packet_stack[region] == 1'(stack))) begin
          match_end[region][stack] <= match_end[region][stack] + 1'b1;
          match_count[region][stack] <= match_count[region][stack] + 1'b1;
        end
        if (halo_header[region] && (header_stack[region] == 1'(stack))
            && (opens_run[region] || continues_run[region]))
          match_cell[region][stack] <= header_cell[region];
      end
      if (opens_run[region] && header_stack[region])
        match_return[region] <= link_return_hops[region];
    end
  end

  // The copies agree with the words of each stack's last run whenever the stack has a run
  for (genvar region = 0; region < 4; region++) begin : gen_last_check
    for (genvar stack = 0; stack < 2; stack++) begin : gen_stack
      logic [3:0] last;

      assign last = stack_last[region][stack];

      last_fields_agree : assert property (@(posedge clk) disable iff (!rst_n)
        !stack_open[region][stack]
        || ((match_end[region][stack] == {1'b0, run_base[region][last]} + {1'b0, run_count[region][last]})
            && (match_count[region][stack] == run_count[region][last])
            && (match_source[region][stack] == run_source[region][last])
            && ((stack == 0) || (match_return[region] == run_return[region][last]))
            && (match_cell[region][stack] == run_last_cell[region][last])
            && (run_stack[region][last] == 1'(stack))));
    end
  end

  // value and cell mask of each region's cell-end write, a cycle late
  logic [3:0][15:0] write_mask;
  logic [3:0][7:0]  write_end;

  always_ff @(posedge clk) begin
    write_mask <= suffix;
    write_end <= end_next;
  end

  // run fields and cell ends; slots beyond a region's limit are tied off
  for (genvar region = 0; region < 4; region++) begin : gen_region
    localparam int LIMIT = (region % 2 == 1) ? EAST_WEST_RUNS : NORTH_SOUTH_RUNS;

    for (genvar run = 0; run < HALO_RUNS; run++) begin : gen_run
      if (run < LIMIT) begin : gen_used
        logic claiming;
        logic opening;
        logic extending;
        logic storing;

        // We write the next free run's fields and count on every header of its region, whether or not the header
        // opens it, so that their loads do not hang on the header match. A run that is not valid is never read.
        assign claiming = halo_header[region] && (run_total[region] == 4'(run));
        assign opening = opens_run[region] && (run_total[region] == 4'(run));
        assign extending = halo_header[region] && continues_run[region]
                        && (stack_last[region][header_stack[region]] == 4'(run));
        assign storing = halo_store[region] && (packet_run[region] == 4'(run));

        logic [22:0] fields;
        logic [7:0]  count;
        logic [3:0]  last_cell;

        always_ff @(posedge clk) begin
          if (claiming)
            fields <= {header_stack[region], stack_count[region][header_stack[region]][6:0], header_source[region],
                       link_return_hops[region], header_base[region]};
        end

        always_ff @(posedge clk) begin
          if (claiming || storing)
            count <= count_next[region];
        end

        always_ff @(posedge clk) begin
          if (opening || extending)
            last_cell <= header_cell[region];
        end

        assign {run_stack[region][run], run_first[region][run], run_source[region][run], run_return[region][run],
                run_base[region][run]} = fields;
        assign run_count[region][run] = count;
        assign run_last_cell[region][run] = last_cell;

        // Cell ends are written a cycle after the header or record that moves them. The run's 128 cell-end
        // registers hang on the header match, and with the match registers in place that load still missed setup
        // by 3.9 ps at placement with ideal clocks (run 024). The feeder and the send engine read them only once
        // the node packets have been loaded.
        logic write_open;
        logic write_store;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            write_open <= 1'b0;
            write_store <= 1'b0;
          end else begin
            write_open <= opening;
            write_store <= storing;
          end
        end

        for (genvar slot = 0; slot < 16; slot++) begin : gen_cell
          logic [7:0] cell_end;

          always_ff @(posedge clk) begin
            if (write_open || (write_store && write_mask[region][slot]))
              cell_end <= write_end[region];
          end

          assign run_cell_end[region][run][slot] = cell_end;
        end
      end else begin : gen_unused
        assign run_stack[region][run] = 1'b0;
        assign run_first[region][run] = '0;
        assign run_source[region][run] = '0;
        assign run_return[region][run] = '0;
        assign run_base[region][run] = '0;
        assign run_count[region][run] = '0;
        assign run_last_cell[region][run] = '0;
        assign run_cell_end[region][run] = '0;
      end
    end
  end

  // status pulses
  logic [3:0] halo_overflow;

  always_comb begin
    for (int region = 0; region < 4; region++) begin
      halo_overflow[region] = (halo_header[region] && !continues_run[region] && !table_full[region]
                               && region_full[region])
                           || (node_record[region] && !node_home[region] && !packet_drop[region]
                               && region_full[region]);
    end
  end

  assign overflow = (home_record && !home_accept) || |halo_overflow;
  assign run_table_full = |(halo_header & ~continues_run & table_full);

endmodule
