SHELL := /bin/bash
BUILD := ../build/model
THREADS := 4
MODELS := messages pipeline

RUMUR_FLAGS := --threads $(THREADS) --pack-state off --deadlock-detection stuck
CFLAGS := -std=c11 -O2 -mcx16

# OFF names correction constants to set false, giving the specification as
# written, e.g. make pipeline OFF=RESERVE_BOTH_CHANNELS
OFF ?=

.PHONY: all $(MODELS) clean rumur-installed

all: $(MODELS)

$(BUILD):
	mkdir -p $@

# the model checker comes from Debian's package
rumur-installed:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

$(MODELS): rumur-installed | $(BUILD)
	sed -e '' $(foreach name,$(OFF),-e 's/^  $(name): true;/  $(name): false;/') $@.m > $(BUILD)/$@.m
	for name in $(OFF); do grep -q "^  $$name: false;" $(BUILD)/$@.m || { echo "$@.m has no constant $$name"; exit 1; }; done
	rumur $(RUMUR_FLAGS) --output $(BUILD)/$@.c $(BUILD)/$@.m
	$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	status=0; $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || status=$$?; \
	grep -v '^[[:space:]]*thread [0-9]*:' $(BUILD)/$@.log | tail -n 40; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$@.log; then \
	  echo "$@: model check failed, full log in $(BUILD)/$@.log"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
