Top clock gates with registered enables
=======================================

Run 012 showed that the top's unit clock gates, and the region tables' entry gates below the table gate, are
clocked 200 to 400 ps before the registers that decode their enables, so 2,368 endpoints missed setup after repair.
This run takes the RTL change that followed and builds the top from synthesis through the clock tree and global
route, against the tile views written from the routed tile of this session (whose sign-off repeats run 013 exactly:
setup +16.75 ps, hold +6.41 ps).

RTL change
----------

- Each unit gate's enable is now a register on the free clock. It is set one cycle ahead by a wake condition: a
  flit in any link input register, a local queue that is not empty, or a dispatch unit that is active (region
  tables), and for the other five units also a sequencer that is not idle. A gate now opens one cycle after its
  wake and closes one cycle after its linger ends.
- An assertion in every unit gate checks that the gate is open whenever its unit's activity is high. With both
  wake terms tied low the bench fails on it in config, done_wait and workload (seen once), and with the change in
  place the bench passes 15 of 15 runs with the same figures as before (871 edges and 7,870 pairs per kcycle).
  Coverage and mutants pass (one new survivor, the linger term of the send gate inverted, which no port shows).
- The region-table words (2,736 bits) are registers with a load enable in place of 320 entry gates, because the
  header match that decides a load does not fit in the cycle left after a gate's early clock.

Synthesis gave 80,376 cells for the top against 73,645 before, mostly the load multiplexers of the table words.

Clock tree
----------

Commands::

    make -f flow/Makefile final NUM_CORES=8     # stopped after the tree and global route

The unit gate enables now pass with room to spare (unrepaired slack, SS)::

    u_force_gate/u_clock_gate.u_cell/ENA      1081.24  878.03  203.21 (MET)
    u_dispatch_gate/u_clock_gate.u_cell/ENA   1226.98  814.00  412.98 (MET)
    u_table_gate/u_clock_gate.u_cell/ENA      1284.01  867.25  416.76 (MET)

After repair on the worst tenth, setup still misses on four groups of paths::

    final | 8 | 1254 | 62 | 24 | 40 | +0.0% | -73.995 | -3075.6 | -57948.4 | 2144 | u_tile_3/rst_n
    [INFO RSZ-0032] Inserted 9178 hold buffers.

- The reset into the tiles. core_rst_n is clocked at 693 ps on the register tree, behind ten balancing buffers,
  and the tile clock pins at 279 ps, so the 300 um reset tree to the far tiles and the tile's own 100 ps setup
  have 937 - 414 ps. A reset register near each tile, with the same stage added for the top's units, would
  give it a full cycle again.
- Halo force memory write data and the sequencer's awaited counters (-55 to -73 ps), and the region-table
  load enables (-52 to -54 ps), all within reach of a repair over all endpoints.
- Tile scan inputs: the flow constraints give the scan ports the 375 ps link budget at 937 ps, although they
  move only at the shift clock. The repair spent most of its passes on u_tile_3/scan_in[0] (-96 ps).

Hold misses by up to 90 ps at FF after 9,178 hold buffers. The worst paths cross gated branches. The tree
balances the branches at SS with chains of delay buffers (ten BUFx8 ahead of the spine gate), which shrink more
than the gated branches at FF: a force-queue entry register is clocked at 312 ps and a spine register at 444 ps
at FF. The scan chains that run from force-queue entries into the spine, and the memory write data inputs, then
need hold buffers. The tile clock pins arrive at 174 ps at FF.

Global route
------------

With the clock tree and the hold buffers, global route leaves 18 overflowed cells (M6 9, M2 5, M4 3, M7 1), down
from 70 to 85 in run 012, all at the mouth of the west link channel where the link registers' fence meets the
pins. The stock step then stops in its final incremental route (GRT-0116), so the top now runs its own global
route step (flow/emt_top/global_route.tcl) that keeps the route and leaves the overflow to detailed routing.

=========================  ==============  ================
figure                     run 012         run 014
=========================  ==============  ================
gate enable slack (SS)     -367 ps         +203 ps
setup WNS after repair     -141.2 ps       -74.0 ps
failing setup endpoints    2,368           2,144
hold after repair (FF)     -134 ps         -90 ps
hold buffers               13,182          9,178
global route overflow      70 to 85        18
=========================  ==============  ================

Scan shift on the globally routed top with its eight routed tiles::

    chain 16: 8523 flops in the netlist, 8523 in the list, inverting: PASS
    chain 17: 8523 flops in the netlist, 8523 in the list, inverting: PASS
    SCAN SHIFT PASS: emt_top, 18 of 18 chains shift intact (build 299 s, run 33 s, total 345 s)

Not done in this run: repair over all endpoints, the reset stage per tile, a flow budget for the scan ports and
a tree that holds the gated branches together at FF. Each needs another run of the tree stage (about 45 minutes).
