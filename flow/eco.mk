# functional ECOs on the frozen top: the patched copy of the sources, its synthesis and the scripted stages on the
# frozen routed database
# an ECO made on an earlier ECO's top applies that ECO's series first
ECO_BASE_unmapped_slverr = fault_count
ECO_BASE = $(ECO_BASE_$(ECO))
ECO_BASE_PATCHES = $(if $(ECO_BASE),$(addprefix eco/$(ECO_BASE)/,$(shell cat eco/$(ECO_BASE)/series 2>/dev/null)))
ECO_PATCHES = $(ECO_BASE_PATCHES) $(addprefix eco/$(ECO)/,$(shell cat eco/$(ECO)/series 2>/dev/null))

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

# the patched top's RTL: the frozen top's file list, read from the copy
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(call level_rtl,mmu_top))

.PRECIOUS: $(ECO_BUILD)/synth/inputs.stamp $(ECO_BUILD)/synth/netlist.v
$(ECO_BUILD)/synth/inputs.stamp: STAMP_EXTRA = $(SYNTH_PARAMETERS_mmu_top) $(SYNTH_BLACKBOXES_mmu_top)
$(ECO_BUILD)/synth/inputs.stamp: $(ECO_SOURCE)/applied $(ECO_RTL) constraints/mmu_top.func.sdc tools/synth.tcl tools/eco.mk FORCE
	$(update_stamp)

# a metal-only ECO rewires spare cells of its base ECO's routed top (its change in flow/eco/ECO.tcl); the others patch
# cones into the frozen top
ECO_KIND_unmapped_slverr = metal
ECO_KIND = $(or $(ECO_KIND_$(ECO)),cone)

# the frozen top: its routed database is the start, and its synthesis names the registers that exist
ECO_START = $(if $(ECO_BASE),$(BUILD)/eco/$(ECO_BASE)/final/final.odb,$(TOP_BUILD)/final/final.odb)
ECO_START_SPEF = $(if $(ECO_BASE),$(BUILD)/eco/$(ECO_BASE)/final/final.spef,$(TOP_BUILD)/final/final.spef)
ECO_START_NETLIST = $(TOP_BUILD)/synth/netlist.v
ECO_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(call level_macros,mmu_top),$(PLATFORM_DIR)/lef/$(macro).lef) $(SLICE_VIEWS)/mmu_slice.lef
# existing registers whose next state the patch changes, from the plan; the rest of the patch's registers are new
ECO_CHANGED_fault_count = u_control.ctl_axi_rdata*

$(ECO_BUILD)/cones/patch_data.tcl: $(ECO_BUILD)/synth/netlist.v $(ECO_START_NETLIST) flow/eco/cone_patch.py
	@mkdir -p $(@D)
	python3 flow/eco/cone_patch.py --new $< --old $(ECO_START_NETLIST) --lef $(ECO_LEFS) \
	  --changed $(ECO_CHANGED_$(ECO)) --tcl $@ --summary $(@D)/summary.txt

ECO_COMMON = flow/mmu_top/setup.tcl flow/lib/setup.tcl $(PNR_HOOKS) flow/lib/report.tcl flow/lib/scan.tcl flow/eco/common.tcl \
  constraints/mmu_top.func.sdc $(SLICE_VIEW_FILES)

ifeq ($(ECO_KIND),metal)
ECO_PATCH_SCRIPT = metal_patch
ECO_ROUTE_SCRIPT = metal_route
ECO_PATCH_INPUTS = flow/eco/$(ECO).tcl
ECO_STAGE_ENVIRONMENT = ECO_METAL_CHANGE=flow/eco/$(ECO).tcl
else
ECO_PATCH_SCRIPT = patch
ECO_ROUTE_SCRIPT = route
ECO_PATCH_INPUTS = $(ECO_BUILD)/cones/patch_data.tcl
ECO_STAGE_ENVIRONMENT =
endif

# a stage, and the script that makes it where that has another name
define eco_stage
	@mkdir -p $(@D)
	cd $(CURDIR) && FLOW_LEVEL=mmu_top FLOW_STAGE=$(1) FLOW_BUILD=$(ECO_BUILD) FLOW_LISTS=$(FLOW_LISTS) FLOW_THREADS=$(ECO_THREADS) \
	  ECO_START=$(ECO_START) ECO_START_SPEF=$(ECO_START_SPEF) ECO_PATCH_DATA=$(ECO_BUILD)/cones/patch_data.tcl $(ECO_STAGE_ENVIRONMENT) \
	  $(PNR_RUN) flow/eco/$(or $(2),$(1)).tcl > $(@D)/$(1).log 2>&1 || { tail -40 $(@D)/$(1).log; exit 1; }
	@grep -h "^flow:" $(@D)/$(1).log || true
	@! grep -h -E "STA-036[0-9]|STA-0471" $(@D)/$(1).log || { echo "a constraint matches nothing"; rm -f $@; exit 1; }
endef

ECO_THREADS ?= 8
.PRECIOUS: $(ECO_BUILD)/patch/inputs.stamp $(ECO_BUILD)/route/inputs.stamp $(ECO_BUILD)/final/inputs.stamp

# the patch on the frozen database: cones in, old cones swept, new cells placed with every start cell locked, scan
$(ECO_BUILD)/patch/inputs.stamp: $(ECO_START) $(ECO_START_SPEF) $(ECO_PATCH_INPUTS) flow/eco/$(ECO_PATCH_SCRIPT).tcl $(ECO_COMMON) FORCE
	$(update_stamp)
$(ECO_BUILD)/patch/patch.odb: $(ECO_BUILD)/patch/inputs.stamp
	$(call eco_stage,patch,$(ECO_PATCH_SCRIPT))

eco-patch: $(ECO_BUILD)/patch/patch.odb
.PHONY: eco-patch

# detailed route of the patch, and repair on extracted wires
$(ECO_BUILD)/route/inputs.stamp: $(ECO_BUILD)/patch/patch.odb flow/eco/$(ECO_ROUTE_SCRIPT).tcl $(ECO_COMMON) FORCE
	$(update_stamp)
$(ECO_BUILD)/route/route.odb: $(ECO_BUILD)/route/inputs.stamp
	$(call eco_stage,route,$(ECO_ROUTE_SCRIPT))

# antennas, fill, supplies, the final database, DEF, netlist and extraction
$(ECO_BUILD)/final/inputs.stamp: $(ECO_BUILD)/route/route.odb flow/eco/final.tcl flow/lib/clock_gates.tcl flow/mmu_top/clock_report.tcl \
  flow/lib/rc_fit.tcl $(ECO_COMMON) FORCE
	$(update_stamp)
$(ECO_BUILD)/final/final.odb $(ECO_BUILD)/final/final.def $(ECO_BUILD)/final/final.v &: $(ECO_BUILD)/final/inputs.stamp
	$(call eco_stage,final)

# the GDS, streamed as the top's, with the slice's GDS
$(ECO_BUILD)/final/final.gds: $(ECO_BUILD)/final/final.def flow/mmu_top/gds.py $(TOP_BUILD)/final/slice_gds.stamp
	klayout -zz -r flow/mmu_top/gds.py -rd platform=$(PLATFORM_DIR) -rd design=$< -rd lefs="$(TOP_CELL_LEFS)" \
	  -rd cells="$(TOP_CELL_GDS)" -rd blocks="mmu_slice=$(SLICE_GDS)" -rd abstract= -rd out=$@ \
	  > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; rm -f $@; exit 1; }
	@grep -h "^gds:" $(@D)/gds.log

# the mask layers in which a metal-only change's GDS differs from its start's, and whether every cell stayed
$(ECO_BUILD)/final/mask_layers.txt: $(ECO_BUILD)/final/final.gds $(BUILD)/eco/$(ECO_BASE)/final/final.gds flow/eco/gds_layers.py
	klayout -zz -r flow/eco/gds_layers.py -rd before=$(BUILD)/eco/$(ECO_BASE)/final/final.gds -rd after=$< \
	  -rd names=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd out=$@.tmp > $(@D)/mask_layers.log 2>&1 || { tail -20 $(@D)/mask_layers.log; exit 1; }
	mv $@.tmp $@
	@grep -h "^cell\|^base\|^mask" $@
eco-mask-layers: $(ECO_BUILD)/final/mask_layers.txt
.PHONY: eco-mask-layers check-mask-layers-bad

# the comparison on two tops whose cells differ, the base top's GDS against the FAULT_COUNT top's: it must fail
check-mask-layers-bad: $(TOP_BUILD)/final/final.gds $(BUILD)/eco/fault_count/final/final.gds
	@mkdir -p $(ECO_BUILD)/final
	@klayout -zz -r flow/eco/gds_layers.py -rd before=$(TOP_BUILD)/final/final.gds -rd after=$(BUILD)/eco/fault_count/final/final.gds \
	  -rd base_only=1 -rd out=$(ECO_BUILD)/final/mask_layers_bad.txt > $(ECO_BUILD)/final/mask_layers_bad.log 2>&1; \
	status=$$?; grep -h "^cell\|^base\|^FAIL" $(ECO_BUILD)/final/mask_layers_bad.txt; \
	if [ $$status -eq 0 ] || ! grep -q "^FAIL base layers differ" $(ECO_BUILD)/final/mask_layers_bad.txt; then \
	  echo "mask layers of two tops with different cells: passed, but must fail"; exit 1; fi; \
	echo "mask layers of two tops with different cells: failed as expected"

# the wires and vias that a metal-only change added (red) and removed (blue), over its region's cells, taken ones in
# yellow
$(ECO_BUILD)/final/metal_change.png: $(ECO_BUILD)/final/final.gds $(BUILD)/eco/$(ECO_BASE)/final/final.gds flow/eco/metal_picture.py
	klayout -zz -r flow/eco/metal_picture.py -rd before=$(BUILD)/eco/$(ECO_BASE)/final/final.gds -rd after=$< \
	  -rd def=$(ECO_BUILD)/final/final.def -rd taken=$(ECO_BUILD)/patch/taken_cells.txt -rd margin=12 -rd out=$@ \
	  > $(@D)/metal_picture.log 2>&1 || { tail -20 $(@D)/metal_picture.log; exit 1; }
	@grep -h "^metal_picture:" $(@D)/metal_picture.log
eco-metal-picture: $(ECO_BUILD)/final/metal_change.png
.PHONY: eco-metal-picture

# a metal-only change's ends, clock arrivals and wires on the extracted layout, for its plan's tables
$(ECO_BUILD)/final/change_timing.txt: $(ECO_BUILD)/final/final.odb flow/eco/metal_report.tcl
	rm -f $(@D)/change_paths.rpt
	cd $(CURDIR) && FLOW_LEVEL=mmu_top FLOW_STAGE=final FLOW_BUILD=$(ECO_BUILD) FLOW_LISTS=$(FLOW_LISTS) FLOW_THREADS=$(ECO_THREADS) \
	  $(PNR_RUN) flow/eco/metal_report.tcl > $(@D)/metal_report.log 2>&1 || { tail -20 $(@D)/metal_report.log; rm -f $@; exit 1; }
	@grep -h "^flow: change: end\|^flow: change: clock" $(@D)/metal_report.log
eco-change-timing: $(ECO_BUILD)/final/change_timing.txt
.PHONY: eco-change-timing

.PRECIOUS: $(ECO_BUILD)/route/route.odb $(ECO_BUILD)/final/final.odb
.PHONY: eco-route eco-final eco-gds eco
eco-route: $(ECO_BUILD)/route/route.odb
eco-final: $(ECO_BUILD)/final/final.odb
eco-gds: $(ECO_BUILD)/final/final.gds
eco: eco-gds

# the layout with the eco's added cells marked, whole and around the change
ECO_PICTURE_MARK = $(if $(filter metal,$(ECO_KIND)),$(ECO_BUILD)/final/taken_names.txt,$(ECO_BUILD)/final/added_cells.txt)
$(ECO_BUILD)/final/eco.png $(ECO_BUILD)/final/eco_region.png &: $(ECO_BUILD)/final/final.def flow/eco/picture.tcl
	@if [ -f $(ECO_BUILD)/patch/taken_cells.txt ]; then cut -d' ' -f1 $(ECO_BUILD)/patch/taken_cells.txt > $(ECO_BUILD)/final/taken_names.txt; fi
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_LEFS="$(TOP_LEFS)" PICTURE_MARK=$(ECO_PICTURE_MARK) \
	  PICTURE_PNG=$(ECO_BUILD)/final/eco.png PICTURE_ZOOM_PNG=$(ECO_BUILD)/final/eco_region.png \
	  openroad -no_splash -exit flow/eco/picture.tcl > $(ECO_BUILD)/final/picture.log 2>&1 || { tail -20 $(ECO_BUILD)/final/picture.log; exit 1; }
	@grep -h "^picture:" $(ECO_BUILD)/final/picture.log
eco-picture: $(ECO_BUILD)/final/eco.png
.PHONY: eco-picture

# the except list of the eco's [frozen] table, from its own lists of added and removed cells
eco-frozen-list: $(ECO_BUILD)/final/final.odb
	python3 flow/eco/frozen_except.py --added $(ECO_BUILD)/final/added_cells.txt --removed $(ECO_BUILD)/final/removed_cells.txt \
	  --patch-data $(ECO_BUILD)/cones/patch_data.tcl --changed "$(ECO_CHANGED_$(ECO))" --toml signoff/mmu_top_$(ECO).toml
.PHONY: eco-frozen-list

# hand-off views of the eco's top, made as the levels' own are (flow/flow.mk), from its final database
ECO_VIEW_ENVIRONMENT = cd $(CURDIR) && FLOW_LEVEL=mmu_top FLOW_STAGE=views FLOW_BUILD=$(ECO_BUILD) FLOW_LISTS=$(FLOW_LISTS) \
  FLOW_THREADS=$(FLOW_THREADS)
.PRECIOUS: $(ECO_BUILD)/views/inputs.stamp
$(ECO_BUILD)/views/inputs.stamp: $(ECO_BUILD)/final/final.odb flow/lib/views.tcl flow/lib/extract.tcl flow/lib/spare_list.py $(ECO_COMMON) \
  constraints/mmu_top.shift.sdc FORCE
	$(update_stamp)
$(ECO_BUILD)/views/views.done: $(ECO_BUILD)/views/inputs.stamp
	rm -f $@
	grep -v "^set_driving_cell" constraints/mmu_top.func.sdc > $(@D)/mmu_top.views.sdc
	cp $(ECO_BUILD)/final/final.v $(@D)/mmu_top.v
	EXTRACT_DEF=$(ECO_BUILD)/final/final.def EXTRACT_SPEF=$(@D)/mmu_top.spef \
	  EXTRACT_LEFS="$(foreach macro,$(call level_macros,mmu_top),$(PLATFORM_DIR)/lef/$(macro).lef) $(VIEW_BLOCK_LEFS_mmu_top)" \
	  openroad -no_init -threads $(FLOW_THREADS) -exit flow/lib/extract.tcl > $(@D)/extract.log 2>&1 \
	  || { tail -20 $(@D)/extract.log; exit 1; }
	for corner in $(VIEW_CORNERS); do cp $(@D)/mmu_top.spef $(@D)/mmu_top_$$corner.spef; done
	rm $(@D)/mmu_top.spef
	for corner in $(VIEW_CORNERS); do \
	  $(ECO_VIEW_ENVIRONMENT) FLOW_CORNERS=$$corner FLOW_VIEW_SDC=$(@D)/mmu_top.views.sdc $(PNR_RUN) flow/lib/views.tcl \
	    > $(@D)/views_$$corner.log 2>&1 || { tail -20 $(@D)/views_$$corner.log; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
	  $(ECO_VIEW_ENVIRONMENT) FLOW_CORNERS=slow FLOW_VIEW_SDC=constraints/mmu_top.$$mode.sdc FLOW_VIEW_MODE=$$mode $(PNR_RUN) \
	    flow/lib/views.tcl > $(@D)/sdc_$$mode.log 2>&1 || { tail -20 $(@D)/sdc_$$mode.log; exit 1; }; \
	done
	python3 flow/lib/spare_list.py --def $(ECO_BUILD)/final/final.def --out $(@D)/mmu_top_spares.txt $(if $(filter metal,$(ECO_KIND)),--taken $(ECO_BUILD)/patch/taken_cells.txt)
	touch $@

.PHONY: eco-views signoff-eco check-own-eco
eco-views: $(ECO_BUILD)/views/views.done $(ECO_BUILD)/final/final.gds

# the eco's whole sign-off, one run at a time on the machine like the levels' own; the base levels' runs come first
signoff-eco: $(ECO_SOURCE)/applied $(ECO_BUILD)/synth/netlist.v $(ECO_BUILD)/final/final.gds eco-views \
  $(if $(filter metal,$(ECO_KIND)),$(ECO_BUILD)/final/change_timing.txt $(ECO_BUILD)/final/mask_layers.txt)
	@mkdir -p $(BUILD)/signoff
	flock $(SIGNOFF_LOCK) signoff run signoff/mmu_top_$(ECO).toml --out $(BUILD)/signoff/mmu_top-$(ECO) $(SIGNOFF_ARGS)

# the project's own checks of the eco's top, on its sign-off run's netlist and parasitics, with the patched bench's
# workload figures; the slices and the stage margins are the base's and are checked there
ECO_OWN_CHECKS := check-scan-top check-reset-top check-flat check-targets check-views-lef check-spares check-patch-hold eco-proof \
  $(if $(filter metal,$(ECO_KIND)),eco-mask-layers check-mask-layers-bad)
check-own-eco:
	$(MAKE) --no-print-directory eco-bench-workload || true
	$(MAKE) --no-print-directory check-own-eco-run CHECK_STAGE=final TOP_SIGNOFF=mmu_top-$(ECO) CHECKS_BUILD=$(BUILD)/checks/$(ECO) \
	  TOP_LAYOUT=$(ECO_BUILD) TARGETS_BENCH_LOG=$(ECO_BENCH_WORKLOAD_LOG)
.PHONY: check-own-eco-run
check-own-eco-run:
	$(call run_all,$(ECO_OWN_CHECKS))

# saturation, a clear that meets events and the gate's enable of the shared counter, proved on the patched copy with
# the bench's properties; every task must end in PASS
ECO_PROOF_DIR = $(ECO_BUILD)/proof
.PHONY: eco-proof
eco-proof: $(ECO_SOURCE)/applied
	@mkdir -p $(ECO_PROOF_DIR)
	@failed=0; \
	for task in prove cover; do \
	  (cd $(ECO_SOURCE) && timeout 600 sby -f -d $(abspath $(ECO_PROOF_DIR))/$$task tb/error_counter_proof.sby $$task) \
	    > $(ECO_PROOF_DIR)/$$task.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q "DONE (PASS" $(ECO_PROOF_DIR)/$$task.log; then \
	    echo "counter proof $$task: FAIL (exit $$status, see $(ECO_PROOF_DIR)/$$task.log)"; failed=1; \
	  else echo "counter proof $$task: pass"; fi; \
	done; \
	[ $$failed -eq 0 ]
