Strathspey-EMT specification
============================

Strathspey-EMT computes the pair forces of one column of the simulated
volume for the molecular-dynamics accelerator. It is a square macro, 350 um
on a side, that the chip arrays 8 x 8 by abutment. It runs on one clock at
1.067 GHz (937 ps) and is built on ASAP7.

The macro has two levels. Eight copies of one logic-only tile (``emt_tile``)
stand in two columns of four beside a central spine, and the spine holds the
top level (``emt_top``) with the feeder, the nine SRAMs, the scatter-add and
the four links. Each tile holds one home particle at a time and tests every
neighbor record that the feeder broadcasts against it. An accepted pair (an
edge) goes through an 8-8-8-1 INT8 MLP whose output scales the displacement
into a force. The tile keeps the home particle's sum and returns the
reaction for the neighbor, which the top adds into its force memories.

What is seen at the ports, the packet formats and the arithmetic are given
in *Strathspey-EMT interface*. This document explains how the design works
and derives its sizes and margins.

Data flow
---------

A timestep starts with the records. Home records arrive on the links and are
stored in ``u_home_pos`` in cell order along the column. Send commands make
every copy pass its home records to its neighbors, and then pass its e and w
halo records on to its n and s neighbors. The receivers store them in their
halo regions. Each record is moved into the receiving copy's frame on
arrival by adding the column pitch of its edge, so every copy works in its
own coordinates.

The start command begins the compute phase. The feeder takes the home
particles eight at a time, one per tile, and broadcasts every record of the
cells around the group, one record per cycle, to all eight tiles. So the
macro tests eight pairs per cycle. Each tile forms the exact differences and
r-squared, keeps a pair that lies inside the cutoff and on the positive side
of its home particle, and queues it as an edge. The MLP array takes one edge
per frame of 9 cycles, so the macro finishes eight edges per 9 cycles.

Each edge yields a 63-bit force. The tile adds it to its home sum and sends
the negated force, the reaction, to the top. At the end of its group it
sends the home sum as well. The top's scatter-add adds every result into the
home or halo force memory, one update per cycle, in wrapping 21-bit
arithmetic, so the sums do not depend on arrival order.

When every home sum has been written, the top drains the halo sums back to
the copies that own those particles, waits for the halo sums that its
neighbors return for its own records, and then reports done. The home forces
are then complete and can be read out.

Main figures
------------

=====================================  ===============================================
quantity                               figure
=====================================  ===============================================
clock                                  1.067 GHz, 937 ps
home particles                         up to 256 in up to 16 cells
halo regions                           n, e, s, w, 128 records each
halo runs                              10 each in n and s, 4 each in e and w
pairs tested                           8 per cycle
``ARRAY_COLUMNS`` (C)                  2, accepted range 1 to 3
frame F                                9 cycles at C = 2
edges finished                         8 per 9 cycles
edge FIFO                              16 entries per tile, hold from 6
result credits                         8 per tile
link receive buffer                    8 flits per channel
link skid stage                        2 flits per channel
link waiting queue                     8 flits per channel
relay                                  4 cycles per copy, pin to pin
position memories                      3 of 256 x 64, single port
force memories                         6 of 128 x 64, one read and one write port
scan chains                            18
macro outline                          350 x 350 um
tile outline                           125.712 x 79.92 um
flops in the top                       22,132, from the RTL
cells at synthesis                     36,282 per tile, 72,579 in the top (run 026)
cells as routed                        about 454,000 (run 026)
=====================================  ===============================================

Rates and array width
---------------------

The MLP array has 8 rows and C columns. Each cycle it starts one pass, which
computes C neurons of one layer for one edge. A hidden layer of 8 neurons
needs P = ceil(8/C) passes and the output neuron needs one, so an edge takes
a frame of F = 2P + 1 cycles.

=====  ====  ====  ==================  ======================
C      P     F     macro edges/kcycle  tile results per cycle
=====  ====  ====  ==================  ======================
1      8     17    471                 0.47
2      4     9     889                 0.89
3      3     7     1,143               1.14
=====  ====  ====  ==================  ======================

The last column is the load that eight tiles put on the scatter-add, which
takes one update per cycle. At C = 2 that leaves 11% of its cycles for home
sums and for halo sums arriving from the links. At C = 3 the tiles would
make more results than one lane can add, so C = 3 needs a second
scatter-add lane on the other banks and a new slot table, and it is not
designed here.

The design came out much larger than the plan's estimate of 233,000 cells,
and mostly for reasons other than the array. At C = 2 the tile synthesizes
to about 36,000 cells (36,282 in run 026). The top synthesized to 72,579
cells of its own in run 026, where the first estimate of 17,000 left out
the 17,408 flops of its storage, and its size limit of 73,000 cells at
synthesis was set from that count. The link waiting queues and the halo run
tables with ten runs on n and s came after run 026. A count of the RTL of
commit 4bc5bb3 (Yosys coarse synthesis, with the link buffers mapped to
flops and the tiles and SRAMs as black boxes) gives the top 22,132 flops: 5,424 in the
force unit, most of them in its eight result buffers, 5,161 in the region
tables, most of them in the cell tables of the 28 halo runs, 1,342 in each
of the four links, 555 in each link's waiting queue and 1,249 in the
feeder. The waiting queues hold 2,220 of these, and the ten-run tables hold
about 2,200 more than tables of four runs per region did, with about 430
more in the feeder's run lanes. Since then each link's receiver has a
front register of 74 flops and a skid stage of 146, and the sequencer six
more phase registers; each result buffer still holds eight entries of 74
flops, six in its body and two in its output stage. The synthesized cell count of the
present RTL is given in the README. Once routed, with scan, the clock trees, hold
buffers, repair and taps, the macro of run 026 holds about 454,000 cells (8
x 43,344 + 106,907), fill and decap aside.

No choice of C brings the macro near 233,000. C = 1 saves about 5,000
cells per tile and still leaves about 310,000, while it gives only 471
edges per kcycle, about half the dense goal under Verification. C = 3 needs
the second scatter-add lane. So C stays at 2.

Tile
----

Front end
~~~~~~~~~

The broadcast word enters the tile's input register, and the pair test
takes two more stages before the edge FIFO.

The first stage forms dx, dy and dz as exact 17-bit differences, flags a
coordinate of -32768 and applies the half-space rule. Only a candidate pair
or a switch word moves on. The second stage squares the three differences
and reduces all their partial products to one carry-save pair. Each square
uses the radix-4 Booth digits of its difference (*Booth Recoding*, section
*Radix-4 Booth Recoding*, and *Booth Encoding*, section *Booth-2 or
"Modified Booth"*). Since multiplier and multiplicand are the same number,
the row of digit i can be rearranged to span only bits 2i to 4i + 2, so
rows that do not overlap share one tree row. The three squares then pack
into 18 rows plus one sign constant, which replaces the sign extension of
every row (*Booth Recoding*, section *Sign Extension Tricks*), and one tree
of 3:2 compressors reduces them (*Shifters and Multipliers*, section
*Wallace Tree Multiplier*).

The cutoff test is made on the way into the FIFO. We compare the
carry-save pair with ``cutoff_sq`` directly, by adding the cutoff's two's
complement as a third row and looking only at the top bits, so the compare
does not wait for a carry-propagate adder. In parallel the pair is added to
the exact r-squared, which is rounded at once to the feature R8(r2, s_r2).
The FIFO stores that byte instead of 34 bits. A square is below 2^32, so
r-squared fits in 34 bits and is exact. The accept decision arrives late in
the cycle, so it moves only the FIFO's write pointer and count, one cycle
later. A record on the tile's pins in cycle j is at the FIFO head in cycle
j + 4.

The half-space rule keeps a pair only when (dy, dx, dz) of neighbor minus
home is positive in that order of comparison. Two copies that see one pair
across a column boundary compute the same exact differences with opposite
signs, so exactly one of them keeps it. The chip's schedule must deliver,
for every home particle, every particle of its positive half-space within
the cutoff.

Edge FIFO and hold
~~~~~~~~~~~~~~~~~~

Accepted edges wait in the edge FIFO in front of the features. An entry has
87 bits: dx, dy and dz, the r-squared feature, the two embedding bytes, the
particle id and two flags for switch words. Each entry loads through its own
clock gate, which opens only for a write to that entry, so the storage needs
no hold multiplexer.

The FIFO stalls the whole broadcast through ``hold``, and it must never
overflow, so its depth follows from the hold round trip. The table counts
the clock edges from the edge k at which a tile's hold register rises, which
it does because the FIFO held 6 entries in the cycle before.

=====  =======================================================
edge   event
=====  =======================================================
k      tile hold register rises
k+1    row OR register in the spine
k+2    centre OR register (``feed_hold``)
k+3    feeder's hold register rises, and the issue register takes its
       last word
k+4    centre broadcast register
k+5    row broadcast register, last word on the tile's pins
k+6    tile input register
k+7    first front-end stage
k+8    second front-end stage
k+9    FIFO write of that last word
=====  =======================================================

After the cycle that raises hold, 10 more words can be written: the three
already in the input register and the front end, and the seven that reach
the input register from edge k to edge k+6. The count rises by at most one
per cycle, so it is exactly 6 when hold is decided, and 6 + 10 is the depth
of 16. Hold therefore rises at 6 queued entries, which leaves 10 free.

Hold falls when the FIFO holds 5 entries, since the count also falls by at
most one per cycle. Five edges are 45 cycles of array work at C = 2, while
the first word that the feeder issues afterwards reaches the FIFO 10 cycles
after hold falls. So the hold loop itself never starves the array. Hold is
also high in reset and in the first cycle after it. An overflow fails an assertion in every bench. The pin-level rule that
follows from this table is given in *Strathspey-EMT interface*.

The switch word that ends a group also passes the front end and the FIFO in
order with the records. The tile therefore keeps working on the last edges
of a group while the feeder already broadcasts the next group, and a group
change costs no array cycles. A switch carries the new home particle's id
and embedding bytes down the FIFO, so the array side knows the home of the
edges that follow it.

Features and MLP array
~~~~~~~~~~~~~~~~~~~~~~

The eight INT8 features are formed after the FIFO, with a configured right
shift per class, rounding to nearest with ties away from zero and
saturation. The r-squared feature was already formed before the FIFO. The
home embedding bytes come from the switch word that started the edge's
group, so they belong to the home particle that the pair was tested against
even after the front end has moved on to the next home.

Each of the 8 x C cells holds its weights in flops and multiplies an INT8
weight by an INT8 input. The weight of the next pass is selected a cycle
ahead into a register beside the cell, so the slot decode and its fanout
stay out of the multiply. The radix-4 Booth product has 4 digit rows, which
a 3:2 tree reduces to a carry-save pair that is registered as it is. The
accumulator stage adds both halves to the INT32 partial sum that flows down
the column, with one 3:2 row and a 32-bit adder. Inputs enter row i one
cycle after row i - 1, and a pass leaves the activation (ReLU, then the
shift to INT8) 10 cycles after it enters row 0. Weights and biases are
selected by the pass number, and their banks are written through clock
gates that open only for a configuration write.

A frame holds the passes of three different edges from a fixed slot table.
At C = 2 it is as follows, for frame f with edge e entering layer 1.

=====  ========================  ========================  ========
slot   column 0                  column 1                  edge
=====  ========================  ========================  ========
0      layer 1, neuron 0         layer 1, neuron 1         e
1      layer 1, neuron 2         layer 1, neuron 3         e
2      layer 1, neuron 4         layer 1, neuron 5         e
3      layer 1, neuron 6         layer 1, neuron 7         e
4      layer 2, neuron 0         layer 2, neuron 1         e - 1
5      layer 2, neuron 2         layer 2, neuron 3         e - 1
6      layer 2, neuron 4         layer 2, neuron 5         e - 1
7      layer 2, neuron 6         layer 2, neuron 7         e - 1
8      output neuron             no pass                   e - 2
=====  ========================  ========================  ========

For any C, slots 0 to P - 1 carry layer 1, slots P to 2P - 1 carry layer 2
and slot 2P carries the output neuron. Layer 2 can follow one frame after
layer 1 because row i of a layer-2 pass needs hidden value i only i cycles
after the pass starts, and that value is ready by then. The output pass one
frame later is in the same position. Where the next edge's activations
would overwrite a value before its last use, the row reads it from a skew
register loaded in the cycle before its first use. So the array never idles
while the FIFO holds edges and credits allow.

Force and results
~~~~~~~~~~~~~~~~~

The output neuron is shifted to the INT16 magnitude m without ReLU. One
16 x 17 Booth multiplier forms m times dx, dy and dz in three consecutive
cycles. m is the multiplier, so its 8 Booth digits stay the same for the
three products and only the multiplicand changes. Each product leaves its
3:2 tree as a registered carry-save pair, is added to 33 bits in the next
stage and is then rounded to 21 bits. The tile adds the three components
into its home sum (three wrapping 21-bit sums) and sends the negated force
as the reaction. When a switch rides with a frame, the tile sends the home
sum one cycle after that frame's reaction and clears the sum.

The whole path of one edge at C = 2 is below, with s the cycle in which its
first layer-1 pass enters row 0.

==================  ===========================================================
cycle               event
==================  ===========================================================
s - 2               edge taken from the FIFO head, its credit reserved
s - 1               features registered
s to s + 3          layer-1 passes
s + 13 to s + 16    layer-2 passes, in the next frame
s + 26              output pass, in the frame after that
s + 36              m ready
s + 36 to s + 38    dx, dy and dz enter the force multiplier
s + 41              three components ready, added to the home sum
s + 42              ``res_valid`` of the reaction
s + 43              ``res_valid`` of the home sum, if a switch rides with the frame
==================  ===========================================================

For any C the reaction leaves L = 2F + 2P + 16 cycles after s, that is 66,
42 and 36 cycles at C = 1, 2 and 3. An edge that meets an idle array is
taken from the FIFO head at once, so from the tile's pins the reaction
takes L + 6 cycles, the figure given in *Strathspey-EMT interface*.

The tile has no result queue. Its result register is its output, and every
result has a credit reserved when its edge leaves the FIFO, so a result
never waits. An edge is taken only when the credits held cover the edges
and home sums already reserved plus two, the edge itself and one kept for a
home sum. A switch whose group had a home pops when the credits held cover
the reserved results plus one. A switch is popped in any slot other than
the one that takes edges, and it rides with the frame taken before it.

A credit is in use from the cycle after its edge leaves the FIFO until the
returned pulse has been registered and counted. With the pulse d cycles
after the result's ``res_valid``, that is L + 3 + d cycles. At one edge per
F cycles, an edge finds floor((L + 3 + d) / F) credits in use, and it needs
that to be 6 or less. So the tile keeps full rate while d <= 7F - L - 4,
which is 49, 17 and 9 cycles at C = 1, 2 and 3. The top returns a credit
4 cycles after ``res_valid`` when the scatter-add takes the result at once,
so at C = 2 a result may wait 13 cycles behind halo sums and other tiles at
no cost. A pending home sum takes one more credit, which costs nothing while
d <= 8 at C = 2. A tile sends at most one result per cycle.

Top
---

Feeder
~~~~~~

Home particles are taken eight at a time in stored order, so a group can
span two cells c to d. For each group the feeder broadcasts every record of
cells c - 1 to d + 1 of the home region and of every run of every halo
region. Each tile has a second home register and captures its next home
particle from the broadcast as that record goes by, because the next group's
records usually lie in cells d and d + 1. A next home particle that the
current group's home range does not hold is loaded explicitly at one cycle
each, which happens for the first group and after an empty cell.

A group streams from six lanes that take turns, one word per cycle. Each
halo region has a lane that walks that region's runs with a record in the
window, in run order, and two home lanes share the group's home range, the
second followed by the loads. After a lane is served, the lanes above it
come first, so every lane with words is served at least once in six cycles.
The switch follows once every lane is empty. The walk opens with loads of
homes 0 to min(8, count) - 1 and a switch, and a home count of 0 gives no
words at all. So each group costs one switch word plus one load per
next-group home outside its home range. The window and the halo runs of the
next group are found while the current group streams, and its lanes are
loaded on the switch itself, so groups follow each other without idle
cycles.

We take turns because a whole region can lie on the rejected side of every
home particle of a group, as the s halo always does under the half-space
rule. Streamed alone, such a region would outlast the 16 edges queued in a
tile, and the arrays would stand idle. Taking turns mixes its records with
those of the other regions. The home region holds twice the records of a
halo region, so with two home lanes the six lanes tend to run out
together.

As an example, take 256 home particles in 16 cells of 16 and each halo
region with 8 records per cell. A group lies in one cell and broadcasts three
cells of 48 records, or two cells at the ends, which is 4,416 records for
the 32 groups. With 8 loads and 33 switch words the walk takes 4,457 cycles
and tests 35,328 pairs, 7.93 per cycle.

The feeder reads the position memories one cycle ahead and registers hold
once. When ``feed_hold`` is high in cycle n, the word issued in cycle n + 1
still goes, and none from n + 2 while hold stays high. Read data that
arrives meanwhile waits in a two-entry skid queue, so every word is issued
exactly once and the issue resumes without a gap when hold falls. The first
word leaves the issue register 11 cycles after the sequencer starts the
walk. The feeder owns all three position memories while it walks.

Spine
~~~~~

The broadcast goes from a register at the spine's centre to one row
register per tile row, which serves the west and east tile of that row, and
then to the tile's input register. Hold returns over the same two stages
through an OR per row and an OR at the centre. Results go through one
register per tile towards the force unit, and credits come back through one
register per tile, both placed in that tile's row. The longest leg runs from
the centre to the outer rows, about 127 um at the 350 um outline (run 027),
and every leg stays under 140 um.

=============================================================  ======
path                                                           cycles
=============================================================  ======
feeder issue register to tile pins                             2
tile hold register to ``feed_hold``                            2
tile ``res_valid`` to the force memory write, unit free        5
tile ``res_valid`` to ``res_credit`` at the tile, unit free    4
link halo-sum word accepted to the force memory write          3
force memory read ports (two), request to data                 2
clear of the six force memories                                128
=============================================================  ======

Arbiter and scatter-add
~~~~~~~~~~~~~~~~~~~~~~~

The force unit keeps a buffer of eight results per tile, which backs the
tile's eight credits: a body of six entries and an output stage of two,
each entry loaded through its own clock gate. The arbiter reads each
buffer's head from the output stage through a 2:1 select between
registers. A result goes straight into the output stage when the body is
empty and the stage has room, and otherwise into the body, whose oldest
entry moves into the stage whenever the stage has room. The room is a
flop, so the arbiter's choice, which settles late in the cycle, reaches
only the stage's count and read pointer and never an entry's gate. A
result that reaches an empty buffer is offered in the next cycle, as from
a plain buffer, and the stage always holds the oldest results. A buffer
returns a credit in the cycle after it gives up an entry. Each cycle
the arbiter takes one update into its issue register. Halo sums from the
links go first, round-robin between links, because a link's receive buffer
must never wait on local work. Tiles are served round-robin after them, and
each tile's results stay in order.

The scatter-add reads the target word from its memory, adds the three
components in wrapping 21-bit arithmetic and writes the word back. The
memories have a typical view only, with 218 ps from clock to output, so we
register the read data before the adder. An update issued in cycle t
therefore reads in cycle t and writes its sum in cycle t + 2. Its read
misses the writes of the two updates issued just before it, so the add
stage compares its word with theirs and takes the younger matching sum from
the near or the far history register instead of the memory word. The
update two back writes in the very cycle of the read, and a read and a
write of one word in one cycle return the old word in the memory model, so
the design never relies on that case and takes the far sum. Back-to-back
updates of one particle are therefore exact at one update per cycle. Home
forces are banked by the low index bit over ``u_home_force_0`` and
``u_home_force_1``.

Two read ports serve the packet engines, one for the drain of n or e, the
readout and done, and one for the drain of s or w beside it. Assertions show
that the two ports never read one bank in one cycle and that neither reads a
bank with an update in flight.

Links
~~~~~

Each edge has one 64-bit channel in each direction with a header flag
(``head``), so a link has 68 pins each way. The flag makes a header
recognizable by itself. After a cut packet the receiver discards flits up to
the next flit with ``head`` high, and payload data can never be taken for a
header.

The receiver's eight flits of buffer are shared by its local queue and the
relay queue of the opposite edge's transmitter, and it returns a credit
when a flit has left every place it went to. A flit that the macro takes at
once comes back as a usable credit 5 cycles after it left the sender's
output register, and a relayed flit 8 cycles after. Both loops fit the 8
credits, so an abutted pair sustains one flit per cycle on either path. A
slot freed while no credit is owed is paid in the same cycle, which keeps
the relay loop at 8. The link input registers are never gated, because the
first flit after a quiet period must be captured. Nor are they reset: the
valid, credit and ready registers take the pin value with nothing in front
of their D, since the kit has no flop with a synchronous reset and a reset
gate would be logic at the pin. Every use of them is masked from the third
reset edge until ready rises.

A packet whose hop count is above zero passes from the input register to
the opposite link with the count lowered. The receiver registers it on the
relay bus, the opposite transmitter queues it, and it reaches the output
register 3 cycles after the input register, 4 cycles from pin to pin, when
the output is free and holds credits. A relayed packet never waits behind
local packets in the local queue. The output arbiter switches between
relayed and local packets only at packet boundaries, and a relayed packet
goes first. A halo node packet is also delivered locally at every copy that
it passes, and a reserved packet type is discarded at any hop count.

A receiver hands each local flit to the top one cycle after its input
register, from a front register that holds a copy of its local queue's
head, so the waiting queue, the dispatch and the region tables decode the
head from flops. The head leaves the local queue through a skid stage of
two flits, whose ready is a flop: the local queue's head is taken, and its
credit freed, whenever the stage has room. While the stage is empty the
head passes straight to the top, so a flit that the top takes at once
gains no cycle; one that the top does not take in that cycle stays in the
stage, and the top sees the stage's oldest entry until it is empty again.
The top's ready thus ends at the stage's count and pointers and never
reaches the local queue, its front register or the credit return. The
stage lies outside the credit window, like the waiting queue. A packet that the present phase does not take must not hold the
local queue, because the halo sums behind it on the same link would stop
with it while the drain waits for exactly those sums. Such a packet moves
into the link's waiting queue of eight flits, which lies outside the credit
window, so its flits return their credits and the halo sums pass it. The
rules are given in *Strathspey-EMT interface*, sections *Links* and
*Timestep*. Once the waiting queue is full, the next two flits that must
wait stay in the skid stage and the rest in the local queue with their
credits, and the channel stops, relayed packets included, once eight flits
are held there. The chip's schedule therefore sends a
copy nothing that its present phase cannot take, beyond what fits in eight
flits. A packet that is taken at once never passes through the waiting
queue and gains no latency.

Memories
~~~~~~~~

======================================  ==================  ============  ===============================
instance                                macro               size (um)     use
======================================  ==================  ============  ===============================
``u_home_pos``                          fakeram_256x64      16.72 x 42.0  home positions and embeddings
``u_halo_pos_ne``                       fakeram_256x64      16.72 x 42.0  halo n (0 to 127), e (128 up)
``u_halo_pos_sw``                       fakeram_256x64      16.72 x 42.0  halo s (0 to 127), w (128 up)
``u_home_force_0``, ``_1``              fakeregfile_128x64  8.36 x 33.6   home forces, even and odd index
``u_halo_force_n``, ``_e``, ``_s``,     fakeregfile_128x64  8.36 x 33.6   halo sums, one per link
``_w``
======================================  ==================  ============  ===============================

Opposite links store into different position memories, so an exchange along
one axis writes both at full rate. Each halo region's 128 words hold two
stacks, stack 0 for records with return distance 0, filled upward from word
0, and stack 1 for return distance 1 or more, filled downward from word 127.
The feeder, the send engine and the drain therefore read a run of stack 1
downward, and the halo force memories use the same words. Stores from the
links pass a store register per link. A queued store goes before a send read
of the same memory, and a send read also waits while any store to its memory
is queued. Every memory sits behind a wrapper in the RTL. The memories are
not cleared by reset, and begin clears the six force memories in 128 cycles,
all in parallel.

Timestep
--------

The chip drives each timestep with command packets. The phases are these.

==============  ===========================  ===============================================
phase           entered on                   ends when
==============  ===========================  ===============================================
idle            reset, or any other phase    a command is taken
                ending
clear           begin                        the six force memories are cleared (128 cycles)
send            send                         the scan has ended and every node packet of the
                                             command has left
compute         start                        every home particle's home sum has been written
drain n and s   end of compute               every halo sum expected on n and s is added
drain e and w   end of the n and s drain     every halo sum expected on e and w is added
done            end of the e and w drain     the done packet has left on start's edge
readout         readout, only when idle      the forces packet has left
==============  ===========================  ===============================================

Node packets are stored in the idle, clear and send phases. Commands and
configuration packets are taken only when idle and while no node packet is
in progress on any link, and a command that waits stops new node packets
from the next cycle. A packet that its phase does not take waits in its
link's waiting queue, so the halo-sum packets behind it are not held up.
The waits that end by themselves, for the command grant, for node packets
in progress, for a waiting command, for the force unit or for queued
stores, are spent at the head of the local queue. Home node packets,
commands and configuration packets from different links run one whole
packet at a time, round-robin. The sequencer's own steps take fixed times
on an idle macro.

====================================================================  ======
from the cycle of one event to the cycle of the next                  cycles
====================================================================  ======
start header on the input pins to the start of the walk               5
start of the walk to the first word in the feeder's issue register    11
start of the walk to the end of compute, home count 0                 4
memory write of the last home sum to the first cycle after compute    3
end of compute to the first halo-sum header on the output pins        8
end of the e and w drain to the done header on the output pins        3
====================================================================  ======

End of compute
~~~~~~~~~~~~~~

The compute phase ends only when the scatter-add has written one home sum
for every home particle. A tile's home sum follows every reaction of its
group, its results stay in order through the arbiter, and the scatter-add
keeps their order, so by then every reaction has been written too. It is not
enough to wait for the tiles of the last group, because another tile can
still hold edges of an earlier group. For example, when the last group loads
only tile 0, tile 7 may still have queued edges of the group before, and a
drain started then would send incomplete halo sums. A group whose home
particle has an invalid coordinate still sends a home sum of 0, so the count
always reaches the home count.

Drain and diagonal pairs
~~~~~~~~~~~~~~~~~~~~~~~~

A pair between diagonal columns is found through forwarding. A copy sends
its e and w halo regions on its n and s links along with its home records,
so its n and s neighbors also see the columns on the diagonal. Their halo
sums for the forwarded records come back into the forwarding copy's e or w
region. That is why each copy first drains regions n and s, then waits for
every halo sum expected on n and s, and only then drains e and w, whose
sums then include the forwarded contributions. The n and s drain depends on
no e or w traffic, so the two steps cannot wait on each other across the
array.

A copy expects, per edge, the records it sent times (hop count + 1), because
every copy that stores a halo record returns one sum for it. The count is
signed and holds up to 65,535 per edge and timestep. Forwarding works only
for the e and w regions on the n and s links. A sum for a forwarded n or s
record would reach a region that has already drained, so the chip never
forwards those. Two packet engines drain the two regions of an axis side
by side, n beside s and then e beside w, each on its own link and through
its own read port, one halo-sum packet per run. While a region is read for
the drain, halo sums aimed at it wait in their link's local queue.

Done is sent only after the halo sums expected on all four edges have been
added, with the status flags as they stand when its header is built. The
home forces are complete at done, and a readout after done returns the
final forces.

Return distance
~~~~~~~~~~~~~~~

A reply goes back over as many copies as its request crossed. The
originator sets the return hop count of the header equal to the hop count,
and relays never change it. The copy that delivers the packet computes the
return distance as the return hop count minus the hop count on arrival, and
its reply leaves on the arrival edge with that hop count. For example, a
halo record sent on n with hop count 1 is stored by the n neighbor with
return distance 0 and by the copy beyond it with return distance 1, whose
halo sums are relayed back by the n neighbor. A halo run keeps its return
distance, so one halo-sum packet per run reaches the right copy.

At the edge of the array a copy's outer link has no peer and its ready stays
low. A packet sent or relayed towards it waits for credits that never come,
so the chip never directs a send, a relay or a reply beyond the array.

Reset
-----

``rst_n`` is synchronous and resets the whole macro. It passes a register
stage at mid-south and then a second stage of equal copies, one beside each
tile and one for the top's units, each distributed as a buffered tree. Each
stretch has a full cycle: from the first stage alone the reset reached the
far tiles 74 ps late after the clock tree (run 014). The units act on it
from the third rising edge with the pin low. The pin must be held low for at
least four cycles. Every tile and every top unit takes the same registered
reset and leaves reset on the same clock edge, because a unit that left reset
early could send a result or a credit into one still in reset. Every clock
gate stays open while reset is asserted, so the gated registers see it. The
tile's root gate takes the reset through one more register on the free
clock, so it opens from the second edge of a reset; the four-cycle minimum
leaves the tile's gated registers at least three edges of reset. Seen from the
macro's pins, the tiles' gated registers, and the top's registers behind a unit
gate with its registered enable, act on reset from the fourth edge. The
four-state check judges each output from the edge at which the registers behind
it act: the link outputs and the top's two chains from the third, the tiles'
chains from the fourth.

A reset of the macro clears all its logic. The links drive every
``link_*_out`` output to 0, including ready and credit, so a neighbor holds
no credits towards the copy and nothing can be sent to it. The tiles return
to eight credits with empty FIFOs, their hold high, the force unit's buffers
empty, and the configuration registers and column pitches return to 0. With
a cutoff of 0 no pair is accepted until the macro is configured again. The
position and force memories keep their contents but nothing refers to them,
because the region tables are cleared. After a reset the chip configures the
copy and starts again with begin.

No port accepts a transfer while the logic behind it is in reset. On the
links that follows from ready, since a sender holds no credits while its
peer's ready is low. Inside the macro the feeder issues no word, the tiles
ignore broadcast words and credits, and the force unit returns no credit
during reset, and every unit leaves reset together. Out of reset,
``out_ready`` rises on the fifth edge after the last edge that samples
``rst_n`` low. It stays low for two cycles longer than the logic needs,
because flits and credits that the neighbor sent before it saw the ready
fall may still arrive, and they must find the ready low. When two copies
leave reset together, the first credit pulse leaves on the eighth edge and
the first flit on the tenth. The benches' neighbor stays ready through a
macro reset and has no input register, so its first flit comes on the eighth
edge, in the first cycle that its credits allow. No bench runs two copies
leaving reset together.

A reset of a neighbor alone shows only as its ready falling. The copy
empties that edge's local and waiting queues, complete packets included,
drops the packet in progress and discards flits up to the next header. When
this drops a packet in progress or queued flits, it sets the cut flag that
the done packet reports. It clears its credits towards that neighbor and
sends nothing there. The transmitter drops nothing: a packet that it was
sending waits and is finished once credits return, and the neighbor discards
its rest as flits outside a packet. Relayed packets for that edge wait in
the relay queue, and relayed flits that had already left the receiver before
the ready fell are still sent. When both ready levels are high again and
those flits have left, the receiver grants eight credits and traffic
resumes. Records or halo sums lost in a cut packet are not sent again. A
copy that misses expected halo sums therefore stays in its drain and sends
no done, and the chip recovers by resetting the copies of that timestep.

Clocking
--------

Stage budget
~~~~~~~~~~~~

Setup is closed at SS (0.63 V, 100 C) with 28 ps of uncertainty and 5%
early and late derates on cells and nets, and hold at SS and FF with 10 ps.
Flops are LVT, whose scan flop takes about 100 ps for clock-to-Q and setup
at SS. The logic budget of a stage follows from the period.

==========================================================  ======  ========
item (ps)                                                   tile    crossing
==========================================================  ======  ========
clock period                                                937     937
setup uncertainty                                           -28     -28
late data derate, 5% of the remaining 909                   -45     -45
LVT scan flop, clock-to-Q and setup                         -100    -100
skew allowance                                              -40     -100
clock derate, 10% of the unshared clock path (300 or 550)   -30     -55
left for logic and wire                                     694     609
design figure                                               690     600
==========================================================  ======  ========

A stage inside a tile shares the tile's clock root, so only the tile's skew
and the tree below the root gate count. A stage that crosses the tile
boundary sees the full flat skew and a clock path that parts at the spine
trunk. The crossing stages are the broadcast from the row register to the
tile's input register, hold to the row OR, results to their register in the
spine and credits back. Each carries only wire and at most one gate. The
tile's constraints give every port other than the clock an input and output
delay of 468 ps, half the period, so each side keeps half of a crossing
stage together with half of its flop, uncertainty and derate overhead. In
shift the tile's scan ports take 6 ns, the macro's 5 ns plus up to 1 ns
through the spine. Every stage is designed for these figures, and placed
timing at SS may miss by at most 5% of the period (47 ps) before the tree
is built.

The memories have a typical view only and take a 10% derate. Their 218 ps
clock-to-output becomes 240 ps, 170 ps more than a flop, so a stage that
starts at a memory output has about 430 ps, and the scatter-add and the
read ports register the memory word before using it. Their inputs need
50 ps of hold at every corner, so we leave room for about five hold
buffers an input beside their pins.

The main stages as built are below. Two of them were changed after the
first placement of the tile, which missed by 237 ps between the slot
counter and the array's product registers. The weight of the next pass is
now selected a cycle ahead, and products stay in carry-save form up to the
accumulator. The tile then met setup at SS at placement, and the top now
misses by 2.4 ps, within the 47 ps allowed at this stage, both with ideal
clocks (see the run records). After its first clock tree the tile missed by
56 ps on one endpoint, the root gate's enable, which took ``rst_n`` straight
from its port (run 007). The reset now reaches that enable through a
register on the free clock, so every input of the enable is a register.

==============================  ==================================================================
stage                           logic
==============================  ==================================================================
difference                      17-bit subtract, invalid code check, half-space rule
squares                         Booth digits of three differences, 18 rows and a constant to one
                                carry-save pair
cutoff and FIFO write           compare on the carry-save pair; 34-bit add, shift, round and
                                saturate of the r-squared feature
weight select                   slot decode and weight select into the register beside the cell
array product                   8 x 8 Booth rows to a carry-save pair
array partial sum               3:2 row and 32-bit add
activation                      ReLU, variable shift, round, saturate
force product                   16 x 17 Booth rows to a carry-save pair
force sum                       33-bit add
force rounding                  shift, round and saturate to 21 bits
scatter-add                     bypass select, three 21-bit adds
crossing stages                 wire, at most one gate
==============================  ==================================================================

Link ports
~~~~~~~~~~

Link ports have input and output delays of 375 ps towards the abutted
neighbor. Two abutted copies only close if the output path of one plus the
input path of the other fit the 909 ps left after uncertainty, so each copy
keeps its own side within 375 ps as well. The function mode's constraints
therefore put 534 ps of input and output delay on every link port, and
sign-off checks the 375 ps left inside each copy (937 - 28 - 534). Every
link port is a flop with only buffers between it and the pin. At global
route (run 021), with 375 ps outside the ports, the input paths keep at
least 226 ps of setup slack at SS and the n and s outputs 135 ps, while the
e and w outputs, which drive the wire across the tile, miss by up to 21.5
ps. The n and s pins lie at the ends of the spine. The e and w pins lie
on the far side of a tile column, about 135 um from the spine, where no
repeater can stand over the tile. After global placement each port buffer
moves into the middle channel between tile rows 1 and 2 right at its pin,
and the register behind it, with the gates between, to the spine's edge at
the pins' height, in pin order. The wire between them crosses the tile on
M6, above the tile's own layers. With the registers packed into the channel
instead, the channel's mouths overflowed in global route, and the port wires
and the registers' hold buffers detoured by up to 880 ps (run 020), while
every register that feeds logic in the spine in the same cycle crossed the
tile column as well. The n and s registers stand in the ten rows at the
spine's ends, which a placement script deals them to after global
placement, and were within 2.6 um of their pins at placement in run 027.
The paths from them into the spine's centre take the pipeline stages that
the relay's 4-cycle bound leaves. Since the scan flop has only an inverted
output, every output register stores the complement of its value, with the
inverter on its D side, so that its QN drives the pin through buffers
alone. The link port registers of all four edges are
balanced as one group within 30 ps of their mean clock arrival, from which
the port budgets count.

Clock tree
~~~~~~~~~~

The clock enters mid-south and runs up the spine on an M7 trunk of double
width and spacing. Branches go to the eight tile clock pins, which sit at the
same place on each tile's pin edge. Clock wires are estimated at M5
resistance, and the tree uses LVT buffers.

==================================================  =========
clock budget (ps)                                   limit
==================================================  =========
clk pin to each tile clock pin (top tree)           250
tile clock pin to any tile register, root gate in   300
flat, clk pin to any register                       600
skew inside one tile                                40
spread of the eight tile clock pins                 20
top registers against tile registers                40
skew over all registers, flat                       100
==================================================  =========

The two tree segments add to 550 ps, which leaves 50 ps of margin under the
600 ps limit. The top's own registers are balanced to the tile registers, so
the top tree delays them by about 550 ps as well. Latency and skew are
measured flat by the project's own script, because the sign-off command
counts one level's registers only.

Clock gating and idle power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Between timesteps the clock runs while the links are quiet, and the macro
then has to stay under 15% of its sustained standard-cell power at TT. The
tile's root clock gate sits beside its clock pin. It stops the tile only
when no word is in the input register or the front end, the FIFO is empty,
the sequencer holds no edge, the result register is empty and all eight
credits are back. The broadcast input register, the hold output and the
credit counter run on the ungated clock, so a credit that returns after the
gate has closed is still counted. When a word lands in the input register
the gate opens for the next edge, which is the first edge at which the front
end needs it. Inside the tile the FIFO entries and the weight and bias banks
load through their own gates.

The top gates six units near the root of their trees, ahead of the buffers
that balance them to the tiles, so those buffers stop with the unit: the
link dispatch with the position arbiter, the region tables, the send
engine, the force unit with the two packet engines, the feeder and the
spine. A unit's gate opens on the unit's own activity and stays open for a
linger of 1 to 8 cycles, so every valid and credit register of the unit is
back at zero before its clock stops. The link units, the waiting queues,
the sequencer, the command arbiter and the transmit selection run on the
free clock, and the entries of the links' local queues and skid stages, of
the waiting queues and of the result buffers load through gates of their
own, while the front registers of the local queues and of the waiting
queues load through a multiplexer. Every gate's test enable is
``scan_en``.

Because a unit's gate is clocked several hundred picoseconds before the
unit's registers, its enable comes straight from a register on the free
clock. That register is set one cycle ahead by a wake condition, so a gate
opens one cycle after its wake and closes one cycle after its linger ends.
All work in the top starts from a flit in a link input register, which
reaches the link's local queue one cycle later, or from the sequencer
leaving idle, which only a command taken from a local queue does. The
region tables wake on link traffic (a flit in an input register, a local or
waiting queue not empty, or a dispatch unit active) and the other five
units also while the sequencer is not idle. A packet held in a waiting
queue keeps the dispatch gate open, because a change of phase can release
it in any cycle. An assertion in every gate checks in each bench run that
the gate is open in every cycle in which its unit's activity is high.

The region-table words are registers with a load enable, not words behind
gates of their own. Their gates would sit on the table's gated branch,
about 200 ps ahead of the registers that decode the loads, and the header
match that decides a load does not fit in what is left of the cycle (run
012). The send engine's packet queue loads its two entries through enable
multiplexers for the same reason: its push waits on the scanned cell's
end, and behind entry gates it missed by about 100 ps at global route (run
019). The send engine reads that end a cycle ahead, from the 28 runs of 16
cell ends in the run tables, into a register of its own: cell 0 of a run
while the run opens, and the next cell in each cycle in which the scan
moves on. The cell to read is itself a register, so the select of one end
among them starts and ends at flops, and the scan step compares and queues
from flops; with the select in the scan step, its paths into the packet
queue missed setup by up to 82.2 ps after the tree in run 035g. A record
stored into a region while a send of that region runs may be missed in any
case (*Strathspey-EMT interface*, section *Where requests meet*), so the
early read changes nothing that the interface promises, and an assertion
checks in every bench run that the register equals the scanned cell's end
whenever the tables held still.

Begin clears the status flags in the cycle it is taken, and the region
tables and the expected halo-sum counts one cycle later, from a register,
so that the clear of the tables' several thousand registers starts at a
flop and not at the command decode behind the dispatches. Nothing reaches
the tables or the counts in that cycle: a command that waits stops new node
packets from the next cycle, halo-sum words wait in the clear phases, and
begin is taken only with the force unit idle. Assertions check both in
every bench run.

The sequencer keeps five registered copies of the phase, one for each
link's waiting queue and one for its own command grant, and synthesis keeps
them apart. Run 035g's synthesis had merged its four copies into one
register beside the sequencer, from which the phase reached the waiting
queues, the dispatches and back through the command decode into the region
tables, and those paths missed setup by up to 84.3 ps after the tree.

The header match compares a header with copies of the fields of each
stack's last run rather than with the run words. For the last run of each
stack the region tables keep its source region, end (base plus count),
count and last cell in registers of their own, and for stack 1 also its
return distance (stack 0 holds return distance 0 only). The copies are
loaded and counted along with the last run's words, and the header's stack
picks one set at the end. The match then needs no select of the last run
among the region's ten or four and no adder for its end, which lay on the
loads of a run's cell ends when they missed setup by 50.2 ps at global
route (run 022).

Those loads still set the pace once the copies were in, because all 128
cell-end registers of a run hang on the header match. When run 024 placed
the top with the copies, the worst of them took 884 ps of the 909 ps budget
with ideal clocks and missed setup by 3.9 ps. The cell ends are therefore
written one cycle after the header or record that moves them, from
registered open and store enables per run and a registered cell mask and
end value per region. A stored record then shows in the cell ends two
cycles after its store instead of one, and a new run gets its cell ends one
cycle after it becomes valid. The feeder and the send engine are the only
units that read them. The feeder starts on a start command and the send
engine on a send command, and a command is taken only while no node packet
is in progress on any link, so the last record's cell ends have landed by
the cycle in which either unit starts. Every layout since run 025 has the
late writes. The home region's 16 cell ends are written a cycle late in the
same way, from a registered store enable, cell mask and end value, since
run 035's tree step found all 144 of their registers missing setup by
144.0 ps, on loads that hang on the dispatch's record and the node phase.

An assertion in the RTL checks in every bench run that the copies equal the
last run's words while a run is valid. ``make proofs`` proves by k-induction
that this holds in every reachable state, that the match gives the same
result as the match on the run words, and that the cell ends follow
same-cycle writes exactly one cycle late. For the last of these a reference
in the proof writes the cell ends in the cycle of the header or record, as
the tables did before, and every cell end of a run must equal the
reference's value of the previous cycle in each cycle that follows a valid
cycle of the run. Runs that are not valid are left out, because neither
side resets its cell ends and a header or record that arrives during reset
now writes none, while the reference still does. Nothing reads the cell
ends of such a run, and the header that opens it writes all sixteen. The
induction closes at two steps. The proof assumes only a reset in the first
cycle and that no link delivers a header and a record in the same cycle,
which the link dispatch ensures because it takes a header flit and a
payload flit in different cycles, and which an assertion in the dispatch
checks in every bench run.

While idle, the trunk and branches up to the gates, about 1,900 ungated
flops (3% of the macro's 62,700) and leakage remain. We expect that to come
to well under half the 15% limit. The idle window of the bench gives the
measured figure at TT.

Floorplan
---------

Tile outline
~~~~~~~~~~~~

Utilization is taken on the routed design, so the tile is sized for the
cells it will have after scan, the clock tree, hold buffers and repair. The
outline was recorded at RTL freeze from the routed tile of run 013 and is
locked as a goal of at most 10,066 um2 (125.334 x 80.31 um at 1.6:1). The
built outline snaps both sides down to the grids that arraying needs. The
height is a whole number of 2.16 um, which is both a row pitch and an M4
track pitch, so mirrored copies keep their pins on track at the top. The
width is a whole number of 0.432 um, which is both an M5 track pitch and a
site width.

==================================================  ======================
tile sizing                                         figure
==================================================  ======================
outline, 58 x 2.16 um by 37 x 2.16 um rounded       125.712 x 79.92 um
die area                                            10,046.9 um2
core inside a 0.54 um ring                          124.632 x 78.84 um
routed cells, taps included (run 027)               5,886 um2
utilization (run 027)                               59.9%
==================================================  ======================

Tiles lie with the long side across the macro. The tile's 162 pins sit on
the 79.92 um edge that faces the spine, on M4, at four tracks a pin. Tiles
route on M1 to M5. In run 027 the placer still packs the cells toward the
pin edge and leaves about a sixth of the core empty at the far edge, and the
detailed route took 50 minutes against 35 at the larger outline.

Macro outline and spine
~~~~~~~~~~~~~~~~~~~~~~~

The macro side is a whole number of the chip's 50 um bump pitch, so that
every copy sees its bumps at the same place. Seven pitches, 350 um, is the
nearest side to the specified utilizations. At 52% the top would need a
spine of about 34,500 um2, and 350 um leaves 33,300 um2.

=================================================  ==========
height (um)                                        figure
=================================================  ==========
four tile rows, 4 x 79.92                          319.7
two channels, 2 x 2.016                            4.0
middle channel between rows 1 and 2                10.0
south and north margins, 2 x 8.1                   16.3
side, seven bump pitches                           350
=================================================  ==========

=================================================  ==========
width (um)                                         figure
=================================================  ==========
two tile columns, 2 x 125.712                      251.4
spine                                              96.4
east and west margins                              2.2
side                                               350
=================================================  ==========

Rows 0 and 1 start at 8.112 and 90.048 um, rows 2 and 3 at 179.952 and
261.888 um. The middle channel, 9.984 um or 208 M4 tracks, runs from 169.968
to 179.952 um around the mid-height, and it holds the e and w port buffers in
front of their pins. The other channels are plain routing channels. West
tiles (``u_tile_0`` to ``u_tile_3``, south to north) are placed MY and east
tiles (``u_tile_4`` to ``u_tile_7``) R0, so that every pin edge faces the
spine.

In the spine the three position memories stand in a column 10 um inside its
west side, placed MY so that their pins face east, from south to north
``u_halo_pos_sw``, ``u_home_pos`` and ``u_halo_pos_ne``. The six force
memories stand 10 um inside the east side, placed R0 with their pins facing
west, from south to north the s and w halo memories, the two home memories
and the e and n halo memories, so each halo memory lies towards its link.
Both columns part around a gap of 16 um at mid-height, where the e and w
link registers stand at the spine's edges. The top routes on M1 to M7.

Each link's registers stand beside their pins. The e and w port buffers
stand in the middle channel at their pins, and the registers behind them at
the spine's edge at the pins' height, past the tile column. The n and s
chains (port buffer, gates and register) are dealt to the ten rows at the
spine's end. In the placement of run 027 every n and s chain lies within
2.6 um of its pin, and the e and w registers within 8.0 um of the spine's
edge. Every link output comes straight from a register's QN, because the
register holds the inverted value.

The n and s transmitters' output registers are held beside their pins
through global placement, so that each transmitter stands at its own end
of the spine: in run 035g, without that, the n transmitter stood at the
south end beside the s receiver that fills its relay queue, and its credit
and ready registers at the north pins reached it across the spine and back
(-72.5 ps after the tree). Before the e and w chains are packed, the design
repair's repeaters in them are removed, since beside the register they only
push it deeper into the spine; the repair that follows buffers the channel
wires. A link input's budget counts from a register clocked near the mean
arrival, and the derates on the shared tree cost the n and s inputs about
60 ps of setup at SS and as much hold at FF, so the hold repair strings
eight or more buffers on each; after each hold repair the flow takes
buffers off again, one at a time, wherever an input falls short of its
setup target while its hold at FF stays at the 15 ps margin.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit a0ccf5a after run 025. Run 026's sign-off then
gave three RTL changes, each with a bench run as its reason. The link output
registers store inverted values (no gate between register and pin), the link
receiver reads the head flit's low fields through a one-hot read select
(the worst setup path of run 026), and a dispatch leaves its packet when its
link stops being live (a hang that the 2 x 2 array bench found).

Pins
~~~~

=====================================================  =======================================
pins                                                   edge and layer
=====================================================  =======================================
``clk``, ``rst_n``, ``scan_en``, ``scan_in[17:0]``,    mid-south, M5
``scan_out[17:0]``
``link_s_*``                                           south, M5, both sides of the clock group
``link_n_*``                                           north, M5, same x offsets as ``link_s_*``
``link_e_*``, ``link_w_*``                             east and west, M6, every track, facing the middle channel
=====================================================  =======================================

Each link's outputs sit at the same offset, layer and order as the opposite
edge's inputs (``link_n_out_data[k]`` over ``link_s_in_data[k]``, and
``link_e_out_data[k]`` opposite ``link_w_in_data[k]``), so abutted copies
connect pin to pin. The north edge leaves the same gap as the clock group.
The south edge carries 136 link pins and 39 clock, reset and scan pins,
which take about 34 um of the spine's 96 um at four M5 tracks a pin. The
136 e or w pins of an edge take every M6 track across the 8.7 um around the
mid-height, in front of the middle channel. Drawn metal covers every pin
shape out to the die edge, so the link wires of abutted copies join on the
mask and not only through their pin shapes, and the M8 and M9 straps run to
the die edge, so abutted copies share one mesh.

Power
-----

The tile grid has M1 and M2 rails and M5 straps, which are also its supply
pins. The top adds M5 straps in the spine, M6 straps over everything to join
the tile pins, and a mesh on M8 and M9 whose M9 straps are the macro's
supply pins. pdngen stacks no vias from M6 straight to M8, so narrow M7
straps under the M9 straps carry the mesh down, at about 4% of the M7
tracks. The supply is fed on M9 under 16 um bumps at a 50 um pitch for each
rail, VDD at (12.5 + 50i, 12.5 + 50j) um and VSS at (37.5 + 50i,
37.5 + 50j) um, so each rail has 49 bumps at the same place in every copy.
Feeding over the bump's area instead of a point matters, because M9 is thin
and most of the top's drop is near the bumps.

Static IR drop is limited to 2.5% per rail. The tile's drop and the top's
drop add for a cell in a tile, so the limit is shared.

===================================================  ======  ============
IR-drop share                                        limit   at 0.7 V
===================================================  ======  ============
tile, from its M5 supply pins to its cells           0.5%    3.5 mV
top, from the bumps to the tile pins and top cells   2.0%    14 mV
total per rail                                       2.5%    17.5 mV
===================================================  ======  ============

Each SRAM is taken as 1.5 mW, 13.5 mW for the nine, because the kit's
memories are stand-in models. The plan estimated 100 to 150 mW at TT under
sustained load for 233,000 cells. The built macro has about 1.5 times as
many, so we take up to about 225 mW, about 5 mA per bump. These are
estimates until the power run on the workload's activity replaces them.

Scan
----

The design has full scan with SDFH flops, which an odb script swaps in
after floorplanning. Each tile has two chains and the top two more, so the
macro has 18 chains with ``scan_in[2t+1:2t]`` and ``scan_out[2t+1:2t]`` for
tile t and bits 16 and 17 for the top. Chains are stitched by location. The
SDFH flop has only an inverted output, so a chain inverts at every flop and
a shift test accounts for the parity of each chain. The tile's scan ports
are declared in its RTL with the outputs tied low until insertion.

Shift runs at 100 MHz with 5 ns input and output delays on the macro's scan
ports. In the shift mode every path is timed at 10 ns, the ``scan_en`` net
and the capture paths included. In function ``scan_en`` is 0, ``scan_in``
is ignored and ``scan_out`` carries no functional value, so the functional
mode keeps only the hold checks of the scan ports. A structural check of the
flat netlist (``scripts/checks/scan_ports.py``) shows that each ``scan_in``
reaches nothing but the scan inputs of flops whose SE follows ``scan_en``,
and that each ``scan_out`` is driven by a chain's last flop alone. In run 027
the tile chains hold 2,882 flops each and the top chains 8,720, both even,
so the top sets the shift time at about 87 us a load.

Verification
------------

The top bench measures two rates against these goals. The table gives the
goals at C = 2, the setting built, and the benches in CI run at that
setting alone. At C = 1 the dense goal scales with the frame to 461 edges
per kcycle and the sparse goal stays at 7,800, because the broadcast tests
eight pairs per cycle at any C and the sparse workload's edges, about one
per tile in 100 cycles, stay well below the array's one edge per frame of
17 cycles.

================================================  ======  ==============
figure                                            ideal   goal
================================================  ======  ==============
dense workload, edges per kcycle                  889     at least 870
sparse workload, pairs per kcycle                 8,000   at least 7,800
================================================  ======  ==============

The dense workload has 256 home particles spread uniformly over one cell of
4,096 units in x, y and z, and 128 halo records from each neighbor in the
same cell. The column pitches are 4,096 and the cutoff lies above every
distance. The neighbors' halo sums arrive on their links at full rate from
1,000 cycles after the start header. The sparse workload has 256 home
particles in two cells of 125 and 131 and 128 halo records from each
neighbor in the same two cells, in counts that are not multiples of eight,
so groups cross cell boundaries. About 1% of its pairs are accepted.

Both rates are taken from the start command's header to the done packet's
header, so the time around the walk counts against them. The start takes 16
cycles to its first broadcast word, and the last group's results take about
60 cycles to reach their memory words before compute ends. The two packet
engines drain n beside s and then e beside w, at about one cycle per halo
word of the longer region, so with full halo regions the time outside the
walk comes to about 290 cycles. In the sparse run that is 288 of its 24,979
cycles, and the walk itself tests about 7,960 pairs per kcycle.

The sparse goal is met. The dense goal is missed, and its figure stands in
the sign-off pending list. Each tile accepts different records, so the
broadcast stops whenever one tile's FIFO holds 6 edges, while the other
tiles' FIFOs run dry. The halo sums that arrive during the walk also take
scatter-add cycles from the tiles' results.

The dense workload gives about 310 edges per kcycle at C = 1 (303 to 316
over four random draws of the workload, each about 96,000 edges in about
310,000 cycles from the start header to the done header; run 035, on the
files of commit 3e11bc4 with ``ARRAY_COLUMNS`` set to 1, a seed offset and
the bench's watchdog raised), so that goal is missed too.

Two Murphi models check the protocols, and the review findings with the run
or test that covers each are in *Strathspey-EMT design review*.

Protocol models
---------------

The link protocol and the scatter-add pipeline were model-checked before
their RTL, at the smallest size at which requests collide, and
``make model`` runs both. Each model keeps every register of its unit and
moves one clock edge per rule, and fields of empty stages are left
undefined to keep the state count small.

Scatter-add
~~~~~~~~~~~

The model follows the force unit cycle by cycle: the issue register, the
read stage, the add stage with its write, the near and far history
registers, and the arbiter's rule that a halo sum from a link goes before a
tile result. The memory returns an arbitrary word when a read and a write
of one word meet on one edge, so the model passes only if the design never
depends on that case. It has two words of one bank, one link and one tile,
force values modulo 4 and four updates per round, and it explores 160,417
states in about 3 seconds.

It proves that every update starts from the latest sum of its word, that
every offered update is written exactly once, that a finished round holds
the plain sums whatever the order of arrival, that every round finishes,
and that nothing deadlocks. It leaves out the other banks, since updates of
different banks never share a word and the bypass compare includes the
bank, and the further tiles and links, since the arbiter delivers one
update per cycle whichever source it picks. The 128 cycles of the clear are
one step, and the read ports are left out because RTL assertions keep them
off banks with an update in flight.

Link protocol
~~~~~~~~~~~~~

The model has three copies in a row with every register of their link
units: the pin registers at both ends of each channel, the ready delay, the
relay bus, the relay queue, the departure reports and the credit counters.
Data flows from the first copy towards the third, so the middle copy both
relays and sends its own packets, and only the ready and credit wires of
the other direction are kept. Any one copy may be in reset at any edge, and
each local stream may take or hold its flit. The buffer has two flits
instead of eight, which already gives a full buffer, a full relay queue and
a packet boundary inside the buffer, and a packet of three flits can be cut
while its first flits have left. The timing that decides the protocol, the
ready delay against the two register stages of a channel, does not depend
on the buffer size. C's receiver has its two-flit skid stage, as in the
design. The run explores 20,282,954 states in about seven minutes on six
threads (run 035).

It proves that no queue overflows, that credits stay within the buffer and
are conserved on a live channel, that no flit sent before a reset arrives
after the grant, that packets are delivered at hop count 0 and halo node
packets also at every copy that relays them, that each halo record is
translated once per copy, that packets stay whole unless a copy was reset,
that nothing is lost or duplicated once the links are quiet, that relayed
packets are framed, and that the links always drain to quiet once resets
and new packets stop. It leaves out reserved packet types, header fields
other than type, hop count and length, coordinate values, return distances,
hop counts above 1 and resets of two copies at the same edge.

Decisions
~~~~~~~~~

The link model settled these rules, which the RTL follows.

* A copy's ready rises on the third clock edge after its reset ends, because
  flits and credits that the peer sent before it saw the ready fall arrive
  up to two edges later and must find the ready still low.
* A sender counts and spends credits only while both ready levels are high,
  and clears them otherwise.
* While the peer's ready is low, a receiver empties its local queue and ends
  the packet in progress. Relayed flits that have already left for the
  opposite edge are still sent, and the fresh grant waits until they have
  left the copy.
* A relayed packet that its receiver cuts is closed by an end marker on the
  relay bus, which marks the newest queued flit as the last one, or ends
  the packet at once if the queue is empty.
* A flit that is both delivered and relayed is paid for when its second copy
  leaves. Both copies leave in arrival order, so a signed count of local
  minus relayed departures pairs them.
* A slot freed while nothing is owed is paid in the same cycle, which keeps
  the credit loop of a relayed flit at eight cycles and the relay at full
  rate.

The scatter-add model settled that the bypass window is two updates, with
the write of the update two back counted inside it, and that the younger
match wins.

Counterexamples
~~~~~~~~~~~~~~~

Each model was run on copies with one change each, and every copy failed.
Each trace is a case for the bench run named beside it.

========================================  =======================  ==============================================  ==================
change                                    failing property         bench case                                      run
========================================  =======================  ==============================================  ==================
near bypass removed                       operand is the last sum  two back-to-back halo sums of one word while a  ``same_particle``
                                                                   tile result waits
far bypass removed                        operand is the last sum  three updates of one word at issue distances 1  ``same_particle``
                                                                   and 2, so a read meets the write of the word
far sum taken ahead of the near sum       operand is the last sum  three back-to-back updates of one word          ``same_particle``
link request dropped when a tile result   every update written     a link sum and a tile result in the same        ``same_particle``
is taken                                  once                     cycle, both written
ready rises on the second edge            credits conserved        one-cycle reset of a copy while its neighbor    ``reset``
                                                                   sends and returns credits
no end marker                             no deadlock              reset of the upstream neighbor inside a         ``reset``
                                                                   relayed packet while the opposite output has
                                                                   local packets waiting
grant before relayed flits have left      credits conserved        reset of the upstream neighbor while its        ``reset``
                                                                   relayed flits wait behind a stalled
                                                                   downstream copy
both-way flit paid at local departure     credits conserved        relayed halo records while the downstream copy  ``credit``
                                                                   stalls and the local stream takes
arbiter switching between flits           relayed packets framed   relayed packet arriving during a local packet   ``relay``
credits kept while the peer is down       credits conserved        neighbor reset after all credits are back       ``reset``
local queue kept while the peer is down   credits conserved        neighbor reset with local flits held by a       ``reset``
                                                                   stalled local stream
========================================  =======================  ==============================================  ==================
