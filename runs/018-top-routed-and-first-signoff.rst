Top routed to GDS, first sign-off run
=====================================

The global route of run 014 (RTL and flow of commit 3e18563) went through the stock detailed route, fill and GDS
at 8 threads with nothing else heavy on the machine. Sign-off and the project's checks then ran on the result.

Commands::

    make -C build/flow -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/emt_top/config.mk NUM_CORES=8 finish
    signoff run signoff/emt_top.toml -j 8 --out build/signoff/emt_top      (in a checkout of 3e18563)
    make idle-power layout-checks                                          (in the same checkout)
    make scan-shift four-state, scripts/checks/scan_ports.py               (on HEAD's scripts)

Later commits changed the top's RTL (reset stages), its bench and its constraints, so sign-off ran from a checkout of
3e18563 with build/ pointing at the same results. HEAD's sources do not describe this layout.

Detailed route
--------------

::

    [INFO DRT-0199]   Number of violations = 32413.     (first pass)
    [INFO DRT-0199]   Number of violations = 4599.
    [INFO DRT-0199]   Number of violations = 3089.
    [INFO DRT-0199]   Number of violations = 87.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 2:02:56[h:]min:sec. CPU time: user 52208.35 sys 2024.55 (735%). Peak memory: 36592776KB.

The flow's final report reads setup -674.5 ps, hold -108.8 ps, 3,694 setup and 3,399 hold endpoints, 530 slew pins.
The layout picture is ``018-emt_top-routed.png``: the top's cells gather in the middle of the spine, and the e and w
link registers sit in the middle channel.

Sign-off
--------

The verdict lines are in ``018-emt_top-signoff.txt``::

    SIGNOFF FAIL emt_top (not signed off): 9 passed; failed: equiv, structure, crossings, placement, macros, grid,
    routing, antenna, power, drc, lvs, corners, parasitics; open: gatesim, size, rtl, ir, slack, clocks, electrical,
    levels, record

Every check listed as failed failed only on its stale pending row ("nothing fails under the pending row"), so
equivalence with the synthesized netlist, structure, crossings, placement, macros, grid, routing, antennas, power,
DRC (320 of 1,600 windows, as the command draws them), LVS, corners and parasitics hold on this layout. The
remaining misses:

=============  ==================================================================================================
check          figure
=============  ==================================================================================================
slack          setup -673.6 ps at SS on 3,693 endpoints (link_e_in_data[14] to u_link_e/flit_data[14]); hold
               -109.5 ps at FF on 3,406 endpoints (link_e_in_data[48]); shift meets setup and misses hold alike
clocks         146 of 549 port registers over 46.85 ps from the mean, worst u_link_w/u_transmitter/out_data[33] at
               +92 ps; 184 clock pins over 60 ps of slew at TT (u_link_e/flit_data[5], 197.5 ps)
electrical     530 pins over the slew limit at SS (1.37 ns on the scan_en branch into the e channel), one output at
               54.6 fF against 46.1 fF
gatesim        all 24 items: the tile's assertions fire at time 0 from random starts and from all ones, before the
               reset reaches the tiles
rtl            3,200 RTL registers unmatched by name, 1,319 registers and 494 memory inputs with other next states
ir             5.64% on VDD and 5.30% on VSS against 2%, at the home force memories
size           73,212 cells against 51,000
levels         no tile run had judged the tile's GDS (the tile was signed off again afterwards)
=============  ==================================================================================================

Power at TT on the workload is 73.5 mW with the tiles' Liberty figures.

Own checks
----------

::

    SCAN SHIFT PASS: emt_top, 18 of 18 chains shift intact (build 295 s, run 33 s, total 341 s)
    scan ports: PASS 18 scan_in and 18 scan_out ports of emt_top, 18 scan inputs reached, 18 SE pins traced
    FOUR STATE FAIL: emt_top, 16 of 17 control outputs known (scan_out unknown in 53 cycles, first after edge 2)
    idle to sustained: 6.63% against a limit of 15% (IDLE POWER PASS, 7.89 mW against 118.9 mW)
    utilization: PASS top, cells and SRAMs over the spine 29.1%; tile 53.0%
    slvt share: PASS macro 0.9%
    pin matching: PASS, 4 x 68 pairs, 400 um = 8 bump pitches
    view arcs: FAIL, scan_out[1] clock-to-output off by 48.1 ps at SS, 31.6 at TT, 23.7 at FF
    flat timing: FAIL func setup -629.9 ps at SS, hold -146.0 ps at SS and -126.0 ps at FF
    clock hierarchy: FAIL at SS, flat insertion 708.8 ps, flat skew 213.5 ps, tile tree 339.8 ps

The four-state miss has a new cause on the routed top: chain 16 ends on u_feeder/u_window/window_first_cell[1], a
flop whose reset waits for its enable ($_SDFFCE_), so scan_out[16] never becomes known. The gate-level failures
come from the tile's own assertions. Both are fixed in commit e2a1a78 (the stitch takes only $_SDFF_ and $_SDFFE_
flops, and the tile's assertions wait for their first reset) and wait for the next build.

Diagnosis and what the next build takes
---------------------------------------

- The e and w link inputs carry the worst setup and hold. Their port registers are clocked up to 92 ps from the
  mean, so each input has hold buffers, and these detour round the overflowed mouths of the middle channel.
  flow/emt_top/port_clocks.tcl brings the port registers within 30 ps of the mean (commit f4519de).
- The reset stages (commit a789e65) and the scan port exceptions (commit 72e35a4) remove the reset and scan-in
  misses of run 014, as run 019 shows at global route.
- Not yet addressed: the send engine's nested packet-queue gates, the region-table cell_end loads, the IR drop at
  the home force memories, the scan_en slew into the e channel, and the rtl check's unmatched registers.
