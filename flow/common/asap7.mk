# Settings shared by the lane and the top, included by each level's config.mk

export PLATFORM = asap7
FLOW_COMMON = flow/common
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

# Synthesis
# The slow corner sets the netlist. The stock adder map builds adders from the slow FAx1 and HAxp5
# cells, so Yosys maps them itself.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Corners for repair and reports, each with the SRAMs' typical views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# Setup repair waits for placed wires, so the floorplan step only strips the synthesis buffers.
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export TAPCELL_TCL = $(FLOW_COMMON)/tapcell.tcl
export LAYER_PARASITICS_FILE = $(FLOW_COMMON)/parasitics.tcl

# Placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/scan_stitch.tcl

# Clock tree
# Timing repair waits for the tree, so that the port budgets can follow the clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_COMMON)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_COMMON)/post_cts.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 15
# Repair aims 10% under Liberty's slew limits, which the routed lane missed by 3% on 7 pins
export SLEW_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# While the RTL misses the period, setup repair works on the worst tenth of the failing
# endpoints only. Over all of them, it gained under 30 ps in its first 1,300 moves.
export TNS_END_PERCENT = 10
export SKIP_LAST_GASP = 1

