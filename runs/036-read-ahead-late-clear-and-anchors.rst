Send-engine read-ahead, a late table clear, kept phase copies, anchored transmitters and a link hold trim
=========================================================================================================

Run 036 takes the top of run 035g (setup -84.3 ps after the tree, -74.6 ps after the global route's repair)
towards closure with changes at the RTL and in the flow, on the tile of run 033 (unchanged). Each build ran
in a build folder of its own at 4 to 6 threads, beside the others, on a machine of 15 cores:

* 036a: synthesis of the RTL with the send engine's read-ahead (cell index from the scan state), the late
  table clear and four kept phase copies; the flow of commit ab83969 without the anchors. Placement and the
  tree step.
* 036b: 036a's synthesis and floorplan with the n and s output registers anchored through global placement.
  Placement, the tree step, the link hold trim in a session of its own, and the global route.
* 036c: the files of commit ab83969 (the cell index a register of its own, a fifth phase copy for the
  command grant) and 640ed71 (a second packing pass). Synthesis to the global route; the tree step's trim
  ran in a session of its own, as in 036b.
* 036d: 036c's synthesis, floorplan and global placement, with the files of commit 31c0803 (the e and w
  chains' repeaters removed before packing and the tree step's trim after a fresh estimate, in the step
  itself). Detailed placement to the global route.

Run 035g's detailed route of commit 9b04cf5 was started at this run's beginning and stopped after 37
minutes, at 80% of its first pass (38,023 violations, 25.8 GB), to give its threads to these builds: its RTL
is no longer the present one.

Setup after placement and after the tree is read from each database with the flow's placement parasitics by
the endpoint listing of runs 033 to 035 (``find_timing_paths`` over all violating endpoints, grouped by the
units at the path's two ends; ideal clocks at placement, propagated after the tree). These are not sign-off
figures.

What run 035g showed
--------------------

=====================================================  ===========  =========  ======================================
family after the tree (035g)                           endpoints    worst ps   cause found
=====================================================  ===========  =========  ======================================
sequencer phase copy to the region tables' counts,     about 400    -84.3      synthesis merged the four phase copies
the waiting queues and the sequencer's awaited counts                          into one register at the sequencer;
                                                                               the tables' clear followed the begin
                                                                               decode behind the dispatches
send engine ``scan_cell`` to its packet queue          60           -82.2      one cell end selected among 28 runs
                                                                               of 16 in the scan step itself
n link inputs to their registers                       30           -81.6      nine or ten hold buffers on each n
                                                                               and s input, up to 69 ps of hold left
                                                                               at FF against the 15 ps margin
n and s credit and ready to the output registers       about 100    -72.5      the n transmitter stood at the south
                                                                               end beside the s receiver; its output
                                                                               registers were moved to the north
                                                                               pins after global placement
=====================================================  ===========  =========  ======================================

Synthesis had merged the sequencer's four phase copies although each carried ``keep``: the attribute was on
the variables, which keeps the wires, not the registers. The reset stages of the top already carried it on
their processes, and the phase copies now do too.

A link input's budget counts from a register clocked near the mean arrival, and OpenSTA gives that reference
no pessimism credit against the input register's clock, so the 5% derates on the shared tree cost the n and
s inputs about 61 ps of setup at SS and 54 ps of hold at FF. The hold repair then left more than its margin:
on 035g's tree, ``link_n_in_data[47]`` held ten buffers, 69.2 ps of hold at FF and -81.6 ps of setup at SS.

Changes
-------

RTL (commit ab83969):

* Send engine. The scanned cell's end is read a cycle ahead into a register (``cell_end_ahead``), and the cell
  to read is a register of its own, so the select among the run tables' 28 x 16 ends starts and ends at flops.
  A record stored into a region while a send of that region runs may be missed (*Strathspey-EMT
  interface*, section *Where requests meet*), so the early read is within the rules. Assertions
  ``a_read_cell`` and ``a_end_ahead``.
* Sequencer. The region tables and the expected halo-sum counts clear one cycle after begin is taken, from a
  register; the status flags still clear with the take. Assertions ``a_clear_quiet`` (no record sent and no
  halo sum counted in that cycle) and, in the top, ``a_table_clear_alone`` (no node header or record).
* Sequencer. Five phase copies, one for each waiting queue and one for the command grant, kept apart in
  synthesis.

Flow:

* ``link_output_anchors.tcl`` (PRE_GLOBAL_PLACE_TCL): the 132 n and s transmitter output registers are fixed
  in the core rows beside their pins for global placement, and movable again after it.
* ``link_hold_trim.tcl``: after the tree step's hold repair and after the global route's, the repair's hold
  buffers on each link input path whose setup is short of its target are removed one at a time while its
  hold at FF stays at the hold margin (15 ps) or above.
* ``link_register_placement.tcl``: a second packing pass for chains that the row shares leave over
  (640ed71), and the repeaters in the e and w chains removed before packing (31c0803).

Verification
------------

The bench's twelve runs pass in an own Verilator build with sign-off's flags, and through sign-off's lock,
design and bench items, with the same figures (dense 593, sparse 7,870 per kcycle). Coverage passes, and
mutants pass with the same four older survivors. The size check on the synthesis of the present RTL counts
100,259 logic cells (111,219 with buffers and ties) against the ceiling of 109,500.

Each new check failed once on a mutated copy, in an own build of the bench:

=========================  ====================================================  ========================
check                      mutation                                              failed in
=========================  ====================================================  ========================
``a_end_ahead``            the read cell is the scanned cell, not the next        ``dense``
``a_end_ahead``            the read-ahead register loads while the scan stalls    ``timesteps``
``a_read_cell``            the read cell is 2 when a run opens                    ``dense``
``a_table_clear_alone``    the tables clear in every idle cycle                   ``dense``
``a_clear_quiet``          the tables also clear while sending                    ``timesteps``
=========================  ====================================================  ========================

The last two mutants stop first at the table gate's ``a_open_when_active``; the named checks fail when the
bench runs past the first assertion (``+verilator+error+limit+1000000``).

The stalled read-ahead mutant sends every record, but under wrong cell fields wherever a stall meets a cell
that holds records (none in dense, sparse, relay or workload; hundreds in timesteps, boundary, credit and
done_wait). Built without assertions (``--no-assert``; Verilator evaluates them unless told not to), it
fails ``timesteps`` at the link agents' header compare with the reference model. Commit e76f648 adds a check
that needs no model: every node packet that the macro sends must carry exactly the records loaded into its
region with its header's cell, from its base index on, and each run fails when an agent checked fewer sent
packets than it expects. On the mutant without assertions it fails ``timesteps``, ``same_particle``,
``boundary``, ``credit`` and ``done_wait``; on the present RTL all twelve runs pass with the same figures.

CI passed 8 of 8 steps on a clean clone of commit 640ed71 in 55 minutes.

Results
-------

=============================  ================  ================  ================  ================  ================
figure (SS, flow parasitics)   035g              036a              036b              036c              036d
=============================  ================  ================  ================  ================  ================
placed, end of the repair      -99.8 ps          -56.5 ps          -7.0 ps           -12.5 ps          +0.8 ps
placed, listing                -94.2 ps,         -49.1 ps,         -20.1 ps,         -13.1 ps,         none failing
                               1,772 ep,         576 ep,           13 ep,            19 ep,
                               TNS -76.3 ns      TNS -8.7 ns       TNS -0.09 ns      TNS -0.09 ns
after the tree, listing        -84.3 ps,         -85.2 ps,         -39.3 ps,         -57.4 ps (worst   +0.1 ps, none
                               1,487 ep,         1,108 ep,         59 ep,            slack)            failing, hold
                               TNS -56.5 ns      TNS -31.7 ns      TNS -0.83 ns                        +4.5 ps (trim
                                                                                                       in the step)
after a separate trim                                              -1.4 ps, 1 ep,    -6.7 ps, 4 ep,
                                                                   hold +2.8 ps      TNS -12.9 ps,
                                                                                     hold +4.7 ps
global route, after repair     -74.6 ps,                           -14.5 ps,         stopped in the    +6.9 ps, TNS 0,
and trim (route parasitics)    TNS -21.1 ns,                       TNS -103.7 ps,    hold repair       hold +4.9 ps,
                               hold +4.9 ps                        hold -2.4 ps,                       no overflow
                                                                   no overflow
=============================  ================  ================  ================  ================  ================

* 036a to 036b: the anchors alone. The n transmitter's 2,054 cells moved from a centroid at (190, 52) um,
  beside the s receiver, to (164, 333) um, beside its pins; the s transmitter's went to the south end. The
  n receiver's logic went to the middle of the spine, and its input registers still stand at the pins.
* 036a's tree step: the command grant's phase copy, which also served the n waiting queue, stood at the
  sequencer, and the n waiting queue's front register missed by 85.2 ps through it. 036c's fifth copy ends
  that family: none of its paths is among 036c's failing endpoints after the tree.
* The tree step's own trim found nothing in 036b and 036c: it ran on the parasitics from before the
  repair's legalization, which had moved the hold buffers up to 11 um. In a session of its own on the saved
  tree, after a fresh estimate, it removed 146 hold buffers on 114 link input paths in 036b and 156 on 118 in
  036c. Commit 83ba4c6 estimates again before the trim; 036d ran that in the step, and it removed 145 hold
  buffers on 104 link input paths there.
* 036c's floorplan check on the placed top: utilization 61.6% of the spine (20,530 of 33,312 um2, 117,929
  cells) against 52%, and link-registers failed: the w registers stood up to 35.0 um past the tile column
  (limit 15 um), since the design repair had put 237 repeaters into the w chains and 174 into the e chains.
  036d removes them before packing, and its registers pack within 4.9 (w) and 6.2 um (e) of the spine's
  edge; its floorplan check reads n 5.1, e 9.3, s 4.8 and w 8.0 um (link-registers PASS) and 61.6% of the
  spine (20,509 of 33,312 um2, 117,765 cells), and every item but utilization passes.
* 036b's global route: no overflow (24.49% of the resources). Its setup repair reached the 20 ps margin on
  every endpoint; the hold repair then added 898 and 260 buffers, the last ones on the s link's inputs, and
  the trim took 69 of them off 66 link input paths. The figures are those the step reports on its own
  parasitics; the placement-parasitics listing of the same database shows two failing endpoints, from the s
  link's skid stage into the region tables (-7.6 ps).

* 036c's global route: no overflow (24.51%). Its setup repair, which keeps 20 ps on every endpoint, worked
  last on the w link's outputs and ended at -16.6 ps on ``link_w_out_data[10]``, whose register stood 35 um
  past the tile column. Its hold repair then spent over 400 iterations on the position memory's write-data
  pins, which need about 50 ps of hold, and stood at -27.6 ps on ``u_home_pos/u_macro/wd_in[51]`` when it
  was stopped, 036d having met its targets. It wrote no database.
* 036d's global route: no overflow (24.31% of the resources, 1,307,278 um). Before repair it read -50.8 ps
  (TNS -12.6 ns) and hold -25.6 ps. The setup repair reached its 20 ps margin on every endpoint in 1,417 s;
  the hold repairs added 174 and 211 buffers; the trim took 18 off 17 link input paths. At the end of the
  step: setup +6.9 ps (TNS 0) and hold +4.9 ps, on the step's own parasitics. The incremental routes after
  the repairs and the trim wrote no congestion report. The floorplan check on its global-route database
  (``make check-top CHECK_ODB=5_1_grt.odb``): link-paths (only buffers between every link pin and its
  register), link-registers and both scan chains (11,662 flops each, 0 outside a chain) pass; utilization
  reads 65.1% of the spine (21,679 um2, 128,195 cells) with the tree's and the repairs' buffers.

Not done in this run: detailed route, ECO, finish and sign-off of 036d, and the checks that need a routed
top (flat timing, scan shift, four-state, idle power, the link pair margins). 036d's databases are kept
outside the repository; the committed files rebuild them.

The placed top of 036d is runs/036-emt_top-placed.png.
