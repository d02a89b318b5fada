# plane_compressor

include flow/config.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

# Stage records
# Each stage writes beside its output a record of what it is built from: the
# hashes of its scripts, of the files they source, of the committed and kit
# files its settings name and of the checkpoints it starts from, the settings
# its scripts read and its tool's version. The record is rewritten only when
# its content changes, and the stage depends on the record alone, so a stage
# is redone for a changed input and never for a newer file time.
# $(call stage_inputs,record,targets,files,checkpoints,tool command,settings)
# The files are the stage's scripts and other committed or kit files, the
# checkpoints are build files, made first, and the settings are the make
# variables (NAME or NAME=VALUE) that the recipe passes on its command line.
# Note that make -n lists every record's recipe and then every stage after
# it, since it cannot know which records would change.
define stage_inputs_rule
$(if $(2),$(2): $(1) | $(3) $(4))
$(1): $(4) FORCE
	@python3 scripts/stage_inputs.py --out $$@ --tool '$(5)' $(3:%=--file %) \
	  $$(addprefix --checkpoint ,$$(filter-out FORCE,$$^)) \
	  $(foreach setting,$(6),--setting '$(if $(findstring =,$(setting)),$(setting),$(setting)=$$($(setting)))')
endef
stage_inputs = $(eval $(call stage_inputs_rule,$(strip $(1)),$(strip $(2)),$(strip $(3)),$(strip $(4)),$(strip $(5)),$(strip $(6))))

FORCE:

# Read the design's file list once, since every recipe exports it
ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
ifndef RTL_INC
RTL_INC := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["inc"]))')
endif
export DESIGN FLOW_THREADS RTL_FILES RTL_INC DONT_USE_CELLS MACRO_LIB SYNTH_LIBS SYNTH_FLOP_LIB SYNTH_ADDER_MAP \
	ABC_DELAY_PS ABC_DRIVER_CELL ABC_LOAD_FF TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT BUF_CELL_AND_PORTS

.PHONY: all macros synth synth-units cell-count synth-timing check-withdrawn check-withdrawn-layout \
	early clean-front

all: synth

# Macros
macros: $(USABLE_MACROS) $(MACRO_LIB)

$(call stage_inputs,$(MACRO_BUILD)/macro_list.inputs,$(USABLE_MACROS) $(WITHDRAWN_MACROS),scripts/macro_list.py \
	$(wildcard $(PLATFORM_DIR)/lef/*.lef),,python3 --version,PLATFORM_DIR MACRO_BUILD)
$(USABLE_MACROS) $(WITHDRAWN_MACROS) &:
	python3 scripts/macro_list.py --lef-dir $(PLATFORM_DIR)/lef --out $(MACRO_BUILD)

$(call stage_inputs,$(MACRO_BUILD)/$(MACRO_NAME).inputs,$(MACRO_LIB),scripts/liberty_nopower.py $(MACRO_KIT_LIB),,python3 --version)
$(MACRO_LIB):
	python3 scripts/liberty_nopower.py --lib $(MACRO_KIT_LIB) --out $@

# Synthesis
synth: $(SYNTH_NETLIST) synth-timing

$(call stage_inputs,$(SYNTH_BUILD)/$(DESIGN).inputs,$(SYNTH_NETLIST),flow/synth.tcl $(RTL_FILES),$(MACRO_LIB),yosys -V,SYNTH_BUILD)
$(SYNTH_NETLIST):
	@test -n "$(RTL_FILES)" || { echo "synth: design.json lists no RTL files"; exit 1; }
	@mkdir -p $(SYNTH_BUILD)
	@echo "synth: $(words $(RTL_FILES)) RTL files, log in $(SYNTH_BUILD)/synth.log"
	SYNTH_BUILD=$(SYNTH_BUILD) yosys -c flow/synth.tcl -l $(SYNTH_BUILD)/synth.log > /dev/null
	@grep -A3 "Chip area" $(SYNTH_BUILD)/stat.txt | head -1

# Cells by unit, from a second run that keeps the hierarchy
synth-units: $(SYNTH_BUILD)/units/stat.json

$(call stage_inputs,$(SYNTH_BUILD)/units/stat.inputs,$(SYNTH_BUILD)/units/stat.json,flow/synth.tcl $(RTL_FILES),$(MACRO_LIB),yosys -V, \
	SYNTH_UNITS=1 SYNTH_BUILD=$(SYNTH_BUILD)/units)
$(SYNTH_BUILD)/units/stat.json:
	@mkdir -p $(SYNTH_BUILD)/units
	@echo "synth-units: log in $(SYNTH_BUILD)/units/synth.log"
	SYNTH_UNITS=1 SYNTH_BUILD=$(SYNTH_BUILD)/units yosys -c flow/synth.tcl -l $(SYNTH_BUILD)/units/synth.log > /dev/null

cell-count: $(SYNTH_BUILD)/cell_count.txt

$(SYNTH_BUILD)/cell_count.txt: scripts/cell_count.py $(SYNTH_NETLIST) $(SYNTH_BUILD)/units/stat.json
	python3 scripts/cell_count.py --flat $(SYNTH_BUILD)/stat.json --units $(SYNTH_BUILD)/units/stat.json \
	  --top $(DESIGN) --out $@

# Timing of the synthesized netlist, ideal clocks, both modes
export SYNTH_NETLIST MACRO_LIB SLOW_LIBS
$(SYNTH_BUILD)/timing_func.txt: TIMING_SDC = $(FUNC_SDC)
$(SYNTH_BUILD)/timing_shift.txt: TIMING_SDC = $(SHIFT_SDC)
$(call stage_inputs,$(SYNTH_BUILD)/timing_func.inputs,$(SYNTH_BUILD)/timing_func.txt,flow/synth_timing.tcl, \
	$(SYNTH_NETLIST) $(MACRO_LIB),sta -version,TIMING_MODE=func TIMING_SDC=$(FUNC_SDC))
$(call stage_inputs,$(SYNTH_BUILD)/timing_shift.inputs,$(SYNTH_BUILD)/timing_shift.txt,flow/synth_timing.tcl, \
	$(SYNTH_NETLIST) $(MACRO_LIB),sta -version,TIMING_MODE=shift TIMING_SDC=$(SHIFT_SDC))
$(SYNTH_BUILD)/timing_%.txt:
	@echo "synth-timing: $* mode, log in $@"
	TIMING_MODE=$* TIMING_SDC=$(TIMING_SDC) sta -no_splash -no_init -threads $(FLOW_THREADS) -exit \
	  flow/synth_timing.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	@if sed -n '/^reading SDC/,/^constraints checked/p' $@.log | grep -n "Warning\|Error"; then \
	  echo "synth-timing: $(TIMING_SDC) reads with warnings or errors"; exit 1; fi
	@grep -q "^constraints checked" $@.log || { echo "synth-timing: the SDC was not read"; exit 1; }
	@grep -q "^timing report complete" $@.log || { echo "synth-timing: report incomplete"; exit 1; }
	@mv $@.log $@
	@grep "^worst" $@

synth-timing: $(SYNTH_BUILD)/timing_func.txt $(SYNTH_BUILD)/timing_shift.txt

# Withdrawn shapes
# Every view must also hold exactly the thirteen macros of the plan.
.PHONY: check-withdrawn-bad
WITHDRAWN_ARGS = --usable $(USABLE_MACROS) --withdrawn $(WITHDRAWN_MACROS)
WITHDRAWN_COUNT = --count $(MACRO_NAME)=13
WITHDRAWN_GDS_CASES = $(foreach case,top nested unplaced short,$(MACRO_BUILD)/withdrawn_case_$(case).gds)

# Each reader must reject its bad case before it is trusted on a view
check-withdrawn-bad: $(USABLE_MACROS) $(WITHDRAWN_MACROS) $(MACRO_BUILD)/withdrawn_case.odb $(WITHDRAWN_GDS_CASES)
	python3 scripts/check_withdrawn.py $(WITHDRAWN_ARGS) --expect-reject tests/cases/withdrawn_netlist.v
	python3 scripts/check_withdrawn.py $(WITHDRAWN_ARGS) --expect-reject $(MACRO_BUILD)/withdrawn_case.odb
	python3 scripts/check_withdrawn.py $(WITHDRAWN_ARGS) $(WITHDRAWN_COUNT) --expect-reject $(WITHDRAWN_GDS_CASES)

check-withdrawn: check-withdrawn-bad $(SYNTH_NETLIST)
	python3 scripts/check_withdrawn.py $(WITHDRAWN_ARGS) $(WITHDRAWN_COUNT) $(SYNTH_NETLIST)

# The placed, routed and final databases, the final netlist and the GDS
WITHDRAWN_LAYOUT ?= $(FLOW_BUILD)/3_place.odb $(ROUTE_BUILD)/5_2_route.odb $(FINAL_ODB) $(FINAL_NETLIST) \
	$(ROUTE_BUILD)/$(FINAL_STAGE).gds
check-withdrawn-layout: check-withdrawn-bad
	python3 scripts/check_withdrawn.py $(WITHDRAWN_ARGS) $(WITHDRAWN_COUNT) $(WITHDRAWN_LAYOUT)

# A database of the bad netlist, so that the .odb reader is seen to reject too
$(MACRO_BUILD)/withdrawn_case.odb: tests/cases/withdrawn_netlist.v scripts/withdrawn_case.tcl
	@mkdir -p $(MACRO_BUILD)
	WITHDRAWN_CASE=$< WITHDRAWN_CASE_ODB=$@ TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" \
	  LEF_DIR=$(PLATFORM_DIR)/lef openroad -no_splash -exit -threads 1 scripts/withdrawn_case.tcl

# Small GDS files that place or define a withdrawn macro, and one short of a macro
$(WITHDRAWN_GDS_CASES) &: tests/cases/withdrawn_gds.py
	$(PYTHON_EXE) tests/cases/withdrawn_gds.py --out $(MACRO_BUILD)

# Early sign-off on the synthesized netlist
early: $(SYNTH_NETLIST) $(MACRO_LIB)
	signoff run signoff/$(DESIGN).toml --early $(SYNTH_NETLIST) --out build/flow_front/early

clean-front:
	rm -rf $(SYNTH_BUILD) $(MACRO_BUILD)

include flow/place.mk

# Continuous integration
# The function checks run the bench and its mutants on the RTL; the flow runs
# through placement, early sign-off and the floorplan check.
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
CI_THREADS = 8

.PHONY: ci model-test function

model-test:
	python3 model/test_plane_model.py

function:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff_function

ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory model-test && \
	$(MAKE) --no-print-directory function && \
	$(MAKE) --no-print-directory macros synth check-withdrawn && \
	$(MAKE) --no-print-directory ci-place && \
	$(MAKE) --no-print-directory check-floorplan-bad && \
	echo "ci: passed in $$(( $$(date +%s) - start )) s"
include flow/route.mk
include flow/signoff.mk
-include tests/sim.mk
include flow/handoff.mk
include flow/correlation.mk
