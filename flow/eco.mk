# functional ECOs on the frozen top: the patched copy of the sources, its synthesis and the scripted stages on the
# frozen routed database
ECO ?= fault_count
ECO_BUILD = $(BUILD)/eco/$(ECO)
ECO_SOURCE = $(ECO_BUILD)/src
ECO_PATCHES = $(addprefix eco/$(ECO)/,$(shell cat eco/$(ECO)/series 2>/dev/null))

.PHONY: eco-source
.PRECIOUS: $(ECO_SOURCE)/inputs.stamp

# the copy of rtl/, doc/ and tb/ with every patch of the series applied in order; rtl/ and tb/ stay as they are
$(ECO_SOURCE)/inputs.stamp: eco/$(ECO)/series $(ECO_PATCHES) $(wildcard rtl/*.sv doc/*.rst tb/*.sv tb/files.f tb/models/*.sv) FORCE
	$(update_stamp)
$(ECO_SOURCE)/applied: $(ECO_SOURCE)/inputs.stamp
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/doc $(ECO_SOURCE)/tb $@
	cp -a rtl doc tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -N -d $(ECO_SOURCE) < $$patch || { echo "$$patch does not apply"; exit 1; }; done
	touch $@

eco-source: $(ECO_SOURCE)/applied
