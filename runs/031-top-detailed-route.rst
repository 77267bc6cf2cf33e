Top detailed route on the new trunk
===================================

Run 031 routes run 030d's top (files of commit 96debf7, on run 030's signed-off tile) in detail and writes its
final database, GDS and SPEF. The route ran alone at a pinned 10 threads on a machine of 15 cores and 47 GB.

Commands::

    make -C build/flow -f /opt/orfs/flow/Makefile WORK_HOME=$PWD/build/flow NUM_CORES=10 \
      DESIGN_CONFIG=$PWD/flow/emt_top/config.mk route
    make -C build/flow -f /opt/orfs/flow/Makefile WORK_HOME=$PWD/build/flow NUM_CORES=10 \
      DESIGN_CONFIG=$PWD/flow/emt_top/config.mk finish

Route
-----

The router ended with no violation after ten passes, in 4 h 51 min at a peak of 27.0 GB. Run 027's top took
2 h 27 min and seven passes. Both parts of the route were slower here: the first four passes took 3 h 01 min
against 2 h 06 min and left 524 violations against 97, and passes 4 to 9 took 1 h 45 min against 13 min, with
one or two of the ten threads busy (pass 7 ran 26 min on one thread). Bench and mutant runs of up to six
threads ran beside the route for about two of its hours, on a machine of 15 cores. We have not found which
windows held the late violations, since the router writes its violation report only at the end.

=====  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
pass   0           1           2           3           4           5           6           7           8           9
=====  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
031    35,527      5,141       3,913       524         293         178         76          14          7           0
027    35,156      5,277       3,599       97          10          10          0           \-          \-          \-
=====  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

Wire length is 879.8 mm with 955,667 vias. The flow's final report puts the cell area at 97,077 um2 (81% of
the core, the tiles' area included).

Timing in the flow's final report
---------------------------------

The final report times the routed top with the flow's own extraction and the tile's views, one SS and one FF
library set. These are not sign-off figures.

==================  ==================================================================================
item                run 031
==================  ==================================================================================
setup at SS         -30.1 ps, 79 failing endpoints, TNS -755.7 ps (+8.2 ps at global route, run 030d)
hold at FF          -13.1 ps, 21 failing endpoints (+4.8 ps at global route)
slew                82 pins over their limit
capacitance         none over its limit
power, TT workload  not judged here
==================  ==================================================================================

The worst setup path runs from the scatter-add's near stage register through a BUFx12 placement buffer with
79 loads and eight cells to an AND2x2 that drives 28.5 fF over a long wire, 237 ps of slew at its output and
42 ps on the wire, then two placement buffers into the write data of the north halo force memory
(u_halo_force_n/u_macro, wdata_in[18]). At global route the same net had no slew violation, so the detailed
route's wire grew it past what the repair at global route had sized for.

The worst hold path is a scan path at FF, from a force queue 0 entry register's QN to the scan input of the s
link transmitter's entry 3. The launch register's clock arrives at 220.5 ps through the force gate's nested
tree, and the capture register's at 280.4 ps through the s link transmitter's unit clock, which comes off the
free branch and passes two delay buffers of the unit clock balance. The 60 ps between them is about what the
unit clocks are balanced to at SS, and the scan wire between the two units is short, so the path has no delay
to spend. The ECO stage's scan hold repair covers this class.

The ECO stage
-------------

The ECO stage (flow/scripts/eco.tcl, make -f flow/Makefile top-eco) repairs these misses on the extraction and
then routes the whole die again on the kept guides, because the incremental route stopped with DRT-1231 in each
attempt on run 027 (run 029). On this layout the full route took 4 h 51 min, so the stage would take about five
hours, more than the session had left after the route. It has not run on run 031.

Sign-off
--------

The sign-off command ran on run 031 with the checkout at commit fc8cda8 (signoff run signoff/emt_top.toml -j 8
--out build/signoff/emt_top_031), alone but for a CI run of the project beside it. The items that had reported
when this record was written:

=============  ==========================================================================================
check          result
=============  ==========================================================================================
slack          open: setup -30.1 ps at SS on 79 of 36,360 endpoints (TNS -0.756 ns), the scatter-add path
               above; hold -10.8 ps at FF on 10 endpoints (worst a force queue 3 register's QN into the scan
               input of tile_rst_n[3]) and -0.4 ps at TT on one (the force queue 0 path above)
electrical     open: 82 pins over the 320 ps slew limit at SS, worst 379.3 ps at the scan input of
               u_spine/tile_res_credit[5]; 30 at TT and 39 at FF, worst in the position arbiter
clocks         open: 39 register clock pins over 60 ps at TT, up to 133.3 ps, on one leaf of force queue 6's
               entry 7 (a BUFx8 that drives 12 registers spread over 31 x 13 um); the other eight items pass
gatesim        fail, 0 of 24: every start failed the macro bench's new history check in its first cycle,
               since against the netlist the link agents' first sample comes one cycle later than against the
               RTL. The check has been taken out again (commit 024595f); the design was not at fault
lvs            pass, 7 of 7
ir, power      pass
routing        pass, 5 of 5
others         size, placement, grid, structure, coverage, equiv, crossings, parasitics, corners, rtl,
               macros, exceptions, constrained, sdc and bench pass
=============  ==========================================================================================

DRC, mutants, goals and the record had not reported.

Not run on this layout
----------------------

At the time of this record the ECO stage, the sign-off command's DRC, and the project's flat checks have not
reported on run 031. The routed picture of the top is runs/031-emt_top-routed.png.
