# ============================================================================
# ftq_bank.mk: bank synthesis settings for the ORFS make flow
# ============================================================================

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT)/flow/asap7.mk

export DESIGN_NAME            = ftq_bank
export DESIGN_NICKNAME        = ftq_bank
export VERILOG_FILES         ?= $(shell python3 $(PROJECT)/flow/design_files.py $(PROJECT)/designs/ftq_bank.json)
export SDC_FILE               = $(PROJECT)/constraints/ftq_bank_func.sdc

export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 1111

export ADDITIONAL_LEFS        = $(SRAM_LEFS)
export ADDITIONAL_LIBS        = $(SRAM_LIBS)
