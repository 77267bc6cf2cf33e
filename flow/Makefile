# Strathspey-EMT physical flow through placement, both levels, and the checks that CI runs on it

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
BUILD ?= $(PROJECT_DIR)/build/flow
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

orfs = $(MAKE) --no-print-directory -C $(BUILD) -f $(FLOW_HOME)/Makefile WORK_HOME=$(BUILD) \
       NUM_CORES=$(NUM_CORES) DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk
tile_results := $(BUILD)/results/asap7/emt_tile/base
top_results := $(BUILD)/results/asap7/emt_top/base

.PHONY: tile-synth tile-floorplan tile-global-place tile-place tile-cts tile-global-route tile-final tile-views \
        top-synth top-floorplan top-global-place top-place top-global-route final tile-eco top-eco tile-route-resume top-route-resume \
        check-tile check-top early-tile early-top ci clean-tile clean-top

$(BUILD):
	mkdir -p $@

# Tile
tile-synth: | $(BUILD)
	$(call orfs,emt_tile) synth

tile-floorplan: | $(BUILD)
	$(call orfs,emt_tile) floorplan

tile-global-place: | $(BUILD)
	$(call orfs,emt_tile) $(tile_results)/3_3_place_gp.odb

tile-place: | $(BUILD)
	$(call orfs,emt_tile) place

tile-cts: | $(BUILD)
	$(call orfs,emt_tile) cts

tile-global-route: | $(BUILD)
	$(call orfs,emt_tile) grt

tile-final: | $(BUILD)
	$(call orfs,emt_tile) finish

# Views of the placed tile for the top, written one corner per session
tile-views: $(BUILD)/views/emt_tile_slow.lib $(BUILD)/views/emt_tile_fast.lib $(BUILD)/views/emt_tile_typical.lib

# CI writes them from the placed tile; the sign-off build from the routed one (VIEW_SOURCE=6_final).
VIEW_SOURCE ?= 3_place
$(BUILD)/views/emt_tile_%.lib: $(tile_results)/$(VIEW_SOURCE).odb $(FLOW_DIR)/scripts/write_views.tcl $(FLOW_DIR)/emt_tile/emt_tile.sdc
	mkdir -p $(BUILD)/views
	$(call orfs,emt_tile) run CORNERS=$* VIEW_DIR=$(BUILD)/views VIEW_SOURCE=$(VIEW_SOURCE) \
	  RUN_SCRIPT=$(FLOW_DIR)/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$*

# Top, with the tile's views
top-synth: | $(BUILD)
	$(call orfs,emt_top) synth

top-floorplan: tile-views
	$(call orfs,emt_top) floorplan

top-global-place: tile-views
	$(call orfs,emt_top) $(top_results)/3_3_place_gp.odb

top-place: tile-views
	$(call orfs,emt_top) place

# Sign-off build: the routed tile, its views from the routed database one corner per session, then the top
final: | $(BUILD)
	$(call orfs,emt_tile) finish
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile tile-views VIEW_SOURCE=6_final
	$(call orfs,emt_top) cts
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile top-global-route
	$(call orfs,emt_top) route
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile top-eco
	$(call orfs,emt_top) finish

# The top's global route runs its own step (flow/emt_top/global_route.tcl). Its repair keeps 20 ps of setup on
# every endpoint: the nets that it buffers are routed again afterwards, and in run 030 that took its +0.2 ps to
# -23.4 ps on 66 endpoints.
top-global-route: $(top_results)/5_1_grt.odb

$(top_results)/5_1_grt.odb: $(top_results)/4_cts.odb $(FLOW_DIR)/emt_top/global_route.tcl $(FLOW_DIR)/emt_top/guide_route.tcl
	$(call orfs,emt_top) run RUN_SCRIPT=$(FLOW_DIR)/emt_top/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt \
	  SETUP_SLACK_MARGIN=20 TNS_END_PERCENT=100

# A detailed route that was stopped (the top's takes five hours or more) is carried on from the last pass that it
# wrote (flow/scripts/route_snapshots.tcl and detail_route_resume.tcl), then ends as the flow's route step does.
tile-route-resume top-route-resume: %-route-resume:
	$(call orfs,emt_$*) run RUN_SCRIPT=$(FLOW_DIR)/scripts/detail_route_resume.tcl RUN_LOG_NAME_STEM=5_2_route_resume
	$(call orfs,emt_$*) do-5_3_fillcell do-5_route do-5_route.sdc

# Timing ECO on the routed database, ahead of metal fill. It keeps its input as 5_route_pre_eco.odb, so that
# the fill and final steps carry on from its 5_route.odb. An attempt whose router finds a pin without access
# points lists the pin and stops, and the next attempt reroutes the nets around it.
tile-eco: $(tile_results)/5_route_pre_eco.odb
top-eco: $(top_results)/5_4_eco.done

$(tile_results)/5_route_pre_eco.odb: $(tile_results)/5_3_fillcell.odb $(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/scripts/eco_extract.tcl \
  $(FLOW_DIR)/scripts/eco_common.tcl $(FLOW_DIR)/scripts/eco_finish.tcl
	$(call orfs,emt_tile) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	for attempt in 1 2 3; do \
	  $(call orfs,emt_tile) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco CLOCK_LEAF_SLEW_LIMIT=62 && break; \
	  [ $$attempt -lt 3 ] && grep -q 'listed for the next attempt' $(BUILD)/logs/asap7/emt_tile/base/5_4_eco.log || exit 1; \
	done

# On the routed top the extraction is the sign-off's, so the ECO keeps small margins: 10 ps of setup, with every
# violating endpoint repaired, and 5 ps of hold. Clock leaves are split above 62 ps at SS, about 54 ps at TT.
# Only the changed nets are routed, in a session of their own with every other wire held (flow/scripts/
# eco_held_route.py), since a route of the whole die takes about five hours here (run 031). An attempt whose
# router finds a pin without access points lists its cell, and one that ends with violations lists the held nets
# in them; the next attempt takes up those wires. A second round repairs on the first round's extraction, since
# the first sizes its new nets without their wires: in run 032 the new clock leaves made two scan inputs miss
# hold by up to 10.6 ps at FF after the route.
top_objects := $(BUILD)/objects/asap7/emt_top/base
$(top_results)/5_4_eco.done: $(top_results)/5_3_fillcell.odb $(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/scripts/eco_extract.tcl \
  $(FLOW_DIR)/scripts/eco_common.tcl $(FLOW_DIR)/scripts/eco_finish.tcl $(FLOW_DIR)/scripts/eco_held_route.py \
  $(FLOW_DIR)/scripts/eco_wires.py $(FLOW_DIR)/scripts/eco_splice.py
	rm -f $@ $(top_results)/5_route_pre_eco.odb
	cp $(top_results)/5_3_fillcell.odb $(top_results)/5_route.odb
	$(call orfs,emt_top) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	for round in 1 2; do \
	  if [ $$round -gt 1 ]; then cp $(top_objects)/5_4_eco_after.spef $(top_objects)/5_4_eco_before.spef; fi; \
	  $(call orfs,emt_top) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round \
	    SETUP_SLACK_MARGIN=10 HOLD_SLACK_MARGIN=5 TNS_END_PERCENT=100 CLOCK_LEAF_SLEW_LIMIT=62 ECO_REROUTE=held || exit 1; \
	  rm -f $(top_results)/5_4_eco_held_stranded.txt $(top_results)/5_4_eco_held_released.txt; \
	  for attempt in 1 2 3 4; do \
	    $(call orfs,emt_top) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_held_route.py \
	      RUN_LOG_NAME_STEM=5_4_eco_held_$$round && break; \
	    [ $$attempt -lt 4 ] && grep -q 'listed for the next attempt' \
	      $(BUILD)/logs/asap7/emt_top/base/5_4_eco_held_$$round.log || exit 1; \
	  done; \
	  $(call orfs,emt_top) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_splice.py RUN_LOG_NAME_STEM=5_4_eco_splice_$$round || exit 1; \
	done
	touch $@

# Floorplan and scan targets, on the latest placed database of a level
check-tile check-top: check-%:
	$(call orfs,emt_$*) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/floorplan_check.tcl RUN_LOG_NAME_STEM=floorplan_check

# CI: the tile through global placement, held to its constraints, macros, supplies, floorplan and scan targets,
# then signoff --early on both levels; the top reads the tile's views, so the tile is placed and its views written first
ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile tile-global-place && \
	$(call orfs,emt_tile) run CHECK_ODB=3_3_place_gp.odb RUN_SCRIPT=$(FLOW_DIR)/scripts/ci_check.tcl RUN_LOG_NAME_STEM=ci_check && \
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile check-tile CHECK_ODB=3_3_place_gp.odb && \
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile early-tile tile-place tile-views top-synth early-top && \
	echo "ci: passed in $$(( $$(date +%s) - start )) s"

early-tile:
	cd $(PROJECT_DIR) && signoff run signoff/emt_tile.toml --early $(tile_results)/3_3_place_gp.odb

early-top:
	cd $(PROJECT_DIR) && signoff run signoff/emt_top.toml --early $(top_results)/1_2_yosys.v

clean-tile:
	$(call orfs,emt_tile) clean_all

clean-top:
	$(call orfs,emt_top) clean_all
