# catalina_infl, the top level with its four hardened lanes

export DESIGN_NAME = catalina_infl
export DESIGN_NICKNAME = catalina_infl
export FLOW_LEVEL = top
include flow/common/asap7.mk

# The lane's views, written by its abstract stage. Synthesis needs none of them, because the lane stays a black
# box there, so the top's netlist can be made before the lane is routed.
LANE = build/flow/lane/results/asap7/infl_lane/base
export LANE_FOLDER = $(LANE)

# Design
export VERILOG_FILES := $(shell python3 flow/common/sources.py top)
export SDC_FILE = flow/top/func.sdc
export FLOW_SDC = flow/top/func.sdc
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeram_256x128.lef $(LANE)/infl_lane.lef
export SYNTH_BLACKBOXES = infl_lane
export SYNTH_CANONICALIZE_TCL = flow/top/black_box.tcl
# The lane's SRAM views are read too, because the lane's RTL names them even where it is a black box.
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(ASAP7_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_GDS = $(LANE)/6_final.gds
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib $(LANE)/infl_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib $(LANE)/infl_lane_fast.lib

# Floorplan
export DIE_AREA := $(shell python3 flow/common/outline.py top die)
export CORE_AREA := $(shell python3 flow/common/outline.py top core)
export FOOTPRINT_TCL = flow/top/pins.tcl
export MACRO_PLACEMENT_TCL = flow/top/macros.tcl
export PDN_TCL = flow/top/pdn.tcl
export MACRO_ROWS_HALO_X := $(shell python3 flow/common/outline.py top halo)
export MACRO_ROWS_HALO_Y := $(shell python3 flow/common/outline.py top halo)
export MACRO_PLACE_HALO = 0.54 0.54
export SCAN_CHAINS = core_clk 16 17 18 fabric_clk 19
# Every synchronizer first stage stays off the chains: the FIFO pointers and the reset handshake alike
export SCAN_EXCLUDE = *.stage1*

# Placement
# The token port cells are placed under their pins and the strips east of the region are blocked
# while the placer runs (flow/top/strips.tcl), then opened again.
export PRE_GLOBAL_PLACE_TCL = flow/top/strips.tcl
export POST_GLOBAL_PLACE_TCL = flow/top/post_global_place.tcl
# The top region's cells fill 33% of its free rows after placement. At a target density of 0.55 they
# packed into one cluster under the buffers, which the hold buffers then crowded, and detailed routing
# stalled there (top-route-03). A target nearer the real fill spreads them over the whole region.
export PLACE_DENSITY = 0.45

# Clock tree
# The top's own pre-tree step also moves every clock gate to the centre of its registers.
export PRE_CTS_TCL = flow/top/pre_cts.tcl
# The top has 388 clock gates; the tree builder keeps their branches to the same number of levels as
# the ungated registers.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -buf_list "BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L"
# Hold repair after the tree and after global route gives scan hops a margin of their own
# (flow/common/repair.tcl): in top-route-03, 3,300 of the 4,569 hold buffers after the tree sat on them.
export SCAN_HOLD_SLACK_MARGIN = 5
export PRE_GLOBAL_ROUTE_TCL = flow/common/repair.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ECO
# A pass of the top's ECO stage takes about 25 minutes on 14 threads, so the top stops after two.
export ECO_PASSES = 2
