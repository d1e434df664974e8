# xbar_top through placement with OpenROAD-flow-scripts

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_BUILD := $(TOP_ROOT)/build/xbar_top
TOP_RESULTS := $(TOP_BUILD)/results/asap7/xbar_top/base
TOP_REPORTS := $(TOP_BUILD)/reports/asap7/xbar_top/base
TOP_LOGS := $(TOP_BUILD)/logs/asap7/xbar_top/base
TOP_SCRIPTS := $(TOP_ROOT)/flow/scripts
TOP_CONFIG := $(TOP_ROOT)/flow/xbar_top/config.mk
# Wire parasitics of the stages before detailed routing (config.mk says why)
TOP_LAYER_RC := $(TOP_ROOT)/flow/xbar_top/layer_rc.tcl
# Threads: beside the tile's build (NUM_CORES, 8) on 15 cores
TOP_CORES := 7
FLOW_HOME ?= /opt/orfs/flow
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7

# Tile views
# The top is placed, its tree built and its nets routed on the abstract and
# the Liberty views (slow, typical and fast corners) of the tile's route stage
# (TOP_TILE_PLACE_VIEWS = route, build/xbar_tile/route_views), which exist
# about an hour into the tile's build, so that the top's layout runs beside the
# tile's nine post-route stages. Its threshold-voltage stage, GDS, final report
# and sign-off read the tile's final views (build/xbar_tile/abstract), and that
# stage stops unless the final abstract is the same file as the one that the
# top was placed on, so the two views differ only in timing. With
# TOP_TILE_PLACE_VIEWS = final the whole top is built on the final views.
# After make tile-route, make xbar_top-route-stage can run beside make tile. The floorplan stage copies the views, so a tile build that rewrites
# them cannot change them under a running stage. Synthesis never reads the
# Liberty, because Yosys checks the tile instances' parameters against it.
TOP_TILE_PLACE_VIEWS ?= route
TOP_TILE_VIEW_FILES := xbar_tile.lef xbar_tile_WC.lib xbar_tile_TC.lib xbar_tile_BC.lib
TOP_TILE_FINAL_SOURCE := $(TOP_ROOT)/build/xbar_tile/abstract
TOP_TILE_FINAL_SOURCE_FILES := $(addprefix $(TOP_TILE_FINAL_SOURCE)/,$(TOP_TILE_VIEW_FILES))
ifeq ($(TOP_TILE_PLACE_VIEWS),route)
TOP_TILE_SOURCE := $(TOP_ROOT)/build/xbar_tile/route_views
TOP_TILE_SOURCE_FILES := $(addprefix $(TOP_TILE_SOURCE)/,$(TOP_TILE_VIEW_FILES))
$(TOP_TILE_SOURCE_FILES): $(TILE_ROUTE_VIEWS)
else ifeq ($(TOP_TILE_PLACE_VIEWS),final)
TOP_TILE_SOURCE := $(TOP_TILE_FINAL_SOURCE)
TOP_TILE_SOURCE_FILES := $(TOP_TILE_FINAL_SOURCE_FILES)
else
$(error TOP_TILE_PLACE_VIEWS is route or final, not '$(TOP_TILE_PLACE_VIEWS)')
endif
$(TOP_TILE_FINAL_SOURCE_FILES): $(TILE_ABSTRACT)
TOP_TILE_LEF := $(TOP_BUILD)/tile/xbar_tile.lef
TOP_TILE_LIB := $(TOP_BUILD)/tile/xbar_tile_WC.lib
# The copies that every stage from the floorplan to detailed routing reads,
# named in their stamps
TOP_TILE_VIEWS := $(addprefix $(TOP_BUILD)/tile/,$(TOP_TILE_VIEW_FILES))
# The final views' copies, made by the threshold-voltage stage, which every
# later step reads
TOP_TILE_FINAL_DIR := $(TOP_BUILD)/tile_final
TOP_TILE_FINAL_LIB := $(TOP_TILE_FINAL_DIR)/xbar_tile_WC.lib

# The platform's list bars the SDFH flops, which the scan swap needs to size,
# and leaves DFFHQx4, which has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) FLOW_VARIANT=base \
  NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)' \
  TOP_TILE_LEF=$(TOP_TILE_LEF) TOP_TILE_LIB='$(TOP_TILE_LIB)' \
  TOP_TILE_LIB_TC=$(TOP_BUILD)/tile/xbar_tile_TC.lib TOP_TILE_LIB_BC=$(TOP_BUILD)/tile/xbar_tile_BC.lib

# The same with the tile's final views
TOP_ORFS_FINAL = $(TOP_ORFS) TOP_TILE_LEF=$(TOP_TILE_FINAL_DIR)/xbar_tile.lef TOP_TILE_LIB='$(TOP_TILE_FINAL_LIB)' \
  TOP_TILE_LIB_TC=$(TOP_TILE_FINAL_DIR)/xbar_tile_TC.lib TOP_TILE_LIB_BC=$(TOP_TILE_FINAL_DIR)/xbar_tile_BC.lib

TOP_OPENROAD = openroad -no_init -exit -threads $(TOP_CORES)

TOP_RTL := $(TOP_ROOT)/designs/xbar_top.json $(sort $(wildcard $(TOP_ROOT)/rtl/*.sv))
TOP_SDC := $(TOP_ROOT)/constraints/xbar_top.func.sdc

# Content stamps
# A stage reruns when its stamp changes, and $(call top_stamp,stage,files,
# settings) rewrites the stamp only when a file's content or a setting
# changes. A missing file stops make.
define top_stamp
$(TOP_BUILD)/stamps/$(1).sha: $(2) top-force
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@echo '$(3)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

# Stage gate
# $(call top_gate,file,stage) stops make when a stage leaves its result
# missing or empty, so the next stage never starts on it.
define top_gate
test -s $(1) || { echo "xbar_top: stage $(2) left no $(1)" >&2; rm -f $(1); exit 1; }
endef

# Database gate
# $(call top_check,stage,corners,mode[,variant]) reads the stage's database,
# times it in the mode at each corner and traces the scan chains, and fails on a broken
# chain, an unread timing figure or a missing section of the stage. A check
# of a variant (the final stage) reads the tile's final views.
define top_check
$(if $(4),$(TOP_ORFS_FINAL) FLOW_VARIANT=$(4),$(TOP_ORFS)) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_check.tcl RUN_LOG_NAME_STEM=check_$(1)_$(3) \
  TOP_STAGE=$(1) TOP_MODE=$(3) TOP_SDC=$(TOP_ROOT)/constraints/xbar_top.$(3).sdc CORNERS='$(2)'
test -s $(TOP_BUILD)/reports/asap7/xbar_top/$(if $(4),$(4),base)/check_$(1)_$(3).pass
endef

.PHONY: top-force xbar_top-synth xbar_top-floorplan xbar_top-place xbar_top-cts xbar_top-global-route \
  xbar_top-route xbar_top-route-stage xbar_top-clean
top-force:

# Synthesis
$(eval $(call top_stamp,synth,$(TOP_RTL) $(TOP_SDC) $(TOP_CONFIG) $(TOP_SCRIPTS)/top_synth_canonicalize.tcl,$(TOP_DONT_USE)))

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_BUILD)/stamps/synth.sha
	rm -f $@ $(TOP_BUILD)/synth.v
	$(TOP_ORFS) TOP_TILE_LIB= do-yosys-canonicalize do-yosys
	$(call top_gate,$@,synth)
	grep -q '^module xbar_top' $@ || { echo "xbar_top: the netlist has no module xbar_top" >&2; rm -f $@; exit 1; }
	cp $@ $(TOP_BUILD)/synth.v

xbar_top-synth: $(TOP_RESULTS)/1_2_yosys.v

# CI floorplan
# CI has no routed tile, so it takes the top's netlist through the floorplan
# stage in a folder of its own, on the abstract that the tile's floorplan
# writes. The stage runs without the tile's Liberty, so its timing repair sees
# the tiles as untimed boxes.
CI_TOP_BUILD := $(TOP_ROOT)/build/ci_top
CI_TOP_RESULTS := $(CI_TOP_BUILD)/results/asap7/xbar_top/base
CI_TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(CI_TOP_BUILD) FLOW_VARIANT=base \
  NUM_CORES=4 DONT_USE_CELLS='$(TOP_DONT_USE)' \
  TOP_TILE_LEF=$(TILE_WORK)/early/xbar_tile.lef TOP_TILE_LIB= TOP_TILE_LIB_TC= TOP_TILE_LIB_BC=

.PHONY: ci-top-floorplan
ci-top-floorplan: $(TOP_RESULTS)/1_2_yosys.v | $(TILE_FLOORPLAN)
	rm -rf $(CI_TOP_BUILD)
	mkdir -p $(CI_TOP_RESULTS)
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(CI_TOP_RESULTS)/
	$(CI_TOP_ORFS) do-1_synth do-floorplan
	$(call top_gate,$(CI_TOP_RESULTS)/2_floorplan.odb,CI floorplan)

# Floorplan, macros, taps, scan flops and power grid
TOP_FLOORPLAN_INPUTS := $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc \
  $(TOP_TILE_SOURCE_FILES) \
  $(TOP_PLATFORM)/lef/fakeram_256x64.lef $(TOP_CONFIG) $(TOP_SCRIPTS)/top_die.tcl \
  $(TOP_SCRIPTS)/top_floorplan.tcl $(TOP_SCRIPTS)/tile_scan_swap.tcl $(TOP_SCRIPTS)/top_regions.tcl $(TOP_SCRIPTS)/top_pdn.tcl $(TOP_SCRIPTS)/top_bumps.tcl
$(eval $(call top_stamp,floorplan,$(TOP_FLOORPLAN_INPUTS),$(TOP_DONT_USE)))

$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_RESULTS)/1_2_yosys.v

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_BUILD)/stamps/floorplan.sha
	rm -rf $@ $(TOP_BUILD)/tile
	mkdir -p $(TOP_BUILD)/tile
	cp $(TOP_TILE_SOURCE_FILES) $(TOP_BUILD)/tile/
	$(TOP_ORFS) do-1_synth do-floorplan
	$(call top_gate,$@,floorplan)

xbar_top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

# The floorplan stage makes the copies
$(TOP_TILE_VIEWS): $(TOP_RESULTS)/2_floorplan.odb ;

# Placement, scan chains and the scan enable tree
TOP_PLACE_INPUTS := $(TOP_RESULTS)/2_floorplan.odb $(TOP_TILE_VIEWS) $(TOP_CONFIG) $(TOP_LAYER_RC) $(TOP_SCRIPTS)/top_global_place_post.tcl \
  $(TOP_SCRIPTS)/top_scan_stitch.tcl $(TOP_SCRIPTS)/top_crossings.tcl $(TOP_SCRIPTS)/top_resize_pre.tcl $(TOP_SCRIPTS)/tile_scan_enable.tcl \
  $(TOP_SCRIPTS)/common_global_connect.tcl $(TOP_SCRIPTS)/top_resize_post.tcl $(TOP_SCRIPTS)/top_legalize.tcl
$(eval $(call top_stamp,place,$(TOP_PLACE_INPUTS),$(TOP_DONT_USE)))

$(TOP_RESULTS)/3_place.odb: $(TOP_BUILD)/stamps/place.sha
	rm -f $@ $(TOP_REPORTS)/scan_chains.txt
	$(TOP_ORFS) do-place
	$(call top_gate,$@,place)
	$(call top_check,place,WC BC,func)

# Placement report and picture
$(eval $(call top_stamp,report,$(TOP_RESULTS)/3_place.odb $(TOP_SCRIPTS)/top_report.tcl $(TOP_SCRIPTS)/top_image.tcl,))

$(TOP_BUILD)/place_report.txt: $(TOP_BUILD)/stamps/report.sha
	rm -f $@ $(TOP_BUILD)/xbar_top_place.png
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_report.tcl RUN_LOG_NAME_STEM=3_9_report \
	  TOP_STAGE=3_place TOP_REPORT=$@
	$(call top_gate,$@,report)
	grep -q '^setup_wns_ps ' $@ || { echo "xbar_top: $@ has no timing" >&2; rm -f $@; exit 1; }
	QT_QPA_PLATFORM=offscreen TOP_ODB=$(TOP_RESULTS)/3_place.odb TOP_IMAGE=$(TOP_BUILD)/xbar_top_place.png \
	  $(TOP_OPENROAD) $(TOP_SCRIPTS)/top_image.tcl > $(TOP_LOGS)/3_9_image.log 2>&1
	$(call top_gate,$(TOP_BUILD)/xbar_top_place.png,image)

xbar_top-place: $(TOP_BUILD)/place_report.txt

# Clock trunks, leaf trees and repair at both corners
TOP_CLOCK_SCRIPTS := $(addprefix $(TOP_SCRIPTS)/,top_legalize.tcl top_clock_taps.tcl common_global_connect.tcl)
TOP_CTS_INPUTS := $(TOP_RESULTS)/3_place.odb $(TOP_TILE_VIEWS) $(TOP_CONFIG) $(TOP_LAYER_RC) $(TOP_SDC) $(TOP_SCRIPTS)/top_cts_pre.tcl \
  $(TOP_SCRIPTS)/top_clock_trunk.tcl $(TOP_SCRIPTS)/top_cts_post.tcl $(TOP_SCRIPTS)/top_clock_balance.tcl \
  $(TOP_SCRIPTS)/top_cts_hold.tcl $(TOP_CLOCK_SCRIPTS)
$(eval $(call top_stamp,cts,$(TOP_CTS_INPUTS),$(TOP_DONT_USE)))

$(TOP_RESULTS)/4_cts.odb: $(TOP_BUILD)/stamps/cts.sha
	rm -f $@ $(TOP_RESULTS)/4_1_cts.odb
	$(TOP_ORFS) do-4_1_cts do-4_cts
	$(call top_gate,$@,cts)
	$(call top_check,cts,WC BC,func)

xbar_top-cts: $(TOP_RESULTS)/4_cts.odb

# Global route and the trunks' balance on its parasitics, then the repair on a
# full route of its own; it stops on any overflow
TOP_GRT_INPUTS := $(TOP_RESULTS)/4_cts.odb $(TOP_TILE_VIEWS) $(TOP_CONFIG) $(TOP_LAYER_RC) $(TOP_SDC) \
  $(TOP_SCRIPTS)/top_global_route_pre.tcl $(TOP_SCRIPTS)/top_clock_grt.tcl $(TOP_SCRIPTS)/top_grt_repair.tcl \
  $(TOP_CLOCK_SCRIPTS)
$(eval $(call top_stamp,global_route,$(TOP_GRT_INPUTS),$(TOP_DONT_USE)))

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_BUILD)/stamps/global_route.sha
	rm -f $@ $(TOP_RESULTS)/route.guide
	$(TOP_ORFS) PRE_GLOBAL_ROUTE_TCL=$(TOP_SCRIPTS)/top_global_route_pre.tcl do-5_1_grt
	$(call top_gate,$@,global_route)
	cp $@ $(TOP_RESULTS)/5_1_grt_balanced.odb
	rm -f $@
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair \
	  TOP_GRT_SOURCE=$(TOP_RESULTS)/5_1_grt_balanced.odb
	$(call top_gate,$@,global_route repair)
	$(call top_check,global_route,WC BC,func)

xbar_top-global-route: $(TOP_RESULTS)/5_1_grt.odb

# Detailed route with antenna repair, filler cells and extraction
TOP_ROUTE_INPUTS := $(TOP_RESULTS)/5_1_grt.odb $(TOP_TILE_VIEWS) $(TOP_CONFIG) $(TOP_SCRIPTS)/top_final_pre.tcl
$(eval $(call top_stamp,route,$(TOP_ROUTE_INPUTS),$(TOP_DONT_USE)))

$(TOP_RESULTS)/6_final.spef: $(TOP_BUILD)/stamps/route.sha
	rm -f $@ $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc \
	  do-6_final.sdc do-6_report
	$(call top_gate,$(TOP_RESULTS)/6_final.odb,route)
	$(call top_gate,$@,route)
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/6_final.spef ;

# Threshold-voltage repair of hold, setup and slew on the routed top
# (flow/scripts/top_eco_vt.tcl says what and why), then the flow's own final
# report in the variant eco, which every later step reads. It adds no cell,
# so nothing is placed or routed again.
TOP_FINAL_VARIANT := eco
TOP_FINAL := $(TOP_BUILD)/results/asap7/xbar_top/$(TOP_FINAL_VARIANT)
TOP_FINAL_REPORTS := $(TOP_BUILD)/reports/asap7/xbar_top/$(TOP_FINAL_VARIANT)
# The stage reads the tile's final views (Tile views above).
$(eval $(call top_stamp,eco,$(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.odb $(TOP_SDC) \
  $(TOP_SCRIPTS)/top_eco_vt.tcl $(TOP_TILE_FINAL_SOURCE_FILES),))

$(TOP_FINAL)/6_final.spef: $(TOP_BUILD)/stamps/eco.sha
	rm -rf $(TOP_FINAL) $(TOP_FINAL_REPORTS) $(TOP_TILE_FINAL_DIR)
	mkdir -p $(TOP_TILE_FINAL_DIR)
	cp $(TOP_TILE_FINAL_SOURCE_FILES) $(TOP_TILE_FINAL_DIR)/
	cmp -s $(TOP_TILE_FINAL_DIR)/xbar_tile.lef $(TOP_TILE_LEF) || { echo "xbar_top: the tile's final abstract differs from the one that the top was placed on: build the top with TOP_TILE_PLACE_VIEWS=final" >&2; exit 1; }
	$(TOP_ORFS_FINAL) FLOW_VARIANT=$(TOP_FINAL_VARIANT) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_eco_vt.tcl RUN_LOG_NAME_STEM=6_0_vt \
	  CORNERS='WC TC BC' TOP_ECO_SOURCE=$(TOP_RESULTS)
	$(call top_gate,$(TOP_FINAL)/6_1_fill.odb,eco)
	$(TOP_ORFS_FINAL) FLOW_VARIANT=$(TOP_FINAL_VARIANT) do-6_final.sdc do-6_report
	$(call top_gate,$(TOP_FINAL)/6_final.odb,eco)
	$(call top_gate,$@,eco)

# GDS, with the tile's own layout merged in
$(eval $(call top_stamp,gds,$(TOP_FINAL)/6_final.spef $(TILE_FINAL)/6_final.gds $(TOP_CONFIG),))

$(TOP_FINAL)/6_final.gds: $(TOP_BUILD)/stamps/gds.sha
	rm -f $@
	$(TOP_ORFS_FINAL) FLOW_VARIANT=$(TOP_FINAL_VARIANT) ADDITIONAL_GDS=$(TILE_FINAL)/6_final.gds do-gds
	$(call top_gate,$@,gds)

# Final report: timing of both modes at each corner on the extracted layout
$(eval $(call top_stamp,final,$(TOP_FINAL)/6_final.gds $(TOP_SCRIPTS)/top_check.tcl \
  $(TOP_ROOT)/constraints/xbar_top.func.sdc $(TOP_ROOT)/constraints/xbar_top.shift.sdc,))

$(TOP_BUILD)/final_report.txt: $(TOP_BUILD)/stamps/final.sha
	rm -f $@
	$(call top_check,route,WC TC BC,func,$(TOP_FINAL_VARIANT))
	$(call top_check,route,WC TC BC,shift,$(TOP_FINAL_VARIANT))
	cat $(TOP_FINAL_REPORTS)/check_route_func.summary $(TOP_FINAL_REPORTS)/check_route_shift.summary > $@

# Picture of the routed top
$(TOP_BUILD)/xbar_top_route.png: $(TOP_FINAL)/6_final.gds $(TOP_SCRIPTS)/top_route_image.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen TOP_ODB=$(TOP_FINAL)/6_final.odb TOP_IMAGE=$@ \
	  $(TOP_OPENROAD) $(TOP_SCRIPTS)/top_route_image.tcl > $(TOP_LOGS)/6_9_image.log 2>&1
	$(call top_gate,$@,image)

xbar_top-route: $(TOP_BUILD)/final_report.txt $(TOP_BUILD)/xbar_top_route.png

# The route stage alone, on the views that the top is placed on: with
# TOP_TILE_PLACE_VIEWS = route it needs the tile only through its route stage
xbar_top-route-stage: $(TOP_RESULTS)/6_final.spef

xbar_top-clean:
	rm -rf $(TOP_BUILD)
