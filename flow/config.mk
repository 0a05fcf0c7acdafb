export DESIGN_NAME = nunatak_fw
export DESIGN_NICKNAME = nunatak_fw
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export PROJECT_ROOT

# SYNTHESIS
# The RTL is the file list of design.json, the same that sign-off reads.
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))')
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILES))
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
# ABC's speed script. Its area script is read from a file that drops the
# delay target below, and it folded the meter's carry trees into ripples
# that were run B2's worst paths (runs P24 to P26).
export ABC_AREA = 0
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/scripts/synth_bank_registers.tcl

# The platform takes ABC's target from the SDC's text, where the period is a
# variable, so it is given here.
export ABC_CLOCK_PERIOD_IN_PS = 8510

# SRAM MACRO
SRAM_NAME = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

# TIMING CORNERS
export CORNERS = slow fast

# FLOORPLAN
export REMOVE_ABC_BUFFERS = 1
export CORE_UTILIZATION_TARGET = 0.56
export DIE_ASPECT = 1.5
export CORE_MARGIN = 10.08
export SRAM_HALO = 9.6 7.56
export SRAM_CORRIDOR = 40.32

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ROUTING LAYERS
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
