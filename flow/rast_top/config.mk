export PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = rast_top
export PLATFORM = asap7

# design
export VERILOG_FILES = $(shell python3 $(PROJECT_DIR)/flow/rast_top/sources.py $(PROJECT_DIR)/rtl rast_top rast_lane fakeregfile_128x64)
export SDC_FILE = $(PROJECT_DIR)/constraints/rast_top.func.sdc
export TIMING_SDC = $(SDC_FILE)

# hardened tile and sram macros
LANE_DIR ?= $(PROJECT_DIR)/build/lane
export LANE_LEF = $(LANE_DIR)/rast_lane.lef
export LANE_SLOW_LIB = $(LANE_DIR)/rast_lane_slow.lib
export LANE_FAST_LIB = $(LANE_DIR)/rast_lane_fast.lib
export LANE_GDS = $(LANE_DIR)/rast_lane.gds
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(LANE_LEF) $(SRAM_LEF)
export ADDITIONAL_LIBS = $(LANE_SLOW_LIB) $(SRAM_LIB)
export ADDITIONAL_GDS = $(LANE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_SLOW_LIB) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_FAST_LIB) $(SRAM_LIB)
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/rast_top/wire_rc.tcl

# synthesis
# The stock half and full adder map gives ripple carries, 900 ps across the 32-bit event counters.
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# floorplan
TOP_FLOORPLAN = $(WORK_HOME)/floorplan
$(TOP_FLOORPLAN)/floorplan.mk: $(PROJECT_DIR)/flow/top_floorplan.py $(LANE_LEF)
	python3 $(PROJECT_DIR)/flow/top_floorplan.py --out $(TOP_FLOORPLAN) \
		--tile-lef $(LANE_LEF) --sram-lef $(SRAM_LEF) --tech-lef $(TECH_LEF) --site-lef $(SC_LEF) \
		--tracks $(PLATFORM_DIR)/openRoad/make_tracks.tcl
-include $(TOP_FLOORPLAN)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(TOP_FLOORPLAN)/macros.tcl
export IO_CONSTRAINTS = $(TOP_FLOORPLAN)/pins.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/rast_top/loop_vt.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/rast_top/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/rast_top/bumps.tcl
export POWER_SOURCES = $(WORK_HOME)/power_sources.toml
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# At 0.60 the merge packed to 76% at the crossing of the spine and the centre column (run top-4), where
# detailed routing left most of its markers; bands at 35 to 50% left a few hundred each after three passes.
# The crossing is now at most 30% full, and the ring and counters are fenced into the west channel, so the
# merge spreads along the whole column at this density.
export PLACE_DENSITY = 0.45
# Routability inflation made the global placer diverge inside the narrow east fence.
export GPL_ROUTABILITY_DRIVEN = 0
# Repair holds slew 20% under the library's 320 ps at placement and after global routing: the routed top-4
# had 272 pins over the limit at SS in sign-off, from wires that routing made longer than their estimates.
export SLEW_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/rast_top/post_global_place.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/rast_top/pre_resize.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/rast_top/post_resize.tcl
export SCAN_BUFFER = BUFx2_ASAP7_75t_L
# The global placer can leave a stray cell over a tile, more than the stock 500 sites from a free row.
export DETAIL_PLACEMENT_ARGS = -max_displacement {2000 400}
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/post_detail_place.tcl

# clock tree and repair
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/rast_top/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/rast_top/post_cts.tcl
export SETUP_SLACK_MARGIN = 10
# Routing took 20 ps of hold from the tiles' outputs into the merge's registers at FF (run top-11: +15.1 ps after
# global-route repair, -4.7 ps routed), which the ECO's flavour swaps cannot give back.
export HOLD_SLACK_MARGIN = 20
# Run top-11 took 5,090 hold buffers, 13.9% of the instances, with the tree balanced.
export REPAIR_BUFFER_PERCENT = 25

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/rast_top/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/rast_top/post_global_route.tcl
# The antenna pass after global routing builds wires from the guides with the router's default vias, and the
# stage names none above M6 (pre_global_route.tcl), so it crashed there. The repair after detailed routing
# (repair_antennas and a further detailed route, the flow's default) does the same work in its place.
export SKIP_ANTENNA_REPAIR = 1

# leakage recovery and last repair, in ps
export RECOVER_SETUP_MARGIN = 5
export RECOVER_HOLD_MARGIN = 8
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 3
# the hold ECO's delay buffer: an RVT BUFx2, about 13 ps at FF on a short load
export ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
