# Tone engine flow settings

export DESIGN_NAME = tone_engine
export DESIGN_NICKNAME = tone_engine
export PLATFORM = ihp-sg13g2
export FLOW_DIR = $(PROJECT_ROOT)/flow
SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# Views
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(SRAM)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(MACROS),$(SRAM)/gds/$(m).gds)
export SLOW_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach m,$(MACROS),$(SRAM)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach m,$(MACROS),$(SRAM)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach m,$(MACROS),$(SRAM)/lib/$(m)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast
export SDC_FILE = $(PROJECT_ROOT)/constraints/tone_engine/flow.sdc
export FLOW_SDC = $(SDC_FILE)

# Synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv)) $(sort $(wildcard $(PROJECT_ROOT)/rtl/engine/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Floorplan
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.48
export CORE_MARGIN = 8
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/routing_layers.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/tone_engine/floorplan.tcl
export MACRO_KEEPOUT = 10
export MACRO_PIN_KEEPOUT = 20
export EAST_POCKET = 100
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/tone_engine/grid.tcl

# Pins and scan
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/tone_engine/pins.tcl
export EAST_PIN_SPAN = 150
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export SCAN_CHAINS = 4
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
# Spare cells for metal-only changes, 1.5% of the cell area, placed after global placement and
# off the chains, with two fifths of them among the loop's and the result stage's cells
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_SHARE = 1.5
export SPARE_FOCUS = u_pi_loop u_result_stage

# Placement, connecting the supplies of every buffer that repair adds
export PLACE_DENSITY = 0.62
export POST_RESIZE_TCL = $(FLOW_DIR)/supply_connect.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The memories' read data pins allow 64 fF at the slow corner, and the extracted load of their
# long nets to the read registers came out about 11% over the estimate that repair reads
export CAP_MARGIN = 15

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/tone_engine/clock.tcl
export HOLD_SLACK_MARGIN = 0.06
export SETUP_SLACK_MARGIN = 0.0

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Antenna repair with margin in the hook, in place of the stock round without one
export SKIP_ANTENNA_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/tone_engine/diodes.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/tone_engine/route.tcl

# Fill, without the kit's decap cells, whose layout breaks M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
