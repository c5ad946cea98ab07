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
# The top runs on twelve threads, most of them for detailed routing, while the tile's work beside it is serial.
TOP_CORES = 12
TOP = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/rast_top/config.mk \
	WORK_HOME=$(TOP_WORK) PROJECT_DIR=$(CURDIR) NUM_CORES=$(TOP_CORES)

.PHONY: ci synth-lane floorplan-lane place-lane cts-lane route-lane recover-lane eco-lane final-lane views-lane \
	signoff-lane \
	synth-top floorplan-top place-top cts-top route-top recover-top eco-top hold-top setup-top final-top views-top signoff-top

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

# leakage recovery, then the last timing repair, each on the routed database
LANE_RUN = $(LANE) DONT_USE_CELLS='$(REPAIR_DONT_USE)' run

recover-lane: route-lane
	$(MAKE) --no-print-directory $(LANE_RESULTS)/5_4_recover.odb

$(LANE_RESULTS)/5_4_recover.odb: $(LANE_RESULTS)/5_route.odb flow/rast_lane/recover.tcl flow/rast_lane/session.tcl
	$(LANE_RUN) RUN_SCRIPT=$(CURDIR)/flow/rast_lane/recover.tcl RUN_LOG_NAME_STEM=5_4_recover

eco-lane: recover-lane
	$(MAKE) --no-print-directory $(LANE_RESULTS)/5_5_eco.odb

$(LANE_RESULTS)/5_5_eco.odb: $(LANE_RESULTS)/5_4_recover.odb flow/rast_lane/eco.tcl flow/rast_lane/session.tcl
	$(LANE_RUN) RUN_SCRIPT=$(CURDIR)/flow/rast_lane/eco.tcl RUN_LOG_NAME_STEM=5_5_eco

# The mended database takes the place of the fill stage, which the platform leaves as a copy.
final-lane: eco-lane
	$(MAKE) --no-print-directory $(LANE_RESULTS)/6_final.odb
	CHECK_ODB=$(LANE_RESULTS)/6_final.odb CHECK_SDC=constraints/rast_lane.func.sdc CHECK_CTS=1 \
		openroad -exit -no_splash -log $(LANE_WORK)/check_final.log flow/scripts/check_stage.tcl

$(LANE_RESULTS)/6_final.odb: $(LANE_RESULTS)/5_5_eco.odb
	cp $(LANE_RESULTS)/5_5_eco.odb $(LANE_RESULTS)/6_1_fill.odb
	cp $(LANE_RESULTS)/5_5_eco.sdc $(LANE_RESULTS)/6_1_fill.sdc
	$(LANE) DONT_USE_CELLS='$(REPAIR_DONT_USE)' do-6_final.sdc do-6_report do-gds elapsed

# Views are written one corner a session, because with several loaded the fast view takes the slow clock-to-output.
# $(call write_views,run command,script,results folder,work folder,design)
define write_views
	for corner in slow fast typical; do \
		$(1) RUN_SCRIPT=$(2) VIEW_CORNER=$$corner RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
	done
	cp $(3)/$(5).lef $(3)/$(5)_slow.lib $(3)/$(5)_fast.lib $(3)/$(5)_typical.lib $(4)/
endef

# The routed tile also hands off its netlist, parasitics, constraints and GDS.
views-lane:
	$(call write_views,$(LANE_RUN),$(CURDIR)/flow/rast_lane/views.tcl,$(LANE_RESULTS),$(LANE_WORK),rast_lane)
	if [ -z "$(ABSTRACT_SOURCE)" ]; then \
		cp $(LANE_RESULTS)/6_final.v $(LANE_WORK)/rast_lane.v && \
		cp $(LANE_RESULTS)/6_final.spef $(LANE_WORK)/rast_lane.spef && \
		cp $(LANE_RESULTS)/6_final.sdc $(LANE_WORK)/rast_lane.sdc && \
		cp $(LANE_RESULTS)/6_final.gds $(LANE_WORK)/rast_lane.gds; \
	fi

SIGNOFF_JOBS = $(NUM_CORES)

signoff-lane:
	signoff run signoff/rast_lane.toml -j $(SIGNOFF_JOBS) --out build/lane_signoff

# top level
synth-top:
	$(TOP) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth

# Scan flops replace the plain ones in the synthesized database, once for each synthesis.
TOP_SCAN_LOG = $(TOP_WORK)/scan_replace.log

floorplan-top: synth-top
	if [ ! -e $(TOP_SCAN_LOG) ] || [ $(TOP_RESULTS)/1_synth.odb -nt $(TOP_SCAN_LOG) ]; then \
		SCAN_ODB=$(TOP_RESULTS)/1_synth.odb PROJECT_DIR=$(CURDIR) \
			openroad -exit -no_splash -log $(TOP_SCAN_LOG) flow/rast_top/scan_replace.tcl && touch $(TOP_SCAN_LOG); \
	fi
	$(TOP) DONT_USE_CELLS='$(REPAIR_DONT_USE)' floorplan

place-top: floorplan-top
	$(TOP) DONT_USE_CELLS='$(BUFFER_DONT_USE)' place

cts-top: place-top
	$(TOP) DONT_USE_CELLS='$(REPAIR_DONT_USE)' cts

route-top: cts-top
	$(TOP) DONT_USE_CELLS='$(REPAIR_DONT_USE)' route

# leakage recovery on the routed database, with the tile's own recovery script
TOP_RUN = $(TOP) DONT_USE_CELLS='$(REPAIR_DONT_USE)' run

recover-top: route-top
	$(MAKE) --no-print-directory $(TOP_RESULTS)/5_4_recover.odb

$(TOP_RESULTS)/5_4_recover.odb: $(TOP_RESULTS)/5_route.odb flow/rast_lane/recover.tcl flow/rast_lane/session.tcl
	$(TOP_RUN) RUN_SCRIPT=$(CURDIR)/flow/rast_lane/recover.tcl RUN_LOG_NAME_STEM=5_4_recover

# last repair by flavour swaps, with the tile's ECO script
eco-top: recover-top
	$(MAKE) --no-print-directory $(TOP_RESULTS)/5_5_eco.odb

$(TOP_RESULTS)/5_5_eco.odb: $(TOP_RESULTS)/5_4_recover.odb flow/rast_lane/eco.tcl flow/rast_lane/session.tcl
	$(TOP_RUN) RUN_SCRIPT=$(CURDIR)/flow/rast_lane/eco.tcl RUN_LOG_NAME_STEM=5_5_eco

# clock edits for output setup and port skew, slew repair, and hold buffers at the endpoints that still miss at
# FF after the swaps, with their nets routed again; a copy of the ECO's database when nothing misses
hold-top: eco-top
	$(MAKE) --no-print-directory $(TOP_RESULTS)/5_6_hold.odb

$(TOP_RESULTS)/5_6_hold.odb: $(TOP_RESULTS)/5_5_eco.odb flow/rast_top/eco_hold.tcl flow/rast_top/eco_common.tcl \
		flow/rast_top/clock_balance.tcl flow/rast_lane/session.tcl flow/rast_top/pre_global_route.tcl flow/rast_top/default_vias_off.tcl
	$(TOP_RUN) RUN_SCRIPT=$(CURDIR)/flow/rast_top/eco_hold.tcl RUN_LOG_NAME_STEM=5_6_hold

# repeaters on the paths within the margin at SS put back on their wires' lines, or halfway along a long wire,
# with the changed nets routed again; a copy of the hold ECO's database when none misses or the routed result
# is worse. The stage runs only with SETUP_ECO=1: each of its three routed runs was worse than its input and
# gave it back (top-17: +5.0 ps at its own estimate, -30.9 ps routed, against -17.5 ps before it; top-21:
# -33.18 and -9.19 ps at its estimates, -60.28 and -60.24 ps routed, against -52.89 ps), after some 40 minutes
# each. Without it, the stage's output is a copy of the hold ECO's database, as the stage itself writes then.
SETUP_ECO ?= 0

setup-top: hold-top
	$(MAKE) --no-print-directory $(TOP_RESULTS)/5_7_setup.odb

$(TOP_RESULTS)/5_7_setup.odb: $(TOP_RESULTS)/5_6_hold.odb flow/rast_top/eco_setup.tcl \
		flow/rast_top/repeater_moves.tcl flow/rast_top/eco_common.tcl flow/rast_lane/session.tcl \
		flow/rast_top/pre_global_route.tcl flow/rast_top/default_vias_off.tcl
	if [ "$(SETUP_ECO)" = 1 ]; then \
		$(TOP_RUN) RUN_SCRIPT=$(CURDIR)/flow/rast_top/eco_setup.tcl RUN_LOG_NAME_STEM=5_7_setup; \
	else \
		for ext in sdc spef odb; do cp $(TOP_RESULTS)/5_6_hold.$$ext $(TOP_RESULTS)/5_7_setup.$$ext || exit 1; done; \
	fi

# The mended database takes the place of the fill stage, which the platform leaves as a copy.
# The sign-off configuration reads a committed copy of the bump feed points that the grid hook writes.
final-top: setup-top
	$(MAKE) --no-print-directory $(TOP_RESULTS)/6_final.odb
	tail -n +2 signoff/rast_top.power.toml | cmp - $(TOP_WORK)/power_sources.toml

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_7_setup.odb
	cp $(TOP_RESULTS)/5_7_setup.odb $(TOP_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/5_7_setup.sdc $(TOP_RESULTS)/6_1_fill.sdc
	$(TOP) DONT_USE_CELLS='$(REPAIR_DONT_USE)' do-6_final.sdc do-6_report do-gds elapsed

# The top hands off the constraints of both modes as written, and one SPEF, because the kit's extraction rules
# hold a single corner.
views-top:
	$(call write_views,$(TOP_RUN),$(CURDIR)/flow/rast_top/views.tcl,$(TOP_RESULTS),$(TOP_WORK),rast_top)
	cp $(TOP_RESULTS)/6_final.v $(TOP_WORK)/rast_top.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_WORK)/rast_top.spef
	cp $(TOP_RESULTS)/6_final.gds $(TOP_WORK)/rast_top.gds
	cp constraints/rast_top.func.sdc constraints/rast_top.shift.sdc $(TOP_WORK)/

signoff-top:
	signoff run signoff/rast_top.toml -j $(SIGNOFF_JOBS) --out build/top_signoff

# Every level from the checkout to GDS, then the sign-off command and the project's own checks. The tile's
# sign-off (3 jobs) runs beside the top's build, and the top's sign-off (8 jobs) beside the checks; their output
# goes to build/signoff_lane.log and build/signoff_top.log. A level that fails sign-off does not stop the rest,
# and the target fails at the end.
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory final-lane
	$(MAKE) --no-print-directory views-lane
	status=0; \
	$(MAKE) --no-print-directory signoff-lane SIGNOFF_JOBS=3 > build/signoff_lane.log 2>&1 & lane=$$!; \
	$(MAKE) --no-print-directory final-top; top=$$?; \
	wait $$lane || status=1; \
	tail -n 40 build/signoff_lane.log; \
	test $$top -eq 0 || exit 1; \
	$(MAKE) --no-print-directory signoff-top SIGNOFF_JOBS=8 > build/signoff_top.log 2>&1 & top=$$!; \
	$(MAKE) --no-print-directory -k checks xcheck ring-chain || status=1; \
	wait $$top || status=1; \
	tail -n 40 build/signoff_top.log; \
	echo "signoff: exit $$status"; \
	exit $$status

# hand-off
# Both levels' views in one folder, each read back, and a manifest written only when every read-back passes.
HANDOFF_DIR = $(CURDIR)/build/handoff
PYTHON_EXE ?= python3
LANE_HANDOFF = rast_lane.lef rast_lane_slow.lib rast_lane_fast.lib rast_lane_typical.lib rast_lane.v rast_lane.spef \
	rast_lane.sdc rast_lane.gds
TOP_HANDOFF = rast_top.lef rast_top_slow.lib rast_top_fast.lib rast_top_typical.lib rast_top.v rast_top.spef \
	rast_top.func.sdc rast_top.shift.sdc rast_top.gds

.PHONY: handoff

handoff:
	rm -rf $(HANDOFF_DIR)/rast_lane $(HANDOFF_DIR)/rast_top $(HANDOFF_DIR)/readback $(HANDOFF_DIR)/manifest.tsv
	mkdir -p $(HANDOFF_DIR)/rast_lane $(HANDOFF_DIR)/rast_top
	cp $(addprefix $(LANE_WORK)/,$(LANE_HANDOFF)) $(HANDOFF_DIR)/rast_lane/
	cp $(addprefix $(TOP_WORK)/,$(TOP_HANDOFF)) $(HANDOFF_DIR)/rast_top/
	status=0; \
	for design in rast_lane rast_top; do \
		$(PYTHON_EXE) checks/readback.py $(HANDOFF_DIR)/$$design $$design --out $(HANDOFF_DIR)/readback/$$design \
			|| status=1; \
	done; \
	exit $$status
	python3 checks/manifest.py $(HANDOFF_DIR) rast_lane rast_top

# continuous integration
# The lane runs through global placement in its own folder, and its views from there let the top synthesise.
CI_LANE = $(CURDIR)/build/ci/lane
CI_TOP = $(CURDIR)/build/ci/top

# The function checks and the flow run side by side, as two shell jobs: the flow's own makefile is not safe
# under a parallel make.
ci:
	$(MAKE) --no-print-directory ci-flow & flow=$$!; \
	$(MAKE) --no-print-directory ci-function; function=$$?; \
	wait $$flow; flow=$$?; \
	echo "ci: function checks exit $$function, flow exit $$flow"; \
	test $$function -eq 0 && test $$flow -eq 0

ci-function:
	python3 -m pytest -q tests/test_model.py
	python3 tests/gen_cases.py --check
	signoff run signoff/rast_top.toml --only lock,design,bench,mutants,coverage --out build/ci/bench
	$(MAKE) --no-print-directory xcheck XCHECK_WORK=$(CURDIR)/build/ci/xcheck
	$(MAKE) --no-print-directory ring-chain CHAIN_WORK=$(CURDIR)/build/ci/ring_chain

ci-flow:
	$(MAKE) place-lane LANE_WORK=$(CI_LANE)
	signoff run signoff/rast_lane.toml --early $(CI_LANE)/results/asap7/rast_lane/base/3_3_place_gp.odb \
		--out build/ci/early-lane
	$(MAKE) views-lane LANE_WORK=$(CI_LANE) ABSTRACT_SOURCE=3_3_place_gp
	$(MAKE) synth-top TOP_WORK=$(CI_TOP) LANE_DIR=$(CI_LANE)
	signoff run signoff/rast_top.toml --early $(CI_TOP)/results/asap7/rast_top/base/1_2_yosys.v \
		--out build/ci/early-top

# four-state check of the top's outputs after both resets, and two engines on one register ring
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/rast_top.json'))['files']))")
XCHECK_WORK = $(CURDIR)/build/xcheck
CHAIN_WORK = $(CURDIR)/build/ring_chain

.PHONY: ci-function ci-flow xcheck ring-chain

xcheck:
	FLOW_HOME=$(FLOW_HOME) python3 checks/xcheck.py --out $(XCHECK_WORK)

ring-chain:
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
		-j 2 --output-split-cfuncs 1000 --output-groups 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0" \
		--top-module rast_ring_chain_tb --Mdir $(CHAIN_WORK) tb/rast_cell_models.sv $(RTL_FILES) tb/rast_ring_chain_tb.sv
	$(CHAIN_WORK)/Vrast_ring_chain_tb > $(CHAIN_WORK)/run.log || (tail -n 5 $(CHAIN_WORK)/run.log; false)
	grep -qx 'BENCH PASS' $(CHAIN_WORK)/run.log

# project checks
# Each takes its databases from the variables below, by default the final results of build/lane and build/top.
CHECKS_WORK = $(CURDIR)/build/checks
CHECK_LANE_ODB ?= $(LANE_RESULTS)/6_final.odb
CHECK_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
CHECK_LANE_SYNTH ?= $(LANE_RESULTS)/1_synth.odb
CHECK_LANE_PLACED ?= $(CHECK_LANE_ODB)
CHECK_LANE_LIBS ?= $(LANE_WORK)/rast_lane_slow.lib $(LANE_WORK)/rast_lane_fast.lib
VT_LANE_BEFORE ?= $(LANE_RESULTS)/5_route.odb
VT_LANE_AFTER ?= $(LANE_RESULTS)/5_4_recover.odb
VT_LANE_FINAL ?= $(LANE_RESULTS)/6_final.odb
VT_TOP_BEFORE ?= $(TOP_RESULTS)/5_route.odb
VT_TOP_AFTER ?= $(TOP_RESULTS)/5_4_recover.odb
VT_TOP_FINAL ?= $(TOP_RESULTS)/6_final.odb
SCAN_SIMULATOR ?= icarus

.PHONY: checks check-scan-lane check-scan-top check-flat-timing check-vt-lane check-vt-top check-floorplan-figures

check-scan-lane:
	python3 checks/scan_shift.py lane $(CHECK_LANE_ODB) --simulator $(SCAN_SIMULATOR) --out $(CHECKS_WORK)/scan-lane

check-scan-top:
	python3 checks/scan_shift.py top $(CHECK_TOP_ODB) --lane-odb $(CHECK_LANE_ODB) --simulator $(SCAN_SIMULATOR) \
		--out $(CHECKS_WORK)/scan-top

check-flat-timing:
	python3 checks/flat_timing.py --top-odb $(CHECK_TOP_ODB) --lane-odb $(CHECK_LANE_ODB) --out $(CHECKS_WORK)/flat-timing

check-vt-lane:
	python3 checks/vt_mix.py lane --before $(VT_LANE_BEFORE) --after $(VT_LANE_AFTER) --final $(VT_LANE_FINAL) \
		--out $(CHECKS_WORK)/vt-lane

check-vt-top:
	python3 checks/vt_mix.py top --before $(VT_TOP_BEFORE) --after $(VT_TOP_AFTER) --final $(VT_TOP_FINAL) \
		--lane-lib $(CHECK_LANE_LIBS) --out $(CHECKS_WORK)/vt-top

# The tile's starting utilization is held by the floorplan check.
check-floorplan-figures:
	status=0; \
	$(OPENROAD_PYTHON) tests/check_floorplan.py lane flow/rast_lane/config.mk $(CHECK_LANE_SYNTH) \
		$(CHECK_LANE_PLACED) || status=1; \
	$(OPENROAD_PYTHON) checks/floorplan_figures.py $(CHECK_TOP_ODB) || status=1; \
	exit $$status

checks:
	$(MAKE) --no-print-directory -k check-scan-lane check-scan-top check-flat-timing check-vt-lane check-vt-top \
		check-floorplan-figures

# pictures
PICTURE_ODB = $(TOP_RESULTS)/6_final.odb
PICTURE_PNG = $(CURDIR)/build/pictures/top_units.png
CONGESTION_ODB = $(TOP_RESULTS)/5_1_grt.odb
CONGESTION_DRC = $(TOP_WORK)/reports/asap7/rast_top/base/5_route_drc.rpt
CONGESTION_PNG = $(CURDIR)/build/pictures/top_congestion.png
CONGESTION_AREA = 250 80 320 140

.PHONY: picture-top picture-congestion

picture-top:
	mkdir -p $(dir $(PICTURE_PNG))
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(PICTURE_ODB) PICTURE_PNG=$(PICTURE_PNG) \
		openroad -gui -exit -no_init -threads 4 flow/scripts/layout_picture.tcl

picture-congestion:
	mkdir -p $(dir $(CONGESTION_PNG))
	$(OPENROAD_PYTHON) flow/scripts/congestion_picture.py $(CONGESTION_ODB) $(CONGESTION_DRC) $(CONGESTION_PNG) \
		--area $(CONGESTION_AREA)
