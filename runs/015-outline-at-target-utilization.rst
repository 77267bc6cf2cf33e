Outline at the target utilizations
==================================

The specification sizes the tile at 60% of its core and the top at 52% of its spine, both taken on the routed
design, with tiles of 1.6:1 in two columns of four and a square macro side that is a whole number of 50 um bump
pitches. These are the outlines that the measured areas give. The tile's figure comes from its routed database
(run 013, repeated in run 014's session). The top's comes from its clock-tree database (run 014), because the top
is not routed yet, so its spine figure is low by whatever routing repair still adds.

Tile
----

==========================================  ==============================
figure                                      value
==========================================  ==============================
routed cell area (run 013)                  5,852 um2
core at 60%                                 5,852 / 0.60 = 9,753 um2
core at 1.6:1                               124.9 x 78.1 um
current tile core                           134.784 x 82.5 um (53%)
==========================================  ==============================

Macro
-----

Four tile heights, two 2.016 um channels and the 9.984 um middle channel stack to
4 x 78.1 + 2 x 2.016 + 9.984 = 326.3 um, so the smallest side of whole 50 um pitches is 350 um. The spine is then
350 - 2 x (124.9 + 2.16) = 95.8 um wide between the tile columns, after the core margin and the row halo.

==========================================  ==============================
figure                                      value
==========================================  ==============================
top standard cells at the tree (run 014)    13,158 um2
SRAMs (3 x 16.72 x 42 + 6 x 8.36 x 33.6)    3,792 um2
spine at a 350 um side                      95.8 x 350 = 33,540 um2
spine utilization                           16,950 / 33,540 = 50.5%
macro die area (die_area_um2)               350 x 350 = 122,500 um2
==========================================  ==============================

At the current 400 um side the same content fills 29% of a 145.8 um spine. Run 006 found 58.8% at 350 um with the
current, wider tile (134.784 um), which is why the macro went to 400 um.

The outline is not locked yet. RTL freeze is not declared, because run 014 calls for one more change to the top
(a reset stage near each tile), and the top's routed area is not known.
