TOP_BUILD = $(FLOW_BUILD)/mmu_top
SLICE_VIEWS ?= $(FLOW_BUILD)/mmu_slice/views
export FLOW_SLICE_VIEWS = $(SLICE_VIEWS)
TOP_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(SLICE_VIEWS)/mmu_slice.lef

.PHONY: floorplan-top place-top groute-top report-top picture-top

# the slice's abstract and timing views are inputs of every top stage
SLICE_VIEW_FILES = $(addprefix $(SLICE_VIEWS)/,mmu_slice.lef mmu_slice_slow.lib mmu_slice_fast.lib mmu_slice_typical.lib)
$(SLICE_VIEW_FILES): $(SLICE_VIEWS)/views.done ;
$(TOP_BUILD)/floorplan/inputs.stamp: $(SLICE_VIEW_FILES)

# figures by the plan's definitions, the congestion summary and the latest paths
$(TOP_BUILD)/report/%.top.txt: $$(TOP_BUILD)/$$*/$$*.odb flow/mmu_top/report.tcl
	@mkdir -p $(@D)
	FLOW_LEVEL=mmu_top FLOW_STAGE=report FLOW_REPORT_STAGE=$* FLOW_BUILD=$(TOP_BUILD) FLOW_LISTS=$(FLOW_LISTS) FLOW_THREADS=$(FLOW_THREADS) \
	  $(PNR_RUN) flow/mmu_top/report.tcl > $(@D)/$*.log 2>&1 || { tail -40 $(@D)/$*.log; exit 1; }
	@cat $@

# pictures: the layout, and the router's overfull gcells over it
# the router writes no congestion report when nothing overflows, so one older than the stage's run is left out
$(TOP_BUILD)/report/%.png: $$(TOP_BUILD)/$$*/$$*.odb flow/mmu_top/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_BUILD)/$*/$*.def PICTURE_LEFS="$(TOP_LEFS)" PICTURE_PNG=$@ \
	  PICTURE_CONGESTION=$$(test $(TOP_BUILD)/$*/congestion.rpt -nt $(TOP_BUILD)/$*/inputs.stamp 2>/dev/null && echo $(TOP_BUILD)/$*/congestion.rpt) \
	  openroad -no_splash -exit flow/mmu_top/picture.tcl > $(@D)/$*.picture.log 2>&1 || { tail -20 $(@D)/$*.picture.log; exit 1; }

floorplan-top: $(TOP_BUILD)/floorplan/floorplan.odb
place-top: $(TOP_BUILD)/place/place.odb
groute-top: $(TOP_BUILD)/groute/groute.odb
report-top: $(TOP_BUILD)/report/place.top.txt $(TOP_BUILD)/report/groute.top.txt
picture-top: $(TOP_BUILD)/report/floorplan.png $(TOP_BUILD)/report/place.png $(TOP_BUILD)/report/groute.png
