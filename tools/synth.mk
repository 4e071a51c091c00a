# synthesis with gatesyn
$(BUILD)/flow/%/synth/netlist.v: $(BUILD)/flow/%/synth/inputs.stamp $(BUILD)/flow/setup/synth_dont_use.txt
	rm -rf $(@D)/stages $(@D)/run.json
	TMPDIR=/tmp FLOW_THREADS=$(FLOW_THREADS) FLOW_LISTS=$(FLOW_LISTS) \
	  SYNTH_LEVEL=$* SYNTH_OUT=$(@D) SYNTH_SDC=constraints/$*.func.sdc \
	  SYNTH_RTL="$(call level_rtl,$*)" SYNTH_MACROS="$(call level_macros,$*)" \
	  SYNTH_PARAMETERS="$(SYNTH_PARAMETERS_$*)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$*)" \
	  gatesyn --run-record $(@D)/run.json tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -h -E "FLOW-04[0-9]" $(@D)/synth.log || true

# the top takes the hardened slice as a black box
SYNTH_BLACKBOXES_mmu_top := mmu_slice
