# Floorplan and placement

export DESIGN PLATFORM_DIR TECH_LEF SC_LEFS MACRO_NAME MACRO_LEF MACRO_LIB SLOW_LIBS SYNTH_NETLIST \
	FUNC_SDC DONT_USE_CELLS PLACE_SITE FLOW_BUILD FLOORPLAN_UTILIZATION FLOORPLAN_ASPECT \
	FLOORPLAN_MARGIN FLOORPLAN_CORE_SIZE SOUTH_PIN_PATTERNS PIN_PITCH_TRACKS MACRO_HALO \
	MACRO_PIN_CHANNEL LOGIC_BAND_DEPTH TAP_CELL_NAME PDN_TOP_WIDTH PDN_TOP_SPACING PDN_TOP_PITCH \
	SIGNAL_LAYERS CLOCK_LAYERS ROUTING_ADJUSTMENT PLACE_DENSITY PLACE_PADDING SCAN_CHAINS SCAN_BAND \
	SCAN_BUFFER USABLE_MACROS WITHDRAWN_MACROS WIRE_RC_SIGNAL_RES WIRE_RC_SIGNAL_CAP SPLIT_FANOUT SPLIT_GROUP \
	SPLIT_BUFFER READY_GATE READY_GATE_CELL RESET_ROOT_BUFFER

FLOW_LOGS = $(FLOW_BUILD)/logs
FLOW_STAGES = 2_1_floorplan 2_2_macros 2_3_pins 2_4_pdn 2_floorplan 3_1_global_place 3_2_scan_stitch 3_place
OPENROAD_RUN = openroad -no_splash -exit -threads $(FLOW_THREADS)

.PHONY: floorplan global-place place check-floorplan check-floorplan-bad layout-png ci-place clean-flow

floorplan: $(FLOW_BUILD)/2_floorplan.odb
global-place: $(FLOW_BUILD)/3_2_scan_stitch.odb
place: $(FLOW_BUILD)/3_place.odb

# Each stage reads the checkpoint before it
# $(call flow_stage,stage,script,checkpoints)
flow_stage = $(call stage_inputs,$(FLOW_BUILD)/$(1).inputs,$(FLOW_BUILD)/$(1).odb,$(2),$(3),openroad -version)
$(call flow_stage,2_1_floorplan,flow/floorplan.tcl,$(SYNTH_NETLIST) $(MACRO_LIB))
$(call flow_stage,2_2_macros,flow/macros.tcl,$(FLOW_BUILD)/2_1_floorplan.odb)
$(call flow_stage,2_3_pins,flow/pins.tcl,$(FLOW_BUILD)/2_2_macros.odb)
$(call flow_stage,2_4_pdn,flow/pdn.tcl,$(FLOW_BUILD)/2_3_pins.odb)
$(call flow_stage,2_floorplan,flow/scan_swap.tcl,$(FLOW_BUILD)/2_4_pdn.odb)
$(call flow_stage,3_1_global_place,flow/global_place.tcl,$(FLOW_BUILD)/2_floorplan.odb)
$(call flow_stage,3_2_scan_stitch,flow/scan_stitch.tcl,$(FLOW_BUILD)/3_1_global_place.odb)
$(call flow_stage,3_place,flow/detail_place.tcl,$(FLOW_BUILD)/3_2_scan_stitch.odb)

$(FLOW_STAGES:%=$(FLOW_BUILD)/%.odb):
	@mkdir -p $(FLOW_LOGS) $(FLOW_BUILD)/reports
	@echo "flow: $(notdir $@) by $(filter %.tcl,$|), log in $(FLOW_LOGS)/$(basename $(notdir $@)).log"
	@start=$$(date +%s); \
	$(OPENROAD_RUN) -log $(FLOW_LOGS)/$(basename $(notdir $@)).log $(filter %.tcl,$|) || exit 1; \
	echo "flow: $(notdir $@) took $$(( $$(date +%s) - start )) s"

# Floorplan and scan targets on the placed design
CHECK_FLOORPLAN = $(OPENROAD_RUN) -python scripts/check_floorplan.py \
	--floorplan $(FLOW_BUILD)/2_1_floorplan.odb --chains $(FLOW_BUILD)/scan_chains.txt \
	--usable $(USABLE_MACROS) --withdrawn $(WITHDRAWN_MACROS) $(FLOW_BUILD)/3_place.odb

check-floorplan: $(FLOW_BUILD)/3_place.odb $(USABLE_MACROS) $(WITHDRAWN_MACROS)
	$(CHECK_FLOORPLAN)

# The check must find each kind of damage to the placed design; a crash is no finding
FLOORPLAN_DAMAGE = macro_orient macro_overlap withdrawn_macro halo pin_side pin_order \
	chain_clock chain_break signal_layer supply

check-floorplan-bad: $(FLOW_BUILD)/3_place.odb $(USABLE_MACROS) $(WITHDRAWN_MACROS)
	@for damage in $(FLOORPLAN_DAMAGE); do \
	  if $(CHECK_FLOORPLAN) --damage $$damage > $(FLOW_LOGS)/check_floorplan_$$damage.log 2>&1; then \
	    echo "check-floorplan-bad: $$damage passed the check"; exit 1; \
	  fi; \
	  grep -q '^FAIL' $(FLOW_LOGS)/check_floorplan_$$damage.log || \
	    { echo "check-floorplan-bad: $$damage stopped the check without a finding"; exit 1; }; \
	  echo "check-floorplan-bad: $$damage failed it: $$(grep -m1 '^FAIL' $(FLOW_LOGS)/check_floorplan_$$damage.log)"; \
	done

# Layout, density and congestion pictures
layout-png: $(FLOW_BUILD)/3_place.odb
	python3 scripts/layout_png.py --threads $(FLOW_THREADS) $< runs

# Synthesis through placement, early sign-off and the floorplan check
ci-place:
	@set -e; start=$$(date +%s); \
	$(MAKE) --no-print-directory $(FLOW_BUILD)/3_place.odb; \
	echo "ci-place: synthesis to placement took $$(( $$(date +%s) - start )) s"; \
	signoff run signoff/$(DESIGN).toml -j $(FLOW_THREADS) --early $(FLOW_BUILD)/3_place.odb --out build/signoff_early; \
	echo "ci-place: early sign-off done at $$(( $$(date +%s) - start )) s"; \
	$(MAKE) --no-print-directory check-floorplan; \
	echo "ci-place: passed in $$(( $$(date +%s) - start )) s"

clean-flow:
	rm -rf $(FLOW_BUILD)
