.PHONY: check-own check-own-bad check-scan-slice check-scan-top check-scan-bad check-reset-slice check-reset-top \
  check-reset-bad check-flat check-flat-bad check-targets check-targets-bad

CHECKS_BUILD = $(BUILD)/checks
CHECKS_THREADS ?= 4
CHECKS_TIMEOUT_S ?= 1800

# netlists of one stage for every level: synth, place (chains stitched after global placement) or final (the sign-off run's)
CHECK_STAGE ?= place
stage_netlist_synth = $(BUILD)/flow/$(1)/synth/netlist.v
stage_netlist_place = $(BUILD)/flow/$(1)/place/place.v
stage_netlist_final = $(BUILD)/signoff/$(call signoff_name,$(1))/layout/final.v
stage_netlist = $(call stage_netlist_$(CHECK_STAGE),$(1))

# the sign-off run whose final top the checks read: the top's own, or an eco's
TOP_SIGNOFF ?= mmu_top
TOP_LAYOUT ?= $(BUILD)/flow/mmu_top
signoff_name = $(if $(filter mmu_top,$(1)),$(TOP_SIGNOFF),$(1))

# cell and SRAM models
KIT_CELL_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
SRAM_MODELS = tb/models/fakeram7_256x34.sv tb/models/fakeram7_2048x39.sv

# the kit has Verilog models of its RVT cells only, so the copy for simulation names the RVT cell of the same function
define simulation_copy
test -s $(1) || { echo "FAIL: netlist $(1) is missing"; exit 1; }; \
sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(1) > $(2)
endef

# a run passes only when it ends with status 0 and prints its own PASS line
# $(1) log, $(2) pass line, $(3) lines to show, $(4) name
define verdict
status=$$?; grep -h -E "$(3)" $(1); \
if [ $$status -ne 0 ] || ! grep -q "^$(2)" $(1); then echo "$(4): FAIL (exit $$status, see $(1))"; exit 1; fi; \
echo "$(4): pass"
endef

# a bad input must fail, and with each expected line
# $(1) log, $(2) lines that must appear, $(3) name
define expected_failure
status=$$?; grep -h -E "^(FAIL|pass|PASS)" $(1); \
if [ $$status -eq 0 ]; then echo "$(3): the check passed a bad input"; exit 1; fi; \
for line in $(2); do grep -q -e "$$line" $(1) || { echo "$(3): the check missed '$$line'"; exit 1; }; done; \
echo "$(3): failed as expected"
endef

# every check runs, and the target fails at the end if any failed
define run_all
@failed=""; \
for check in $(1); do \
  echo "$@: $$check"; \
  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
done; \
if [ -n "$$failed" ]; then echo "$@: failed:$$failed"; exit 1; fi; \
echo "$@: every check passed"
endef

OWN_CHECKS := check-scan-slice check-scan-top check-reset-slice check-reset-top check-flat check-targets
OWN_BAD_CHECKS := check-scan-bad check-reset-bad check-flat-bad check-targets-bad

check-own:
	$(call run_all,$(OWN_CHECKS))

check-own-bad:
	$(call run_all,$(OWN_BAD_CHECKS))

# scan shift through every chain
SCAN_DIR = $(CHECKS_BUILD)/scan/$(CHECK_STAGE)
# spare flip-flops (spare_*) stand off the chains, and a metal-only change leaves the ones it takes off them too
scan_flops = $$(grep -E '^\s*SDFH' $(1) | grep -c -v -E '^\s*SDFH\S+\s+spare_' || true)

check-scan-slice:
	@mkdir -p $(SCAN_DIR)
	@$(call simulation_copy,$(call stage_netlist,mmu_slice),$(SCAN_DIR)/mmu_slice.v)
	@flops=$(call scan_flops,$(call stage_netlist,mmu_slice)); \
	$(call check_sim,scan_shift_tb,,checks/scan_shift_tb.sv $(SCAN_DIR)/mmu_slice.v $(KIT_CELL_MODELS) $(SRAM_MODELS),+scan_flops=$$flops,$(SCAN_DIR)/mmu_slice.log); \
	$(call verdict,$(SCAN_DIR)/mmu_slice.log,SCAN SHIFT PASS,^FAIL|SCAN SHIFT,scan shift of mmu_slice at $(CHECK_STAGE))

# the top's flip-flops are its own and those of every slice instance; an eco on an earlier eco's top keeps that top's
# chains, each as long as that top's own scan check found it
SCAN_BEFORE ?= $(if $(and $(ECO_BASE),$(filter mmu_top-$(ECO),$(TOP_SIGNOFF))),$(BUILD)/checks/$(ECO_BASE)/scan/$(CHECK_STAGE)/mmu_top.log)
scan_lengths = grep -o -E "^pass chain [0-9]+: [0-9]+ flip-flops" $(1)

check-scan-top:
	@mkdir -p $(SCAN_DIR)
	@$(call simulation_copy,$(call stage_netlist,mmu_slice),$(SCAN_DIR)/mmu_slice.v)
	@$(call simulation_copy,$(call stage_netlist,mmu_top),$(SCAN_DIR)/mmu_top.v)
	@slices=$$(grep -c -E '^\s*mmu_slice\s' $(call stage_netlist,mmu_top) || true); \
	flops=$$(( $(call scan_flops,$(call stage_netlist,mmu_top)) + slices * $(call scan_flops,$(call stage_netlist,mmu_slice)) )); \
	$(call check_sim,scan_shift_tb,SCAN_TOP,checks/scan_shift_tb.sv $(SCAN_DIR)/mmu_top.v $(SCAN_DIR)/mmu_slice.v $(KIT_CELL_MODELS) $(SRAM_MODELS),+scan_flops=$$flops,$(SCAN_DIR)/mmu_top.log); \
	$(call verdict,$(SCAN_DIR)/mmu_top.log,SCAN SHIFT PASS,^FAIL|SCAN SHIFT,scan shift of mmu_top at $(CHECK_STAGE))
	@if [ -n "$(SCAN_BEFORE)" ]; then \
	  test -s $(SCAN_BEFORE) || { echo "scan chains against the earlier top: FAIL, its log $(SCAN_BEFORE) is missing"; exit 1; }; \
	  $(call scan_lengths,$(SCAN_BEFORE)) > $(SCAN_DIR)/mmu_top_before.txt; \
	  $(call scan_lengths,$(SCAN_DIR)/mmu_top.log) > $(SCAN_DIR)/mmu_top_after.txt; \
	  if ! test -s $(SCAN_DIR)/mmu_top_after.txt || ! cmp -s $(SCAN_DIR)/mmu_top_before.txt $(SCAN_DIR)/mmu_top_after.txt; then \
	    diff $(SCAN_DIR)/mmu_top_before.txt $(SCAN_DIR)/mmu_top_after.txt; \
	    echo "scan chains against the earlier top: FAIL (before $(SCAN_BEFORE))"; exit 1; \
	  fi; \
	  echo "scan chains against the earlier top: $$(wc -l < $(SCAN_DIR)/mmu_top_after.txt) chains, each as long as before"; \
	fi

# a netlist with one sound chain, one with a flip-flop out of shift, one whose output another chain drives, one inverted
# and a flip-flop on no chain
check-scan-bad:
	@mkdir -p $(CHECKS_BUILD)/scan/bad
	@$(call simulation_copy,tests/cases/scan_broken_chains.v,$(CHECKS_BUILD)/scan/bad/mmu_slice.v)
	@$(call check_sim,scan_shift_tb,,checks/scan_shift_tb.sv $(CHECKS_BUILD)/scan/bad/mmu_slice.v $(KIT_CELL_MODELS),+scan_flops=$(call scan_flops,tests/cases/scan_broken_chains.v),$(CHECKS_BUILD)/scan/bad/scan.log); \
	$(call expected_failure,$(CHECKS_BUILD)/scan/bad/scan.log,"pass chain 0" "FAIL chain 1" "FAIL chain 2" "FAIL chain 3: .*wrong polarity",scan shift of a broken netlist)

# four-state run after the minimum reset: the slice's way clear takes 256 cycles, the top's table clear 2,048
RESET_DIR = $(CHECKS_BUILD)/reset/$(CHECK_STAGE)
RESET_WATCH_mmu_slice := 300
RESET_WATCH_mmu_top := 2200

check-reset-slice:
	@mkdir -p $(RESET_DIR)
	@$(call simulation_copy,$(call stage_netlist,mmu_slice),$(RESET_DIR)/mmu_slice.v)
	@$(call check_sim,reset_four_state_tb,,checks/reset_four_state_tb.sv $(RESET_DIR)/mmu_slice.v $(KIT_CELL_MODELS) $(SRAM_MODELS),+after_reset=$(RESET_WATCH_mmu_slice),$(RESET_DIR)/mmu_slice.log); \
	$(call verdict,$(RESET_DIR)/mmu_slice.log,RESET FOUR-STATE PASS,^FAIL|RESET FOUR-STATE,four-state reset of mmu_slice at $(CHECK_STAGE))

check-reset-top:
	@mkdir -p $(RESET_DIR)
	@$(call simulation_copy,$(call stage_netlist,mmu_slice),$(RESET_DIR)/mmu_slice.v)
	@$(call simulation_copy,$(call stage_netlist,mmu_top),$(RESET_DIR)/mmu_top.v)
	@$(call check_sim,reset_four_state_tb,RESET_TOP,checks/reset_four_state_tb.sv $(RESET_DIR)/mmu_top.v $(RESET_DIR)/mmu_slice.v $(KIT_CELL_MODELS) $(SRAM_MODELS),+after_reset=$(RESET_WATCH_mmu_top),$(RESET_DIR)/mmu_top.log); \
	$(call verdict,$(RESET_DIR)/mmu_top.log,RESET FOUR-STATE PASS,^FAIL|RESET FOUR-STATE,four-state reset of mmu_top at $(CHECK_STAGE))

# a slice netlist whose arready no reset reaches and whose walk_valid hangs on an undriven net
check-reset-bad:
	@mkdir -p $(CHECKS_BUILD)/reset/bad
	@$(call check_sim,reset_four_state_tb,,checks/reset_four_state_tb.sv tests/cases/reset_unknown_outputs.v $(KIT_CELL_MODELS),+after_reset=40,$(CHECKS_BUILD)/reset/bad/reset.log); \
	$(call expected_failure,$(CHECKS_BUILD)/reset/bad/reset.log,"FAIL s_axi_arready" "FAIL walk_valid",four-state reset of a bad netlist); \
	! grep -q "FAIL s_axi_awready" $(CHECKS_BUILD)/reset/bad/reset.log || { echo "the check failed a reset register"; exit 1; }

# flat timing at both corners: extracted parasitics and a built tree at the final stage; before it the placed levels
# carry the flow's estimates and the clocks stay ideal, since no tree exists yet
FLAT_DIR = $(CHECKS_BUILD)/flat/$(CHECK_STAGE)
FLAT_SDC ?= constraints/mmu_top.func.sdc
FLAT_CLOCKS_synth = ideal
FLAT_CLOCKS_place = ideal
FLAT_CLOCKS_final = propagated
flat_spef_synth = none
flat_spef_place = $(FLAT_DIR)/$(1)_$(2).spef
flat_spef_final = $(BUILD)/signoff/$(call signoff_name,$(1))/parasitics/$(if $(filter slow,$(2)),SS,FF).spef
flat_spef = $(call flat_spef_$(CHECK_STAGE),$(1),$(2))
flat_environment = FLAT_CORNER=$(1) FLAT_CLOCKS=$(FLAT_CLOCKS_$(CHECK_STAGE)) FLAT_REPORT=$(FLAT_DIR)/$(1).rpt \
  FLAT_TOP_NETLIST=$(call stage_netlist,mmu_top) FLAT_SLICE_NETLIST=$(call stage_netlist,mmu_slice) \
  FLAT_TOP_SPEF=$(call flat_spef,mmu_top,$(1)) FLAT_SLICE_SPEF=$(call flat_spef,mmu_slice,$(1)) \
  FLAT_SDC="$(FLAT_SDC)" FLAT_ASYNC_INPUTS="rst_n rst_ctl_n"

# the top on the slices' timing views, as its own timing reads them, and then both netlists under the constraints as that
# run read them, so that only the views differ; each boundary group's worst slack must agree within 5 ps
FLAT_SLICE_VIEWS ?= $(BUILD)/flow/mmu_slice/views
flat_views_environment = $(call flat_environment,$(1)) FLAT_PART=$(2) FLAT_REPORT=$(FLAT_DIR)/$(2)_$(1).rpt \
  FLAT_SLICE_VIEW=$(FLAT_SLICE_VIEWS)/mmu_slice_$(1).lib FLAT_VIEW_SLACKS=$(FLAT_DIR)/views_$(1).slacks \
  FLAT_VIEW_SDC=$(FLAT_DIR)/views_$(1).sdc $(if $(filter compare,$(2)),FLAT_SDC=$(FLAT_DIR)/views_$(1).sdc)

check-flat:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/views_*.slacks $(FLAT_DIR)/views_*.sdc
	@if [ $(CHECK_STAGE) = place ]; then \
	  for level in mmu_slice mmu_top; do \
	    rm -f $(FLAT_DIR)/$${level}_*.spef; \
	    FLOW_LEVEL=$$level FLOW_BUILD=$(BUILD)/flow/$$level FLOW_LISTS=$(BUILD)/flow/setup FLOW_THREADS=$(CHECKS_THREADS) \
	      FLOW_CORNERS="slow fast" FLOW_SLICE_VIEWS=$(BUILD)/flow/mmu_slice/views FLAT_ESTIMATE_SPEF=$(FLAT_DIR)/$$level.spef \
	      $(call check_timer,checks/flat_estimate.tcl,$(FLAT_DIR)/estimate_$$level.log) \
	      || echo "FAIL: no estimated parasitics of $$level, see $(FLAT_DIR)/estimate_$$level.log"; \
	  done; \
	fi
	@failed=0; \
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then env $(call flat_environment,slow) $(call check_timer,checks/flat_timing.tcl,$(FLAT_DIR)/slow.log); \
	  else env $(call flat_environment,fast) $(call check_timer,checks/flat_timing.tcl,$(FLAT_DIR)/fast.log); fi; \
	  status=$$?; grep -h -E "^(PASS|FAIL|clock|FLAT)" $(FLAT_DIR)/$$corner.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^FLAT TIMING PASS" $(FLAT_DIR)/$$corner.log; then failed=1; fi; \
	done; \
	if [ $(CHECK_STAGE) = final ]; then \
	  for run in views_slow compare_slow views_fast compare_fast; do \
	    case $$run in \
	      views_slow) env $(call flat_views_environment,slow,views) $(call check_timer,checks/flat_timing.tcl,$(FLAT_DIR)/$$run.log);; \
	      compare_slow) env $(call flat_views_environment,slow,compare) $(call check_timer,checks/flat_timing.tcl,$(FLAT_DIR)/$$run.log);; \
	      views_fast) env $(call flat_views_environment,fast,views) $(call check_timer,checks/flat_timing.tcl,$(FLAT_DIR)/$$run.log);; \
	      compare_fast) env $(call flat_views_environment,fast,compare) $(call check_timer,checks/flat_timing.tcl,$(FLAT_DIR)/$$run.log);; \
	    esac; \
	    status=$$?; grep -h -E "^(PASS|FAIL|views|FLAT)" $(FLAT_DIR)/$$run.log; \
	    if [ $$status -ne 0 ] || ! grep -q "^FLAT TIMING PASS" $(FLAT_DIR)/$$run.log; then failed=1; fi; \
	  done; \
	else \
	  echo "views against flat timing: judged at the final stage only, where the slice's views and netlist are both routed"; \
	fi; \
	if [ $$failed -ne 0 ]; then echo "flat timing at $(CHECK_STAGE): FAIL (see $(FLAT_DIR))"; exit 1; fi; \
	echo "flat timing at $(CHECK_STAGE): pass"

# slices clocked late through a delay chain with no early branch, a register output left without its wire beside an
# unloaded half adder, and a top SPEF that does not exist
FLAT_BAD_DIR = $(CHECKS_BUILD)/flat/bad
flat_bad_environment = FLAT_CORNER=$(1) FLAT_CLOCKS=propagated FLAT_REPORT=$(FLAT_BAD_DIR)/$(2).rpt \
  FLAT_TOP_NETLIST=tests/cases/flat_late_slices_top.v FLAT_SLICE_NETLIST=tests/cases/flat_late_slices_slice.v \
  FLAT_TOP_SPEF=$(3) FLAT_SLICE_SPEF=none FLAT_SDC=tests/cases/flat_late_slices.sdc FLAT_ASYNC_INPUTS=""

# the late slices against a view of theirs written from an ideal clock, with arcs that leave out their clock chain
flat_bad_views_environment = FLAT_PART=$(2) FLAT_SLICE_VIEW=tests/cases/flat_late_slices_view.lib \
  FLAT_VIEW_SLACKS=$(FLAT_BAD_DIR)/ideal_view_$(1).slacks FLAT_VIEW_SDC=$(FLAT_BAD_DIR)/ideal_view_$(1).sdc \
  $(if $(filter compare,$(2)),FLAT_SDC=$(FLAT_BAD_DIR)/ideal_view_$(1).sdc)

check-flat-bad:
	@mkdir -p $(FLAT_BAD_DIR)
	@env $(call flat_bad_environment,slow,late_slow,none) $(call check_timer,checks/flat_timing.tcl,$(FLAT_BAD_DIR)/late_slow.log); \
	$(call expected_failure,$(FLAT_BAD_DIR)/late_slow.log,"FAIL hold into the slices" "FAIL port-register skew clk",flat timing of late slices at slow)
	@env $(call flat_bad_environment,fast,late_fast,none) $(call check_timer,checks/flat_timing.tcl,$(FLAT_BAD_DIR)/late_fast.log); \
	$(call expected_failure,$(FLAT_BAD_DIR)/late_fast.log,"FAIL hold into the slices" "FAIL port-register skew clk",flat timing of late slices at fast)
	@env $(call flat_bad_environment,slow,unannotated,tests/cases/flat_unannotated_top.spef) \
	  FLAT_TOP_NETLIST=tests/cases/flat_unannotated_top.v FLAT_SLICE_SPEF=tests/cases/flat_unannotated_slice.spef \
	  $(call check_timer,checks/flat_timing.tcl,$(FLAT_BAD_DIR)/unannotated.log); \
	$(call expected_failure,$(FLAT_BAD_DIR)/unannotated.log,"FAIL parasitics: .* 1 drivers unannotated. 0 in part. 2 more drive no load",flat timing with a register output left without its wire)
	@env $(call flat_bad_environment,slow,missing,tests/cases/flat_absent.spef) $(call check_timer,checks/flat_timing.tcl,$(FLAT_BAD_DIR)/missing.log); \
	$(call expected_failure,$(FLAT_BAD_DIR)/missing.log,"FAIL top parasitics: 'tests/cases/flat_absent.spef' is missing",flat timing without its top SPEF)
	@rm -f $(FLAT_BAD_DIR)/ideal_view_*
	@for corner in slow fast; do \
	  env $(call flat_bad_environment,$$corner,ideal_view_views_$$corner,none) $(call flat_bad_views_environment,$$corner,views) \
	    $(call check_timer,checks/flat_timing.tcl,$(FLAT_BAD_DIR)/ideal_view_views_$$corner.log); \
	  test -s $(FLAT_BAD_DIR)/ideal_view_$$corner.slacks || { echo "the views run of the ideal view wrote no slacks"; exit 1; }; \
	done
	@env $(call flat_bad_environment,slow,ideal_view_compare_slow,none) $(call flat_bad_views_environment,slow,compare) \
	  $(call check_timer,checks/flat_timing.tcl,$(FLAT_BAD_DIR)/ideal_view_compare_slow.log); \
	$(call expected_failure,$(FLAT_BAD_DIR)/ideal_view_compare_slow.log,"FAIL setup into the slices: views .* apart" "FAIL setup out of the slices: views .* apart",a view without the slices' clock chain at slow)
	@env $(call flat_bad_environment,fast,ideal_view_compare_fast,none) $(call flat_bad_views_environment,fast,compare) \
	  $(call check_timer,checks/flat_timing.tcl,$(FLAT_BAD_DIR)/ideal_view_compare_fast.log); \
	$(call expected_failure,$(FLAT_BAD_DIR)/ideal_view_compare_fast.log,"FAIL hold into the slices: views .* apart" "FAIL hold out of the slices: views .* apart",a view without the slices' clock chain at fast)

# targets that the sign-off command does not measure; TARGETS_BENCH_LOG can name another workload run's log,
# such as the sign-off run's bench log
TARGETS_BENCH_LOG ?= $(CHECKS_BENCH_LOG)
targets_arguments = --limits signoff/mmu_top.limits.toml \
  --reports $(BUILD)/signoff/mmu_slice/report.json $(BUILD)/signoff/$(TOP_SIGNOFF)/report.json \
  --slice-figures $(BUILD)/flow/mmu_slice/floorplan/floorplan.figures.txt \
  --top-figures $(BUILD)/flow/mmu_top/floorplan/floorplan.figures.txt \
  --top-def $(BUILD)/flow/mmu_top/floorplan/floorplan.def --slice-lef $(BUILD)/flow/mmu_slice/views/mmu_slice.lef \
  --correlation $(BUILD)/flow/mmu_slice/records $(BUILD)/flow/mmu_top/records

# sign-off does not make the correlation slacks, so they are made here, and again only when a routed level changes
check-targets:
	@mkdir -p $(CHECKS_BUILD)/targets
	@if [ "$(TARGETS_BENCH_LOG)" = "$(CHECKS_BENCH_LOG)" ]; then $(MAKE) --no-print-directory check-bench-workload || true; fi
	@for level in mmu_slice mmu_top; do \
	  $(MAKE) --no-print-directory $(FLOW_BUILD)/$$level/records/slacks.done FLOW_THREADS=$(CHECKS_THREADS) \
	    || rm -f $(FLOW_BUILD)/$$level/records/slacks.done; \
	done
	@python3 checks/targets_check.py --bench-log "$(TARGETS_BENCH_LOG)" $(targets_arguments) | tee $(CHECKS_BUILD)/targets/targets.txt; \
	exit $${PIPESTATUS[0]}

# late and slow bench figures, a drop over the sum, both levels off 52%, a wide channel, both wire fits under 95%;
# then no bench log, no wire fit of the top and a slack of the slice's that is no number
TARGETS_BAD_SLACKS = $(CHECKS_BUILD)/targets/bad_slacks

check-targets-bad:
	@mkdir -p $(CHECKS_BUILD)/targets
	@rm -rf $(TARGETS_BAD_SLACKS)
	@python3 tests/cases/targets_bad_slacks.py $(TARGETS_BAD_SLACKS)
	@python3 checks/targets_check.py --bench-log tests/cases/targets_bad_bench.log --limits signoff/mmu_top.limits.toml \
	  --reports tests/cases/targets_bad_slice_report.json tests/cases/targets_bad_top_report.json \
	  --slice-figures tests/cases/targets_bad_slice.figures.txt --top-figures tests/cases/targets_bad_top.figures.txt \
	  --top-def tests/cases/targets_bad_top.def --slice-lef tests/cases/targets_bad_slice.lef \
	  --correlation $(TARGETS_BAD_SLACKS)/under $(TARGETS_BAD_SLACKS)/top_under > $(CHECKS_BUILD)/targets/bad.txt; \
	$(call expected_failure,$(CHECKS_BUILD)/targets/bad.txt,"FAIL  hit_bytes_per_cycle" "FAIL  hit_latency" "FAIL  response_latency" \
	  "FAIL  ir_drop_pct VDD" "FAIL  utilization mmu_slice" "FAIL  utilization mmu_top" "FAIL  channels" \
	  "FAIL  rc_fit mmu_slice .* 1.880 of 2.000 worst endpoints within 30 ps (94.0 %)" \
	  "FAIL  rc_fit mmu_top .* 1.622 of 2.000 worst endpoints within 30 ps (81.1 %)",targets of bad inputs)
	@python3 checks/targets_check.py --bench-log tests/cases/targets_absent.log --limits signoff/mmu_top.limits.toml \
	  --reports tests/cases/targets_bad_slice_report.json tests/cases/targets_bad_top_report.json \
	  --slice-figures tests/cases/targets_bad_slice.figures.txt --top-figures tests/cases/targets_bad_top.figures.txt \
	  --top-def tests/cases/targets_bad_top.def --slice-lef tests/cases/targets_bad_slice.lef \
	  --correlation $(TARGETS_BAD_SLACKS)/garbled $(TARGETS_BAD_SLACKS)/absent > $(CHECKS_BUILD)/targets/absent.txt; \
	$(call expected_failure,$(CHECKS_BUILD)/targets/absent.txt,"FAIL  bench figures .*targets_absent.log cannot be read" \
	  "FAIL  rc_fit mmu_slice .*fitted.txt:1503: the slack 'n/a' is no number" \
	  "FAIL  rc_fit mmu_top .*absent/slacks.done is missing",targets without a bench log or the top's correlation slacks)

# stage setup margins of both levels against the losses that the final build's stage reports and sign-off give
.PHONY: check-margins check-margins-bad
OWN_CHECKS += check-margins
OWN_BAD_CHECKS += check-margins-bad
MARGINS_DIR = $(CHECKS_BUILD)/margins

check-margins:
	@mkdir -p $(MARGINS_DIR)
	@python3 checks/stage_margins.py --flow $(BUILD)/flow --settings flow --signoff $(BUILD)/signoff > $(MARGINS_DIR)/margins.txt; \
	$(call verdict,$(MARGINS_DIR)/margins.txt,STAGE MARGINS PASS,.,stage margins)

# slice margins over, off and under their windows, and a top with a sound placement margin, a tree margin that is no
# number, a missing report, a garbled reading, no eco margin and a sign-off report of another layout; slice hold margins
# of 5 ps before a stage that repairs hold again, and just under 0 where sign-off reads 6 ps less
check-margins-bad:
	@rm -rf $(MARGINS_DIR)/bad
	@python3 tests/cases/margins_bad.py $(MARGINS_DIR)/bad
	@python3 checks/stage_margins.py --flow $(MARGINS_DIR)/bad/flow --settings $(MARGINS_DIR)/bad/settings \
	  --signoff $(MARGINS_DIR)/bad/signoff > $(MARGINS_DIR)/bad.txt; \
	$(call expected_failure,$(MARGINS_DIR)/bad.txt,"^PASS  placement" "mmu_slice placement: margin 50 ps is over 1.5 times" \
	  "mmu_slice clock tree: margin 30 ps is not 0 although" "mmu_slice detailed route: margin 5 ps is under the loss" \
	  "mmu_top clock tree: level_clock_setup_margin .* cannot be read" "mmu_top global route: .*eco/route.figures.txt cannot be read" \
	  "mmu_top eco: .*eco/eco.figures.txt: setup_wns .n/a. is no number" "mmu_top eco: no level_eco_setup_margin" \
	  "mmu_top eco: .*report.json is of another layout" "mmu_slice hold clock tree: margin 5 ps is not just under 0" \
  "mmu_slice hold detailed route: margin -0.1 ps is outside 1 to 1.5 times the loss of 6.0 ps",stage margins of bad builds)

# global routes of a slice with two SRAMs, one segment cut short and a worst path on a net that no input has
.PHONY: check-survey-bad
OWN_BAD_CHECKS += check-survey-bad
SURVEY_CHECK_DIR = $(CHECKS_BUILD)/survey

check-survey-bad:
	@rm -rf $(SURVEY_CHECK_DIR)/bad
	@python3 tests/cases/route_survey_bad.py $(SURVEY_CHECK_DIR)/bad
	@python3 flow/lib/route_survey.py --level mmu_slice --def $(SURVEY_CHECK_DIR)/bad/survey.def \
	  --segments $(SURVEY_CHECK_DIR)/bad/segments.txt --pins $(SURVEY_CHECK_DIR)/bad/net_pins.txt \
	  --paths $(SURVEY_CHECK_DIR)/bad/worst_paths.txt --lef $(SURVEY_CHECK_DIR)/bad/tiny.lef \
	  --out $(SURVEY_CHECK_DIR)/bad/survey > $(SURVEY_CHECK_DIR)/bad.txt; \
	$(call expected_failure,$(SURVEY_CHECK_DIR)/bad.txt,"^SURVEY FAIL .*segments.txt:5: cannot read the segment" \
	  "^SURVEY FAIL .*worst_paths.txt: nets in no other input (1): u_lost.enable.2.",route survey of a bad input)

# the hold account's table generator on a pin without a slack (target in flow/records.mk)
OWN_BAD_CHECKS += hold-account-bad

# each level's LEF abstract against its final DEF: outline, pins, their direction, layers and shapes
OWN_CHECKS += check-views-lef
OWN_BAD_CHECKS += check-views-lef-bad
VIEWS_CHECK_DIR = $(CHECKS_BUILD)/views

check-views-lef:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@failed=0; \
	for level in mmu_slice mmu_top; do \
	  dir=$(BUILD)/flow/$$level; if [ $$level = mmu_top ]; then dir=$(TOP_LAYOUT); fi; \
	  python3 checks/lef_pins.py --macro $$level --lef $$dir/views/$$level.lef \
	    --def $$dir/final/final.def > $(VIEWS_CHECK_DIR)/$$level.txt; \
	  status=$$?; cat $(VIEWS_CHECK_DIR)/$$level.txt; \
	  if [ $$status -ne 0 ] || ! grep -q "^LEF PINS PASS $$level" $(VIEWS_CHECK_DIR)/$$level.txt; then failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "LEF views: FAIL"; exit 1; fi; \
	echo "LEF views: pass"

# an abstract one row too tall, with a pin moved, one missing, one of its own and the supply's direction changed,
# and then no abstract at all
check-views-lef-bad:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@python3 checks/lef_pins.py --macro mmu_slice --lef tests/cases/lef_pins_bad.lef --def tests/cases/lef_pins_bad.def \
	  > $(VIEWS_CHECK_DIR)/bad.txt; \
	$(call expected_failure,$(VIEWS_CHECK_DIR)/bad.txt,"FAIL mmu_slice outline" "missing c" "not in the DEF d" \
	  "first apart VDD: DEF INOUT POWER. LEF INPUT POWER" "first apart b:",LEF views of a bad abstract)
	@python3 checks/lef_pins.py --macro mmu_slice --lef tests/cases/lef_pins_absent.lef --def tests/cases/lef_pins_bad.def \
	  > $(VIEWS_CHECK_DIR)/absent.txt; \
	$(call expected_failure,$(VIEWS_CHECK_DIR)/absent.txt,"FAIL mmu_slice: .*lef_pins_absent.lef",LEF views without an abstract)

# the final netlists of both levels against the RTL, as CI proves the placed one
OWN_CHECKS += equiv-final-slice equiv-final-top

# spare cells of both levels' final layouts against the spare-cell plan
OWN_CHECKS += check-spares
OWN_BAD_CHECKS += check-spares-bad
SPARES_CHECK_DIR = $(CHECKS_BUILD)/spares
SPARE_LEFS = $(foreach vt,R L SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_DELAY = --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz --wire-rc 0.0297,0.2008
spare_check = python3 checks/spare_cells.py --level $(1) --def $(2) $(SPARE_LEFS) $(SPARE_DELAY) $(4) > $(3); \
  status=$$?; grep -v "^FAIL: spare_" $(3) | head -40; \
  if [ $$status -ne 0 ] || ! grep -q "^spare cells of $(1): [0-9]* passed, 0 failed" $(3); then echo "spare cells of $(1): FAIL (see $(3))"; exit 1; fi

# a metal-only change's layout comes with its list of taken cells
spare_taken = $(if $(wildcard $(TOP_LAYOUT)/patch/taken_cells.txt),--taken $(TOP_LAYOUT)/patch/taken_cells.txt)

check-spares:
	@mkdir -p $(SPARES_CHECK_DIR)
	@$(call spare_check,mmu_slice,$(BUILD)/flow/mmu_slice/final/final.def,$(SPARES_CHECK_DIR)/mmu_slice.txt)
	@$(call spare_check,mmu_top,$(TOP_LAYOUT)/final/final.def,$(SPARES_CHECK_DIR)/mmu_top.txt,$(spare_taken))

# the placed slice in CI
check-spares-slice: $(BUILD)/flow/mmu_slice/place/place.odb
	@mkdir -p $(SPARES_CHECK_DIR)
	@$(call spare_check,mmu_slice,$(BUILD)/flow/mmu_slice/place/place.def,$(SPARES_CHECK_DIR)/mmu_slice_place.txt)

# the placed slice with one group of the control grid removed, one cell moved to PLACED and one input off its tie
check-spares-bad: $(BUILD)/flow/mmu_slice/place/place.odb
	@mkdir -p $(SPARES_CHECK_DIR)
	@python3 tests/cases/spares_bad.py --def $(BUILD)/flow/mmu_slice/place/place.def --out $(SPARES_CHECK_DIR)/bad.def \
	  > $(SPARES_CHECK_DIR)/bad_case.txt || { cat $(SPARES_CHECK_DIR)/bad_case.txt; exit 1; }
	@python3 checks/spare_cells.py --level mmu_slice --def $(SPARES_CHECK_DIR)/bad.def $(SPARE_LEFS) > $(SPARES_CHECK_DIR)/bad.txt; \
	$(call expected_failure,$(SPARES_CHECK_DIR)/bad.txt,"FAIL: region control holds" "is PLACED. not FIXED" \
	  "is on None. not on its tie net" "group .* holds",spare cells of a bad layout)

# the placed slice after a change that took two cells of a group and recorded one of them, beside a cell that it
# records but left a spare
OWN_BAD_CHECKS += check-spares-taken-bad
check-spares-taken-bad: $(BUILD)/flow/mmu_slice/place/place.odb
	@mkdir -p $(SPARES_CHECK_DIR)
	@python3 tests/cases/spares_taken_bad.py --def $(BUILD)/flow/mmu_slice/place/place.def --out $(SPARES_CHECK_DIR)/taken_bad.def \
	  --taken $(SPARES_CHECK_DIR)/taken_bad.txt > $(SPARES_CHECK_DIR)/taken_bad_case.txt || { cat $(SPARES_CHECK_DIR)/taken_bad_case.txt; exit 1; }
	@python3 checks/spare_cells.py --level mmu_slice --def $(SPARES_CHECK_DIR)/taken_bad.def $(SPARE_LEFS) \
	  --taken $(SPARES_CHECK_DIR)/taken_bad.txt > $(SPARES_CHECK_DIR)/taken_bad_check.txt; \
	$(call expected_failure,$(SPARES_CHECK_DIR)/taken_bad_check.txt,"FAIL: spare_[0-9]*_inv0 is taken but not in the taken list" \
	  "FAIL: the taken cell spare_[0-9]*_nor0 .* is still a spare",spare cells of a change with an unrecorded cell); \
	! grep -q "FAIL: the taken cell spare_[0-9]*_nand0" $(SPARES_CHECK_DIR)/taken_bad_check.txt || { echo "the check failed a recorded cell"; exit 1; }

# hold at FF at every end of an eco's patch, as sign-off reads it: its final netlist and parasitics, the slices'
# fast timing view, in both modes; the patch of a metal-only change is the spare cells that it took
PATCH_HOLD_DIR = $(CHECKS_BUILD)/patch_hold
patch_hold_environment = HOLD_MODE=$(1) HOLD_REPORT=$(PATCH_HOLD_DIR)/$(1).txt \
  HOLD_NETLIST=$(BUILD)/signoff/$(TOP_SIGNOFF)/layout/final.v HOLD_SPEF=$(BUILD)/signoff/$(TOP_SIGNOFF)/parasitics/FF.spef \
  HOLD_SLICE_VIEW=$(FLAT_SLICE_VIEWS)/mmu_slice_fast.lib HOLD_SDC=constraints/mmu_top.$(1).sdc HOLD_ADDED=$(TOP_LAYOUT)/final/added_cells.txt \
  HOLD_TAKEN=$(wildcard $(TOP_LAYOUT)/patch/taken_cells.txt)

check-patch-hold:
	@mkdir -p $(PATCH_HOLD_DIR)
	@failed=0; \
	for mode in func shift; do \
	  if [ $$mode = func ]; then env $(call patch_hold_environment,func) $(call check_timer,checks/eco_patch_hold.tcl,$(PATCH_HOLD_DIR)/func.log); \
	  else env $(call patch_hold_environment,shift) $(call check_timer,checks/eco_patch_hold.tcl,$(PATCH_HOLD_DIR)/shift.log); fi; \
	  status=$$?; echo "$$mode:"; grep -h -E "^(FAIL|hold at|PATCH HOLD)" $(PATCH_HOLD_DIR)/$$mode.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^PATCH HOLD PASS" $(PATCH_HOLD_DIR)/$$mode.log; then failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "hold at the patch's ends: FAIL (see $(PATCH_HOLD_DIR))"; exit 1; fi; \
	echo "hold at the patch's ends: pass"

# the base top's final netlist with an added list that names a cell it lacks, and no parasitics
OWN_BAD_CHECKS += check-patch-hold-bad
check-patch-hold-bad:
	@mkdir -p $(PATCH_HOLD_DIR)
	@env HOLD_MODE=func HOLD_REPORT=$(PATCH_HOLD_DIR)/bad_cell.txt HOLD_NETLIST=$(BUILD)/flow/mmu_top/final/final.v \
	  HOLD_SPEF=$(BUILD)/flow/mmu_top/final/final.spef HOLD_SLICE_VIEW=$(FLAT_SLICE_VIEWS)/mmu_slice_fast.lib \
	  HOLD_SDC=constraints/mmu_top.func.sdc HOLD_ADDED=tests/cases/patch_hold_bad_added.txt \
	  $(call check_timer,checks/eco_patch_hold.tcl,$(PATCH_HOLD_DIR)/bad_cell.log); \
	$(call expected_failure,$(PATCH_HOLD_DIR)/bad_cell.log,"FAIL the added cell u_status.no_such_cell is not in the netlist",hold at the ends of a bad patch list)
	@env HOLD_MODE=func HOLD_REPORT=$(PATCH_HOLD_DIR)/bad_spef.txt HOLD_NETLIST=$(BUILD)/flow/mmu_top/final/final.v \
	  HOLD_SPEF=$(PATCH_HOLD_DIR)/absent.spef HOLD_SLICE_VIEW=$(FLAT_SLICE_VIEWS)/mmu_slice_fast.lib \
	  HOLD_SDC=constraints/mmu_top.func.sdc HOLD_ADDED=tests/cases/patch_hold_bad_added.txt \
	  $(call check_timer,checks/eco_patch_hold.tcl,$(PATCH_HOLD_DIR)/bad_spef.log); \
	$(call expected_failure,$(PATCH_HOLD_DIR)/bad_spef.log,"FAIL top parasitics at FF",hold at the ends of a patch without parasitics)
