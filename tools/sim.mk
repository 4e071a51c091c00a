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

.PHONY: tb tb-verilator tb-poppy tb-random-start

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
