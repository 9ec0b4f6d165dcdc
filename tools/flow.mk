# Tool command lines of the layout flow

GATESYN ?= /usr/local/bin/gatesyn
LAYPNR ?= /usr/local/bin/laypnr
FLOW_THREADS ?= 8

# Synthesis
SYNTH_CMD = $(GATESYN) $(XLAT_ROOT)/tools/synth.tcl -root $(XLAT_ROOT) -filelist $(FILELIST) \
	-sdc $(XLAT_SDC) -out $(SYNTH_DIR) -threads $(FLOW_THREADS)

# Place and route through the stock flow
# The platform overwrites DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 is barred since it
# has no scan twin. Unlike the platform's list, this one frees the scan flops, so that repair can size them,
# and the HB delay cells, which mend hold with a third of the buffers.
FLOW_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* O*xp*_ASAP7* INVxp*_ASAP7* HAxp*_ASAP7* MAJIxp*_ASAP7* \
	NAND*xp*_ASAP7* NOR*xp*_ASAP7* XNOR*xp*_ASAP7* XOR*xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*
# The stock flow's stage targets rely on the order in which they are named, so its make runs one job at a
# time, also inside a parallel make.
ORFS_CMD = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	OPENROAD_EXE=$(LAYPNR) YOSYS_EXE=$(shell command -v yosys) NUM_CORES=$(FLOW_THREADS) \
	XLAT_SDC=$(XLAT_SDC) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Scripts of our own on a saved stage, in the stock flow's environment
# The hand-off sessions also read the router's timer settings for views that a top times.
PNR_RUN = $(ORFS_CMD) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2) XLAT_VIEW_TIMER_TCL=$(XLAT_ROOT)/tools/view_timer.tcl
