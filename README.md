# Strathspey-EMT

Strathspey-EMT is the edge-MLP force engine of a molecular-dynamics accelerator, hardened on ASAP7 at 1.067 GHz
(937 ps) as a square macro that the chip arrays 8 x 8 by abutment. Each copy owns one column of the simulated
volume. Its top level (`emt_top`) holds the feeder, nine SRAMs, the scatter-add and four 64-bit credit links, and
eight copies of one logic-only tile (`emt_tile`) each test one home particle against every broadcast neighbor
record and run accepted pairs through an 8-8-8-1 INT8 MLP on a weight-stationary array of 8 x 2 multiply-accumulate
cells.

![Placed macro, run 010: eight tiles (blue), SRAMs (orange) and the top's cells (green) in the spine](runs/010-emt_top-place.png)

The tile (`emt_tile`) is signed off: `signoff run signoff/emt_tile.toml` gives SIGNOFF PASS on the routed tile of
run 013 (commit db8a08c), and the rebuild of this tile in run 014's session repeated every figure. The macro
(`emt_top`) is not: its RTL now meets the timing of its clock gates, and it has a clock tree and a global route
(run 014, commit 3cdd28b), but its detailed route was stopped after its second pass (run 016), so it has no GDS
and no sign-off run. Each figure below names the run it comes from, and `runs/` has each run's record.

![Routed tile, run 013: standard cells of one tile](runs/013-emt_tile-routed.png)

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | PASS (setup +16.8 ps, hold +6.4 ps, drc, lvs, ir, gatesim, equiv) | run 013, repeated in run 014's session |
| top sign-off | SIGNOFF PASS | not run: detailed route stopped | run 016 |
| clock at the top | 937 ps, setup at SS with 5% OCV, 28 ps uncertainty | after the tree, setup -74 ps on 2,144 endpoints, hold -90 ps at FF after 9,178 hold buffers; -736 ps on the e and w links at global route | runs 014, 016 |
| top clock gate enables | met | +203 ps unrepaired (was -367 ps) | run 014 |
| sustained MLP rate, dense workload | at least 870 edges per kcycle | 871 | bench `+test=dense`, commit 3cdd28b |
| broadcast rate, sparse workload | at least 7,800 pairs per kcycle | 7,870 | bench `+test=sparse`, commit 3cdd28b |
| size | about 233,000 cells as placed | about 372,000 (8 x 34,626 + 94,895 at the tree) | runs 007, 014 |
| tile cells (locked ceiling) | 54,000, synthesis at most 1.5 x | 36,253 at synthesis | run 013 |
| top cells (locked ceiling) | 34,000, synthesis at most 1.5 x = 51,000 | 80,376 at synthesis | run 014 |
| outline | square, whole number of 50 um bump pitches | 400 x 400 um, tiles 134.784 x 84.24 um; 350 um and 124.9 x 78.1 um at the target utilizations | runs 006, 015 |
| utilization | 60% per tile, 52% at the top | tile 53% routed, top 29% at the tree | runs 013, 014 |
| channels between tiles | at most 10 um | 2.016 um, 9.984 um at mid-height | run 010 |
| clock insertion and skew | 600 ps and 100 ps flat (tile share 300 ps) | tile 256-372 ps at SS (view, derated); top registers about 690 ps at SS, gated branches 130 ps apart at FF | runs 011, 014 |
| Liberty port arcs | within 10 ps of the routed netlist | 484 of 488 arcs at each corner; scan_out arcs off by 14 to 48 ps | view arcs check, run 014's session |
| coverage | 90% of lines and branches | tile 100% and 100%, macro 99.9% and 99.5% | runs 013, 014 |
| scan | 2 chains per tile, 2 at the top, shift intact | tile 2 x 2,882 flops routed; top 18 chains (2 x 8,523 in the top) after global route | runs 013, 014, scan shift script |
| control outputs after reset | none unknown (four-state) | tile routed: none; synthesized top: scan_out unknown for one cycle during reset | run 013, four-state script |
| idle standard-cell power | at most 15% of sustained at TT | 4.07% (estimate: synthesized top, routed tile) | idle power script, commit 3cdd28b |
| IR drop of the macro, flat timing | see the specification | not measured on a routed top | |

The throughput figures are from the macro testbench on the RTL of commit 3cdd28b, run through
`signoff run --only bench`.

## What is closed and what is open

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`) and the design-review table
  (`doc/design_review.rst`).
- Full RTL at ARRAY_COLUMNS = 2: all eight tiles, all nine SRAMs, all four links.
- Reference model and two Murphi models, which `make model` runs.
- Both benches pass with coverage and mutants in CI (macro mutants 27/30 and 19/20 on the RTL of 3cdd28b, tile 27/30
  and 18/20).
- The tile, routed to GDS and signed off, with its scan shift and four-state simulations passing on the routed
  netlist, and its views written from the routed database one corner per session without the output load.
- The top's unit clock gates take their enables from registers woken one cycle ahead, with an assertion in each
  gate that it is open whenever its unit is active (run 014).

Open (each also in `signoff/pending`):

- The top is not routed. Its detailed route converges (32,413 violations after the first pass, 4,599 after the
  second) but was stopped before it finished (run 016). Global route leaves 18 overflowed cells at the mouths
  of the middle link channel, and the hold buffers on the e and w link inputs detour there (-736 ps at global
  route).
- Top timing after the tree: the reset into the far tiles, memory write data, the sequencer's counters and the
  region-table loads miss by 52 to 74 ps; the flow constraints give the scan ports the link budget, and hold misses
  by 90 ps at FF where the tree's gated branches drift apart (run 014).
- Size: the macro is about 1.6 times the 233,000-cell estimate and the top is over its locked cell ceiling.
  ARRAY_COLUMNS stays at 2, since 1 halves the MLP rate below the locked dense goal.
- Outline: the macro is 400 um, not 350 um, and the top fills 29% of its spine against 52%. The tile fills 53%
  of its core against 60%. RTL freeze is not declared, because the top needs a reset stage near each tile, so
  the outline of run 015 is not locked.
- The tile's tree takes up to 372 ps at SS against the plan's 300 ps share, and the top's registers about 690 ps
  against 600 ps flat.
- The north and south link registers sit up to 244 um from their pins, and each output register drives its pin
  through an inverter because the scan flops have only QN.
- Own scripts not yet run on a routed top: flat timing, clock latency through the hierarchy and routed pin
  matching. The idle power ratio (4.07%) rests on the synthesized top. The tile's scan_out clock-to-output arcs
  in the views are 14 to 48 ps faster than the routed netlist.
- A tile runs at 10 to 13 cycles per edge on groups of one to four edges, because a home sum in flight holds a
  credit.
- Mutants that survive the default draw (the bars are met): among them a unit gate's linger term inverted and a
  tile's root gate held open. No port shows a gate that stays open. The idle power check catches held-open tile
  root gates (58%) but not the top's unit gates held open alone (about 5.4% against 15%).

## Tools

The project needs the `signoff` command, which is the project's sign-off: only SIGNOFF PASS is signed off. It also
uses OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang, OpenROAD, Verilator, KLayout and rumur
(installed by `make model`).

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench, coverage and mutants on both levels, the tile flow through global placement with its checks, `signoff run --early` on both levels, and the floorplan check |
| `make bench` | benches of both levels through the sign-off command |
| `make model` | the two Murphi models |
| `make place` | both levels through placement (tile about 10 minutes, top about 25 at 4 threads) |
| `make images` | placement pictures of both levels |
| `make signoff` | both levels to GDS, `signoff run` on each, then the scan shift, four-state and layout checks |
| `make scan-shift`, `make four-state`, `make layout-checks` | the project's own scan shift and four-state simulations and layout checks on the final databases |

`build/` is the working folder; every result there is rebuilt from the committed files.
