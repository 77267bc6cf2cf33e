Both levels rebuilt, tile views without input drivers, and the top's detailed route started again
==================================================================================================

The build folder was empty when this run began, so run 038's route snapshot was gone and nothing built earlier
could be carried on. Run 039 rebuilds both levels from the committed files on a machine of 15 cores and 47 GB:

* 039a: the tile from the files of commit b45ddc9 (the tile's RTL unchanged since commit 7db1cb0) at 8 threads,
  through the finish step, then its views from the routed database, one corner per session. Then the sign-off
  command (signoff 1.6d), scan shift and four-state on the routed tile.
* 039b: the top from the files of commit b45ddc9 at 10 threads through the global-route step (with the guide
  route of commit 79e534f), then its detailed route at a pinned 12 threads.
* 039c: on the tile, a resume of a stopped route that first takes the wires off the nets named in the
  snapshot's violations (side build folder, 4 threads).

Commands::

    make -f flow/Makefile tile-final NUM_CORES=8
    make -f flow/Makefile tile-views VIEW_SOURCE=6_final NUM_CORES=4
    make -f flow/Makefile top-place VIEW_SOURCE=6_final NUM_CORES=10
    make -C build/flow -f /opt/orfs/flow/Makefile WORK_HOME=$PWD/build/flow NUM_CORES=10 \
      DESIGN_CONFIG=$PWD/flow/emt_top/config.mk cts
    make -f flow/Makefile top-global-route VIEW_SOURCE=6_final NUM_CORES=10
    make -C build/flow -f /opt/orfs/flow/Makefile WORK_HOME=$PWD/build/flow NUM_CORES=12 \
      DESIGN_CONFIG=$PWD/flow/emt_top/config.mk do-5_2_route
    signoff run signoff/emt_tile.toml -j 4 --out build/signoff/emt_tile
    python3 scripts/scan_shift/scan_shift.py --db build/flow/results/asap7/emt_tile/base/6_final.odb --build build/scan/tile
    python3 scripts/four_state/four_state.py --netlist build/flow/results/asap7/emt_tile/base/6_final.v --build build/scan/four_tile

Tile views without input drivers (commit b45ddc9)
-------------------------------------------------

write_timing_model counts an input's driving cell into every arc of that input. The views already left the clock
port undriven; the data and scan inputs still had the constraints' BUFx2 driver, whose delay into the port's own
net made each hold constraint easier by that delay, while the top times its own drivers into the tile's pins.
Since commit b45ddc9 the constraints set no driving cell on any input when the views are written (EMT_VIEWS), so
the inputs' slew is ideal. The macro's own model (scripts/handoff/write_model.tcl, from the top's constraints)
follows the same rule. The function constraints of both levels, which the flow and the sign-off command read,
are unchanged.

The fast view written with and without the drivers, from the same database in sessions of their own:

==========================  ====================================  ====================================
tile database               hold constraints, drivers counted     setup constraints
==========================  ====================================  ====================================
routed (6_final, 039a)      2.3 to 6.3 ps easier on all 83        up to 7.6 ps harder (rst_n)
                            inputs (rst_n 6.3, scan_in[1] 5.5,
                            bc_data[63] 5.2)
placed (3_place, 039a)      up to 21.3 ps easier (scan_in[1],     up to 21.4 ps harder
                            whose port net has no buffer yet);
                            data inputs up to 8.5 ps
==========================  ====================================  ====================================

So the top's hold repair now sees each tile input's hold constraint 2.3 to 6.3 ps harder at FF than in runs 033
to 038.

The project's view check (scripts/checks/view_arcs.tcl) times the tile's netlist in the views' conditions, so it
now leaves the inputs undriven too. On run 039a's routed tile and views (``scripts/checks/run_checks.sh
view_arcs``, with the sign-off run's parasitics) it passes at all three corners: 488 of 488 arcs, largest
difference 4.3 ps (scan_out[1]'s clock-to-output at FF) against 10 ps. Its three bad inputs of
scripts/checks/selftest.sh (a setup value 50 ps off, a value that is no number, 20 fF more on an output pin) were
run alone and each still fails it.

Tile (039a)
-----------

Synthesis to GDS took 52 min at 8 threads, beside a run of CI. The detailed route left 11,287, 1,339, 998, 45 and
0 violations after its five passes; the first three are those of run 037's test route of run 033's global
route. ``signoff run signoff/emt_tile.toml`` gives SIGNOFF PASS (signoff 1.6d; summary in
runs/039-emt_tile-signoff.txt): setup +10.4 ps at SS, hold +5.8 ps at FF, 5,770.7 um2 of cells, 36,282 cells at
synthesis, drc, lvs, ir, gatesim, equiv, mutants and the goal passing, the same figures as run 033. On the routed tile, scan shift passes (2 of 2 chains of 2,882 flops shift intact) and four-state passes
(4 of 4 control outputs known after reset).

The tile's constraints then took a comment with the routed figures above (no command changed), so the sign-off
run is of the files of commit b45ddc9, with the same RTL and GDS as the present files.

Top to its global route (039b)
------------------------------

=====================================  ======================================  =======================
stage (flow's own figures)             039b                                    run 036d
=====================================  ======================================  =======================
placement (31 min)                     repair ends at +3.1 ps, TNS 0;          +0.8 ps
                                       117,762 cells, 61.6% of the spine
tree step (36 min)                     setup repair ends at -0.03 ps (one      no failing endpoint,
                                       endpoint), hold repair 2,113 and 592    hold +4.5 ps
                                       buffers, link hold trim takes off 184
                                       buffers on 123 link input paths
global route, first route              no overflow, 1,303,432 um; setup        -50.8 ps, hold -25.6 ps
                                       -66.5 ps (TNS -5.3 ns), hold -16.8 ps
after repair and link hold trim (40    setup +15.6 ps, TNS 0, hold +5.0 ps     +6.9 ps, hold +4.9 ps
min for the step)
guide route (M2 0.55, M3 0.45)         no overflow, 1,321,890 um; setup        run 038b: -31.0 ps,
                                       -18.9 ps (TNS -99.5 ps), hold -19.6 ps  hold -48.6 ps
=====================================  ======================================  =======================

The guide route puts 45.9% of M2's and 51.7% of M3's resources to use, 12.2% of M6's and 8.7% of M7's. A session
of its own ran the guide route again on the step's database (the same -18.9 ps, -19.6 ps and TNS -99.5 ps) and
listed the misses on its parasitics:

- Hold at FF: 21 endpoints, all scan inputs (shift paths). The worst, u_feeder/u_issue/data_home's SI at
  -19.6 ps, is clocked from clkbuf_leaf_65_feeder_clk, whose net reaches nine queue_word registers within 15 um
  south of the buffer and three registers (request_ready, data_ne, data_home) 31 to 33 um north of it. On the
  guide route the wire to data_home takes 33.2 ps and arrives with 100.6 ps of slew, so the capture clock is late.
  None of these registers moved after placement: the tree builder made that cluster 44.5 um tall, against the
  30 um diameter that CTS_ARGS gives it. On the repair's route (flat 0.25) the same leaf met hold. Of the tree's
  863 leaf nets, 45 span more than 30 um on their longer side (the sinks and their buffer, 4_cts.odb), 14 more
  than 50 um, up to 86.7 um (clknet_leaf_39_clk_regs, 12 sinks): such leaves follow whatever route their wire
  gets, and the guide route gives them a different one.
  The next is -10.8 ps (a region-table field's SI), then 16 between -7.7 and -2.1 ps in the region tables and
  the fourth waiting queue.
- Setup at SS: 18 endpoints. The worst are the e and w link inputs (link_e_in_data[1] -18.9 ps, link_w_in_data[7]
  -6.3 ps, link_w_in_ready -5.7 ps), a dispatch store word into the region tables' match_count[39] (-15.7 ps)
  and the force unit's issue address from queue 7's stage count (-8.4 ps).

These are left for the ECO on the routed database, as in run 038: its rounds repair setup and hold, and split
clock leaves above 62 ps of slew at SS.

The supply grid's via arrays were read off the floorplan's database (a probe of every via that the supply nets
use): the M6 to M7 arrays have a cut pitch of 80 nm, 48 nm between cuts of 32 nm, and the M7 to M8 arrays 46 nm,
against the deck's 45 nm for V6 and V7 (V6.S.1-2-3, V7.S.1-2-3); V8 stands 74 nm apart against 57. Spacing
between neighbouring arrays was not read. The sign-off command's drc has not run on a top of the present RTL.

Scan shift and four-state on the top's global-route netlist
-----------------------------------------------------------

The project's own simulations ran on the netlist of the top's 5_1_grt.odb (the guide route's database, before
any ECO) with the routed tile's::

    python3 scripts/scan_shift/scan_shift.py --db build/flow/results/asap7/emt_top/base/5_1_grt.odb \
      --block-db build/flow/results/asap7/emt_tile/base/6_final.odb --build build/scan/top_grt --threads 2
    python3 scripts/four_state/four_state.py --netlist build/scan/top_grt/level.v \
      --block-netlist build/scan/top_grt/block.v --first-edge 3 --edge 'scan_out[15:0]=4' --build build/scan/four_top_grt

Scan shift passes: 18 of 18 chains shift intact (16 tile chains of 2,882 flops and the top's two of 11,662),
built in 355 s and run in 64 s. Four-state passes: 18 of 18 control outputs known after reset. Both are of the
netlist before the detailed route and the ECO, whose buffers the final netlist will add; they run again there.

Resume with the violations' nets rerouted (039c, tile)
------------------------------------------------------

From the tile's snapshot of pass 2 (998 violations in the route), the stand-alone check (drt::check_drc) found
the violations in 2 min 12 s and named 484 nets; the wires of 482 signal nets were taken off, and the router was
run with the flow's arguments:

=====  ==================================  =======================================
pass   039c, wires taken off               run 037's plain resume (4 threads)
=====  ==================================  =======================================
0      3,304 (about 8 min)                 1,089 (18 min)
1      725 (about 25 min)                  1,089 (17 min)
2      678 (about 10 min)                  1,089 (12 min)
3      35                                  65
4      5                                   5
5      5                                   3
6      0, route ends                       3, then stopped by hand in pass 7
=====  ==================================  =======================================

The whole run took 73 min at 4 threads, check included, against about 78 min for a fresh route's first three
passes at the same thread count (run 037). Its first three passes do reroute, but they take as long as the plain
resume's, and the route ended clean where the plain resume had three left when it was stopped. On this one case
it saves no time, so the flow's resume stays as it is. The test script is not in the repository.

Detailed route (039b)
---------------------

The route ran on the guide route's database at 12 threads, beside analysis sessions of one and two threads.
Pin access took 6 min 33 s.

=====  =========================  ==========================  ==========================
pass   039b violations            039b time (peak memory)     run 038c (036d's repair)
=====  =========================  ==========================  ==========================
0      43,475                     56 min 33 s (29.4 GB)       44,200 (1 h 01 min)
1      5,936                      1 h 22 min (32.0 GB)        6,000 (1 h 30 min)
=====  =========================  ==========================  ==========================

After pass 0, by layer (the router's table summed): M2 22,550 (10,695 of them end-of-line keep-out), M3 9,582,
M4 5,289, M5 3,053, M6 and M7 565, vias 2,172, M1 264; M2 and M3 hold 74% of them. The wire is 1,091.2 mm long
with 1,337,930 vias.

Pass 0's progress was uneven: its first 80% of clips took 33 min and the next 10% took 21 min. The placement
under the route was read in 10 um bins (5_1_grt.odb, standard cells only): the densest bins hold 80% to 89% of
their area in cells with 1,600 to 1,900 signal pins each: at the spine's centre (x 160 to 190 um, y 100 to
190 um, around the clock trunk's centre node at 175, 174 um and the e link's receiver at x 170 to 180 um), at its
west edge at mid-height (x 130 um, y 170 um, the w link's receiver) and at its south end (y 10 to 60 um), against
61.6% over the whole spine. Which clips took the time was not read.

After pass 1: M2 3,098 (1,917 end-of-line keep-out), M3 1,718, M4 546, M5 147, M1 118, vias 298, M6 and M7 11,
with 1,087.5 mm of wire and 1,305,752 vias. Its last 20% of clips took 23 min, as in pass 0.

The route was stopped at the start of pass 2, once the snapshot of pass 1 was written, so that the session ends
between runs; pin access and the two passes took 2 h 27 min. That snapshot is in the main build folder
(results/asap7/emt_top/base/route_snapshots/a1/drt_iter1.odb, with the global route's checksum), outside the
repository. A resume from it would repeat three passes that reroute nothing, so it would save nothing over a
fresh route of the same global route.

Not run, and what comes next
----------------------------

- No routed top of the present RTL: the rest of the route, the ECO, the finish step, the top's sign-off, flat
  timing, the clock hierarchy check, scan shift and four-state on the final top, idle power, the hand-off views
  and the pair margins have not run.
- At the start of a session with an empty build folder the top needs about 2 h 40 min to its global route (tile
  52 min, top placement 31, tree 36, global-route step 40) and then about five hours of detailed routing, more
  than a session's six hours for runs. A resume repeats three passes that reroute nothing before it goes on, so
  it saves time only from a snapshot of a later pass than the third.
