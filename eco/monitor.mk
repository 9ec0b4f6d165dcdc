# Metal-only ECO: M8 opening for the process monitor

MONITOR_RESULTS := $(XLAT_BUILD)/results/asap7/xlat/monitor
MONITOR_SCRIPT := $(XLAT_ROOT)/eco/monitor_window.tcl
MONITOR_SIGNOFF := build/signoff/monitor
MONITOR_HANDOFF := $(XLAT_BUILD)/handoff_monitor
MONITOR_CHECK := $(XLAT_ROOT)/build/monitor_check

.PHONY: monitor signoff-run-monitor check-drop-monitor check-floorplan-monitor compare-drop-monitor handoff-monitor \
	check-handoff-monitor check-monitor-window check-monitor-window-bad

# Cut the straps on a copy of the released layout
# The start is the released final layout after its timing ECO, so the stamp follows that layout's content. The
# released DEF and GDS are summed before the cut, and the check below compares them again after sign-off. The
# picture shows the keep-out on M8 and M9 before and after.
$(eval $(call input_stamp,monitor,$(RESULTS)/6_eco.txt,$(RESULTS)/6_final.def $(MONITOR_SCRIPT) $(XLAT_ROOT)/eco/monitor.mk,monitor))

$(MONITOR_RESULTS)/6_final.gds: $(STAMPS)/monitor.sha
	$(call stage_start,monitor)
	rm -rf $(MONITOR_RESULTS)
	mkdir -p $(MONITOR_RESULTS)
	cd $(RESULTS) && sha256sum 6_final.def 6_final.gds > $(MONITOR_RESULTS)/released.sha256
	$(call PNR_RUN,$(MONITOR_SCRIPT),6_monitor_window) FLOW_VARIANT=monitor XLAT_ECO_START=$(RESULTS)/6_final.odb
	cp $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc $(MONITOR_RESULTS)/
	$(ORFS_CMD) do-gds FLOW_VARIANT=monitor
	$(CHECK_PYTHON) $(XLAT_ROOT)/eco/monitor_picture.py --layout released=$(RESULTS)/6_final.gds \
		--layout eco=$(MONITOR_RESULTS)/6_final.gds --tech $(MONITOR_TECH) --box keep-out=$(MONITOR_KEEPOUT) \
		--box footprint=$(MONITOR_FOOTPRINT) --box clear=$(MONITOR_CLEAR_M8) -o $(REPORTS)/monitor_window.png
	$(call stage_end,monitor)

monitor: $(MONITOR_RESULTS)/6_final.gds

# Run the sign-off command on the cut layout
signoff-run-monitor: $(MONITOR_RESULTS)/6_final.gds
	@mkdir -p $(XLAT_ROOT)/build/signoff; set -o pipefail; \
	signoff run signoff/xlat_monitor.toml --out $(MONITOR_SIGNOFF) -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS) 2>&1 \
		| tee $(XLAT_ROOT)/$(MONITOR_SIGNOFF).log

# Judge the cut layout's drop at 1.25 times the workload, and hold it to the floorplan targets
check-drop-monitor:
	$(MAKE) --no-print-directory check-drop SIGNOFF_REPORT=$(XLAT_ROOT)/$(MONITOR_SIGNOFF)/report.json

check-floorplan-monitor:
	$(MAKE) --no-print-directory check-floorplan PLACED_DEF=$(MONITOR_RESULTS)/6_final.def FLOORPLAN_CHAINS=$(SCAN_CHAINS)

# Compare the drop of each rail with the released layout's
compare-drop-monitor:
	$(CHECK_PYTHON) $(XLAT_ROOT)/eco/compare_drop.py --before $(XLAT_ROOT)/build/signoff/full/ir \
		--after $(XLAT_ROOT)/$(MONITOR_SIGNOFF)/ir --keepout $(MONITOR_KEEPOUT) --out $(REPORTS)/monitor_drop.txt

# Write and read back the views of the cut layout
handoff-monitor check-handoff-monitor: %-monitor:
	$(MAKE) --no-print-directory $* HANDOFF_VARIANT=monitor SIGNOFF_DIR=$(XLAT_ROOT)/$(MONITOR_SIGNOFF)

# Hold the opening to the areas stated in the integration notes
# The top's metal is placed with the block on its row grid, 0.27 um high, so it can land up to 0.135 um off the
# offsets of the placement table. Each clear area keeps 1.0 um of wide-metal spacing plus that snap from the
# block's metal, measured square at the corners.
MONITOR_KEEPOUT := 162.5,62.5,187.5,87.5
MONITOR_FOOTPRINT := 165,65,185,85
MONITOR_CLEAR_M8 := 166.135,72.635,183.865,77.365
MONITOR_CLEAR_M9 := 165,65.135,185,84.865
MONITOR_CLEARANCE := 1.135
MONITOR_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Run the opening check on one layout, abstract and list of released sums
# $(1) is the GDS, $(2) the LEF and $(3) the list.
monitor_window_check = $(CHECK_PYTHON) $(XLAT_ROOT)/scripts/check_monitor_window.py --gds $(1) --lef $(2) \
	--tech $(MONITOR_TECH) --keepout $(MONITOR_KEEPOUT) --footprint $(MONITOR_FOOTPRINT) \
	--clear M8=$(MONITOR_CLEAR_M8) --clear M9=$(MONITOR_CLEAR_M9) --clearance $(MONITOR_CLEARANCE) \
	--released-sums $(3) --released-dir $(RESULTS)

check-monitor-window:
	$(call monitor_window_check,$(MONITOR_HANDOFF)/xlat.gds,$(MONITOR_HANDOFF)/xlat.lef,$(MONITOR_RESULTS)/released.sha256)

# Judge the released layout, a cut that stops short of the stated area, and a changed released file
# Each must fail on its own item.
MONITOR_SHORT_CUT := 0.9

check-monitor-window-bad:
	@rm -rf $(MONITOR_CHECK); mkdir -p $(MONITOR_CHECK)
	@$(call monitor_window_check,$(HANDOFF)/xlat.gds,$(HANDOFF)/xlat.lef,$(MONITOR_RESULTS)/released.sha256) \
		> $(MONITOR_CHECK)/released.log 2>&1; status=$$?; cat $(MONITOR_CHECK)/released.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL  gds/M8 ' $(MONITOR_CHECK)/released.log \
		|| ! grep -q '^FAIL  lef/M8 ' $(MONITOR_CHECK)/released.log; then \
		echo "FAIL  check-monitor-window-bad: the released layout's straps and abstract were not caught"; exit 1; fi
	@$(CHECK_PYTHON) $(XLAT_ROOT)/tests/cases/make_short_monitor_cut.py $(MONITOR_HANDOFF)/xlat.gds \
		$(MONITOR_CHECK)/short_cut.gds --tech $(MONITOR_TECH) --footprint $(MONITOR_FOOTPRINT) --by $(MONITOR_SHORT_CUT) \
		|| { echo "FAIL  check-monitor-window-bad: no short cut was written"; exit 1; }
	@$(call monitor_window_check,$(MONITOR_CHECK)/short_cut.gds,$(MONITOR_HANDOFF)/xlat.lef,$(MONITOR_RESULTS)/released.sha256) \
		> $(MONITOR_CHECK)/short_cut.log 2>&1; status=$$?; cat $(MONITOR_CHECK)/short_cut.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL  gds/M8 ' $(MONITOR_CHECK)/short_cut.log \
		|| [ $$(grep -c '^FAIL' $(MONITOR_CHECK)/short_cut.log) -ne 1 ]; then \
		echo "FAIL  check-monitor-window-bad: the cut $(MONITOR_SHORT_CUT) um short was not caught alone"; exit 1; fi
	@awk 'NR == 1 { $$1 = substr($$1, 1, 63) (substr($$1, 64, 1) == "0" ? "1" : "0") } { print }' \
		$(MONITOR_RESULTS)/released.sha256 > $(MONITOR_CHECK)/changed.sha256
	@$(call monitor_window_check,$(MONITOR_HANDOFF)/xlat.gds,$(MONITOR_HANDOFF)/xlat.lef,$(MONITOR_CHECK)/changed.sha256) \
		> $(MONITOR_CHECK)/changed.log 2>&1; status=$$?; cat $(MONITOR_CHECK)/changed.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL  released .*changed' $(MONITOR_CHECK)/changed.log; then \
		echo "FAIL  check-monitor-window-bad: a changed released file was not caught"; exit 1; fi
	@echo "PASS  check-monitor-window-bad: released straps and abstract, a cut $(MONITOR_SHORT_CUT) um short and a changed released file all rejected"
