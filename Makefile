# Acrylic-XBAR implementation
#
# Each flow stage runs again only when the content of its inputs changes: its
# stamp is named by a hash of those files, the flow settings and the stamp of
# the stage before it. Dates play no part.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8

.PHONY: all
# The top reads the tile's views when its own makefile is parsed, so it is
# built by a second make once the tile's views exist.
all:
	$(MAKE) tile
	$(if $(wildcard flow/xbar_top.mk),$(MAKE) xbar_top-place)

# Content hashes
# A missing file enters the hash as its name, so the stage runs and fails on it.
content_hash = $(shell { for f in $(1); do if [ -f "$$f" ]; then sha256sum "$$f"; else echo "missing $$f"; fi; done; echo '$(2)'; } | sha256sum | cut -c1-16)

# ---------------------------------------------------------------------------
# Tile (xbar_tile)

TILE_WORK := $(CURDIR)/build/xbar_tile
TILE_STAMPS := $(TILE_WORK)/stamps
TILE_RESULTS := $(TILE_WORK)/results/asap7/xbar_tile/base
TILE_REPORTS := $(TILE_WORK)/reports/asap7/xbar_tile/base
TILE_LOGS := $(TILE_WORK)/logs/asap7/xbar_tile/base
# The routed tile after its post-route change (variant eco), its
# threshold-voltage pass (variant eco_vt), a hold repair (variant eco_hold), a
# slew repair (variant eco_slew, runs/15_top_signoff.rst), the grid stage
# that adds one M5 strap pair in the east strip (variant eco_grid,
# runs/24_tile_grid.rst) and a threshold-voltage pass on it (variant
# eco_grid_vt), the rail stage
# that puts the free-running trees' trunk buffers on the power straps
# (variant eco_rail), a hold repair on its extraction (variant eco_final,
# runs/21_tile_final.rst) and the closing stage for port skew and slew
# (variant eco_close, runs/22_tile_close.rst): sign-off and the top read the
# last.
TILE_ECO_RESULTS := $(TILE_WORK)/results/asap7/xbar_tile/eco
TILE_ECO_REPORTS := $(TILE_WORK)/reports/asap7/xbar_tile/eco
TILE_VT_RESULTS := $(TILE_WORK)/results/asap7/xbar_tile/eco_vt
TILE_VT_REPORTS := $(TILE_WORK)/reports/asap7/xbar_tile/eco_vt
TILE_HOLD_RESULTS := $(TILE_WORK)/results/asap7/xbar_tile/eco_hold
TILE_HOLD_REPORTS := $(TILE_WORK)/reports/asap7/xbar_tile/eco_hold
TILE_SLEW_RESULTS := $(TILE_WORK)/results/asap7/xbar_tile/eco_slew
TILE_SLEW_REPORTS := $(TILE_WORK)/reports/asap7/xbar_tile/eco_slew
TILE_GRID_RESULTS := $(TILE_WORK)/results/asap7/xbar_tile/eco_grid
TILE_GRID_REPORTS := $(TILE_WORK)/reports/asap7/xbar_tile/eco_grid
TILE_GRID_VT_RESULTS := $(TILE_WORK)/results/asap7/xbar_tile/eco_grid_vt
TILE_GRID_VT_REPORTS := $(TILE_WORK)/reports/asap7/xbar_tile/eco_grid_vt
TILE_RAIL_RESULTS := $(TILE_WORK)/results/asap7/xbar_tile/eco_rail
TILE_RAIL_REPORTS := $(TILE_WORK)/reports/asap7/xbar_tile/eco_rail
TILE_LAST_RESULTS := $(TILE_WORK)/results/asap7/xbar_tile/eco_final
TILE_LAST_REPORTS := $(TILE_WORK)/reports/asap7/xbar_tile/eco_final
TILE_CLOSE_RESULTS := $(TILE_WORK)/results/asap7/xbar_tile/eco_close
TILE_CLOSE_REPORTS := $(TILE_WORK)/reports/asap7/xbar_tile/eco_close
TILE_FINAL_VARIANT := eco_close
TILE_FINAL := $(TILE_WORK)/results/asap7/xbar_tile/$(TILE_FINAL_VARIANT)
TILE_FINAL_REPORTS := $(TILE_WORK)/reports/asap7/xbar_tile/$(TILE_FINAL_VARIANT)
TILE_CONFIG := $(CURDIR)/flow/xbar_tile/config.mk

# The platform overwrites DONT_USE_CELLS in its own file, so the list is given
# here. DFFHQx4 has no scan twin.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TILE_SETTINGS := FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(TILE_DONT_USE)'
TILE_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(TILE_SETTINGS)

# Stage gate: $(call TILE_CHECK,stage,corners,variant,closed); with a fourth
# argument it also fails on negative slack at any corner. The gate reads a database and
# changes nothing, so its script enters no stage hash; after editing it, run
# the gates again with tile-gates.
TILE_CHECK = $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_check.tcl \
  RUN_LOG_NAME_STEM=check_$(1) TILE_STAGE=$(1) TILE_SDC=$(CURDIR)/constraints/xbar_tile.func.sdc \
  $(if $(2),CORNERS='$(2)') $(if $(3),FLOW_VARIANT=$(3)) $(if $(4),TILE_CHECK_CLOSED=1) && \
  test -s $(TILE_WORK)/reports/asap7/xbar_tile/$(if $(3),$(3),base)/check_$(1).pass

TILE_RTL := $(shell python3 -c "import json; print(' '.join(f for f in json.load(open('designs/xbar_tile.json'))['files'] if f.startswith('rtl/')))")
TILE_SYNTH_HASH := $(call content_hash,$(TILE_RTL) constraints/xbar_tile.func.sdc flow/xbar_tile/config.mk,$(TILE_SETTINGS) $(TILE_RTL))
TILE_FLOORPLAN_HASH := $(call content_hash,flow/scripts/tile_scan_swap.tcl flow/scripts/tile_pdn.tcl \
  flow/scripts/tile_pins.tcl flow/scripts/tile_early_lef.tcl,$(TILE_SYNTH_HASH))
TILE_GLOBAL_PLACE_HASH := $(call content_hash,flow/scripts/common_global_connect.tcl \
  flow/scripts/tile_global_place_post.tcl flow/scripts/tile_clock_gates.tcl flow/scripts/tile_scan_stitch.tcl, \
  $(TILE_FLOORPLAN_HASH))
TILE_PLACE_HASH := $(call content_hash,flow/scripts/tile_scan_enable.tcl,$(TILE_GLOBAL_PLACE_HASH))
TILE_CTS_HASH := $(call content_hash,flow/scripts/tile_cts_wire.tcl flow/scripts/tile_cts_repair.tcl,$(TILE_PLACE_HASH))
TILE_GLOBAL_ROUTE_HASH := $(call content_hash,,$(TILE_CTS_HASH))
TILE_ROUTE_HASH := $(call content_hash,,$(TILE_GLOBAL_ROUTE_HASH))
TILE_ECO_HASH := $(call content_hash,flow/scripts/tile_eco.tcl,$(TILE_ROUTE_HASH))
TILE_VT_HASH := $(call content_hash,flow/scripts/tile_eco_vt.tcl,$(TILE_ECO_HASH))
TILE_HOLD_HASH := $(call content_hash,flow/scripts/tile_eco_hold.tcl,$(TILE_VT_HASH))
TILE_SLEW_HASH := $(call content_hash,flow/scripts/tile_eco_slew.tcl,$(TILE_HOLD_HASH))
TILE_GRID_HASH := $(call content_hash,flow/scripts/tile_eco_grid.tcl flow/scripts/tile_pdn.tcl,$(TILE_SLEW_HASH))
TILE_GRID_VT_HASH := $(call content_hash,flow/scripts/tile_eco_vt.tcl,$(TILE_GRID_HASH))
TILE_RAIL_HASH := $(call content_hash,flow/scripts/tile_eco_rail.tcl flow/scripts/tile_eco_rail_move.tcl,$(TILE_GRID_VT_HASH))
TILE_LAST_HASH := $(call content_hash,flow/scripts/tile_eco_final.tcl flow/scripts/tile_eco_hold.tcl,$(TILE_RAIL_HASH))
TILE_CLOSE_HASH := $(call content_hash,flow/scripts/tile_eco_close.tcl,$(TILE_LAST_HASH))
TILE_ABSTRACT_HASH := $(call content_hash,flow/scripts/tile_views.tcl,$(TILE_CLOSE_HASH))
TILE_ROUTE_VIEWS_HASH := $(call content_hash,flow/scripts/tile_views.tcl,$(TILE_ROUTE_HASH))

TILE_SYNTH := $(TILE_STAMPS)/synth-$(TILE_SYNTH_HASH)
TILE_FLOORPLAN := $(TILE_STAMPS)/floorplan-$(TILE_FLOORPLAN_HASH)
TILE_GLOBAL_PLACE := $(TILE_STAMPS)/global_place-$(TILE_GLOBAL_PLACE_HASH)
TILE_PLACE := $(TILE_STAMPS)/place-$(TILE_PLACE_HASH)
TILE_CTS := $(TILE_STAMPS)/cts-$(TILE_CTS_HASH)
TILE_GLOBAL_ROUTE := $(TILE_STAMPS)/global_route-$(TILE_GLOBAL_ROUTE_HASH)
TILE_ROUTE := $(TILE_STAMPS)/route-$(TILE_ROUTE_HASH)
TILE_ECO := $(TILE_STAMPS)/eco-$(TILE_ECO_HASH)
TILE_VT := $(TILE_STAMPS)/vt-$(TILE_VT_HASH)
TILE_HOLD := $(TILE_STAMPS)/hold-$(TILE_HOLD_HASH)
TILE_SLEW := $(TILE_STAMPS)/slew-$(TILE_SLEW_HASH)
TILE_GRID := $(TILE_STAMPS)/grid-$(TILE_GRID_HASH)
TILE_GRID_VT := $(TILE_STAMPS)/grid_vt-$(TILE_GRID_VT_HASH)
TILE_RAIL := $(TILE_STAMPS)/rail-$(TILE_RAIL_HASH)
TILE_LAST := $(TILE_STAMPS)/last-$(TILE_LAST_HASH)
TILE_CLOSE := $(TILE_STAMPS)/close-$(TILE_CLOSE_HASH)
TILE_ABSTRACT := $(TILE_STAMPS)/abstract-$(TILE_ABSTRACT_HASH)
TILE_ROUTE_VIEWS := $(TILE_STAMPS)/route_views-$(TILE_ROUTE_VIEWS_HASH)

.PHONY: tile tile-synth tile-floorplan tile-global-place tile-place tile-cts tile-global-route tile-route \
  tile-eco tile-vt tile-hold tile-slew tile-grid tile-grid-vt tile-rail tile-last tile-close tile-abstract tile-gates tile-image ci-tile-place tile-clean
tile: tile-abstract
tile-synth: $(TILE_SYNTH)
tile-floorplan: $(TILE_FLOORPLAN)
tile-global-place: $(TILE_GLOBAL_PLACE)
tile-place: $(TILE_PLACE)
tile-cts: $(TILE_CTS)
tile-global-route: $(TILE_GLOBAL_ROUTE)
tile-route: $(TILE_ROUTE)
tile-eco: $(TILE_ECO)
tile-vt: $(TILE_VT)
tile-hold: $(TILE_HOLD)
tile-slew: $(TILE_SLEW)
tile-grid: $(TILE_GRID)
tile-grid-vt: $(TILE_GRID_VT)
tile-rail: $(TILE_RAIL)
tile-last: $(TILE_LAST)
tile-close: $(TILE_CLOSE)
tile-abstract: $(TILE_ABSTRACT)

# CI: the tile through global placement
ci-tile-place: $(TILE_GLOBAL_PLACE)

# Synthesis
$(TILE_SYNTH):
	rm -f $(TILE_STAMPS)/synth-* $(TILE_RESULTS)/1_* $(TILE_REPORTS)/check_synth.pass
	$(TILE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(call TILE_CHECK,synth)
	mkdir -p $(TILE_STAMPS) && touch $@

# Floorplan, scan flops, taps, power grid and pins, then the early abstract
$(TILE_FLOORPLAN): | $(TILE_SYNTH)
	rm -f $(TILE_STAMPS)/floorplan-* $(TILE_RESULTS)/2_* $(TILE_REPORTS)/check_floorplan.pass
	$(TILE_ORFS) do-floorplan
	$(call TILE_CHECK,floorplan)
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_early_lef.tcl RUN_LOG_NAME_STEM=early_lef \
	  TILE_EARLY_LEF=$(TILE_WORK)/early/xbar_tile.lef
	test -s $(TILE_WORK)/early/xbar_tile.lef
	touch $(CURDIR)/build/tile_floorplan.ready
	touch $@

# Global placement, clock gates split by location and the scan chain
$(TILE_GLOBAL_PLACE): | $(TILE_FLOORPLAN)
	rm -f $(TILE_STAMPS)/global_place-* $(TILE_RESULTS)/3_* $(TILE_REPORTS)/check_global_place.pass
	$(TILE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call TILE_CHECK,global_place)
	touch $@

# Scan enable tree, repair and detailed placement
$(TILE_PLACE): | $(TILE_GLOBAL_PLACE)
	rm -f $(TILE_STAMPS)/place-* $(TILE_RESULTS)/3_4_* $(TILE_RESULTS)/3_5_* $(TILE_RESULTS)/3_place.* \
	  $(TILE_REPORTS)/check_place.pass
	$(TILE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call TILE_CHECK,place)
	touch $(CURDIR)/build/tile_place.ready
	touch $@

# Clock tree, then setup and hold repair at both corners
$(TILE_CTS): | $(TILE_PLACE)
	rm -f $(TILE_STAMPS)/cts-* $(TILE_RESULTS)/4_* $(TILE_REPORTS)/check_cts.pass
	$(TILE_ORFS) do-4_1_cts do-4_cts
	$(call TILE_CHECK,cts,WC TC BC)
	touch $@

# Global route with repair; it stops on any overflow
$(TILE_GLOBAL_ROUTE): | $(TILE_CTS)
	rm -f $(TILE_STAMPS)/global_route-* $(TILE_RESULTS)/5_1_* $(TILE_RESULTS)/route.guide \
	  $(TILE_REPORTS)/check_global_route.pass
	$(TILE_ORFS) do-5_1_grt
	$(call TILE_CHECK,global_route,WC TC BC)
	touch $@

# Detailed route, filler cells, final report with extraction, GDS
$(TILE_ROUTE): | $(TILE_GLOBAL_ROUTE)
	rm -f $(TILE_STAMPS)/route-* $(TILE_RESULTS)/5_2_* $(TILE_RESULTS)/5_3_* $(TILE_RESULTS)/5_route.* \
	  $(TILE_RESULTS)/6_* $(TILE_REPORTS)/check_route.pass
	$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc \
	  do-6_final.sdc do-6_report do-gds
	test -s $(TILE_RESULTS)/6_final.gds
	$(call TILE_CHECK,route,WC TC BC)
	touch $@

# Post-route change on the routed tile (flow/scripts/tile_eco.tcl says what
# and why), then the flow's own final report and GDS in the variant eco
$(TILE_ECO): | $(TILE_ROUTE)
	rm -f $(TILE_STAMPS)/eco-*
	rm -rf $(TILE_ECO_RESULTS) $(TILE_ECO_REPORTS)
	$(TILE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  CORNERS='WC TC BC' TILE_ECO_SOURCE=$(TILE_RESULTS) TILE_SDC=$(CURDIR)/constraints/xbar_tile.func.sdc
	test -s $(TILE_ECO_RESULTS)/6_1_fill.odb
	$(TILE_ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
	test -s $(TILE_ECO_RESULTS)/6_final.gds
	$(call TILE_CHECK,route,WC TC BC,eco)
	touch $@

# Threshold-voltage pass on the changed tile (flow/scripts/tile_eco_vt.tcl),
# then the final report and GDS in the variant eco_vt
$(TILE_VT): | $(TILE_ECO)
	rm -f $(TILE_STAMPS)/vt-*
	rm -rf $(TILE_VT_RESULTS) $(TILE_VT_REPORTS)
	$(TILE_ORFS) FLOW_VARIANT=eco_vt run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_eco_vt.tcl RUN_LOG_NAME_STEM=6_0_vt \
	  CORNERS='WC TC BC' TILE_ECO_SOURCE=$(TILE_ECO_RESULTS) TILE_SDC=$(CURDIR)/constraints/xbar_tile.func.sdc
	test -s $(TILE_VT_RESULTS)/6_1_fill.odb
	$(TILE_ORFS) FLOW_VARIANT=eco_vt do-6_final.sdc do-6_report do-gds
	test -s $(TILE_VT_RESULTS)/6_final.gds
	$(call TILE_CHECK,route,WC TC BC,eco_vt)
	touch $@

# Hold repair on the tile's own extraction (flow/scripts/tile_eco_hold.tcl),
# then the final report and GDS in the variant eco_hold
$(TILE_HOLD): | $(TILE_VT)
	rm -f $(TILE_STAMPS)/hold-*
	rm -rf $(TILE_HOLD_RESULTS) $(TILE_HOLD_REPORTS)
	$(TILE_ORFS) FLOW_VARIANT=eco_hold run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_eco_hold.tcl \
	  RUN_LOG_NAME_STEM=6_0_hold CORNERS='WC TC BC' TILE_ECO_SOURCE=$(TILE_VT_RESULTS) \
	  TILE_SDC=$(CURDIR)/constraints/xbar_tile.func.sdc
	test -s $(TILE_HOLD_RESULTS)/6_1_fill.odb
	$(TILE_ORFS) FLOW_VARIANT=eco_hold do-6_final.sdc do-6_report do-gds
	test -s $(TILE_HOLD_RESULTS)/6_final.gds
	$(call TILE_CHECK,route,WC TC BC,eco_hold)
	touch $@

# Slew and hold repair (flow/scripts/tile_eco_slew.tcl says what and why),
# then the final report and GDS in the variant eco_slew
$(TILE_SLEW): | $(TILE_HOLD)
	rm -f $(TILE_STAMPS)/slew-*
	rm -rf $(TILE_SLEW_RESULTS) $(TILE_SLEW_REPORTS)
	$(TILE_ORFS) FLOW_VARIANT=eco_slew run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_eco_slew.tcl \
	  RUN_LOG_NAME_STEM=6_0_slew CORNERS='WC TC BC' TILE_ECO_SOURCE=$(TILE_HOLD_RESULTS) \
	  TILE_SDC=$(CURDIR)/constraints/xbar_tile.func.sdc
	test -s $(TILE_SLEW_RESULTS)/6_1_fill.odb
	$(TILE_ORFS) FLOW_VARIANT=eco_slew do-6_final.sdc do-6_report do-gds
	test -s $(TILE_SLEW_RESULTS)/6_final.gds
	$(call TILE_CHECK,route,WC TC BC,eco_slew)
	touch $@

# One more M5 strap pair in the east strip, with the signal nets that come too
# close to it routed again (flow/scripts/tile_eco_grid.tcl says what and why),
# then the final report and GDS in the variant eco_grid
$(TILE_GRID): | $(TILE_SLEW)
	rm -f $(TILE_STAMPS)/grid-*
	rm -rf $(TILE_GRID_RESULTS) $(TILE_GRID_REPORTS)
	$(TILE_ORFS) FLOW_VARIANT=eco_grid run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_eco_grid.tcl \
	  RUN_LOG_NAME_STEM=6_0_grid CORNERS='WC TC BC' TILE_ECO_SOURCE=$(TILE_SLEW_RESULTS) \
	  TILE_SDC=$(CURDIR)/constraints/xbar_tile.func.sdc
	test -s $(TILE_GRID_RESULTS)/6_1_fill.odb
	$(TILE_ORFS) FLOW_VARIANT=eco_grid do-6_final.sdc do-6_report do-gds
	test -s $(TILE_GRID_RESULTS)/6_final.gds
	$(call TILE_CHECK,route,WC TC BC,eco_grid)
	touch $@

# The threshold-voltage pass of flow/scripts/tile_eco_vt.tcl again, on the grid
# stage's extraction: the grid stage routes 20 clock nets again, and on run
# 24-1 its extraction read -2.2 ps of setup at SS (+5.3 before it), which the
# rail stage does not take. Then the final report and GDS in the variant
# eco_grid_vt
$(TILE_GRID_VT): | $(TILE_GRID)
	rm -f $(TILE_STAMPS)/grid_vt-*
	rm -rf $(TILE_GRID_VT_RESULTS) $(TILE_GRID_VT_REPORTS)
	$(TILE_ORFS) FLOW_VARIANT=eco_grid_vt run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_eco_vt.tcl RUN_LOG_NAME_STEM=6_0_vt \
	  CORNERS='WC TC BC' TILE_ECO_SOURCE=$(TILE_GRID_RESULTS) TILE_SDC=$(CURDIR)/constraints/xbar_tile.func.sdc
	test -s $(TILE_GRID_VT_RESULTS)/6_1_fill.odb
	$(TILE_ORFS) FLOW_VARIANT=eco_grid_vt do-6_final.sdc do-6_report do-gds
	test -s $(TILE_GRID_VT_RESULTS)/6_final.gds
	$(call TILE_CHECK,route,WC TC BC,eco_grid_vt)
	touch $@

# Trunk clock buffers onto the power straps (flow/scripts/tile_eco_rail.tcl
# says what and why), the repair of the violations that its route leaves in a
# session of its own (flow/scripts/tile_eco_rail_move.tcl), then the final
# report and GDS in the variant eco_rail
$(TILE_RAIL): | $(TILE_GRID_VT)
	rm -f $(TILE_STAMPS)/rail-*
	rm -rf $(TILE_RAIL_RESULTS) $(TILE_RAIL_REPORTS)
	$(TILE_ORFS) FLOW_VARIANT=eco_rail run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_eco_rail.tcl \
	  RUN_LOG_NAME_STEM=6_0_rail CORNERS='WC TC BC' TILE_ECO_SOURCE=$(TILE_GRID_VT_RESULTS) \
	  TILE_SDC=$(CURDIR)/constraints/xbar_tile.func.sdc
	test -s $(TILE_RAIL_RESULTS)/6_1_fill.odb
	$(TILE_ORFS) FLOW_VARIANT=eco_rail run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_eco_rail_move.tcl \
	  RUN_LOG_NAME_STEM=6_0_rail_move
	test -s $(TILE_RAIL_RESULTS)/6_1_fill.odb
	$(TILE_ORFS) FLOW_VARIANT=eco_rail do-6_final.sdc do-6_report do-gds
	test -s $(TILE_RAIL_RESULTS)/6_final.gds
	$(call TILE_CHECK,route,WC TC BC,eco_rail)
	touch $@

# Hold repair on the rail stage's extraction (flow/scripts/tile_eco_final.tcl),
# then the final report and GDS in the variant eco_final. Its gate fails on
# negative slack at any corner.
$(TILE_LAST): | $(TILE_RAIL)
	rm -f $(TILE_STAMPS)/last-*
	rm -rf $(TILE_LAST_RESULTS) $(TILE_LAST_REPORTS)
	$(TILE_ORFS) FLOW_VARIANT=eco_final run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_eco_final.tcl \
	  RUN_LOG_NAME_STEM=6_0_final CORNERS='WC TC BC' TILE_ECO_SOURCE=$(TILE_RAIL_RESULTS) \
	  TILE_SDC=$(CURDIR)/constraints/xbar_tile.func.sdc
	test -s $(TILE_LAST_RESULTS)/6_1_fill.odb
	$(TILE_ORFS) FLOW_VARIANT=eco_final do-6_final.sdc do-6_report do-gds
	test -s $(TILE_LAST_RESULTS)/6_final.gds
	$(call TILE_CHECK,route,WC TC BC,eco_final,closed)
	touch $@

# Closing stage on the last stage's extraction: threshold-voltage swaps for
# port skew and slew, and larger buffers where no swap is left
# (flow/scripts/tile_eco_close.tcl), then the final report and GDS in the
# variant eco_close. Its gate fails on negative slack at any corner.
$(TILE_CLOSE): | $(TILE_LAST)
	rm -f $(TILE_STAMPS)/close-*
	rm -rf $(TILE_CLOSE_RESULTS) $(TILE_CLOSE_REPORTS)
	$(TILE_ORFS) FLOW_VARIANT=eco_close run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_eco_close.tcl \
	  RUN_LOG_NAME_STEM=6_0_close CORNERS='WC TC BC' TILE_ECO_SOURCE=$(TILE_LAST_RESULTS) \
	  TILE_SDC=$(CURDIR)/constraints/xbar_tile.func.sdc
	test -s $(TILE_CLOSE_RESULTS)/6_1_fill.odb
	$(TILE_ORFS) FLOW_VARIANT=eco_close do-6_final.sdc do-6_report do-gds
	test -s $(TILE_CLOSE_RESULTS)/6_final.gds
	$(call TILE_CHECK,route,WC TC BC,eco_close,closed)
	touch $@

# Abstract and timing views of the signed-off tile, one session a corner
$(TILE_ABSTRACT): | $(TILE_CLOSE)
	rm -f $(TILE_STAMPS)/abstract-* $(TILE_WORK)/abstract/*
	for corner in WC TC BC; do \
	  $(TILE_ORFS) FLOW_VARIANT=$(TILE_FINAL_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner TILE_VIEW_CORNER=$$corner TILE_VIEWS=$(TILE_WORK)/abstract \
	    TILE_SDC=$(CURDIR)/constraints/xbar_tile.func.sdc; \
	  test -s $(TILE_WORK)/abstract/xbar_tile_$$corner.lib; \
	done
	test -s $(TILE_WORK)/abstract/xbar_tile.lef
	touch $(CURDIR)/build/tile_route.ready
	touch $@

# Abstract and timing views of the tile's route stage (variant base), one
# session a corner, on which the top is placed and routed while the tile's
# post-route stages run (flow/xbar_top.mk, Tile views). make tile does not
# build them; the top's floorplan stage asks for them.
$(TILE_ROUTE_VIEWS): | $(TILE_ROUTE)
	rm -f $(TILE_STAMPS)/route_views-* $(TILE_WORK)/route_views/*
	for corner in WC TC BC; do \
	  $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_views.tcl RUN_LOG_NAME_STEM=route_views_$$corner \
	    CORNERS=$$corner TILE_VIEW_CORNER=$$corner TILE_VIEWS=$(TILE_WORK)/route_views \
	    TILE_SDC=$(CURDIR)/constraints/xbar_tile.func.sdc; \
	  test -s $(TILE_WORK)/route_views/xbar_tile_$$corner.lib || exit 1; \
	done
	test -s $(TILE_WORK)/route_views/xbar_tile.lef
	touch $@

# Gates again on the databases as they stand
tile-gates:
	$(call TILE_CHECK,synth)
	$(call TILE_CHECK,floorplan)
	$(call TILE_CHECK,global_place)
	$(call TILE_CHECK,place)
	$(call TILE_CHECK,cts,WC TC BC)
	$(call TILE_CHECK,global_route,WC TC BC)
	$(call TILE_CHECK,route,WC TC BC)
	$(call TILE_CHECK,route,WC TC BC,eco)
	$(call TILE_CHECK,route,WC TC BC,eco_vt)
	$(call TILE_CHECK,route,WC TC BC,eco_hold)
	$(call TILE_CHECK,route,WC TC BC,eco_slew)
	$(call TILE_CHECK,route,WC TC BC,eco_grid)
	$(call TILE_CHECK,route,WC TC BC,eco_grid_vt)
	$(call TILE_CHECK,route,WC TC BC,eco_rail)
	$(call TILE_CHECK,route,WC TC BC,eco_final,closed)
	$(call TILE_CHECK,route,WC TC BC,$(TILE_FINAL_VARIANT),closed)

# Picture of the routed tile
tile-image: | $(TILE_CLOSE)
	QT_QPA_PLATFORM=offscreen $(TILE_ORFS) FLOW_VARIANT=$(TILE_FINAL_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_image.tcl \
	  RUN_LOG_NAME_STEM=image TILE_IMAGE=$(TILE_WORK)/xbar_tile_route.png
	test -s $(TILE_WORK)/xbar_tile_route.png

tile-clean:
	rm -rf $(TILE_WORK) $(CURDIR)/build/tile_floorplan.ready $(CURDIR)/build/tile_place.ready

# ---------------------------------------------------------------------------
# Top (xbar_top)

include flow/xbar_top.mk

# ---------------------------------------------------------------------------
# Continuous integration (the README's test command)

.PHONY: ci
ci:
	bash scripts/ci.sh
include flow/signoff.mk

# ---------------------------------------------------------------------------
# Hand-off views (README, Hand-off views)

HANDOFF_DIR ?= $(CURDIR)/build/handoff

.PHONY: handoff handoff-self-test
# Each level gets a make of its own, as in make signoff. The IR reports come
# from make signoff's runs, and the script fails where a run read another
# layout than the build holds.
handoff:
	$(MAKE) tile || { echo "HANDOFF FAIL the tile's build"; exit 1; }
	$(MAKE) xbar_top-route || { echo "HANDOFF FAIL the top's build"; exit 1; }
	TILE_FINAL=$(TILE_FINAL) TOP_RESULTS=$(TOP_FINAL) bash scripts/handoff.sh $(HANDOFF_DIR)

handoff-self-test:
	bash scripts/handoff.sh --self-test $(HANDOFF_DIR)_self_test
