# mof: build, test and sign-off

SHELL := /bin/bash
SIGNOFF_CONFIG = signoff/mof.toml
SIGNOFF = signoff run $(SIGNOFF_CONFIG)

.PHONY: all test ci picture function-checks bench mutants mutant-proofs coverage throughput reset-xcheck equivalence signoff views handoff pin-order netlist netlist-check power scan-capture

all: test

# function: lock, design and bench on the RTL
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff-bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff-mutants

# equivalence proofs of the surviving mutants, about an hour, outside CI
mutant-proofs:
	tests/mutants/run.sh

coverage:
	$(SIGNOFF) --only coverage --out build/signoff-coverage

throughput:
	scripts/throughput_depths.sh

reset-xcheck:
	scripts/reset_xcheck.sh

# power of the final layout at full rate and at idle, at TT and FF (outside CI)
power:
	scripts/power_activities.sh

# RTL at the default depth against the mended RTL of commit 92e30a4, outside CI
equivalence:
	tests/equivalence/run.sh

# function checks, side by side under make -j; coverage since RTL freeze
function-checks: bench coverage mutants reset-xcheck

# the test command of every landing (make -j8 test runs the function checks
# beside synthesis, and the three checks of the placed database together)
test ci: function-checks flow-ci

# Each signoff run of the test command is held to four cores. By default a
# run takes every core, and three of them at once starve synthesis.
test ci: SIGNOFF += -j 4

include flow/flow.mk

# the whole sign-off: flow to GDS, signoff and the project's own checks
signoff:
	scripts/make_signoff.sh

# the committed synthesis result (flow/netlist) written again from a fresh
# synthesis, after a change to the RTL, the synthesis settings or the tools
netlist:
	scripts/netlist.sh write

# a fresh synthesis compared with the committed netlist byte for byte
netlist-check:
	scripts/netlist.sh check

# hand-off views of the final layout: GDS, LEF, Liberty, netlist, SPEF, SDC
FLOW_FINAL = build/flow/results/asap7/mof/eco
views:
	scripts/handoff_views.sh $(FLOW_FINAL) build/views

# the views, and the committed pin order checked against the final database
handoff: views
	scripts/pin_order.sh --check $(FLOW_FINAL)/6_final.odb handoff/mof_pin_order.csv

# scan capture with the clock gates closed, on the final netlist (outside CI)
scan-capture:
	scripts/scan_capture.sh $(FLOW_FINAL)/6_final.v build/flow/reports/asap7/mof/base/scan_chains.tsv

# the pin order file written again from the final database of run $(RUN)
pin-order:
	scripts/pin_order.sh $(FLOW_FINAL)/6_final.odb handoff/mof_pin_order.csv "the final database of run $(RUN)"

# pictures of the final layout for the records: cells by unit, and the clock trunks
picture:
	@test -n "$(RUN)" || { echo "make picture RUN=name: the run that made the final database"; exit 1; }
	scripts/layout_picture.sh $(FLOW_FINAL)/6_final.odb runs/mof_placed.png "mof, run $(RUN), final layout: flip-flops by unit"
	scripts/trunk_picture.sh $(FLOW_FINAL)/6_final.odb runs/mof_clock_trunks.png "mof, run $(RUN), final layout: clock trunks on M6 and M7"
