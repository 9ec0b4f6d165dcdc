# Proofs of the head builder's decide condition

FORMAL_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
XLAT_ROOT ?= $(abspath $(FORMAL_HOME)/../..)
FORMAL_BUILD := $(XLAT_ROOT)/build/formal
FORMAL_SBY := tests/formal/decide.sby
FORMAL_WALL_S ?= 900
FORMAL_STUCK := $(FORMAL_BUILD)/stuck/xlat_head_builder_stuck.sv
FORMAL_STUCK_PATCH := $(XLAT_ROOT)/tests/formal/decide_stuck.patch

# Run one task of the proof in a folder of its own
# $(1) is the task, $(2) the folder, $(3) the verdict that passes (PASS or FAIL), $(4) the RTL folder and
# $(5) the check file whose assertion a wanted FAIL must name. A FAIL passes only with its trace. Every task but
# alone must show the 14 macros and the 3 nets cut, because a cut whose name matches nothing passes silently.
define formal_run
	@set -e; cd $(XLAT_ROOT); work=$(FORMAL_BUILD)/$(2); rm -rf $$work $$work.log; mkdir -p $(FORMAL_BUILD); \
	test -d $(4) || { echo "formal $(2): FAIL, $(4) is missing"; exit 1; }; \
	echo "formal $(2): proving task $(1) of $(FORMAL_SBY) on $(4), $(3) wanted"; \
	start=$$(date +%s); status=0; \
	FORMAL_RTL=$(4) FORMAL_STUCK=$(FORMAL_STUCK) timeout $(FORMAL_WALL_S) sby -f -d $$work $(FORMAL_SBY) $(1) \
		> $$work.log 2>&1 || status=$$?; \
	verdict=$$(cut -d' ' -f1 $$work/status 2>/dev/null || true); \
	grep -E '\] summary: +(engine_|counterexample|failed)' $$work.log | sed 's/^SBY .*summary: */  /' || true; \
	echo "formal $(2): the proof ended $${verdict:-with no verdict} (exit $$status) after $$(( $$(date +%s) - start )) s, log $$work.log"; \
	if [ "$$verdict" != "$(3)" ]; then tail -n 20 $$work.log; echo "formal $(2): FAIL, verdict $(3) wanted"; exit 1; fi; \
	$(if $(filter-out alone,$(1)),$(call formal_cuts,$(2))) \
	$(if $(filter FAIL,$(3)),$(call formal_trace,$(2),$(5))) \
	echo "formal $(2): PASS"
endef

# Count the cut macros and nets
define formal_cuts
	boxes=$$(grep -c 'making all cell outputs cutpoints' $$work/model/design.log || true); \
	nets=$$(grep -c '^Making wire .* a cutpoint' $$work/model/design.log || true); \
	echo "formal $(1): $$boxes macros and $$nets nets cut"; \
	if [ "$$boxes" != 14 ] || [ "$$nets" != 3 ]; then echo "formal $(1): FAIL, 14 macros and 3 nets should be cut"; exit 1; fi;
endef

# Check that a wanted failure left a trace and failed in the task's own checks
define formal_trace
	test -s $$work/engine_0/trace.vcd || { echo "formal $(1): FAIL, no trace"; exit 1; }; \
	grep -q '\] summary: *failed assertion .* at $(2):' $$work.log \
		|| { echo "formal $(1): FAIL, no assertion of $(2) failed"; exit 1; }; \
	echo "formal $(1): trace in $$work/engine_0/trace.vcd";
endef

.PHONY: proof-decide proof-decide-invariant proof-decide-miter proof-decide-reach proof-decide-alone proof-decide-bad

proof-decide: proof-decide-invariant proof-decide-miter proof-decide-reach proof-decide-alone

# Write the mutant as a module of its own beside the real head builder
# The patch tool refuses to write through the build folder's symbolic link, so it gets the real path.
$(FORMAL_STUCK): $(XLAT_ROOT)/rtl/xlat_head_builder.sv $(FORMAL_STUCK_PATCH)
	@mkdir -p $(dir $@)
	@real=$$(cd $(dir $@) && pwd -P); rm -f $@; \
	patch -s -o $$real/$(notdir $@) $< < $(FORMAL_STUCK_PATCH) \
		|| { rm -f $@; echo "formal stuck: FAIL, $(notdir $(FORMAL_STUCK_PATCH)) did not apply"; exit 1; }
	@echo "formal stuck: wrote $@ from $(notdir $(FORMAL_STUCK_PATCH))"

proof-decide-invariant:
	$(call formal_run,invariant,invariant,PASS,rtl)

proof-decide-miter: $(FORMAL_STUCK)
	$(call formal_run,miter,miter,PASS,rtl)

# Reach a waiting record with its hit in the same cycle, and with its hit stored earlier
proof-decide-reach:
	$(call formal_run,reach_meet,reach_meet,FAIL,rtl,decide_reach.sv)
	$(call formal_run,reach_wait,reach_wait,FAIL,rtl,decide_reach.sv)

# Show that the head builder alone, with free inputs, does not decide the mutant
proof-decide-alone: $(FORMAL_STUCK)
	$(call formal_run,alone,alone,FAIL,rtl,decide_alone.sv)

# Delay the hit pulse by a cycle in a copy of the RTL, where the invariant and the miter must fail with a trace
FORMAL_BAD_PATCH := $(XLAT_ROOT)/tests/cases/formal_hit_late.patch
FORMAL_BAD_RTL := $(FORMAL_BUILD)/bad_rtl

proof-decide-bad: $(FORMAL_STUCK) $(FORMAL_BAD_PATCH)
	@rm -rf $(FORMAL_BAD_RTL); mkdir -p $(FORMAL_BAD_RTL)
	@cp -r $(XLAT_ROOT)/rtl $(FORMAL_BAD_RTL)/rtl
	@patch -s -d $(FORMAL_BAD_RTL) -p1 < $(FORMAL_BAD_PATCH) \
		|| { echo "formal bad: FAIL, $(notdir $(FORMAL_BAD_PATCH)) did not apply"; exit 1; }
	@echo "formal bad: applied $(notdir $(FORMAL_BAD_PATCH)) to $(FORMAL_BAD_RTL)/rtl"
	$(call formal_run,invariant,bad,FAIL,$(FORMAL_BAD_RTL)/rtl,decide_invariant.sv)
	$(call formal_run,miter,bad_miter,FAIL,$(FORMAL_BAD_RTL)/rtl,decide_miter.sv)
