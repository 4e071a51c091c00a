FLOW_BUILD = $(BUILD)/flow
FLOW_LISTS := $(FLOW_BUILD)/setup
FLOW_THREADS ?= 8
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: FORCE flow-lists synth-slice synth-top floorplan-slice place-slice clock-slice groute-slice final-slice gds-slice correlate-slice views-slice views \
  picture-slice equiv-slice ci-flow early-slice early-top signoff-slice
FORCE:

# a design's RTL and macros, as its design description lists them
level_rtl = $(shell python3 -c 'import json, glob; d = json.load(open("designs/$(1).json")); print(" ".join(f for p in d["files"] for f in sorted(glob.glob(p))))')
# the kit's SRAMs among them; hardened partitions come with views of their own
level_macros = $(shell python3 -c 'import json; print(" ".join(m for m in json.load(open("designs/$(1).json"))["macros"] if m.startswith("fakeram")))')

# a stamp holds the hash of its inputs and is rewritten only when that changes, so stages redo on content, not dates
define update_stamp
	@mkdir -p $(@D)
	@sum=$$( { cat $(filter-out FORCE,$^); echo "$(STAMP_EXTRA)"; } | sha256sum | cut -d' ' -f1 ); \
	  if [ "$$sum" != "$$(cat $@ 2>/dev/null)" ]; then echo $$sum > $@; echo "$@ changed"; fi
endef

# stamps and databases stay once made, though make reaches them through pattern rules
.PRECIOUS: $(FLOW_BUILD)/%/synth/inputs.stamp $(FLOW_BUILD)/%/floorplan/inputs.stamp $(FLOW_BUILD)/%/place/inputs.stamp \
  $(FLOW_BUILD)/%/groute/inputs.stamp $(FLOW_BUILD)/%/views/inputs.stamp $(FLOW_BUILD)/%/synth/netlist.v \
  $(FLOW_BUILD)/%/floorplan/floorplan.odb $(FLOW_BUILD)/%/place/place.odb $(FLOW_BUILD)/%/groute/groute.odb \
  $(FLOW_BUILD)/%/clock/inputs.stamp $(FLOW_BUILD)/%/clock/clock.odb $(FLOW_BUILD)/%/final/inputs.stamp \
  $(FLOW_BUILD)/%/final/final.odb $(FLOW_BUILD)/%/final/final.gds

# cell lists
$(FLOW_LISTS)/lists.stamp: flow/setup/cell_lists.py FORCE
	$(update_stamp)

$(FLOW_LISTS)/dont_use.txt $(FLOW_LISTS)/synth_dont_use.txt $(FLOW_LISTS)/clock_cells.txt $(FLOW_LISTS)/hold_buffers.txt &: $(FLOW_LISTS)/lists.stamp
	python3 flow/setup/cell_lists.py --platform $(PLATFORM_DIR) --out $(FLOW_LISTS)

flow-lists: $(FLOW_LISTS)/dont_use.txt

# synthesis
.SECONDEXPANSION:
$(FLOW_BUILD)/%/synth/inputs.stamp: STAMP_EXTRA = $(SYNTH_PARAMETERS_$*) $(SYNTH_BLACKBOXES_$*)
$(FLOW_BUILD)/%/synth/inputs.stamp: $$(call level_rtl,$$*) designs/%.json constraints/%.func.sdc tools/synth.tcl tools/synth.mk FORCE
	$(update_stamp)

synth-slice: $(FLOW_BUILD)/mmu_slice/synth/netlist.v
synth-top: $(FLOW_BUILD)/mmu_top/synth/netlist.v

# layout stages: each reads the previous stage's database and writes its own
STAGE_SCRIPTS = flow/lib/setup.tcl $(PNR_HOOKS) flow/lib/extract.tcl flow/lib/clock_gates.tcl flow/lib/report.tcl flow/lib/rc_fit.tcl flow/lib/scan.tcl flow/lib/clock_pins.tcl flow/lib/survey.tcl $(wildcard flow/$(1)/*.tcl)

define run_stage
	@mkdir -p $(@D)
	cd $(CURDIR) && FLOW_LEVEL=$(1) FLOW_STAGE=$(2) FLOW_BUILD=$(FLOW_BUILD)/$(1) FLOW_LISTS=$(FLOW_LISTS) \
	  FLOW_THREADS=$(FLOW_THREADS) FLOW_FROM=$(3) $(PNR_RUN) flow/lib/$(2).tcl > $(@D)/$(2).log 2>&1 \
	  || { tail -40 $(@D)/$(2).log; exit 1; }
	@grep -h "^flow:" $(@D)/$(2).log || true
	@! grep -h -E "STA-036[0-9]|STA-0471" $(@D)/$(2).log || { echo "a constraint matches nothing"; rm -f $@; exit 1; }
endef

# a build with raised margins keeps them among the inputs of every layout stage
LAYOUT_STAMPS = floorplan place clock groute final cts route eco
$(foreach stage,$(LAYOUT_STAMPS),$(eval $(FLOW_BUILD)/%/$(stage)/inputs.stamp: STAMP_EXTRA = $(FLOW_MARGIN_STEP)))

$(FLOW_BUILD)/%/floorplan/inputs.stamp: $(FLOW_BUILD)/%/synth/netlist.v flow/lib/floorplan.tcl flow/lib/spares.tcl $$(call STAGE_SCRIPTS,$$*) constraints/%.func.sdc $(FLOW_LISTS)/dont_use.txt FORCE
	$(update_stamp)
$(FLOW_BUILD)/%/floorplan/floorplan.odb: $(FLOW_BUILD)/%/floorplan/inputs.stamp
	$(call run_stage,$*,floorplan)

$(FLOW_BUILD)/%/place/inputs.stamp: $(FLOW_BUILD)/%/floorplan/floorplan.odb flow/lib/place.tcl $$(call STAGE_SCRIPTS,$$*) FORCE
	$(update_stamp)
$(FLOW_BUILD)/%/place/place.odb: $(FLOW_BUILD)/%/place/inputs.stamp
	$(call run_stage,$*,place)

$(FLOW_BUILD)/%/clock/inputs.stamp: $(FLOW_BUILD)/%/place/place.odb flow/lib/clock.tcl $$(call STAGE_SCRIPTS,$$*) $(FLOW_LISTS)/clock_cells.txt FORCE
	$(update_stamp)
$(FLOW_BUILD)/%/clock/clock.odb: $(FLOW_BUILD)/%/clock/inputs.stamp
	$(call run_stage,$*,clock)

# global route reads the clock tree where the level has one, else the placement
GROUTE_FROM_mmu_slice := clock
groute_from = $(or $(GROUTE_FROM_$(1)),place)

$(FLOW_BUILD)/%/groute/inputs.stamp: $$(FLOW_BUILD)/$$*/$$(call groute_from,$$*)/$$(call groute_from,$$*).odb flow/lib/groute.tcl $$(call STAGE_SCRIPTS,$$*) FORCE
	$(update_stamp)
$(FLOW_BUILD)/%/groute/groute.odb: $(FLOW_BUILD)/%/groute/inputs.stamp
	$(call run_stage,$*,groute,$(call groute_from,$*))

# detailed route, fill and the final database, DEF and netlist
$(FLOW_BUILD)/%/final/inputs.stamp: $(FLOW_BUILD)/%/groute/groute.odb flow/lib/final.tcl $$(call STAGE_SCRIPTS,$$*) FORCE
	$(update_stamp)
$(FLOW_BUILD)/%/final/final.odb: $(FLOW_BUILD)/%/final/inputs.stamp
	$(call run_stage,$*,final)

# the wire fit covers the level's signal layers
FIT_LAYERS_mmu_slice := M2 M3 M4 M5 M6

# global-route slack against extracted slack on the routed netlist, the per-layer fit of the estimates, and the same
# comparison with the fitted values
$(FLOW_BUILD)/%/correlate/fit.tcl: $(FLOW_BUILD)/%/final/final.odb flow/lib/correlate.tcl flow/lib/rc_fit.py
	@mkdir -p $(@D)
	for label in before after; do \
	  fit=$$(test $$label = after && echo $@.new); \
	  FLOW_LEVEL=$* FLOW_STAGE=correlate FLOW_BUILD=$(FLOW_BUILD)/$* FLOW_LISTS=$(FLOW_LISTS) FLOW_THREADS=$(FLOW_THREADS) \
	    FLOW_RC_FIT=$$fit $(PNR_RUN) flow/lib/correlate.tcl > $(@D)/$$label.log 2>&1 || { tail -20 $(@D)/$$label.log; exit 1; }; \
	  grep -h "^flow:" $(@D)/$$label.log; \
	  if [ $$label = before ]; then \
	    python3 flow/lib/rc_fit.py --layers $(FIT_LAYERS_$*) --lengths $(@D)/wire_lengths.txt --spef $(@D)/extracted_before.spef \
	      --clock-nets $(@D)/clock_nets.txt --placement-nets $(@D)/placement_estimate_nets.txt --out $@.new > $(@D)/fit.log || { cat $(@D)/fit.log; exit 1; }; \
	    cat $(@D)/fit.log; \
	  fi; \
	done
	mv $@.new $@

correlate-slice: $(FLOW_BUILD)/mmu_slice/correlate/fit.tcl

# the layout streamed with the kit's cell layouts; the kit has no layout of the fakeram macros, which stay empty cells
$(FLOW_BUILD)/%/final/final.gds: $(FLOW_BUILD)/%/final/final.odb flow/lib/gds.py
	klayout -zz -r flow/lib/gds.py -rd platform=$(PLATFORM_DIR) -rd def_file=$(FLOW_BUILD)/$*/final/final.def \
	  -rd lefs="$(foreach macro,$(call level_macros,$*),$(PLATFORM_DIR)/lef/$(macro).lef)" -rd out=$@ \
	  > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; rm -f $@; exit 1; }
	@grep -h "^gds:" $(@D)/gds.log || true

floorplan-slice: $(FLOW_BUILD)/mmu_slice/floorplan/floorplan.odb
place-slice: $(FLOW_BUILD)/mmu_slice/place/place.odb
clock-slice: $(FLOW_BUILD)/mmu_slice/clock/clock.odb
groute-slice: $(FLOW_BUILD)/mmu_slice/groute/groute.odb
final-slice: $(FLOW_BUILD)/mmu_slice/final/final.odb
gds-slice: $(FLOW_BUILD)/mmu_slice/final/final.gds

# hand-off views of a level: LEF, netlist, the SDC of each mode, timing view and SPEF per corner, and the spare-cell list
# every corner's timing view is written in a session of its own, from the functional constraints without set_driving_cell,
# which would count the clock port's driver into every arc
# the parasitics are the open extractor's, with the platform's via values: ASAP7 has one rule set, so one extraction serves
# every corner
VIEW_CORNERS := slow fast typical
VIEW_MODES := func shift
VIEW_BLOCK_LEFS_mmu_top = $(SLICE_VIEWS)/mmu_slice.lef
view_environment = cd $(CURDIR) && FLOW_LEVEL=$(1) FLOW_STAGE=views FLOW_BUILD=$(FLOW_BUILD)/$(1) FLOW_LISTS=$(FLOW_LISTS) \
  FLOW_THREADS=$(FLOW_THREADS)

$(FLOW_BUILD)/%/views/inputs.stamp: $(FLOW_BUILD)/%/final/final.odb flow/lib/views.tcl flow/lib/extract.tcl flow/lib/spare_list.py $$(call STAGE_SCRIPTS,$$*) \
  constraints/%.func.sdc constraints/%.shift.sdc FORCE
	$(update_stamp)
$(FLOW_BUILD)/%/views/views.done: $(FLOW_BUILD)/%/views/inputs.stamp
	rm -f $@
	grep -v "^set_driving_cell" constraints/$*.func.sdc > $(@D)/$*.views.sdc
	cp $(FLOW_BUILD)/$*/final/final.v $(@D)/$*.v
	EXTRACT_DEF=$(FLOW_BUILD)/$*/final/final.def EXTRACT_SPEF=$(@D)/$*.spef \
	  EXTRACT_LEFS="$(foreach macro,$(call level_macros,$*),$(PLATFORM_DIR)/lef/$(macro).lef) $(VIEW_BLOCK_LEFS_$*)" \
	  openroad -no_init -threads $(FLOW_THREADS) -exit flow/lib/extract.tcl > $(@D)/extract.log 2>&1 \
	  || { tail -20 $(@D)/extract.log; exit 1; }
	for corner in $(VIEW_CORNERS); do cp $(@D)/$*.spef $(@D)/$*_$$corner.spef; done
	rm $(@D)/$*.spef
	for corner in $(VIEW_CORNERS); do \
	  $(call view_environment,$*) FLOW_CORNERS=$$corner FLOW_VIEW_SDC=$(@D)/$*.views.sdc $(PNR_RUN) flow/lib/views.tcl \
	    > $(@D)/views_$$corner.log 2>&1 || { tail -20 $(@D)/views_$$corner.log; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
	  $(call view_environment,$*) FLOW_CORNERS=slow FLOW_VIEW_SDC=constraints/$*.$$mode.sdc FLOW_VIEW_MODE=$$mode $(PNR_RUN) \
	    flow/lib/views.tcl > $(@D)/sdc_$$mode.log 2>&1 || { tail -20 $(@D)/sdc_$$mode.log; exit 1; }; \
	done
	python3 flow/lib/spare_list.py --def $(FLOW_BUILD)/$*/final/final.def --out $(@D)/$*_spares.txt
	touch $@

views-slice: $(FLOW_BUILD)/mmu_slice/views/views.done $(FLOW_BUILD)/mmu_slice/final/final.gds

# the slice from a clean checkout to its GDS and views, then its whole sign-off
# whole sign-off runs take much memory, so the machine's engineers take them one at a time under one lock,
# which every clone on the machine shares
SIGNOFF_LOCK ?= /tmp/kumasi-signoff.lock
# options of both levels' runs, such as --record
SIGNOFF_ARGS ?=

signoff-slice: $(FLOW_BUILD)/mmu_slice/synth/netlist.v $(FLOW_BUILD)/mmu_slice/final/final.gds views-slice
	flock $(SIGNOFF_LOCK) signoff run signoff/mmu_slice.toml --out $(BUILD)/signoff/mmu_slice $(SIGNOFF_ARGS)

# layout picture: the router draws none, so the open GUI renders the DEF off screen
PICTURE_WIDTH ?= 1800
$(FLOW_BUILD)/%/groute/layout.png: $(FLOW_BUILD)/%/groute/groute.odb flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(foreach macro,$(call level_macros,$*),$(PLATFORM_DIR)/lef/$(macro).lef)" \
	  PICTURE_DEF=$(FLOW_BUILD)/$*/groute/groute.def PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_PNG=$@ \
	  openroad -no_init -exit flow/lib/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

# the routed layout with its cells in view: no supply nets, fill, taps or wires above M1
$(FLOW_BUILD)/%/final/layout.png: $(FLOW_BUILD)/%/final/final.odb flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(foreach macro,$(call level_macros,$*),$(PLATFORM_DIR)/lef/$(macro).lef)" \
	  PICTURE_DEF=$(FLOW_BUILD)/$*/final/final.def PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_PNG=$@ \
	  PICTURE_HIDE="Nets/Power Nets/Ground Instances/Physical/* Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6" \
	  openroad -no_init -exit flow/lib/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

picture-slice: $(FLOW_BUILD)/mmu_slice/final/layout.png

# the routed layout with each spare group marked over the macros
$(FLOW_BUILD)/%/final/spares.png: $(FLOW_BUILD)/%/final/final.odb flow/lib/spare_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(foreach macro,$(call level_macros,$*),$(PLATFORM_DIR)/lef/$(macro).lef) $(VIEW_BLOCK_LEFS_$*)" \
	  PICTURE_DEF=$(FLOW_BUILD)/$*/final/final.def PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_PNG=$@ \
	  openroad -no_init -exit flow/lib/spare_picture.tcl > $(@D)/spare_picture.log 2>&1 || { tail -20 $(@D)/spare_picture.log; exit 1; }

.PHONY: spare-pictures
spare-pictures: $(FLOW_BUILD)/mmu_slice/final/spares.png $(FLOW_BUILD)/mmu_top/final/spares.png

# sign-off's early checks: constraints and taps of the placed slice, and the top's constraints on its netlist
early-slice: $(FLOW_BUILD)/mmu_slice/place/place.odb
	signoff run signoff/mmu_slice.toml --early $(FLOW_BUILD)/mmu_slice/place/place.def --out $(BUILD)/signoff/early_slice

early-top: $(FLOW_BUILD)/mmu_top/synth/netlist.v
	signoff run signoff/mmu_top.toml --early $(FLOW_BUILD)/mmu_top/synth/netlist.v --out $(BUILD)/signoff/early_top

equiv-slice: $(FLOW_BUILD)/mmu_slice/equiv/equiv.pass

# CI: the slice through placement with its checks, its equivalence, and the early sign-off of both levels
# every step runs, and the target fails at the end if any step failed
CI_FLOW_STEPS := place-slice check-floorplan-slice check-spares-slice check-spares-bad check-spares-taken-bad check-slvt-slice check-floorplan-bad check-survey-bad equiv-slice early-slice synth-top early-top

ci-flow:
	@failed=""; \
	for step in $(CI_FLOW_STEPS); do \
	  echo "ci-flow: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci-flow: failed:$$failed"; exit 1; fi; \
	echo "ci-flow: every step passed"
