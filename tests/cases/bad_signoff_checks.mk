# Bad inputs for the own sign-off checks

BAD_SIGNOFF_DIR ?= build/flow/cases
BAD_NETLIST := $(BAD_SIGNOFF_DIR)/bad_slvt.v
BAD_REPORT := $(BAD_SIGNOFF_DIR)/bad_drop.json
MISSING := $(BAD_SIGNOFF_DIR)/missing

# Run a check that must fail, and find its FAIL line
define expect_fail
	@echo "checking $(2), which must fail"
	@python3 scripts/$(1) $(2) > $(BAD_SIGNOFF_DIR)/$(3).log 2>&1; status=$$?; cat $(BAD_SIGNOFF_DIR)/$(3).log; \
	if [ $$status -eq 0 ]; then echo "FAIL  $(1) passed $(2)"; exit 1; fi; \
	grep -q '^FAIL ' $(BAD_SIGNOFF_DIR)/$(3).log || { echo "FAIL  $(1) printed no FAIL line"; exit 1; }; \
	echo "PASS  $(1) rejected $(2) (exit $$status)"
endef

.PHONY: check-bad-signoff
check-bad-signoff:
	@test -n "$(FINAL_NETLIST)" || { echo "FAIL  FINAL_NETLIST names no final netlist"; exit 1; }
	@mkdir -p $(BAD_SIGNOFF_DIR)
	python3 tests/cases/make_bad_signoff_inputs.py $(FINAL_NETLIST) $(SIGNOFF_REPORT) $(BAD_NETLIST) $(BAD_REPORT)
	$(call expect_fail,check_slvt.py,$(BAD_NETLIST),bad_slvt)
	$(call expect_fail,check_drop.py,$(BAD_REPORT),bad_drop)
	$(call expect_fail,check_slvt.py,$(MISSING).v,missing_netlist)
	$(call expect_fail,check_drop.py,$(MISSING).json,missing_report)
