# Layout settings of xlat

XLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
XLAT_BUILD ?= $(XLAT_ROOT)/build/flow
XLAT_FLOW := $(XLAT_ROOT)/flow
XLAT_SDC ?= $(XLAT_ROOT)/constraints/xlat_func.sdc

# Design
export PLATFORM = asap7
export DESIGN_NAME = xlat
export DESIGN_NICKNAME = xlat
export WORK_HOME = $(XLAT_BUILD)
export NUM_CORES = 8
export OR_SEED = 7

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
XLAT_MACROS = fakeram7_256x34 fakeram_256x128 fakeram7_64x256 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(XLAT_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(XLAT_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*
export LAYER_PARASITICS_FILE = $(XLAT_FLOW)/parasitics.tcl

# Synthesis
export SYNTH_NETLIST_FILES = $(XLAT_BUILD)/synth/xlat.v
export SDC_FILE = $(XLAT_SDC)
export XLAT_SDC_FILE = $(XLAT_SDC)
export XLAT_SHIFT_SDC = $(XLAT_ROOT)/constraints/xlat_shift.sdc

# Floorplan
# The outline was sized at RTL freeze from the synthesized netlist at 48% and is fixed since.
export DIE_AREA = 0 0 235.44 159.84
export CORE_AREA = 2.16 2.16 233.28 157.68
export POST_FLOORPLAN_TCL = $(XLAT_FLOW)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(XLAT_FLOW)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(XLAT_FLOW)/pdn.tcl
export POST_PDN_TCL = $(XLAT_FLOW)/feed_points.tcl
export XLAT_POWER_SOURCES = $(XLAT_BUILD)/power_sources.toml

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export GLOBAL_PLACEMENT_ARGS = -random_seed 7
export POST_GLOBAL_PLACE_TCL = $(XLAT_FLOW)/scan_stitch.tcl
export XLAT_SCAN_CHAINS = $(XLAT_BUILD)/scan_chains.txt
export XLAT_SCAN_CHAINS_CTS = $(XLAT_BUILD)/scan_chains_cts.txt
export XLAT_SYNC_PATTERN = *sync*

# Clock tree
export PRE_CTS_TCL = $(XLAT_FLOW)/cts.tcl
export POST_CTS_TCL = $(XLAT_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Bound the tree's wires and sharpen the clock gates' edges
# Every clock pin is held to 60 ps at every corner. Unbounded, the tree builder once drove 14 far loads from its
# root, with clock gates among them at 110 ps; buffers at most 60 um apart and gates sharpened to 50 ps on the
# placement's estimate leave every gate under 47 ps there.
export CTS_BUF_DISTANCE = 60
export XLAT_CLOCK_PIN_SLEW = 50
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 0

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_ROUTE_TCL = $(XLAT_FLOW)/grt_post.tcl
# The stock step repairs every end to the hold margin once more, by placement-time delays of the tree's own
# buffers; flow/grt_post.tcl repairs by the routes instead.
export SKIP_INCREMENTAL_REPAIR = 1

# Fill
# Fillers alone go in after routing: decap cells placed then can break spacing to the wires.
export FILL_CELLS = $(foreach flavour,L R SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))
