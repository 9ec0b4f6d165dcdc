# Fluteon-XLAT sign-off configuration, M8 opening for the process monitor
include = ["signoff/xlat.limits.toml", "build/flow/power_sources.toml"]
name = "xlat_monitor"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/xlat.v"
def = "build/flow/results/asap7/xlat/monitor/6_final.def"
gds = "build/flow/results/asap7/xlat/monitor/6_final.gds"

# Metal-only change on the released layout
# The start is the released final layout as DEF, the form in which the sign-off command reads it. Fill and taps
# are cells, so base_layers holds them too. The layers listed are those held, which is every routing and cut
# layer of the layout but M8.
[frozen]
start = "build/flow/results/asap7/xlat/base/6_final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "V8", "M9"]
reason = "the top level asked for a way from the monitor's bump down to the monitor as a metal-only ECO of release 1.1: two M8 supply straps are cut over the bump, and no cell, pin, signal wire, via or other layer may change"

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
    "tb/models/xlat_model_faults_pkg.sv",
    "tb/models/ICGx1_ASAP7_75t_L.sv",
    "tb/models/fakeram7_256x34.sv",
    "tb/models/fakeram_256x128.sv",
    "tb/models/fakeram7_64x256.sv",
    "tb/models/fakeregfile_64x64.sv",
    "model/xlat_model.sv",
    "tests/cases/xlat_cases.sv",
    "tb/xlat_bench_if.sv",
    "tb/xlat_tb_pkg.sv",
    "tb/xlat_tb_tests.sv",
    "tb/xlat_tb.sv",
    "tests/bench/xlat_extra_tests.sv",
    "tests/bench/xlat_extra_tb.sv",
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
