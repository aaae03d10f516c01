# Flow targets, included by the top Makefile

FLOW_RESULTS = build/flow/results/asap7/mof/base
FLOW_PLACED = $(FLOW_RESULTS)/3_place.odb
FLOW_LOG = bash -o pipefail -c

.PHONY: flow-synth flow-floorplan flow-place flow-place-timing flow-cts flow-grt flow-route flow-eco flow-final flow-report flow-check flow-early flow-check-floorplan flow-ci

flow-synth:
	$(FLOW_LOG) 'scripts/flow_run.sh synth 2>&1 | tee build/flow-synth.log'

flow-floorplan:
	$(FLOW_LOG) 'scripts/flow_run.sh floorplan 2>&1 | tee build/flow-floorplan.log'

flow-place:
	$(FLOW_LOG) 'scripts/flow_run.sh place 2>&1 | tee build/flow-place.log'

flow-place-timing:
	$(FLOW_LOG) 'scripts/flow_run.sh place-timing 2>&1 | tee build/flow-place-timing.log'

flow-cts:
	$(FLOW_LOG) 'scripts/flow_run.sh cts 2>&1 | tee build/flow-cts.log'

flow-grt:
	$(FLOW_LOG) 'scripts/flow_run.sh grt 2>&1 | tee build/flow-grt.log'

flow-route:
	$(FLOW_LOG) 'scripts/flow_run.sh route 2>&1 | tee build/flow-route.log'

# timing and electrical ECO on the routed database, in the flow variant eco
flow-eco:
	$(FLOW_LOG) 'scripts/flow_run.sh eco 2>&1 | tee build/flow-eco.log'

# routed, filled and streamed: 6_final.odb, .v, .def and .gds
flow-final:
	$(FLOW_LOG) 'scripts/flow_run.sh final 2>&1 | tee build/flow-final.log'

# slack at the slow corner, size and the worst paths
flow-report: flow-place
	$(FLOW_LOG) 'scripts/flow_report.sh $(FLOW_PLACED) 2>&1 | tee build/flow-report.log'

# unconstrained endpoints, unmatched constraints, macros and supplies
flow-check: flow-place
	$(FLOW_LOG) 'scripts/flow_check.sh $(FLOW_PLACED) 2>&1 | tee build/flow-check.log'

# constraints and taps
flow-early: flow-place
	$(FLOW_LOG) 'signoff run signoff/mof.toml --early $(FLOW_PLACED) 2>&1 | tee build/flow-early.log'

# floorplan and scan targets
flow-check-floorplan: flow-place
	$(FLOW_LOG) 'scripts/check_floorplan.sh $(FLOW_PLACED) 2>&1 | tee build/check-floorplan.log'

# the three read the placed database only, so make -j runs them together
flow-ci: flow-check flow-early flow-check-floorplan
