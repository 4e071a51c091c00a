SHELL := /bin/bash
BUILD ?= build

.PHONY: all test ci model signoff views clean

all: views

-include tools/sim.mk
-include tools/synth.mk
-include tools/pnr.mk
-include tools/equiv.mk
-include flow/flow.mk
-include flow/top.mk
-include flow/records.mk
-include flow/eco.mk
-include checks/checks.mk
-include checks/own.mk
-include tools/checks.mk

ci:
	bash .ci/steps.sh

# every level from a clean checkout to GDS, the sign-off of each, the hand-off views, then the project's own checks
# on the final netlists and views
signoff:
	$(MAKE) signoff-slice
	$(MAKE) signoff-top
	$(MAKE) views
	$(MAKE) check-own CHECK_STAGE=final

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/*
