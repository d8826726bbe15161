# infl_lane, the hardened lane partition

export DESIGN_NAME = infl_lane
export DESIGN_NICKNAME = infl_lane
export FLOW_LEVEL = lane
include flow/common/asap7.mk

# Design
export VERILOG_FILES := $(shell python3 flow/common/sources.py lane)
export SDC_FILE = flow/lane/func.sdc
export FLOW_SDC = flow/lane/func.sdc
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeram_256x64.lef $(ASAP7_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib $(ASAP7_DIR)/lib/NLDM/fakeram7_256x32.lib

# Floorplan
export DIE_AREA := $(shell python3 flow/common/outline.py lane die)
export CORE_AREA := $(shell python3 flow/common/outline.py lane core)
export FOOTPRINT_TCL = flow/lane/pins.tcl
export MACRO_PLACEMENT_TCL = flow/lane/macros.tcl
export PDN_TCL = flow/lane/pdn.tcl
export MACRO_ROWS_HALO_X := $(shell python3 flow/common/outline.py lane halo)
export MACRO_ROWS_HALO_Y := $(shell python3 flow/common/outline.py lane halo)
export SCAN_CHAINS = core_clk 0 1 2 3

# Placement
# The feed-through has 85 ps for some 120 um of wire between its port buffers, which the stock BUFx2
# doesn't make, so every port buffer is a BUFx6f.
export PLACE_DENSITY = 0.62
export BUFFER_PORTS_ARGS = -buffer_cell BUFx6f_ASAP7_75t_L

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
