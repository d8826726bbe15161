# catalina-infl implementation flow, by level and stage
# Every stage runs only when its inputs' content has changed (flow/common/stage.py).

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export FLOW_HOME NUM_CORES

STAGE = python3 flow/common/stage.py
LANE_STAGES = synth floorplan place cts grt route eco finish abstract
TOP_STAGES = synth floorplan place cts grt route eco finish

.PHONY: all lane top $(addprefix lane-,$(LANE_STAGES)) $(addprefix top-,$(TOP_STAGES))
.PHONY: top-netlist lane-placed-odb top-synth-netlist check-lane-floorplan check-top-floorplan handoff signoff signoff-lane signoff-top
.PHONY: own-checks scan-shift-lane scan-shift-top reset-sim cut-sim
.PHONY: physical-checks vt-share lane-outline clock-skew flat-timing bench-activity power-ratio ir-maps

all: top-finish

lane: lane-abstract

top: top-finish

$(addprefix lane-,$(LANE_STAGES)):
	$(STAGE) lane $(@:lane-%=%)

# The top's netlist keeps the lane a black box (top-netlist below), but the synthesis stage's database
# reads the lane's slow Liberty view, so every top stage waits for the whole lane.
$(addprefix top-,$(TOP_STAGES)): lane-abstract
	$(STAGE) top $(@:top-%=%)

# The top's netlist alone, for its early sign-off before the lane has views
top-netlist:
	python3 -c "import sys; sys.path.insert(0, 'flow/common'); import stage; stage.synthesize('top', [], '$(NUM_CORES)')"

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

# Hand-off views
# handoff-views checks the routed top's GDS against the lane's and copies it with its netlist before
# sign-off. handoff writes the whole folder and its manifest after make signoff from what the flow and
# sign-off left, reruns neither, and fails on a missing or stale input. LANE_SIGNOFF and TOP_SIGNOFF
# can name another sign-off folder of the same databases, such as a run with --only power,ir.
LANE_RESULTS = build/flow/lane/results/asap7/infl_lane/base
TOP_RESULTS = build/flow/top/results/asap7/catalina_infl/base
HANDOFF = build/handoff
LANE_SIGNOFF ?= build/signoff/infl_lane
TOP_SIGNOFF ?= build/signoff/catalina_infl

.PHONY: handoff-views

handoff-views: top-finish
	python3 scripts/handoff.py views --out $(HANDOFF)

handoff:
	python3 scripts/handoff.py folder --out $(HANDOFF) --lane-signoff $(LANE_SIGNOFF) --top-signoff $(TOP_SIGNOFF)

# The top's supply feed points for sign-off's IR drop, one set under each bump (committed, generated)
signoff/catalina_infl.bumps.toml: flow/top/bumps.py flow/sizes.json flow/common/outline.py
	python3 flow/top/bumps.py --output $@

# Whole sign-off: both levels to GDS, the command at each level, then the project's own checks.
# The lane's run starts once the lane is built, beside the top's flow (make -j2). Each step runs even
# when an earlier one failed, and the target fails if any did.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_RUN = signoff run -j $(NUM_CORES) $(SIGNOFF_FLAGS)

signoff-lane: lane-abstract
	mkdir -p build/signoff
	rm -f build/signoff/infl_lane.failed
	$(SIGNOFF_RUN) signoff/infl_lane.toml --out build/signoff/infl_lane || touch build/signoff/infl_lane.failed

signoff-top: handoff-views signoff/catalina_infl.bumps.toml signoff-lane
	rm -f build/signoff/catalina_infl.failed
	$(SIGNOFF_RUN) signoff/catalina_infl.toml --out build/signoff/catalina_infl || touch build/signoff/catalina_infl.failed

signoff: signoff-lane signoff-top
	status=0; \
	$(MAKE) -k own-checks || status=1; \
	for level in infl_lane catalina_infl; do \
	  if [ -e build/signoff/$$level.failed ]; then echo "sign-off of $$level failed"; status=1; fi; \
	done; \
	exit $$status

# The project's own checks, for what the signoff command does not measure
own-checks: check-lane-floorplan check-top-floorplan scan-shift-lane scan-shift-top reset-sim cut-sim physical-checks

# Scan shift through every chain, in a four-state gate-level simulation of the final databases
scan-shift-lane: lane-finish
	python3 scripts/scan_shift.py lane $(LANE_RESULTS)/6_final.odb

scan-shift-top: top-finish
	python3 scripts/scan_shift.py top $(TOP_RESULTS)/6_final.odb --lane-db $(LANE_RESULTS)/6_final.odb

# Power-up reset of the RTL and of the top's synthesized netlist
reset-sim: top-synth
	python3 scripts/reset_sim.py

# A fabric reset that reaches a stream's registers one core edge apart, on the RTL
cut-sim:
	python3 scripts/cut_sim.py

# Physical targets that the signoff command does not measure
physical-checks: vt-share lane-outline clock-skew flat-timing power-ratio ir-maps

vt-share: top-finish
	python3 scripts/vt_share.py lane
	python3 scripts/vt_share.py top

lane-outline: lane-finish
	python3 scripts/lane_outline.py

clock-skew: top-finish
	python3 scripts/clock_skew.py lane
	python3 scripts/clock_skew.py flat

flat-timing: top-finish
	python3 scripts/flat_timing.py

# The virus and workload runs with a SAIF trace; the Verilator build takes about 13 minutes
bench-activity:
	python3 scripts/bench_activity.py

power-ratio: top-finish bench-activity
	python3 scripts/power_ratio.py

# Drawn from the voltage files of the whole sign-off runs (make signoff)
ir-maps:
	python3 scripts/ir_maps.py lane=build/signoff/infl_lane top=build/signoff/catalina_infl
