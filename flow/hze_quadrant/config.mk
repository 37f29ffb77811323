# hze_quadrant on ORFS, ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
QUADRANT_DIR := $(PROJECT_DIR)/flow/hze_quadrant
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist

export DESIGN_NAME = hze_quadrant
export DESIGN_NICKNAME = hze_quadrant
export PLATFORM = ihp-sg13g2

# design
include $(QUADRANT_DIR)/rtl.mk
export VERILOG_FILES = $(QUADRANT_RTL)
export FUNC_SDC_FILE = $(PROJECT_DIR)/constraints/hze_quadrant.func.sdc
export FLOW_SDC_FILE = $(QUADRANT_DIR)/flow.sdc
export SDC_FILE = $(FLOW_SDC_FILE)
LANE_FIFO_DEPTH ?= 16
export VERILOG_TOP_PARAMS = LANE_FIFO_DEPTH $(LANE_FIFO_DEPTH)

# SRAM banks
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# corners
# Synthesis maps against the slow corner, where the period is signed off.
export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
# Modules above 2,000 gates keep their boundary (descriptors, register block,
# scan engine, allocator, peak engine). The rest flatten into their parents.
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export ABC_AREA = 1
# flow.sdc takes the period from the mode SDC, where the platform's search
# for -period does not look.
export ABC_CLOCK_PERIOD_IN_PS = 7500

# floorplan
# The outline frozen at RTL freeze: a 2:1 core on the site and row grid,
# 268 rows of 3.78 um by 4,221 sites of 0.48 um. The specification's floorplan
# section gives its fill.
export DIE_AREA = 0 0 2035.68 1020.60
export CORE_AREA = 4.8 3.78 2030.88 1016.82
export REMOVE_ABC_BUFFERS = 1
# Routed wire ran past the placement estimate on the descriptor select nets
# and a bank's read data (slew 8% and load 20% over in q-eco-2), so repair
# aims below the limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 25
export MAKE_TRACKS = $(QUADRANT_DIR)/tracks.tcl
export FASTROUTE_TCL = $(QUADRANT_DIR)/setup.tcl
export POST_FLOORPLAN_TCL = $(QUADRANT_DIR)/floorplan.tcl
export PDN_TCL = $(QUADRANT_DIR)/pdn.tcl
export POST_PDN_TCL = $(QUADRANT_DIR)/pdn_check.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# placement
export PLACE_DENSITY = 0.66
# Routability mode took 9 of the stage's 12 minutes. Without it a global route
# of the placed quadrant used 37% of the tracks and had no overflow.
export GPL_ROUTABILITY_DRIVEN = 0
export IO_PLACER_V = Metal2 Metal4
export IO_PLACER_H = Metal3
export PRE_IO_PLACEMENT_TCL = $(QUADRANT_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(QUADRANT_DIR)/scan_stitch.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(QUADRANT_DIR)/place_check.tcl
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# clock tree and routing, kept apart so that changes to them leave the
# earlier stages standing
include $(QUADRANT_DIR)/layout.mk
