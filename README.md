# Strathspey-EMT

Strathspey-EMT is the edge-MLP force engine of a molecular-dynamics accelerator, hardened on ASAP7 at 1.067 GHz
(937 ps) as a square macro that the chip arrays 8 x 8 by abutment. Each copy owns one column of the simulated
volume. Its top level (`emt_top`) holds the feeder, nine SRAMs, the scatter-add and four 64-bit credit links, and
eight copies of one logic-only tile (`emt_tile`) each test one home particle against every broadcast neighbor
record and run accepted pairs through an 8-8-8-1 INT8 MLP on a weight-stationary array of 8 x 2 multiply-accumulate
cells.

![Routed macro, run 022: eight tiles (blue), SRAMs (orange) and the top's cells (green) in the spine](runs/022-emt_top-routed.png)

The tile (`emt_tile`) is signed off: `signoff run signoff/emt_tile.toml` gives SIGNOFF PASS on the routed tile of
run 013, and on commit f4519de it passes again with the same figures. Its layout was built before commit e2a1a78,
whose only tile change is simulation-only assertion gating that synthesis removes; a rebuild renumbers the
netlist's internal names.

The RTL is frozen at commit a0ccf5a. The macro (`emt_top`) is routed to GDS on the sources of commit bb380cb
(run 022), with chains stitched by clock gate, memory clock leaves and a grid over the force memories. Its sign-off
run closes the IR drop (1.62%) and the clock checks, and leaves setup (-66.0 ps), hold (-72.0 ps), pin slew and
size open; it was stopped after gatesim for memory, so its DRC and later stages did not run on this layout (run
021 passed DRC). Two later runs are judged at global route: run 023 balances the unit clock trees and repairs at
global route (-2.7 ps, hold +13.7 ps), and run 025, on the frozen RTL, ends global route at -0.1 ps of setup on one
endpoint and +11.1 ps of hold. Each figure below names the run it comes from, and `runs/` has each run's record.

![Routed tile, run 013: standard cells of one tile](runs/013-emt_tile-routed.png)

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | PASS (setup +16.8 ps, hold +6.4 ps, drc, lvs, ir, gatesim, equiv) | run 013, again on f4519de |
| top sign-off | SIGNOFF PASS | not signed off: slack, electrical and size open; ir and clocks pass (their pending rows failed as stale); stopped after gatesim, so drc, mutants, levels and goals did not run | run 022 (bb380cb) |
| clock at the top | 937 ps, setup at SS with 5% OCV, 28 ps uncertainty | routed: setup -66.0 ps on 2,814 endpoints, hold -72.0 ps at SS and -53.5 ps at FF on up to 460; at global route after repair -2.7 ps and +13.7 ps (run 023), -0.1 ps on one endpoint and +11.1 ps on the frozen RTL (run 025) | runs 022, 023, 025 |
| link ports | flops with no logic to the pin, 375 ps inside the copy | inputs +233 ps at global route (run 021); w outputs -53.2 ps routed on 2 ports | runs 021, 022 |
| reset into the tiles | met | +94.9 ps at global route | run 021 |
| port registers near the mean clock | within 46.85 ps | met (sign-off clocks check) | run 022 |
| sustained MLP rate, dense workload | at least 870 edges per kcycle | 871 | bench `+test=dense`, commit 1669c29 |
| broadcast rate, sparse workload | at least 7,800 pairs per kcycle | 7,870 | bench `+test=sparse`, commit 1669c29 |
| size | about 233,000 cells as placed | about 385,000 routed (8 x 34,626 + 108,059) | runs 013, 022 |
| tile cells (locked ceiling) | 54,000, synthesis at most 1.5 x | 36,253 at synthesis | run 013 |
| top cells (locked ceiling) | 34,000, synthesis at most 1.5 x = 51,000 | 73,739 counted by sign-off, 80,781 at synthesis | runs 021, 022 |
| outline | square, whole number of 50 um bump pitches | built: 400 x 400 um, tiles 134.784 x 84.24 um; at the target utilizations 350 x 350 um (122,500 um2), tiles 125.334 x 80.31 um, spine 96.0 um, recorded at RTL freeze | runs 006, 025 |
| utilization | 60% per tile, 52% at the top | tile 53.0%, top 28.6% routed; 59.8% and 49.6% at the recorded outline | runs 013, 022, 025 |
| channels between tiles | at most 10 um | 2.016 um, 9.984 um at mid-height | run 010 |
| clock insertion and skew | 600 ps and 100 ps flat (tile share 300 ps) | flat at SS: 690.3 ps insertion, 205.8 ps skew; tile tree 338.7 ps | run 021, clock hierarchy check |
| flat timing | met across the hierarchy | func setup -113.5 ps at SS, hold -103.9 ps at SS, -70.7 ps at FF | run 021, flat timing check |
| IR drop | 2% per supply | 1.62% VDD, 1.52% VSS routed (sign-off ir) | run 022 |
| Liberty port arcs | within 10 ps of the routed netlist | 484 of 488 arcs at each corner; scan_out arcs off by up to 48.1 ps | view arcs check, with run 021 |
| coverage | 90% of lines and branches | passes on both levels (sign-off coverage check) | commit 1669c29 |
| scan | 2 chains per tile, 2 at the top, shift intact | 18 chains shift intact on the routed top (16 x 2,882, 2 x 8,634) | runs 021, 022, scan shift script |
| control outputs after reset | none unknown (four-state) | tile: none; routed top: scan_out[17:16] unknown for one cycle after the third edge; all 18 known on run 025's tree netlist | runs 013, 022, 025 |
| idle standard-cell power | at most 15% of sustained at TT | 6.63% (7.89 mW against 118.9 mW, routed top and tile with SPEF); not yet run on runs 021 to 025 | run 018, idle power script |
| pin matching | opposite edges at the same offset, layer and order | 4 x 68 pairs match, 400 um = 8 bump pitches | runs 021, 022 |

The throughput figures are from the macro testbench on the RTL of commit 1669c29, run through sign-off's bench
check, and the frozen RTL of commit a0ccf5a gives the same figures.

## What is closed and what is open

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`) and the design-review table
  (`doc/design_review.rst`).
- Full RTL at ARRAY_COLUMNS = 2: all eight tiles, all nine SRAMs, all four links.
- Reference model and two Murphi models, which `make model` runs.
- Both benches pass with coverage and mutants in CI (macro mutants 27/30 and 19/20 on the RTL of 1669c29, tile 27/30
  and 18/20).
- The tile, routed to GDS and signed off, with its scan shift and four-state simulations passing on the routed
  netlist, and its views written from the routed database one corner per session without the output load.
- The top routed to GDS with no routing violation (runs 021 and 022). In run 021's sign-off equivalence, the RTL
  match, gate-level runs, structure, placement, grid, routing, DRC, LVS, corners, macros, power, mutants, goals and
  parasitics hold; run 022's sign-off repeats them up to gatesim (DRC, mutants and goals not run) and adds the IR
  drop (1.62% and 1.52%) and the clock checks (port clock skew and clock slew). Scan shift passes through all 18
  chains, the scan port check proves that the scan ports carry no functional path, and pin matching, utilization
  and SLVT share (1.0%) pass.
- The e and w link registers at the spine's edge with their port buffers at the pins, which took global route from
  106 overflows and -881.7 ps (run 020) to none and -91.9 ps (run 021).
- RTL freeze at commit a0ccf5a, with the region tables' match registers and late cell-end writes proved equal to
  the earlier tables by k-induction (`make proofs`, in CI), and the outline at the target utilizations recorded
  (run 025's record).

Open (each also in `signoff/pending`):

- Setup on the routed top of run 022 misses by 66.0 ps on 2,814 endpoints (worst the sequencer's state into the
  force unit's issue address), and two w link outputs by 53.2 ps. Runs 023 and 025, which balance the unit clock
  trees and repair at global route, are not yet routed: run 023 reads -2.7 ps at global route after repair, and run
  025, on the frozen RTL, -0.1 ps on one endpoint with +11.1 ps of hold.
- Hold on run 022 misses by up to 72.0 ps at SS on 104 endpoints and 53.5 ps at FF on 460, worst the chain crossing
  from the send engine's queue into the e link receiver; run 023 leaves +13.7 ps at global route.
- The ECO stage (flow/scripts/eco.tcl, `make -f flow/Makefile top-eco`) is written but has not run to its end; its
  detailed route on the tile needed more than the 8 GB it was given.
- 153 pins over the slew limit at SS on run 022, worst 0.476 ns against 0.32 ns.
- Flat timing and the clock hierarchy miss at SS on run 021 (insertion 690.3 ps against 600, flat skew 205.8 ps
  against 100, tile tree 338.7 ps against 300, tile clock pins 35.9 ps apart against 20), and neither check has run
  on a later layout. The tile's scan_out clock-to-output arcs in the views are up to 48 ps off.
- The four-state simulation of the routed top of run 022 shows scan_out[17:16] unknown for one cycle after the third
  edge, because a top chain ended behind a unit gate; the chains now end on free-clock flops, which passes on run
  025's tree netlist but is not routed.
- Idle power is not yet measured on runs 021 to 025 (6.63% on run 018).
- Size: the macro is about 1.65 times the 233,000-cell estimate and the top is over its locked cell ceiling
  (73,739 against 51,000), which the RTL freeze leaves open. ARRAY_COLUMNS stays at 2, since 1 halves the MLP rate
  below the locked dense goal.
- Outline: the macro is built at 400 um, and the top fills 28.6% of its spine against 52%; the tile fills 53% of its
  core against 60%. The outline at the targets (350 um, tiles 125.334 x 80.31 um) is recorded but not built.
- The north and south link registers sit up to 277 um from their pins, and each output register drives its pin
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
uses OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang, SymbiYosys with Yices, OpenROAD, Verilator,
KLayout and rumur (installed by `make model`).

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench, coverage and mutants on both levels, the region tables' proof, the tile flow through global placement with its checks, `signoff run --early` on both levels, and the floorplan check |
| `make bench` | benches of both levels through the sign-off command |
| `make model` | the two Murphi models |
| `make proofs` | the k-induction proof (SymbiYosys) that the region tables' match registers always agree with the last run's words and that a valid run's cell ends follow same-cycle writes exactly one cycle late |
| `make place` | both levels through placement (tile about 10 minutes, top about 25 at 4 threads) |
| `make images` | placement pictures of both levels |
| `make signoff` | both levels to GDS, `signoff run` on each, then the scan shift, four-state and layout checks |
| `make scan-shift`, `make four-state`, `make layout-checks`, `make idle-power` | the project's own scan shift and four-state simulations, layout checks (with the scan port proof) and idle power on the final databases |

`build/` is the working folder; every result there is rebuilt from the committed files.
