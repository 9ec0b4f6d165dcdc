# Hand-off views of xlat for the top level

# The layout is a flow variant's final files (base is the released flow, monitor the M8 opening, fast the
# 1.2 GHz grade), and the drop and power reports come from the sign-off folder of the same layout.
HANDOFF_VARIANT ?= $(FLOW_VARIANT)
HANDOFF_RESULTS := $(XLAT_BUILD)/results/asap7/xlat/$(HANDOFF_VARIANT)
HANDOFF_SUFFIX := $(if $(filter base,$(HANDOFF_VARIANT)),,_$(HANDOFF_VARIANT))
HANDOFF := $(XLAT_BUILD)/handoff$(HANDOFF_SUFFIX)
VIEW_SDC := $(XLAT_BUILD)/objects/xlat_views$(HANDOFF_SUFFIX).sdc
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
SIGNOFF_DIR ?= $(XLAT_ROOT)/$(SIGNOFF_OUT)
SIGNOFF_HANDOFF_FILES := report.json ir/VDD.log ir/VSS.log ir/VDD.voltage.csv ir/VSS.voltage.csv \
	power/power.log power/instances.tsv

.PHONY: handoff check-handoff check-handoff-bad

handoff: $(HANDOFF_RESULTS)/6_final.gds
	$(call stage_start,handoff)
	@for file in $(SIGNOFF_HANDOFF_FILES); do \
		[ -s $(SIGNOFF_DIR)/$$file ] || { echo "handoff: $(SIGNOFF_DIR)/$$file is missing, run sign-off first"; exit 1; }; \
	done
	@layout=$$(sha256sum $(HANDOFF_RESULTS)/6_final.def | cut -d' ' -f1); \
	grep -q "\"$$layout\"" $(SIGNOFF_DIR)/report.json \
		|| { echo "handoff: $(SIGNOFF_DIR)/report.json was made on another layout than $(HANDOFF_RESULTS)/6_final.def"; exit 1; }
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/signoff/ir $(HANDOFF)/signoff/power $(dir $(VIEW_SDC))

	sed '/^[[:space:]]*set_driving_cell/d' $(FUNC_SDC) > $(VIEW_SDC)
	for corner in $(HANDOFF_CORNERS); do \
		$(call PNR_RUN,$(FLOW_SCRIPTS)/handoff.tcl,handoff_$$corner) XLAT_CORNER=$$corner XLAT_HANDOFF=$(HANDOFF) \
			XLAT_VIEW_SDC=$(VIEW_SDC) FLOW_VARIANT=$(HANDOFF_VARIANT) || exit 1; \
	done

	$(call PNR_RUN,$(FLOW_SCRIPTS)/handoff_layout.tcl,handoff_layout) XLAT_HANDOFF=$(HANDOFF) FLOW_VARIANT=$(HANDOFF_VARIANT)

	for mode in $(HANDOFF_MODES); do \
		for corner in $(HANDOFF_CORNERS); do \
			$(call PNR_RUN,$(FLOW_SCRIPTS)/handoff_timing.tcl,handoff_$${mode}_$$corner) XLAT_CORNER=$$corner \
				XLAT_MODE=$$mode XLAT_MODE_SDC=$$(if [ $$mode = func ]; then echo $(FUNC_SDC); else echo $(SHIFT_SDC); fi) XLAT_HANDOFF=$(HANDOFF) \
				FLOW_VARIANT=$(HANDOFF_VARIANT) || exit 1; \
		done; \
	done
	{ echo "# Worst slack of xlat in ps by mode and corner, listed by handoff.mk from the sessions of flow/handoff_timing.tcl"; \
		printf "%-6s %-8s %10s %10s\n" "# mode" corner setup hold; \
		for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
			cat $(HANDOFF)/timing/$${mode}_$$corner.slack || exit 1; \
		done; done; } > $(HANDOFF)/timing/summary.txt
	rm -f $(HANDOFF)/timing/*.slack
	cat $(HANDOFF)/timing/summary.txt

	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/xlat.gds
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF)/xlat.v
	for file in $(SIGNOFF_HANDOFF_FILES); do cp $(SIGNOFF_DIR)/$$file $(HANDOFF)/signoff/$$file || exit 1; done

	@commit=$$(git -C $(XLAT_ROOT) rev-parse HEAD) || { echo "handoff: no commit to name in the manifest"; exit 1; }; \
	changes=$$(git -C $(XLAT_ROOT) status --porcelain | wc -l); \
	cd $(HANDOFF) && { \
		echo "# Files of the xlat hand-off with their size in bytes and sha256, listed by handoff.mk"; \
		echo "# built from commit $$commit"; \
		if [ $$changes -gt 0 ]; then \
			echo "# the work tree had $$changes uncommitted changes, so these files may differ from that commit's"; \
		fi; \
		find . -type f ! -name 'manifest.txt*' | sed 's|^\./||' | sort | while read file; do \
			echo "$$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1) $$file"; \
		done; \
	} > manifest.txt.new && mv manifest.txt.new manifest.txt
	head -n 3 $(HANDOFF)/manifest.txt
	ls -l $(HANDOFF) $(HANDOFF)/timing
	$(call stage_end,handoff)

# Read-back check of the views
# Each corner's timing is measured twice in OpenSTA: flat from the netlist and its parasitics, and through the
# timing view as one cell. A port passes when the view gives no more than 2 ps above its flat slack, which
# would hide a miss at the top, and no more than 2 ps below it. Views written with gates' joint inputs
# switching together read up to 12.7 ps low (r18).
HANDOFF_CHECK := $(XLAT_ROOT)/build/handoff_check$(HANDOFF_SUFFIX)
HANDOFF_UNTIMED := $(XLAT_ROOT)/scripts/check_handoff.untimed
HANDOFF_OPTIMISTIC := 2
HANDOFF_PESSIMISTIC := 2
CHECK_STA ?= $(shell command -v sta)

# Measure the port slack of one corner
# $(1) is the corner, $(2) the side (flat or model), $(3) the timing view, $(4) the output folder.
define handoff_port_slack
$(ORFS_CMD) run OPENROAD_EXE=$(CHECK_STA) RUN_SCRIPT=$(XLAT_ROOT)/scripts/check_handoff.tcl \
	RUN_LOG_NAME_STEM=check_handoff_$(2)_$(1) XLAT_CHECK_CORNER=$(1) XLAT_CHECK_SIDE=$(2) \
	XLAT_CHECK_NETLIST=$(if $(filter flat,$(2)),$(HANDOFF)/xlat.v,$(4)/xlat_check.v) XLAT_CHECK_MODEL=$(3) \
	XLAT_CHECK_SPEF=$(HANDOFF)/xlat_$(1).spef XLAT_CHECK_SDC=$(4)/xlat_check.sdc XLAT_CHECK_TABLE=$(4)/$(2)_$(1).txt \
	> $(4)/$(2)_$(1).log 2>&1 || { echo "FAIL  timing/$(1)              the $(2) session failed, log in $(4)/$(2)_$(1).log"; status=1; }; \
	grep -E '^(PASS|FAIL|reading|wrote)' $(4)/$(2)_$(1).log
endef

# Prepare a check folder: the constraints without drivers and helper, and no tables of an earlier run
# $(1) is the folder.
define handoff_check_folder
	@rm -rf $(1); mkdir -p $(1)
	@sed -e '/^[[:space:]]*set_driving_cell/d' -e '/^[[:space:]]*source /d' $(FUNC_SDC) > $(1)/xlat_check.sdc
endef

check-handoff:
	$(call handoff_check_folder,$(HANDOFF_CHECK))
	@status=0; \
	python3 $(XLAT_ROOT)/scripts/check_handoff.py views $(HANDOFF) --untimed $(HANDOFF_UNTIMED) --sdc $(FUNC_SDC) \
		--wrapper $(HANDOFF_CHECK)/xlat_check.v || status=1; \
	for corner in $(HANDOFF_CORNERS); do \
		$(call handoff_port_slack,$$corner,flat,,$(HANDOFF_CHECK)); \
		$(call handoff_port_slack,$$corner,model,$(HANDOFF)/xlat_$$corner.lib,$(HANDOFF_CHECK)); \
	done; \
	python3 $(XLAT_ROOT)/scripts/check_handoff.py timing $(HANDOFF_CHECK) --untimed $(HANDOFF_UNTIMED) \
		--optimistic $(HANDOFF_OPTIMISTIC) --pessimistic $(HANDOFF_PESSIMISTIC) || status=1; \
	test $$status -eq 0

# Drop a pin from a copy of the slow view, make one arc harder and one easier, and close the keep-out in a copy of the abstract,
# and expect each to be caught
HANDOFF_BAD := $(HANDOFF_CHECK)/bad
HANDOFF_BAD_PIN := s_axis_tvalid
HANDOFF_BAD_ARC := s_axis_tdata[7]
HANDOFF_BAD_EARLY_ARC := s_axis_tdata[8]

check-handoff-bad:
	$(call handoff_check_folder,$(HANDOFF_BAD))
	@python3 $(XLAT_ROOT)/tests/cases/make_bad_handoff_view.py $(HANDOFF)/xlat_slow.lib $(HANDOFF_BAD)/xlat_slow.lib \
		--drop '$(HANDOFF_BAD_PIN)' --shift '$(HANDOFF_BAD_ARC)' --by 20 --shift '$(HANDOFF_BAD_EARLY_ARC)' --by -8 --lef $(HANDOFF)/xlat.lef $(HANDOFF_BAD)/xlat.lef \
		|| { echo "FAIL  check-handoff-bad: no bad view was written"; exit 1; }
	@status=0; \
	python3 $(XLAT_ROOT)/scripts/check_handoff.py views $(HANDOFF) --untimed $(HANDOFF_UNTIMED) --sdc $(FUNC_SDC) \
		--lef $(HANDOFF_BAD)/xlat.lef --lib slow=$(HANDOFF_BAD)/xlat_slow.lib --wrapper $(HANDOFF_BAD)/xlat_check.v > $(HANDOFF_BAD)/views.log 2>&1; \
	views=$$?; cat $(HANDOFF_BAD)/views.log; \
	$(call handoff_port_slack,slow,flat,,$(HANDOFF_BAD)); \
	$(call handoff_port_slack,slow,model,$(HANDOFF_BAD)/xlat_slow.lib,$(HANDOFF_BAD)); \
	python3 $(XLAT_ROOT)/scripts/check_handoff.py timing $(HANDOFF_BAD) --untimed $(HANDOFF_UNTIMED) \
		--optimistic $(HANDOFF_OPTIMISTIC) --pessimistic $(HANDOFF_PESSIMISTIC) --corners slow > $(HANDOFF_BAD)/timing.log 2>&1; \
	timing=$$?; cat $(HANDOFF_BAD)/timing.log; \
	if [ $$views -eq 0 ] || ! grep -q '^FAIL  pins/slow .*$(HANDOFF_BAD_PIN)' $(HANDOFF_BAD)/views.log; then \
		echo "FAIL  check-handoff-bad: the dropped pin $(HANDOFF_BAD_PIN) was not caught"; exit 1; fi; \
	if ! grep -q '^FAIL  keepout/lef .*M5' $(HANDOFF_BAD)/views.log; then \
		echo "FAIL  check-handoff-bad: the obstruction in the keep-out was not caught"; exit 1; fi; \
	if [ $$timing -eq 0 ] || ! grep -qF '$(HANDOFF_BAD_ARC) flat' $(HANDOFF_BAD)/timing.log; then \
		echo "FAIL  check-handoff-bad: the shifted arc of $(HANDOFF_BAD_ARC) was not caught"; exit 1; fi; \
	if ! grep -qF '$(HANDOFF_BAD_EARLY_ARC) flat' $(HANDOFF_BAD)/timing.log; then \
		echo "FAIL  check-handoff-bad: the arc of $(HANDOFF_BAD_EARLY_ARC) made 8 ps easier was not caught"; exit 1; fi; \
	echo "PASS  check-handoff-bad: dropped pin $(HANDOFF_BAD_PIN), arcs of $(HANDOFF_BAD_ARC) 20 ps harder and $(HANDOFF_BAD_EARLY_ARC) 8 ps easier, and closed keep-out all rejected"
