# an eco's patched top, from its copy of the RTL, with the top's constraints and settings
$(ECO_BUILD)/synth/netlist.v: $(ECO_BUILD)/synth/inputs.stamp $(BUILD)/flow/setup/synth_dont_use.txt
	rm -rf $(@D)/stages $(@D)/run.json
	TMPDIR=/tmp FLOW_THREADS=$(FLOW_THREADS) FLOW_LISTS=$(FLOW_LISTS) \
	  SYNTH_LEVEL=mmu_top SYNTH_OUT=$(@D) SYNTH_SDC=constraints/mmu_top.func.sdc \
	  SYNTH_RTL="$(ECO_RTL)" SYNTH_MACROS="$(call level_macros,mmu_top)" \
	  SYNTH_PARAMETERS="$(SYNTH_PARAMETERS_mmu_top)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_mmu_top)" \
	  gatesyn --run-record $(@D)/run.json tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -h -E "FLOW-04[0-9]" $(@D)/synth.log || true

# equivalence of the eco's final netlist with the patched RTL, with eqcheck as for the levels' own
$(ECO_BUILD)/%/equiv_final/equiv.pass: EQUIV_RTL = $(ECO_RTL)
$(ECO_BUILD)/%/equiv_final/equiv.pass: EQUIV_NETLIST = $(ECO_BUILD)/final/final.v
$(ECO_BUILD)/%/equiv_final/equiv.pass: EQUIV_STAGES = $(ECO_BUILD)/synth/stages
$(ECO_BUILD)/%/equiv_final/equiv.pass: $(ECO_BUILD)/final/final.odb $(ECO_BUILD)/synth/netlist.v tools/equiv.mk tools/eco.mk
	$(equiv_check)

.PHONY: equiv-eco
equiv-eco: $(ECO_BUILD)/mmu_top/equiv_final/equiv.pass
