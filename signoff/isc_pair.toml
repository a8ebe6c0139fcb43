# Two abutted inner-sumcheck units
include = "signoff/isc_pair.limits.toml"
design = "designs/isc_pair.json"
patience = 4

[files]
synth = "build/isc_pair/1_synth.v"
odb = "build/isc_pair/6_final.odb"
gds = "build/isc_pair/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/isc_pair.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isc_pair.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "isc_unit"
lef = "build/isc_unit/views/isc_unit.lef"
gds = "build/isc_unit/6_final.gds"
lib = { slow = "build/isc_unit/views/isc_unit_SS.lib", typical = "build/isc_unit/views/isc_unit_TT.lib", fast = "build/isc_unit/views/isc_unit_FF.lib" }

[[crossing]]
scheme = "reset"
from = ["u0_core_rst_n", "u1_core_rst_n", "u0_aresetn", "u1_aresetn"]
reason = "asynchronous resets; each unit synchronizes assertion and release in its own domain"

[power]
workload = "test=pair_basic"
