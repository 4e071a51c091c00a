SHELL := /bin/bash
BUILD ?= build

# the functional ECO on the frozen top, built from a patched copy of the sources
ECO ?= fault_count
ECO_BUILD = $(BUILD)/eco/$(ECO)
ECO_SOURCE = $(ECO_BUILD)/src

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
-include tools/eco.mk
-include checks/checks.mk
-include checks/own.mk
-include tools/checks.mk

ci:
	bash .ci/steps.sh

# every level from a clean checkout to GDS, the sign-off of each, the hand-off views, then the project's own checks
# on the final netlists and views; then the ECO on the signed-off top, its sign-off and its own checks, which run
# even where the base's own checks fail, since they read only the base's final top; then the metal-only change on
# the ECO's top, in the same way
signoff:
	$(MAKE) signoff-slice
	$(MAKE) signoff-top
	$(MAKE) views
	status=0; \
	$(MAKE) check-own CHECK_STAGE=final || status=1; \
	for eco in fault_count unmapped_slverr; do \
	  $(MAKE) ECO=$$eco signoff-eco || status=1; \
	  $(MAKE) ECO=$$eco equiv-eco || status=1; \
	  $(MAKE) ECO=$$eco check-own-eco || status=1; \
	done; \
	exit $$status

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/*
