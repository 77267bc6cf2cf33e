Top with balanced unit clocks and repair at global route
========================================================

Run 023 started from run 022's placement (sources of commit bb380cb, whose RTL it keeps) and took two flow
changes. After the tree, each unit clock gate whose registers reach their clock on average more than 10 ps before
the free register tree gets a chain of buffers at its clock pin (flow/emt_top/unit_clocks.tcl, commit 173d1a1).
At global route the top now repairs slew, load and timing on the route's own parasitics (commit 854f6a5 on its
branch, e5007c9 on the main line). Tree and global route ran at 4 threads, detailed route at 8.

Commands::

    make -C <work folder> -f $FLOW_HOME/Makefile WORK_HOME=<work folder> DESIGN_CONFIG=flow/emt_top/config.mk cts
    make -f flow/Makefile BUILD=<work folder> NUM_CORES=4 top-global-route
    make -C <work folder> -f $FLOW_HOME/Makefile WORK_HOME=<work folder> DESIGN_CONFIG=flow/emt_top/config.mk NUM_CORES=8 finish

Diagnosis
---------

At global route of run 022 every one of the worst setup paths ran from a register on the free tree into a register
behind a unit gate. The launch came 703 ps after the clock pin, through the twelve delay cells that the tree
builder puts ahead of the free registers to match the tiles, and the capture came at 594 ps, on a branch that
leaves the root at once::

    clkbuf_leaf_63_clk_regs/Y         702.60   launch, u_link_n/u_receiver/read_pointer[0]
    clkbuf_leaf_146_table_clk/Y       1530.07  capture, region-table cell end (937 ps later)
    clock reconvergence pessimism      10.34
    slack                             -50.21

A probe of the tree (run 022's database, slow corner, placement parasitics) measured each gate's registers
against the free tree's 631.5 ps: the spine gate 48.7 ps early, the force, send, table and feeder gates 18 to
22 ps early, six force queue entries up to 56 ps early, and several link entries, the drain engines' queues and
the sequencer's pitch gate up to 72 ps late. The step adds buffers only, so the late gates stay as they are.
Applied to run 022's repaired tree in a scratch session it inserted 44 buffers and took setup TNS from -15.6 ns
to -2.2 ns and hold from -53.0 to -36.2 ps, before any new repair.

Results
-------

=================================================  ===========  ===========
figure                                             run 022      run 023
=================================================  ===========  ===========
unit clock buffers                                 -            41
gate means against the free tree (630.4 ps)        -            -9.8 to +73.6 ps
setup after the tree's repair                      -21.0 ps     -40.7 ps
setup endpoints left, TNS                          1,779, -14.8 ns  580, -3.6 ns
hold buffers at the tree                           10,647       12,757
hold left after the tree (both corners), TNS       -53.0 ps, -6.4 ns  -37.1 ps, -13.4 ns
global route overflow                              0            0
setup at global route before repair                -50.2 ps     -82.5 ps
setup at global route after repair, TNS            -            -2.7 ps, -65.7 ps
hold at global route after repair                  -56.7 ps     +13.7 ps (1,540 hold buffers)
=================================================  ===========  ===========

The balanced gates cut the setup TNS after the tree by three quarters, but the worst path got worse and the hold
left after the tree doubled in TNS, on the tiles' results into the spine's result registers, whose gate now comes
49 ps later. Repair at global route is what closed the gap: its setup pass took the worst from -82.5 to -0.5 ps in
836 resizes and 28 buffers, and its hold pass left +13.7 ps. Global route with its repair took 45 minutes.

Detailed route
--------------

The detailed route started at 8 threads and was killed by the kernel's out-of-memory handler 52 minutes in, in its
second pass, at 36.4 GB, when a gate-level build of the idle power check (12.6 GB) and a CI run had started
beside it. It was not restarted: the routed database that matters now is that of the frozen RTL (run 025), whose
detailed route took the machine next. Run 023 therefore has no routed figures and no sign-off.
