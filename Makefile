# catalina-infl implementation flow, by level and stage
# Every stage runs only when its inputs' content has changed (flow/common/stage.py).

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export FLOW_HOME NUM_CORES

STAGE = python3 flow/common/stage.py
LANE_STAGES = synth floorplan place cts route finish abstract
TOP_STAGES = synth floorplan place cts route finish

.PHONY: all lane top $(addprefix lane-,$(LANE_STAGES)) $(addprefix top-,$(TOP_STAGES))
.PHONY: top-netlist lane-placed-odb top-synth-netlist check-lane-floorplan check-top-floorplan

all: top-finish

lane: lane-abstract

top: top-finish

$(addprefix lane-,$(LANE_STAGES)):
	$(STAGE) lane $(@:lane-%=%)

# The top's synthesis keeps the lane a black box. Its floorplan reads the lane's abstract, so from there
# on the top waits for the whole lane.
top-synth:
	$(STAGE) top synth

$(addprefix top-,$(filter-out synth,$(TOP_STAGES))): lane-abstract
	$(STAGE) top $(@:top-%=%)

# The top's netlist alone, for its early sign-off before the lane has views
top-netlist:
	python3 -c "import sys; sys.path.insert(0, 'flow/common'); import stage; stage.make('top', ['do-yosys-canonicalize', 'do-yosys'], [], '$(NUM_CORES)')"

# Databases for early sign-off
lane-placed-odb:
	@echo build/flow/lane/results/asap7/infl_lane/base/3_place.odb

top-synth-netlist:
	@echo build/flow/top/results/asap7/catalina_infl/base/1_2_yosys.v

# Floorplan and scan targets of a placed level
check-lane-floorplan: lane-place
	python3 scripts/check_floorplan.py lane

check-top-floorplan: top-place
	python3 scripts/check_floorplan.py top
