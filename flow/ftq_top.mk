# ============================================================================
# ftq_top.mk: top synthesis settings for the ORFS make flow
# ============================================================================

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT)/flow/asap7.mk

export DESIGN_NAME            = ftq_top
export DESIGN_NICKNAME        = ftq_top
export SDC_FILE               = $(PROJECT)/constraints/ftq_top_func.sdc

export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 1111

# The bank is hardened on its own and enters as a black box through its
# abstract views. Its sources stay out, since the RTL would bring back its
# parameter, which the netlist reader can't take on a black box.
export VERILOG_FILES         ?= $(shell python3 $(PROJECT)/flow/design_files.py \
                                  $(PROJECT)/designs/ftq_top.json --exclude rtl/bank/)
export ADDITIONAL_LEFS        = $(abspath $(or $(BUILD),$(PROJECT)/build))/ftq_bank/early/ftq_bank.lef
export ADDITIONAL_LIBS        = $(abspath $(or $(BUILD),$(PROJECT)/build))/ftq_bank/early/ftq_bank_slow.lib

# The window merges are gates only, so a flat synthesis leaves no cell with
# their names, and the floorplan places each one under its bank by name. The
# front end names each instance's module apart.
export SYNTH_KEEP_MODULES = $(foreach bank,0 1 2 3 4 5 6 7,ftq_window_merge$$ftq_top.u_window_merge$(bank))
