# Fluteon-XLAT sign-off configuration, ECN functional ECO of the monitor layout
include = ["signoff/xlat.limits.toml", "build/flow/power_sources.toml"]
name = "xlat_ecn"
design = "$design_file"
patience = 3

# The layout stage to judge, and the design description
# The ECO's repair reads the sign-off command's parasitics of its routed stage, and the released bench runs on the
# patched RTL and the ECO netlist with design_ecn_released.json.
[vars]
stage = "6_final"
design_file = "design_ecn.json"

[files]
synth = "build/flow/ecn/synth/xlat.v"
def = "build/flow/results/asap7/xlat/ecn/$stage.def"
gds = "build/flow/results/asap7/xlat/ecn/6_final.gds"

# Functional change on the monitor layout
# The start is the monitor layout's final DEF. Its cells stay where they are, with their pins, ports, clock tree and
# outline; the new flops join the tree as sinks and the dead gates of the changed cones go. The layers listed are
# those held, the grid's top above the signal layers.
# The exceptions follow the monitor layout's synthesis, and make ecn-frozen-list writes them from the ECO's cell
# list (eco/ecn_frozen_list.py).
[frozen]
start = "build/flow/results/asap7/xlat/monitor/6_final.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = [
    "u_lookup.context_stage_q[88]$_DFF_P_", "u_lookup.result_context_q[88]$_DFF_P_",
    "u_parser.checked_q[159]$_DFF_P_", "u_parser.newest_q[111]$_DFF_P_", "u_parser.oldest_q[111]$_DFF_P_",
    "u_parser.window_beat0[24]$_DFF_P_", "u_parser.window_beat0[25]$_DFF_P_", "u_parser.window_beat0[28]$_DFF_P_",
    "u_parser.window_beat0[29]$_DFF_P_", "_45951_", "_45963_", "_46352_", "_46362_", "_46363_", "_46364_", "_46365_",
    "_46366_", "_46367_", "_46381_", "_46435_", "_46436_", "_46437_", "_46438_", "_46441_", "_46442_", "_46443_",
    "_46444_", "_46445_", "_46486_", "_46487_", "_46571_", "_46572_", "_48048_", "_48049_", "_48053_", "_48055_",
    "_50087_", "_50088_", "_50089_", "_50090_", "_50091_", "_50092_", "_50093_", "_50094_", "_50095_", "_50096_",
    "_50888_", "_50889_", "_50890_", "_50891_", "_50892_", "_50893_", "_50895_", "_50898_", "_50902_", "_50905_",
    "_50908_", "_62040_", "_62278_", "_62279_", "_62299_", "_62300_", "_62301_", "_62302_", "_62308_", "_62310_",
    "rebuffer2965", "rebuffer4601", "rebuffer4602", "u_lookup.context_ways[0].u_context_ram.u_ram_181",
    "u_lookup.context_ways[1].u_context_ram.u_ram_221", "u_lookup.context_ways[2].u_context_ram.u_ram_261",
    "u_lookup.context_ways[3].u_context_ram.u_ram_301"
]
reason = "ECN at decapsulation and encapsulation is added as a functional ECO of the monitor layout: new cells go into free sites beside their cones, the new flops join the clock leaves and chains of their neighbours, and only signal layers M1 to M7 are rerouted; the nine new flops join the clock tree as sinks, and the 64 gates, repair buffers and tie cells of the old cones that drive nothing any more are removed, as eco/ecn_eco.tcl lists them"

# Goals of the change
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

# Power window: the workload's sustained traffic, after the tables are set up
[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# Added bench
# The frozen bench has no room for more runs, so the run that fills the record queue stands in a bench of its
# own, built on the frozen bench's class and checks. The coverage and mutant checks count it.
[[extra_bench]]
top = "xlat_extra_tb"
files = [
    "build/ecn/src/tb/models/xlat_model_faults_pkg.sv",
    "build/ecn/src/tb/models/ICGx1_ASAP7_75t_L.sv",
    "build/ecn/src/tb/models/fakeram7_256x34.sv",
    "build/ecn/src/tb/models/fakeram_256x128.sv",
    "build/ecn/src/tb/models/fakeram7_64x256.sv",
    "build/ecn/src/tb/models/fakeregfile_64x64.sv",
    "build/ecn/src/model/xlat_model.sv",
    "build/ecn/src/tests/cases/xlat_cases.sv",
    "build/ecn/src/tb/xlat_bench_if.sv",
    "build/ecn/src/tb/xlat_tb_pkg.sv",
    "build/ecn/src/tb/xlat_tb_tests.sv",
    "build/ecn/src/tb/xlat_tb_ecn.sv",
    "build/ecn/src/tb/xlat_tb.sv",
    "build/ecn/src/tests/bench/xlat_extra_tests.sv",
    "build/ecn/src/tests/bench/xlat_extra_tb.sv",
]
timescale = "1ns/1ps"
plusargs = ["+test=record_queue"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/xlat_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xlat_shift.sdc"]

# Macros with the project's own simulation models
[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv", "tb/models/xlat_model_faults_pkg.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# Scan added after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"

# Scan ports, and every port in shift mode, at 40% of their clock
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Crossings
# Every flop is a scan flop, so the shift mode only shifts chains and is not searched; the reset bypass of
# scan_mode needs no entry there.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each port reset enters its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request_q", "u_register_file.acknowledge_q", "u_register_file.busy_q"]
reason = "the four-phase request, acknowledge and busy levels of the APB handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.address_q", "u_apb_slave.write_q", "u_apb_slave.write_data_q", "u_register_file.read_data_q", "u_register_file.read_error_q"]
reason = "access fields held while the request is high and copied when the synchronized request is first seen; response held while the acknowledge is high and read when the synchronized acknowledge is seen"

# Allowed structure
[[allow]]
what = "unread_input"
names = ["s_axis_tuser[11]", "s_axis_tuser[12]", "s_axis_tuser[13]", "s_axis_tuser[14]", "s_axis_tuser[15]"]
reason = "the egress user field carries the exception flag and reason code in bits 15 to 11, so these ingress bits are dropped"
