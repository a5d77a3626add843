export DSA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME = dsa_chip
export DESIGN_NICKNAME = dsa_chip
export PLATFORM = ihp-sg13g2
export NUM_CORES = 6

# sources
DSA_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(DSA_ROOT)/design.json'))['files']))")
export VERILOG_FILES = $(addprefix $(DSA_ROOT)/,$(DSA_RTL))
export SDC_FILE = $(DSA_ROOT)/flow/sdc/flow.sdc
export SYNTH_HDL_FRONTEND = slang

# libraries
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
KIT_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
KIT_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef

# the sram views give A_DOUT a max_capacitance of 6.4e-14 in a library
# counted in pF, which stops repair_design; flow.mk writes copies that read
# it as the 64 fF that the delay tables reach
SRAM_LIB = $(DSA_ROOT)/build/flow/lib

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(KIT_LEF)/$(m).lef)
export SLOW_LIB_FILES = $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(KIT_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_LIB)/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(KIT_LIB)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_LIB)/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_LIB)/$(m)_slow_1p08V_125C.lib)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# the clock gates are sg13g2_slgcp_1, which the platform bars, and input
# pads must never be picked as buffers
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*

# synthesis
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8503
export SYNTH_HIERARCHICAL = 0
export REMOVE_ABC_BUFFERS = 1

# floorplan
# an l of 4377k um2 for 53% of the routed cells and macros: 2454.24 x 2207.52
# less a 990.72 x 1050.84 notch (doc/plan.rst, Floorplan); the core starts on
# the row and site grid
export DIE_AREA = 0 0 3214.56 2971.08
export CORE_AREA = 380.16 381.78 2834.40 2589.30
export DSA_NOTCH_AREA = 1843.68 381.78 2834.40 1432.62
export FOOTPRINT_TCL = $(DSA_ROOT)/flow/scripts/floorplan.tcl
export POST_FLOORPLAN_TCL = $(DSA_ROOT)/flow/scripts/scan_replace.tcl
export MAKE_TRACKS = $(DSA_ROOT)/flow/scripts/tracks.tcl
export FASTROUTE_TCL = $(DSA_ROOT)/flow/scripts/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MACRO_PLACEMENT_TCL = $(DSA_ROOT)/flow/scripts/macro_place.tcl
export TAPCELL_TCL = $(DSA_ROOT)/flow/scripts/rows.tcl
export PDN_TCL = $(DSA_ROOT)/flow/scripts/pdn.tcl
export DONT_BUFFER_PORTS = 1

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(DSA_ROOT)/flow/scripts/place_scan.tcl
export POST_DETAIL_PLACE_TCL = $(DSA_ROOT)/flow/scripts/place_repair.tcl
export SKIP_REPORT_METRICS = 1

# timing repair
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100

# clock tree, routing and finishing
include $(DSA_ROOT)/flow/config_route.mk
