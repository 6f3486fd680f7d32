# ==================================================================
# config.mk
# Synthesis settings of ipred for the ORFS flow
# ==================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM        = asap7
export DESIGN_NAME     = ipred
export DESIGN_NICKNAME = ipred

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

# RTL files in the order of design.json; the macro models are for simulation only
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json)

export VERILOG_FILES      ?= $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = $(PROJECT_DIR)/flow/ipred_func.sdc

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                         $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# The platform's default corner is the fast one
export CORNER = WC

# LVT maps the logic and the flip-flops, SLVT serves the critical paths.
# RVT is loaded only for the clock-gate wrapper's ICG and the port
# driver model, and the Makefile bars it from mapping.
export ASAP7_USE_VT = LVT SLVT

# The stock adder map and ABC's own pass inside synth give slow
# multipliers on ASAP7, so adders are left to the final ABC mapping.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

export ABC_CLOCK_PERIOD_IN_PS = 1000

export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_keep.tcl

export SKIP_REPORT_METRICS = 1
