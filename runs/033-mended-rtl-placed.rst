Mended RTL placed: the waiting queue and the halo stacks miss timing at placement
===============================================================================

Run 033 rebuilds both levels on a new machine from the committed files. The tile is unchanged and signs off
again. The top is built from the RTL that mends the link deadlock, the halo runs at record hop count 1, the
halo-sum index wrap and the gated link inputs (commits f3faac8 to 4bc5bb3), with the link ports held to 375 ps
inside (commit cdf4ff8). It was placed, and its tree step was stopped because timing repair did not converge.

Commands (pinned 10 threads, as ``make final``)::

    make -f flow/Makefile tile-final NUM_CORES=10
    make -f flow/Makefile tile-views VIEW_SOURCE=6_final NUM_CORES=10
    signoff run signoff/emt_tile.toml -j 4 --out build/signoff/emt_tile_033
    make -C build/flow -f /opt/orfs/flow/Makefile WORK_HOME=$PWD/build/flow NUM_CORES=10 \
      DESIGN_CONFIG=$PWD/flow/emt_top/config.mk cts

Tile
----

The tile took 51 minutes to GDS and reproduces run 030 (setup +10.4 ps at SS, hold +5.8 ps at FF, 5,770.7 um2
of cells). The sign-off command gives ``SIGNOFF PASS emt_tile: 28 passed``. Its synthesized netlist is the same
file byte for byte after the package gained the halo run counts, which the tile does not use, so the tile's
results were kept for the top rather than rebuilt.

Top synthesis and placement
---------------------------

=============================  ======================  ======================
item                           earlier RTL             run 033
=============================  ======================  ======================
synthesized cells (sign-off)   72,579 (run 026)        106,409 (95,880 logic)
registers                      17,259 (RTL count)      22,103
placed cells and SRAMs         47.3% of the spine      60.5% of the spine
                               (run 027)               (limit 52%)
=============================  ======================  ======================

The waiting queues take 1,318 cells each (247.6 um2) and the ten-run region tables twice their former area.
Sign-off's size check passes (95,880 logic cells against its ceiling of 109,500, 1.5 times the 73,000 planned).
The floorplan check passes every item on the placed top except utilization, among them the new link-path item
(only buffers between every link pin and its register), the link registers (n 7.9, e 9.2, s 7.1 and w 9.5 um,
e and w past the tile column) and two scan chains of 11,051 and 11,052 flops.

At placement, with ideal clocks and the flow's placement parasitics, setup misses by 559.1 ps on 1,837
endpoints (TNS -103.6 ns). The misses by the pair of units at their ends:

==========================================  =========  =========
from -> to                                  worst ps   endpoints
==========================================  =========  =========
waiting queue -> sequencer, feeder          -559.1     3
waiting queue -> dispatch                   -415.4     2
force unit -> force unit                    -406.5     27
sequencer -> sequencer                      -310.7     75
sequencer -> feeder                         -309.1     18
sequencer -> dispatch                       -177.3     26
sequencer -> link n                         -127.7     25
sequencer -> region tables                  -100.6     858
send engine -> send engine                  -97.2      73
==========================================  =========  =========

The worst path runs from a waiting queue's read select through its eight-way front multiplexer (the select
drives 66 AND gates per slot; one OAI22x1 takes 510.8 ps into 29.5 fF) and the 2:1 select of the stream into
the configuration payload registers of the sequencer and the feeder::

    gen_waiting[1].u_waiting_queue/read_select[7]$_SDFFE_PP0P_/QN   70.5   70.5
    gen_waiting[1].u_waiting_queue/_1379_/Y (OAI22x1)              510.8  724.8
    gen_waiting[1].u_waiting_queue/_1382_/Y (OR4x1)                193.3  918.0
    ...
    u_feeder/u_issue/feed_data[58]$_DFFE_PP_/D                          1442.3
    slack (VIOLATED)                                                   -557.3

The sequencer's paths start at its state register and pass the phase decode, the waiting queue's divert and
present selection and the dispatch's header decode before they reach the region tables' run words, the
configuration registers and the link transmitters. Before the waiting queue, the dispatch decoded straight from
the local queue's registers. The force unit's paths (a queue read pointer through the queue's output select to
the arbiter's issue register) are of unchanged RTL; their cells are spread further in a spine that is now 60%
full, and two wires of that path take 137 and 225 ps.

Tree step
---------

The first two tree steps stopped in the trunk balance with EST-0104 (inconsistent parasitics state) after its
first trial, once the top's registers came 73 ps after the tiles' and a delay buffer was tried and taken out
for each cell. The balance now swaps the master of one inserted buffer (commit 60ee956): round 1
put a BUFx4_ASAP7_75t_SL ahead of the tiles, and the tiles' registers at 472.4 ps and the top's at 478.4 ps
(tile pins 0.6 ps apart). Timing repair after the tree then started at -448.6 ps and stood at -234.4 ps on
2,319 endpoints after 1,400 iterations (about 25 minutes), so the step was stopped; it wrote no database.

Second placement: registered front and phase flags
-------------------------------------------------

Commit 687d644 gives each waiting queue a front register, so that the stream to the dispatch is a 2:1 select
between two registers, takes the sequencer's phase flags from registers loaded from its next state and stores
each local queue entry's packet class at write. The bench's runs give the same logs. Placed again from the same
flow (``make -f flow/Makefile top-place NUM_CORES=10``), it misses by less at the worst endpoint and by more in total:

=============================  ======================  ======================
item                           first placement         second placement
=============================  ======================  ======================
setup WNS at placement         -559.1 ps               -473.0 ps
TNS                            -103.6 ns               -133.4 ns
failing endpoints              1,837                   2,259
spine utilization              60.5%                   61.7%
=============================  ======================  ======================

==========================================  =========  =========
from -> to                                  worst ps   endpoints
==========================================  =========  =========
sequencer -> feeder                         -473.0     82
sequencer -> sequencer                      -472.5     159
force unit -> force unit                    -387.1     69
sequencer -> dispatch                       -345.7     3
link w -> sequencer                         -190.9     3
waiting queue -> waiting queue              -169.4     2
send engine -> send engine                  -125.1     74
sequencer -> region tables                  -114.6     688
link s -> region tables                     -120.2     360
==========================================  =========  =========

The worst paths now start at the one node_phase register in the sequencer and run through each link's divert
and present selection, whose select fans out to 66 multiplexer bits at every link, into the configuration,
feed and store data registers. The select is no longer deep, but it crosses the spine from the sequencer to
each link's queues and back. The next step is a phase register beside each link's waiting queue, or a register
stage between the waiting queue and the dispatch with the documented latencies moved by one cycle; and, for the
force unit's queue-to-arbiter paths of unchanged RTL, placement guidance in a spine that is now 62% full.

A probe placed the same files with one change, kept as scripts/studies/per_link_phase_registers.patch (apply it
to commit 1220cb9; it is not in the RTL, and the bench has not run on it): four copies of each phase register,
one for each link's waiting queue, kept apart in synthesis. Placed with ``make -f flow/Makefile top-place
NUM_CORES=8``, the sequencer's paths leave the list: setup -318.0 ps on 1,735 endpoints (TNS -83.5 ns), worst
the force unit's queue-to-arbiter paths (74 endpoints), then the w and e links' local queues into the feeder,
the sequencer and the dispatch (-285.4 ps and -201.4 ps), and the e and w links into the region tables (-98.7 ps
on 424 endpoints).

Not run
-------

The top's tree, global and detailed route, ECO, sign-off and the project's layout checks have not run on the
present RTL.
