# Layout settings of the compact derivative

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Design
# The ECN layout's RTL, patched into a copy under build/ecn/src, synthesized afresh for this outline.
export FLOW_VARIANT = compact
XLAT_COMPACT_BUILD := $(XLAT_BUILD)/compact
export XLAT_REPORTS = $(XLAT_COMPACT_BUILD)/reports

# Synthesis
export SYNTH_NETLIST_FILES = $(XLAT_COMPACT_BUILD)/synth/xlat.v

# Floorplan
# A fifth less area than the released die, 1.55:1, with the same 2.16 um core inset.
export DIE_AREA = 0 0 216.00 139.32
export CORE_AREA = 2.16 2.16 213.84 137.16
export POST_FLOORPLAN_TCL = $(XLAT_FLOW)/floorplan_compact.tcl
export PDN_TCL = $(XLAT_FLOW)/pdn_compact.tcl
export POST_PDN_TCL = $(XLAT_FLOW)/monitor_opening.tcl
export XLAT_POWER_SOURCES = $(XLAT_COMPACT_BUILD)/power_sources.toml
export XLAT_FIFO_STRAPS = 1

# Early drop analysis
# Each grid segment's current is written beside the voltages, so that each bump's current can be summed.
export XLAT_IR_CURRENTS = 1

# Placement
# The repaired cells fill about 60% of the room that macros, halos, channels and the keep-out leave, so the
# target stays close above that and the placer spreads the cells evenly instead of packing the datapath.
export PLACE_DENSITY = 0.65
export XLAT_SCAN_CHAINS = $(XLAT_COMPACT_BUILD)/scan_chains.txt
export XLAT_SCAN_CHAINS_CTS = $(XLAT_COMPACT_BUILD)/scan_chains_cts.txt

# Clock tree
# The tree's wires stay unbounded here. At 60 um the leaf net of a clock gate south-east of the first FIFO pair
# was routed round the pair (236 um of wire against about 55 um apart) and its gate read 177.9 ps at SS, and
# eight macro clocks left their bands (run r26).
export CTS_BUF_DISTANCE =
# Clock leaves span at most 20 um. The tree builder had filled leaves of up to 20 flops across the first FIFO
# pair, and one register clock pin behind a 185 um leaf wire read 104.6 ps at TT in the first sign-off (run r24).
export CTS_CLUSTER_DIAMETER = 20

# Detailed routing
# The grt stage's second global route, in OpenROAD, writes the guides that detailed routing follows.
export PRE_DETAIL_ROUTE_TCL = $(XLAT_FLOW)/route_guides.tcl
