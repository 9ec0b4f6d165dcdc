# Proofs of surviving control mutants

FORMAL_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
XLAT_ROOT ?= $(abspath $(FORMAL_HOME)/../..)
FORMAL_RTL_DIR ?= $(XLAT_ROOT)/rtl
FORMAL_BUILD ?= $(XLAT_ROOT)/build/formal
FORMAL_WALL_S ?= 900

# Run one task of a proof in a folder of its own
# $(1) is the task, $(2) the folder, $(3) the verdict that passes (PASS or FAIL), $(4) the RTL folder,
# $(5) the check file whose assertion a wanted FAIL must name, $(6) the .sby file, $(7) the mutant copy and
# $(8) the number of nets the task cuts besides the 14 macros, empty for a task without the design around it.
# A FAIL passes only with its trace. The cuts are counted, because a cut whose name matches nothing passes
# silently.
define formal_run
	@set -e; cd $(XLAT_ROOT); work=$(FORMAL_BUILD)/$(2); rm -rf $$work $$work.log; mkdir -p $(FORMAL_BUILD); \
	test -d $(4) || { echo "formal $(2): FAIL, $(4) is missing"; exit 1; }; \
	echo "formal $(2): proving task $(1) of $(notdir $(6)) on $(4), $(3) wanted"; \
	start=$$(date +%s); status=0; \
	FORMAL_RTL=$(4) FORMAL_STUCK=$(7) timeout $(FORMAL_WALL_S) sby -f -d $$work $(6) $(1) \
		> $$work.log 2>&1 || status=$$?; \
	verdict=$$(cut -d' ' -f1 $$work/status 2>/dev/null || true); \
	grep -E '\] summary: +(engine_|counterexample|failed)' $$work.log | sed 's/^SBY .*summary: */  /' || true; \
	echo "formal $(2): the proof ended $${verdict:-with no verdict} (exit $$status) after $$(( $$(date +%s) - start )) s, log $$work.log"; \
	if [ "$$verdict" != "$(3)" ]; then tail -n 20 $$work.log; echo "formal $(2): FAIL, verdict $(3) wanted"; exit 1; fi; \
	$(if $(8),$(call formal_cuts,$(2),$(8))) \
	$(if $(filter FAIL,$(3)),$(call formal_trace,$(2),$(5))) \
	echo "formal $(2): PASS"
endef

# Count the cut macros and nets
define formal_cuts
	boxes=$$(grep -c 'making all cell outputs cutpoints' $$work/model/design.log || true); \
	nets=$$(grep -c '^Making wire .* a cutpoint' $$work/model/design.log || true); \
	echo "formal $(1): $$boxes macros and $$nets nets cut"; \
	if [ "$$boxes" != 14 ] || [ "$$nets" != $(2) ]; then echo "formal $(1): FAIL, 14 macros and $(2) nets should be cut"; exit 1; fi;
endef

# Check that a wanted failure left a trace and failed in the task's own checks
define formal_trace
	test -s $$work/engine_0/trace.vcd || { echo "formal $(1): FAIL, no trace"; exit 1; }; \
	grep -q '\] summary: *failed assertion .* at $(2):' $$work.log \
		|| { echo "formal $(1): FAIL, no assertion of $(2) failed"; exit 1; }; \
	echo "formal $(1): trace in $$work/engine_0/trace.vcd";
endef

# Write a mutant as a module of its own beside the real one
# $(1) names the mutant, $(2) is the module and $(3) the patch. The patch tool refuses to write through the
# build folder's symbolic link, so it gets the real path. No fuzz is allowed, so that a changed line fails.
define formal_stuck_rule
FORMAL_STUCK_$(1) := $(FORMAL_BUILD)/stuck/$(1)/$(2)_stuck.sv

$(FORMAL_BUILD)/stuck/$(1)/$(2)_stuck.sv: $(FORMAL_RTL_DIR)/$(2).sv $(3)
	@mkdir -p $$(dir $$@)
	@real=$$$$(cd $$(dir $$@) && pwd -P); rm -f $$@; \
	patch -s -F 0 -o $$$$real/$$(notdir $$@) $$< < $(3) \
		|| { rm -f $$@; echo "formal stuck: FAIL, $$(notdir $(3)) did not apply to $$<"; exit 1; }
	@echo "formal stuck: wrote $$@ from $$(notdir $(3))"
endef

$(eval $(call formal_stuck_rule,decide,xlat_head_builder,$(FORMAL_HOME)/decide_stuck.patch))
$(eval $(call formal_stuck_rule,build,xlat_head_builder,$(FORMAL_HOME)/build_stuck.patch))
$(eval $(call formal_stuck_rule,pending,xlat_head_builder,$(FORMAL_HOME)/pending_stuck.patch))
$(eval $(call formal_stuck_rule,ready,xlat_patch,$(FORMAL_HOME)/ready_stuck.patch))
$(eval $(call formal_stuck_rule,table,xlat_register_file,$(FORMAL_HOME)/table_stuck.patch))
$(eval $(call formal_stuck_rule,drop,xlat_strip_aligner,$(FORMAL_HOME)/drop_stuck.patch))
$(eval $(call formal_stuck_rule,gate,xlat_translator,$(FORMAL_HOME)/gate_stuck.patch))
$(eval $(call formal_stuck_rule,gate_shut,xlat_translator,$(XLAT_ROOT)/tests/cases/formal_gate_shut.patch))

FORMAL_STUCK := $(FORMAL_STUCK_decide)
FORMAL_SBY := tests/formal/decide.sby

.PHONY: proof-decide proof-decide-invariant proof-decide-miter proof-decide-reach proof-decide-alone proof-decide-bad

proof-decide: proof-decide-invariant proof-decide-miter proof-decide-reach proof-decide-alone

proof-decide-invariant:
	$(call formal_run,invariant,invariant,PASS,$(FORMAL_RTL_DIR),,$(FORMAL_SBY),,3)

proof-decide-miter: $(FORMAL_STUCK)
	$(call formal_run,miter,miter,PASS,$(FORMAL_RTL_DIR),,$(FORMAL_SBY),$(FORMAL_STUCK),3)

# Reach a waiting record with its hit in the same cycle, and with its hit stored earlier
proof-decide-reach:
	$(call formal_run,reach_meet,reach_meet,FAIL,$(FORMAL_RTL_DIR),decide_reach.sv,$(FORMAL_SBY),,3)
	$(call formal_run,reach_wait,reach_wait,FAIL,$(FORMAL_RTL_DIR),decide_reach.sv,$(FORMAL_SBY),,3)

# Show that the head builder alone, with free inputs, does not decide the mutant
proof-decide-alone: $(FORMAL_STUCK)
	$(call formal_run,alone,alone,FAIL,$(FORMAL_RTL_DIR),decide_alone.sv,$(FORMAL_SBY),$(FORMAL_STUCK),)

# Delay the hit pulse by a cycle in a copy of the RTL, where the invariant and the miter must fail with a trace
FORMAL_BAD_PATCH := $(XLAT_ROOT)/tests/cases/formal_hit_late.patch
FORMAL_BAD_RTL := $(FORMAL_BUILD)/bad_rtl

proof-decide-bad: $(FORMAL_STUCK) $(FORMAL_BAD_PATCH)
	@rm -rf $(FORMAL_BAD_RTL); mkdir -p $(FORMAL_BAD_RTL)
	@cp -r $(FORMAL_RTL_DIR) $(FORMAL_BAD_RTL)/rtl
	@patch -s -d $(FORMAL_BAD_RTL) -p1 < $(FORMAL_BAD_PATCH) \
		|| { echo "formal bad: FAIL, $(notdir $(FORMAL_BAD_PATCH)) did not apply"; exit 1; }
	@echo "formal bad: applied $(notdir $(FORMAL_BAD_PATCH)) to $(FORMAL_BAD_RTL)/rtl"
	$(call formal_run,invariant,bad,FAIL,$(FORMAL_BAD_RTL)/rtl,decide_invariant.sv,$(FORMAL_SBY),,3)
	$(call formal_run,miter,bad_miter,FAIL,$(FORMAL_BAD_RTL)/rtl,decide_miter.sv,$(FORMAL_SBY),$(FORMAL_STUCK),3)

.PHONY: proof-mutants proof-build proof-pending proof-ready proof-table proof-gate proof-mutants-open proof-table-miter \
	proof-drop proof-mutants-bad proof-mutants-ecn

proof-mutants: proof-decide proof-build proof-pending proof-ready proof-gate proof-table

# Run the proofs that end without a verdict within the time limit, so that this target fails until they do
proof-mutants-open: proof-table-miter proof-drop

# Show that a record met by its hit is decided before its result, when only build waits for it
proof-build: $(FORMAL_STUCK_build)
	$(call formal_run,late,build_late,FAIL,$(FORMAL_RTL_DIR),head_late.sv,tests/formal/head.sby,,3)
	$(call formal_run,build_miter,build_miter,FAIL,$(FORMAL_RTL_DIR),decide_miter.sv,tests/formal/head.sby,$(FORMAL_STUCK_build),3)

proof-pending: $(FORMAL_STUCK_pending)
	$(call formal_run,pending_miter,pending_miter,FAIL,$(FORMAL_RTL_DIR),decide_miter.sv,tests/formal/head.sby,$(FORMAL_STUCK_pending),3)

# Show that a stripped beat can reach the patch in the cycle its head is written
proof-ready: $(FORMAL_STUCK_ready)
	$(call formal_run,invariant,ready_invariant,FAIL,$(FORMAL_RTL_DIR),ready_invariant.sv,tests/formal/ready.sby,,2)
	$(call formal_run,miter,ready_miter,FAIL,$(FORMAL_RTL_DIR),ready_miter.sv,tests/formal/ready.sby,$(FORMAL_STUCK_ready),2)
	$(call formal_run,alone,ready_alone,FAIL,$(FORMAL_RTL_DIR),ready_alone.sv,tests/formal/ready.sby,$(FORMAL_STUCK_ready),)

proof-table: $(FORMAL_STUCK_table)
	$(call formal_run,invariant,table_invariant,PASS,$(FORMAL_RTL_DIR),,tests/formal/table.sby,,3)
	$(call formal_run,alone,table_alone,FAIL,$(FORMAL_RTL_DIR),table_alone.sv,tests/formal/table.sby,$(FORMAL_STUCK_table),)

proof-table-miter: $(FORMAL_STUCK_table) proof-table
	$(call formal_run,miter,table_miter,PASS,$(FORMAL_RTL_DIR),,tests/formal/table.sby,$(FORMAL_STUCK_table),3)

proof-drop: $(FORMAL_STUCK_drop)
	$(call formal_run,invariant,drop_invariant,PASS,$(FORMAL_RTL_DIR),,tests/formal/drop.sby,,1)
	$(call formal_run,miter,drop_miter,PASS,$(FORMAL_RTL_DIR),,tests/formal/drop.sby,$(FORMAL_STUCK_drop),1)
	$(call formal_run,alone,drop_alone,FAIL,$(FORMAL_RTL_DIR),drop_alone.sv,tests/formal/drop.sby,$(FORMAL_STUCK_drop),)

proof-gate: $(FORMAL_STUCK_gate)
	$(call formal_run,ignore,gate_ignore,PASS,$(FORMAL_RTL_DIR),,tests/formal/gate.sby,,)
	$(call formal_run,miter,gate_miter,PASS,$(FORMAL_RTL_DIR),,tests/formal/gate.sby,$(FORMAL_STUCK_gate),3)
	$(call formal_run,alone,gate_alone,FAIL,$(FORMAL_RTL_DIR),gate_alone.sv,tests/formal/gate.sby,$(FORMAL_STUCK_gate),)

# Plant faults that the new invariant, miter and ignore proofs must each catch with a trace
# An early table response breaks the register file's invariant, a patch that writes the header into
# exception beats reads the translator fields of an exception head, and a sum gate that never opens on a
# translation is a mutant that the gate miter must see.
FORMAL_BAD_MUTANTS_RTL := $(FORMAL_BUILD)/bad_mutants_rtl

proof-mutants-bad: $(FORMAL_STUCK_gate_shut)
	@rm -rf $(FORMAL_BAD_MUTANTS_RTL); mkdir -p $(FORMAL_BAD_MUTANTS_RTL)
	@cp -r $(FORMAL_RTL_DIR) $(FORMAL_BAD_MUTANTS_RTL)/rtl
	@for planted in formal_response_early formal_header_exception; do \
		patch -s -d $(FORMAL_BAD_MUTANTS_RTL) -p1 < $(XLAT_ROOT)/tests/cases/$$planted.patch \
			|| { echo "formal bad: FAIL, $$planted.patch did not apply"; exit 1; }; \
		echo "formal bad: applied $$planted.patch to $(FORMAL_BAD_MUTANTS_RTL)/rtl"; \
	done
	$(call formal_run,invariant,bad_table_invariant,FAIL,$(FORMAL_BAD_MUTANTS_RTL)/rtl,table_invariant.sv,tests/formal/table.sby,,3)
	$(call formal_run,ignore,bad_gate_ignore,FAIL,$(FORMAL_BAD_MUTANTS_RTL)/rtl,gate_ignore.sv,tests/formal/gate.sby,,)
	$(call formal_run,miter,bad_gate_miter,FAIL,$(FORMAL_RTL_DIR),gate_miter.sv,tests/formal/gate.sby,$(FORMAL_STUCK_gate_shut),3)

# Run the same proofs on the ECN layout's patched RTL
FORMAL_ECN_RTL ?= $(XLAT_ROOT)/build/ecn/src/rtl

proof-mutants-ecn:
	@test -f $(FORMAL_ECN_RTL)/files.f || { echo "formal ecn: FAIL, $(FORMAL_ECN_RTL) is missing, run make ecn-tree"; exit 1; }
	$(MAKE) --no-print-directory proof-mutants FORMAL_RTL_DIR=$(FORMAL_ECN_RTL) FORMAL_BUILD=$(XLAT_ROOT)/build/formal/ecn
