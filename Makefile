# ============================================================================
# Makefile: lint, bench, implementation stages and sign-off
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
MAKEFLAGS   += --no-builtin-rules
.SUFFIXES:
.DELETE_ON_ERROR:

export FLOW_HOME  ?= /opt/orfs/flow
export PYTHON_EXE ?= /opt/eda/bin/python3
export TMPDIR     := /tmp

include flow/asap7.mk

# Helpers of a run elsewhere: make BUILD=/path/to/folder
export BUILD ?= build
OPENROAD := openroad -exit -no_init -threads 4
SIGNOFF  := signoff run -j 4
# mutant runs are many short simulations, so they take more threads
SIGNOFF_WIDE := signoff run -j 8

rtl_files = $(shell python3 flow/design_files.py designs/$(1).json)

# ============================================================================
# Checks on the sources
# ============================================================================

CELL_MODELS := $(addprefix -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
SRAM_MODELS := models/sram_fault_pkg.sv models/fakeram7_64x256.sv models/fakeram7_64x28.sv

.PHONY: lint
lint:
	for level in ftq_bank ftq_top; do \
	  files=$$(python3 flow/design_files.py designs/$$level.json); \
	  verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module $$level \
	    flow/lint.vlt $(SRAM_MODELS) $(CELL_MODELS) $$files; \
	  echo "lint $$level: clean"; \
	done

.PHONY: bench
bench:
	$(SIGNOFF) signoff/ftq_bank.toml --only lock,design,bench --out $(BUILD)/signoff/ftq_bank.bench
	$(SIGNOFF) signoff/ftq_top.toml  --only lock,design,bench --out $(BUILD)/signoff/ftq_top.bench

.PHONY: mutants
mutants:
	$(SIGNOFF_WIDE) signoff/ftq_top.toml  --only mutants --out $(BUILD)/signoff/ftq_top.mutants
	$(SIGNOFF_WIDE) signoff/ftq_bank.toml --only mutants --out $(BUILD)/signoff/ftq_bank.mutants

.PHONY: model
model:
	$(MAKE) -C model model

# ============================================================================
# Stage keys
# ============================================================================

# A stage runs again only when the checksum of its inputs changes. The key
# file is rewritten only then, so make's dates follow the contents.
.PHONY: FORCE
FORCE:

STAGE_TCL := flow/tcl/load.tcl flow/tcl/measure.tcl flow/asap7.mk

# The resizer's rebuffering recurses deeply on the top's widest nets and
# overflows the default 8 MB stack, so stages run with no stack limit.
# $(call stage,LEVEL,STAGE,SCRIPT,INPUTS)
define stage
$(BUILD)/$(1)/$(2).key: $(4) $(3) $(STAGE_TCL) FORCE
	@flow/content_key.sh $$@ $(4) $(3) $(STAGE_TCL)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).key
	@mkdir -p $(BUILD)/$(1)/logs
	ulimit -s unlimited; LEVEL=$(1) $(OPENROAD) $(3) 2>&1 | tee $(BUILD)/$(1)/logs/$(2).log
endef

# The top's synthesis needs the bank's views to exist, but only the bank's
# ports shape its netlist, and those come with the RTL, so the views are no
# part of its key.
# $(call synthesis,LEVEL,VIEWS)
define synthesis
$(BUILD)/$(1)/1_synth.key: $(call rtl_files,$(1)) flow/$(1).mk flow/asap7.mk FORCE
	@flow/content_key.sh $$@ $(call rtl_files,$(1)) flow/$(1).mk flow/asap7.mk

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.key | $(2)
	rm -rf $(BUILD)/$(1)/synth
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1).mk \
	  WORK_HOME=$(abspath $(BUILD)/$(1)/synth) DONT_USE_CELLS="$(DONT_USE_CELLS)" synth
	cp $(BUILD)/$(1)/synth/results/asap7/$(1)/base/1_2_yosys.v $$@
	cp $(BUILD)/$(1)/synth/reports/asap7/$(1)/base/synth_stat.txt $(BUILD)/$(1)/synth_stat.txt
endef

# ============================================================================
# Bank
# ============================================================================

BANK     := $(BUILD)/ftq_bank
BANK_SDC := $(wildcard constraints/ftq_bank*.sdc)

$(eval $(call synthesis,ftq_bank))
$(eval $(call stage,ftq_bank,2_1_floorplan,flow/tcl/bank_floorplan.tcl,$(BANK)/1_synth.v))
$(eval $(call stage,ftq_bank,2_2_macros,flow/tcl/bank_macros.tcl,$(BANK)/2_1_floorplan.odb $(BANK_SDC)))
$(eval $(call stage,ftq_bank,2_3_pins,flow/tcl/bank_pins.tcl,$(BANK)/2_2_macros.odb $(BANK_SDC)))
$(eval $(call stage,ftq_bank,2_4_pdn,flow/tcl/bank_pdn.tcl,$(BANK)/2_3_pins.odb $(BANK_SDC)))
$(eval $(call stage,ftq_bank,2_5_scan,flow/tcl/scan_flops.tcl,$(BANK)/2_4_pdn.odb $(BANK_SDC)))
$(eval $(call stage,ftq_bank,3_1_place_global,flow/tcl/place_global.tcl,$(BANK)/2_5_scan.odb $(BANK_SDC)))
$(eval $(call stage,ftq_bank,3_2_resize,flow/tcl/resize.tcl,$(BANK)/3_1_place_global.odb $(BANK_SDC)))
$(eval $(call stage,ftq_bank,3_3_place_detail,flow/tcl/place_detail.tcl,$(BANK)/3_2_resize.odb $(BANK_SDC)))

$(BANK)/ftq_bank.key: $(BANK)/3_3_place_detail.odb flow/tcl/abstract.tcl $(STAGE_TCL) FORCE
	@flow/content_key.sh $@ $(filter-out FORCE,$^)

$(BANK)/ftq_bank_slow.lib $(BANK)/ftq_bank_typical.lib $(BANK)/ftq_bank_fast.lib: $(BANK)/ftq_bank.lef ;

$(BANK)/ftq_bank.lef: $(BANK)/ftq_bank.key
	for corner in slow typical fast; do \
	  LEVEL=ftq_bank TIMING_CORNER=$$corner $(OPENROAD) flow/tcl/abstract.tcl 2>&1 \
	    | tee $(BANK)/logs/abstract_$$corner.log; \
	done

.PHONY: synth-bank place-global-bank place-bank abstract-bank
synth-bank: $(BANK)/1_synth.v
place-global-bank: $(BANK)/3_1_place_global.odb
place-bank: $(BANK)/3_3_place_detail.odb $(BUILD)/ftq_bank_place.png
abstract-bank: $(BANK)/ftq_bank.lef

# ============================================================================
# Top
# ============================================================================

TOP      := $(BUILD)/ftq_top
TOP_SDC  := $(wildcard constraints/ftq_top*.sdc)
ABSTRACT := $(BANK)/ftq_bank.lef

$(eval $(call synthesis,ftq_top,$(ABSTRACT)))
$(eval $(call stage,ftq_top,2_1_floorplan,flow/tcl/top_floorplan.tcl,$(TOP)/1_synth.v $(ABSTRACT) $(BANK)/ftq_bank_slow.lib))
$(eval $(call stage,ftq_top,2_2_macros,flow/tcl/top_macros.tcl,$(TOP)/2_1_floorplan.odb $(TOP_SDC)))
$(eval $(call stage,ftq_top,2_3_pins,flow/tcl/top_pins.tcl,$(TOP)/2_2_macros.odb $(TOP_SDC)))
$(eval $(call stage,ftq_top,2_4_pdn,flow/tcl/top_pdn.tcl,$(TOP)/2_3_pins.odb $(TOP_SDC)))
$(eval $(call stage,ftq_top,2_5_scan,flow/tcl/scan_flops.tcl,$(TOP)/2_4_pdn.odb $(TOP_SDC)))
$(eval $(call stage,ftq_top,3_1_place_global,flow/tcl/place_global.tcl,$(TOP)/2_5_scan.odb $(TOP_SDC)))
$(eval $(call stage,ftq_top,3_2_resize,flow/tcl/resize.tcl,$(TOP)/3_1_place_global.odb $(TOP_SDC)))
$(eval $(call stage,ftq_top,3_3_place_detail,flow/tcl/place_detail.tcl,$(TOP)/3_2_resize.odb $(TOP_SDC)))

.PHONY: synth-top place-top
synth-top: $(TOP)/1_synth.v
place-top: $(TOP)/3_3_place_detail.odb $(BUILD)/ftq_top_place.png

# ============================================================================
# Pictures
# ============================================================================

PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef) \
  $(SRAM_LEFS)

$(BUILD)/ftq_bank_place.png: $(BANK)/3_3_place_detail.odb flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $(BANK)/3_3_place_detail.def $@ $(addprefix --lef ,$(PICTURE_LEFS))

$(BUILD)/ftq_top_place.png: $(TOP)/3_3_place_detail.odb flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $(TOP)/3_3_place_detail.def $@ \
	  $(addprefix --lef ,$(PICTURE_LEFS) $(ABSTRACT))

# ============================================================================
# Sign-off
# ============================================================================

.PHONY: early early-bank early-top
early: early-bank early-top

early-bank: $(BANK)/3_3_place_detail.odb
	$(SIGNOFF) signoff/ftq_bank.toml --early $<

early-top: $(TOP)/1_synth.v
	$(SIGNOFF) signoff/ftq_top.toml --early $<

.PHONY: check-floorplan
check-floorplan: $(BANK)/3_3_place_detail.odb
	scripts/check_floorplan $<

.PHONY: ci
ci:
	$(MAKE) lint
	$(MAKE) bench
	$(MAKE) place-bank
	$(MAKE) early-bank
	$(MAKE) synth-top
	$(MAKE) early-top
	$(MAKE) check-floorplan
	$(MAKE) mutants

.PHONY: signoff
signoff: place-bank abstract-bank place-top
	$(SIGNOFF) signoff/ftq_bank.toml
	$(SIGNOFF) signoff/ftq_top.toml
