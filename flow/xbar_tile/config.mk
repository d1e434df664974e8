# xbar_tile: one output column, hardened once and placed eight times at the top

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_SCRIPTS := $(PROJECT_DIR)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = xbar_tile
export DESIGN_NICKNAME = xbar_tile

# Sources
# The RTL list is the one in the sign-off design file, less the bound assertions.
TILE_RTL := $(shell python3 -c "import json; print(' '.join(f for f in json.load(open('$(PROJECT_DIR)/designs/xbar_tile.json'))['files'] if f.startswith('rtl/')))")
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(TILE_RTL))
export SDC_FILE = $(PROJECT_DIR)/constraints/xbar_tile.func.sdc
export SYNTH_HDL_FRONTEND = slang

# Libraries and corners
# LVT comes first, so flops, tie cells and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Synthesis
# Without the kit's adder map and with Yosys's own ABC pass off, the speed
# script maps the compare tree for delay.
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
# The core is sized for 54% utilization by the synthesized netlist with its
# flops counted as the scan flops that replace them: 4,059 um2 of cells, of
# which 8,875 flops gain 0.073 um2 each, makes 4,706 um2 on 8,723 um2. At 3.75
# times as tall as wide that is 893 sites by 670 rows. The die adds 0.54 um at
# the long edges and 1.08 um at the short ones, so that it stays within the
# 50 um tile pitch of the top.
export DIE_AREA = 0 0 49.302 183.06
export CORE_AREA = 0.54 1.08 48.762 181.98
export POST_FLOORPLAN_TCL = $(TILE_SCRIPTS)/tile_scan_swap.tcl
export PDN_TCL = $(TILE_SCRIPTS)/tile_pdn.tcl
export POST_PDN_TCL = $(TILE_SCRIPTS)/tile_pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
# Port and repair buffers come without supply connections, so each stage that
# adds cells connects them. Clock gates are split and the scan chain is
# stitched once the flops have their places, and scan_en gets its buffer tree
# ahead of the stage's repair.
export POST_GLOBAL_PLACE_TCL = $(TILE_SCRIPTS)/tile_global_place_post.tcl
export PRE_RESIZE_TCL = $(TILE_SCRIPTS)/tile_scan_enable.tcl
export POST_RESIZE_TCL = $(TILE_SCRIPTS)/common_global_connect.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_SCRIPTS)/common_global_connect.tcl
export PLACE_DENSITY = 0.62

# Clock tree and repair
# The stage's own repair runs before the port delays can refer to the tree,
# so it is skipped and the hook repairs after reading the constraints again.
# Hold is repaired with 6 ps to spare, because hold inside a block reads 4 to
# 6 ps worse in flat timing of the whole hierarchy than in the block alone.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TILE_SCRIPTS)/tile_cts_wire.tcl
export POST_CTS_TCL = $(TILE_SCRIPTS)/tile_cts_repair.tcl
export TILE_FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 6

# Routing
# Global routing stops on any overflow. The final report reads its parasitics
# at one corner only, so the stage gate times each corner again.
export POST_GLOBAL_ROUTE_TCL = $(TILE_SCRIPTS)/common_global_connect.tcl
