# Inner-sumcheck unit, hard macro
include = "signoff/isc_unit.limits.toml"
name = "isc_unit$variant"
design = "designs/isc_unit$variant.json"
patience = 4

[vars]
variant = ""

[files]
synth = "build/isc_unit/1_synth.v"
odb = "build/isc_unit/6_final.odb"
gds = "build/isc_unit/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/isc_unit.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isc_unit.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# Clock and reset pins in functional mode: the chip drives them like the other north pins
[[timing.port]]
name = "core_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "aresetn"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan ports in functional mode: timed like the other north pins
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.420]
load_ff = 10

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "aresetn"]
reason = "asynchronous resets; assertion and release both pass a two-stage synchronizer in their own domain"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement; the RTL ties scan_out low"

# Constant outputs
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the macro answers OKAY or SLVERR only, so the low bit of each AXI4-Lite response is always 0"

[power]
workload = "test=workload"
