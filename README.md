# Strathspey-EMT

Strathspey-EMT is the edge-MLP force engine of a molecular-dynamics accelerator, hardened on ASAP7 at 1.067 GHz
(937 ps) as a square macro that the chip arrays 8 x 8 by abutment. Each copy owns one column of the simulated
volume. Its top level (`emt_top`) holds the feeder, nine SRAMs, the scatter-add and four 64-bit credit links, and
eight copies of one logic-only tile (`emt_tile`) each test one home particle against every broadcast neighbor
record and run accepted pairs through an 8-8-8-1 INT8 MLP on a weight-stationary array of 8 x 2 multiply-accumulate
cells.

![Routed macro, run 018: eight tiles (blue), SRAMs (orange) and the top's cells (green) in the spine](runs/018-emt_top-routed.png)

The tile (`emt_tile`) is signed off: `signoff run signoff/emt_tile.toml` gives SIGNOFF PASS on the routed tile of
run 013, and on commit f4519de (the tile's assertions now wait for their first reset) it passes again with the same
figures. The macro (`emt_top`) is routed to GDS for the first time (run 018, RTL and flow of commit 3e18563) and has
had a whole sign-off run, which fails: timing on the e and w link inputs, port register clocks, slew, gate-level
runs, the RTL match, IR drop and size stay open, while equivalence, DRC, LVS, routing, grid and placement hold.
Later commits change the top's RTL (a second reset stage), its constraints (scan port exceptions) and its flow (port
register clocks, scan chain ends), judged at global route only (run 019); this layout is not yet rebuilt from them.
Each figure below names the run it comes from, and `runs/` has each run's record.

![Routed tile, run 013: standard cells of one tile](runs/013-emt_tile-routed.png)

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | PASS (setup +16.8 ps, hold +6.4 ps, drc, lvs, ir, gatesim, equiv) | run 013, again on f4519de |
| top sign-off | SIGNOFF PASS | FAIL: slack, clocks, electrical, gatesim, rtl, ir, size, levels, record open | run 018 (3e18563) |
| clock at the top | 937 ps, setup at SS with 5% OCV, 28 ps uncertainty | routed: setup -673.6 ps on 3,693 endpoints, hold -109.5 ps at FF on 3,406; -101.5 ps at global route with the reset stages | runs 018, 019 |
| reset into the tiles | met | +239 ps at global route (was -74 ps after the tree) | runs 014, 019 |
| port registers near the mean clock | within 46.85 ps | 146 of 549 over, worst +92 ps | run 018 |
| sustained MLP rate, dense workload | at least 870 edges per kcycle | 871 | bench `+test=dense`, commit a789e65 |
| broadcast rate, sparse workload | at least 7,800 pairs per kcycle | 7,870 | bench `+test=sparse`, commit a789e65 |
| size | about 233,000 cells as placed | about 389,000 routed (8 x 34,626 + 112,297) | runs 013, 018 |
| tile cells (locked ceiling) | 54,000, synthesis at most 1.5 x | 36,253 at synthesis | run 013 |
| top cells (locked ceiling) | 34,000, synthesis at most 1.5 x = 51,000 | 73,212 counted by sign-off, 80,328 at synthesis | runs 018, 019 |
| outline | square, whole number of 50 um bump pitches | 400 x 400 um, tiles 134.784 x 84.24 um; 350 um and 124.9 x 78.1 um at the target utilizations | runs 006, 015 |
| utilization | 60% per tile, 52% at the top | tile 53.0%, top 29.1% routed | run 018 |
| channels between tiles | at most 10 um | 2.016 um, 9.984 um at mid-height | run 010 |
| clock insertion and skew | 600 ps and 100 ps flat (tile share 300 ps) | flat at SS: 708.8 ps insertion, 213.5 ps skew; tile tree 339.8 ps | run 018, clock hierarchy check |
| flat timing | met across the hierarchy | func setup -629.9 ps at SS, hold -146.0 ps | run 018, flat timing check |
| IR drop | 2% per supply | 5.64% VDD, 5.30% VSS | run 018 |
| Liberty port arcs | within 10 ps of the routed netlist | 484 of 488 arcs at each corner; scan_out arcs off by up to 48.1 ps | view arcs check, run 018's session |
| coverage | 90% of lines and branches | tile 100% and 100%, macro 99.9% and 99.5% | commit a789e65 |
| scan | 2 chains per tile, 2 at the top, shift intact | 18 chains shift intact on the routed top (16 x 2,882, 2 x 8,523) | run 018, scan shift script |
| control outputs after reset | none unknown (four-state) | tile: none; routed top: scan_out unknown throughout (chain 16 ends on a flop whose reset waits for its enable) | runs 013, 018 |
| idle standard-cell power | at most 15% of sustained at TT | 6.63% (7.89 mW against 118.9 mW, routed top and tile with SPEF) | run 018, idle power script |
| pin matching | opposite edges at the same offset, layer and order | 4 x 68 pairs match, 400 um = 8 bump pitches | run 018 |

The throughput figures are from the macro testbench on the RTL of commit a789e65, run through
`signoff run --only bench`.

## What is closed and what is open

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`) and the design-review table
  (`doc/design_review.rst`).
- Full RTL at ARRAY_COLUMNS = 2: all eight tiles, all nine SRAMs, all four links.
- Reference model and two Murphi models, which `make model` runs.
- Both benches pass with coverage and mutants in CI (macro mutants 27/30 and 18/20 on the RTL of a789e65, tile 27/30
  and 18/20; the previous commit gives the same 18/20 on the same draw).
- The tile, routed to GDS and signed off, with its scan shift and four-state simulations passing on the routed
  netlist, and its views written from the routed database one corner per session without the output load.
- The top routed to GDS with no routing violation (run 018): equivalence, structure, crossings, placement, grid,
  routing, DRC, LVS and parasitics hold in its sign-off run; scan shift passes through all 18 chains, the scan
  port check proves that the scan ports carry no functional path, idle power is 6.63% of sustained, and pin
  matching, utilization and SLVT share pass.
- A second reset stage beside each tile and for the top's units, so that the reset into the far tiles meets timing
  (+239 ps at global route, run 019).

Open (each also in `signoff/pending`):

- The routed top (run 018) misses setup by 674 ps and hold by 110 ps, worst on the e and w link inputs: their
  port registers are clocked up to 92 ps from the mean, so every input has hold buffers, and these detour round the
  mouths of the 10 um middle channel. The port clock step (commit f4519de) and the later RTL are not yet routed.
  A 20 um channel removed the detours (run 019) but breaks the 10 um channel limit, so it was not kept.
- A build of commit a719423 (run 020) was stopped after the tree, before global route: the port clock step brought
  the port registers from 171 over 30 ps to 1 (worst +32.8 ps), setup after repair is -29.1 ps and hold -137.9 ps
  (the scan path into tile_rst_n[7]), with 2,081 hold buffers. It has no record of its own yet.
- Other top timing at global route (run 019): the send engine's nested packet-queue gates (-101 ps), the halo force
  memory's write data (-89 ps) and the region-table loads (-84 ps).
- Sign-off of the top also leaves open: 530 pins over the slew limit (scan_en into the e channel), gate-level runs
  (the tile's assertions fired before reset; fixed in e2a1a78, not yet simulated), the rtl check (3,200 registers
  unmatched by name, cause not traced), IR drop of 5.6% against 2% at the home force memories, and the record.
- Flat timing and the clock hierarchy miss at SS (insertion 708.8 ps against 600, flat skew 213.5 ps against 100,
  tile tree 339.8 ps against 300). The tile's scan_out clock-to-output arcs in the views are up to 48 ps off.
- The four-state simulation of the routed top shows scan_out[16] unknown throughout, because its chain ended on a
  flop whose reset waits for its enable; the stitch rule of e2a1a78 is not yet built.
- Size: the macro is about 1.7 times the 233,000-cell estimate and the top is over its locked cell ceiling.
  ARRAY_COLUMNS stays at 2, since 1 halves the MLP rate below the locked dense goal.
- Outline: the macro is 400 um, not 350 um, and the top fills 29% of its spine against 52%. The tile fills 53%
  of its core against 60%. RTL freeze is not declared: the send engine's nested gates still miss at global route
  and may need an RTL change, so the outline of run 015 is not locked.
- The north and south link registers sit up to 244 um from their pins, and each output register drives its pin
  through an inverter because the scan flops have only QN.
- A tile runs at 10 to 13 cycles per edge on groups of one to four edges, because a home sum in flight holds a
  credit.
- Mutants that survive the default draw (the bars are met): among them a unit gate's linger term inverted and a
  tile's root gate held open. No port shows a gate that stays open. The idle power check catches held-open tile
  root gates (58%) but not the top's unit gates held open alone (about 5.4% against 15%).
- No bench runs two copies leaving reset together, so the first credit on the eighth edge and the first flit on
  the tenth are not checked.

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
| `make scan-shift`, `make four-state`, `make layout-checks`, `make idle-power` | the project's own scan shift and four-state simulations, layout checks (with the scan port proof) and idle power on the final databases |

`build/` is the working folder; every result there is rebuilt from the committed files.
