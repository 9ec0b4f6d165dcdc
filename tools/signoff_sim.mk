# Simulator command lines of the scan and reset checks

POPPY ?= poppy
SIGNOFF_SIM_THREADS ?= 4
SCAN_SIM_TIMEOUT ?= 600
XCHECK_SIM_TIMEOUT ?= 300
SCAN_KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Write the cell models as a library list
# The kit has behavioural models of the RVT cells only. The L and SL cells have the same functions,
# so renamed copies of the RVT files stand in for them. The shared UDPs are guarded by defines.
# empty.v holds the tap, filler and decap cells that a placed netlist lists.
# $(1) is the folder of the copies, $(2) the list to write.
define scan_cell_list
	@kit_models=$$(ls $(SCAN_KIT_CELLS)/asap7sc7p5t_*_RVT_*.v $(SCAN_KIT_CELLS)/empty.v 2>/dev/null); \
	if [ -z "$$kit_models" ]; then echo "FAIL  no ASAP7 cell models in $(SCAN_KIT_CELLS)"; exit 1; fi; \
	rm -rf $(1); mkdir -p $(1); \
	for model in $$kit_models; do \
		for flavour in L SL; do \
			sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(1)/$${flavour}_$$(basename $$model); \
		done; \
	done; \
	for model in $$kit_models $(1)/*.v; do echo "-v $$model"; done > $(2); \
	echo "$@: cell models from $(SCAN_KIT_CELLS), L and SL copies in $(1)"
endef

# Shift the chains of a netlist, from X, without timing
# $(1) is the file list, $(2) the chain file.
scan_sim_cmd = timeout -k 10 $(SCAN_SIM_TIMEOUT) $(POPPY) sim -f $(1) --top xlat_scan_tb --timescale 1ns/1ps \
	--seed 1 --threads $(SIGNOFF_SIM_THREADS) -nospecify +chains=$(2)

# Reset the RTL in four states
# $(1) is the file list of the RTL; the bench and the macro models follow it.
xcheck_sim_cmd = timeout -k 10 $(XCHECK_SIM_TIMEOUT) $(POPPY) sim -f $(1) $(XCHECK_MODELS) $(XCHECK_BENCH) \
	--top xlat_xcheck_tb --timescale 1ns/1ps --seed 1 --threads $(SIGNOFF_SIM_THREADS)

# Reset a netlist in four states, from X, without timing
# $(1) is the file list with the cells, macros, netlist and bench; $(2) the list of points left unknown by pessimism.
xcheck_netlist_cmd = timeout -k 10 $(XCHECK_SIM_TIMEOUT) $(POPPY) sim -f $(1) --top xlat_xcheck_tb --timescale 1ns/1ps \
	--seed 1 --threads $(SIGNOFF_SIM_THREADS) -nospecify +unknowns=$(2)
