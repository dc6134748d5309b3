FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_ROOT ?= $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = zle_slice
export DESIGN_NICKNAME = zle_slice
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/zle_slice.v
export LEVEL_SDC ?= $(PROJECT_ROOT)/constraints/zle_slice.sdc
export SDC_FILE = $(LEVEL_SDC)

# libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS += $(SRAM_LEFS)
export ADDITIONAL_LIBS += $(SRAM_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# floorplan
# The core is square and sized from the synthesized cell area plus the nine
# SRAMs' LEF area at 62%, so the side is sqrt((cells + 9129 um2) / 0.62).
export CORE_UTILIZATION = 62
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 1.08
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/zle_slice/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/zle_slice/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# scan
export SCAN_CHAINS = 4
export SCAN_EXCLUDE =
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
# scan_en reaches 13,165 scan-enable pins across the whole slice. Timed
# placement had buffered it with inverters into a net of 71 loads, over the
# scan target of 64 (run slice-14). The stitch builds its tree anew, 32 loads
# a buffer, and buffers the scan ports.
export SCAN_ENABLE_FANOUT = 32

# pins
# M4 carries the west edge's pins and M5 the south edge's.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/zle_slice/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/zle_slice/place_post.tcl

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/zle_slice/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/zle_slice/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# SLVT clock buffers: the slice's insertion at the slow corner fell from a
# mean of 468 to 286 ps in a trial tree on the placed slice (run top-24),
# which the top's port paths gain a tenth of through the derates.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25 -buf_list {$(CTS_BUF_LIST)}
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/zle_slice/route_pre.tcl

# final report
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_slack.tcl

export SKIP_REPORT_METRICS ?= 0
