# Strathspey-EMT

Strathspey-EMT is the edge-MLP force engine of a molecular-dynamics accelerator, hardened on ASAP7 at 1.067 GHz
(937 ps) as a square macro that the chip arrays 8 x 8 by abutment. Each copy owns one column of the simulated
volume. Its top level (`emt_top`) holds the feeder, nine SRAMs, the scatter-add and four 64-bit credit links, and
eight copies of one logic-only tile (`emt_tile`) each test one home particle against every broadcast neighbor
record and run accepted pairs through an 8-8-8-1 INT8 MLP on a weight-stationary array of 8 x 2 multiply-accumulate
cells.

![Placed macro, run 039b at 350 x 350 um (files of commit b45ddc9): eight tiles (blue), SRAMs (orange) and the top's cells (green) in the spine, with the keep-outs beside it hatched and the e and w port buffers and repeaters in the middle channel](runs/039-emt_top-placed.png)

The tile's layout is run 030's, rebuilt unchanged in runs 033 and 039 (run 039a from the files of commit
b45ddc9; the tile's sources have not changed since commit 7db1cb0 but for a comment in its constraints) at the
outline locked at RTL freeze (125.712 x 79.92 um). It is signed off: `signoff run signoff/emt_tile.toml`
(signoff 1.6d) gives SIGNOFF PASS on run 039a (setup +10.4 ps at SS, hold +5.8 ps at FF), as on run 033. Since
commit b45ddc9 its views for the top are written with no driving cell on any input, because write_timing_model
counts a driver's delay into every arc: on the routed tile the drivers made each hold constraint of the fast view
2.3 to 6.3 ps easier (runs/039-rebuild-and-undriven-views.rst).

The top is not signed off, and no routed top of its present RTL exists. The present RTL has a waiting queue of
eight flits on each link, two stacks and ten runs in the n and s halo regions, a 10-bit halo-sum index and link
input registers with no reset gate (since commit f3faac8), with the timing stages of commits ad68b21 to ab83969
and every documented latency kept; its top SDC gives the link ports 534 ps outside (since cdf4ff8), so that
sign-off holds each copy to the 375 ps inside that two abutted copies need. The flow's global-route step ends
with a guide route with heavier layer adjustments on M2 and M3 (flow/emt_top/guide_route.tcl), and the detailed
router writes a snapshot after each pass, from which `make -f flow/Makefile top-route-resume` carries a stopped
route on after three passes that reroute nothing.

The latest layout of the present RTL is run 039b (files of commit b45ddc9, on the tile of run 039a), built to its
global route: cells fill 61.6% of the spine against the 52% limit, placement repair ends at +3.1 ps (TNS 0), the
global-route step reads setup +15.6 ps and hold +5.0 ps after repair and the link hold trim, and its guide route
setup -18.9 ps (18 endpoints, the e and w link inputs worst) and hold -19.6 ps at FF (21 scan inputs, the worst
clocked from a leaf net that spans 44.5 um), with no overflow, in the flow's own estimate. Its detailed route at
12 threads left 43,475 violations after the first pass (56 min) and 5,936 after the second (1 h 22 min), and was
stopped there; a full route takes about five hours (runs/039-rebuild-and-undriven-views.rst).

In this README the bench, coverage and mutant figures come from commit ab83969 (the bench check from e76f648),
the size figures from the synthesis of ab83969, the placement, tree and global-route figures from runs 036d
(files of 31c0803) and 039b (files of b45ddc9) as marked, and the tile's sign-off from run 039a (files of
b45ddc9).

The last routed top, run 031, is of the RTL before these changes (files of commit 96debf7). The sign-off command
read setup -30.1 ps at SS and hold -10.8 ps at FF on it, with slew and clock slew open and LVS, IR, routing, the
gate-level bench and the logic checks passing. Its figures, and those of runs 026 to 029 in the table, describe
that earlier design and the flow that built it, not the present RTL. Sign-off is the machine's `signoff`
command, which this project needs; only its SIGNOFF PASS counts as signed off. Records:
runs/039-rebuild-and-undriven-views.rst, runs/038-top-guide-route-and-detailed-route.rst, runs/037-top-detailed-route-stopped-and-route-snapshots.rst, runs/036-read-ahead-late-clear-and-anchors.rst, runs/035-skid-stages-and-keep-out.rst, runs/034-top-front-registers-placed.rst, runs/033-mended-rtl-placed.rst, runs/032-top-eco-held-wire-route.rst, runs/031-top-detailed-route.rst,
runs/030-new-tile-tree-and-top-trunk.rst and runs/028-top-signoff-and-eco-on-run-027.rst. Integration notes for
the chip are in `doc/integration.rst`.

![Routed tile, run 030: standard cells of one tile, spread over the whole core](runs/030-emt_tile-routed.png)

## Targets and results

Figures marked "earlier RTL" were measured on layouts of the RTL before commit f3faac8.

| target | specification | measured | source |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | PASS at the locked outline (setup +10.4 ps at SS, hold +5.8 ps at FF, drc, lvs, ir, gatesim, equiv, mutants, die-area goal; signoff 1.6d); clock latency 227.8 ps and skew 27.5 ps at SS (run 030) | layout run 030 rebuilt in runs 033 and 039a (files of b45ddc9), sign-off run 039a |
| top sign-off, present RTL | SIGNOFF PASS | not signed off: no finished detailed route (run 039b, rebuilt from the files of b45ddc9: the detailed route at 12 threads left 43,475 and 5,936 violations after its first two passes and was stopped, 2 h 27 min with pin access; run 038 on 036d's repair stopped after three passes with 4,499 violations left, 3 h 45 min at 12 threads); run 039b through the global route: placement repair ended at +3.1 ps (TNS 0), -0.03 ps after the tree step, global route with no overflow, then setup +15.6 ps (TNS 0) and hold +5.0 ps after repair and the link hold trim, and on the guide route setup -18.9 ps (TNS -99.5 ps) and hold -19.6 ps at FF, left for the ECO; run 036d's guide route (run 038): setup -31.0 ps and hold -48.6 ps | runs 039b (files of b45ddc9), 038 and 036d |
| top sign-off, run 031, earlier RTL | SIGNOFF PASS | not signed off: slack (setup -30.1 ps at SS on 79 endpoints, hold -10.8 ps at FF on 10), electrical (82 slew pins at SS) and clocks (39 register clock pins up to 133.3 ps at TT on one leaf) open; lvs, ir, routing, equiv, rtl and the rest pass; drc, mutants and the goals did not report | run 031 (layout from the files of 96debf7, sign-off at fc8cda8) |
| top ECO, run 032, earlier RTL | SIGNOFF PASS | a try on run 031 met setup (+10.7 ps at SS) and hold (+4.3 ps at FF) and sign-off passed slack, electrical, clocks and gatesim on it, but lvs found 190 shorts from a fault in the held-wire route, since fixed; the fixed stage has not finished on any layout | run 032 (files of e94d41a) |
| clock at the top | 937 ps, setup at SS with 5% OCV, 28 ps uncertainty | present RTL: run 039b (flow estimate): +3.1 ps at placement, -0.03 ps after the tree, +15.6 ps after the global route's repair and -18.9 ps on the guide route that the detailed router follows; run 036d: no failing endpoint at placement or after the tree, +6.9 ps after the global route's repair, and -31.0 ps on its guide route (run 038); run 035g before the RTL changes of ab83969: -74.6 ps at global route; earlier RTL: -30.1 ps at SS routed (run 031) | runs 039, 038, 036, 035 and 031 |
| link ports | flops with no logic to the pin, 375 ps inside the copy | input registers take their pins with no reset gate since f3faac8: `make link-ports` passes on the synthesized top (544 bits, only buffers between pin and register; 12 gated bits on the earlier RTL) and the floorplan check's link-path item passes on run 036d's placed top; outputs straight from the register's QN; registers n 5.1 and s 4.9 um from their pins, e 9.3 and w 7.8 um past the tile column, that is about 135 um from their pins, with their repeaters in the middle channel (run 039b placed; 036d: s 4.8, w 8.0); 375 ps inside is held by 534 ps outside in the function SDC since cdf4ff8, which sign-off has not yet checked on a routed top | runs 036d and 039b, make link-ports |
| sustained MLP rate, dense workload | at least 870 edges per kcycle on the specification's dense workload (particles spread through one cell, neighbors' halo sums during the walk) | 593 (96,328 edges in 162,224 cycles): missed, listed in signoff/pending | bench `+test=dense`, CI |
| broadcast rate, sparse workload | at least 7,800 pairs per kcycle | 7,870 | bench `+test=sparse`, CI |
| size | about 233,000 cells as placed (requirements); about 454,000 routed after the specification's size correction | earlier RTL: about 453,700 routed, fill and decap aside (8 x 43,344 + 106,907, taps included); present RTL: 117,765 placed top cells before the tree (run 036d) | runs 026 and 036d |
| tile cells (locked ceiling) | 54,000, synthesis at most 1.5 x | 36,282 at synthesis (sign-off) | run 033 |
| top cells (locked ceiling) | 73,000 at synthesis, corrected at RTL freeze from the first estimate of 17,000 | 100,259 logic cells (111,219 with buffers and ties, 23,324 registers), within sign-off's ceiling of 1.5 x (size check PASS) | sign-off size check on the synthesis of ab83969 |
| outline | square, whole number of 50 um bump pitches; locked die-area goals 122,500 um2 and 10,066 um2 | built: 350 x 350 um (122,500 um2), tiles 125.712 x 79.92 um (10,047 um2), spine 96.4 um | run 033 |
| utilization | 60% per tile, 52% at the top | tile 59.1% (sign-off); top 61.6% of its spine at placement (20,509 of 33,312 um2), floorplan check FAIL (earlier RTL: 47.3%, run 028) | runs 039, 036d and 028 |
| channels between tiles | at most 10 um | 2.016 um, 9.984 um at mid-height | run 033, floorplan check |
| clock insertion and skew | 600 ps and 100 ps flat (tile share 300 ps) | earlier RTL: run 027 routed, at SS, insertion 774.8 ps, skew 246.1 ps, tile pins 89.1 ps apart, top 94.9 ps after the tiles (all seven items missed at SS, three at FF); run 030 at global route (flow estimate): insertion 498.1 ps, flat skew 85.3 ps, all within budget | run 028 on run 027; run 030 |
| flat timing | met across the hierarchy | earlier RTL: func setup -43.3 ps at SS, hold -8.1 ps at SS and -24.1 ps at FF; shift hold -31.5 ps at FF | run 028 on run 027 |
| IR drop | 2% per supply at the top, fed at the bumps | earlier RTL: 1.96% VDD, 1.81% VSS at 49 bumps a rail (sign-off ir) | run 028 on run 027 |
| Liberty port arcs | within 10 ps of the routed netlist | tile views, which count no input driver since b45ddc9: 488 of 488 arcs at SS, TT and FF, worst 4.3 ps (scan_out[1] at FF; `scripts/checks/run_checks.sh view_arcs` on run 039a, its three bad inputs still caught); earlier RTL's macro models: 1,748 arcs at each corner, largest difference 0.0 ps | runs 039a, 028 and 029 |
| coverage | 90% of lines and branches | passes on both levels (sign-off coverage check) | CI |
| mutants | the sign-off command's bars | top passes, four older survivors left; tile passes | CI |
| scan | 2 chains per tile, 2 at the top, shift intact | earlier RTL: 18 chains shift intact on the routed top (16 x 2,882, 2 x 8,720); present RTL: the routed tile's 2 chains of 2,882 shift intact (run 039a); on the top's global-route netlist (before its detailed route and ECO) 18 of 18 chains shift intact (16 x 2,882, 2 x 11,662, run 039b) | run 028 on run 027; run 039 |
| control outputs after reset | none unknown (four-state) | present RTL: none on the routed tile (4 of 4, run 039a) and none on the top's global-route netlist, before its detailed route and ECO (18 of 18, run 039b); earlier RTL: none on the routed top (18 of 18) | runs 039 and 028 on run 027 |
| idle standard-cell power | at most 15% of sustained at TT | earlier RTL: 6.32% (7.5 mW idle against 119.2 mW sustained); not run on the present RTL | run 028 on run 027 |
| pin matching | opposite edges at the same offset, layer and order | 4 x 68 pairs match, 350 um = 7 bump pitches | run 033, floorplan check |

The throughput figures come from the macro testbench through sign-off's bench check, which CI runs on every
commit.

## What is closed and what is open

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), the design-review table with the closure
  findings (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`), stated for the present RTL.
- Full RTL at ARRAY_COLUMNS = 2: all eight tiles, all nine SRAMs, all four links. Since commit f3faac8: each link's
  waiting queue (a packet that its phase cannot take no longer blocks the halo sums behind it), two stacks and ten
  runs in the n and s halo regions (the schedule with record hop count 0 or 1 stores every record), the 10-bit
  halo-sum index and link input registers without a reset gate. Since commit 3a876e0 (and 2e2e5a3 for the
  result buffers), phase registers for each link and front registers at the local queues' heads; since commit
  ad68b21 a two-flit skid stage behind each local queue and a two-entry output stage in each result buffer, and
  since 9b04cf5 home cell ends written a cycle late, and since ab83969 the send engine's read-ahead of the
  scanned cell's end, the region tables' clear a cycle after begin and five kept phase copies, with the same
  latencies; the new assertions were each seen to fail on a mutated copy, and since e76f648 the bench checks
  every node packet that the macro sends against the records loaded with its cell. Each mend has a bench run
  that failed before it
  (`done_wait`, `config`, `boundary`, `timesteps`, `same_particle`) and `make link-ports` in CI. Reference model,
  the link protocol model with the waiting queue and, as a second configuration that must deadlock, the single
  local queue (`make model`). Both benches pass with coverage and mutants in CI, and the region tables' proof
  covers both stacks (`make proofs`, in CI), as does the 2 x 2 array bench (`make array-bench`).
- The tile, rebuilt in runs 033 and 039a, is signed off (SIGNOFF PASS under signoff 1.6d, 59.1%, die-area goal),
  and scan shift and four-state pass on it (run 039a). Its views for the top count no input driver (b45ddc9).

Open (the sign-off and layout check items also in `signoff/pending`):

- The top of the present RTL is not laid out past its global route. The build folder was empty when run 039
  began, so run 038's snapshot was lost and both levels were rebuilt from the files of commit b45ddc9 (about
  2 h 40 min from an empty folder to the top's global route). Run 039b's global-route step ends with setup
  +15.6 ps and hold +5.0 ps after repair, and its guide route, which the detailed router follows, reads setup
  -18.9 ps and hold -19.6 ps at FF (21 scan inputs; the worst clocked from a leaf net that the tree builder made
  44.5 um tall against its 30 um diameter, one of 45 leaves over 30 um), left for the ECO. Its detailed route left 43,475 and then 5,936 violations after its first two passes and was stopped there (run 038: 44,200,
  6,000 and 4,499 after three passes; run 031's route of the earlier RTL took 4 h 51 min in all), so no ECO or
  sign-off has run on the present RTL and its timing at sign-off is not known. A full route takes about five
  hours at 12 threads, so with the rest of the flow it does not fit in one session from an empty build folder.
  A resumed route spends its first three passes in the router's incremental mode without progress (1,089
  violations three times in 47 min on the tile); taking the wires off the nets named in the violations first
  made those passes reroute, but saved no time on the tile (run 039c), and the router's single-step mode cannot
  take the schedule up at a later pass in this OpenROAD build (run 038).
- The top's utilization: 61.6% of the spine at placement against 52% (runs 036d and 039b), since the waiting queues, the
  ten-run region tables and the link and result-buffer stages sit in the locked 350 um outline; the e and w
  port buffers and their repeaters stand in the middle channel, outside the spine.
- The dense rate: 593 edges per kcycle on the specification's dense workload against 870 (each tile accepts
  different records, so the broadcast stops whenever one tile's edge FIFO is full while the others run dry, and
  the neighbors' halo sums take scatter-add cycles during the walk).
- Link budgets: the SDC holds each copy to 375 ps inside; no routed top of the present RTL has been timed, so the
  integration notes' pair margins are still run 027's.
- On the earlier RTL's routed top (run 031): setup -30.1 ps at SS, hold -10.8 ps at FF, 82 slew pins and 39 clock
  slew pins; the ECO stage that repairs them (run 032) has not finished on any layout. Flat timing and the clock
  hierarchy check were last run on run 027 (earlier RTL): func setup -43.3 ps at SS, hold -24.1 ps at FF,
  insertion 774.8 ps, skew 246.1 ps.
- Idle power, hand-off views and the abutment check have not run on a top of the present RTL, nor scan shift and
  four-state on a routed one: they pass on the routed tile (run 039a) and on the top's global-route netlist
  (run 039b). Release 1.0 has not been made.
- A tile runs at 10 to 13 cycles per edge on groups of one to four edges, because a home sum in flight holds a
  credit.
- Mutants that survive the default draw (the bars are met). At the top four survive, none of them seen at the
  ports in a trace of every output in every cycle: bank 27's gated clock inverted, the send gate's linger term
  inverted (idle clock power only), the position arbiter's feeder term (no store is queued while the feeder
  walks) and one bit of the force unit's tile arbiter mask (the rate figure alone shows it). The tile keeps two
  that its inputs cannot reach (a carry-save majority bit for a negative operand in row 1, and a squares digit
  for dy at or below -32,769).
- The link protocol model passes with cuts that keep it to about seven minutes on six threads (no reset while C
  computes, no waiting queue or skid stage at B, one owed halo sum, one edge), listed in model/README.rst; seven
  rows of its older fault-injection table were not rerun on the extended model (the last two were, on the model
  with C's skid stage).
- The array bench leaves two cases unchecked: the monitor's guard for a cycle outside its history, which no bad
  input can reach, and a relayed packet that arrives already cut, which no run produces.

## Tools

The project needs the `signoff` command, which is the project's sign-off: only SIGNOFF PASS is signed off. It also
uses OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang, SymbiYosys with Yices, OpenROAD, Verilator,
KLayout and rumur (installed by `make model`).

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench, coverage and mutants on both levels, the region tables' proof, the link port check, the 2 x 2 array bench, the abutment check's own cases, the tile flow through global placement with its checks, `signoff run --early` on both levels, and the floorplan check |
| `make bench` | benches of both levels through the sign-off command |
| `make model` | the two Murphi models |
| `make proofs` | the k-induction proof (SymbiYosys) that each stack's match registers in the region tables agree with its last run's words, that stores go to their stack's word, and that a valid run's cell ends follow same-cycle writes exactly one cycle late (about 11 minutes) |
| `make link-ports` | the netlist check that only buffers stand between each link pin and its register, with its own bad cases (in CI) |
| `make place` | both levels through placement (tile about 10 minutes, top about 25 at 4 threads) |
| `make images` | placement pictures of both levels |
| `make signoff` | both levels to GDS with the top's ECO, `signoff run` on each, then the scan shift, four-state, layout and idle power checks |
| `make scan-shift`, `make four-state`, `make layout-checks`, `make idle-power` | the project's own scan shift and four-state simulations, layout checks (with the scan port proof) and idle power on the final databases |
| `make -f flow/Makefile top-route-resume` | carries a stopped detailed route of the top on from the last pass snapshot that it wrote, then the fill-cell and route steps; it refuses snapshots of another global route, and the router starts its schedule again with three passes that only check the snapshot's wires |
| `make -f flow/Makefile top-eco` | the top's timing ECO on the routed database in two rounds (part of `make final`), each routing only the nets that it changed |
| `make array-bench` | four copies of the macro in a 2 x 2 array against the reference model, and the bench's own bad inputs (in CI) |
| `make handoff`, `make abutment-check` | the macro's hand-off views with their checks, and the 2 x 2 abutment check on its GDS and LEF |

`build/` is the working folder; every result there is rebuilt from the committed files.
