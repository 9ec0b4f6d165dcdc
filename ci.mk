# Continuous-integration targets

include $(XLAT_ROOT)/tools/equiv.mk

CI_THREADS ?= 4
CI_MUTANTS ?= 1
SIGNOFF ?= signoff
CHECK_OPENROAD ?= $(shell command -v openroad)
CI_LOGS := $(XLAT_ROOT)/build/ci
CHECK_CASES := $(XLAT_ROOT)/build/checks$(VARIANT_SUFFIX)
PLACED_DEF := $(RESULTS)/3_place.def

CI_JOBS ?= 3
CI_MUTANT_THREADS ?= 6
CI_STEPS := design-json-check design-json-bad floorplan signoff-bench $(if $(filter 1,$(CI_MUTANTS)),signoff-mutants) place \
	check-placed check-placed-bad check-floorplan check-floorplan-bad equiv equiv-bad equiv-x-bad signoff-early \
	$(addprefix fast-,floorplan signoff-bench place check-placed check-floorplan equiv signoff-early) \
	ecn-signoff-bench ecn-released-bench ecn-bench-bad bench-repair-bad extra-bench extra-bench-bad ecn-extra-bench \
	$(addprefix compact-,floorplan place check-placed check-floorplan equiv signoff-early)

# Every step gets the same thread counts, so that the flow's input stamps match from step to step
CI_STEP_MAKE = $(MAKE) --no-print-directory FLOW_THREADS=$(CI_THREADS) EQUIV_THREADS=$(CI_THREADS) CI_THREADS=$(CI_THREADS)

.PHONY: ci ci-steps design-json design-json-check design-json-bad signoff-bench signoff-early signoff-mutants check-placed \
	check-placed-bad check-floorplan check-floorplan-bad

# Run every step, then judge
# Steps run side by side, $(CI_JOBS) at a time, each once the stage that it reads is built. A failed step
# stops none of the others, so one run reports all that is broken.
ci:
	@mkdir -p $(CI_LOGS); rm -f $(CI_LOGS)/*.verdict $(CI_LOGS)/summary.txt; ci_start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(CI_JOBS) -O ci-steps; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if [ -s $(CI_LOGS)/$$step.verdict ]; then cat $(CI_LOGS)/$$step.verdict; \
		else printf "%-4s  %-22s %5s\n" FAIL $$step "not run"; fi; \
	done > $(CI_LOGS)/summary.txt; \
	passed=$$(grep -c '^PASS' $(CI_LOGS)/summary.txt); failed=$$(grep -vc '^PASS' $(CI_LOGS)/summary.txt); \
	echo "ci: summary after $$(( $$(date +%s) - ci_start )) s, $(CI_JOBS) steps at a time, $(CI_THREADS) threads a step" \
		"($(CI_MUTANT_THREADS) for the mutants)"; \
	cat $(CI_LOGS)/summary.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Run one step into its log and write its verdict, passing or not
ci-step-%:
	@echo "ci: $* started"; start=$$(date +%s); \
	if $(CI_STEP_MAKE) $* > $(CI_LOGS)/$*.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E '^(PASS|FAIL|ERROR|SIGNOFF|equiv [a-z]+: |design_json: |signoff-check: | +(fail|error) )' $(CI_LOGS)/$*.log \
		| cut -c1-300 | sed 's/^/  /'; \
	if [ $$verdict = FAIL ]; then echo "  last lines of build/ci/$*.log:"; tail -n 25 $(CI_LOGS)/$*.log | sed 's/^/  | /'; fi; \
	printf "%-4s  %-22s %5d s\n" $$verdict $* $$seconds | tee $(CI_LOGS)/$*.verdict

# Order the steps by the stage that each reads
CI_AFTER_FLOORPLAN := signoff-bench signoff-mutants place equiv-x-bad ecn-signoff-bench ecn-released-bench
CI_AFTER_PLACE := check-placed check-placed-bad check-floorplan check-floorplan-bad equiv equiv-bad signoff-early
$(addprefix ci-step-,$(CI_AFTER_FLOORPLAN)): ci-step-floorplan
$(addprefix ci-step-,$(CI_AFTER_PLACE)): ci-step-place
$(addprefix ci-step-fast-,$(CI_AFTER_FLOORPLAN)): ci-step-fast-floorplan
$(addprefix ci-step-fast-,$(CI_AFTER_PLACE)): ci-step-fast-place
$(addprefix ci-step-compact-,$(CI_AFTER_PLACE)): ci-step-compact-place
ci-step-compact-place: ci-step-compact-floorplan
ci-steps: $(addprefix ci-step-,$(CI_STEPS))

# Write the ECN sources once before the steps that read them
# Each of these steps would otherwise write the patched copy, and two at once would clear it under each other.
$(addprefix ci-step-,ecn-signoff-bench ecn-released-bench ecn-bench-bad ecn-extra-bench compact-floorplan): ci-ecn-tree
.PHONY: ci-ecn-tree
ci-ecn-tree:
	@$(CI_STEP_MAKE) ecn-tree > $(CI_LOGS)/ecn-tree.log 2>&1 || { tail -n 20 $(CI_LOGS)/ecn-tree.log; exit 1; }

# Write the design description from the file lists and the bench runs
design-json:
	python3 scripts/design_json.py

design-json-check:
	python3 scripts/design_json.py --check

# Expect the check to reject a description that lags the lists
design-json-bad:
	@mkdir -p $(CHECK_CASES)
	python3 tests/cases/make_stale_design_json.py design.json $(CHECK_CASES)/stale_design.json
	@if python3 scripts/design_json.py --check --design $(CHECK_CASES)/stale_design.json; then \
		echo "FAIL  a stale design description passed"; exit 1; fi; \
	echo "PASS  stale design description rejected"

# Run sign-off and accept only a passing or partial verdict
# $(1) is the options, $(2) the output folder below build/signoff, $(3) the threads if not $(CI_THREADS).
define signoff_run
	@mkdir -p $(XLAT_ROOT)/build/signoff; set -o pipefail; status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(1) -j $(or $(3),$(CI_THREADS)) --out build/signoff/$(2)$(VARIANT_SUFFIX) 2>&1 \
		| tee $(XLAT_ROOT)/build/signoff/$(2)$(VARIANT_SUFFIX).log || status=$$?; \
	verdict=$$(grep -E '^SIGNOFF ' $(XLAT_ROOT)/build/signoff/$(2)$(VARIANT_SUFFIX).log | tail -n 1 | cut -d' ' -f2); \
	echo "signoff-check: $(2)$(VARIANT_SUFFIX) ended $${verdict:-with no verdict}, exit $$status"; \
	case "$$verdict" in PASS|PARTIAL) test $$status -eq 0 ;; *) exit 1 ;; esac
endef

# The sign-off configuration includes the supply feed points, which the floorplan writes
signoff-bench: $(RESULTS)/2_floorplan.odb
	$(call signoff_run,--only lock$(EQUIV_COMMA)design$(EQUIV_COMMA)bench$(EQUIV_COMMA)coverage,ci-bench)

signoff-early: $(RESULTS)/3_place.odb
	$(call signoff_run,--early $(PLACED_DEF),ci-early)

signoff-mutants: $(RESULTS)/2_floorplan.odb
	$(call signoff_run,--only mutants,ci-mutants,$(CI_MUTANT_THREADS))

# Run the register file repair's bad cases, each of which must fail its run
.PHONY: bench-repair-bad
bench-repair-bad:
	$(MAKE) --no-print-directory bench-bad BENCH_BAD_LIST=$(XLAT_ROOT)/tests/cases/bench_repair_cases.txt \
		SIM_BUILD=$(XLAT_ROOT)/build/tb_repair

# Run the added bench, which holds the runs that the locked bench has no room for, and its bad cases
# Its top builds a class derived from the locked bench's and shares every check of the locked bench.
EXTRA_BENCH = BENCH_FILES=tests/bench/extra.f BENCH_TOP=xlat_extra_tb BENCH_RUNS=test=record_queue
.PHONY: extra-bench extra-bench-bad ecn-extra-bench
extra-bench:
	$(MAKE) --no-print-directory bench bench-poppy $(EXTRA_BENCH) SIM_BUILD=$(XLAT_ROOT)/build/tb_extra

extra-bench-bad:
	$(MAKE) --no-print-directory bench-bad $(EXTRA_BENCH) SIM_BUILD=$(XLAT_ROOT)/build/tb_extra \
		BENCH_BAD_LIST=$(XLAT_ROOT)/tests/cases/extra_bench_bad_cases.txt

ecn-extra-bench: $(ECN_TREE)/files.f
	$(MAKE) --no-print-directory bench bench-poppy $(EXTRA_BENCH) SIM_ROOT=$(ECN_TREE) SIM_BUILD=$(XLAT_ROOT)/build/tb_ecn_extra

# Check the ECN ECO's lock, design and patched bench, and the released bench on the patched RTL
.PHONY: ecn-signoff-bench ecn-released-bench
ecn-signoff-bench ecn-released-bench: SIGNOFF_CONFIG = $(ECN_SIGNOFF_CONFIG)
ecn-signoff-bench: $(RESULTS)/2_floorplan.odb $(ECN_TREE)/files.f
	$(call signoff_run,--only lock$(EQUIV_COMMA)design$(EQUIV_COMMA)bench$(EQUIV_COMMA)coverage,ci-ecn-bench)

ecn-released-bench: $(RESULTS)/2_floorplan.odb $(ECN_TREE)/files.f
	$(call signoff_run,--only bench -D design_file=design_ecn_released.json,ci-ecn-released-bench)

# Check the placed layout in OpenROAD, with the flow's LEF and Liberty variables
# $(1) is the DEF, $(2) the constraints, $(3) the log's name.
define check_placed_run
	@status=0; $(ORFS_CMD) run OPENROAD_EXE=$(CHECK_OPENROAD) RUN_SCRIPT=$(XLAT_ROOT)/scripts/check_placed.tcl \
		RUN_LOG_NAME_STEM=$(3) XLAT_PLACED_DEF=$(1) XLAT_CHECK_SDC=$(2) > $(CHECK_CASES)/$(3).log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|reading|checking|  \[)|checks, ' $(CHECK_CASES)/$(3).log
endef

check-placed: $(RESULTS)/3_place.odb
	@mkdir -p $(CHECK_CASES)
	$(call check_placed_run,$(PLACED_DEF),$(FUNC_SDC),check_placed); \
	test $$status -eq 0

CHECK_PLACED_CAUGHT := sdc_matches unconstrained placement macros_in_core macros_on_grid macros_overlap \
	macro_orientation supply_pins power_grid_VDD scan_chains

# Plant a fault for each check in copies of the layout and constraints, and expect each to be caught
check-placed-bad: $(RESULTS)/3_place.odb
	@mkdir -p $(CHECK_CASES)
	python3 tests/cases/make_bad_placement.py $(PLACED_DEF) $(FUNC_SDC) $(CHECK_CASES)/bad_place.def \
		$(CHECK_CASES)/bad_func.sdc
	$(call check_placed_run,$(CHECK_CASES)/bad_place.def,$(CHECK_CASES)/bad_func.sdc,check_placed_bad); \
	if [ $$status -eq 0 ]; then echo "FAIL  the check passed a bad layout"; exit 1; fi; \
	for name in $(CHECK_PLACED_CAUGHT); do \
		grep -q "^FAIL  $$name " $(CHECK_CASES)/check_placed_bad.log || { echo "FAIL  $$name was not caught"; exit 1; }; \
	done; \
	echo "PASS  bad layout rejected (exit $$status), each of $(words $(CHECK_PLACED_CAUGHT)) faults caught"

# Check the floorplan targets on the placed layout
# The chains are those of the placement stage, or of the tree stage for a later layout.
FLOORPLAN_CHAINS ?= $(VARIANT_BUILD)/scan_chains.txt
FLOORPLAN_SETTINGS ?= flow/config.mk
check-floorplan: $(RESULTS)/3_place.odb
	@mkdir -p $(CHECK_CASES)
	@status=0; FLOORPLAN_DEF=$(PLACED_DEF) XLAT_SCAN_CHAINS=$(FLOORPLAN_CHAINS) XLAT_UTILIZATION_BAND="$(UTILIZATION_BAND)" \
		XLAT_ROOM_BAND="$(ROOM_BAND)" XLAT_FROZEN_DIE="$(FROZEN_DIE)" \
		FLOW_CONFIG="$(FLOORPLAN_SETTINGS)" $(CHECK_OPENROAD) -no_init -no_splash -exit -threads $(CI_THREADS) \
		scripts/check_floorplan.tcl > $(CHECK_CASES)/check_floorplan.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|reading|checking)|checks, ' $(CHECK_CASES)/check_floorplan.log; \
	test $$status -eq 0

BAD_FLOORPLAN_DIR := $(CHECK_CASES)/floorplan
OPENROAD = $(CHECK_OPENROAD) -threads $(CI_THREADS)
include $(XLAT_ROOT)/tests/cases/bad_floorplan.mk

check-floorplan-bad: FLOORPLAN_DEF = $(PLACED_DEF)
check-floorplan-bad: $(RESULTS)/3_place.odb check-bad-floorplan
