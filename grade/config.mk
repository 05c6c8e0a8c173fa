# ==============================================================================
# config.mk : ORFS synthesis settings of the 1,250 MHz grade
# ==============================================================================
# The settings of the 1,125 MHz grade, with the grade's functional SDC and
# clock. The 1.0 and ECO build rules never read this file.

include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

export SDC_FILE               = $(PROJECT_ROOT)/constraints/grade_1250/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 800
