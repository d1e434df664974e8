# xbar_top through placement with OpenROAD-flow-scripts

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_BUILD := $(TOP_ROOT)/build/xbar_top
TOP_RESULTS := $(TOP_BUILD)/results/asap7/xbar_top/base
TOP_REPORTS := $(TOP_BUILD)/reports/asap7/xbar_top/base
TOP_LOGS := $(TOP_BUILD)/logs/asap7/xbar_top/base
TOP_SCRIPTS := $(TOP_ROOT)/flow/scripts
TOP_CONFIG := $(TOP_ROOT)/flow/xbar_top/config.mk
TOP_CORES := 4
FLOW_HOME ?= /opt/orfs/flow
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7

# Tile views
# The top is built on the placed tile's abstract and slow-corner Liberty. The
# floorplan stage copies them, so a tile build that rewrites its views cannot
# change them under a running stage. Synthesis never reads the Liberty,
# because Yosys checks the tile instances' parameters against it. Within the
# root Makefile the tile's own abstract stage comes first.
TOP_TILE_SOURCE_LEF := $(TOP_ROOT)/build/xbar_tile/abstract/xbar_tile.lef
TOP_TILE_SOURCE_LIB := $(TOP_ROOT)/build/xbar_tile/abstract/xbar_tile_WC.lib
TOP_TILE_LEF := $(TOP_BUILD)/tile/xbar_tile.lef
TOP_TILE_LIB := $(TOP_BUILD)/tile/xbar_tile_WC.lib

$(TOP_TILE_SOURCE_LEF) $(TOP_TILE_SOURCE_LIB): $(TILE_ABSTRACT)

# The platform's list bars the SDFH flops, which the scan swap needs to size,
# and leaves DFFHQx4, which has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) FLOW_VARIANT=base \
  NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)' \
  TOP_TILE_LEF=$(TOP_TILE_LEF) TOP_TILE_LIB='$(TOP_TILE_LIB)'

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

.PHONY: top-force xbar_top-synth xbar_top-floorplan xbar_top-place xbar_top-clean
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

# Floorplan, macros, taps, scan flops and power grid
TOP_FLOORPLAN_INPUTS := $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc \
  $(TOP_TILE_SOURCE_LEF) $(TOP_TILE_SOURCE_LIB) \
  $(TOP_PLATFORM)/lef/fakeram_256x64.lef $(TOP_CONFIG) $(TOP_SCRIPTS)/top_die.tcl \
  $(TOP_SCRIPTS)/top_floorplan.tcl $(TOP_SCRIPTS)/tile_scan_swap.tcl $(TOP_SCRIPTS)/top_regions.tcl $(TOP_SCRIPTS)/top_pdn.tcl $(TOP_SCRIPTS)/top_bumps.tcl
$(eval $(call top_stamp,floorplan,$(TOP_FLOORPLAN_INPUTS),$(TOP_DONT_USE)))

$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_RESULTS)/1_2_yosys.v

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_BUILD)/stamps/floorplan.sha
	rm -rf $@ $(TOP_BUILD)/tile
	mkdir -p $(TOP_BUILD)/tile
	cp $(TOP_TILE_SOURCE_LEF) $(TOP_TILE_LEF)
	cp $(TOP_TILE_SOURCE_LIB) $(TOP_TILE_LIB)
	$(TOP_ORFS) do-1_synth do-floorplan
	$(call top_gate,$@,floorplan)

xbar_top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

# Placement
$(eval $(call top_stamp,place,$(TOP_RESULTS)/2_floorplan.odb $(TOP_CONFIG),$(TOP_DONT_USE)))

$(TOP_RESULTS)/3_place.odb: $(TOP_BUILD)/stamps/place.sha
	rm -f $@
	$(TOP_ORFS) do-place
	$(call top_gate,$@,place)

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

xbar_top-clean:
	rm -rf $(TOP_BUILD)
