# Shapinsay-FGX ORFS configuration

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = shapinsay_chip
export DESIGN_NICKNAME = shapinsay
export PLATFORM = ihp-sg13g2

# Sources in design.json's order, unless the caller names its own list
RTL_FILES ?= $(shell cd $(PROJECT_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export VERILOG_FILES = $(foreach file,$(RTL_FILES),$(abspath $(PROJECT_ROOT)/$(file)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/flow/shapinsay_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7142

# Kit views for the macros and pads
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IO_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
MACROS = RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef) \
                         $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) \
                              $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib) \
                              $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib) \
                             $(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds) \
                        $(PLATFORM_DIR)/gds/sg13g2_io.gds \
                        $(PLATFORM_DIR)/gds/bondpad_70x70.gds

# Map at the slow corner, and time at slow and fast
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0
# Keep ABC off the pads, which it would otherwise take for buffers
export DONT_USE_CELLS = sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1

# Floorplan and placement
export CORE_UTILIZATION_START = 53
export FLOP_AREA_BEFORE_SCAN = 49.0
# Die held at the freeze outline (pad rows of 1447 um)
export DIE_SIDE = 2087
# Core ring, and room beyond it for the pad strap joins
export CORE_RING_OFFSET = 5
export CORE_RING_WIDTH = 10
export CORE_RING_SPACING = 5
export PAD_JOIN_CLEARANCE = 10
export MACRO_HALO = 20
export MACRO_CHANNEL_MIN = 40
# Channel widths between macro edges, derived in Shapinsay-FGX floorplan, Macros
export TRANSMIT_WEST = 40
export TRANSMIT_CHANNEL = 200
export RECEIVE_CHANNEL = 180
export BUFFER_CHANNEL = 160
export PLACE_DENSITY = 0.60
export SETUP_SLACK_MARGIN = 0.15
