# ==============================================================================
# config.mk : ORFS synthesis settings for kindula_ddc
# ==============================================================================

export DESIGN_NAME        = kindula_ddc
export DESIGN_NICKNAME    = kindula_ddc
export PLATFORM           = asap7

PROJECT_ROOT             := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# The file list is read from design.json unless make is given RTL_FILES.
RTL_FILES                ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))')
export VERILOG_FILES      = $(wildcard $(addprefix $(PROJECT_ROOT)/,$(RTL_FILES)))
export SDC_FILE           = $(PROJECT_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                            $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------
# LVT comes first so that flops and clock buffers are LVT. RVT is read only
# for the ICGx1_ASAP7_75t_R cells that the RTL instantiates: its fast view of
# the simple gates has other arcs than its slow one, which a two-corner
# session can't pair.
export ASAP7_USE_VT       = LVT SLVT
export CORNER             = WC

# The stock full-adder map gives ripple chains that miss the clock, so adders
# are left to ABC. DFFHQx4 is kept out on make's command line (flow.mk),
# because the platform assigns DONT_USE_CELLS after this file is read.
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 0
export ABC_CLOCK_PERIOD_IN_PS = 888
