# Strathspey-EMT

Strathspey-EMT is the edge-MLP force engine of a molecular-dynamics accelerator, hardened on ASAP7 at 1.067 GHz
(937 ps) as a square macro that the chip arrays 8 x 8 by abutment. Each copy owns one column of the simulated
volume. Its top level (`emt_top`) holds the feeder, nine SRAMs, the scatter-add and four 64-bit credit links, and
eight copies of one logic-only tile (`emt_tile`) each test one home particle against every broadcast neighbor
record and run accepted pairs through an 8-8-8-1 INT8 MLP on a weight-stationary array of 8 x 2 multiply-accumulate
cells.

![Routed macro, run 021: eight tiles (blue), SRAMs (orange) and the top's cells (green) in the spine](runs/021-emt_top-routed.png)

The tile (`emt_tile`) is signed off: `signoff run signoff/emt_tile.toml` gives SIGNOFF PASS on the routed tile of
run 013, and on commit f4519de it passes again with the same figures. Its layout was built before commit e2a1a78,
whose only tile change is simulation-only assertion gating that synthesis removes; a rebuild renumbers the
netlist's internal names.

The macro (`emt_top`) is routed to GDS on the sources of commit 1669c29 (run 021) and signed off with
`signoff run signoff/emt_top.toml --record`, which fails. Moving the e and w link registers from the middle
channel to the spine's edge took the routed setup miss from -674 ps (run 018) to -114 ps; setup, hold, port clock
skew and clock slew, pin slew, IR drop and size stay open, while equivalence, the RTL match, gate-level runs, DRC,
LVS, routing, grid and placement hold. Run 022 adds chains stitched by clock gate, memory clock leaves and a
stronger grid over the force memories, judged at global route only (-50.2 ps, hold -56.7 ps). Each figure below
names the run it comes from, and `runs/` has each run's record.

![Routed tile, run 013: standard cells of one tile](runs/013-emt_tile-routed.png)

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | PASS (setup +16.8 ps, hold +6.4 ps, drc, lvs, ir, gatesim, equiv) | run 013, again on f4519de |
| top sign-off | SIGNOFF PASS | FAIL: slack, clocks, electrical, ir and size open; crossings failed on an unlisted scan crossing (listed since, passes) and four stale pending rows | run 021 (1669c29) |
| clock at the top | 937 ps, setup at SS with 5% OCV, 28 ps uncertainty | routed: setup -113.5 ps on 2,768 endpoints, hold -103.9 ps at SS and -70.7 ps at FF on up to 3,050; -50.2 ps and -56.7 ps at global route in run 022 | runs 021, 022 |
| link ports | flops with no logic to the pin, 375 ps inside the copy | inputs +233 ps at global route; e and w outputs -18.5 ps routed on 6 ports | run 021 |
| reset into the tiles | met | +94.9 ps at global route | run 021 |
| port registers near the mean clock | within 46.85 ps | 12 of 545 over, worst +60.5 ps at SS; 1 over 30 ps after the tree in run 022 | runs 021, 022 |
| sustained MLP rate, dense workload | at least 870 edges per kcycle | 871 | bench `+test=dense`, commit 1669c29 |
| broadcast rate, sparse workload | at least 7,800 pairs per kcycle | 7,870 | bench `+test=sparse`, commit 1669c29 |
| size | about 233,000 cells as placed | about 390,000 routed (8 x 34,626 + 112,932) | runs 013, 021 |
| tile cells (locked ceiling) | 54,000, synthesis at most 1.5 x | 36,253 at synthesis | run 013 |
| top cells (locked ceiling) | 34,000, synthesis at most 1.5 x = 51,000 | 73,739 counted by sign-off, 80,781 at synthesis | run 021 |
| outline | square, whole number of 50 um bump pitches | 400 x 400 um, tiles 134.784 x 84.24 um; 350 um and 124.9 x 78.1 um at the target utilizations | runs 006, 015 |
| utilization | 60% per tile, 52% at the top | tile 53.0%, top 29.2% routed | runs 013, 021 |
| channels between tiles | at most 10 um | 2.016 um, 9.984 um at mid-height | run 010 |
| clock insertion and skew | 600 ps and 100 ps flat (tile share 300 ps) | flat at SS: 690.3 ps insertion, 205.8 ps skew; tile tree 338.7 ps | run 021, clock hierarchy check |
| flat timing | met across the hierarchy | func setup -113.5 ps at SS, hold -103.9 ps at SS, -70.7 ps at FF | run 021, flat timing check |
| IR drop | 2% per supply | 5.97% VDD, 5.75% VSS routed; own estimate 1.54% and 1.65% with the grid of run 022 | runs 021, 022 |
| Liberty port arcs | within 10 ps of the routed netlist | 484 of 488 arcs at each corner; scan_out arcs off by up to 48.1 ps | view arcs check, with run 021 |
| coverage | 90% of lines and branches | passes on both levels (sign-off coverage check) | commit 1669c29 |
| scan | 2 chains per tile, 2 at the top, shift intact | 18 chains shift intact on the routed top (16 x 2,882, 2 x 8,634) | run 021, scan shift script |
| control outputs after reset | none unknown (four-state) | tile: none; routed top: scan_out unknown for one cycle after the third edge | runs 013, 021 |
| idle standard-cell power | at most 15% of sustained at TT | 6.63% (7.89 mW against 118.9 mW, routed top and tile with SPEF); not yet run on run 021 | run 018, idle power script |
| pin matching | opposite edges at the same offset, layer and order | 4 x 68 pairs match, 400 um = 8 bump pitches | run 021 |

The throughput figures are from the macro testbench on the RTL of commit 1669c29, run through sign-off's bench
check.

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
- The top routed to GDS with no routing violation (run 021): equivalence, the RTL match (after synthesis keeps the
  state encodings and the spine's row registers), gate-level runs, structure, placement, grid, routing, DRC, LVS,
  corners, macros, power, mutants, goals and parasitics hold in its sign-off run; scan shift passes through all 18 chains, the scan
  port check proves that the scan ports carry no functional path, and pin matching, utilization and SLVT share
  pass.
- The e and w link registers at the spine's edge with their port buffers at the pins, which took global route from
  106 overflows and -881.7 ps (run 020) to none and -91.9 ps (run 021).

Open (each also in `signoff/pending`):

- Setup on the routed top of run 021 misses by 113.5 ps on 2,768 endpoints: the scatter-add sum into the w halo
  force memory, the send engine's 256-way cell select into its packet queue and the region-table loads. The e and w
  outputs miss by up to 18.5 ps on the wire across the tile. Run 022 reads -50.2 ps at global route, with the
  region-table loads worst.
- Hold on run 021 misses by up to 103.9 ps, mostly on scan inputs where a chain crosses between clock trees; run 022
  stitches the top's chains by clock gate (-56.7 ps at global route, hold TNS after the tree a ninth of run 021's).
- The ECO stage (flow/scripts/eco.tcl, `make -f flow/Makefile top-eco`) is written but has not run to its end; its
  detailed route on the tile needed more than the 8 GB it was given.
- Port clock skew (12 registers up to 60.5 ps from the mean against 46.85 ps), clock slew at the tile reset copies
  (220.5 ps against 60 ps) and 203 pins over the slew limit on the scan enable into the result buffers.
- IR drop of 5.97% against 2% at the home force memories; run 022's grid is estimated at 1.54% but not yet routed.
- Flat timing and the clock hierarchy miss at SS (insertion 690.3 ps against 600, flat skew 205.8 ps against 100,
  tile tree 338.7 ps against 300, tile clock pins 35.9 ps apart against 20). The tile's scan_out clock-to-output
  arcs in the views are up to 48 ps off.
- The four-state simulation of the routed top shows scan_out unknown for one cycle after the third edge.
- Idle power is not yet measured on run 021 (6.63% on run 018).
- Size: the macro is about 1.7 times the 233,000-cell estimate and the top is over its locked cell ceiling
  (73,739 against 51,000). ARRAY_COLUMNS stays at 2, since 1 halves the MLP rate below the locked dense goal.
- Outline: the macro is 400 um, not 350 um, and the top fills 29% of its spine against 52%. The tile fills 53%
  of its core against 60%. RTL freeze is not declared: the send engine's cell select and the region-table loads
  still miss at global route and call for pipelining in the RTL, so the outline of run 015 is not locked.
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
