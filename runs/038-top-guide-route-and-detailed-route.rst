Top guide route with heavier M2 and M3 adjustments, and its detailed route
==========================================================================

Run 038 routes the top of the present RTL again (files of commit 31c0803 for the design, run 036d's placement,
tree and repaired global route, on run 033's signed-off tile). The global-route step of the flow now ends with a
last global route of the repaired netlist, whose guides the detailed router follows, with layer adjustments of
0.55 on M2, 0.45 on M3, 0.3 on M4 and 0.15 on M5 to M7 in place of the floorplan's flat 0.25
(flow/emt_top/guide_route.tcl, sourced at the end of flow/emt_top/global_route.tcl). The detailed route ran on
those guides at a pinned 12 threads on a machine of 15 cores and 47 GB.

Commands::

    # 038a (stopped): the flow's global-route step with the adjustments on its first route
    make -f flow/Makefile top-global-route NUM_CORES=10
    # 038b: the guide route in a session of its own, on run 036d's repaired 5_1_grt.odb
    #   load_design 5_1_grt.odb; source flow/emt_top/guide_route.tcl; write_guides; orfs_write_db
    # 038c: the flow's route step on 038b
    make -C build/flow -f /opt/orfs/flow/Makefile WORK_HOME=$PWD/build/flow NUM_CORES=12 \
      DESIGN_CONFIG=$PWD/flow/emt_top/config.mk do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

Adjustments on the first route, with repair (038a, stopped)
-----------------------------------------------------------

The flow's global-route step, with the adjustments set before its first route, routed run 036d's tree database
with no overflow. On that route the timing read setup -112.5 ps (TNS -31.0 ns) and hold -31.7 ps, against
-50.8 ps (TNS -12.6 ns) and -25.6 ps on run 036d's first route with the flat 0.25. The repair took setup to
-1.5 ps in 40 min (145 buffers, 1,158 cells resized, 927 of them to a faster threshold voltage). The hold repair
that follows it then stayed at -18.8 ps on u_spine/row_hold[1] for more than 700 passes, inserting about one
buffer a pass without progress, and was stopped 1 h 42 min after the step began. Its database was not written.

Guide route of the repaired netlist (038b)
------------------------------------------

So the repair runs on the route with the flat 0.25, as in run 036d, and a last route with the heavier
adjustments gives the guides. 038b loaded run 036d's repaired database in a session of its own (which read
setup +6.9 ps and hold +4.9 ps, as 036d's step did at its end) and ran flow/emt_top/guide_route.tcl; the flow's
step runs the same file at its end, in the same session as its pin access, which this session did not run
again. Global route took 6 min 54 s, with no overflow and 1,331,933 um of wire (run 036d 1,307,278 um):

=========  =================  =================
layer      036d demand        038b demand
=========  =================  =================
M2         359,679            243,322
M3         641,303            474,422
M4         251,379            326,782
M5         367,943            490,994
M6         116,668            169,416
M7         160,793            216,807
=========  =================  =================

Its timing on the route's parasitics: setup -31.0 ps (TNS -803.3 ps; the command arbiter's grant registers and
the w link's receiver entries) and hold -48.6 ps at FF, with at least 40 endpoints below -25 ps, nearly all in the
spine's centre and broadcast registers. The cause of the hold misses is the clock: the spine's leaf
clkbuf_leaf_16_spine_clk is reached 69.5 ps later than on 036d's route (437.3 ps against 367.7 ps at the
register's clock pin, FF), because the net from clkbuf_3_1_0_spine_clk to its twelve leaves grew from 47.5 fF to
56.3 fF and the wire to that leaf became far slower (103.7 ps from the driver to the leaf's output, against
51.3 ps). Routing the clock nets on M4 to M7 only (set_routing_layers -clock M4-M7) changed nothing in this
build: the same wire and the same slacks. These misses are left for the ECO on the routed database.

Detailed route (038c)
---------------------

The route ran alone, except for two short analysis sessions of 1 and 2 threads, and a tile test of 2 threads
that was stopped after 20 min when free memory fell to 5 GB. Pin access took 6 min 48 s.

=====  =========================  ==========================  ==========================
pass   038c violations            038c time (peak memory)     run 037a (036d's guides)
=====  =========================  ==========================  ==========================
0      44,200                     1 h 01 min (30.1 GB)        56,155 (1 h 22 min)
1      6,000                      1 h 30 min (32.7 GB)        10,187 (1 h 58 min)
2      4,499                      1 h 06 min                  \-
=====  =========================  ==========================  ==========================

Run 037a ran at 10 threads, so its times are not comparable one for one. Violations after pass 0, by layer (the
router's table summed; run 037a in brackets): M2 22,438 (30,373), M3 9,643 (15,163), M4 5,482 (5,400), M5 3,444
(2,439), M6 and M7 604 (402), vias 2,312 (2,125), M1 277 (253); M2 and M3 hold 73% of them (81%). End-of-line
keep-out on M2 fell from 14,541 to 10,800. After pass 1 the wire is 1,094.1 mm long with 1,315,442 vias (run
037a 1,092.0 mm and 1,375,818); its 6,000 violations are 2,955 on M2 (1,806 of them end-of-line keep-out), 1,676
on M3, 667 on M4, 213 on M5, 135 on M1, 25 on M6 and M7 and 329 on the vias. Pass 2 left 4,499: 2,166 on M2
(1,224 end-of-line keep-out), 1,316 on M3, 519 on M4, 246 on the vias, 126 on M5, 106 on M1 and 20 on M6 and
M7, with 1,093.4 mm of wire. The three passes and pin access took 3 h 45 min.

The route was stopped at the start of pass 3, so that the session could end between runs; the snapshot of
pass 2 is in the main build folder (results/asap7/emt_top/base/route_snapshots/a1, with the global route's
checksum), outside the repository.


Route resume in single-step mode (tried on the tile, not in the flow)
---------------------------------------------------------------------

The resume of commit b652aaa starts the router's schedule again at pass 0, and on a database that holds wires the
router's first three passes rip up incrementally, which checks every clip and reroutes nothing (on the tile,
1,089 violations three times, 47 min). The router's single-step mode (detailed_route -single_step_dr, then one
drt::step_dr per pass with the arguments of the router's own schedule) was tried on the tile's pass-2 snapshot
(run 033's global route, 4 threads, a side build folder) to take the schedule up at pass 3:

- A step at the router's pass 0 aborts on such a database: the router builds its boundary-pin table only in the
  full route, and the first worker reads it (an assertion in initDR_mergeBoundaryPin, signal 6).
- After an empty first step, a step at a later pass finds no violation and reroutes nothing, in 0 s: the router
  skips every clip that holds no marker after its first pass, and it reads no markers from the database,
  even where the database holds them: this snapshot, of the pass at which that route ended, held the pass's
  998 in a DRC marker category, while the top's snapshot of pass 1 in run 038c holds only the supply grid's and
  the global route's categories (286 and 68 markers) and no DRC category. The stand-alone check (drt::check_drc)
  found 902 on the same snapshot in 4 min 19 s.
- The first try of such a script, which had no check on that count, took the 0 for a clean route, and its end
  step wrote the snapshot's wires, with their violations, as 5_2_route.odb (in the side build folder).

So the flow's resume stays as it was, and flow/scripts/detail_route_resume.tcl says why.

Not run, and what comes next
----------------------------

- No routed top of the present RTL: the rest of the route, the ECO, the finish step, the sign-off command,
  flat timing, scan shift, four-state, idle power, the hand-off views and item 5's pair margins on the routed
  top have not run.
- The route's snapshot of pass 2 (215 MB, with its violation markers) is kept in the main build folder for
  ``make -f flow/Makefile top-route-resume``: three passes that check every clip without progress, then the
  router's schedule from its fourth pass on; a fresh route of the same guides would take about 4 h 30 min to
  where this one stopped and more after.
- A resume spends three passes that check every clip. A variant that first takes the wires off every net named
  in the violation markers (on the tile's pass-2 database, 998 markers, written out with the marker category's
  writeTR, name 453 nets, 451 of them not supply nets), so that those three passes reroute them, was started on
  the tile at 2 threads and stopped in its first pass to keep memory for the top's route; it is not in the
  flow and its effect is not known. On the top it would need the stand-alone check first, since the top's
  snapshots hold no markers.
- The guide route's clock cost (a spine leaf 69.5 ps later at FF, hold -48.6 ps) stands until the ECO, and the
  flow has no way yet to keep the clock nets' routes of the repair's route.
