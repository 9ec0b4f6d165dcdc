# Scan shift and reset checks

SIGNOFF_SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(SIGNOFF_SIM_ROOT)/tools/signoff_sim.mk

SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_CHAINS ?= $(VARIANT_BUILD)/scan_chains_cts.txt
SCAN_BUILD := $(SIGNOFF_SIM_ROOT)/build/scan$(VARIANT_SUFFIX)
SCAN_BENCH := $(SIGNOFF_SIM_ROOT)/tb/scan/xlat_scan_tb.sv
SCAN_BAD_CHAIN := 3
SCAN_BAD_POSITIONS := 400 900
SCAN_PROBES := $(SIGNOFF_SIM_ROOT)/tb/scan/scan_flops.py
SCAN_BAD_LIST := $(SIGNOFF_SIM_ROOT)/tests/cases/make_bad_scan_list.py
SIM_MODELS := $(SIGNOFF_SIM_ROOT)/tb/models
SCAN_MODELS := $(SIM_MODELS)/xlat_model_faults_pkg.sv \
	$(addprefix $(SIM_MODELS)/,fakeram7_256x34.sv fakeram_256x128.sv fakeram7_64x256.sv fakeregfile_64x64.sv)

XCHECK_BUILD := $(SIGNOFF_SIM_ROOT)/build/xcheck
XCHECK_BENCH := $(SIGNOFF_SIM_ROOT)/tb/reset/xlat_xcheck_tb.sv
XCHECK_MODELS := $(SIM_MODELS)/xlat_model_faults_pkg.sv \
	$(filter-out %/xlat_model_faults_pkg.sv,$(wildcard $(SIM_MODELS)/*.sv))
XCHECK_PATCH := $(SIGNOFF_SIM_ROOT)/tests/cases/xcheck_no_tvalid_reset.patch
XCHECK_NETLIST_BUILD := $(XCHECK_BUILD)/netlist$(VARIANT_SUFFIX)
XCHECK_UNKNOWNS := $(SIGNOFF_SIM_ROOT)/tb/reset/xlat_netlist_unknowns.txt
XCHECK_BAD_UNKNOWNS := $(SIGNOFF_SIM_ROOT)/tests/cases/xcheck_bad_unknowns.txt
XCHECK_BAD_NETLIST := $(SIGNOFF_SIM_ROOT)/tests/cases/make_xcheck_bad_netlist.py

.PHONY: scan-sim scan-sim-excluding scan-sim-bad xcheck xcheck-bad xcheck-netlist xcheck-netlist-bad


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

# Write the flop probes of one scan run and its file list
# $(1) is the netlist, $(2) the chain list, $(3) the run's folder and $(4) more options of the script.
define scan_probes
	mkdir -p $(3) && \
	python3 $(SCAN_PROBES) $(1) $(2) $(SCAN_BUILD)/cells.f $(3)/scan_flops.svh \
		--macros $(filter-out %/xlat_model_faults_pkg.sv,$(SCAN_MODELS)) $(4) && \
	{ cat $(SCAN_BUILD)/cells.f; echo +incdir+$(3) $(SCAN_MODELS) $(1) $(SCAN_BENCH) | tr ' ' '\n'; } > $(3)/scan.f
endef

# Shift a pattern through every chain of the final netlist, check each flop's place and count them all
scan-sim:
	@$(call scan_inputs,$(SCAN_NETLIST))
	$(call scan_cell_list,$(SCAN_BUILD)/cells,$(SCAN_BUILD)/cells.f)
	@echo "scan-sim: $(SCAN_NETLIST)"
	@$(call scan_probes,$(SCAN_NETLIST),$(SCAN_CHAINS),$(SCAN_BUILD)/final) \
		|| { echo "FAIL  scan-sim: no probes were written from $(SCAN_CHAINS)"; exit 1; }
	@$(call sim_timed,$(call scan_sim_cmd,$(SCAN_BUILD)/final/scan.f,$(SCAN_CHAINS)),$(SCAN_BUILD)/scan.log); \
	$(call expect_pass,scan-sim,$(SCAN_BUILD)/scan.log,SCAN PASS)

# Run the scan check with named flops left out of the count
# This is a test of the check alone. Its pass line differs from that of scan-sim, which never leaves a flop out.
scan-sim-excluding:
	@$(call scan_inputs,$(SCAN_NETLIST))
	@[ -s "$(SCAN_EXCLUDE)" ] || { echo "FAIL  $@: give the flops to leave out as SCAN_EXCLUDE=FILE"; exit 1; }
	$(call scan_cell_list,$(SCAN_BUILD)/cells,$(SCAN_BUILD)/cells.f)
	@$(call scan_probes,$(SCAN_NETLIST),$(SCAN_CHAINS),$(SCAN_BUILD)/excluding,--exclude $(SCAN_EXCLUDE)) \
		|| { echo "FAIL  $@: no probes were written from $(SCAN_CHAINS)"; exit 1; }
	@$(call sim_timed,$(call scan_sim_cmd,$(SCAN_BUILD)/excluding/scan.f,$(SCAN_CHAINS)),$(SCAN_BUILD)/excluding.log); \
	$(call expect_pass,$@,$(SCAN_BUILD)/excluding.log,SCAN TRIAL PASS)

# Run the scan check on one bad case and expect it to fail for its fault
# $(1) is the case, $(2) the netlist, $(3) the chain list and $(4) the lines that the fault must bring.
define scan_bad_case
	$(call scan_probes,$(2),$(3),$(SCAN_BUILD)/bad_$(1)) \
		|| { echo "FAIL  scan-sim-bad $(1): no probes were written"; exit 1; }; \
	$(call sim_timed,$(call scan_sim_cmd,$(SCAN_BUILD)/bad_$(1)/scan.f,$(3)),$(SCAN_BUILD)/bad_$(1).log); \
	$(call expect_fail,scan-sim-bad $(1),$(SCAN_BUILD)/bad_$(1).log,$(4))
endef

# Break one chain in copies of the netlist, by a swap and by a cut, and expect each to be caught
# Then exchange two flops in a copy of the list alone, list one flop twice, and take one flop out of a chain in
# copies of both. Each of these must fail on its own check while the shift passes.
scan-sim-bad:
	@$(call scan_inputs,$(SCAN_NETLIST))
	$(call scan_cell_list,$(SCAN_BUILD)/cells,$(SCAN_BUILD)/cells.f)
	@for mode in swap cut; do \
		python3 $(SIGNOFF_SIM_ROOT)/tests/cases/make_bad_scan_netlist.py $(SCAN_NETLIST) $(SCAN_CHAINS) \
			$(SCAN_BUILD)/bad_$$mode.v --chain $(SCAN_BAD_CHAIN) --mode $$mode \
			|| { echo "FAIL  scan-sim-bad $$mode: no broken netlist was written"; exit 1; }; \
		$(call scan_bad_case,$$mode,$(SCAN_BUILD)/bad_$$mode.v,$(SCAN_CHAINS),'SCAN FAIL: 1 of 8' 'chain $(SCAN_BAD_CHAIN) failed'); \
	done
	@for mode in order duplicate; do \
		python3 $(SCAN_BAD_LIST) $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BUILD)/bad_$$mode --mode $$mode \
			--chain $(SCAN_BAD_CHAIN) --positions $(SCAN_BAD_POSITIONS) \
			|| { echo "FAIL  scan-sim-bad $$mode: no changed chain list was written"; exit 1; }; \
	done
	@$(call scan_bad_case,order,$(SCAN_NETLIST),$(SCAN_BUILD)/bad_order/scan_chains.txt,$(foreach position,$(SCAN_BAD_POSITIONS),'chain $(SCAN_BAD_CHAIN) position $(position) .* out of order') 'SCAN FAIL: 2 of'); \
	$(call scan_shift_clean,order)
	@$(call scan_bad_case,duplicate,$(SCAN_NETLIST),$(SCAN_BUILD)/bad_duplicate/scan_chains.txt,'listed in chain $(SCAN_BAD_CHAIN) and again in chain $(SCAN_BAD_CHAIN)' 'SCAN FAIL: 1 flops listed more than once'); \
	$(call scan_shift_clean,duplicate)
	@python3 $(SCAN_BAD_LIST) $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BUILD)/bad_unchained --mode unchain \
		--chain $(SCAN_BAD_CHAIN) --positions $(word 1,$(SCAN_BAD_POSITIONS)) \
		|| { echo "FAIL  scan-sim-bad unchained: no changed netlist and list were written"; exit 1; }
	@$(call scan_bad_case,unchained,$(SCAN_BUILD)/bad_unchained/6_final.v,$(SCAN_BUILD)/bad_unchained/scan_chains.txt,'SCAN FAIL: .* outside every chain'); \
	$(call scan_shift_clean,unchained); \
	flop=$$(cat $(SCAN_BUILD)/bad_unchained/left_out.txt); \
	grep -qF "outside every chain: $$flop" $(SCAN_BUILD)/bad_unchained.log \
		|| { echo "FAIL  scan-sim-bad unchained: $$flop was not named outside the chains"; exit 1; }; \
	echo "scan-sim-bad unchained: $$flop named outside every chain"

# Fail a bad case whose shift failed too, since its own check was then not shown alone
scan_shift_clean = if grep -q 'SCAN FAIL: .* chains did not deliver' $(SCAN_BUILD)/bad_$(1).log; then \
		echo "FAIL  scan-sim-bad $(1): the shift failed too"; exit 1; fi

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

# Check the control outputs of the final netlist for X after both resets
# The netlist starts from X with the kit's cell models, and the memories as their models start.
xcheck-netlist:
	@[ -s $(SCAN_NETLIST) ] || { echo "FAIL  $@: $(SCAN_NETLIST) is missing or empty"; exit 1; }
	$(call scan_cell_list,$(XCHECK_NETLIST_BUILD)/cells,$(XCHECK_NETLIST_BUILD)/cells.f)
	@{ cat $(XCHECK_NETLIST_BUILD)/cells.f; echo $(SCAN_MODELS) $(SCAN_NETLIST) $(XCHECK_BENCH) | tr ' ' '\n'; } \
		> $(XCHECK_NETLIST_BUILD)/xcheck.f
	@echo "xcheck-netlist: $(SCAN_NETLIST)"
	@cd $(SIGNOFF_SIM_ROOT) && $(call sim_timed,$(call xcheck_netlist_cmd,$(XCHECK_NETLIST_BUILD)/xcheck.f,$(XCHECK_UNKNOWNS)),$(XCHECK_NETLIST_BUILD)/xcheck.log); \
	$(call expect_pass,xcheck-netlist,$(XCHECK_NETLIST_BUILD)/xcheck.log,XCHECK PASS)

# Break the reset of the egress valid in a copy of the netlist, then give the list points that are never unknown
xcheck-netlist-bad:
	@[ -s $(SCAN_NETLIST) ] || { echo "FAIL  $@: $(SCAN_NETLIST) is missing or empty"; exit 1; }
	$(call scan_cell_list,$(XCHECK_NETLIST_BUILD)/cells,$(XCHECK_NETLIST_BUILD)/cells.f)
	@python3 $(XCHECK_BAD_NETLIST) $(SCAN_NETLIST) $(XCHECK_NETLIST_BUILD)/bad_reset.v \
		|| { echo "FAIL  xcheck-netlist-bad reset: no broken netlist was written"; exit 1; }
	@{ cat $(XCHECK_NETLIST_BUILD)/cells.f; echo $(SCAN_MODELS) $(XCHECK_NETLIST_BUILD)/bad_reset.v $(XCHECK_BENCH) | tr ' ' '\n'; } \
		> $(XCHECK_NETLIST_BUILD)/bad_reset.f
	@cd $(SIGNOFF_SIM_ROOT) && $(call sim_timed,$(call xcheck_netlist_cmd,$(XCHECK_NETLIST_BUILD)/bad_reset.f,$(XCHECK_UNKNOWNS)),$(XCHECK_NETLIST_BUILD)/bad_reset.log); \
	$(call expect_fail,xcheck-netlist-bad reset,$(XCHECK_NETLIST_BUILD)/bad_reset.log,'XCHECK FAIL: .* samples' 'm_axis_tvalid is unknown')
	@{ cat $(XCHECK_NETLIST_BUILD)/cells.f; echo $(SCAN_MODELS) $(SCAN_NETLIST) $(XCHECK_BENCH) | tr ' ' '\n'; } \
		> $(XCHECK_NETLIST_BUILD)/bad_list.f
	@cd $(SIGNOFF_SIM_ROOT) && $(call sim_timed,$(call xcheck_netlist_cmd,$(XCHECK_NETLIST_BUILD)/bad_list.f,$(XCHECK_BAD_UNKNOWNS)),$(XCHECK_NETLIST_BUILD)/bad_list.log); \
	$(call expect_fail,xcheck-netlist-bad list,$(XCHECK_NETLIST_BUILD)/bad_list.log,'XCHECK FAIL: 2 entries' 'apb_pready\[0\] was never unknown' 'm_axis_tdata\[0\] is no bit')

# Whole sign-off
# Every step runs, and the target fails at the end if any failed. The released layout is signed off first, then
# the M8 opening for the monitor with its own configuration, and beside them the 1.2 GHz grade and the ECN
# functional ECO of the monitor layout, each with its own.
# SIGNOFF_OPTIONS=--record renews runs/signoff.csv.
SIGNOFF_THREADS ?= 4
SIGNOFF_OPTIONS ?=
SIGNOFF_STEPS := eco signoff-run handoff check-handoff check-handoff-bad check-slvt check-drop check-floorplan-final \
	scan-sim xcheck xcheck-netlist test-signoff-checks scan-sim-bad xcheck-bad xcheck-netlist-bad check-clock-tree \
	check-clock-tree-bad monitor signoff-run-monitor check-drop-monitor check-floorplan-monitor compare-drop-monitor \
	handoff-monitor check-handoff-monitor check-monitor-window check-monitor-window-bad extra-bench extra-bench-bad
GRADE_STEPS := $(addprefix fast-,eco signoff-run handoff check-handoff check-slvt check-drop check-floorplan-final \
	scan-sim xcheck-netlist check-clock-tree)
COMPACT_STEPS := $(addprefix compact-,eco signoff-run handoff check-handoff check-slvt check-drop check-floorplan-final \
	scan-sim xcheck-netlist check-clock-tree)
COMPARE_STEPS := check-pins-fast check-pins-fast-bad check-monitor-window-fast compare-drop-ecn compare-drop-ecn-bad \
	check-pins-ecn check-pins-compact check-pins-compact-bad check-monitor-window-compact
LANE_ECN_STEPS := $(filter-out $(COMPARE_STEPS),$(ECN_STEPS))
SIGNOFF_LOGS := $(SIGNOFF_SIM_ROOT)/build/signoff-steps

.PHONY: signoff signoff-run check-floorplan-final signoff-released signoff-grade signoff-ecn signoff-compact signoff-compare

# Build the monitor layout, the grade and the ECN sources first, then run the released layouts' steps, the
# grade's, the ECN ECO's and the compact derivative's side by side, each lane in its order, and compare the
# layouts at the end
# The ECN lane starts from the monitor layout, and the compact lane from the ECN sources, so both are built
# before the lanes start and no two lanes build them at once.
signoff:
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/summary*.txt; \
	$(MAKE) --no-print-directory -j 3 monitor fast-eco ecn-tree > $(SIGNOFF_LOGS)/layouts.log 2>&1 \
		|| { tail -n 20 $(SIGNOFF_LOGS)/layouts.log; echo "signoff: the layouts were not built"; }; \
	$(MAKE) --no-print-directory -j 4 signoff-released signoff-grade signoff-ecn signoff-compact; \
	$(MAKE) --no-print-directory signoff-compare; \
	cat $(SIGNOFF_LOGS)/summary_released.txt $(SIGNOFF_LOGS)/summary_grade.txt $(SIGNOFF_LOGS)/summary_ecn.txt \
		$(SIGNOFF_LOGS)/summary_compact.txt $(SIGNOFF_LOGS)/summary_compare.txt > $(SIGNOFF_LOGS)/summary.txt; \
	cat $(SIGNOFF_LOGS)/summary.txt; \
	passed=$$(grep -c '^PASS' $(SIGNOFF_LOGS)/summary.txt); failed=$$(grep -vc '^PASS' $(SIGNOFF_LOGS)/summary.txt); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -eq $(words $(SIGNOFF_STEPS) $(GRADE_STEPS) $(LANE_ECN_STEPS) $(COMPACT_STEPS) \
		$(COMPARE_STEPS))

# Run one lane's steps, each into its log, and list their verdicts
# $(1) names the lane, $(2) is its steps. Every step runs, and a failed one stops none of the rest.
define signoff_lane
	@rm -f $(SIGNOFF_LOGS)/summary_$(1).txt; \
	for step in $(2); do \
		echo "signoff: $$step"; start=$$(date +%s); \
		if $(MAKE) --no-print-directory -j 1 $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; then verdict=PASS; \
		else verdict=FAIL; tail -n 20 $(SIGNOFF_LOGS)/$$step.log | sed 's/^/  | /'; fi; \
		printf "%-4s  %-28s %5d s\n" $$verdict $$step $$(( $$(date +%s) - start )) | tee -a $(SIGNOFF_LOGS)/summary_$(1).txt; \
	done
endef

signoff-released:
	$(call signoff_lane,released,$(SIGNOFF_STEPS))

signoff-grade:
	$(call signoff_lane,grade,$(GRADE_STEPS))

signoff-ecn:
	$(call signoff_lane,ecn,$(LANE_ECN_STEPS))

signoff-compact:
	$(call signoff_lane,compact,$(COMPACT_STEPS))

signoff-compare:
	$(call signoff_lane,compare,$(COMPARE_STEPS))

# Run the sign-off command on the final layout
# An open verdict passes here only when every failing item is on signoff/pending.
signoff-run: eco
	@mkdir -p $(SIGNOFF_SIM_ROOT)/build/signoff; set -o pipefail; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS) 2>&1 \
		| tee $(SIGNOFF_SIM_ROOT)/$(SIGNOFF_OUT).log

# Hold the final layout to the floorplan targets
# The layout is judged as it stands: an ECO here would read the sign-off command's new parasitics and change
# the layout that the command has just passed.
check-floorplan-final:
	$(MAKE) --no-print-directory check-floorplan PLACED_DEF=$(RESULTS)/6_final.def FLOORPLAN_CHAINS=$(SCAN_CHAINS)

# Compare the grade's abstract with the released one
# The reference is release 1.2's current hand-off, the M8 opening, so both abstracts carry the same opening.
PINS_REFERENCE := $(XLAT_BUILD)/handoff_monitor/xlat.lef
PINS_CANDIDATE := $(XLAT_BUILD)/handoff_fast/xlat.lef
PINS_BAD := $(SIGNOFF_SIM_ROOT)/build/pins
PINS_BAD_PIN := s_axis_tdata[100]
PIN_CHECK := python3 $(SIGNOFF_SIM_ROOT)/scripts/check_pin_identity.py --reference $(PINS_REFERENCE)

.PHONY: check-pins-fast check-pins-fast-bad check-monitor-window-fast check-monitor-window-compact

check-pins-fast:
	$(PIN_CHECK) --candidate $(PINS_CANDIDATE)

# Move one pin by a track, cut the abstract short and name a missing one, and expect each to be caught
check-pins-fast-bad:
	@rm -rf $(PINS_BAD); mkdir -p $(PINS_BAD)
	python3 $(SIGNOFF_SIM_ROOT)/tests/cases/make_moved_pin_lef.py $(PINS_CANDIDATE) $(PINS_BAD)/moved_pin.lef --pin '$(PINS_BAD_PIN)'
	@$(PIN_CHECK) --candidate $(PINS_BAD)/moved_pin.lef > $(PINS_BAD)/moved_pin.log; status=$$?; cat $(PINS_BAD)/moved_pin.log; \
	if [ $$status -eq 0 ] || ! grep -qF 'FAIL  signal-pins              1 differ: $(PINS_BAD_PIN) (shapes),' $(PINS_BAD)/moved_pin.log \
		|| [ $$(grep -c '^FAIL' $(PINS_BAD)/moved_pin.log) -ne 1 ]; then \
		echo "FAIL  check-pins-fast-bad: the moved pin $(PINS_BAD_PIN) was not caught alone"; exit 1; fi
	@head -c 5000000 $(PINS_CANDIDATE) > $(PINS_BAD)/truncated.lef
	@$(PIN_CHECK) --candidate $(PINS_BAD)/truncated.lef > $(PINS_BAD)/truncated.log; status=$$?; cat $(PINS_BAD)/truncated.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL  read/candidate .*the file ends inside' $(PINS_BAD)/truncated.log; then \
		echo "FAIL  check-pins-fast-bad: the truncated abstract was not caught"; exit 1; fi
	@$(PIN_CHECK) --candidate $(PINS_BAD)/missing.lef > $(PINS_BAD)/missing.log; status=$$?; cat $(PINS_BAD)/missing.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL  read/candidate ' $(PINS_BAD)/missing.log; then \
		echo "FAIL  check-pins-fast-bad: the missing abstract was not caught"; exit 1; fi
	@echo "PASS  check-pins-fast-bad: a pin moved by a track, a truncated and a missing abstract all rejected"

# Compare the compact derivative's abstract with release 1.4's in the derivative's own outline
# Pins keep their names, layers and order along each edge, but not their spans, and no supply shape is compared.
PINS_COMPACT_REFERENCE := $(XLAT_BUILD)/handoff_ecn/xlat.lef
PINS_COMPACT_CANDIDATE := $(XLAT_BUILD)/handoff_compact/xlat.lef
PINS_COMPACT_OUTLINE := 216.00,139.32
PINS_COMPACT_BAD := $(SIGNOFF_SIM_ROOT)/build/pins_compact
PINS_EDGE_PIN := apb_paddr[0]
PIN_SLOT_CHECK := python3 $(SIGNOFF_SIM_ROOT)/scripts/check_pin_identity.py --reference $(PINS_COMPACT_REFERENCE) \
	--outline $(PINS_COMPACT_OUTLINE)
PIN_SLOT_CASE := python3 $(SIGNOFF_SIM_ROOT)/tests/cases/make_pin_slot_lef.py $(PINS_COMPACT_CANDIDATE)

.PHONY: check-pins-compact check-pins-compact-bad

check-pins-compact:
	$(PIN_SLOT_CHECK) --candidate $(PINS_COMPACT_CANDIDATE)

# Judge one bad copy and expect one item alone to fail with the given words
# $(1) names the copy, $(2) is the item and $(3) words of its FAIL line, which hold no comma.
define pins_compact_expect
	@$(PIN_SLOT_CHECK) --candidate $(PINS_COMPACT_BAD)/$(1).lef > $(PINS_COMPACT_BAD)/$(1).log; status=$$?; \
	cat $(PINS_COMPACT_BAD)/$(1).log; \
	if [ $$status -eq 0 ] || ! grep '^FAIL  $(2) ' $(PINS_COMPACT_BAD)/$(1).log | grep -qF '$(3)' \
		|| [ $$(grep -c '^FAIL' $(PINS_COMPACT_BAD)/$(1).log) -ne 1 ]; then \
		echo "FAIL  check-pins-compact-bad: $(1) was not caught by $(2) alone"; exit 1; fi
endef

# Reorder one pin along its edge, move one to the opposite edge, change one's layer, cut the abstract short
# and name a missing one, and expect each to be caught
check-pins-compact-bad:
	@rm -rf $(PINS_COMPACT_BAD); mkdir -p $(PINS_COMPACT_BAD)
	$(PIN_SLOT_CASE) $(PINS_COMPACT_BAD)/pin_order.lef --case order --pin '$(PINS_BAD_PIN)'
	$(call pins_compact_expect,pin_order,pin-order,order differs at position)
	$(PIN_SLOT_CASE) $(PINS_COMPACT_BAD)/pin_edge.lef --case edge --pin '$(PINS_EDGE_PIN)'
	$(call pins_compact_expect,pin_edge,pin-order,$(PINS_EDGE_PIN) new on it)
	$(PIN_SLOT_CASE) $(PINS_COMPACT_BAD)/pin_layer.lef --case layer --pin '$(PINS_BAD_PIN)' --layers M4:M6
	$(call pins_compact_expect,pin_layer,signal-pins,$(PINS_BAD_PIN) on M6 where the reference has M4)
	@head -c $$(( $$(stat -c %s $(PINS_COMPACT_CANDIDATE)) / 2 )) $(PINS_COMPACT_CANDIDATE) > $(PINS_COMPACT_BAD)/truncated.lef
	@$(PIN_SLOT_CHECK) --candidate $(PINS_COMPACT_BAD)/truncated.lef > $(PINS_COMPACT_BAD)/truncated.log; status=$$?; \
	cat $(PINS_COMPACT_BAD)/truncated.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL  read/candidate .*the file ends inside' $(PINS_COMPACT_BAD)/truncated.log; then \
		echo "FAIL  check-pins-compact-bad: the truncated abstract was not caught"; exit 1; fi
	@$(PIN_SLOT_CHECK) --candidate $(PINS_COMPACT_BAD)/missing.lef > $(PINS_COMPACT_BAD)/missing.log; status=$$?; \
	cat $(PINS_COMPACT_BAD)/missing.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL  read/candidate ' $(PINS_COMPACT_BAD)/missing.log; then \
		echo "FAIL  check-pins-compact-bad: the missing abstract was not caught"; exit 1; fi
	@echo "PASS  check-pins-compact-bad: a reordered pin, a pin on another edge, a pin on M6, a truncated and a missing abstract all rejected"

# Hold the compact derivative's opening to the same clear areas
check-monitor-window-compact:
	$(call monitor_window_check,$(XLAT_BUILD)/handoff_compact/xlat.gds,$(XLAT_BUILD)/handoff_compact/xlat.lef,$(MONITOR_RESULTS)/released.sha256)

# Hold the grade's opening to the clear areas of the integration notes
# The released layout's sums are those that the opening of release 1.2 recorded, which the grade never touches.
check-monitor-window-fast:
	$(call monitor_window_check,$(XLAT_BUILD)/handoff_fast/xlat.gds,$(XLAT_BUILD)/handoff_fast/xlat.lef,$(MONITOR_RESULTS)/released.sha256)
