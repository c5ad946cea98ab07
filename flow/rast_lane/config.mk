export PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = rast_lane
export PLATFORM = asap7

# design
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(PROJECT_DIR)/designs/rast_lane.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/rast_lane.func.sdc
export TIMING_SDC = $(SDC_FILE)

# libraries and corners
# The first threshold voltage named gives the flops, the clock buffers and the taps. The make targets keep SLVT
# out of synthesis and buffering, so that it enters only through timing repair.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/scripts/wire_rc.tcl

# synthesis
# Flat adders and no pre-mapping pass give faster logic for the setup multiplies and the edge tests.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# floorplan
export FLOORPLAN_UTILIZATION = 58
-include $(WORK_HOME)/floorplan/floorplan.mk
export IO_CONSTRAINTS = $(WORK_HOME)/floorplan/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/rast_lane/post_floorplan.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/rast_lane/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# placement
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/rast_lane/post_global_place.tcl
export SCAN_BUFFER = BUFx2_ASAP7_75t_L
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/post_detail_place.tcl

# clock tree and repair
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/post_cts.tcl
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# leakage recovery and the last repair, in ps
# Both time the routed tile as sign-off does (extracted parasitics read for each corner, the committed SDC read
# after the tree), so their margins are small. The pop paths into the queue pointers leave hold only a few ps
# beside their setup, so the last repair keeps a hold margin of 3 ps, the same as the top's.
export RECOVER_SETUP_MARGIN = 5
export RECOVER_HOLD_MARGIN = 8
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 3
export ECO_BRANCH_REGISTERS = reset$$_DFF_P_ lane_enable$$_DFF_P_
