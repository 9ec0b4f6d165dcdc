# Tool command lines of the ECN functional ECO

# Synthesis of the patched RTL, with the released script, constraints and thread count
ECN_SYNTH_CMD = $(GATESYN) $(XLAT_ROOT)/tools/synth.tcl -root $(ECN_TREE) -filelist $(ECN_FILELIST) \
	-sdc $(FUNC_SDC) -out $(ECN_SYNTH_DIR) -threads $(FLOW_THREADS)

# Prove the released netlist with the patch against the new netlist, register by register
# $(1) is the patched netlist, $(2) the new one, $(3) the run's folder and $(4) the list that the points still
# differing are added to. The chains' outputs come out of both, and scan_en and scan_mode are held low. The shell
# gets 0 for a proof, 1 with the points added for a difference, and stops the recipe for no answer.
ECN_PROOF_LIBS = $(foreach lib,$(EQUIV_LIBS),--lib $(lib))
ecn_patch_proof = { root=$$(mkdir -p $(3)/in && cd $(3) && pwd -P) && \
	python3 $(XLAT_ROOT)/scripts/netlist_drop_ports.py --top xlat $(1) $$root/in/patched.v $(EQUIV_SCAN_OUTPUTS) && \
	python3 $(XLAT_ROOT)/scripts/netlist_drop_ports.py --top xlat $(2) $$root/in/changed.v $(EQUIV_SCAN_OUTPUTS) && \
	cd $$root && status=0 && $(EQCHECK) in/patched.v in/changed.v --top xlat $(ECN_PROOF_LIBS) --paired --clock clk --clock pclk \
		--const scan_en=0 --const scan_mode=0 --report report.json --log eqcheck.log --threads $(EQUIV_THREADS) \
		--wall $(EQUIV_WALL_S) > run.log 2>&1 || status=$$?; \
	grep -m1 -E '^(EQUIVALENT|NOT EQUIVALENT|NOT-EQUIVALENT|INCONCLUSIVE)' run.log | sed 's/^/ecn: proof: /'; \
	if [ $$status -eq 1 ]; then \
		python3 $(XLAT_ROOT)/tools/ecn_points.py report.json >> $(4) && sort -u -o $(4) $(4) && test -s $(4); \
		false; \
	elif [ $$status -ne 0 ]; then \
		tail -n 20 run.log; echo "ecn: FAIL, the proof gave no answer (exit $$status)"; exit 1; \
	fi; }
