FLOW_HOME ?= /opt/orfs/flow
NUM_CORES = 8
OPENROAD_PYTHON = openroad -python -exit

# cells that no stage may use: the platform's list, and DFFHQx4, which has no scan twin
KIT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
SYNTH_DONT_USE = $(KIT_DONT_USE) SDF* *_ASAP7_75t_SL
BUFFER_DONT_USE = $(KIT_DONT_USE) *_ASAP7_75t_SL
REPAIR_DONT_USE = $(KIT_DONT_USE)

LANE_WORK = $(CURDIR)/build/lane
LANE_RESULTS = $(LANE_WORK)/results/asap7/rast_lane/base
LANE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/rast_lane/config.mk \
	WORK_HOME=$(LANE_WORK) PROJECT_DIR=$(CURDIR) NUM_CORES=$(NUM_CORES)
LANE_UTILIZATION = $(shell sed -n 's/^export FLOORPLAN_UTILIZATION = //p' flow/rast_lane/config.mk)

TOP_WORK = $(CURDIR)/build/top
TOP_RESULTS = $(TOP_WORK)/results/asap7/rast_top/base
TOP = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/rast_top/config.mk \
	WORK_HOME=$(TOP_WORK) PROJECT_DIR=$(CURDIR) NUM_CORES=$(NUM_CORES)

.PHONY: ci synth-lane floorplan-lane place-lane cts-lane route-lane final-lane views-lane \
	synth-top floorplan-top place-top cts-top route-top final-top

# lane tile
synth-lane:
	$(LANE) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth

floorplan-lane: synth-lane
	$(OPENROAD_PYTHON) flow/floorplan.py lane $(LANE_RESULTS)/1_synth.odb $(LANE_WORK)/floorplan \
		--utilization $(LANE_UTILIZATION)
	$(LANE) DONT_USE_CELLS='$(REPAIR_DONT_USE)' floorplan

place-lane: floorplan-lane
	$(LANE) DONT_USE_CELLS='$(BUFFER_DONT_USE)' $(LANE_RESULTS)/3_3_place_gp.odb
	CHECK_ODB=$(LANE_RESULTS)/3_3_place_gp.odb CHECK_SDC=constraints/rast_lane.func.sdc \
		openroad -exit -no_splash -log $(LANE_WORK)/check_place.log flow/scripts/check_stage.tcl
	$(OPENROAD_PYTHON) tests/check_floorplan.py lane flow/rast_lane/config.mk \
		$(LANE_RESULTS)/1_synth.odb $(LANE_RESULTS)/3_3_place_gp.odb

cts-lane: place-lane
	$(LANE) DONT_USE_CELLS='$(BUFFER_DONT_USE)' place
	$(LANE) DONT_USE_CELLS='$(REPAIR_DONT_USE)' cts

route-lane: cts-lane
	$(LANE) DONT_USE_CELLS='$(REPAIR_DONT_USE)' route

final-lane: route-lane
	$(LANE) DONT_USE_CELLS='$(REPAIR_DONT_USE)' finish

# Views are written one corner a session, because with both loaded the fast view takes the slow clock-to-output.
views-lane:
	$(LANE) CORNERS=slow do-generate_abstract
	$(LANE) CORNERS=fast do-generate_abstract
	cp $(LANE_RESULTS)/rast_lane.lef $(LANE_RESULTS)/rast_lane_slow.lib $(LANE_RESULTS)/rast_lane_fast.lib $(LANE_WORK)/

# top level
synth-top:
	$(TOP) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth

floorplan-top: synth-top
	$(TOP) DONT_USE_CELLS='$(REPAIR_DONT_USE)' floorplan

place-top: floorplan-top
	$(TOP) DONT_USE_CELLS='$(BUFFER_DONT_USE)' place

cts-top: place-top
	$(TOP) DONT_USE_CELLS='$(REPAIR_DONT_USE)' cts

route-top: cts-top
	$(TOP) DONT_USE_CELLS='$(REPAIR_DONT_USE)' route

final-top: route-top
	$(TOP) DONT_USE_CELLS='$(REPAIR_DONT_USE)' finish

# continuous integration
# The lane runs through global placement in its own folder, and its views from there let the top synthesise.
CI_LANE = $(CURDIR)/build/ci/lane
CI_TOP = $(CURDIR)/build/ci/top

ci:
	python3 -m pytest -q tests/test_model.py
	python3 tests/gen_cases.py --check
	signoff run signoff/rast_top.toml --only lock,design,bench,mutants,coverage --out build/ci/bench
	$(MAKE) place-lane LANE_WORK=$(CI_LANE)
	signoff run signoff/rast_lane.toml --early $(CI_LANE)/results/asap7/rast_lane/base/3_3_place_gp.odb \
		--out build/ci/early-lane
	$(MAKE) views-lane LANE_WORK=$(CI_LANE) ABSTRACT_SOURCE=3_3_place_gp
	$(MAKE) synth-top TOP_WORK=$(CI_TOP) LANE_DIR=$(CI_LANE)
	signoff run signoff/rast_top.toml --early $(CI_TOP)/results/asap7/rast_top/base/1_2_yosys.v \
		--out build/ci/early-top
