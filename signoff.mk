# Scan shift and reset checks

SIGNOFF_SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(SIGNOFF_SIM_ROOT)/tools/signoff_sim.mk

SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_CHAINS ?= $(XLAT_BUILD)/scan_chains.txt
SCAN_BUILD := $(SIGNOFF_SIM_ROOT)/build/scan
SCAN_BENCH := $(SIGNOFF_SIM_ROOT)/tb/scan/xlat_scan_tb.sv
SCAN_BAD_CHAIN := 3
SIM_MODELS := $(SIGNOFF_SIM_ROOT)/tb/models
SCAN_MODELS := $(SIM_MODELS)/xlat_model_faults_pkg.sv \
	$(addprefix $(SIM_MODELS)/,fakeram7_256x34.sv fakeram_256x128.sv fakeram7_64x256.sv fakeregfile_64x64.sv)

XCHECK_BUILD := $(SIGNOFF_SIM_ROOT)/build/xcheck
XCHECK_BENCH := $(SIGNOFF_SIM_ROOT)/tb/reset/xlat_xcheck_tb.sv
XCHECK_MODELS := $(SIM_MODELS)/xlat_model_faults_pkg.sv \
	$(filter-out %/xlat_model_faults_pkg.sv,$(wildcard $(SIM_MODELS)/*.sv))
XCHECK_PATCH := $(SIGNOFF_SIM_ROOT)/tests/cases/xcheck_no_tvalid_reset.patch

.PHONY: scan-sim scan-sim-bad xcheck xcheck-bad


# Run a simulation with its lines shown as they come, and time it
# $(1) is the command, $(2) the log. The shell is left with status and seconds set.
define sim_timed
	start=$$(date +%s.%N); \
	$(1) 2>&1 | tee $(2); status=$${PIPESTATUS[0]}; \
	seconds=$$(printf %.1f $$(echo "$$(date +%s.%N) - $$start" | bc))
endef

# Judge a run that must pass
# $(1) is the target, $(2) the log and $(3) its pass line.
define expect_pass
	if [ $$status -eq 0 ] && grep -q '^$(3)' $(2) && ! grep -q '^ERROR' $(2); then \
		echo "PASS  $(1) in $$seconds s"; \
	elif [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
		echo "FAIL  $(1) timed out after $$seconds s"; exit 1; \
	else \
		echo "FAIL  $(1) in $$seconds s (exit $$status), log in $(2)"; exit 1; \
	fi
endef

# Judge a run that must fail, and fail for the planted fault
# $(1) is the case, $(2) the log and $(3) the lines that the fault must bring.
define expect_fail
	missing=""; for line in $(3); do grep -q "$$line" $(2) || missing="$$missing '$$line'"; done; \
	if [ $$status -eq 0 ]; then \
		echo "FAIL  $(1) passed"; exit 1; \
	elif [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
		echo "FAIL  $(1) timed out after $$seconds s"; exit 1; \
	elif [ -n "$$missing" ]; then \
		echo "FAIL  $(1) failed (exit $$status) without$$missing, log in $(2)"; exit 1; \
	fi; \
	echo "PASS  $(1) rejected in $$seconds s (exit $$status)"
endef

# Check that the inputs of the scan run are there
scan_inputs = for file in $(1) $(SCAN_CHAINS); do \
		[ -s $$file ] || { echo "FAIL  $@: $$file is missing or empty"; exit 1; }; \
	done

# Shift a pattern through every chain of the final netlist
scan-sim:
	@$(call scan_inputs,$(SCAN_NETLIST))
	$(call scan_cell_list,$(SCAN_BUILD)/cells,$(SCAN_BUILD)/cells.f)
	@{ cat $(SCAN_BUILD)/cells.f; echo $(SCAN_MODELS) $(SCAN_NETLIST) $(SCAN_BENCH) | tr ' ' '\n'; } > $(SCAN_BUILD)/scan.f
	@echo "scan-sim: $(SCAN_NETLIST)"
	@$(call sim_timed,$(call scan_sim_cmd,$(SCAN_BUILD)/scan.f,$(SCAN_CHAINS)),$(SCAN_BUILD)/scan.log); \
	$(call expect_pass,scan-sim,$(SCAN_BUILD)/scan.log,SCAN PASS)

# Break one chain in copies of the netlist, by a swap and by a cut, and expect each to be caught
scan-sim-bad:
	@$(call scan_inputs,$(SCAN_NETLIST))
	$(call scan_cell_list,$(SCAN_BUILD)/cells,$(SCAN_BUILD)/cells.f)
	@for mode in swap cut; do \
		python3 $(SIGNOFF_SIM_ROOT)/tests/cases/make_bad_scan_netlist.py $(SCAN_NETLIST) $(SCAN_CHAINS) \
			$(SCAN_BUILD)/bad_$$mode.v --chain $(SCAN_BAD_CHAIN) --mode $$mode \
			|| { echo "FAIL  scan-sim-bad $$mode: no broken netlist was written"; exit 1; }; \
		{ cat $(SCAN_BUILD)/cells.f; echo $(SCAN_MODELS) $(SCAN_BUILD)/bad_$$mode.v $(SCAN_BENCH) | tr ' ' '\n'; } \
			> $(SCAN_BUILD)/bad_$$mode.f; \
		$(call sim_timed,$(call scan_sim_cmd,$(SCAN_BUILD)/bad_$$mode.f,$(SCAN_CHAINS)),$(SCAN_BUILD)/bad_$$mode.log); \
		$(call expect_fail,scan-sim-bad $$mode,$(SCAN_BUILD)/bad_$$mode.log,'SCAN FAIL: 1 of 8' 'chain $(SCAN_BAD_CHAIN) failed'); \
	done

# Check the control outputs of the RTL for X after both resets
xcheck:
	@mkdir -p $(XCHECK_BUILD)
	@echo "xcheck: $(SIGNOFF_SIM_ROOT)/rtl/files.f"
	@cd $(SIGNOFF_SIM_ROOT) && $(call sim_timed,$(call xcheck_sim_cmd,rtl/files.f),$(XCHECK_BUILD)/xcheck.log); \
	$(call expect_pass,xcheck,$(XCHECK_BUILD)/xcheck.log,XCHECK PASS)

# Take the reset off the egress valid in a copy of the RTL, and expect it to be caught
xcheck-bad:
	@rm -rf $(XCHECK_BUILD)/bad; mkdir -p $(XCHECK_BUILD)/bad
	@cp -r $(SIGNOFF_SIM_ROOT)/rtl $(XCHECK_BUILD)/bad/rtl
	@patch -d $(XCHECK_BUILD)/bad -p1 < $(XCHECK_PATCH) || { echo "FAIL  xcheck-bad: $(XCHECK_PATCH) did not apply"; exit 1; }
	@sed 's|^rtl/|$(XCHECK_BUILD)/bad/rtl/|' $(SIGNOFF_SIM_ROOT)/rtl/files.f > $(XCHECK_BUILD)/bad/files.f
	@cd $(SIGNOFF_SIM_ROOT) && $(call sim_timed,$(call xcheck_sim_cmd,$(XCHECK_BUILD)/bad/files.f),$(XCHECK_BUILD)/bad.log); \
	$(call expect_fail,xcheck-bad,$(XCHECK_BUILD)/bad.log,'XCHECK FAIL' 'm_axis_tvalid is unknown')

# Whole sign-off
# Every step runs, and the target fails at the end if any failed. SIGNOFF_OPTIONS=--record renews runs/signoff.csv.
SIGNOFF_THREADS ?= 4
SIGNOFF_OPTIONS ?=
SIGNOFF_STEPS := eco handoff signoff-run check-slvt check-drop check-floorplan-final scan-sim xcheck \
	test-signoff-checks scan-sim-bad xcheck-bad
SIGNOFF_LOGS := $(SIGNOFF_SIM_ROOT)/build/signoff-steps

.PHONY: signoff signoff-run check-floorplan-final

signoff:
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/summary.txt; passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
		echo "signoff: $$step"; start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; then verdict=PASS; passed=$$((passed + 1)); \
		else verdict=FAIL; failed=$$((failed + 1)); tail -n 20 $(SIGNOFF_LOGS)/$$step.log | sed 's/^/  | /'; fi; \
		printf "%-4s  %-24s %5d s\n" $$verdict $$step $$(( $$(date +%s) - start )) | tee -a $(SIGNOFF_LOGS)/summary.txt; \
	done; \
	cat $(SIGNOFF_LOGS)/summary.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Run the sign-off command on the final layout
# An open verdict passes here only when every failing item is on signoff/pending.
signoff-run: eco
	@mkdir -p $(SIGNOFF_SIM_ROOT)/build/signoff; set -o pipefail; \
	signoff run signoff/xlat.toml --out build/signoff/full -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS) 2>&1 \
		| tee $(SIGNOFF_SIM_ROOT)/build/signoff/full.log

# Hold the final layout to the floorplan targets
check-floorplan-final: eco
	$(MAKE) --no-print-directory check-floorplan PLACED_DEF=$(RESULTS)/6_final.def
