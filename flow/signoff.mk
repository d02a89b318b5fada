# Sign-off

FINAL_STAGE = 9_eco
FINAL_ODB = $(ROUTE_BUILD)/$(FINAL_STAGE).odb
FINAL_NETLIST = $(ROUTE_BUILD)/$(FINAL_STAGE).v
SIGNOFF_THREADS = 8
# The project's checks run beside the sign-off run on the cores it leaves
SIGNOFF_SIDE_THREADS = 6
SIGNOFF_OUT = build/signoff/$(DESIGN)
SIGNOFF_SUMMARY = build/signoff_summary.txt

.PHONY: signoff signoff-build signoff-run signoff-scripts power-sources check-power-sources layout-png-final

# Build everything from the sources to the final GDS
signoff-build:
	$(MAKE) --no-print-directory macros synth check-withdrawn
	$(MAKE) --no-print-directory place check-floorplan
	$(MAKE) --no-print-directory $(ROUTE_BUILD)/$(FINAL_STAGE).gds

# The whole sign-off command, both modes, every corner
# Each run writes its figures to runs/signoff.csv, which is committed with the
# run's records, so that a moved figure shows in the change.
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --record --out $(SIGNOFF_OUT)

# The project's own checks on the final views
# The sign-off command runs beside them, and every check runs even when one
# before it fails. The summary lists every result.
SIGNOFF_SCRIPTS = \
	"check-withdrawn-layout WITHDRAWN_LAYOUT='$(FLOW_BUILD)/3_place.odb $(ROUTE_BUILD)/5_2_route.odb $(FINAL_ODB) $(FINAL_NETLIST) $(ROUTE_BUILD)/$(FINAL_STAGE).gds'" \
	"check-slvt SLVT_NETLIST=$(FINAL_NETLIST)" \
	"clock-report CLOCK_REPORT_ODB=$(FINAL_ODB) ROUTE_THREADS=$(SIGNOFF_SIDE_THREADS)" \
	check-power-sources \
	"scan-sim SCAN_NETLIST=$(FINAL_NETLIST)" \
	scan-sim-bad \
	"xprop-sim XPROP_NETLIST=$(SYNTH_NETLIST)" \
	"xprop-sim XPROP_NETLIST=$(FINAL_NETLIST)" \
	xprop-sim-bad check-slvt-bad check-floorplan-bad macro-writes macro-writes-bad

signoff-scripts:
	@mkdir -p build; : > $(SIGNOFF_SUMMARY); \
	echo "signoff: make signoff-run in the background, log in build/signoff_run.log"; \
	$(MAKE) --no-print-directory signoff-run > build/signoff_run.log 2>&1 & \
	run=$$!; \
	for step in $(SIGNOFF_SCRIPTS); do \
	  echo "signoff: make $$step"; \
	  if eval $(MAKE) --no-print-directory $$step; then result=PASS; else result=FAIL; fi; \
	  echo "$$result make $$step" >> $(SIGNOFF_SUMMARY); \
	done; \
	echo "signoff: waiting for make signoff-run"; \
	if wait $$run; then result=PASS; else result=FAIL; fi; \
	echo "$$result make signoff-run" >> $(SIGNOFF_SUMMARY); \
	tail -3 build/signoff_run.log; \
	echo "signoff: summary in $(SIGNOFF_SUMMARY)"; cat $(SIGNOFF_SUMMARY); \
	! grep -q '^FAIL' $(SIGNOFF_SUMMARY)

signoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory signoff-build && $(MAKE) --no-print-directory signoff-scripts; \
	status=$$?; echo "signoff: finished in $$(( $$(date +%s) - start )) s with status $$status"; exit $$status

# Feed points at the bump sites, from the grid of the floorplan
POWER_SOURCES = PYTHONPATH= openroad -no_splash -exit -python scripts/power_sources.py --config $(SIGNOFF_CONFIG)

power-sources: $(FLOW_BUILD)/2_4_pdn.odb
	$(POWER_SOURCES) $<

check-power-sources: $(FLOW_BUILD)/2_4_pdn.odb
	$(POWER_SOURCES) --check $<

# Picture of the final layout
layout-png-final: $(FINAL_ODB)
	python3 scripts/layout_png.py --threads $(FLOW_THREADS) --routed --prefix $(DESIGN)_final $< runs
