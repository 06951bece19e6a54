# Shaoxing-BFT flow settings

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
BUILD_DIR ?= $(PROJECT_DIR)/build
KIT_SC = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
KIT_SRAM = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM = sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS = $(BUILD_DIR)/views

# Design
export DESIGN_NAME = shaoxing_bft
export DESIGN_NICKNAME = shaoxing_bft
export PLATFORM = sky130hd
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# SRAM views, the LEF and Liberty copies written by scripts/sram_views.py
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/$(SRAM).lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(KIT_SRAM)/gds/$(SRAM).gds

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_SC)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_SC)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Synthesize against the slow corner. override keeps the platform from resetting it to typical.
override export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_memories.tcl
export ABC_CLOCK_PERIOD_IN_PS = 12121
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan, derived in doc/physical.rst
export DIE_AREA = 0 0 2586.72 1724.48
export CORE_AREA = 10.12 10.88 2576.46 1713.60
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_TAPCELL_TCL = $(PROJECT_DIR)/flow/band_edges.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4

# Placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/sram_registers.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/scan_chains.tcl
export SCAN_CHAINS = 8
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/padding.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/padding.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/supplies.tcl

# Clock tree, see the Clock tree section of doc/physical.rst
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_trunk.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_SDC = $(SDC_FILE)
export CLOCK_GATE_FANOUT = 24
export CLOCK_GATE_STAGE = sky130_fd_sc_hd__clkbuf_16
export CLOCK_TREE_ARGS = -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 60 -distance_between_buffers 500 -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Repair. The kit update costs 0.54 ns of setup at ss and adds 10 to 15% to
# wire capacitance (run r10), so the frozen design is repaired with that much
# in hand: the setup margin applies after the tree and at global route, the
# slew and capacitance margins from placement on.
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.6
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_antennas.tcl
# The stock repair after global routing has no margin, so flow/route_antennas.tcl takes its place.
export SKIP_ANTENNA_REPAIR = 1

# Detailed routing seed
export OR_SEED = 7
