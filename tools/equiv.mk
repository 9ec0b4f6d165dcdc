# Equivalence checks of the netlists against the RTL

EQCHECK ?= /usr/local/bin/eqcheck
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1800
EQUIV_TOP := xlat
EQUIV_JOB := $(XLAT_ROOT)/tools/equiv_job.yaml
EQUIV_STAGES := $(SYNTH_DIR)/stages
EQUIV_SYNTH_NETLIST := $(SYNTH_DIR)/xlat.v
EQUIV_PLACED_NETLIST := $(RESULTS)/3_place.v
EQUIV_ROOT := $(XLAT_ROOT)/build/equiv$(VARIANT_SUFFIX)
EQUIV_BAD_NETLIST := $(EQUIV_ROOT)/bad_place.v
EQUIV_SCAN_OUTPUTS := scan_out

# Read the libraries that synthesis maps to, macros last
EQUIV_LIB_DIR := $(realpath $(FLOW_HOME))/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach flavour,LVT RVT SLVT,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_, \
	INVBUF_$(flavour)_SS_nldm_220122.lib.gz SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
	AO_$(flavour)_SS_nldm_211120.lib.gz OA_$(flavour)_SS_nldm_211120.lib.gz SEQ_$(flavour)_SS_nldm_220123.lib)) \
	$(foreach macro,fakeram7_256x34 fakeram_256x128 fakeram7_64x256 fakeregfile_64x64,$(EQUIV_LIB_DIR)/$(macro).lib)
EQUIV_COMMA := ,
EQUIV_LIB_LIST := $(subst ' ','$(EQUIV_COMMA) ',$(patsubst %,'%',$(EQUIV_LIBS)))

# Findings of the reference that leave a value unknown
EQUIV_X_FINDINGS := ^(x|z|undriven|full_case|parallel_case)[[:space:]]

# Prove one netlist against the RTL in a folder of its own
# $(1) names the folder, $(2) is the netlist, $(3) the outputs that the layout rewires, $(4) the verdict that passes
# and $(5), for a planted fault, the file of the outputs at which the difference must show.
# Scan ports that the RTL ties off come out of both designs, and the inputs lie one folder below the run.
# Every x of the reference stays free, so a finding that leaves a value unknown stops the run before the proof.
# The run goes in the real path of the build folder, since the checker refuses a path through a symbolic link.
define equiv_run
	@set -e; root=$$(mkdir -p $(EQUIV_ROOT) && cd $(EQUIV_ROOT) && pwd -P); \
	test -n "$$root"; work=$$root/$(1); rm -rf $$work; mkdir -p $$work/in; cd $$work; \
	echo "equiv $(1): writing the reference from $(words $(RTL_SOURCES)) RTL files"; \
	test -f $(2) || { echo "equiv $(1): FAIL, $(2) is missing"; exit 1; }; \
	test -d $(EQUIV_STAGES) || { echo "equiv $(1): FAIL, $(EQUIV_STAGES) is missing"; exit 1; }; \
	$(GATESYN) ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) -o in/ref.v \
		--findings in/findings.txt $(addprefix --remove-port ,$(3)) --threads $(EQUIV_THREADS) \
		$(RTL_SOURCES) > ref.log 2>&1 || { tail -n 20 ref.log; echo "equiv $(1): FAIL, no reference"; exit 1; }; \
	python3 $(XLAT_ROOT)/scripts/netlist_drop_ports.py --top $(EQUIV_TOP) $(2) in/net.v $(3); \
	cp -r $(EQUIV_STAGES) in/stages; \
	test -s in/findings.txt || { echo "equiv $(1): FAIL, the reference wrote no findings"; exit 1; }; \
	if grep -qE '$(EQUIV_X_FINDINGS)' in/findings.txt; then \
		echo "equiv $(1): FAIL, the reference has values that the RTL leaves unknown"; \
		grep -E '$(EQUIV_X_FINDINGS)' in/findings.txt | sed 's/^/  /'; exit 1; \
	fi; \
	echo "equiv $(1): the reference has no x, z, undriven, full_case or parallel_case finding"; \
	sed -e "s|@TOP@|$(EQUIV_TOP)|" -e "s|@LIBS@|$(EQUIV_LIB_LIST)|" \
		-e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" $(EQUIV_JOB) > job.yaml; \
	grep -qx 'golden_x: free' job.yaml || { echo "equiv $(1): FAIL, the job does not keep golden_x free"; exit 1; }; \
	echo "equiv $(1): proving $(notdir $(2)) in $$work"; \
	start=$$(date +%s); status=0; \
	timeout $$(( $(EQUIV_WALL_S) + 300 )) $(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -h -m1 'Verdict:' run.log | sed 's/^.*Verdict: /  /' | cut -c1-400 || true; \
	echo "equiv $(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne $(if $(filter NOT-EQUIVALENT,$(4)),1,0) ] || ! grep -q 'Verdict: $(4) (exit' run.log; then \
		tail -n 20 run.log; echo "equiv $(1): FAIL, verdict $(4) wanted"; exit 1; \
	fi; \
	$(if $(5),$(call equiv_difference,$(1),$(5))) \
	echo "equiv $(1): PASS"
endef

# Check that a difference comes with its waves and shows at an output of the planted gate
define equiv_difference
	test -s difference.vcd || { echo "equiv $(1): FAIL, no waves of the difference"; exit 1; }; \
	points=$$(sed -n 's/^.*Found difference for PO: \([^ ]*\).*$$/\1/p' run.log | sort -u); \
	echo "equiv $(1): the difference shows at $$(echo $${points:-no output})"; \
	echo "$$points" | grep -qxFf $(2) || { echo "equiv $(1): FAIL, no difference at $$(cat $(2))"; exit 1; };
endef

.PHONY: equiv equiv-synth equiv-place equiv-bad

equiv: equiv-synth equiv-place

EQUIV_SYNTH_FOLDER ?= synth
equiv-synth: $(EQUIV_SYNTH_NETLIST)
	$(call equiv_run,$(EQUIV_SYNTH_FOLDER),$(EQUIV_SYNTH_NETLIST),,EQUIVALENT)

equiv-place: $(RESULTS)/3_place.odb
	$(call equiv_run,place,$(EQUIV_PLACED_NETLIST),$(EQUIV_SCAN_OUTPUTS),EQUIVALENT)

# Plant one changed gate in the placed netlist, which the checker must refuse
# The gate drives outputs alone, so the registers pair as in the good netlist and the checker reports the
# difference (exit 1). Only that verdict passes, with the waves of the difference and a failing point among
# the outputs of the gate. No answer (exit 2), a time-out or a crash fails.
equiv-bad: $(RESULTS)/3_place.odb
	@mkdir -p $(dir $(EQUIV_BAD_NETLIST))
	python3 $(XLAT_ROOT)/tests/cases/make_bad_netlist.py $(EQUIV_PLACED_NETLIST) $(EQUIV_BAD_NETLIST)
	$(call equiv_run,bad,$(EQUIV_BAD_NETLIST),$(EQUIV_SCAN_OUTPUTS),NOT-EQUIVALENT,$(EQUIV_BAD_NETLIST).outputs)

# Take the spare entries out of the head queue in a copy of the RTL, and expect the reference's unknowns to stop
# the run before any proof
EQUIV_X_PATCH := $(XLAT_ROOT)/tests/cases/equiv_x_bad.patch
EQUIV_X_RTL := $(EQUIV_ROOT)/x_bad_rtl

.PHONY: equiv-x-bad
equiv-x-bad: $(EQUIV_SYNTH_NETLIST)
	@rm -rf $(EQUIV_X_RTL); mkdir -p $(EQUIV_X_RTL)
	@cp -r $(XLAT_ROOT)/rtl $(EQUIV_X_RTL)/rtl
	@patch -s -d $(EQUIV_X_RTL) -p1 < $(EQUIV_X_PATCH) || { echo "FAIL  equiv-x-bad: $(EQUIV_X_PATCH) did not apply"; exit 1; }
	@sed 's|^rtl/|$(EQUIV_X_RTL)/rtl/|' $(FILELIST) > $(EQUIV_X_RTL)/files.f
	@status=0; $(MAKE) --no-print-directory -o $(EQUIV_SYNTH_NETLIST) equiv-synth FILELIST=$(EQUIV_X_RTL)/files.f EQUIV_SYNTH_FOLDER=x_bad \
		> $(EQUIV_X_RTL)/equiv.log 2>&1 || status=$$?; \
	grep -E '^equiv |^  x ' $(EQUIV_X_RTL)/equiv.log; \
	if [ $$status -eq 0 ]; then echo "FAIL  equiv-x-bad: the reference with unknowns passed"; exit 1; fi; \
	grep -q 'FAIL, the reference has values that the RTL leaves unknown' $(EQUIV_X_RTL)/equiv.log \
		|| { echo "FAIL  equiv-x-bad: the run failed, but not on the reference's unknowns"; exit 1; }; \
	grep -q 'proving' $(EQUIV_X_RTL)/equiv.log && { echo "FAIL  equiv-x-bad: a proof was started"; exit 1; }; \
	echo "PASS  equiv-x-bad: the reference's unknowns stopped the run before the proof"
