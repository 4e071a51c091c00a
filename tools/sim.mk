# top-level testbench: Verilator as the sign-off runs it, and poppy in four states and from random start states
TB_DIR = $(BUILD)/tb
TB_THREADS ?= 2
TB_PERIOD_NS ?= 0.938
TB_START_SEEDS ?= 1 2
TB_RUNS ?= test=workload test=random,seed=1 test=random,seed=2 test=random,seed=3 test=resets,seed=8 \
  test=shootdown test=ecc test=pmt_full test=fill_race test=shared_tables test=ordering test=replacement
TB_SOURCES = tb/files.f $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)
POPPY_SIM = poppy sim -f tb/files.f --top mmu_tb --timescale 1ns/1ps --threads $(TB_THREADS) \
  --build-threads $(TB_THREADS) --cache $(TB_DIR)/poppy/cache --seed 1

# a run passes when its last line is BENCH PASS and it printed no failure or simulator error
define tb_verdict
last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$$' $$log | tail -n 1); \
if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '^ERROR' $$log; then \
  echo "pass  $$name"; passed=$$((passed + 1)); \
else \
  echo "FAIL  $$name: $$(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e '^ERROR' $$log || echo "$$last")"; failed=$$((failed + 1)); \
fi
endef

.PHONY: tb tb-verilator tb-poppy tb-four-state tb-random-start

tb: tb-verilator tb-poppy tb-random-start

$(TB_DIR)/verilator/bench: $(TB_SOURCES) tools/sim.mk
	rm -rf $(TB_DIR)/verilator
	mkdir -p $(TB_DIR)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
	  --x-assign unique --top-module mmu_tb -f tb/files.f --Mdir $(TB_DIR)/verilator/obj -o ../bench \
	  -j $(TB_THREADS) -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0" \
	  > $(TB_DIR)/verilator/build.log 2>&1 || { grep -m 10 '%Error' $(TB_DIR)/verilator/build.log; exit 1; }

tb-verilator: $(TB_DIR)/verilator/bench
	@passed=0; failed=0; \
	for name in $(TB_RUNS); do \
	  log=$(TB_DIR)/verilator/$$name.log; \
	  $(TB_DIR)/verilator/bench +verilator+seed+1 $$(echo "+$$name" | sed 's/,/ +/g') +period_ns=$(TB_PERIOD_NS) \
	    > $$log 2>&1; \
	  $(tb_verdict); \
	  grep -h '^- Verilator: cpu' $$log | sed 's/^/      /'; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# the tool-neutral name that CI calls
tb-four-state: tb-poppy

tb-poppy: $(TB_SOURCES) tools/sim.mk
	@mkdir -p $(TB_DIR)/poppy
	@passed=0; failed=0; \
	for name in $(TB_RUNS); do \
	  log=$(TB_DIR)/poppy/$$name.log; \
	  $(POPPY_SIM) $$(echo "+$$name" | sed 's/,/ +/g') +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  $(tb_verdict); \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# every register of the design starts from random values, the bench's own variables from their initial values
tb-random-start: $(TB_SOURCES) tools/sim.mk
	@mkdir -p $(TB_DIR)/random_start
	@passed=0; failed=0; \
	for start in $(TB_START_SEEDS); do \
	  for name in $(TB_RUNS); do \
	    log=$(TB_DIR)/random_start/$$name.start$$start.log; \
	    $(POPPY_SIM) --two-state=random:$$start --two-state-module mmu_top $$(echo "+$$name" | sed 's/,/ +/g') \
	      +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	    name="$$name from start $$start"; \
	    $(tb_verdict); \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# the slice's lookup checks, given a fill in the cycle after a scan read; TB_CASE_RTL can name a copy of rtl/
TB_CASE_RTL ?= rtl
TB_CASE_DIR = $(TB_DIR)/cases
TB_CASE_LOG = $(TB_CASE_DIR)/lookup_fill_during_scan.log
TB_CASE_SOURCES = $(addprefix $(TB_CASE_RTL)/,mmu_pkg.sv mmu_secded_pkg.sv mmu_sram_256x34.sv mmu_slice_lookup.sv) \
  tb/models/fakeram7_256x34.sv tb/slice_checks.sv tests/cases/lookup_fill_during_scan_tb.sv

.PHONY: tb-checks-bad

tb-checks-bad:
	@mkdir -p $(TB_CASE_DIR)
	@poppy sim --top lookup_fill_during_scan_tb --timescale 1ns/1ps --threads $(TB_THREADS) --build-threads $(TB_THREADS) \
	  --cache $(TB_CASE_DIR)/cache $(TB_CASE_SOURCES) > $(TB_CASE_LOG) 2>&1; \
	status=$$?; grep -h -e '^ERROR' -e '^LOOKUP CASE END' $(TB_CASE_LOG) | sort | uniq -c; \
	if [ $$status -eq 0 ]; then echo "the lookup checks passed a fill during a scan"; exit 1; fi; \
	for line in "queued while a scan write is pending" "queued while the slice scans" "^LOOKUP CASE END"; do \
	  grep -q -e "$$line" $(TB_CASE_LOG) || { echo "the lookup checks missed '$$line', see $(TB_CASE_LOG)"; exit 1; }; \
	done; \
	if grep -q "taken while a scan write is pending" $(TB_CASE_LOG); then \
	  echo "the lookup in $(TB_CASE_RTL) took a way write beside a pending scan write"; exit 1; \
	fi; \
	echo "lookup checks on a fill during a scan: failed as expected"

# the ECO's bench on the patched copy that eco-source makes: the runs of TB_RUNS, the base ECO's test and the ECO's
# own, in Verilator as sign-off runs them and in poppy, and the workload's figures against those of the unpatched design
ECO_TB_RUNS = $(TB_RUNS) $(if $(ECO_BASE),test=$(ECO_BASE)) test=$(ECO)
ECO_POPPY_SIM = poppy sim -f tb/files.f --top mmu_tb --timescale 1ns/1ps --threads $(TB_THREADS) \
  --build-threads $(TB_THREADS) --seed 1

.PHONY: eco-tb eco-tb-verilator eco-tb-poppy eco-tb-bad

eco-tb: eco-tb-verilator eco-tb-poppy
	@out=$(abspath $(ECO_BUILD))/tb; mkdir -p $$out/base; \
	$(ECO_POPPY_SIM) --cache $$out/base/cache +test=workload +period_ns=$(TB_PERIOD_NS) \
	  > $$out/base/test=workload.log 2>&1; \
	grep '^FIGURE' $$out/base/test=workload.log > $$out/base/figures.txt; \
	[ -s $$out/base/figures.txt ] || { echo "the unpatched design's workload run printed no figures"; exit 1; }; \
	for simulator in verilator poppy; do \
	  grep '^FIGURE' $$out/$$simulator/test=workload.log > $$out/$$simulator/figures.txt; \
	  if ! cmp -s $$out/base/figures.txt $$out/$$simulator/figures.txt; then \
	    echo "workload figures in $$simulator differ from the unpatched design's:"; \
	    diff $$out/base/figures.txt $$out/$$simulator/figures.txt; exit 1; \
	  fi; \
	done; \
	echo "workload figures equal to the unpatched design's:"; sed 's/^FIGURE /  /' $$out/base/figures.txt

eco-tb-verilator: eco-source
	@out=$(abspath $(ECO_BUILD))/tb/verilator; mkdir -p $$out; \
	sum=$$(cd $(ECO_SOURCE) && cat tb/files.f $$(cat tb/files.f) | sha256sum | cut -d' ' -f1); \
	if [ ! -x $$out/bench ] || [ "$$sum" != "$$(cat $$out/sources.sha256 2>/dev/null)" ] \
	    || [ tools/sim.mk -nt $$out/bench ]; then \
	  rm -rf $$out/obj $$out/bench; \
	  (cd $(ECO_SOURCE) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --x-initial unique --x-assign unique --top-module mmu_tb -f tb/files.f --Mdir $$out/obj -o ../bench \
	    -j $(TB_THREADS) -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0") > $$out/build.log 2>&1 \
	    || { grep -m 10 '%Error' $$out/build.log; exit 1; }; \
	  echo $$sum > $$out/sources.sha256; \
	fi; \
	passed=0; failed=0; \
	for name in $(ECO_TB_RUNS); do \
	  log=$$out/$$name.log; \
	  $$out/bench +verilator+seed+1 $$(echo "+$$name" | sed 's/,/ +/g') +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  $(tb_verdict); \
	  grep -h '^- Verilator: cpu' $$log | sed 's/^/      /'; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

eco-tb-poppy: eco-source
	@out=$(abspath $(ECO_BUILD))/tb/poppy; mkdir -p $$out; \
	passed=0; failed=0; \
	for name in $(ECO_TB_RUNS); do \
	  log=$$out/$$name.log; \
	  (cd $(ECO_SOURCE) && $(ECO_POPPY_SIM) --cache $$out/cache $$(echo "+$$name" | sed 's/,/ +/g') \
	    +period_ns=$(TB_PERIOD_NS)) > $$log 2>&1; \
	  $(tb_verdict); \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# the bench patch alone on the unpatched design, which for an ECO with a base is the base ECO's patched copy: the
# ECO's test must fail there, and with its own lines
ECO_TB_BAD_DIR = $(BUILD)/eco/bench_unpatched$(if $(ECO_BASE),_$(ECO))
ECO_TB_BAD_LINES_fault_count = 'a write to a read-only page from slice 0: FAULT_COUNT reads 0, expected 1' \
  'FAULT_COUNT reads 0 with rvalid raised at edge'
ECO_TB_BAD_LINES_unmapped_slverr = 'ID in the first cycle after reset: register 000 reads 4b4d0001, expected 4b4d0002' \
  'control read of 04c: OKAY, expected SLVERR' \
  'the B of a write to 04c at bready, with a write to 00c held behind it: OKAY, expected SLVERR' \
  'a read of 04c made at one edge with a write to 024: OKAY, expected SLVERR' \
  'a write to 04c in the first cycle after a control reset: OKAY, expected SLVERR'
ECO_TB_BAD_LINES = $(ECO_TB_BAD_LINES_$(ECO))

eco-tb-bad:
	@dir=$(abspath $(ECO_TB_BAD_DIR)); rm -rf $$dir/rtl $$dir/doc $$dir/tb; mkdir -p $$dir; \
	cp -a rtl doc tb $$dir/; \
	for patch in $(ECO_BASE_PATCHES) eco/$(ECO)/bench.patch; do \
	  patch -p1 -s -N -d $$dir < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done; \
	log=$$dir/test=$(ECO).log; \
	(cd $$dir && $(ECO_POPPY_SIM) --cache $$dir/cache +test=$(ECO) +period_ns=$(TB_PERIOD_NS)) > $$log 2>&1; \
	last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$$' $$log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^ERROR' $$log; then \
	  echo "+test=$(ECO) passed on the unpatched design, see $$log"; exit 1; \
	fi; \
	for line in $(ECO_TB_BAD_LINES); do \
	  grep -q -F -e "$$line" $$log \
	    || { echo "+test=$(ECO) on the unpatched design missed '$$line', see $$log"; exit 1; }; \
	done; \
	grep -m 2 '^ERROR' $$log | sed 's/^/  /'; \
	echo "+test=$(ECO) on the unpatched design: failed as expected"

# the patched bench's workload run in poppy, whose figures the ECO's targets check reads; the tool-neutral name that
# the ECO's own checks call
ECO_BENCH_WORKLOAD_LOG = $(ECO_BUILD)/tb/poppy/test=workload.log
.PHONY: eco-bench-workload
eco-bench-workload:
	@$(MAKE) --no-print-directory eco-tb-poppy ECO_TB_RUNS=test=workload
