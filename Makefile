# Strathspey-EMT: build, test and sign-off entry points

SHELL := /usr/bin/env bash
.SHELLFLAGS := -eu -o pipefail -c
LEVELS := emt_tile emt_top
JOBS ?= 4

.PHONY: ci bench mutants model proofs flow-ci early check-tile check-top place final signoff own-checks scan-shift four-state layout-checks idle-power clean images

# Everything CI runs, with one summary line
ci:
	scripts/ci.sh

# Benches of both levels through the sign-off command
bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(JOBS) --only lock,design,bench --out build/signoff/$$level.bench; \
	done

mutants:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(JOBS) --only mutants --out build/signoff/$$level.mutants; \
	done

# Only buffers between every link pin and its register, in the top synthesized to generic gates with the kit's
# register types, after the check's own small cases (about a minute)
LINK_PORTS_BUILD ?= build/link_ports
.PHONY: link-ports
link-ports:
	tests/cases/link_ports/run_cases.sh $(LINK_PORTS_BUILD)/cases
	scripts/link_ports/check_ports.sh $(LINK_PORTS_BUILD)

# Murphi models of the link protocol and the scatter-add pipeline (outside CI)
model:
	scripts/run_models.sh

# Formal proof of the region tables' match registers
proofs:
	sby -f -d build/formal/region_tables formal/region_tables.sby

# Physical flow
flow-ci:
	$(MAKE) -f flow/Makefile ci

place:
	$(MAKE) -f flow/Makefile tile-place top-place

check-tile check-top:
	$(MAKE) -f flow/Makefile $@

# Sign-off build: both levels to GDS, the sign-off command on each, then the project's own checks
RESULTS := build/flow/results/asap7
STAGE ?= 6_final

# Pinned at 10 threads, so that a rebuild repeats the recorded runs; the top's detailed route then peaks near 37 GB.
final:
	$(MAKE) -f flow/Makefile final NUM_CORES=10

signoff: final
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(JOBS) --out build/signoff/$$level || status=1; \
	done; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks: scan-shift four-state layout-checks idle-power

# Scan shift through every chain, on the tile and on the top with its eight tiles
scan-shift:
	python3 scripts/scan_shift/scan_shift.py --db $(RESULTS)/emt_tile/base/$(STAGE).odb --build build/scan/tile
	python3 scripts/scan_shift/scan_shift.py --db $(RESULTS)/emt_top/base/$(STAGE).odb \
	  --block-db $(RESULTS)/emt_tile/base/$(STAGE).odb --build build/scan/top

# Flat timing, clock latency through the hierarchy, utilization, SLVT share, pin matching and view arcs, on the
# final databases with the sign-off command's extraction
layout-checks:
	scripts/checks/run_checks.sh

# Idle against sustained standard-cell power at TT, from gate-level runs of the workload bench (about an hour)
idle-power:
	scripts/power/window_selftest.sh build/power/window_selftest
	scripts/power/idle_power.sh $(RESULTS)/emt_top/base/$(STAGE).v $(RESULTS)/emt_tile/base/$(STAGE).v \
	  --top-spef $(RESULTS)/emt_top/base/$(STAGE).spef --tile-spef $(RESULTS)/emt_tile/base/$(STAGE).spef --out build/power/run

# Four-state simulation from power-up through reset, on the final netlists. The macro's units act on reset from
# the third edge; the tiles' chains end on registers behind each tile's root gate, which opens one edge later.
four-state:
	python3 scripts/four_state/four_state.py --netlist $(RESULTS)/emt_tile/base/$(STAGE).v --build build/scan/four_tile
	python3 scripts/four_state/four_state.py --netlist $(RESULTS)/emt_top/base/$(STAGE).v \
	  --block-netlist $(RESULTS)/emt_tile/base/$(STAGE).v --first-edge 3 --edge 'scan_out[15:0]=4' --build build/scan/four_top

clean:
	rm -rf build/signoff build/flow build/models

# Placement pictures for the records
images:
	mkdir -p build/images
	for level in emt_tile emt_top; do \
	  IMAGE_ODB=build/flow/results/asap7/$$level/base/3_place.odb IMAGE_BOXES=build/images/$$level.txt \
	    openroad -no_splash -exit scripts/layout_boxes.tcl > build/images/$$level.log; \
	  klayout -zz -r scripts/layout_image.py -rd boxes=build/images/$$level.txt \
	    -rd png=build/images/$${level}_place.png -rd pixels=600; \
	done

# Abutment of the macro in a 2 x 2 array, from its GDS and LEF abstract, after the check's own small cases
ABUTMENT_GDS ?= $(RESULTS)/emt_top/base/$(STAGE).gds
ABUTMENT_LEF ?= build/handoff/emt_top.lef
ABUTMENT_BUILD ?= build/abutment
.PHONY: abutment-check
abutment-check:
	mkdir -p $(ABUTMENT_BUILD)
	tests/cases/array/run_cases.sh $(ABUTMENT_BUILD)/cases
	$${PYTHON_EXE:-python3} scripts/array/abutment.py --gds $(ABUTMENT_GDS) --lef $(ABUTMENT_LEF) | tee $(ABUTMENT_BUILD)/abutment.log

# Four copies of the macro in a 2 x 2 array, wired pin to pin and checked against one model per copy, then the
# bad inputs of tests/cases/array/bench and of the macro bench in tests/cases/top/bench, which must fail (about
# four minutes)
ARRAY_BUILD ?= build/array_bench
.PHONY: array-bench
array-bench:
	tb/array/array_bench.sh $(ARRAY_BUILD) tests/cases/array/bench
	tests/cases/top/run_bench_cases.sh $(ARRAY_BUILD)/top_cases

# Hand-off views of the routed macro into build/handoff: GDS, LEF, Liberty at SS, TT and FF, netlists and SPEF of
# both levels, SDC by mode, pin map and manifest, each checked. The Liberty models take about 20 minutes a corner,
# two corners at a time. HANDOFF_RUN names the run in the manifest.
HANDOFF_RESULTS ?= $(RESULTS)
HANDOFF_TOP_SIGNOFF ?= build/signoff/emt_top
HANDOFF_TILE_SIGNOFF ?= build/signoff/emt_tile
HANDOFF_VIEWS ?= build/flow/views
HANDOFF_OUT ?= build/handoff
HANDOFF_RUN ?=
.PHONY: handoff
handoff:
	scripts/handoff/handoff.sh --results $(HANDOFF_RESULTS) --top-signoff $(HANDOFF_TOP_SIGNOFF) \
	  --tile-signoff $(HANDOFF_TILE_SIGNOFF) --views $(HANDOFF_VIEWS) --out $(HANDOFF_OUT) --run '$(HANDOFF_RUN)'
