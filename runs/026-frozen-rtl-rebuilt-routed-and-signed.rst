Frozen RTL rebuilt from committed files, routed at both levels and run through sign-off
======================================================================================

Run 026 is the first layout of the frozen RTL (commit a0ccf5a) to reach GDS at both levels. The build folder of
runs 022 to 025 was lost with the machine, so both levels were built again from the committed files on a machine
of 15 cores and 48 GB, with `make final` at a pinned 10 threads (commit a0dbd3e, whose sources equal those of
run 025). The tile's flow and the top's synthesis ran side by side, then the tile's views, one corner a session,
then the top to GDS.

Commands::

    make -f flow/Makefile tile-final NUM_CORES=10          # beside: make -f flow/Makefile top-synth NUM_CORES=4
    make -f flow/Makefile tile-views VIEW_SOURCE=6_final NUM_CORES=10
    make -f flow/Makefile final NUM_CORES=10
    signoff run signoff/emt_tile.toml -j 4 --record --out build/signoff/emt_tile
    signoff run signoff/emt_top.toml -j 4 --record --out build/signoff/emt_top_026
    make four-state scan-shift layout-checks

Stage times
-----------

=======================  ==========================================================================
stage                    time and figures
=======================  ==========================================================================
tile, synthesis to GDS   53 min; detailed route 35 min 50 s at 10 threads, 0 violations
tile sign-off            12 min 43 s, SIGNOFF PASS (setup +15.2 ps, hold +8.9 ps), runs/026-emt_tile-signoff.txt
top, synthesis           1 min 24 s (Yosys), 79,207 cells in its statistics
top, floorplan to place  about 14 min
top, clock tree          15 min 33 s; setup +0.2 ps after the repair (892 endpoints before), 9,566 hold
                         buffers, hold -34.5 ps left; 150 buffers on the unit gates' clock pins
top, global route        about 19 min; before repair -53.5 ps setup (TNS -6.5 ns), -32.7 ps hold; the repair
                         (163 resizes, 6 buffers, 2,725 hold buffers) left -1.0 ps (TNS -1.9 ps) and +14.6
                         ps; no overflow
top, detailed route      1 h 42 min at 10 threads, peak 37.4 GB, 0 violations (31,525 after the first pass)
top, fill, GDS, report   about 9 min
=======================  ==========================================================================

Routed top
----------

The flow's final report reads setup -32.0 ps (TNS -3.38 ns) and 113 pins over the slew limit at SS. Against
run 025's global route (-0.1 ps, with the same sources) the routed wires cost about 30 ps on the e link receiver's
read pointer, which fans out through an 80-load placement buffer into the region tables' run fields::

    u_link_e/u_receiver/read_pointer[1]/CLK       590.24   after the top register tree's 10 balancing buffers
    u_link_e/u_receiver/read_pointer[1]/QN        661.16
    u_link_e/u_receiver/place14477/Y              748.44   80 loads, 133 ps slew
    u_region_tables/gen_region[1].gen_run[3].fields[14] D   1437.70 arrival, setup -32.0 ps

The top's register tree reaches its registers through ten BUFx8 delay buffers (about 250 ps) ahead of clk_regs,
which balance them to the tile registers behind the tiles' own trees.

The worst slew pins are placement buffers and long-wire buffers (place15169/A 479 ps, wire2476/A 468 ps), as in
run 022 (153 pins, 476 ps); the routed wires add to the loads that repair_design sized at global route.

The layout picture is runs/026-emt_top-routed.png, the routed tile's runs/026-emt_tile-routed.png.

Sign-off
--------

The tile signs off again on its rebuilt layout: SIGNOFF PASS, setup +15.2 ps and hold +8.9 ps (run 013: +16.8 and
+6.4 ps); its verdict lines are in runs/026-emt_tile-signoff.txt.

The first sign-off run on the top (04:00) was killed by the kernel's out-of-memory handler 14 minutes in, in its
RTL stage (16.6 GB), when the layout checks' flat sessions (2 x 5.7 GB) and the idle power check's gate-level
build had started beside it. Its extraction had finished, and the layout checks below read its SPEF. The second run
(`--out build/signoff/emt_top_026`) ran alone at first; the idle power check and the ECO stage were started beside
it only after its RTL stage, with the kernel told to kill them first.

Its verdict lines up to the hand-in are in runs/026-emt_top-signoff.txt. 22 checks pass, among them equivalence,
the RTL match, the gate-level runs, LVS, the grid, the macros, routing, the mutants and the IR drop (1.49% on VDD,
1.53% on VSS). Size, slack and electrical stay open on their pending rows::

    cells     72,579 without buffers and ties, at most 51,000
    setup     func SS -32.0 ps, 374 of 36,296 endpoints, TNS -3.38 ns, e link read pointer to the region tables
    output    func SS -3.2 ps, link_w_out_data[63]
    hold      func TT -4.6 ps (2 endpoints), FF -11.6 ps (10), worst from link_w_in_data[51]; shift alike
    slew      113 pins at SS, 56 at TT, 142 at FF, worst place15169/A 0.479 ns (0.32 allowed)

The clock check fails on clock slew at TT: 134 of 17,408 register clock pins are over 60 ps, worst 86.7 ps at
u_force_unit/g_queue[7].u_queue/g_entry[7].entry[67]. All of them hang on 11 leaf nets of the force unit's queue 7,
where the tree drives 9 to 14 registers from each level-3 buffer (BUFx12) with no leaf buffer, spread over up to
40 um; the trees of queues 0 and 6, which were looked at too, have leaf buffers. Run 022's clock check passed. The
miss now stands in signoff/pending as emt_top:clocks. Port clock skew passes.

The DRC of the top (320 windows at 4 jobs) had finished 214 windows at the hand-in, after 100 minutes beside the
other stages, so drc, levels, goals and the record were not run to their end on this layout, and the top's rows in
runs/signoff.csv are still those of run 021. Run 021's DRC passed, and the detailed route left no violation.

The project's own checks
------------------------

Run on the final databases of run 026, with the sign-off command's SPEF of both levels (the top's from the first
sign-off run, whose extraction had finished when the run was killed; see above)::

    four state   PASS  tile 4 of 4, top 18 of 18 control outputs known (top chains from the third edge)
    scan shift   PASS  18 of 18 chains shift intact, 16 x 2,882 and 2 x 8,704 flops
    utilization  PASS  tile 53.0%, top 28.2% of the spine (limit 52%, the project's check reads it as a ceiling)
    SLVT share   PASS  0.6% of 433,341 cells
    pin matching PASS  4 x 68 pairs, same offset, width, layer and order; 400 um = 8 bump pitches
    scan ports   PASS  tile and top
    view arcs    FAIL  488 arcs; scan_out[1] clock-to-output off by 50.8 ps at SS, 33.0 at TT, 24.4 at FF
    flat timing  FAIL  func setup -38.2 ps at SS (388 endpoints, worst w link output port), hold -29.5 ps at SS
                       (61) and -27.3 ps at FF (84), worst the w link input link_w_in_data[51]
    clock hier.  FAIL  at SS: flat insertion 616.8 ps (600), flat skew 119.7 ps (100), tile tree 311.1 ps (300),
                       top registers 47.0 ps after the tiles' (40); tile pins 12.8 ps apart and skew inside a
                       tile 28.7 ps pass; at FF all seven budgets pass
    idle power   FAIL  no figure: the gate-level workload run (build 36 min, run 18 min) passes its bench but ends
                       at 34,805 ns, before the idle window's end (34,843 ns) that the RTL run prints, so the idle
                       SAIF has no closing time

Against run 021, the last layout on which the clock hierarchy check ran, the balanced unit trees and the memory
leaves took the flat insertion from 690.3 to 616.8 ps, the flat skew from 205.8 to 119.7 ps, the tile tree from
338.7 to 311.1 ps, the spread of the tile clock pins from 35.9 to 12.8 ps and the top registers' lag from 63.0 to
47.0 ps.

ECO stage
---------

The ECO stage (flow/scripts/eco.tcl) ran on a copy of the routed top at 6 threads. On the routed wires it read the
same figures as the flow's report (setup -32.0 ps on 374 endpoints at SS, hold -7.2 ps on 3 endpoints at FF, 212
slew misses over both corners), repaired hold to its 15 ps margin with 798 buffers and setup with 77 resizes, and
then stopped at the legalization's check (DPL-0033): two w link output registers, which the flow places FIRM at
the spine's edge with their port buffers, had been sized up where they stand and overlapped their neighbours. The
stage now lets resized FIXED or FIRM cells move for the legalization and gives them their status back (commits
34eef7b and 13e3489; the first took the registers for FIXED, and a second run stopped alike). A third run passed the
legalization (3 resized FIRM cells moved; 857 cells added, 77 resized, 1,908 nets to reroute) and started the
detailed route, whose first iteration works over the whole top: it held 32 GB at 6 threads about ten minutes in,
and was stopped then, so that a CI run beside it kept its memory. The stage has not yet run to its end; on the top
it needs the machine to itself, as the flow's detailed route does.
