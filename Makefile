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
-include checks/checks.mk
-include checks/own.mk
-include tools/checks.mk

ci:
	bash .ci/steps.sh

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/*
