# Clock tree, routing and finishing

export ROUTE_BUILD ROUTE_THREADS FAST_LIBS SLVT_MAX_PCT CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLOCK_LAYERS \
	CTS_NDR_LAYERS CLOCK_RELOCATE_DISTANCE CLOCK_CORNER CLOCK_GROUP_TOLERANCE CLOCK_BALANCE_ROUNDS MACRO_CLOCK_PIN \
	MACRO_CLOCK_BUFFER MACRO_CLOCK_GROUP MACRO_CLOCK_LEAD MACRO_CLOCK_TOLERANCE MACRO_CLOCK_TRIES \
	MACRO_CLOCK_STEP_GUESS ECO_SKEW_STEP ECO_SKEW_PORT_LIMIT ECO_TRIM_EARLY ECO_SLEW_ROUNDS ECO_CLOCK_SLEW ECO_CLOCK_ROUNDS ECO_CLOCK_REACH ECO_CLOCK_BUFFER ECO_SCAN_ENABLE_MARGIN ECO_SCAN_ENABLE_LINKS \
	ECO_SCAN_ENABLE_DRIVER ECO_SCAN_ENABLE_LINK WIRE_RC_SIGNAL_RES WIRE_RC_SIGNAL_CAP ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_REPEATER \
	ECO_EARLY_GATE ECO_EARLY_LEVELS ECO_SLEW_MARGIN ECO_THRESHOLD_MARGIN ECO_THRESHOLD_ROUNDS ECO_THRESHOLD_HOLD_MARGIN ECO_FIX_HOLD_MARGIN ECO_FIX_SETUP_MARGIN READY_GATE_ECO_CELL READY_PORT_INVERTER READY_OFFER_INVERTER READY_GATE ECO_ROUTE_CELL_MARGIN ECO_ROUTE_END_ITERATION ECO_ROUTE_ATTEMPTS VIA_RESISTANCES SHIFT_SDC SETUP_MARGIN HOLD_MARGIN REPAIR_TNS_PERCENT REPAIR_MAX_PASSES SLVT_CELLS HOLD_CELLS \
	GROUTE_ADJUSTMENT DROUTE_END_ITERATION FILL_CELLS M8_RESISTANCE M9_RESISTANCE

ROUTE_LOGS = $(ROUTE_BUILD)/logs
ROUTE_STAGES = 4_cts 5_1_grt 5_2_route 6_final
ECO_STAGES = 7_eco 9_eco
ECO_SCRIPT_7_eco = flow/eco.tcl
ECO_SCRIPT_9_eco = flow/eco_hold.tcl
ROUTE_RUN = openroad -no_splash -exit -threads $(ROUTE_THREADS)

.PHONY: cts groute droute final eco threshold hold-eco gds eco-gds threshold-gds hold-eco-gds clock-report check-slvt check-slvt-bad clean-route

cts: $(ROUTE_BUILD)/4_cts.odb
groute: $(ROUTE_BUILD)/5_1_grt.odb
droute: $(ROUTE_BUILD)/5_2_route.odb
final: $(ROUTE_BUILD)/6_final.odb
gds: $(ROUTE_BUILD)/6_final.gds
eco: $(ROUTE_BUILD)/7_eco.odb
eco-gds: $(ROUTE_BUILD)/7_eco.gds
threshold: $(ROUTE_BUILD)/8_eco.odb
threshold-gds: $(ROUTE_BUILD)/8_eco.gds
hold-eco: $(ROUTE_BUILD)/9_eco.odb
hold-eco-gds: $(ROUTE_BUILD)/9_eco.gds

# Each stage reads the checkpoint before it
# $(call route_stage,stage,scripts,checkpoints,settings)
# An ECO stage runs its own script, then flow/eco_finish.tcl, with ECO_STAGE
# and the routing attempt's settings on the command line.
route_stage = $(call stage_inputs,$(ROUTE_BUILD)/$(1).inputs,$(ROUTE_BUILD)/$(1).odb,$(2),$(3),openroad -version,$(4))
ECO_ROUTE_SETTINGS = ECO_ROUTE_INCREMENTAL ECO_ATTEMPT=per-attempt ECO_INPUT=per-attempt ECO_ROUTE_FULL=per-attempt
eco_stage = $(call route_stage,$(1),$(ECO_SCRIPT_$(1)) flow/eco_finish.tcl,$(2),ECO_STAGE=$(1) $(ECO_ROUTE_SETTINGS))
$(call route_stage,4_cts,flow/cts.tcl,$(ROUTE_BUILD)/3_place.odb $(MACRO_LIB))
$(call route_stage,5_1_grt,flow/global_route.tcl,$(ROUTE_BUILD)/4_cts.odb)
$(call route_stage,5_2_route,flow/detail_route.tcl,$(ROUTE_BUILD)/5_1_grt.odb)
$(call route_stage,6_final,flow/finish.tcl,$(ROUTE_BUILD)/5_2_route.odb)
$(call eco_stage,7_eco,$(ROUTE_BUILD)/6_final.odb $(ROUTE_BUILD)/6_final.spef)
$(call eco_stage,9_eco,$(ROUTE_BUILD)/8_eco.odb $(ROUTE_BUILD)/8_eco.spef)

# OpenROAD reads a script a command at a time, so each stage runs a copy of
# its script, which an edit during the run cannot reach.
$(ROUTE_STAGES:%=$(ROUTE_BUILD)/%.odb):
	@mkdir -p $(ROUTE_LOGS) $(ROUTE_BUILD)/reports
	@echo "route: $(notdir $@) by $(filter %.tcl,$|), log in $(ROUTE_LOGS)/$(basename $(notdir $@)).log"
	@cp $(filter %.tcl,$|) $(ROUTE_LOGS)/$(basename $(notdir $@)).tcl
	@start=$$(date +%s); \
	$(ROUTE_RUN) $(ROUTE_LOGS)/$(basename $(notdir $@)).tcl > $(ROUTE_LOGS)/$(basename $(notdir $@)).log 2>&1 || \
	  { tail -5 $(ROUTE_LOGS)/$(basename $(notdir $@)).log; exit 1; }; \
	echo "route: $(notdir $@) took $$(( $$(date +%s) - start )) s"; \
	grep -h "^[a-z]*: .*\(setup\|overflow\|violations\|SLVT\)" $(ROUTE_LOGS)/$(basename $(notdir $@)).log || true

# The ECO's route: 1 to start in the router's incremental mode, 0 to route
# every net again as the detailed route stage does. Both follow the guides
# that the ECO's own session keeps and makes by an incremental global route.
# On new guides the incremental mode stopped with DRT-1231 at pins of
# untouched flops (run eco-native-1), and on the kept guides in its third
# pass at merger.tail_copy[162]_reg/D, an untouched flop whose wire from
# 6_final ends inside the pin on a gcell line (run clean-3, runs/Routing).
# A whole route instead moved the wires of untouched nets that the repair
# was judged on (run clean-2-eco), and on clean-6 it made a clock branch net
# longer than at 6_final, which put a leaf buffer's input over the slew
# limit at FF. The incremental mode now first unwires each net whose wire
# ends on a gcell line inside one of its own pins (flow/eco_route.tcl), so
# that the wiring of the other nets is kept. An incremental attempt that
# stops with DRT-1231 is followed by a whole route.
ECO_ROUTE_INCREMENTAL = 1

# Each ECO edits the database in its own script, then routes and finishes in
# flow/eco_finish.tcl, one session for each routing attempt. An attempt that
# leaves markers unwires the nets that they name, writes the database for
# the next one and exits with status 3, and the next attempt routes those
# nets in the router's incremental mode. A whole route of the same placement
# repeats itself exactly at a fixed thread count: on clean-6 a second whole
# route gave the first one's marker counts pass for pass, on its way to the
# same single marker. An incremental attempt that the router stops with
# DRT-1231 (a pin without an access point) is followed by a whole route from
# the ECO's placement, unless a whole route has run already.
$(ECO_STAGES:%=$(ROUTE_BUILD)/%.odb):
	@mkdir -p $(ROUTE_LOGS) $(ROUTE_BUILD)/reports
	@stage=$(basename $(notdir $@)); \
	echo "route: $$stage.odb by $(ECO_SCRIPT_$(basename $(notdir $@))) and flow/eco_finish.tcl, logs in $(ROUTE_LOGS)"; \
	cp $(ECO_SCRIPT_$(basename $(notdir $@))) $(ROUTE_LOGS)/$$stage.tcl; \
	cp flow/eco_finish.tcl $(ROUTE_LOGS)/$${stage}_finish.tcl; \
	rm -f $(ROUTE_BUILD)/$${stage}_retry.odb; \
	start=$$(date +%s); \
	$(ROUTE_RUN) $(ROUTE_LOGS)/$$stage.tcl > $(ROUTE_LOGS)/$$stage.log 2>&1 || \
	  { tail -5 $(ROUTE_LOGS)/$$stage.log; exit 1; }; \
	grep -h "^eco[0-9]*: .*\(setup\|changed\|hold\)" $(ROUTE_LOGS)/$$stage.log || true; \
	attempt=1; input=placed; full=$(if $(filter 1,$(ECO_ROUTE_INCREMENTAL)),0,1); retries=0; whole=0; \
	while :; do \
	  log=$(ROUTE_LOGS)/$${stage}_route_$$attempt.log; status=0; \
	  ECO_STAGE=$$stage ECO_ATTEMPT=$$attempt ECO_INPUT=$$input ECO_ROUTE_FULL=$$full $(ROUTE_RUN) $(ROUTE_LOGS)/$${stage}_finish.tcl \
	    > $$log 2>&1 || status=$$?; \
	  grep -h "^eco route:" $$log || true; \
	  if [ $$full -eq 1 ]; then whole=1; fi; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$status -eq 3 ]; then \
	    retries=$$((retries + 1)); \
	    if [ $$retries -ge $(ECO_ROUTE_ATTEMPTS) ]; then \
	      echo "eco route: markers left after $$retries routing attempts"; exit 1; fi; \
	    input=retry; full=0; \
	  elif [ $$full -eq 0 ] && [ $$whole -eq 0 ] && \
	      grep -q "^\[ERROR DRT-1231\] Pin .* does not have access point" $$log; then \
	    input=placed; full=1; \
	    echo "eco route: attempt $$attempt stopped at a pin without access point, the next routes every net"; \
	  else \
	    tail -5 $$log; exit 1; \
	  fi; \
	  attempt=$$((attempt + 1)); \
	done; \
	echo "route: $$stage.odb took $$(( $$(date +%s) - start )) s"; \
	grep -h "^eco: " $(ROUTE_LOGS)/$${stage}_route_$$attempt.log

# Threshold ECO on the routed database (flow/eco_threshold.tcl): each cell on
# a path with less than ECO_THRESHOLD_MARGIN ps of setup at the slow corner
# takes its SLVT twin, whose layout differs only in the threshold layers, for
# up to ECO_THRESHOLD_ROUNDS rounds; no wire changes.
$(call route_stage,8_eco,flow/eco_threshold.tcl,$(ROUTE_BUILD)/7_eco.odb $(ROUTE_BUILD)/7_eco.spef)
$(ROUTE_BUILD)/8_eco.odb:
	@mkdir -p $(ROUTE_LOGS) $(ROUTE_BUILD)/reports
	@echo "route: 8_eco.odb by flow/eco_threshold.tcl, log in $(ROUTE_LOGS)/8_eco.log"
	@cp flow/eco_threshold.tcl $(ROUTE_LOGS)/8_eco.tcl
	@start=$$(date +%s); \
	$(ROUTE_RUN) $(ROUTE_LOGS)/8_eco.tcl > $(ROUTE_LOGS)/8_eco.log 2>&1 || \
	  { tail -5 $(ROUTE_LOGS)/8_eco.log; exit 1; }; \
	echo "route: 8_eco.odb took $$(( $$(date +%s) - start )) s"; \
	grep -h "^\(threshold\|eco\): \(round\|before\|after\|8_eco\|[0-9]* cells\)" $(ROUTE_LOGS)/8_eco.log || true

# The final and ECO stages write their DEF, netlist and parasitics with the database
$(ROUTE_BUILD)/6_final.def $(ROUTE_BUILD)/6_final.v $(ROUTE_BUILD)/6_final.spef: $(ROUTE_BUILD)/6_final.odb ;
$(ROUTE_BUILD)/7_eco.def $(ROUTE_BUILD)/7_eco.v $(ROUTE_BUILD)/7_eco.spef: $(ROUTE_BUILD)/7_eco.odb ;
$(ROUTE_BUILD)/8_eco.def $(ROUTE_BUILD)/8_eco.v $(ROUTE_BUILD)/8_eco.spef: $(ROUTE_BUILD)/8_eco.odb ;
$(ROUTE_BUILD)/9_eco.def $(ROUTE_BUILD)/9_eco.v $(ROUTE_BUILD)/9_eco.spef: $(ROUTE_BUILD)/9_eco.odb ;

# Stream the GDS from the DEF
# The layer map is the platform's .lyt. Its LEF paths are written relative to
# the DEF's folder, since KLayout reads them from there and drops the vias of
# a LEF that it cannot find with a warning alone. The macros are black boxes:
# the kit has no GDS of fakeram_256x64, and the one warning that the stream may
# give is that its LEF cell is left empty.
GDS_EXPECTED_WARNING = [WARNING] LEF Cell '$(MACRO_NAME)' ignored. Matches GDS_ALLOW_EMPTY.
$(call stage_inputs,$(ROUTE_BUILD)/klayout.inputs,$(ROUTE_BUILD)/klayout.lyt,$(FLOW_HOME)/util/generate_klayout_tech.py \
	$(KLAYOUT_TECH) $(TECH_LEF) $(SC_LEFS) $(MACRO_LEF),,$(PYTHON_EXE) --version,ROUTE_BUILD)
$(ROUTE_BUILD)/klayout.lyt:
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEFS) $(MACRO_LEF) --reference-dir $(ROUTE_BUILD)

# The record of a stream is kept like the stages' records, which make would
# otherwise delete as an intermediate file of the pattern.
$(call stage_inputs,$(ROUTE_BUILD)/%_gds.inputs,,$(FLOW_HOME)/util/def2stream.py $(CELL_GDS), \
	$(ROUTE_BUILD)/%.def $(ROUTE_BUILD)/klayout.lyt,klayout -v,DESIGN GDS_ALLOW_EMPTY=$(MACRO_NAME))
.PRECIOUS: $(ROUTE_BUILD)/%_gds.inputs

$(ROUTE_BUILD)/%.gds: $(ROUTE_BUILD)/%_gds.inputs
	@echo "route: streaming $(notdir $@), log in $(ROUTE_LOGS)/$*_gds.log"
	GDS_ALLOW_EMPTY='$(MACRO_NAME)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(ROUTE_BUILD)/$*.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ROUTE_BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(ROUTE_LOGS)/$*_gds.log 2>&1 || \
	  { tail -5 $(ROUTE_LOGS)/$*_gds.log; exit 1; }
	@if grep "ERROR\|WARN" $(ROUTE_LOGS)/$*_gds.log | grep -v -x -F "$(GDS_EXPECTED_WARNING)"; then \
	  echo "route: streaming $(notdir $@) reported the lines above"; exit 1; fi
	@grep "^\[INFO\] \(All LEF\|No orphan\)" $(ROUTE_LOGS)/$*_gds.log

# Clock tree figures of a checkpoint
CLOCK_REPORT_ODB ?= $(ROUTE_BUILD)/4_cts.odb
clock-report:
	CLOCK_REPORT_ODB=$(CLOCK_REPORT_ODB) $(ROUTE_RUN) scripts/clock_report.tcl

# SLVT share of the final netlist, and of a netlist over the limit
# The netlist is no prerequisite, so that naming another one never rebuilds it.
SLVT_NETLIST ?= $(ROUTE_BUILD)/6_final.v
check-slvt:
	python3 scripts/slvt_share.py --max-percent $(SLVT_MAX_PCT) $(SLVT_NETLIST)

check-slvt-bad:
	@mkdir -p $(ROUTE_LOGS)
	@if python3 scripts/slvt_share.py --max-percent $(SLVT_MAX_PCT) tests/cases/slvt_over_limit.v \
	  > $(ROUTE_LOGS)/check_slvt_bad.log 2>&1; then \
	  echo "check-slvt-bad: tests/cases/slvt_over_limit.v passed the check"; exit 1; fi
	@grep -q '^slvt_share: FAIL' $(ROUTE_LOGS)/check_slvt_bad.log || \
	  { echo "check-slvt-bad: the check stopped without a finding"; cat $(ROUTE_LOGS)/check_slvt_bad.log; exit 1; }
	@echo "check-slvt-bad: $$(grep -m1 '^slvt_share: FAIL' $(ROUTE_LOGS)/check_slvt_bad.log)"

clean-route:
	rm -f $(ROUTE_STAGES:%=$(ROUTE_BUILD)/%.odb) $(ROUTE_BUILD)/6_final.* $(ROUTE_BUILD)/7_eco.* $(ROUTE_BUILD)/8_eco.* $(ROUTE_BUILD)/9_eco.*
