Strathspey-EMT integration notes
================================

Strathspey-EMT is the edge-MLP force engine of the molecular-dynamics
accelerator. The chip arrays 64 copies of one square macro (``emt_top``),
8 x 8 by abutment, and each copy owns one column of the simulated volume.
Neighboring copies talk over four 64-bit credit links, one per edge, whose
pins meet pin to pin when the copies abut. Each copy takes its clock,
reset and scan signals from the chip, and the supply mesh of each copy
joins its neighbors' at the shared edges.

The figures come from run 027, the first layout at the 350 um outline
(run record *First layout at the locked outline*). The tile is signed off
there. The top is routed with no routing violation but is not signed off.
Its sign-off runs on run 027 took the layout and timing checks (run 028)
and DRC, LVS, equivalence and the gate-level bench (run 029). The timing
misses listed under Known limits are still open. The ECO stage's detailed
route stopped in every attempt, so the top's timing figures below are
those of the routed database before the ECO. Every figure names its
source.

Placement
---------

Every copy is placed R0 at a pitch of 350 um in both axes. Copy (c, r),
counted from 0 to 7 west to east and south to north, has its origin at
(350c, 350r) um, and the array covers 2,800 x 2,800 um. The east edge of
one copy meets the west edge of the next, and the north edge meets the
south edge of the copy above, with no gap between them.

Mirrored or rotated copies do not line up, because every edge holds its
inputs and outputs at different offsets. The abutment check (``make
abutment-check``) places the macro 2 x 2 at its own pitch, all R0, and
checks that each link pin lands on its partner and that the link wires and
the M8 and M9 straps join on the drawn layers. On run 027 (run 029) every
one of the 136 link pins of each shared edge lands on its partner, nothing
else touches, and all 121 M8 and 14 M9 straps continue across.

At the edge of the array a copy's outer link has no peer. The chip ties
that link's inputs low (``in_ready`` low keeps the copy from ever sending
there) or drives it from its own link logic, which then follows the link
protocol as a neighbor would. Commands reach the copies through such a link
at the array's edge.

Pins
----

The pins of run 027 are below, in um from the macro's south-west corner,
taken from the routed database as the sign-off run exported it. Each link
group runs ``valid``, ``head``, ``data[0]`` to ``data[63]``, ``credit`` and
``ready`` in order of rising offset.

======  =====  ==========================================  ===================  =====  ======
edge    layer  pins                                        offset (um)          in     out
======  =====  ==========================================  ===================  =====  ======
south   M5     ``link_s_in_*``                             158.220 to 171.084   68
south   M5     ``scan_in[17]`` to ``scan_in[0]``,          171.276 to 178.572   21     18
               ``rst_n``, ``clk``, ``scan_en``,
               ``scan_out[0]`` to ``scan_out[17]``
south   M5     ``link_s_out_*``                            178.764 to 191.628          68
north   M5     ``link_n_out_*``                            158.220 to 171.084          68
north   none   gap over the clock group                    171.276 to 178.572
north   M5     ``link_n_in_*``                             178.764 to 191.628   68
east    M6     ``link_e_in_*``                             170.640 to 174.928   68
east    M6     ``link_e_out_*``                            174.992 to 179.280          68
west    M6     ``link_w_out_*``                            170.640 to 174.928          68
west    M6     ``link_w_in_*``                             174.992 to 179.280   68
======  =====  ==========================================  ===================  =====  ======

South and north pins stand 0.192 um apart, four M5 tracks a pin, and east
and west pins 0.064 um apart on every M6 track. ``clk`` is at x = 174.924
um on the south edge. So each edge carries 136 link pins, 68 in each
direction, and the south edge also carries the 39 clock, reset and scan
pins. Each output stands at the same offset and layer as its partner input
on the opposite edge (``link_n_out_data[k]`` over ``link_s_in_data[k]``,
``link_e_out_data[k]`` opposite ``link_w_in_data[k]``). The project's
pin matching check finds all 272 pairs so in run 027's database (run 028). The supply pins are the M9 straps of the mesh (see
Power), and the LEF abstract adds the M8 straps.

Clock
-----

The macro has one clock pin, ``clk``, at mid-south on M5. It drives one
buffer beside the pin, about 4.5 fF with its wire at SS in run 027's
sign-off timing. The constraints drive every input, ``clk`` included, from a
BUFx2_ASAP7_75t_R, so the chip's tree should bring an edge at least as
sharp to each copy. Function runs at 937 ps (1.067 GHz) and scan shift at
10 ns (100 MHz) on the same pin and the same tree.

The insertion delay below is taken from ``clk`` to the clock pins of every
register, those inside the eight tiles included. It comes from the
project's clock hierarchy check on run 027 with the sign-off run's
extraction of both levels (run 028). The last row is the sign-off clocks check of
run 027: the link and reset registers' largest distance from the mean
arrival of the top's registers. Each arrival is the mean of its early and
late path.

===========================================  ========  ========  ========  =======
figure (ps), run 027                         SS        TT        FF        limit
===========================================  ========  ========  ========  =======
flat insertion, earliest register            528.7     392.7     315.7
flat insertion, latest register              774.8     567.8     460.7     600
flat skew over all 63,561 registers          246.1     175.1     145.0     100
mean arrival, top's 17,449 registers         685.0     507.2     405.7
mean arrival, tiles' 46,112 registers        590.1     438.3     352.5
eight tile clock pins, earliest to latest    256.5 to  194.2 to  159.1 to
                                             345.6     258.2     209.0
port registers, farthest from top's mean     28.9      31.9      33.4      46.85
===========================================  ========  ========  ========  =======

Run 027 misses the specification's clock budget. At SS the latest
register is 174.8 ps past the 600 ps limit and the skew is 146.1 ps over
the 100 ps limit, mostly because the eight tile clock pins lie 89.1 ps
apart against 20 ps and the top's registers arrive 94.9 ps after the tiles'
against 40 ps. The port registers stay within 46.85 ps (5% of the period)
of the top's mean arrival at every corner. Run 026 at the 400 um outline
read 616.8 ps and 119.7 ps at SS.

The chip's tree must balance the ``clk`` pins of the 64 copies. Copies are
identical, so equal pin arrivals give equal register clocks on both sides
of every shared edge, and the link budgets of the two sides then add up as
described under Port budgets. Any skew between the ``clk`` pins of two
abutted copies comes straight out of the margin of their links. A copy
whose clock is earlier than its neighbor's loses setup margin on the link
into it, and a copy whose clock is later loses hold margin. The window
below follows from the pair margins under Port budgets. It is an estimate
from each side's sign-off slacks of run 027, not a timing run of two copies
together, and each bound holds at the corner named.

===========================================  ===============================  ===============================
``clk`` pin of                               earlier by at most               later by at most
===========================================  ===============================  ===============================
a copy against its west neighbor             12.6 ps (SS, e to w setup)       142.9 ps (SS, w to e setup)
a copy against its south neighbor            89.6 ps (FF, s to n hold)        112.8 ps (FF, n to s hold)
===========================================  ===============================  ===============================

The 12.6 ps is the tightest of these bounds, so the chip's tree should
balance east-west neighbors first.

Port budgets
------------

The constraints of each mode are delivered with the views. Delays count
from the clock at the register nearest the mean clock arrival of the top's
own registers (``u_force_unit/u_scatter_add/read_stage_force[19]`` in
run 027, at 685.0 ps at SS), not from the ``clk`` pin. Setup uncertainty is
28 ps, hold uncertainty 10 ps, derates are 5% early and late (10% on the
SRAMs, which have a typical view only), and every output drives 5 fF.

=================================  =====  ===============  ===============  ===================================
ports                              mode   input max/min    output max/min   reason
=================================  =====  ===============  ===============  ===================================
``link_*``                         func   534 / 0 ps       534 / 0 ps       holds each copy's side of a link
                                                                            path to 375 ps
``rst_n``                          func   375 / 0 ps                        one register at mid-south behind
                                                                            the pin
``scan_en``                        func   held at 0                         scan shift off in function
``scan_in``, ``scan_out``          func   375 / 0 ps,      375 / 0 ps,      no functional value, so only hold
                                          no setup check   no setup check   is checked
``scan_en``, ``scan_in``           shift  5,000 / 0 ps                      half the 10 ns shift period
``scan_out``                       shift                   5,000 / 0 ps     half the 10 ns shift period
``link_*``, ``rst_n``              shift  375 / 0 ps       375 / 0 ps       the abutted copy's 375 ps, at 10 ns
=================================  =====  ===============  ===============  ===================================

A link path runs from a register in one copy to a register in the other,
so the output path of one copy and the input path of the other together
must fit the 909 ps left after setup uncertainty (*Strathspey-EMT
specification*, section *Link ports*). The 534 ps outside each link port
leaves 375 ps for the copy's own side, so two sides that both use their
375 ps still leave 159 ps, and a pair's margin is the output slack of one
side plus the input slack of the other plus 159 ps. Run 027 was signed off
with 375 ps outside the link ports, which left each side 534 ps. Its slacks
per link group are below, with the worst pair's margin, which on these
slacks is their sum less 159 ps.

================  ===============  ==============  ==========================  ================
link group        setup slack, SS  hold slack, FF  pair                        pair margin
================  ===============  ==============  ==========================  ================
``link_e_out``    47.7 ps          121.7 ps        e out to w in               12.6 ps setup,
                                                                               171.9 ps hold
``link_w_in``     66.2 ps          26.3 ps
``link_w_out``    142.0 ps         106.1 ps        w out to e in               142.9 ps setup,
                                                                               139.0 ps hold
``link_e_in``     117.8 ps         17.5 ps
``link_n_out``    311.8 ps         47.4 ps         n out to s in               291.7 ps setup,
                                                                               112.8 ps hold
``link_s_in``     120.2 ps         44.3 ps
``link_s_out``    373.3 ps         32.1 ps         s out to n in               328.7 ps setup,
                                                                               89.6 ps hold
``link_n_in``     88.6 ps          39.7 ps
``rst_n``         208.5 ps         26.6 ps
================  ===============  ==============  ==========================  ================

Every link port of run 027 meets 375 ps outside at SS, TT and FF. Held to
375 ps inside, it would miss at SS on every link input group and on the e
and w outputs, by up to 111.3 ps at ``link_e_out``. The pair margins take
each pin's own partner, so the worst pair need not hold either group's worst
pin. Both sides' reports take the same arrival at the reference register,
which therefore drops out of the sum. A hold margin is the sum of the two
hold slacks plus 10 ps, because each side takes off the hold uncertainty
that the pair takes once.

Reset
-----

``rst_n`` is synchronous, active low, and resets the whole copy. The clock
must run through it, and it must be held low for at least four cycles. The
pin passes a register at mid-south and then a second stage beside each tile
and the top's units, so the link logic acts from the third rising edge with
the pin low and every unit leaves reset on the same edge. The chip can
reset all copies together or one copy alone.

=======================================  =========================================================
port                                     from the third edge with ``rst_n`` low until ready rises
=======================================  =========================================================
``link_*_in_*`` (all four links)         ignored, so nothing is taken
``link_*_out_ready``                     0
``link_*_out_valid``, ``_head``,         0, so a neighbor holds no credits and sends nothing
``_data``, ``_credit``
=======================================  =========================================================

``link_*_out_ready`` rises on the fifth rising edge after the last edge
that samples ``rst_n`` low. When two abutted copies leave reset together,
each sends its first credit pulse on the eighth edge and can send its first
flit on the tenth. After a reset the weights, biases, cutoff, shifts and
column pitches are 0, so no pair is accepted until the chip configures the
copy again. The memories keep their contents, but nothing refers to them.

A neighbor that resets alone shows only as its ready falling. The copy
empties that link's queues and drops its packet in progress, which sets the
cut flag of its done packet when anything is dropped, clears its credits
towards the neighbor and grants eight credits again once both readies are
high and the flits it relayed before have left. Records and halo sums lost
in a cut packet are not sent again, so a copy that misses expected halo sums
stays in its drain and never sends done. The chip then resets the copies of
that timestep and runs it again. The exact cycle rules are in
*Strathspey-EMT interface*, sections *Links* and *Reset*.

Link protocol
-------------

Each edge has one channel in each direction. A flit is one cycle with
``valid`` high, carrying 64 bits of ``data`` and the ``head`` flag, which
marks a packet's header. A packet is a header followed by the payload flits
that the header counts. A receiver holds eight flits and returns one
``credit`` pulse per freed flit, and a sender spends a credit per flit and
holds none while either side's ``ready`` is low. After both readies rise
the receiver grants its eight credits in eight consecutive pulses.

The header gives the type, a hop count and a return hop count. A packet
that arrives with a hop count above zero is relayed to the opposite edge
with the count lowered, in 4 cycles from pin to pin when the output is
free. Only a packet that arrives with hop count 0 is delivered, except that
halo node packets are also stored by every copy that relays them. A reply
(halo sums, forces, done) goes back on the edge its request came in on,
over as many copies as the request crossed. Node records are moved into
the receiving copy's frame by the column pitch of their arrival edge.

A packet that a copy cannot take in its present phase moves into that
edge's waiting queue of eight flits and returns its credits, so the halo
sums and relayed packets behind it go on. Later commands, configuration and
node packets on that edge follow it there and keep their order, while halo
sums never wait in it. Flits that must wait beyond those eight stay in the
receiver's two-flit skid stage and then in the local queue with their
credits, and once eight flits are held there the channel stops, relayed
packets included. The chip's schedule therefore
sends a copy nothing beyond eight flits that its present phase cannot take.
Packet formats, the configuration registers, latencies and the order of
events are in *Strathspey-EMT interface*, sections *Links*, *Packet
header*, *Macro configuration registers*, *Timestep* and *Where requests
meet*.

Timestep schedule
-----------------

The chip drives each timestep with command packets to every copy. A command
to a copy k copies in from the array's edge leaves with hop count k - 1 and
a return hop count equal to it, so its reply comes back to the edge. A
command is taken only while the copy is idle and no node packet is in
progress on any of its links. A command or configuration packet that
arrives in another phase waits in its link's waiting queue, where halo sums
pass it, within the eight flits allowed under Link protocol.

====  ==================================================  ==================================================
step  packets                                             the chip waits for
====  ==================================================  ==================================================
1     configuration (tile registers 0 to 35, column       nothing, as it is taken only when idle (needed
      pitches at macro address 64)                        after every reset)
2     begin                                               the clear (a command 136 cycles or more after the
                                                          begin header at the pins meets an idle copy)
3     home node packets, in non-decreasing cell order,    every copy's loads taken
      up to 256 records in 16 cells
4     send with link mask e and w (1010), sources home    every copy's records sent and stored (links quiet)
      (00001) and record hop count h, 0 or 1
5     send with link mask n and s (0101), sources home,   every copy's records sent
      e and w (10101) and the same h
6     start, on the edge that is to receive done          done on that edge
7     readout, on the edge that is to receive the         the forces packet (its header 12 cycles after
      forces                                              readout's on an idle copy)
====  ==================================================  ==================================================

The east-west exchange comes first. A copy then forwards its e and w halo
regions on n and s along with its home records, so each copy also sees the
columns on its diagonals. The chip never forwards n or s records. A record
sent with hop count h is stored by h + 1 copies in a row. The chip chooses
h, 0 or 1, so that every home particle sees every particle of its positive
half-space within the cutoff (*Strathspey-EMT specification*, section
*Front end*).

Each halo region holds up to 128 records in two stacks, one for records
that arrive with return distance 0 and one for those from farther away, and
up to ten runs for n and s and four for e and w (*Strathspey-EMT
interface*, section *Halo runs*). With h = 1 this schedule gives an n or s
region at most five runs in each stack (the neighbor's home region, two
runs from each of its e and w regions, and the same again from the copy
beyond it) and an e or w region one run in each stack. With h = 0 it gives
three runs and one. A copy's own packets and the packets it relays
interleave on an output at packet boundaries, but they carry different
return distances, so the receiver stores them in different stacks and
neither breaks the other's runs.

The start packet carries no fields. Each copy counts, per edge, the
records it sent times (h + 1), which is the number of halo sums it expects
back on that edge, at most 65,535 per edge and timestep. After compute the
copy drains its n and s regions (one halo-sum packet per run, back over the
run's return distance), waits until every halo sum it expects on n and s
has been added, then drains e and w and waits for theirs. Halo sums of
forwarded records thus reach the e and w regions before those drain. Done
follows on start's edge, with the cut, overflow, run-table and unexpected
flags. The home forces are complete at done, and a readout returns them.

Scan
----

The macro has 18 full-scan chains of SDFH flops, stitched by location. The
shift uses the same ``clk`` pin at 100 MHz with ``scan_en`` high, and
``scan_en`` is 0 in function. The shift is simulated with ``rst_n`` high.
Each SDFH stage inverts, and every chain of run 027 has an even length, so
no chain inverts as a whole. The chain list written beside each level's
database (``scan_chains.txt``) gives every chain's flops in shift order. A
tile's two chains are the same in each of its eight copies.

==================  ===================  =====================================  ==============
chains              ports                flops each, run 027                    polarity
==================  ===================  =====================================  ==============
tile t, 0 to 7      ``scan_in[2t]``,     2,882 (``u_tile_t``'s two chains)      non-inverting
                    ``scan_in[2t+1]``
top                 ``scan_in[16]``,     8,720                                  non-inverting
                    ``scan_in[17]``
==================  ===================  =====================================  ==============

``scan_out[k]`` ends the chain that ``scan_in[k]`` starts. The top's chains
set the load time at 8,720 cycles, 87.2 us at 10 ns. In the shift mode
``scan_en``, the capture paths and the shift paths are all timed at 10 ns,
with ``scan_en`` and the scan ports at 5 ns outside the macro, so
``scan_en`` may change up to 5 ns after the clock edge but not before it.
Capture is timed at the shift clock only, not at speed. In run 027's
sign-off the worst shift setup slack is 3,511.9 ps at SS, at ``scan_en``,
and the hold slack of ``scan_en`` is 5.5 ps at FF. Flat timing, with the
tiles' netlists in place of their views, reads -31.5 ps of hold at FF from
``scan_en`` into the region tables' scan enables (run 028). The scan shift
simulation shifts all 18 chains intact on run 027's routed top (run 028).

Power
-----

The supply is fed on M9 under 16 um bumps on the chip's 50 um grid, 49 per
rail in each copy, VDD at (12.5 + 50i, 12.5 + 50j) um and VSS at (37.5 +
50i, 37.5 + 50j) um for i and j from 0 to 6. Because the side is seven bump
pitches, every copy lands on the same bumps. The M8 and M9 straps run to
the die edge, so abutted copies share one mesh.

========  ================================================================  ===========  ======================
layer     straps                                                            width (um)   pitch (um)
========  ================================================================  ===========  ======================
M9        VDD and VSS 25 um apart, die edge to die edge, the supply pins    1.6          50 per rail
M8        VDD and VSS alternating, die edge to die edge                     1.6          5.556 per rail
M7        one under each M9 strap, and pairs over the six force memories    0.544        50, and 4.256
M6        over the whole macro, landing on the tiles' M5 supply pins        0.288        5.4
M5        in the spine                                                      0.12         5.4
M1, M2    rails along the cell rows                                         0.018        0.54
========  ================================================================  ===========  ======================

The VDD straps on M9 are centred at x = 12.5 + 50i um and the VSS straps at
37.5 + 50i um, under the bump centres, from run 030's floorplan on. In run
027 they stood 0.8 um west of the bump centres, which still put each strap
under its bumps. The tile has its own M1 and M2 rails and
M5 straps, which are its supply pins.

Static IR drop is limited to 2.5% per rail, shared as 2.0% at the top and
0.5% inside the tile. The sign-off runs of run 027 give the figures below on
the workload's activity at TT, 0.7 V. Each SRAM counts with its workload
power from the kit's typical model plus the 1.5 mW estimate, which comes to
4.5 mW for a position memory and 7.4 mW for a force memory, and each tile
counts with the 12.62 mW of its own run. The whole copy draws 173.9 mW, so
the figures are estimates until real memories replace the stand-ins.

=======  =========================  ================================  ======
rail     top (limit 2.0%)           tile (limit 0.5%)                 total
=======  =========================  ================================  ======
VDD      1.66%, 11.6 mV             0.18%, 1.29 mV                    1.84%
VSS      1.35%, 9.48 mV             0.18%, 1.29 mV                    1.53%
=======  =========================  ================================  ======

The top's run feeds each rail along the full length of its seven M9
straps, as the sign-off command does over a block's pins, and not at the
49 bump sites, so the top's figure is optimistic for a bump feed. No IR run
at the bumps exists yet.

Hand-off views
--------------

``make handoff`` writes the views of the routed macro, checks each and
writes a manifest. It takes the layout, both levels' netlists, the tile's
Liberty views and each level's sign-off extraction. The run and its
sign-off output are make variables (``HANDOFF_RUN``,
``HANDOFF_TOP_SIGNOFF``, ``HANDOFF_TILE_SIGNOFF``), and the extraction must
be that of the same layout. The views of run 027 were built and checked
in run 029.

=================================  ============================================================================
view                               how it is made
=================================  ============================================================================
``emt_top.gds``                    the flow's final GDS, which merges the tile's layout into every copy. The
                                   SRAMs are empty cells, because the kit ships no layout for its stand-in
                                   memories, and the chip build merges their layouts in.
``emt_top.lef``                    an abstract of the routed database, with VDD and VSS as the M8 and M9
                                   straps and M1 to M7 obstructed over the whole outline. The pin matching
                                   check reads it back.
``emt_top_slow.lib``,              a timing model of the flat netlist (the top with the tile's netlist in every
``_typical.lib``, ``_fast.lib``    copy) with each level's extraction at SS, TT and FF, under the flow's
                                   constraints, which keep the scan arcs. Clock-to-output tables are timed
                                   again on the netlist at each load, and every arc is checked against the
                                   netlist within 10 ps (1,748 arcs a corner, run 029).
``netlist/``                       the flow's final netlists of the top and the tile
``spef/``                          sign-off's extraction of each level at SS, TT and FF, the same at every
                                   corner because the kit has one set of extraction rules
``sdc/``                           constraints in function and shift, read back as the flow's own in that
                                   mode, with the reference register of the port budgets for the layout
``emt_top_pins.csv``               the pin map from the LEF: each pin's edge, layer, offset, width and partner
``manifest.txt``, ``SHA256SUMS``   checksums, run, commit, each step's verdict and the notes
=================================  ============================================================================

A consistency check compares the ports of the LEF, the three Liberty
models, the netlist and the pin map. The scan chain lists are not among
the views, so they are taken from beside the databases (see Scan).

Known limits
------------

Each miss of the top stands in the sign-off pending list under its name
with its figure. For run 027 they are these.

======================  ============================================================================
pending item            run 027
======================  ============================================================================
``emt_top:slack``       setup -42.6 ps at SS on 326 endpoints (worst from ``u_link_w/flit_data[14]``
                        into the w link's receive buffer), hold -5.7, -16.6 and -24.1 ps at SS, TT
                        and FF inside the macro, while every port meets its budget
``emt_top:electrical``  102 pins over the 0.32 ns slew limit at SS, worst 0.443 ns
``emt_top:clocks``      13 register clock pins over 60 ps of clock slew at TT, worst 77.3 ps
``clock_hierarchy``     every item of the clock budget missed at SS (see Clock)
``flat_timing``         func setup -43.3 ps at SS, hold -24.1 ps at FF, shift hold -31.5 ps at FF
======================  ============================================================================

The ECO stage has not run to its end. DRC, LVS, the gate-level runs, the
abutment check and the hand-off views pass on run 027's top (run 029), and
so do the utilization, link register, scan shift, four-state and idle
power checks (run 028). The models' earliest clock-to-output on the scan
outputs is up to 31.2 ps later than the routed netlist's at SS, so a
neighbour's scan input should keep that much hold margin.

Other limits that the chip team should know of:

* The SRAMs are the kit's stand-in models with a typical view only. Their
  timing takes a 10% derate, and their power and layouts are placeholders.
* The Liberty models hold the latest clock-to-output only. A hold check on
  a neighbor's input read from the models alone is therefore optimistic by
  the early and late difference of the output path, so hold between copies
  is best taken from the per-port figures above.
* No bench runs two copies leaving reset together, so the first credit on
  the eighth edge and the first flit on the tenth are not checked in
  simulation (*Strathspey-EMT specification*, section *Reset*).
