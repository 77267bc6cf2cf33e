Strathspey-EMT design review
============================

The plan was reviewed against the requirements before design work. Each
finding was shown with a concrete failing case worked through the plan, and
the plan was fixed for every one of them. DR-01 to DR-12 come from that
review. RC-1 to RC-5 are the cases of a second review, each settled by a
change that now stands in *Strathspey-EMT interface*.

A high finding gives wrong forces, a deadlock or a missed target. A medium
finding costs throughput or margin. Runs of the top bench are named by their
plusargs (``+test=dense``), runs of the tile bench as tile ``+test=...``,
the Murphi models by name, and flow runs by their number in the run table.
A cover that has not run yet, or that misses its figure, says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 31 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - The tile's root clock gate closes right after the tile sends its home
       sum, while the credits for its last results are still coming back.
       They reach a stopped counter and are lost. After a few timesteps the
       tile has no credits, its FIFO fills, hold stays high and the macro
       stops.
     - high
     - The gate also waits for every pipeline valid bit and all eight
       credits, and stays open in reset. The broadcast input register, the
       hold output and the credit counter run on the ungated clock.
     - ``+test=timesteps`` (eight or more timesteps with idle gaps),
       ``+test=idle``, tile ``+test=credits`` (credits withheld for hundreds
       of cycles and returned after the tile went idle), and the tile's
       assertions that it never holds more than eight credits or sends
       without one, in every run
   * - DR-02
     - The link data registers were gated from the registered valid bit.
       The header that ends a quiet period arrives while the gate is still
       shut, the first flit captured is payload, and weight bytes are
       decoded as a header.
     - high
     - The four link input registers are never gated.
     - ``+test=idle`` (a packet on every link as the first flit after a long
       idle window)
   * - DR-03
     - Copy A holds particle a and its north neighbor B holds b, and each
       sees the other's particle as a halo record. Both compute the pair and
       both return a reaction, so a gets twice the force and b twice the
       reaction.
     - high
     - A pair is kept only when (dy, dx, dz) of neighbor minus home is
       positive in that order. Both copies evaluate the same exact
       differences with opposite signs, so exactly one keeps the pair.
       Receivers translate records into their own frame and mark a
       coordinate out of range as invalid.
     - ``+test=boundary`` (pairs across the n and e boundaries with the
       neighbors modelled as copies, and two home particles in one cell),
       tile ``+test=pairs`` (ties on every axis, coincident and self pairs,
       invalid coordinates)
   * - DR-04
     - At C = 2 a reaction leaves about 40 cycles after its edge's first
       pass. Four reserved result slots allow only four edges in flight, one
       edge per 11 cycles instead of 9, and the home sum had no slot.
     - high
     - Eight result credits, reserved when an edge leaves the FIFO, with
       one kept for the home sum, so the tile needs no result queue. The
       specification derives the latency (42 cycles from the first pass)
       and the credit return that keeps full rate (17 cycles at C = 2).
     - tile ``+test=dense`` (9.00 cycles per edge with the FIFO full), and
       ``+test=dense`` on the workload of *Strathspey-EMT specification*,
       section *Verification*, which misses the goal of 870 (figure in the
       sign-off pending list)
   * - DR-05
     - One side of a link resets alone. The peer resumes mid-packet after
       the fresh grant. A peer idle through the reset adds the new grant to
       its old credits and holds 16 for 8 slots. The reset side restarts with
       no credits and the peer never grants again. A reset skewed by one
       cycle loses the grant.
     - high
     - A ready level per direction, low in reset. A sender clears its
       credits while either ready is low, a receiver grants its whole buffer
       once both are high, and a cut packet is dropped up to the next header.
     - ``+test=reset`` (each neighbor reset alone in mid-packet, both
       directions, and an access in the first cycle allowed after it),
       the Murphi model ``link_protocol``, the bench's check that the macro
       never returns more than eight credits, and the link's assertions on
       its credit counts
   * - DR-06
     - Tile 5 sends its last reaction, for halo word n[0], one cycle before
       its home sum. All tiles look idle one cycle later, the drain reads
       n[0] the cycle after, and the reaction is written after that, so the
       owner gets an incomplete sum.
     - high
     - The compute phase ends only when the scatter-add has written the
       home sums (final form in RC-1).
     - ``+test=timesteps`` (a last reaction that targets the first halo word
       drained)
   * - DR-07
     - A 269 um side puts successive copies at offsets of 0, 19 and 38 um
       against the 50 um bump grid. Identical copies cannot all land on the
       chip's bumps, and the IR result holds for one alignment only.
     - high
     - The side is a whole number of bump pitches, now 400 um (eight), with
       the bumps of each rail at the same place in every copy.
     - flow runs 005, 006 and 010 with the floorplan check
       (``scripts/floorplan_check.tcl``) on the outline and the pins, and
       the top's static IR run on those bumps, which has not run yet
   * - DR-08
     - 4,000 um2 of synthesized cells in a 104 x 65 um tile is already 59%
       before scan, the clock tree, hold buffers and repair, which add 8 to
       24% on this kit. The routed tile lands at 64 to 79% against 60%, and a
       spine sized the same way misses 52%.
     - high
     - Tiles are sized for routed area (134.784 x 84.24 um from 5,544 um2
       at synthesis) and cells are counted as placed. The spine follows from
       the square outline. At 350 um the placed top filled 58.8% of its
       spine, so the side went to 400 um, where it fills about 31%.
     - flow runs 004 and 007 (tile, 47.4% placed and 53.0% after global
       route) and 006 and 009 (top, 31.4% and 30.4% placed), with
       utilization measured by ``scripts/floorplan_check.tcl``, and the same
       check on the routed tile and top, which has not run yet
   * - DR-09
     - A cell of 20 particles splits into groups of 8, 8 and 4 that each
       broadcast the same cells, which gives 6.7 pairs per cycle, and each
       explicit home load costs a broadcast cycle.
     - medium
     - Groups run across cell boundaries, and each tile captures its next
       home particle from the broadcast.
     - ``+test=sparse`` (pairs per kcycle, with cell sizes that are not
       multiples of eight, 7,870 against the goal of 7,800)
   * - DR-10
     - At C = 3 the tiles make 8 results per 7 cycles against one
       scatter-add update per cycle, and the slot table has no spare slot.
     - medium
     - C = 3 is allowed only with a second scatter-add lane and a new slot
       table. C = 2 is built, and the specification records the choice
       with the cell counts.
     - flow runs 001 to 004 and 007, which record the tile's cell count at
       synthesis and placement
   * - DR-11
     - A local halo-sum packet drains at one word per 9 cycles behind tile
       results and holds the receive buffer, so a relayed packet behind it
       waits about 1,150 cycles. Node records from n and s both wrote one
       single-port memory.
     - medium
     - Relayed packets go from the input register straight to the opposite
       output. Halo sums from the links take priority at the scatter-add.
       Opposite links store into different position memories.
     - ``+test=relay`` (the 4-cycle bound while the scatter-add is busy and
       the opposite link stores node records), the Murphi model
       ``link_protocol``
   * - DR-12
     - 937 ps less uncertainty and data derate leaves 864 ps. After the LVT
       scan flop, the clock derate and the skew, a stage planned with 780 ps
       of logic fails by 45 to 130 ps.
     - medium
     - Stages are designed for about 690 ps of logic inside a tile and
       600 ps across the tile boundary.
     - flow run 001 (tile at -237 ps, which led to the weight select a
       cycle ahead and carry-save products), runs 004 and 007 (tile met at
       SS when placed) and run 010 (top at -2.4 ps, within 47 ps), all with
       ideal clocks; flat timing across the boundary has not run yet
   * - RC-1
     - The last group loads only tile 0, while tile 7 still holds queued
       edges of the group before. Once tile 0's home sum is written the
       compute phase ends, and the drain reads halo words that tile 7's
       reactions have not reached yet.
     - high
     - The compute phase ends when one home sum has been written for every
       home particle. A tile's results keep their order through the arbiter
       and the scatter-add, so every reaction is written before.
     - ``+test=timesteps`` (last group on tile 0 while tile 7 has queued
       edges)
   * - RC-2
     - A halo record sent with hop count 1 is stored by the neighbor and by
       the copy beyond. The far copy's halo sums leave with hop count 0 and
       stop at the neighbor, which adds them into its own region. A relayed
       readout likewise replies only one copy back.
     - high
     - The header carries a return hop count, set by the originator and
       never changed by relays. A reply travels the return hop count minus
       the hop count on arrival, and each halo run keeps that distance.
     - ``+test=relay`` (relayed packets of every type with hop counts 1 to
       3, and replies that travel back two copies), the Murphi model
       ``link_protocol``
   * - RC-3
     - Particle a in one copy and particle b in the copy to its north-east
       lie within the cutoff. Halos travel only to the four edge neighbors,
       so neither copy sees the other's particle and the pair is never
       computed.
     - high
     - Copies forward their e and w halo regions on n and s. Halo sums of
       forwarded records return to the forwarding copy's e or w region, and
       the drain sends n and s first, waits for their expected sums, and
       then sends e and w.
     - ``+test=boundary`` (diagonal records that the north neighbor
       forwards from its e and w regions, with their halo sums returned to
       those regions)
   * - RC-4
     - A copy resets while its neighbor is sending it a configuration
       packet. After the new grant the neighbor resumes with the rest of the
       payload, the copy takes the first flit as a header, and a weight word
       whose low bits form a valid type is decoded as a packet.
     - high
     - Every link carries a head flag in each direction (68 pins each way).
       A receiver discards flits up to the next flit with the flag set.
     - ``+test=reset`` (cut packets and stray payload flits, recovered at
       the next header), the Murphi model ``link_protocol``
   * - RC-5
     - A copy sends done once its own drain has left, while the halo sums
       that its neighbors return for its records are still on the way. A
       readout right after done returns forces without them.
     - high
     - Done is sent only after every halo sum expected on all four edges
       has been added, counted per edge as the records sent times (hop
       count + 1).
     - ``+test=done_wait`` (a neighbor that returns its halo sums late)

Closure findings
----------------

The rows below are the findings of the closure at the locked outline, each
from a flow or sign-off run of the top (run 026 at 400 um, run 027 at
350 um), with the fix that was made at its cause and the run that closes
it, or its open figure. A class that stays open after three attempts keeps
its best figure and what limits it, here and in the sign-off pending list.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 31 22

   * - id
     - finding
     - severity
     - fix
     - closed by, or open figure
   * - CL-01
     - Setup at the top missed by 32.0 ps on 374 endpoints in run 026,
       worst the e link receiver's read pointer into the region tables'
       run fields through an 80-load placement buffer.
     - high
     - The receiver decodes the head flit's low fields from a one-hot read
       select (assertion ``a_read_select_one_hot``), and the ECO stage
       repairs slew and setup on the routed wires.
     - open: setup -30.1 ps at SS on 79 endpoints on run 031's routed
       top (sign-off), worst from the scatter-add's near stage register
       through an AND2x2 driving 28.5 fF of routed wire. Run 030 had
       found the cause of run 027's -42.6 ps (design repair buffers left
       up to 80 um behind the w link registers) and takes such buffers
       out before legalization. The ECO stage met setup at +10.7 ps in
       its own timing on run 031 in run 032, and sign-off passed slack on
       that try, but its layout had shorts from a fault in the held-wire
       route and was discarded; the fixed stage has not finished
   * - CL-02
     - 9,566 hold buffers after the top's tree and 2,725 more at global
       route in run 026, three quarters of them on scan inputs only for the
       15 ps margin, and w link inputs 11.6 ps short of hold at FF.
     - medium
     - Scan inputs are repaired to a 5 ps margin in a second pass, flow-mode
       link inputs get 20 ps more hold than sign-off charges, and the ECO
       stage repairs the last misses on the routed wires.
     - open: hold -10.8 ps at FF on 10 endpoints on run 031 (sign-off),
       worst a force queue 3 register's QN into a scan input. Run 030's
       top, with the trunk and the unit gates parted at its centre node,
       takes 1,837 functional and 476 scan-input hold buffers after the
       tree and 2,173 in all after global route (run 026: 9,566, then
       2,725 more). The ECO stage adds 94 (run 032, first round) and met
       hold at +4.3 ps at FF after its second round on the discarded try
   * - CL-03
     - Clock at SS in run 026: flat insertion 616.8 ps (600), flat skew
       119.7 ps (100), tile tree 311.1 ps (300), top registers 47.0 ps
       after the tiles (40).
     - medium
     - Run 027 capped the leaf clusters and shortened the trunk with
       the outline. Run 027's record studied hanging the tiles from the
       trunk, and run 028's record traces the tile pins' spread to the
       unit gates' delay buffers on the tiles' leaves and balances the
       pins in a study.
     - open after three attempts: run 027 at SS reads 774.8 ps
       insertion, 246.1 ps skew, tile pins 89.1 ps apart and the top
       94.9 ps after the tiles (clock hierarchy check, run 028);
       an own trunk and H to the tile pins with the unit gates on the
       trunk reached 579.9 ps insertion, 102.3 ps skew and 0.8 ps pin
       spread at CTS in a study on run 027's placement (run 029). Run
       030 builds it with the force and dispatch gates' nested gates on
       small trees of their own, and the rebuilt tile (tree 227.8 ps,
       skew 27.5 ps at SS at its sign-off): at global route the flow
       estimates 498.1 ps insertion, 85.3 ps flat skew, tile pins at
       222.2 ps and 5.6 ps apart and the top 11.4 ps after the tiles,
       every item within budget; routed in run 031, where the clock
       hierarchy check has not yet run
   * - CL-04
     - 113 pins over the slew limit at SS (worst 0.479 ns) and 134 register
       clock pins of one force queue over 60 ps at TT in run 026.
     - medium
     - Leaf clusters of at most 12 registers within 30 um. The ECO stage
       repairs data slews with the routed load and moves the sinks of a
       clock leaf over 62 ps at SS onto a buffer of their own.
     - open: run 031 has 82 pins over the limit at SS (worst 379.3 ps)
       and 39 clock pins over 60 ps at TT (up to 133.3 ps, one leaf of
       force queue 6), against 113 and 134 in run 026 (sign-off). The
       ECO stage split seven leaves and added 80 slew buffers in run 032,
       and sign-off passed electrical and clocks on its discarded try
   * - CL-05
     - Flat timing across the hierarchy in run 026: func setup -38.2 ps at
       SS at the w link output, hold -29.5 ps at SS and -27.3 ps at FF at
       the w link inputs.
     - medium
     - Link outputs straight from a register (CL-11), link inputs with the
       flow-mode hold margin, and the ECO stage.
     - open: flat timing on run 027 (run 028) reads func setup -43.3 ps
       at SS, hold -8.1 ps at SS and -24.1 ps at FF, and shift hold
       -31.5 ps at FF at scan_en into the region tables' scan enables
   * - CL-06
     - The tile's scan_out clock-to-output arcs in its views were up to
       50.8 ps off the routed netlist at SS.
     - low
     - The cause was in the view arcs check, which read each output's
       table without the pin's own capacitance.
     - run 027: all 488 arcs within 4.4 ps at SS, TT and FF
   * - CL-07
     - Idle power gave no figure on run 026: the gate-level workload ended
       before the idle window that the RTL run printed.
     - low
     - The windows come from the gate-level run's own markers.
     - run 027 (run 028): 6.32% of sustained at TT, pass
   * - CL-08
     - The ECO stage had never run to its end.
     - high
     - The stage extracts in a session of its own (the extraction drops the
       router's patch wires, which left 1.4 million violations in the
       ECO's first route) and bars the flow's don't-use cells. Its route
       takes only the changed nets, in a session of its own with every
       other wire near their guides held as special wiring, and a second
       round repairs on the first round's extraction.
     - open: the incremental route stopped with DRT-1231 in three
       attempts (run 029), and a route of the whole die takes about five
       hours (run 031). The held-wire route routed run 031's changes in
       17 and 4 minutes (run 032), but held only each wire's last shape
       through a fault in the script, so that layout had 190 shorts at
       LVS; with the fault fixed, the stage had not finished at the end of
       run 032
   * - CL-09
     - The top's DRC had no verdict on run 026.
     - medium
     - The top's sign-off runs alone.
     - run 029: on run 027's top, run alone for 87 minutes at 4
       threads, the deck finds nothing in the command's sample of 245
       of 1,225 windows, and lvs finds nothing; the only failing item of
       each was its pending row, now removed
   * - CL-10
     - The n and s link registers stood 278.6 and 119.5 um from their pins
       in run 026.
     - medium
     - A placement script deals the n and s chains to the ten rows at the
       spine's ends after global placement, like the e and w registers at
       the spine's edge.
     - run 027 routed: n 5.1 and s 4.8 um from their pins, e 10.1 and
       w 10.2 um past the tile column's depth, about 135 um from their
       pins, floorplan check PASS (run 028)
   * - CL-11
     - Each link output pin was driven from a scan flop's QN through an
       inverter in run 026.
     - medium
     - Output registers store the complement, with the inverter on the D
       side, so that QN drives the pin through buffers alone.
     - run 027 (commit 1f94463): scan shift (18 chains) and four-state
       (18 outputs) pass on the routed top (run 028), and sign-off's
       equivalence, RTL match and gate-level bench pass on it (run 029)
   * - CL-12
     - A neighbor's reset inside a node packet hung the copy: its dispatch
       waited for the rest of the packet and took no command after it.
     - high
     - A dispatch leaves its packet when its link stops being live.
     - the 2 x 2 array bench (``make array-bench``, in CI) since commit
       09c6c1d
   * - CL-13
     - A readout (or any command, configuration or node packet) that
       arrives during compute waits at the head of its link's local queue,
       the halo sums behind it fill the link's eight flits, and the copy
       waits in its drain for exactly those sums, so it never sends done.
     - high
     - Each link has an eight-flit waiting queue outside the credit
       window. A packet that its phase cannot take moves there, later
       packets of those classes follow it, and halo sums pass it.
     - ``+test=done_wait`` (a readout ahead of the w sums, then a
       configuration, a home node and a halo node packet ahead of sums) and
       ``+test=config`` (flit 17 taken before done, flit 18 after: eight
       flits in the waiting queue, two in the skid stage and eight in the
       receive buffer); both
       failed on the design before the change (no done after 60,000
       cycles); the link model in ``make model``
   * - CL-14
     - With record hop count 1 the documented schedule gives an n or s
       region more than four runs (the neighbor's forwarded e and w runs
       and the relayed copy's packets, interleaved packet by packet on the
       link), so records are dropped and their owners never send done.
     - high
     - Each halo region fills stack 0 (return distance 0) upward and stack
       1 downward and extends the last run of the packet's own stack; n and
       s hold ten runs and e and w four, and the record hop count is 0 or
       1. Forwarded records carry their region index, 128 + i in stack 1.
     - ``+test=boundary`` (the schedule with h = 1, own and relayed
       packets mixed at random) and ``+test=timesteps`` (eleven runs on n,
       five on w); both failed before the change (run-table flag, a
       forwarded base of 8 for 128); ``make proofs`` for both stacks
   * - CL-15
     - A halo-sum word index of 512 or more wrapped to the start of its
       region and was added there.
     - high
     - The dispatch keeps the index in 10 bits and discards 256 and more.
     - ``+test=same_particle`` (base 255 count 300 into home; bases 120,
       253 and 255 into a halo region), which changed 43 home words before
       the change
   * - CL-16
     - The valid, credit and ready inputs of every link passed a reset gate
       before their flops (12 of 272 link pins), and the floorplan check
       walked through any cell, so it could not fail on it.
     - medium
     - The three registers take their pins with no reset; every use is
       masked by live. The floorplan check and a netlist check pass only
       buffers between a link pin and its register.
     - ``make link-ports`` in CI (12 gated bits on the earlier RTL, its
       own bad cases fail); the floorplan check on the next layout
   * - CL-17
     - Sign-off gave each link port 375 ps outside, so each copy could
       spend 534 ps inside, and two abutted copies 1,068 ps across a link
       against 909 ps.
     - high
     - Link ports take 534 ps outside in function and in the flow, so
       sign-off holds each copy to 375 ps inside.
     - sign-off's slack check on the next routed top; not yet run
   * - CL-18
     - The dense rate was measured on a workload built so that every tile
       takes the same edges; on particles spread through their cells the
       rate is far lower.
     - medium
     - None in the design; the specification's *Verification* section
       states the workload, and the miss is listed.
     - ``+test=dense``: 593 edges per kcycle against 870 (listed in
       signoff/pending)
