Top with the region tables' match registers and late cell ends, RTL freeze and outline
======================================================================================

Runs 024 and 025 built the top from synthesis with the last RTL changes. Run 024 took the match registers of
commit 1d62d88, chains that end on a free-clock flop (ae3bf67), the balanced unit clocks and the repair at global
route. It was placed and then stopped during the tree, once its placement had shown that the cell-end loads still
missed. Run 025 took the late cell-end writes as well (bbe06c6) and ran to global route. Both ran at 4 threads.

Commands::

    make -C <work folder> -f $FLOW_HOME/Makefile WORK_HOME=<work folder> DESIGN_CONFIG=flow/emt_top/config.mk place cts
    make -f flow/Makefile BUILD=<work folder> NUM_CORES=4 top-global-route

Region-table loads
------------------

With the match registers the header match no longer reads a four-way select and an adder, but the run's 128
cell-end registers still hang on it. On run 024's placement with ideal clocks the worst path still ran from the e
link receiver's read pointer into a cell end::

    u_link_e/u_receiver/_3525_/Y       410.80   the receiver's head flit
    u_region_tables/_14605_/Y          710.80   run opens
    u_region_tables/place11626/Y       861.54   fanout to the cell ends
    cell_end[5] D                      884.43   required 880.55, slack -3.88

Run 025 writes the cell ends one cycle later from registered enables, mask and value. The proof of commit
a0ccf5a shows that every valid run's cell ends equal the old same-cycle writes one cycle late, and the top
bench gives the same rates (871 edges and 7,870 pairs per kcycle).

Results
-------

=================================================  ===========  ===========  ===========
figure                                             run 022      run 023      run 025
=================================================  ===========  ===========  ===========
setup endpoints before the tree's repair           -            3,107        1,013
setup after the tree's repair                      -21.0 ps     -40.7 ps     +0.3 ps
hold buffers at the tree                           10,647       12,757       9,500
hold left after the tree, TNS                      -53.0 ps, -6.4 ns  -37.1 ps, -13.4 ns  -42.9 ps, -12.2 ns
global route overflow                              0            0            0
setup at global route before repair                -50.2 ps     -82.5 ps     -57.2 ps
hold at global route before repair                 -56.7 ps     -46.4 ps     -60.2 ps
setup after the global route's setup repair        -            -0.5 ps      +0.3 ps, no endpoint missing
setup and hold at the end of global route          -            -2.7, +13.7 ps  -0.1, +11.1 ps
=================================================  ===========  ===========  ===========

Run 025's tree step took 26 minutes against 55 for runs 022 and 023, since its setup repair started from a
thousand failing endpoints instead of three thousand. Its global route's setup repair ended with no failing
endpoint after 441 resizes. Its hold pass had reached -34.2 ps (TNS -7.1 ns) after 500
iterations, on the tiles' results into the spine's result registers, when its make was stopped to give run 023's
detailed route memory. The step's process went on without a log and wrote its database. Read back with the
global route's parasitics, that database gives::

    worst slack max -0.1
    worst slack min 11.1
    tns max -0.1
    u_region_tables/match_return[4]$_DFFE_PP_/D   required 1467.37   arrival 1467.49   -0.12

So on the frozen RTL the top meets hold and misses setup by 0.1 ps on one endpoint at global route. Its
detailed route has not run; the overflow of the repair's incremental routes is not known, since their lines
were lost with the log.

The top's own two chains now end on free-clock flops (u_link_n/u_transmitter/out_valid and
u_link_n/u_receiver/credit). The four-state check on a netlist written from run 025's tree database, with the
routed tile, passes all 18 outputs, the top's chains from the third edge.

RTL freeze
----------

These runs call for no further RTL change to close timing, so the RTL is frozen at commit a0ccf5a. A later change
to rtl/ comes as an ECO patch with its own sign-off configuration. Size stays open at the freeze: the top counts about 73,700
cells without buffers and ties against the locked ceiling of 51,000, because the halo run tables, the result
buffers and the link queues are larger than the plan's estimate, and closing it would need a smaller run table
design.

Outline at the target utilizations
----------------------------------

The figures follow the project's utilization check, which counts a tile's cells with taps (fill and decap aside)
over its core, and the top's cells with taps, including those in the tile channels, plus the SRAMs over the
spine, which is the top's core less both tile columns with their channels. The tile's figure comes from its routed
database (run 013), the top's from the routed top of run 022.

==========================================  ==============================================================
figure                                      value
==========================================  ==============================================================
tile cells (run 013)                        5,893 um2
tile core at 60%                            5,893 / 0.60 = 9,822 um2
tile core at 1.6:1                          125.4 x 78.3 um; on the grid 125.334 x 78.57 um (2,321 sites, 291 rows), 59.8%
tile outline                                125.334 x 80.31 um (the core's 0.87 um rows above and below)
tile column height                          4 x 80.31 + 2 x 2.016 + 9.984 = 335.3 um
macro side                                  350 um (7 bump pitches); 300 um leaves a 296.7 um core, too low for the column
top core                                    350 - 2 x 1.66 = 346.68 um square, 120,187 um2
tile columns                                2 x 125.334 x 335.3 = 84,039 um2
spine                                       120,187 - 84,039 = 36,148 um2, 96.0 um wide between the columns
top cells and SRAMs (run 022)               14,146 + 3,792 = 17,938 um2
spine utilization                           17,938 / 36,148 = 49.6%
macro die area (die_area_um2)               350 x 350 = 122,500 um2
==========================================  ==============================================================

At 350 um the top comes to 49.6% against 52%, the nearest whole number of pitches; the 52% itself would need a
34,500 um2 spine. The current macro is 400 um with the wider tile (134.784 x 84.24 um), where the same cells fill
28.6% of the spine. Run 015 took its spine as the central strip alone (95.8 x 350 um), which is why its 50.5% and
this 49.6% differ. The outline is recorded here to be locked as a goal; no layout has been built at it yet.
