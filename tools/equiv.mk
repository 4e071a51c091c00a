# equivalence of a layout stage's netlist against the RTL, with eqcheck
# it refuses paths through a symbolic link and inputs in its own folder, so it runs in the build folder's real path
# with its inputs one folder below
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,R L SL,$(foreach group,INVBUF_$(vt)VT_SS_nldm_220122 SIMPLE_$(vt)VT_SS_nldm_211120 AO_$(vt)VT_SS_nldm_211120 OA_$(vt)VT_SS_nldm_211120,$(EQUIV_LIB_DIR)/asap7sc7p5t_$(group).lib.gz) $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
EQUIV_WALL_S ?= 600

# placed netlist in equiv/, routed netlist in equiv_final/; an eco names its own RTL, netlist and synthesis stages
$(BUILD)/flow/%/equiv/equiv.pass: EQUIV_STAGE = place
$(BUILD)/flow/%/equiv_final/equiv.pass: EQUIV_STAGE = final

define equiv_check
	@rm -f $@
	@set -e; dir=$$(realpath -m $(@D)); rm -rf $$dir; mkdir -p $$dir/in; \
	gatesyn ref --top $* $(foreach lib,$(EQUIV_LIBS) $(foreach macro,$(call level_macros,$*),$(EQUIV_LIB_DIR)/$(macro).lib),--lib $(lib)) \
	  $(foreach parameter,$(SYNTH_PARAMETERS_$*),-G $(parameter)) $(foreach box,$(SYNTH_BLACKBOXES_$*),--blackbox $(box)) \
	  --remove-port scan_out --findings $$dir/in/findings.txt -o $$dir/in/ref.v $(or $(EQUIV_RTL),$(call level_rtl,$*)) > $$dir/ref.log 2>&1 \
	  || { tail -20 $$dir/ref.log; exit 1; }; \
	perl -0pe 's/^(\s*)output (\[\d+:\d+\] )?scan_out;/$$1wire $$2scan_out;/m; s/\n\s*scan_out,//; s/,\n\s*scan_out\);/);/' \
	  $(or $(EQUIV_NETLIST),$(BUILD)/flow/$*/$(EQUIV_STAGE)/$(EQUIV_STAGE).v) > $$dir/in/net.v; \
	cp -r $(or $(EQUIV_STAGES),$(BUILD)/flow/$*/synth/stages) $$dir/in/stages; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$*'"; \
	  echo "verilog_design2_top: '$*'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS) $(foreach macro,$(call level_macros,$*),$(EQUIV_LIB_DIR)/$(macro).lib),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	} > $$dir/job.yaml; \
	cd $$dir; status=0; eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$$?; tail -5 eqcheck.log; \
	if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, which is no pass"; exit 1; fi
	touch $@
endef

$(BUILD)/flow/%/equiv/equiv.pass: $(BUILD)/flow/%/place/place.odb tools/equiv.mk
	$(equiv_check)

$(BUILD)/flow/%/equiv_final/equiv.pass: $(BUILD)/flow/%/final/final.odb tools/equiv.mk
	$(equiv_check)

.PHONY: equiv-final-slice equiv-final-top
equiv-final-slice: $(BUILD)/flow/mmu_slice/equiv_final/equiv.pass
equiv-final-top: $(BUILD)/flow/mmu_top/equiv_final/equiv.pass

comma := ,
