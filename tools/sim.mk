# Simulation targets

SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM_BUILD ?= $(SIM_ROOT)/build/tb
SIM_LOGS := $(SIM_BUILD)/logs
SIM_THREADS ?= 2
SIM_PERIOD_NS ?= 1.0
BENCH_FILES ?= tb/bench.f
BENCH_LIST := $(SIM_ROOT)/$(BENCH_FILES)
BENCH_TOP := xlat_tb
BENCH_RUNS ?= test=workload test=exceptions test=formats test=random,seed=1 test=random,seed=2 test=tables \
	test=reset_clk test=reset_apb test=reset_both test=registers test=packet_limit
RESET_RUNS ?= test=reset_clk test=reset_apb test=reset_both
RANDOM_START_SEEDS ?= 1 2 3
VERILATOR ?= verilator
POPPY ?= poppy
SIM_COMMA := ,

BENCH_SOURCES = $(BENCH_LIST) $(wildcard $(SIM_ROOT)/rtl/*.sv $(SIM_ROOT)/rtl/files.f $(SIM_ROOT)/tb/*.sv \
	$(SIM_ROOT)/tb/models/*.sv $(SIM_ROOT)/model/*.sv $(SIM_ROOT)/tests/cases/*.sv $(SIM_ROOT)/tests/bench/*)
BENCH_BINARY := $(SIM_BUILD)/verilator/V$(BENCH_TOP)

# Run each run of a list, log it and judge it by its last line
# The arguments are a label, a shell function, its definition and the runs. The simulation report
# lines that the simulator prints after $finish start with '- ' and are skipped.
define sim_judge
	@mkdir -p $(SIM_LOGS); failed=""; total_start=$$(date +%s.%N); \
	$(3); \
	for run in $(4); do \
		log=$(SIM_LOGS)/$(1)-$$run.log; start=$$(date +%s.%N); \
		echo "$(1): $$run"; \
		$(2) $$run > $$log 2>&1; status=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if [ $$status -eq 0 ] && ! grep -q "BENCH FAIL" $$log && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
			printf "  pass in %.1f s %s\n" $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
		else \
			printf "  FAIL in %.1f s (exit %d): %s\n" $$seconds $$status "$$(grep -m1 -E 'ERROR|BENCH FAIL|Error' $$log)"; \
			failed="$$failed $$run"; \
		fi; \
	done; \
	printf "$(1): all runs in %.1f s\n" $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	if [ -n "$$failed" ]; then echo "$(1): failed:$$failed"; exit 1; fi; \
	echo "$(1): every run ended with BENCH PASS"
endef

# Clock periods and seeds of the period probe
# Every run at each period, the random run at 20 seeds at two periods, and every run at ten seeds at those
# two periods, since gate simulation draws the bench's random numbers afresh.
PROBE_PERIODS ?= 0.8 0.832 0.834 0.9 1.0 1.1 1.25
PROBE_SEED_PERIODS ?= 1.0 0.832
PROBE_RANDOM_SEEDS ?= $(shell seq 1 20)
PROBE_SEEDS ?= $(shell seq 1 10)
PROBE_PERIOD_RUNS = $(foreach period,$(PROBE_PERIODS),$(addprefix $(period):,$(BENCH_RUNS)))
PROBE_SEED_RUNS = $(foreach period,$(PROBE_SEED_PERIODS),$(foreach seed,$(PROBE_RANDOM_SEEDS),$(period):test=random$(SIM_COMMA)seed=$(seed))) \
	$(foreach period,$(PROBE_SEED_PERIODS),$(foreach seed,$(PROBE_SEEDS),$(foreach run,$(filter-out test=random%,$(BENCH_RUNS)),$(period):$(run)$(SIM_COMMA)seed=$(seed))))
PROBE_RUNS = $(PROBE_PERIOD_RUNS) $(filter-out $(PROBE_PERIOD_RUNS),$(PROBE_SEED_RUNS))
BENCH_BAD_LIST := $(SIM_ROOT)/tests/cases/bench_bad_cases.txt

.PHONY: bench bench-poppy bench-random-start bench-build bench-periods bench-bad

# Build the bench in Verilator
$(BENCH_BINARY): $(BENCH_SOURCES)
	@mkdir -p $(SIM_BUILD)
	cd $(SIM_ROOT) && $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--top-module $(BENCH_TOP) -f $(BENCH_LIST) -Mdir $(SIM_BUILD)/verilator -j $(SIM_THREADS) \
		--build-jobs $(SIM_THREADS) > $(SIM_BUILD)/verilator.log 2>&1 || { tail -n 30 $(SIM_BUILD)/verilator.log; exit 1; }

bench-build: $(BENCH_BINARY)

# Run every bench run in Verilator
bench: $(BENCH_BINARY)
	$(call sim_judge,verilator,verilator_run,verilator_run() { cd $(SIM_ROOT) && $(BENCH_BINARY) $$(echo +$$1 | sed 's/$(SIM_COMMA)/ +/g') +period_ns=$(SIM_PERIOD_NS); },$(BENCH_RUNS))

# Run every bench run in the four-state simulator
bench-poppy:
	$(call sim_judge,poppy,poppy_run,poppy_run() { cd $(SIM_ROOT) && $(POPPY) sim -f $(BENCH_LIST) --top $(BENCH_TOP) --timescale 1ns/1ps --seed 1 --threads $(SIM_THREADS) $$(echo +$$1 | sed 's/$(SIM_COMMA)/ +/g') +period_ns=$(SIM_PERIOD_NS); },$(BENCH_RUNS))

# Run the reset runs from random two-state starts of the design
# The design's assertions stay on. Each waits for a flag of its module that the first reset of its
# domain sets. The flag is a bit with a start value, which the random start leaves at 0 and draws
# only for four-state variables, so no check reads the random state before the reset clears it.
# The random start covers the design's state alone. scan_en and scan_mode stay low, as functional
# operation requires, and scan_in carries noise only in the reset_both run.
bench-random-start:
	$(call sim_judge,random-start,random_start_run,random_start_run() { seed=$${1%%:*}; run=$${1#*:}; cd $(SIM_ROOT) && $(POPPY) sim -f $(BENCH_LIST) --top $(BENCH_TOP) --timescale 1ns/1ps --seed $$seed --threads $(SIM_THREADS) --two-state=random:$$seed --two-state-module xlat $$(echo +$$run | sed 's/$(SIM_COMMA)/ +/g') +seed=$$seed +period_ns=$(SIM_PERIOD_NS); },$(foreach seed,$(RANDOM_START_SEEDS),$(addprefix $(seed):,$(RESET_RUNS))))

# Run the period probe in both simulators
bench-periods: $(BENCH_BINARY)
	$(call sim_judge,periods-verilator,period_run,period_run() { period=$${1%%:*}; run=$${1#*:}; cd $(SIM_ROOT) && $(BENCH_BINARY) $$(echo +$$run | sed 's/$(SIM_COMMA)/ +/g') +period_ns=$$period; },$(PROBE_RUNS))
	$(call sim_judge,periods-poppy,period_run,period_run() { period=$${1%%:*}; run=$${1#*:}; cd $(SIM_ROOT) && $(POPPY) sim -f $(BENCH_LIST) --top $(BENCH_TOP) --timescale 1ns/1ps --seed 1 --threads $(SIM_THREADS) $$(echo +$$run | sed 's/$(SIM_COMMA)/ +/g') +period_ns=$$period; },$(PROBE_RUNS))

# Run each bad case of the bench on a patched copy and require its run to fail with its message
# Each line of the list names a patch in tests/cases, a run and the text that the failure must hold.
bench-bad:
	@failed=""; \
	while read -r name run message; do \
		case "$$name" in ""|"#"*) continue;; esac; \
		copy=$(SIM_BUILD)/bad/$$name; rm -rf $$copy; mkdir -p $$copy; \
		cp -r $(SIM_ROOT)/rtl $(SIM_ROOT)/tb $(SIM_ROOT)/model $(SIM_ROOT)/tests $$copy/; \
		echo "bench-bad: $$name, run $$run"; \
		if ! patch -s -d $$copy -p1 < $(SIM_ROOT)/tests/cases/$$name.patch; then \
			echo "  FAIL: $$name.patch does not apply"; failed="$$failed $$name"; continue; fi; \
		if ! (cd $$copy && $(POPPY) sim -f $(BENCH_FILES) --top $(BENCH_TOP) --timescale 1ns/1ps --seed 1 --threads $(SIM_THREADS) \
			$$(echo +$$run | sed 's/$(SIM_COMMA)/ +/g') +period_ns=$(SIM_PERIOD_NS)) > $$copy/run.log 2>&1 && \
			grep -q "BENCH FAIL" $$copy/run.log && grep -qF "$$message" $$copy/run.log; then \
			echo "  fails as it must: $$(grep -m1 -F "$$message" $$copy/run.log | cut -c1-160)"; \
		else \
			echo "  FAIL: the run did not fail with \"$$message\" (build/tb/bad/$$name/run.log)"; failed="$$failed $$name"; \
		fi; \
	done < $(BENCH_BAD_LIST); \
	if [ -n "$$failed" ]; then echo "bench-bad: not caught:$$failed"; exit 1; fi; \
	echo "bench-bad: every bad case failed as it must"
