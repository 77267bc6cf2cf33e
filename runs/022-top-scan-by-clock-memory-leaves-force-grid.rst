Top with chains by clock gate, memory leaves and the force memory grid, to global route
=======================================================================================

Run 022 started from run 021's synthesis, whose sources it shares, and took the three changes that run 021 called
for: chains that take the flops of one clock gate in a row (commit ab024f1), a leaf buffer beside each memory's
clock pins (22b3b4b) and a grid with M7 straps over the force memories and M8 straps at 50/9 um (b300355). It ran
from floorplan to global route at 4 threads, beside run 021's detailed route.

Commands::

    make -C <work folder> -f $FLOW_HOME/Makefile WORK_HOME=<work folder> DESIGN_CONFIG=flow/emt_top/config.mk place cts
    make -f flow/Makefile BUILD=<work folder> NUM_CORES=4 top-global-route

Results
-------

=================================================  ===========  ===========
figure                                             run 021      run 022
=================================================  ===========  ===========
clock net changes along a top chain                -            95 and 101 in 8,634 flops
port registers over 30 ps from the mean, SS        12           1
setup after the tree's repair                      -30.3 ps     -21.0 ps
hold buffers                                       7,904        10,647
hold left after repair (both corners)              -111.0 ps    -53.0 ps
hold TNS left                                      -54.2 ns     -6.4 ns
global route overflow                              0            0
setup at global route (SS)                         -91.9 ps     -50.2 ps
hold at global route (FF)                          -113.0 ps    -56.7 ps
setup TNS at global route                          -80.0 ns     -57.1 ns
top cells with taps, area without taps             112,932      108,042, 13,878 um2
=================================================  ===========  ===========

The branch register step moved four registers onto leaves of their own trees this time. Hold repair still ends
short of its margin, but with a ninth of run 021's TNS. The worst hold endpoints at global route are now the
position memory's write data and a few chain crossings at the e link receiver (-46.9 ps).

The w halo force memory's write data, the worst path of run 021, no longer misses. The send engine keeps 12
failing endpoints. The region tables now hold the worst setup paths (-50.2 ps) and 2,520 of the failing endpoints,
on the loads of a run's cell ends, and the force unit's issue address misses by 48.5 ps.

Not done here: a detailed route, and the grid's drop, which only sign-off on a routed database measures.

Detailed route and sign-off
---------------------------

The detailed route ran at 8 threads in 1 h 57 min (37.2 GB at its peak) and ended with no violation. Sign-off
(`signoff run signoff/emt_top.toml -j 4 --record`, sources of commit bb380cb) ran up to gatesim and was then
stopped, because its 9 GB beside run 023's detailed route left under 1.5 GB free. Its drc, mutants, levels, goals
and record stages did not run, so this run has no verdict line and no row in runs/signoff.csv.

=================================================  ===========  ===========
figure (routed, sign-off)                          run 021      run 022
=================================================  ===========  ===========
setup at SS                                        -113.5 ps    -66.0 ps
setup endpoints missing, TNS                       2,768        2,814, -71.9 ns
link outputs at SS                                 -18.5 ps     -53.2 ps (2 ports)
hold at SS, endpoints missing                      -103.9 ps    -72.0 ps, 104
hold at FF, endpoints missing                      -70.7 ps     -53.5 ps, 460
static drop VDD, VSS                               5.97%, 5.75%  1.62%, 1.52%
port clocks and clock slew (clocks)                open          pass
pins over the slew limit at SS                     203          153
=================================================  ===========  ===========

The force memory grid closes the drop and the memory leaves and chain order close the clocks check: both pending
rows failed as stale. The worst setup path now runs from the sequencer's state into the force unit's issue
address, and the worst hold path is still the chain crossing from the send engine's queue into the e link
receiver (-72.0 ps). Equivalence, the RTL match, bench, crossings, parasitics, corners, coverage, power, LVS,
exceptions, constraints, SDC, macros, routing and gatesim passed. The scan shift passes through all 18 chains. The
four-state run (the check as of commit 8857cba) passes the tiles' chains from the fourth edge and the link outputs
from the third, and leaves the top's two chains unknown for one cycle after the third edge, as in run 021.
