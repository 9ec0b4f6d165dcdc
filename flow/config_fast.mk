# Layout settings of the 1.2 GHz grade

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Design
export FLOW_VARIANT = fast
XLAT_GRADE_BUILD := $(XLAT_BUILD)/fast
export XLAT_REPORTS = $(XLAT_GRADE_BUILD)/reports

# Synthesis
XLAT_SDC = $(XLAT_ROOT)/constraints/xlat_fast_func.sdc
export SYNTH_NETLIST_FILES = $(XLAT_GRADE_BUILD)/synth/xlat.v
export XLAT_SHIFT_SDC = $(XLAT_ROOT)/constraints/xlat_fast_shift.sdc

# Floorplan
export XLAT_POWER_SOURCES = $(XLAT_GRADE_BUILD)/power_sources.toml

# Placement
export XLAT_SCAN_CHAINS = $(XLAT_GRADE_BUILD)/scan_chains.txt
export XLAT_SCAN_CHAINS_CTS = $(XLAT_GRADE_BUILD)/scan_chains_cts.txt

# Early drop analysis
# Each macro's access power at 1.2 GHz, as the grade's limits give it.
export XLAT_MACRO_MW = fakeram_256x128 3.6 fakeram7_64x256 3.6 fakeram7_256x34 1.8 fakeregfile_64x64 1.8

# Repair
# At the floorplan the repair runs before flow/floorplan.tcl stores the rule that keeps each cell's flavour, and
# with a miss to mend it moved 22,736 LVT cells to RVT. No repair step of the grade changes a flavour.
export SKIP_VT_SWAP = 1

# Floorplan of the grade
export XLAT_TEMPLATE_CHANNELS = apart
export XLAT_FIFO_STRAPS = 1
export POST_PDN_TCL = $(XLAT_FLOW)/monitor_opening.tcl

# Repair on the routed layout
# Sign-off reads hold at FF up to 1.7 ps under the ECO's own reading once the padded ends are routed: a 6 ps
# margin left 5.6 ps on a scan input of the APB slave, and 7.5 ps left 6.0 ps on an ingress data input, against
# release 1.2's 6.5 ps. Ends under 9 ps are padded.
export XLAT_ECO_HOLD_MARGIN = 9

# Detailed routing
# The grt stage's second global route, in OpenROAD, writes the guides that detailed routing follows.
export PRE_DETAIL_ROUTE_TCL = $(XLAT_FLOW)/route_guides.tcl
