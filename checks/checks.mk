.PHONY: check-floorplan-slice check-slvt-slice check-floorplan-bad

SLVT_LIMIT := 32

# the placed slice against the floorplan and scan targets
check-floorplan-slice: $(BUILD)/flow/mmu_slice/place/place.odb
	CHECK_LEVEL=mmu_slice CHECK_DEF=$(BUILD)/flow/mmu_slice/place/place.def CHECK_LIMITS=signoff/mmu_slice.limits.toml \
	  openroad -no_init -exit checks/floorplan_targets.tcl > $(BUILD)/flow/mmu_slice/place/floorplan_targets.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|utilization|chains|floorplan targets)" $(BUILD)/flow/mmu_slice/place/floorplan_targets.log; exit $$status

# SLVT cells in at most 32% of the instances, after synthesis and after placement
check-slvt-slice: $(BUILD)/flow/mmu_slice/place/place.odb
	python3 checks/slvt_share.py --limit $(SLVT_LIMIT) $(BUILD)/flow/mmu_slice/synth/netlist.v
	python3 checks/slvt_share.py --limit $(SLVT_LIMIT) $(BUILD)/flow/mmu_slice/place/place.v

# the same check must fail on a floorplan with a rotated SRAM, a pin on the wrong edge and no chains
check-floorplan-bad:
	@mkdir -p $(BUILD)/checks
	CHECK_LEVEL=mmu_slice CHECK_DEF=tests/cases/bad_slice_floorplan.def CHECK_LIMITS=signoff/mmu_slice.limits.toml \
	  openroad -no_init -exit checks/floorplan_targets.tcl > $(BUILD)/checks/bad_floorplan.log 2>&1; \
	  status=$$?; grep -E "^FAIL" $(BUILD)/checks/bad_floorplan.log; \
	  if [ $$status -eq 0 ]; then echo "the check passed a bad floorplan"; exit 1; fi; \
	  for fault in "orientation R270" "off their edge" "above M6" "chain 0 from scan_in"; do \
	    grep -q "$$fault" $(BUILD)/checks/bad_floorplan.log || { echo "the check missed: $$fault"; exit 1; }; \
	  done; echo "the check failed on the bad floorplan, as expected"
