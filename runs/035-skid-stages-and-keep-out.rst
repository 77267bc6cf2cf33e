Skid stages at the local streams and result buffers, and a keep-out beside the spine
====================================================================================

Run 035 builds the top twice on the tile of run 033 (unchanged), each time from synthesis at a pinned 10 threads,
with the files of commit ad68b21:

* 035a: the flow as it stood (commit 3e11bc4), in build/flow;
* 035f: the flow of commit d42fa86 (soft blockages beside the spine, target density 0.70), in a build folder
  of its own, through the tree step and the global route;
* 035g: the files of commit 9b04cf5, whose region tables write the home cell ends a cycle late, with the same
  flow and build folder.

It also measures the dense rate at ``ARRAY_COLUMNS`` = 1 for the specification and reruns the link model.

Commands (035f; the tree step and global route as in ``make final``)::

    make -C build/flow -f /opt/orfs/flow/Makefile WORK_HOME=$PWD/build/flow NUM_CORES=10 \
      DESIGN_CONFIG=$PWD/flow/emt_top/config.mk floorplan place cts
    make -f flow/Makefile top-global-route NUM_CORES=10

Setup at placement is read from the placed database with the flow's placement parasitics and ideal clocks by the
endpoint listing of runs 033 and 034 (``find_timing_paths`` over all violating endpoints, grouped by the units at
the path's two ends); after the tree, the same listing with propagated clocks. These are not sign-off figures.

RTL (commit ad68b21)
--------------------

In run 034 the tree step's repair stalled at -157.6 ps on the front registers of the links' local queues and of
the result buffers, whose load followed the top's ready and the arbiter's pop across the spine. Both now end at a
small stage whose ready is a flop, and no documented latency moves.

* Skid stage. Each link receiver's local queue hands its head to the top through a two-flit skid stage. The head
  leaves the queue, and frees its credit, whenever the stage has room; while the stage is empty the head passes
  straight through. The stage's entries load on their own clock gates, enabled by the queue's pop, which comes
  from flops; the top's ready reaches only the stage's count and pointers. Assertions ``a_skid_flags``,
  ``a_skid_pointers`` and ``a_skid_return_hops``.
* Result buffer output stage. Each result buffer is a body of six entries and an output stage of two, which the
  arbiter reads through a 2:1 select. A result goes straight into the stage when the body is empty and the stage
  has room, otherwise into the body, whose head moves into the stage whenever the stage has room. Assertions
  ``stage_first`` and ``stage_flags``.

The bench's twelve runs pass in an own Verilator build with sign-off's flags, and through sign-off's lock, design
and bench items, with the same figures (dense 593, sparse 7,870 per kcycle); coverage passes, and mutants pass
with the same four older survivors. Two bench checks count the two extra flits outside the credit window: a
halo sum waiting behind a readout now holds ten words, so its eleventh (was the ninth) cannot enter before the
read ends, and a configuration that waits during compute has flit 17 taken before done and flit 18 after (were
15 and 16).

Each new or changed check failed once on a mutated copy, in an own build of the bench:

=====================================  ==============================================  ============================
check                                  mutation                                        failed in
=====================================  ==============================================  ============================
``a_skid_flags``                       the stage's room flag held at 1                 ``config``
``a_skid_pointers``                    the stage's read pointer never advances          ``config``
``a_skid_return_hops``                 the stage stores return hops plus one           ``boundary``
``a_front_is_head``                    the queue's front takes the written flit only   ``dense``
                                       into an empty queue
``stage_first``                        the body moves into the stage only when it is   ``dense``
                                       empty
``stage_flags``                        the stage's room flag held at 1                 ``dense``
eleventh word (bench)                  a three-entry skid stage                        ``same_particle``
flit 18 after done (bench)             a nine-flit waiting queue                       ``config``
flit 17 before done (bench)            a one-entry skid stage                          ``config``
=====================================  ==============================================  ============================

The last three ran with Verilator's error limit raised, so that the design's own assertions did not stop the run
before the bench's check.

Link model. C's receiver has the skid stage; B's is left out, since B's local stream takes or holds at any edge.
The model passes with 20,282,954 states in 408 s on six threads (2,442,602 before), and the one-queue copy finds
its deadlock after 76,783 states, now with two commands in C's skid stage and the halo sum in its local queue.
The per-run limit of ``scripts/run_models.sh`` went from 5 to 25 minutes; ``make model`` is not part of CI.

Dense rate at C = 1
-------------------

The bench of commit 3e11bc4 with ``ARRAY_COLUMNS`` set to 1, the dense run's watchdog raised from 300,000 to
1,000,000 cycles and a seed offset added to the workload's random draw (a copy outside the repository):

=========  ========  =========  ===================
offset     edges     cycles     edges per kcycle
=========  ========  =========  ===================
0          96,328    304,718    316.1
1          97,476    319,414    305.2
2          98,057    316,530    309.8
3          94,770    312,354    303.4
=========  ========  =========  ===================

The goal there is 461, so the dense goal is missed at C = 1 as at C = 2.

Synthesis and placement
-----------------------

==================================  ======================  ======================  ======================
item                                034b (2e2e5a3)          035a                    035f
==================================  ======================  ======================  ======================
synthesized cells (sign-off)        113,180                 111,357                 111,357
logic cells (ceiling 109,500)       101,342                 100,510                 100,510
cells outside the spine             1,891 um2               1,904 um2               181 um2
spine utilization (limit 52%)       63.1%                   not read                62.2%
placement repair, last estimate     -64.6 ps                -138.6 ps, 2,253 ep     -151.0 ps, 2,065 ep
setup at placement, worst           -301.7 ps               -252.0 ps               -137.9 ps
TNS                                 -30.1 ns                -143.3 ns               -117.8 ns
failing endpoints                   1,276                   2,261                   2,055
==================================  ======================  ======================  ======================

035a. With the fronts' load off the ready chain, the misses moved to forward paths, and many of them ran
through cells far from the spine: global placement had spread 1,904 um2 of the top's cells evenly along the
end rows and the tile channels, 100 to 200 um2 in every 25 um from the spine's sides out to 125 um. Link n's
credit register (at 191, 346 um) reached its output data registers at the north edge by way of cells at
(199, 32), (346, 5) and (345, 172): -204.9 ps on 28 endpoints. Link e's skid read pointer reached the region
tables through cells at (304, 6) and (340, 4) in the south end row: -128.4 ps. The worst single path, -252.0 ps,
ran from a result buffer's body entry to its output stage. The tree step started and was stopped during the unit
clock balance to give the machine to 035f; it has no repair figure.

035f. Six soft blockages keep global placement out of everything beyond 20 um from the spine's sides, except
20 um at each end of the middle channel, where the e and w port buffers stand (flow/emt_top/keep_out.tcl, run
after the macro placer, whose area check would otherwise fail with MPL-0065). Detailed placement and repair may
still use that area, and 181 um2 of cells end there: 116 um2 within 25 um of the spine and 54 um2 by the e and w
pins. The floorplan check passes every item on the placed top except utilization (62.2%, 20,714 of 33,312 um2,
119,555 cells): link registers n 8.2, e 10.5, s 7.2 and w 10.9 um from their pins (e and w past the tile
column), only buffers between every link pin and its register, two scan chains of 11,638 and 11,639 flops.

035f's worst endpoints at placement:

==========  =====  ===============================================================================
worst (ps)  count  from, to
==========  =====  ===============================================================================
-137.9      144    sequencer node phase copies, region tables' home cell ends
-125.1      9      sequencer node phase copies, region tables' home count
-123.7      48     send engine scan cell, its packet queue's entries
-121.6      32     link w skid read pointer, region tables' run counts
-116.9      78     link w skid read pointer, region tables' run fields
-115.6      29     sequencer command phase copies, feeder issue data
-105.5      59     link n credit register, link n output data registers
==========  =====  ===============================================================================

The node phase path runs from the phase copy through the waiting queue's head select, the dispatch's decode and
the sequencer's count into the region tables, whose registers and logic spread from y 37 to 220 um of the spine
(the worst path visits 78, 118, 50 and 37 um). It is logic of one cycle across half the spine, not a detour.

The picture runs/035-emt_top-placed.png shows 035g's placed top (``make images``' scripts on its placed
database; 035f's looks the same): the top's cells fill the spine and stop at the keep-outs (hatched), apart from
the port buffers and a few repair buffers in the middle channel.

Tree step (035f)
----------------

75 standard cells stood on macros after the build and were moved off (432 in 034b). The trunk balance put one
BUFx4 ahead of the tiles: tile pins 280.6 to 281.7 ps, the tiles' registers at 483.9 ps and the top's at
496.2 ps (564.1 ps in 034b). Timing repair started at -182.2 ps on 2,423 endpoints (TNS -233.8 ns; 034d:
-378.1 ps) and, for the first time on the present RTL, ran to its end: -146.8 ps on 1,959 endpoints (TNS
-121.9 ns), worst on the region tables' run total, after about 1,750 iterations. The hold repair that follows
inserted 3,792 buffers to a 15 ps margin and 681 more on scan inputs
to 5 ps; legalization then moved cells by at most 14.3 um. The step took 30 minutes and wrote 4_cts.odb.

After the tree, with propagated clocks and placement parasitics, the endpoint listing reads -147.7 ps on 2,033
endpoints (TNS -124.2 ns) and hold +2.1 ps. The node phase copies into the region tables' counts, cell ends,
packet and stack registers make up the worst groups (-147.7 to -107.4 ps, about 500 endpoints), then the send
engine's scan cell into its packet queue (-132.7 ps, 48) and the dispatches' packet flags into the sequencer's
awaited sums (-122.7 ps, 64).

The last two rows of the model's fault-injection table were run again on the model with C's skid stage, each as
a copy with one change: halo sums that wait while the waiting queue holds a packet deadlock after 227,263 states,
and a waiting queue kept when the peer's ready falls lets a flit from before a reset through after 23,388 states.

Where the region tables stand after the tree (035f, propagated clocks, placement parasitics): paths into their
registers miss by up to 147.7 ps, paths out of them by up to 63.3 ps (a home cell end into the send engine's
packet queue), and hold into them has 14.1 ps to spare. Their 5,157 register clock pins arrive from 496.4 to
580.5 ps. Delaying the whole table clock would gain about 40 ps on the worst paths and cost hold repair, so it
is not a cure.

Global route (035f)
-------------------

``make -f flow/Makefile top-global-route`` (flow/emt_top/global_route.tcl) on 035f's tree: the route ends with no
overflow after its extra iterations, 25.95% of the resources used (M2 39.4%, M3 49.5%, M4 27.7%, M5 40.2%, M6
9.6%, M7 8.0%) and 1,387,759 um of wire (the placed 034d top, routed globally before its tree as a probe, had
1,580,034 um and also no overflow). On the global route's parasitics setup read -274.9 ps (TNS -191.0 ns) and
hold -10.9 ps before repair. Repair of slew and load added 50 buffers. Timing repair with a 20 ps margin on every
endpoint started at -176.7 ps on 2,766 endpoints and ended at -127.6 ps on 2,399 (TNS -85.6 ns), stuck on the
region tables' stack counts from its 380th iteration; the hold repair that follows started from 184 endpoints
at -12.4 ps. The incremental routes after both repairs wrote no congestion report, which the router writes only
when overflow remains (the main route wrote one at its fifth extra iteration, none at its end). At the end of
the step: setup -134.2 ps, TNS -89.5 ns, hold +4.7 ps. The step took about 45 minutes.

Home cell ends a cycle late (035g)
----------------------------------

After 035f's tree all 144 home cell-end registers missed by 144.0 ps. Commit 9b04cf5 writes them a cycle after
their record from a registered store enable, cell mask and end value, as the halo runs' cell ends have been
written since run 025; the feeder and the send engine start only on a command, which waits until no node
packet is in progress on any link. Sign-off's lock, design, bench (dense 593, sparse 7,870), coverage and
mutants (the same four older survivors) pass on it.

035g placed from synthesis in 035f's build folder with the same flow: 111,226 cells in the flow's synthesis
report, 153 um2 of cells outside the spine, spine utilization 62.2% (20,726 of 33,312 um2, 119,424 cells), and
every other floorplan check item passes (link registers n 7.9, e 11.1, s 7.1 and w 11.8 um from their pins; two
scan chains of 11,651 flops). The placement step's repair started at -473.8 ps on 2,961 endpoints and ended at
-99.8 ps on 1,861 (TNS -90.0 ns). The endpoint listing reads -94.2 ps on 1,772 endpoints (TNS -76.3 ns):

==========  =====  ===============================================================================
worst (ps)  count  from, to
==========  =====  ===============================================================================
-94.2       170    link s skid stage's held flag, region tables' run fields
-86.3       1      sequencer node phase copy, its unexpected-packet flag
-85.7       20     sequencer command phase copies, region tables' match counts
-79.4       63     link s peer ready register, link s output data registers
-77.3       66     link s skid stage's held flag, region tables' run counts
-73.9       59     sequencer node phase copies, region tables' stack counts
==========  =====  ===============================================================================

The home cell ends still miss, by up to 67.2 ps (all 144, against 137.9 ps in 035f): their loads no longer
wait for the record, but their synchronous clear still follows the begin command's decode, which comes from the
node phase through the dispatch and the command arbiter (``table_clear``), as does the clear of every other
table register. Much of the gain over 035f is the placement's own variation: paths that the change does not touch
moved as much (the send engine's scan into its packet queue from -123.7 to -69.1 ps, link n's credit into its
output data from -105.5 to -35.1 ps, the feeder's halo pending flags into its first-run registers from -98.3 ps
to passing).

035g's tree step: 43, 6 and 30 standard cells were moved off the macros before its three legalizations, and
legalization moved cells by at most 13.7 um. The trunk balance put two buffers ahead of the tiles: tile pins
305.0 to 305.8 ps, the tiles' registers at 508.2 ps and the top's at 519.3 ps. Timing repair started at
-147.3 ps on 2,290 endpoints (TNS -169.2 ns) and ended at -83.2 ps on 1,403 (TNS -54.3 ns), worst on the
region tables' region counts. The hold repair inserted 4,015 buffers to a 15 ps margin and 643 more on scan
inputs to 5 ps. The step took about 35 minutes. The endpoint listing after the tree (propagated clocks,
placement parasitics) reads -84.3 ps on 1,487 endpoints (TNS -56.5 ns) and hold +4.3 ps: the node phase copies
into the region tables' counts and run totals (-84.3 to -74.9 ps), the send engine's scan into its packet queue
(-82.2 ps, 48), link n's data input registers from their pins (-81.6 ps, 30 endpoints, with the ports' 534 ps
outside), and the node phase copies into the sequencer's awaited sums (-78.9 ps, 58).

035g's global route (``make -f flow/Makefile top-global-route NUM_CORES=12``): no overflow at the end of the
main route (its 5th, 10th and 15th extra iterations still had some), 25.76% of the resources used (M2 39.3%,
M3 49.8%, M5 38.9%) and 1,381,930 um of wire; setup -144.3 ps (TNS -67.4 ns) and hold -13.9 ps on the global
route's parasitics before repair. Repair of slew and load added 84 buffers; timing repair with the 20 ps margin
ended at -46.7 ps on 1,733 endpoints (TNS -19.2 ns against the margin), and hold repair added 481 buffers and
218 more on scan inputs. The incremental routes wrote no congestion report. At the end of the step: setup
-74.6 ps, TNS -21.1 ns, hold +4.9 ps. The step took about 53 minutes.

Open after run 035
------------------

The top is not routed, and its timing is not met: detailed routing waits for a layout that meets
timing at global route. The misses are logic of one cycle across the spine rather than detours. A register
between each dispatch's store events and the region tables would take the worst group off the phase and
dispatch logic, but the tables' store addresses and accept flags then need the pending event added back, the
region tables' proof and its one-cycle-late cell-end property change with it, and the feeder's and send
engine's reads of the tables move a cycle; that is not yet worked out. A smaller step in the same direction is
to write the home region's cell ends a cycle late, which 035g does; their clear, like every table register's,
still follows the begin command's decode, and a clear a cycle late would need node packets held for that cycle.
