# mof: build, test and sign-off

SHELL := /bin/bash
SIGNOFF_CONFIG = signoff/mof.toml

.PHONY: all test ci picture function-checks bench mutants mutant-proofs coverage throughput reset-xcheck signoff

all: test

# function: lock, design and bench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff-mutants

# equivalence proofs of the surviving mutants, about an hour, outside CI
mutant-proofs:
	tests/mutants/run.sh

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff-coverage

throughput:
	scripts/throughput_depths.sh

reset-xcheck:
	scripts/reset_xcheck.sh

# function checks in order, beside the flow; coverage since RTL freeze
function-checks:
	$(MAKE) bench
	$(MAKE) coverage
	$(MAKE) mutants
	$(MAKE) reset-xcheck

# the test command of every landing (make -j2 test runs both halves side by side)
test ci: function-checks flow-ci

include flow/flow.mk

# the whole sign-off: flow to GDS, signoff and the project's own checks
signoff:
	scripts/make_signoff.sh

# placement picture for the records
picture: flow-place
	scripts/layout_picture.sh $(FLOW_PLACED) runs/mof_placed.png
