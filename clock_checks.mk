# Clock tree checks of the final layout

CLOCK_CHECK := $(XLAT_ROOT)/build/checks/clock$(VARIANT_SUFFIX)
CLOCK_CHECK_THREADS ?= 4
CLOCK_BAD_BUFFER := u_lookup_u_template_high_u_ram_clk_clock_buffer
CLOCK_BAD_MASTER := HB4xp67_ASAP7_75t_L
CLOCK_BAD_MACRO := u_lookup.u_template_high.u_ram
CLOCK_BAD_CORNERS ?= slow

.PHONY: check-clock-tree check-clock-tree-bad

# Check one DEF against the hand-off's parasitics at every corner, in both modes
# $(1) is the DEF, $(2) the run's name below build/checks/clock, $(3) the corners if not all three. The shell
# is left with status set.
define clock_tree_run
	@mkdir -p $(CLOCK_CHECK)/$(2)
	@status=0; $(ORFS_CMD) run OPENROAD_EXE=$(CHECK_OPENROAD) NUM_CORES=$(CLOCK_CHECK_THREADS) \
		RUN_SCRIPT=$(XLAT_ROOT)/scripts/check_clock_tree.tcl RUN_LOG_NAME_STEM=check_clock_tree_$(2) \
		XLAT_CHECK_DEF=$(1) XLAT_CHECK_SPEF_DIR=$(HANDOFF) XLAT_CHECK_FUNC_SDC=$(FUNC_SDC) \
		XLAT_CHECK_SHIFT_SDC=$(SHIFT_SDC) XLAT_CHECK_OUT=$(CLOCK_CHECK)/$(2) XLAT_CHECK_CORNERS='$(3)' \
		XLAT_NEAR_MACRO_BAND='$(CLOCK_NEAR_BAND)' \
		> $(CLOCK_CHECK)/$(2).log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|running|ended|macro clock|  )|checks, |sessions took' $(CLOCK_CHECK)/$(2).log
endef

check-clock-tree:
	$(call clock_tree_run,$(RESULTS)/6_final.def,final); \
	test $$status -eq 0

# Put a delay cell in place of one template's clock buffer in a copy of the layout, and expect its slew and
# arrival both to be caught at the slow corner
check-clock-tree-bad:
	@mkdir -p $(CLOCK_CHECK)
	python3 $(XLAT_ROOT)/tests/cases/make_bad_clock_def.py $(RESULTS)/6_final.def $(CLOCK_CHECK)/bad_clock.def \
		--swap $(CLOCK_BAD_BUFFER) $(CLOCK_BAD_MASTER)
	$(call clock_tree_run,$(CLOCK_CHECK)/bad_clock.def,bad,$(CLOCK_BAD_CORNERS)); \
	if [ $$status -eq 0 ]; then echo "FAIL  the check passed a bad clock tree"; exit 1; fi; \
	grep -qE '^FAIL  clock_slew_slow_func .* macro pins?, worst $(CLOCK_BAD_MACRO)/clk ' $(CLOCK_CHECK)/bad.log \
		|| { echo "FAIL  the slew at $(CLOCK_BAD_MACRO)/clk was not caught"; exit 1; }; \
	grep -qE '^FAIL  macro_clock_slow .*$(CLOCK_BAD_MACRO)/clk ' $(CLOCK_CHECK)/bad.log \
		|| { echo "FAIL  the arrival at $(CLOCK_BAD_MACRO)/clk was not caught"; exit 1; }; \
	echo "PASS  bad clock tree rejected (exit $$status), slew and arrival behind $(CLOCK_BAD_BUFFER) caught"
