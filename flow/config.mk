# Comino-ACQ layout settings

export FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

# Design
export DESIGN_NAME = comino_acq
export DESIGN_NICKNAME = comino_acq
export PLATFORM = ihp-sg13g2
export FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/comino_acq.v
export SDC_FILE = $(PROJECT_DIR)/constraints/fast.sdc
export MODE_SDC_DIR = $(PROJECT_DIR)/constraints

# Macros, all views from the kit
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(KIT_DIR)/sg13g2_sram/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(MACROS),$(KIT_DIR)/sg13g2_sram/gds/$(m).gds)

# Corners, macros included
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach m,$(MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach m,$(MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)

# Floorplan: the outline frozen at RTL freeze (core width and height in um),
# derived in the plan from the first synthesis at 53% and 1.4:1
export CORE_OUTLINE = 2127.84 1519.56
export CORE_UTILIZATION_TARGET = 0.53
export CORE_ASPECT_WIDTH = 1.4
export DIE_MARGIN = 10
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/core.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scan_insert.tcl
export MACRO_PLACE_HALO = 0 0
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export SIGNAL_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_trim.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/read_flops.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl

# Clock tree: the stock builder, at most eight sinks a cluster as the fanout
# limit asks, with skew held under the 0.6 ns target. The hook then moves the
# switch's flops and the SRAM clock pins and repairs against the tree.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew 0.3
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export REPAIR_SDC_FILE = $(FLOW_DIR)/repair.sdc

# Repair
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100

# Decap and fill: the hook fills the rows with decap ahead of detailed
# routing, so that the router keeps its Metal1 clear of the decap. The ECO
# stage lifts decap and fill while it moves cells and fills again with the
# same cells at its end, plain fill taking the gaps that no decap fits.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl
export FILL_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
