Tile with an even density and a shorter tree, top with its own clock trunk
==========================================================================

Run 030 rebuilds the tile with the placement density, leaf clusters, tree trim and hold margin that the tile
study of run 029 recommended, signs it off, and takes the top through its clock tree and global route with the
trunk, H and unit-gate feeds of the trunk study. The tile was built from the files of commit 7db1cb0 at a pinned
10 threads on a machine of 15 cores and 47 GB; the top's runs are listed below with their files.

Commands::

    make -f flow/Makefile tile-final NUM_CORES=10
    make -f flow/Makefile tile-views VIEW_SOURCE=6_final NUM_CORES=10
    signoff run signoff/emt_tile.toml -j 4 --out build/signoff/emt_tile_030
    CHECK_TILE_SPEF='build/signoff/emt_tile_030/parasitics/{CORNER}.spef' scripts/checks/run_checks.sh view_arcs
    python3 scripts/scan_shift/scan_shift.py --db build/flow/results/asap7/emt_tile/base/6_final.odb ...
    python3 scripts/four_state/four_state.py --netlist build/flow/results/asap7/emt_tile/base/6_final.v ...
    make -C build/flow -f /opt/orfs/flow/Makefile WORK_HOME=$PWD/build/flow NUM_CORES=10 \
      DESIGN_CONFIG=$PWD/flow/emt_top/config.mk cts
    make -f flow/Makefile top-global-route NUM_CORES=10 VIEW_SOURCE=6_final
    make -C build/flow -f /opt/orfs/flow/Makefile WORK_HOME=$PWD/build/flow NUM_CORES=4 \
      DESIGN_CONFIG=$PWD/flow/emt_top/config.mk run RUN_SCRIPT=$PWD/scripts/studies/clock_estimate.tcl \
      MEASURE_ODB=5_1_grt.odb MEASURE_SDC=5_1_grt.sdc MEASURE_PARASITICS=global_routing TAG=r030d_grt

The tile
--------

Changes against run 027's tile: the placement density target at the placer's own lower bound (0.58 for 0.68),
leaf clusters of up to 40 registers within 60 um on BUFx16f buffers, the two buffers between the clock pin and
the root gate taken out and the free branch's delay chain shortened to match, and a hold margin of 13 ps after
global routing (15 ps before; the study's 10 ps left 2.9 ps at FF on the scan inputs).

=============================  ==================================  ==================================
figure                         run 027 tile                        run 030 tile
=============================  ==================================  ==================================
flow time at 10 threads        70 min (route 50.6 min)             62 min (route 38.6 min, 14.8 GB)
route violations               0                                   0 after the 5th pass
hold buffers                   6,273                               5,261 (275 + 2,909 after the tree,
                                                                   2,077 after global route)
placed cells                   43,141                              40,464
utilization (sign-off)         59.9%                               59.1%
clock latency at SS            325 ps                              227.8 ps
skew in the tile at SS         52.4 ps                             27.5 ps
worst clock slew at TT         23.9 ps                             54.9 ps (limit 60)
setup at SS                    +9.0 ps                             +10.4 ps
hold at FF                     +6.2 ps                             +5.8 ps (SS +16.0, TT +10.0)
power on the workload, TT      12.62 mW                            11.03 mW
wire length                    144.7 mm                            150.9 mm
=============================  ==================================  ==================================

The sign-off command passed every check but its record on the first run, since runs/signoff.csv still held run
027's power and wire length; the file now holds run 030's figures (runs/030-emt_tile-signoff.txt). The view
arcs check passes at all three corners (488 arcs each, worst 3.8, 3.8 and 4.3 ps at SS, TT and FF), and so do
scan shift through both chains and four-state (4 of 4 control outputs). The routed picture
(runs/030-emt_tile-routed.png) shows the cells spread over the whole core; run 027's left a sixth of it empty.

The top
-------

The top was floorplanned and placed again on the new tile's views, with its M7, M8 and M9 straps now centred under
the bumps (commit c38db9b), and taken through the tree and global route four times. Run 030d's global route is the
one kept. Each row below is the flow's own estimate (placement parasitics at the tree, global-route parasitics
after global routing), read at SS with the tile's registers taken as each tile's pin arrival plus the tile's own
196.2 to 225.0 ps; nothing here is a sign-off figure (scripts/studies/clock_estimate.tcl). Limits: insertion 600,
flat skew 100, tile pins 250, pin spread 20, top lag 40 ps.

==========  =========  =========  ==========  =====  =====  ======  =================  ==============
run         stage      insertion  flat skew   pins   lag    setup   hold buffers       time, threads
==========  =========  =========  ==========  =====  =====  ======  =================  ==============
030a        tree       510.6      70.4        281.5  -22.0  -2.5    1,692 + 475        17 min, 10
030a        global     537.9      89.1        285.2  -13.3  -148.3  +2 +174            25 min, 10
030b        tree       481.0      74.0        216.4  +4.4   +0.2    2,019 in all       16 min, 4
030b        global     501.5      88.7        223.0  +11.5  -23.4   2,264 in all       23 min, 4
030c        tree       481.0      114.2       216.4  +3.1   +0.3    2,020 in all       17 min, 10
030d        tree       481.0      74.0        216.4  +4.2   +0.3    1,837 + 476        17 min, 10
030d        global     498.1      85.3        222.2  +11.4  +8.2    2,173 in all       9 min, 10
==========  =========  =========  ==========  =====  =====  ======  =================  ==============

**030a** (the trunk study's fourth variant, commit dc4a6f7). The tree was within every budget but the tile
pins: the balance put one BUFx4 ahead of the tile legs, and that first buffer, which drives both legs' 170 um of
wire, delayed the tiles by 65 ps where the study had measured about 24 ps for each further one. After global
routing setup read -148.3 ps on 221 endpoints (TNS -20.9 ns), all in the w link receiver. The worst path runs
from the link's input register u_link_w/flit_data[0] at the spine's edge (x = 126.8 um) back 80 um west into
the channel to a placement buffer (x = 46.0 um) and on to the receiver at x = 134.9 um. The placement's design
repair had buffered the register's output where global placement left it, and the link register placement
then moved the register to the spine's edge and left the buffer behind. Run 027's worst path at sign-off
(u_link_w/flit_data[14], an SDFHx1 driving 18.4 fF) was the same fault.

**Fixes.** The step before legalization (flow/scripts/pre_detail_place.tcl) now takes out the placement's
buffers that stand more than 20 um from a moved cell that drives them, 58 on this placement, and the design
repair buffers those nets again from where the registers stand; the setup repair then started from -268.8 ps,
as before. A first version also followed the moved cells' input nets and chains of buffers. It took out 617,
the reset and scan enable trees among them, and the repair started from -1,022.7 ps, so it was stopped. The
trunk balance now tries each cell of a short list at the centre node and keeps the one that lands nearest a
top lag of +10 ps. A second tree of 030a with these fixes had the top 92 ps after the tiles before balancing
and spent minutes on each trial, so it was stopped in favour of 030b.

**030b** adds the trunk's fifth variant (flow/emt_top/unit_clocks.tcl, clock_trunk.tcl): a gate with eight or
more nested gates feeds them through a small tree of its own (the force and dispatch gates), entry trees below
small gates have two levels instead of three, the builder's pass-through buffers go, and gates on a nested
tree are not moved up. The top's registers came 81 ps earlier than in 030a, level with the tiles without any
delay line, and every clock item stays within its budget at global route. Its legalization, tree and global route
ran at 4 threads in a folder of their own beside 030a. Setup after global routing was -23.4 ps on 66 endpoints
(TNS -0.78 ns), against +0.2 ps in the repair's own timing before the repaired nets were routed again. The
worst path runs from the send engine's scan state (u_send_engine/scan_cell[2]) through 15 cells, one of them a
BUFx5 placement buffer driving 31 loads with 300 ps of slew at the far one, to the packet queue. On the same
path the send gate (an ICGx1 near the centre node) drives the root of its nested gates' tree 81 um south, with
199 ps of slew and 83 ps of delay on its output.

**030c** is 030b's files at 10 threads with two more changes: a clock gate with a load over 30 um away gets a
BUFx16f beside it (flow/emt_top/gate_outputs.tcl), and the repair after global routing keeps 20 ps of setup on
every endpoint (SETUP_SLACK_MARGIN = 20, TNS_END_PERCENT = 100), so that the rerouted nets start with margin.
With the gate buffers put in after the gates' balancing, the send engine's registers came 60 ps early (366.8 to
387.0 ps against 427.9 to 459.3 in 030b) and the flat skew rose to 114.2 ps, so its global route was stopped.

**030d** puts the gate buffers in before the balancing (commit 96debf7). Two gates took one: the send gate
and one force queue entry gate. The tree reads as 030b's, and after global routing, with the 20 ps repair
margin, setup is +8.2 ps at SS with no failing endpoint and hold +4.8 ps at FF (22.2 ps at SS), with no
overflow. Every clock item is within its budget: insertion 498.1 ps, flat skew 85.3 ps, tile pins at 222.2 ps
and 5.6 ps apart, the top 11.4 ps after the tiles (FF: 342.9 ps, 83.0 ps, 4.4 ps, -1.1 ps). The port registers
stay within 13.2 ps of the mean clock (limit 46.85). Hold buffers: 2,173 on the top at global route, against
5,708 after run 027's tree and 500 more at its global route. The picture of the placed and globally routed top
is runs/030-emt_top-global-route.png. The floorplan check (make -f flow/Makefile check-top
CHECK_ODB=5_1_grt.odb) passes on it: utilization 50.1% of the spine (limit 52%), link registers at most 4.9, 10.0,
4.8 and 10.4 um from their n, e, s and w pins, 272 link pins opposite their partners, two chains of 8,720 flops.

Not run on this layout
----------------------

The top's detailed route, its ECO stage, its sign-off and the project's flat checks have not run on run 030;
they follow in the next run from 030d's global route (build/flow/results/asap7/emt_top/base/5_1_grt.odb).
The clock figures above use the tile's standalone register latencies, not a flat extraction.
