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

# A run in another folder: make BUILD=/path/to/folder
export BUILD ?= build
OPENROAD := openroad -exit -no_init -threads 4
SIGNOFF  := signoff run -j 4
# mutant runs are many short simulations, so they take more threads
SIGNOFF_WIDE := signoff run -j 8

rtl_files = $(shell python3 flow/design_files.py designs/$(1).json)

PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
PLATFORM_GDS := $(FLOW_HOME)/platforms/asap7/gds
STREAM_LEFS  := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef) \
  $(SRAM_LEFS)
STREAM_GDS   := $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_GDS)/asap7sc7p5t_28_$(vt:VT=)_220121a.gds)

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

# The ECO stage's test of a threshold swap, which keeps a cell's wires
.PHONY: test-flow
test-flow:
	openroad -exit -no_init tests/cell_swap_test.tcl

.PHONY: bench
bench:
	$(SIGNOFF) signoff/ftq_bank.toml --only lock,design,bench --out $(BUILD)/signoff/ftq_bank.bench
	$(SIGNOFF) signoff/ftq_top.toml  --only lock,design,bench --out $(BUILD)/signoff/ftq_top.bench

.PHONY: mutants
mutants:
	$(SIGNOFF_WIDE) signoff/ftq_top.toml  --only coverage,mutants --out $(BUILD)/signoff/ftq_top.mutants
	$(SIGNOFF_WIDE) signoff/ftq_bank.toml --only coverage,mutants --out $(BUILD)/signoff/ftq_bank.mutants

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

# Each stage's wall time and peak memory go to logs/STAGE.time, which
# 'make stage-times' lists.
STAGE_TIME := /usr/bin/time -f "%e %M" -o

# The resizer's rebuffering recurses deeply on the top's widest nets and
# overflows the default 8 MB stack, so stages run with no stack limit.
# $(call stage,LEVEL,STAGE,SCRIPT,INPUTS)
define stage
$(BUILD)/$(1)/$(2).key: $(4) $(3) $(STAGE_TCL) FORCE
	@flow/content_key.sh $$@ $(4) $(3) $(STAGE_TCL)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).key
	@mkdir -p $(BUILD)/$(1)/logs
	ulimit -s unlimited; LEVEL=$(1) $(STAGE_TIME) $(BUILD)/$(1)/logs/$(2).time \
	  $(OPENROAD) $(3) 2>&1 | tee $(BUILD)/$(1)/logs/$(2).log
endef

# The routed database's side files come with it. KLayout reads the DEF
# with the LEFs named in a technology file whose paths count from the DEF's
# folder. The fakerams ship no layout, so their cells stay empty.
# $(call stream,LEVEL,GDS_FILES)
define stream
$(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v $(foreach corner,slow typical fast,$(BUILD)/$(1)/6_final_$(corner).spef): $(BUILD)/$(1)/6_final.odb ;

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.odb $(2)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(BUILD)/$(1)/klayout.lyt \
	  --lef-files $(STREAM_LEFS) $(if $(filter ftq_top,$(1)),$(ABSTRACT)) \
	  --reference-dir $(BUILD)/$(1)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) \
	  -rd in_def=$(BUILD)/$(1)/6_final.def \
	  -rd in_files="$(STREAM_GDS) $(2)" \
	  -rd seal_file="" -rd layer_map="" \
	  -rd out_file=$$@ \
	  -rd tech_file=$(BUILD)/$(1)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/$(1)/logs/6_stream.log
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
$(eval $(call stage,ftq_bank,3_4_scan_chains,flow/tcl/scan_chains.tcl,$(BANK)/3_3_place_detail.odb $(BANK_SDC)))
$(BANK)/scan_chains.json: $(BANK)/3_4_scan_chains.odb ;
$(eval $(call stage,ftq_bank,4_1_cts,flow/tcl/cts.tcl,$(BANK)/3_4_scan_chains.odb $(BANK_SDC)))
$(eval $(call stage,ftq_bank,4_2_shift_hold,flow/tcl/shift_hold.tcl,$(BANK)/4_1_cts.odb $(BANK_SDC)))
$(eval $(call stage,ftq_bank,5_1_route_global,flow/tcl/route_global.tcl,$(BANK)/4_2_shift_hold.odb flow/tcl/routing.tcl $(BANK_SDC)))
$(eval $(call stage,ftq_bank,5_2_route_detail,flow/tcl/route_detail.tcl,$(BANK)/5_1_route_global.odb flow/tcl/routing.tcl $(BANK_SDC)))
$(eval $(call stage,ftq_bank,5_3_eco,flow/tcl/eco.tcl,$(BANK)/5_2_route_detail.odb flow/tcl/routing.tcl flow/tcl/extract.tcl flow/tcl/cell_swap.tcl $(BANK_SDC)))
$(eval $(call stage,ftq_bank,6_1_fill,flow/tcl/fill.tcl,$(BANK)/5_3_eco.odb $(BANK_SDC)))
$(eval $(call stage,ftq_bank,6_final,flow/tcl/final.tcl,$(BANK)/6_1_fill.odb flow/tcl/routing.tcl $(BANK_SDC)))
$(eval $(call stream,ftq_bank,))

$(BANK)/ftq_bank.key: $(BANK)/6_final.odb $(BANK)/6_final_slow.spef flow/tcl/abstract.tcl $(STAGE_TCL) FORCE
	@flow/content_key.sh $@ $(filter-out FORCE,$^)

$(BANK)/ftq_bank_slow.lib $(BANK)/ftq_bank_typical.lib $(BANK)/ftq_bank_fast.lib: $(BANK)/ftq_bank.lef ;
$(BANK)/ftq_bank_clock_slow.txt $(BANK)/ftq_bank_clock_fast.txt: $(BANK)/ftq_bank.lef ;

# Early views from the placed bank, with ideal clocks. They carry the ports
# that the top's synthesis and its early checks need, so CI can run them
# without routing the bank.
EARLY := $(BANK)/early

$(EARLY)/ftq_bank.key: $(BANK)/3_3_place_detail.odb flow/tcl/abstract.tcl $(STAGE_TCL) FORCE
	@mkdir -p $(EARLY)
	@flow/content_key.sh $@ $(filter-out FORCE,$^)

$(EARLY)/ftq_bank_slow.lib $(EARLY)/ftq_bank_typical.lib $(EARLY)/ftq_bank_fast.lib: $(EARLY)/ftq_bank.lef ;

$(EARLY)/ftq_bank.lef: $(EARLY)/ftq_bank.key
	for corner in slow typical fast; do \
	  LEVEL=ftq_bank TIMING_CORNER=$$corner VIEW_STAGE=3_3_place_detail VIEW_DIR=$(EARLY) \
	    $(OPENROAD) flow/tcl/abstract.tcl 2>&1 | tee $(BANK)/logs/early_abstract_$$corner.log; \
	done

$(BANK)/ftq_bank.lef: $(BANK)/ftq_bank.key
	for corner in slow typical fast; do \
	  LEVEL=ftq_bank TIMING_CORNER=$$corner $(OPENROAD) flow/tcl/abstract.tcl 2>&1 \
	    | tee $(BANK)/logs/abstract_$$corner.log; \
	done

.PHONY: synth-bank place-global-bank place-bank cts-bank route-bank gds-bank abstract-bank
synth-bank: $(BANK)/1_synth.v
place-global-bank: $(BANK)/3_1_place_global.odb
place-bank: $(BANK)/3_3_place_detail.odb $(BUILD)/ftq_bank_place.png
cts-bank: $(BANK)/4_1_cts.odb
route-bank: $(BANK)/5_3_eco.odb
gds-bank: $(BANK)/6_final.gds
abstract-bank: $(BANK)/ftq_bank.lef

# ============================================================================
# Top
# ============================================================================

TOP      := $(BUILD)/ftq_top
TOP_SDC  := $(wildcard constraints/ftq_top*.sdc)
ABSTRACT := $(BANK)/ftq_bank.lef

# Every stage of the top reads the bank's abstract and its slow and fast
# timing views, so they are part of each stage's key.
TOP_VIEWS := $(ABSTRACT) $(BANK)/ftq_bank_slow.lib $(BANK)/ftq_bank_fast.lib

$(eval $(call synthesis,ftq_top,$(EARLY)/ftq_bank.lef $(EARLY)/ftq_bank_slow.lib))
$(eval $(call stage,ftq_top,2_1_floorplan,flow/tcl/top_floorplan.tcl,$(TOP)/1_synth.v $(TOP_VIEWS)))
$(eval $(call stage,ftq_top,2_2_macros,flow/tcl/top_macros.tcl,$(TOP)/2_1_floorplan.odb $(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call stage,ftq_top,2_3_pins,flow/tcl/top_pins.tcl,$(TOP)/2_2_macros.odb $(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call stage,ftq_top,2_4_pdn,flow/tcl/top_pdn.tcl,$(TOP)/2_3_pins.odb $(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call stage,ftq_top,2_5_scan,flow/tcl/scan_flops.tcl,$(TOP)/2_4_pdn.odb $(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call stage,ftq_top,3_1_place_global,flow/tcl/top_place_global.tcl,$(TOP)/2_5_scan.odb $(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call stage,ftq_top,3_2_resize,flow/tcl/resize.tcl,$(TOP)/3_1_place_global.odb $(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call stage,ftq_top,3_3_place_detail,flow/tcl/place_detail.tcl,$(TOP)/3_2_resize.odb $(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call stage,ftq_top,3_4_scan_chains,flow/tcl/scan_chains.tcl,$(TOP)/3_3_place_detail.odb $(BANK)/scan_chains.json $(TOP_SDC) $(TOP_VIEWS)))
$(TOP)/scan_chains.json: $(TOP)/3_4_scan_chains.odb ;
$(eval $(call stage,ftq_top,4_0_clock_tree,flow/tcl/top_cts.tcl,$(TOP)/3_4_scan_chains.odb flow/tcl/fanout_tree.tcl flow/tcl/top_wire_rc.tcl $(BANK)/ftq_bank_clock_slow.txt $(BANK)/ftq_bank_clock_fast.txt $(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call stage,ftq_top,4_0_setup_repair,flow/tcl/top_cts_setup.tcl,$(TOP)/4_0_clock_tree.odb $(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call stage,ftq_top,4_1_cts,flow/tcl/top_cts_repair.tcl,$(TOP)/4_0_setup_repair.odb $(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call stage,ftq_top,4_2_shift_hold,flow/tcl/shift_hold.tcl,$(TOP)/4_1_cts.odb $(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call stage,ftq_top,5_0_route_setup,flow/tcl/top_route_setup.tcl,$(TOP)/4_2_shift_hold.odb flow/tcl/top_route_repair.tcl flow/tcl/top_wire_rc.tcl flow/tcl/routing.tcl flow/tcl/top_routing.tcl $(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call stage,ftq_top,5_1_route_global,flow/tcl/top_route_global.tcl,$(TOP)/5_0_route_setup.odb flow/tcl/top_route_repair.tcl flow/tcl/top_wire_rc.tcl flow/tcl/routing.tcl flow/tcl/top_routing.tcl $(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call stage,ftq_top,5_2_route_detail,flow/tcl/top_route_detail.tcl,$(TOP)/5_1_route_global.odb flow/tcl/route_detail.tcl flow/tcl/routing.tcl flow/tcl/top_routing.tcl $(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call stage,ftq_top,5_3_eco,flow/tcl/eco.tcl,$(TOP)/5_2_route_detail.odb flow/tcl/routing.tcl flow/tcl/top_routing.tcl flow/tcl/extract.tcl flow/tcl/cell_swap.tcl $(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call stage,ftq_top,6_1_fill,flow/tcl/fill.tcl,$(TOP)/5_3_eco.odb $(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call stage,ftq_top,6_final,flow/tcl/final.tcl,$(TOP)/6_1_fill.odb flow/tcl/routing.tcl flow/tcl/top_routing.tcl $(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call stream,ftq_top,$(BANK)/6_final.gds))

# The bump table of the top's [power] sources, from its grid
.PHONY: bump-sources
bump-sources: $(TOP)/2_4_pdn.odb flow/tcl/bump_sources.tcl
	LEVEL=ftq_top $(OPENROAD) flow/tcl/bump_sources.tcl

.PHONY: synth-top place-top cts-top route-top gds-top
synth-top: $(TOP)/1_synth.v
place-top: $(TOP)/3_3_place_detail.odb $(BUILD)/ftq_top_place.png
cts-top: $(TOP)/4_1_cts.odb
route-top: $(TOP)/5_3_eco.odb
gds-top: $(TOP)/6_final.gds $(BUILD)/ftq_top_route.png

.PHONY: gds
gds: gds-bank abstract-bank gds-top

# Wall time and peak memory of each stage that has run in this build
.PHONY: stage-times
stage-times:
	@printf '%-10s %-20s %10s %9s\n' level stage "wall (s)" "peak GB"
	@for level in ftq_bank ftq_top; do \
	  for file in $$(ls $(BUILD)/$$level/logs/*.time 2>/dev/null | sort); do \
	    awk -v level=$$level -v stage=$$(basename $$file .time) \
	      '{ printf "%-10s %-20s %10.0f %9.1f\n", level, stage, $$1, $$2 / 1048576 }' $$file; \
	  done; \
	done

# ============================================================================
# Pictures
# ============================================================================

PICTURE_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef) \
  $(SRAM_LEFS)

$(BUILD)/ftq_bank_place.png: $(BANK)/3_3_place_detail.odb flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $(BANK)/3_3_place_detail.def $@ $(addprefix --lef ,$(PICTURE_LEFS))

$(BUILD)/ftq_top_place.png: $(TOP)/3_3_place_detail.odb flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $(TOP)/3_3_place_detail.def $@ \
	  $(addprefix --lef ,$(PICTURE_LEFS) $(ABSTRACT))

$(BUILD)/ftq_top_route.png: $(TOP)/6_final.def flow/route_image.py
	$(PYTHON_EXE) flow/route_image.py $(TOP)/6_final.def $@ \
	  $(addprefix --lef ,$(PICTURE_LEFS) $(ABSTRACT))

# ============================================================================
# Sign-off
# ============================================================================

.PHONY: early early-bank early-top
early: early-bank early-top

early-bank: $(BANK)/3_3_place_detail.odb
	$(SIGNOFF) signoff/ftq_bank.toml --early $<

early-top: $(TOP)/1_synth.v $(EARLY)/ftq_bank.lef
	$(SIGNOFF) signoff/ftq_top.toml --early $< -D views=$(EARLY)

.PHONY: check-chains
check-chains: $(BANK)/6_final.odb
	LEVEL=ftq_bank $(OPENROAD) flow/tcl/check_chains.tcl
	if [[ -f $(TOP)/6_final.odb ]]; then LEVEL=ftq_top $(OPENROAD) flow/tcl/check_chains.tcl; fi

# CI places only the bank. The top's floorplan check places the top first.
.PHONY: check-floorplan check-floorplan-top
check-floorplan: $(BANK)/3_4_scan_chains.odb
	scripts/check_floorplan $(BANK)/3_3_place_detail.odb
	LEVEL=ftq_bank CHAIN_DB=$< $(OPENROAD) flow/tcl/check_chains.tcl

check-floorplan-top: $(TOP)/3_3_place_detail.odb
	scripts/check_floorplan $<

.PHONY: ci
ci:
	$(MAKE) lint
	$(MAKE) test-flow
	$(MAKE) bench
	$(MAKE) place-bank
	$(MAKE) early-bank
	$(MAKE) synth-top
	$(MAKE) early-top
	$(MAKE) check-floorplan
	$(MAKE) mutants

.PHONY: signoff signoff-bank signoff-top
signoff: signoff-bank signoff-top checks handoff

signoff-bank: gds-bank abstract-bank
	$(SIGNOFF) signoff/ftq_bank.toml -D build=$(BUILD) --out $(BUILD)/signoff/ftq_bank

signoff-top: gds-top
	$(SIGNOFF) signoff/ftq_top.toml -D build=$(BUILD) -D views=$(BANK) --out $(BUILD)/signoff/ftq_top

# ============================================================================
# Own checks on the final netlists
# ============================================================================

.PHONY: checks checks-bank checks-top
checks: checks-bank checks-top

# Each check is a target of its own, so that make -k runs all of them.
BANK_CHECKS := implementation-bank chains-bank reset-bank scan-bank
TOP_CHECKS  := implementation-top chains-top flat-timing reset-top scan-top mbist-top
.PHONY: $(BANK_CHECKS) $(TOP_CHECKS)
checks-bank: $(BANK_CHECKS)
checks-top: $(TOP_CHECKS)

$(BANK_CHECKS): $(BANK)/6_final.odb $(BANK)/6_final.v
$(TOP_CHECKS): $(TOP)/6_final.odb $(TOP)/6_final.v $(TOP)/6_final_slow.spef $(BANK)/6_final_slow.spef

implementation-bank:
	scripts/check_implementation ftq_bank
chains-bank:
	LEVEL=ftq_bank $(OPENROAD) flow/tcl/check_chains.tcl
reset-bank:
	scripts/reset_sim ftq_bank 6_final
scan-bank:
	scripts/scan_shift_sim ftq_bank 6_final

implementation-top:
	scripts/check_implementation ftq_top
chains-top:
	LEVEL=ftq_top $(OPENROAD) flow/tcl/check_chains.tcl
flat-timing:
	scripts/flat_timing
reset-top:
	scripts/reset_sim ftq_top 6_final
scan-top:
	scripts/scan_shift_sim ftq_top 6_final
mbist-top:
	scripts/mbist_sim 6_final

# ============================================================================
# Hand-off
# ============================================================================

include flow/handoff.mk
