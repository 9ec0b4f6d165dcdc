# Functional ECO: ECN at decapsulation and encapsulation

ECN_TREE := $(XLAT_ROOT)/build/ecn/src
ECN_BUILD := $(XLAT_BUILD)/ecn
ECN_SYNTH_DIR := $(ECN_BUILD)/synth
ECN_RESULTS := $(XLAT_BUILD)/results/asap7/xlat/ecn
ECN_REPORTS := $(XLAT_BUILD)/reports/asap7/xlat/ecn
ECN_RTL_PATCH := $(XLAT_ROOT)/eco/ecn_rtl.patch
ECN_BENCH_PATCH := $(XLAT_ROOT)/eco/ecn_bench.patch
ECN_FILELIST := $(ECN_TREE)/files.f
ECN_SIGNOFF := build/signoff/ecn
ECN_SIGNOFF_CONFIG := signoff/xlat_ecn.toml
ECN_CHAINS := $(ECN_BUILD)/scan_chains.txt
ECN_PATCH := $(ECN_BUILD)/patch
ECN_SCRIPTS := $(XLAT_ROOT)/eco/ecn_eco.tcl $(XLAT_ROOT)/eco/ecn_repair.tcl
ECN_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x34.lef fakeram_256x128.lef fakeram7_64x256.lef fakeregfile_64x64.lef)
ECN_LIBS := $(foreach flavour,LVT RVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
	INVBUF_$(flavour)_SS_nldm_220122.lib.gz SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
	AO_$(flavour)_SS_nldm_211120.lib.gz OA_$(flavour)_SS_nldm_211120.lib.gz))

.PHONY: ecn-tree ecn-synth ecn-registers ecn-patch ecn ecn-final signoff-run-ecn check-ends-ecn picture-ecn

# Copy the sources and apply the patches
# The locked tree stays as it is; the RTL, testbench, model and cases of the ECO live in a copy under build/.
$(eval $(call input_stamp,ecn_tree,$(ECN_RTL_PATCH) $(ECN_BENCH_PATCH),$(RTL_SOURCES) $(FILELIST) \
	$(wildcard $(XLAT_ROOT)/tb/*.sv $(XLAT_ROOT)/tb/bench.f $(XLAT_ROOT)/tb/models/*.sv $(XLAT_ROOT)/model/*.sv \
	$(XLAT_ROOT)/tests/cases/*.sv $(XLAT_ROOT)/tests/cases/ecn_*.patch $(XLAT_ROOT)/tests/bench/*),ecn_tree))

$(ECN_TREE)/files.f: $(STAMPS)/ecn_tree.sha
	rm -rf $(ECN_TREE)
	mkdir -p $(ECN_TREE)/tests
	cp -r $(XLAT_ROOT)/rtl $(XLAT_ROOT)/tb $(XLAT_ROOT)/model $(ECN_TREE)/
	cp -r $(XLAT_ROOT)/tests/cases $(XLAT_ROOT)/tests/bench $(ECN_TREE)/tests/
	patch -s -d $(ECN_TREE) -p1 < $(ECN_RTL_PATCH)
	patch -s -d $(ECN_TREE) -p1 < $(ECN_BENCH_PATCH)
	sed 's|^rtl/|$(ECN_TREE)/rtl/|' $(ECN_TREE)/rtl/files.f > $@
	@echo "ecn: sources patched in $(ECN_TREE)"

ecn-tree: $(ECN_TREE)/files.f

# Synthesize the patched RTL with the released script and settings
$(eval $(call input_stamp,ecn_synth,$(ECN_TREE)/files.f,$(STAMPS)/ecn_tree.sha $(XLAT_ROOT)/tools/synth.tcl \
	$(XLAT_ROOT)/tools/flow.mk $(XLAT_ROOT)/tools/ecn.mk $(FUNC_SDC),$(ECN_SYNTH_CMD)))

$(ECN_SYNTH_DIR)/xlat.v: $(STAMPS)/ecn_synth.sha
	$(call stage_start,ecn_synth)
	$(ECN_SYNTH_CMD) 2>&1 | tee $(LOGS)/ecn_synth.log; test $${PIPESTATUS[0]} -eq 0
	$(call stage_end,ecn_synth)

ecn-synth: $(ECN_SYNTH_DIR)/xlat.v

# Compare the register records before any copy
# Every released register must keep its name; the new ones are listed.
$(ECN_BUILD)/registers.txt: $(ECN_SYNTH_DIR)/xlat.v $(SYNTH_DIR)/xlat.v $(XLAT_ROOT)/eco/ecn_registers.py
	python3 $(XLAT_ROOT)/eco/ecn_registers.py --released $(SYNTH_DIR)/registers.txt \
		--changed $(ECN_SYNTH_DIR)/registers.txt --out $@

ecn-registers: $(ECN_BUILD)/registers.txt

# Work out the patch between the monitor layout's netlist and the new one, and prove it
# The patch is worked out on the layout's own netlist, whose gates the repair of the released flow has rebuilt
# in places, so that every net it names has the function that it reads there. Each round proves the layout's
# netlist with the patch against the new netlist, scan outputs aside, and copies the cones of the points that
# still differ whole in the next.
$(ECN_PATCH)/patch.tcl: $(ECN_BUILD)/registers.txt $(XLAT_ROOT)/eco/ecn_patch.py $(XLAT_ROOT)/tools/ecn.mk \
		$(MONITOR_RESULTS)/6_final.v
	@rm -rf $(ECN_PATCH)
	@mkdir -p $(ECN_PATCH)
	@: > $(ECN_PATCH)/force.txt
	@for round in 1 2 3 4; do \
		python3 $(XLAT_ROOT)/eco/ecn_patch.py --released $(MONITOR_RESULTS)/6_final.v --changed $(ECN_SYNTH_DIR)/xlat.v \
			--ignore-port $(EQUIV_SCAN_OUTPUTS) --lef $(ECN_LEFS) --liberty $(ECN_LIBS) --force $(ECN_PATCH)/force.txt --out $(ECN_PATCH)/patch.json \
			--tcl $(ECN_PATCH)/patch.tcl.new --patched $(ECN_PATCH)/patched.v | tee $(ECN_PATCH)/patch_$$round.log \
			| grep -v ': point \|: new register' || exit 1; \
		if $(call ecn_patch_proof,$(ECN_PATCH)/patched.v,$(ECN_SYNTH_DIR)/xlat.v,$(ECN_PATCH)/proof_$$round,$(ECN_PATCH)/force.txt); then \
			mv $(ECN_PATCH)/patch.tcl.new $@; echo "ecn: the patch is proved in round $$round"; exit 0; \
		fi; \
		echo "ecn: round $$round leaves $$(wc -l < $(ECN_PATCH)/force.txt) points to copy whole"; \
	done; \
	echo "ecn: FAIL, the patch was not proved in four rounds"; exit 1

ecn-patch: $(ECN_PATCH)/patch.tcl

# Patch, place and route the monitor layout
# The start is the monitor layout's final database, which keeps the keep-out's obstructions and blockage. The
# sign-off configuration lists the cells that the patch adds to the clock tree and takes out of the placement
# (build/flow/reports/asap7/xlat/ecn/ecn_cells.txt), and the sign-off command's frozen check holds the list.
$(eval $(call input_stamp,ecn_layout,$(ECN_PATCH)/patch.tcl,$(STAMPS)/monitor.sha $(MONITOR_RESULTS)/6_final.def \
	$(XLAT_ROOT)/eco/ecn_eco.tcl $(SCAN_CHAINS) $(XLAT_ROOT)/tools/flow.mk,ecn_layout))

$(ECN_RESULTS)/6_2_ecn_route.odb: $(STAMPS)/ecn_layout.sha | $(MONITOR_RESULTS)/6_final.gds
	$(call stage_start,ecn_layout)
	rm -rf $(ECN_RESULTS)
	mkdir -p $(ECN_RESULTS)
	$(call PNR_RUN,$(XLAT_ROOT)/eco/ecn_eco.tcl,6_ecn_patch) FLOW_VARIANT=ecn XLAT_ECO_START=$(MONITOR_RESULTS)/6_final.odb \
		XLAT_ECN_PATCH=$(ECN_PATCH)/patch.tcl XLAT_ECN_CHAINS_IN=$(SCAN_CHAINS) XLAT_ECN_CHAINS_OUT=$(ECN_CHAINS)
	cp $(MONITOR_RESULTS)/6_final.sdc $(ECN_RESULTS)/
	$(call stage_end,ecn_layout)

ecn: $(ECN_RESULTS)/6_2_ecn_route.odb

# Write the frozen table's exceptions from the ECO's cell list
.PHONY: ecn-frozen-list
ecn-frozen-list: $(ECN_RESULTS)/6_2_ecn_route.odb
	python3 $(XLAT_ROOT)/eco/ecn_frozen_list.py --cells $(ECN_REPORTS)/ecn_cells.txt --config $(XLAT_ROOT)/$(ECN_SIGNOFF_CONFIG)

# Repair the changed paths from the sign-off command's parasitics of the routed patch, then write the GDS
ECN_ROUTE_SIGNOFF := build/signoff/ecn_route
$(eval $(call input_stamp,ecn_repair,$(STAMPS)/ecn_layout.sha,$(XLAT_ROOT)/eco/ecn_repair.tcl $(XLAT_ROOT)/eco/ecn_fill.tcl \
	$(XLAT_ROOT)/$(ECN_SIGNOFF_CONFIG),ecn_repair))

$(ECN_RESULTS)/6_final.gds: $(STAMPS)/ecn_repair.sha | $(ECN_RESULTS)/6_2_ecn_route.odb
	$(call stage_start,ecn_repair)
	rm -f $(ECN_RESULTS)/6_final.* $(ECN_RESULTS)/6_1_merged.gds
	cp $(MONITOR_RESULTS)/6_final.sdc $(ECN_RESULTS)/
	cd $(XLAT_ROOT) && signoff run $(ECN_SIGNOFF_CONFIG) --only parasitics -D stage=6_2_ecn_route --out $(ECN_ROUTE_SIGNOFF) \
		-j $(SIGNOFF_THREADS)
	$(call PNR_RUN,$(XLAT_ROOT)/eco/ecn_repair.tcl,6_ecn_repair) FLOW_VARIANT=ecn \
		XLAT_ECO_PARASITICS=$(XLAT_ROOT)/$(ECN_ROUTE_SIGNOFF)/parasitics
	$(ORFS_CMD) do-gds FLOW_VARIANT=ecn
	$(MAKE) --no-print-directory picture-ecn
	$(call stage_end,ecn_repair)

# Draw the final layout with the patch's cells marked
picture-ecn:
	@mkdir -p $(ECN_REPORTS)
	QT_QPA_PLATFORM=offscreen $(ORFS_CMD) run OPENROAD_EXE=$(shell command -v openroad) FLOW_VARIANT=ecn \
		RUN_SCRIPT=$(XLAT_ROOT)/eco/ecn_picture.tcl RUN_LOG_NAME_STEM=6_ecn_picture XLAT_STAGE=6_final \
		XLAT_REPORTS=$(ECN_REPORTS) XLAT_GRT_LOG=5_1_grt XLAT_ECN_ADDED=$(ECN_RESULTS)/6_final_added.txt

ecn-final: $(ECN_RESULTS)/6_final.gds

# Run the sign-off command on the ECO layout
signoff-run-ecn: $(ECN_RESULTS)/6_final.gds
	@mkdir -p $(XLAT_ROOT)/build/signoff; set -o pipefail; \
	signoff run $(ECN_SIGNOFF_CONFIG) --out $(ECN_SIGNOFF) -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS) 2>&1 \
		| tee $(XLAT_ROOT)/$(ECN_SIGNOFF).log

# List the changed ends' slack from the sign-off command's parasitics of the final layout
check-ends-ecn: $(ECN_RESULTS)/6_final.gds
	@for corner in SS FF; do [ -s $(XLAT_ROOT)/$(ECN_SIGNOFF)/parasitics/$$corner.spef ] \
		|| { echo "FAIL  check-ends-ecn: no $$corner parasitics in $(ECN_SIGNOFF); run signoff-run-ecn first"; exit 1; }; done
	$(call PNR_RUN,$(XLAT_ROOT)/eco/ecn_repair.tcl,6_ecn_judge) FLOW_VARIANT=ecn XLAT_ECN_JUDGE=1 \
		XLAT_ECO_PARASITICS=$(XLAT_ROOT)/$(ECN_SIGNOFF)/parasitics XLAT_ECN_TABLE=$(ECN_BUILD)/changed_ends.txt
	@$(call ecn_ends_judge,$(ECN_BUILD)/changed_ends.txt) \
		&& echo "PASS  check-ends-ecn: every changed end has at least +81.8 ps of setup and +6.5 ps of hold"

# Judge a table of changed ends against release 1.2's worst slack
# A table with no end, or a line that does not read as an end and two slacks, fails too.
ecn_ends_judge = awk 'NR > 1 && NF != 3 { odd++ } NR > 1 && NF == 3 { ends++ } \
	NR > 1 && NF == 3 && ($$2 < 81.8 || $$3 < 6.5) { bad++; print "FAIL  " $$0 } \
	END { if (odd) print "FAIL  " odd " unreadable lines"; if (!ends) print "FAIL  no changed end"; exit (bad + odd > 0 || !ends) }' $(1)

# Lower one end's setup under the bound and one end's hold in a copy of the table, and expect both to be caught
.PHONY: check-ends-ecn-bad
check-ends-ecn-bad:
	@[ -s $(ECN_BUILD)/changed_ends.txt ] || { echo "FAIL  check-ends-ecn-bad: run check-ends-ecn first"; exit 1; }
	@awk 'NR == 2 { $$2 = 81.7 } NR == 3 { $$3 = 6.4 } { print }' $(ECN_BUILD)/changed_ends.txt > $(ECN_BUILD)/changed_ends_bad.txt
	@if $(call ecn_ends_judge,$(ECN_BUILD)/changed_ends_bad.txt) > $(ECN_BUILD)/changed_ends_bad.log; then \
		echo "FAIL  check-ends-ecn-bad: the lowered ends passed"; exit 1; fi; \
	cat $(ECN_BUILD)/changed_ends_bad.log; \
	[ $$(grep -c '^FAIL' $(ECN_BUILD)/changed_ends_bad.log) -eq 2 ] \
		|| { echo "FAIL  check-ends-ecn-bad: not both lowered ends were caught"; exit 1; }; \
	echo "PASS  check-ends-ecn-bad: an end 0.1 ps under the setup bound and one under the hold bound both rejected"

# Own checks on the ECO layout
# Each runs the released check on the ECO's files, so its bad cases, run on the released layout, stand for it.
ECN_HANDOFF := $(XLAT_BUILD)/handoff_ecn
ECN_RELEASED_BENCH := build/signoff/ecn_released_bench

.PHONY: bench-released-ecn check-slvt-ecn check-drop-ecn check-floorplan-ecn compare-drop-ecn handoff-ecn \
	check-handoff-ecn scan-sim-ecn xcheck-netlist-ecn check-clock-tree-ecn check-monitor-window-ecn check-pins-ecn

# Run the released bench, unchanged, on the patched RTL and the ECO netlist
bench-released-ecn: $(ECN_RESULTS)/6_final.gds
	@mkdir -p $(XLAT_ROOT)/build/signoff; set -o pipefail; \
	signoff run $(ECN_SIGNOFF_CONFIG) --only bench,gatesim -D design_file=design_ecn_released.json \
		--out $(ECN_RELEASED_BENCH) -j $(SIGNOFF_THREADS) 2>&1 | tee $(XLAT_ROOT)/$(ECN_RELEASED_BENCH).log; \
	grep -q '^SIGNOFF PARTIAL' $(XLAT_ROOT)/$(ECN_RELEASED_BENCH).log && ! grep -q '^FAIL' $(XLAT_ROOT)/$(ECN_RELEASED_BENCH).log

check-slvt-ecn:
	python3 $(XLAT_ROOT)/scripts/check_slvt.py $(ECN_RESULTS)/6_final.v

check-drop-ecn:
	$(MAKE) --no-print-directory check-drop SIGNOFF_REPORT=$(XLAT_ROOT)/$(ECN_SIGNOFF)/report.json

check-floorplan-ecn:
	$(MAKE) --no-print-directory check-floorplan PLACED_DEF=$(ECN_RESULTS)/6_final.def FLOORPLAN_CHAINS=$(ECN_CHAINS)

# Compare each rail's drop with the monitor layout's
compare-drop-ecn:
	$(CHECK_PYTHON) $(XLAT_ROOT)/eco/ecn_drop.py --before $(XLAT_ROOT)/$(MONITOR_SIGNOFF)/ir \
		--after $(XLAT_ROOT)/$(ECN_SIGNOFF)/ir --out $(ECN_BUILD)/drop.txt

handoff-ecn check-handoff-ecn: %-ecn:
	$(MAKE) --no-print-directory $* HANDOFF_VARIANT=ecn SIGNOFF_DIR=$(XLAT_ROOT)/$(ECN_SIGNOFF)

# Shift through every chain of the ECO netlist, with the new flops in their places
scan-sim-ecn:
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECN_RESULTS)/6_final.v SCAN_CHAINS=$(ECN_CHAINS) \
		SCAN_BUILD=$(XLAT_ROOT)/build/scan_ecn

xcheck-netlist-ecn:
	$(MAKE) --no-print-directory xcheck-netlist SCAN_NETLIST=$(ECN_RESULTS)/6_final.v \
		XCHECK_NETLIST_BUILD=$(XLAT_ROOT)/build/xcheck/netlist_ecn

check-clock-tree-ecn:
	$(MAKE) --no-print-directory check-clock-tree RESULTS=$(ECN_RESULTS) HANDOFF=$(ECN_HANDOFF) \
		CLOCK_CHECK=$(XLAT_ROOT)/build/checks/clock_ecn

check-monitor-window-ecn:
	$(call monitor_window_check,$(ECN_HANDOFF)/xlat.gds,$(ECN_HANDOFF)/xlat.lef,$(MONITOR_RESULTS)/released.sha256)

# Hold the ECO's abstract to release 1.2's, the monitor layout's hand-off
check-pins-ecn:
	$(PIN_CHECK) --candidate $(ECN_HANDOFF)/xlat.lef

# Prove the ECO netlist equal to the patched RTL
equiv-ecn: $(ECN_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory equiv-ecn-run FILELIST=$(ECN_FILELIST) SYNTH_DIR=$(ECN_SYNTH_DIR)

equiv-ecn-run:
	$(call equiv_run,ecn_final,$(ECN_RESULTS)/6_final.v,$(EQUIV_SCAN_OUTPUTS),EQUIVALENT)

ECN_STEPS := ecn-final signoff-run-ecn check-ends-ecn check-ends-ecn-bad equiv-ecn bench-released-ecn handoff-ecn check-handoff-ecn \
	check-slvt-ecn check-drop-ecn check-floorplan-ecn compare-drop-ecn scan-sim-ecn xcheck-netlist-ecn \
	check-clock-tree-ecn check-monitor-window-ecn check-pins-ecn ecn-extra-bench

# Run the ECN bench's bad cases on copies of the patched sources
# Each patch of the list changes the patched RTL, and its run must fail with the listed message.
ECN_BENCH_BAD_LIST := $(XLAT_ROOT)/tests/cases/ecn_bench_bad_cases.txt

.PHONY: ecn-bench-bad
ecn-bench-bad: $(ECN_TREE)/files.f
	$(MAKE) --no-print-directory bench-bad SIM_ROOT=$(ECN_TREE) BENCH_BAD_LIST=$(ECN_BENCH_BAD_LIST) \
		SIM_BUILD=$(XLAT_ROOT)/build/tb_ecn

# Raise one VDD pin's drop over the limit in a copy of the ECN analysis, and expect the comparison to fail
.PHONY: compare-drop-ecn-bad
compare-drop-ecn-bad:
	@rm -rf $(ECN_BUILD)/drop_bad; mkdir -p $(ECN_BUILD)/drop_bad
	@cp $(XLAT_ROOT)/$(ECN_SIGNOFF)/ir/VSS.voltage.csv $(ECN_BUILD)/drop_bad/
	@awk -F, 'BEGIN { OFS = "," } NR == 2 { $$6 = "0.680000" } { print }' $(XLAT_ROOT)/$(ECN_SIGNOFF)/ir/VDD.voltage.csv \
		> $(ECN_BUILD)/drop_bad/VDD.voltage.csv
	@if $(CHECK_PYTHON) $(XLAT_ROOT)/eco/ecn_drop.py --before $(XLAT_ROOT)/$(MONITOR_SIGNOFF)/ir \
		--after $(ECN_BUILD)/drop_bad --out $(ECN_BUILD)/drop_bad/drop.txt > $(ECN_BUILD)/drop_bad/run.log 2>&1; then \
		echo "FAIL  compare-drop-ecn-bad: a pin 20 mV down passed"; exit 1; fi; \
	grep -q '^FAIL  ecn_drop: a rail passes' $(ECN_BUILD)/drop_bad/run.log \
		|| { tail -n 5 $(ECN_BUILD)/drop_bad/run.log; echo "FAIL  compare-drop-ecn-bad: the run failed for another reason"; exit 1; }; \
	echo "PASS  compare-drop-ecn-bad: a VDD pin 20 mV down (3.6% at 1.25 times) rejected"
