FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_ROOT ?= $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = zle_top
export DESIGN_NICKNAME = zle_top
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/zle_top.v
export TOP_SDC ?= $(PROJECT_ROOT)/constraints/zle_top.sdc
export SDC_FILE = $(TOP_SDC)

# macros
# The slice's views come from its own run. SLICE_VIEWS may point at another
# folder that holds zle_slice.lef and the three Liberty views.
export SLICE_VIEWS ?= $(PROJECT_ROOT)/build/zle_slice/views
export SLICE_LEF = $(SLICE_VIEWS)/zle_slice.lef
PLL_LEF = $(PROJECT_ROOT)/views/clk_pll.lef
export ADDITIONAL_LEFS += $(PLL_LEF) $(SLICE_LEF)

# libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PROJECT_ROOT)/views/clk_pll_ss.lib $(SLICE_VIEWS)/zle_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PROJECT_ROOT)/views/clk_pll_ff.lib $(SLICE_VIEWS)/zle_slice_fast.lib
export ADDITIONAL_LIBS += $(PROJECT_ROOT)/views/clk_pll_ss.lib $(SLICE_VIEWS)/zle_slice_slow.lib

# die
# Three slots of a slice's side and two channels across, between the west and
# east strips. The die is square, and the north strip takes what is left
# above the grid. The strip widths are derived in the plan (Floorplan,
# Strips). The west strip is 4.1 um over the plan's 52 um. The PLL's x is
# rounded up to the M5 pitch, and a passage of 4 um between its ring and the
# south-west slot carries the nets between the south strip and the west
# strip (the PLL's configuration, lock and reference clock among them).
# With the ring ending 0.07 um short of the slot, the detailed route left
# them shorted and open there (run top-12). The east strip is 16 um over
# the plan's 32 um. Its cells (write buffer, response buffers, media
# registers) came to about 7,700 um2 at placement, under 40% of the strip
# beside the media data pins, but at its north end the write data and the
# merged read data, on their way to the corridor, and the strip's own
# wiring asked for more vertical tracks than 40 um gave (run top-12).
export WEST_STRIP = 56.1
export EAST_STRIP = 48
export SOUTH_STRIP = 34
export CHANNEL = 12
export CORE_MARGIN = 1.08
SLICE_WIDTH := $(shell awk '$$1 == "SIZE" {print $$2; exit}' $(SLICE_LEF) 2>/dev/null)
ifeq ($(SLICE_WIDTH),)
$(error no SIZE in $(SLICE_LEF))
endif
DIE_SIDE := $(shell awk 'BEGIN {printf "%.3f", $(WEST_STRIP) + 3 * $(SLICE_WIDTH) + 2 * $(CHANNEL) + $(EAST_STRIP)}')
CORE_TOP := $(shell awk 'BEGIN {printf "%.3f", $(DIE_SIDE) - $(CORE_MARGIN)}')
export DIE_AREA = 0 0 $(DIE_SIDE) $(DIE_SIDE)
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) $(CORE_TOP) $(CORE_TOP)

# floorplan
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/zle_top/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/zle_top/strips.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PLL_RING = 8
export TAPCELL_TCL = $(FLOW_DIR)/zle_top/tapcell.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/zle_top/clock_cells.tcl
export PDN_TCL = $(FLOW_DIR)/zle_top/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/zle_top/supply.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# scan
# The stages of the reset and data synchronizers and the core reset's
# distribution stages take their resets asynchronously and have no scan twin.
export SCAN_EXCLUDE = u_clkgen.u_* u_regs.u_*_sync.* reset_root_n* hub_rst_n* \
  west_rst_n* east_rst_n* south_rst_n* slice_rst_n* dist_rst_n* alloc_rst_n* \
  merge_rst_n* ingress_rst_n* expand_rst_n* host_port_rst_n* merge_east_rst_n* \
  wbuf_rst_n* media_port_rst_n* regs_rst_n* core_rst_n_out*
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# pins
# The media data bits take M4 on every fourth track, and the east strip's
# fence ends just below them and the media control pins.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/zle_top/pins.tcl
export MEDIA_PIN_TRACKS = 4
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# placement
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export TNS_END_PERCENT = 100

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/zle_top/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/zle_top/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The tree is built of SLVT buffers. Port paths lose a tenth of the tree's
# insertion to the derates, and with RVT buffers the port registers were
# clocked about 1.3 ns after the PLL; SLVT took the core gate's input from
# 538 to 268 ps and the mean of the registers from 1,400 to about 950 ps in
# trial trees on the placed top of top-23 (run top-24).
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export CORE_GATE_CELL = ICGx4_ASAP7_75t_SL
export TRUNK_END_CELL = BUFx16f_ASAP7_75t_SL
# No tree is held back to spare hold cells, which made the core tree end
# 343 ps later than it could (run top-08).
# The tree is built without looking at the data paths (-no_timing). Built by
# timing, it put the whole core tree about 500 ps later than it needed to be,
# up to 46 buffers deep, which the port budgets then followed (run top-24).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25 -no_tree_balance -no_timing -buf_list {$(CTS_BUF_LIST)}
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

export SKIP_REPORT_METRICS ?= 0

# routing
# The detailed route is bounded, so that a run that does not converge ends
# with its violations written. Six iterations closed the route in run
# top-12 and left four violations and an open in top-13, whose last rounds
# were still converging.
export DETAILED_ROUTE_END_ITERATION = 12

# scan chains
# The top's own chains follow the slices' 32 on the scan ports: three in the
# core domain and one in the fabric domain. The lock counter takes ref_clk in
# function and closes the last core chain, since both shift on ref_clk.
export SCAN_CHAINS = core_clk,ref_clk:32-34 hclk:35
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
# scan_en reaches about 34,000 flops and the eight slices across the whole
# die. Timed placement had buffered it into chains up to 30 buffers deep,
# and its buffers and the slices' scan inputs were left over their slew
# limits (run top-15). The stitch builds its tree anew, 12 loads a buffer.
export SCAN_ENABLE_FANOUT = 12

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/zle_top/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_slack.tcl

# GDS merge
# The PLL is delivered as an abstract with no layout of its own, and the
# SRAMs inside the slices' layout are the kit's empty cells, as in the
# slice's own merge. The slices' layout is the slice's final GDS in its
# hand-off folder, which the slice's final stage writes whatever the build
# folder. The views folder carries no GDS.
export GDS_ALLOW_EMPTY = clk_pll|fakeram_.*
export SLICE_GDS ?= $(PROJECT_ROOT)/build/zle_slice/final.gds
export ADDITIONAL_GDS += $(SLICE_GDS)
