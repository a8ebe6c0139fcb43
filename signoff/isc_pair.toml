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

# Port budgets of the pair, as the unit's at the ends of the row
[[timing.port]]
name = "bcast_*"
modes = ["func"]
input_ns = [0.0, 0.607]
output_ns = [0.0, 0.607]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rsum_*"
modes = ["func"]
input_ns = [0.0, 0.607]
output_ns = [0.0, 0.607]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.607]
output_ns = [0.0, 0.607]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "u*_nz_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "aclk_phase"
modes = ["func"]
input_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "east_end"
modes = ["func"]
input_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "u*_axi_*"
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[crossing]]
scheme = "other"
from = ["u0_core_rst_n", "u1_core_rst_n", "u0_aresetn", "u1_aresetn"]
reason = "asynchronous resets that go straight into the hardened units, each of which synchronizes assertion and release in its own domain (the unit's crossings check, reset scheme)"

[power]
workload = "test=pair_basic"
# Each unit's power on its own workload, from its sign-off run route-3
macro_mw.isc_unit = 92.8
# Feed points on the M9 straps under 16 um bumps, each rail's bumps 50 um apart (written by flow/pair/finish.tcl)
sources.VDD = [["M9", 4.700, 19.000], ["M9", 4.700, 23.000], ["M9", 4.700, 27.000], ["M9", 4.700, 31.000], ["M9", 10.100, 19.000], ["M9", 10.100, 23.000], ["M9", 10.100, 27.000], ["M9", 10.100, 31.000], ["M9", 15.500, 19.000], ["M9", 15.500, 23.000], ["M9", 15.500, 27.000], ["M9", 15.500, 31.000], ["M9", 4.700, 69.000], ["M9", 4.700, 73.000], ["M9", 4.700, 77.000], ["M9", 4.700, 81.000], ["M9", 10.100, 69.000], ["M9", 10.100, 73.000], ["M9", 10.100, 77.000], ["M9", 10.100, 81.000], ["M9", 15.500, 69.000], ["M9", 15.500, 73.000], ["M9", 15.500, 77.000], ["M9", 15.500, 81.000], ["M9", 4.700, 119.000], ["M9", 4.700, 123.000], ["M9", 4.700, 127.000], ["M9", 4.700, 131.000], ["M9", 10.100, 119.000], ["M9", 10.100, 123.000], ["M9", 10.100, 127.000], ["M9", 10.100, 131.000], ["M9", 15.500, 119.000], ["M9", 15.500, 123.000], ["M9", 15.500, 127.000], ["M9", 15.500, 131.000], ["M9", 4.700, 169.000], ["M9", 4.700, 173.000], ["M9", 4.700, 177.000], ["M9", 4.700, 181.000], ["M9", 10.100, 169.000], ["M9", 10.100, 173.000], ["M9", 10.100, 177.000], ["M9", 10.100, 181.000], ["M9", 15.500, 169.000], ["M9", 15.500, 173.000], ["M9", 15.500, 177.000], ["M9", 15.500, 181.000], ["M9", 4.700, 219.000], ["M9", 4.700, 223.000], ["M9", 4.700, 227.000], ["M9", 4.700, 231.000], ["M9", 10.100, 219.000], ["M9", 10.100, 223.000], ["M9", 10.100, 227.000], ["M9", 10.100, 231.000], ["M9", 15.500, 219.000], ["M9", 15.500, 223.000], ["M9", 15.500, 227.000], ["M9", 15.500, 231.000], ["M9", 4.700, 269.000], ["M9", 4.700, 273.000], ["M9", 4.700, 277.000], ["M9", 4.700, 281.000], ["M9", 10.100, 269.000], ["M9", 10.100, 273.000], ["M9", 10.100, 277.000], ["M9", 10.100, 281.000], ["M9", 15.500, 269.000], ["M9", 15.500, 273.000], ["M9", 15.500, 277.000], ["M9", 15.500, 281.000], ["M9", 4.700, 319.000], ["M9", 4.700, 323.000], ["M9", 4.700, 327.000], ["M9", 4.700, 331.000], ["M9", 10.100, 319.000], ["M9", 10.100, 323.000], ["M9", 10.100, 327.000], ["M9", 10.100, 331.000], ["M9", 15.500, 319.000], ["M9", 15.500, 323.000], ["M9", 15.500, 327.000], ["M9", 15.500, 331.000], ["M9", 4.700, 369.000], ["M9", 4.700, 373.000], ["M9", 4.700, 377.000], ["M9", 4.700, 381.000], ["M9", 10.100, 369.000], ["M9", 10.100, 373.000], ["M9", 10.100, 377.000], ["M9", 10.100, 381.000], ["M9", 15.500, 369.000], ["M9", 15.500, 373.000], ["M9", 15.500, 377.000], ["M9", 15.500, 381.000], ["M9", 4.700, 419.000], ["M9", 4.700, 423.000], ["M9", 4.700, 427.000], ["M9", 4.700, 431.000], ["M9", 10.100, 419.000], ["M9", 10.100, 423.000], ["M9", 10.100, 427.000], ["M9", 10.100, 431.000], ["M9", 15.500, 419.000], ["M9", 15.500, 423.000], ["M9", 15.500, 427.000], ["M9", 15.500, 431.000], ["M9", 58.700, 19.000], ["M9", 58.700, 23.000], ["M9", 58.700, 27.000], ["M9", 58.700, 31.000], ["M9", 64.100, 19.000], ["M9", 64.100, 23.000], ["M9", 64.100, 27.000], ["M9", 64.100, 31.000], ["M9", 69.500, 19.000], ["M9", 69.500, 23.000], ["M9", 69.500, 27.000], ["M9", 69.500, 31.000], ["M9", 58.700, 69.000], ["M9", 58.700, 73.000], ["M9", 58.700, 77.000], ["M9", 58.700, 81.000], ["M9", 64.100, 69.000], ["M9", 64.100, 73.000], ["M9", 64.100, 77.000], ["M9", 64.100, 81.000], ["M9", 69.500, 69.000], ["M9", 69.500, 73.000], ["M9", 69.500, 77.000], ["M9", 69.500, 81.000], ["M9", 58.700, 119.000], ["M9", 58.700, 123.000], ["M9", 58.700, 127.000], ["M9", 58.700, 131.000], ["M9", 64.100, 119.000], ["M9", 64.100, 123.000], ["M9", 64.100, 127.000], ["M9", 64.100, 131.000], ["M9", 69.500, 119.000], ["M9", 69.500, 123.000], ["M9", 69.500, 127.000], ["M9", 69.500, 131.000], ["M9", 58.700, 169.000], ["M9", 58.700, 173.000], ["M9", 58.700, 177.000], ["M9", 58.700, 181.000], ["M9", 64.100, 169.000], ["M9", 64.100, 173.000], ["M9", 64.100, 177.000], ["M9", 64.100, 181.000], ["M9", 69.500, 169.000], ["M9", 69.500, 173.000], ["M9", 69.500, 177.000], ["M9", 69.500, 181.000], ["M9", 58.700, 219.000], ["M9", 58.700, 223.000], ["M9", 58.700, 227.000], ["M9", 58.700, 231.000], ["M9", 64.100, 219.000], ["M9", 64.100, 223.000], ["M9", 64.100, 227.000], ["M9", 64.100, 231.000], ["M9", 69.500, 219.000], ["M9", 69.500, 223.000], ["M9", 69.500, 227.000], ["M9", 69.500, 231.000], ["M9", 58.700, 269.000], ["M9", 58.700, 273.000], ["M9", 58.700, 277.000], ["M9", 58.700, 281.000], ["M9", 64.100, 269.000], ["M9", 64.100, 273.000], ["M9", 64.100, 277.000], ["M9", 64.100, 281.000], ["M9", 69.500, 269.000], ["M9", 69.500, 273.000], ["M9", 69.500, 277.000], ["M9", 69.500, 281.000], ["M9", 58.700, 319.000], ["M9", 58.700, 323.000], ["M9", 58.700, 327.000], ["M9", 58.700, 331.000], ["M9", 64.100, 319.000], ["M9", 64.100, 323.000], ["M9", 64.100, 327.000], ["M9", 64.100, 331.000], ["M9", 69.500, 319.000], ["M9", 69.500, 323.000], ["M9", 69.500, 327.000], ["M9", 69.500, 331.000], ["M9", 58.700, 369.000], ["M9", 58.700, 373.000], ["M9", 58.700, 377.000], ["M9", 58.700, 381.000], ["M9", 64.100, 369.000], ["M9", 64.100, 373.000], ["M9", 64.100, 377.000], ["M9", 64.100, 381.000], ["M9", 69.500, 369.000], ["M9", 69.500, 373.000], ["M9", 69.500, 377.000], ["M9", 69.500, 381.000], ["M9", 58.700, 419.000], ["M9", 58.700, 423.000], ["M9", 58.700, 427.000], ["M9", 58.700, 431.000], ["M9", 64.100, 419.000], ["M9", 64.100, 423.000], ["M9", 64.100, 427.000], ["M9", 64.100, 431.000], ["M9", 69.500, 419.000], ["M9", 69.500, 423.000], ["M9", 69.500, 427.000], ["M9", 69.500, 431.000], ["M9", 107.300, 19.000], ["M9", 107.300, 23.000], ["M9", 107.300, 27.000], ["M9", 107.300, 31.000], ["M9", 112.700, 19.000], ["M9", 112.700, 23.000], ["M9", 112.700, 27.000], ["M9", 112.700, 31.000], ["M9", 118.100, 19.000], ["M9", 118.100, 23.000], ["M9", 118.100, 27.000], ["M9", 118.100, 31.000], ["M9", 107.300, 69.000], ["M9", 107.300, 73.000], ["M9", 107.300, 77.000], ["M9", 107.300, 81.000], ["M9", 112.700, 69.000], ["M9", 112.700, 73.000], ["M9", 112.700, 77.000], ["M9", 112.700, 81.000], ["M9", 118.100, 69.000], ["M9", 118.100, 73.000], ["M9", 118.100, 77.000], ["M9", 118.100, 81.000], ["M9", 107.300, 119.000], ["M9", 107.300, 123.000], ["M9", 107.300, 127.000], ["M9", 107.300, 131.000], ["M9", 112.700, 119.000], ["M9", 112.700, 123.000], ["M9", 112.700, 127.000], ["M9", 112.700, 131.000], ["M9", 118.100, 119.000], ["M9", 118.100, 123.000], ["M9", 118.100, 127.000], ["M9", 118.100, 131.000], ["M9", 107.300, 169.000], ["M9", 107.300, 173.000], ["M9", 107.300, 177.000], ["M9", 107.300, 181.000], ["M9", 112.700, 169.000], ["M9", 112.700, 173.000], ["M9", 112.700, 177.000], ["M9", 112.700, 181.000], ["M9", 118.100, 169.000], ["M9", 118.100, 173.000], ["M9", 118.100, 177.000], ["M9", 118.100, 181.000], ["M9", 107.300, 219.000], ["M9", 107.300, 223.000], ["M9", 107.300, 227.000], ["M9", 107.300, 231.000], ["M9", 112.700, 219.000], ["M9", 112.700, 223.000], ["M9", 112.700, 227.000], ["M9", 112.700, 231.000], ["M9", 118.100, 219.000], ["M9", 118.100, 223.000], ["M9", 118.100, 227.000], ["M9", 118.100, 231.000], ["M9", 107.300, 269.000], ["M9", 107.300, 273.000], ["M9", 107.300, 277.000], ["M9", 107.300, 281.000], ["M9", 112.700, 269.000], ["M9", 112.700, 273.000], ["M9", 112.700, 277.000], ["M9", 112.700, 281.000], ["M9", 118.100, 269.000], ["M9", 118.100, 273.000], ["M9", 118.100, 277.000], ["M9", 118.100, 281.000], ["M9", 107.300, 319.000], ["M9", 107.300, 323.000], ["M9", 107.300, 327.000], ["M9", 107.300, 331.000], ["M9", 112.700, 319.000], ["M9", 112.700, 323.000], ["M9", 112.700, 327.000], ["M9", 112.700, 331.000], ["M9", 118.100, 319.000], ["M9", 118.100, 323.000], ["M9", 118.100, 327.000], ["M9", 118.100, 331.000], ["M9", 107.300, 369.000], ["M9", 107.300, 373.000], ["M9", 107.300, 377.000], ["M9", 107.300, 381.000], ["M9", 112.700, 369.000], ["M9", 112.700, 373.000], ["M9", 112.700, 377.000], ["M9", 112.700, 381.000], ["M9", 118.100, 369.000], ["M9", 118.100, 373.000], ["M9", 118.100, 377.000], ["M9", 118.100, 381.000], ["M9", 107.300, 419.000], ["M9", 107.300, 423.000], ["M9", 107.300, 427.000], ["M9", 107.300, 431.000], ["M9", 112.700, 419.000], ["M9", 112.700, 423.000], ["M9", 112.700, 427.000], ["M9", 112.700, 431.000], ["M9", 118.100, 419.000], ["M9", 118.100, 423.000], ["M9", 118.100, 427.000], ["M9", 118.100, 431.000], ["M9", 155.900, 19.000], ["M9", 155.900, 23.000], ["M9", 155.900, 27.000], ["M9", 155.900, 31.000], ["M9", 161.300, 19.000], ["M9", 161.300, 23.000], ["M9", 161.300, 27.000], ["M9", 161.300, 31.000], ["M9", 166.700, 19.000], ["M9", 166.700, 23.000], ["M9", 166.700, 27.000], ["M9", 166.700, 31.000], ["M9", 155.900, 69.000], ["M9", 155.900, 73.000], ["M9", 155.900, 77.000], ["M9", 155.900, 81.000], ["M9", 161.300, 69.000], ["M9", 161.300, 73.000], ["M9", 161.300, 77.000], ["M9", 161.300, 81.000], ["M9", 166.700, 69.000], ["M9", 166.700, 73.000], ["M9", 166.700, 77.000], ["M9", 166.700, 81.000], ["M9", 155.900, 119.000], ["M9", 155.900, 123.000], ["M9", 155.900, 127.000], ["M9", 155.900, 131.000], ["M9", 161.300, 119.000], ["M9", 161.300, 123.000], ["M9", 161.300, 127.000], ["M9", 161.300, 131.000], ["M9", 166.700, 119.000], ["M9", 166.700, 123.000], ["M9", 166.700, 127.000], ["M9", 166.700, 131.000], ["M9", 155.900, 169.000], ["M9", 155.900, 173.000], ["M9", 155.900, 177.000], ["M9", 155.900, 181.000], ["M9", 161.300, 169.000], ["M9", 161.300, 173.000], ["M9", 161.300, 177.000], ["M9", 161.300, 181.000], ["M9", 166.700, 169.000], ["M9", 166.700, 173.000], ["M9", 166.700, 177.000], ["M9", 166.700, 181.000], ["M9", 155.900, 219.000], ["M9", 155.900, 223.000], ["M9", 155.900, 227.000], ["M9", 155.900, 231.000], ["M9", 161.300, 219.000], ["M9", 161.300, 223.000], ["M9", 161.300, 227.000], ["M9", 161.300, 231.000], ["M9", 166.700, 219.000], ["M9", 166.700, 223.000], ["M9", 166.700, 227.000], ["M9", 166.700, 231.000], ["M9", 155.900, 269.000], ["M9", 155.900, 273.000], ["M9", 155.900, 277.000], ["M9", 155.900, 281.000], ["M9", 161.300, 269.000], ["M9", 161.300, 273.000], ["M9", 161.300, 277.000], ["M9", 161.300, 281.000], ["M9", 166.700, 269.000], ["M9", 166.700, 273.000], ["M9", 166.700, 277.000], ["M9", 166.700, 281.000], ["M9", 155.900, 319.000], ["M9", 155.900, 323.000], ["M9", 155.900, 327.000], ["M9", 155.900, 331.000], ["M9", 161.300, 319.000], ["M9", 161.300, 323.000], ["M9", 161.300, 327.000], ["M9", 161.300, 331.000], ["M9", 166.700, 319.000], ["M9", 166.700, 323.000], ["M9", 166.700, 327.000], ["M9", 166.700, 331.000], ["M9", 155.900, 369.000], ["M9", 155.900, 373.000], ["M9", 155.900, 377.000], ["M9", 155.900, 381.000], ["M9", 161.300, 369.000], ["M9", 161.300, 373.000], ["M9", 161.300, 377.000], ["M9", 161.300, 381.000], ["M9", 166.700, 369.000], ["M9", 166.700, 373.000], ["M9", 166.700, 377.000], ["M9", 166.700, 381.000], ["M9", 155.900, 419.000], ["M9", 155.900, 423.000], ["M9", 155.900, 427.000], ["M9", 155.900, 431.000], ["M9", 161.300, 419.000], ["M9", 161.300, 423.000], ["M9", 161.300, 427.000], ["M9", 161.300, 431.000], ["M9", 166.700, 419.000], ["M9", 166.700, 423.000], ["M9", 166.700, 427.000], ["M9", 166.700, 431.000], ["M9", 204.500, 19.000], ["M9", 204.500, 23.000], ["M9", 204.500, 27.000], ["M9", 204.500, 31.000], ["M9", 209.900, 19.000], ["M9", 209.900, 23.000], ["M9", 209.900, 27.000], ["M9", 209.900, 31.000], ["M9", 215.300, 19.000], ["M9", 215.300, 23.000], ["M9", 215.300, 27.000], ["M9", 215.300, 31.000], ["M9", 204.500, 69.000], ["M9", 204.500, 73.000], ["M9", 204.500, 77.000], ["M9", 204.500, 81.000], ["M9", 209.900, 69.000], ["M9", 209.900, 73.000], ["M9", 209.900, 77.000], ["M9", 209.900, 81.000], ["M9", 215.300, 69.000], ["M9", 215.300, 73.000], ["M9", 215.300, 77.000], ["M9", 215.300, 81.000], ["M9", 204.500, 119.000], ["M9", 204.500, 123.000], ["M9", 204.500, 127.000], ["M9", 204.500, 131.000], ["M9", 209.900, 119.000], ["M9", 209.900, 123.000], ["M9", 209.900, 127.000], ["M9", 209.900, 131.000], ["M9", 215.300, 119.000], ["M9", 215.300, 123.000], ["M9", 215.300, 127.000], ["M9", 215.300, 131.000], ["M9", 204.500, 169.000], ["M9", 204.500, 173.000], ["M9", 204.500, 177.000], ["M9", 204.500, 181.000], ["M9", 209.900, 169.000], ["M9", 209.900, 173.000], ["M9", 209.900, 177.000], ["M9", 209.900, 181.000], ["M9", 215.300, 169.000], ["M9", 215.300, 173.000], ["M9", 215.300, 177.000], ["M9", 215.300, 181.000], ["M9", 204.500, 219.000], ["M9", 204.500, 223.000], ["M9", 204.500, 227.000], ["M9", 204.500, 231.000], ["M9", 209.900, 219.000], ["M9", 209.900, 223.000], ["M9", 209.900, 227.000], ["M9", 209.900, 231.000], ["M9", 215.300, 219.000], ["M9", 215.300, 223.000], ["M9", 215.300, 227.000], ["M9", 215.300, 231.000], ["M9", 204.500, 269.000], ["M9", 204.500, 273.000], ["M9", 204.500, 277.000], ["M9", 204.500, 281.000], ["M9", 209.900, 269.000], ["M9", 209.900, 273.000], ["M9", 209.900, 277.000], ["M9", 209.900, 281.000], ["M9", 215.300, 269.000], ["M9", 215.300, 273.000], ["M9", 215.300, 277.000], ["M9", 215.300, 281.000], ["M9", 204.500, 319.000], ["M9", 204.500, 323.000], ["M9", 204.500, 327.000], ["M9", 204.500, 331.000], ["M9", 209.900, 319.000], ["M9", 209.900, 323.000], ["M9", 209.900, 327.000], ["M9", 209.900, 331.000], ["M9", 215.300, 319.000], ["M9", 215.300, 323.000], ["M9", 215.300, 327.000], ["M9", 215.300, 331.000], ["M9", 204.500, 369.000], ["M9", 204.500, 373.000], ["M9", 204.500, 377.000], ["M9", 204.500, 381.000], ["M9", 209.900, 369.000], ["M9", 209.900, 373.000], ["M9", 209.900, 377.000], ["M9", 209.900, 381.000], ["M9", 215.300, 369.000], ["M9", 215.300, 373.000], ["M9", 215.300, 377.000], ["M9", 215.300, 381.000], ["M9", 204.500, 419.000], ["M9", 204.500, 423.000], ["M9", 204.500, 427.000], ["M9", 204.500, 431.000], ["M9", 209.900, 419.000], ["M9", 209.900, 423.000], ["M9", 209.900, 427.000], ["M9", 209.900, 431.000], ["M9", 215.300, 419.000], ["M9", 215.300, 423.000], ["M9", 215.300, 427.000], ["M9", 215.300, 431.000]]
sources.VSS = [["M9", 34.400, 19.000], ["M9", 34.400, 23.000], ["M9", 34.400, 27.000], ["M9", 34.400, 31.000], ["M9", 39.800, 19.000], ["M9", 39.800, 23.000], ["M9", 39.800, 27.000], ["M9", 39.800, 31.000], ["M9", 45.200, 19.000], ["M9", 45.200, 23.000], ["M9", 45.200, 27.000], ["M9", 45.200, 31.000], ["M9", 34.400, 69.000], ["M9", 34.400, 73.000], ["M9", 34.400, 77.000], ["M9", 34.400, 81.000], ["M9", 39.800, 69.000], ["M9", 39.800, 73.000], ["M9", 39.800, 77.000], ["M9", 39.800, 81.000], ["M9", 45.200, 69.000], ["M9", 45.200, 73.000], ["M9", 45.200, 77.000], ["M9", 45.200, 81.000], ["M9", 34.400, 119.000], ["M9", 34.400, 123.000], ["M9", 34.400, 127.000], ["M9", 34.400, 131.000], ["M9", 39.800, 119.000], ["M9", 39.800, 123.000], ["M9", 39.800, 127.000], ["M9", 39.800, 131.000], ["M9", 45.200, 119.000], ["M9", 45.200, 123.000], ["M9", 45.200, 127.000], ["M9", 45.200, 131.000], ["M9", 34.400, 169.000], ["M9", 34.400, 173.000], ["M9", 34.400, 177.000], ["M9", 34.400, 181.000], ["M9", 39.800, 169.000], ["M9", 39.800, 173.000], ["M9", 39.800, 177.000], ["M9", 39.800, 181.000], ["M9", 45.200, 169.000], ["M9", 45.200, 173.000], ["M9", 45.200, 177.000], ["M9", 45.200, 181.000], ["M9", 34.400, 219.000], ["M9", 34.400, 223.000], ["M9", 34.400, 227.000], ["M9", 34.400, 231.000], ["M9", 39.800, 219.000], ["M9", 39.800, 223.000], ["M9", 39.800, 227.000], ["M9", 39.800, 231.000], ["M9", 45.200, 219.000], ["M9", 45.200, 223.000], ["M9", 45.200, 227.000], ["M9", 45.200, 231.000], ["M9", 34.400, 269.000], ["M9", 34.400, 273.000], ["M9", 34.400, 277.000], ["M9", 34.400, 281.000], ["M9", 39.800, 269.000], ["M9", 39.800, 273.000], ["M9", 39.800, 277.000], ["M9", 39.800, 281.000], ["M9", 45.200, 269.000], ["M9", 45.200, 273.000], ["M9", 45.200, 277.000], ["M9", 45.200, 281.000], ["M9", 34.400, 319.000], ["M9", 34.400, 323.000], ["M9", 34.400, 327.000], ["M9", 34.400, 331.000], ["M9", 39.800, 319.000], ["M9", 39.800, 323.000], ["M9", 39.800, 327.000], ["M9", 39.800, 331.000], ["M9", 45.200, 319.000], ["M9", 45.200, 323.000], ["M9", 45.200, 327.000], ["M9", 45.200, 331.000], ["M9", 34.400, 369.000], ["M9", 34.400, 373.000], ["M9", 34.400, 377.000], ["M9", 34.400, 381.000], ["M9", 39.800, 369.000], ["M9", 39.800, 373.000], ["M9", 39.800, 377.000], ["M9", 39.800, 381.000], ["M9", 45.200, 369.000], ["M9", 45.200, 373.000], ["M9", 45.200, 377.000], ["M9", 45.200, 381.000], ["M9", 34.400, 419.000], ["M9", 34.400, 423.000], ["M9", 34.400, 427.000], ["M9", 34.400, 431.000], ["M9", 39.800, 419.000], ["M9", 39.800, 423.000], ["M9", 39.800, 427.000], ["M9", 39.800, 431.000], ["M9", 45.200, 419.000], ["M9", 45.200, 423.000], ["M9", 45.200, 427.000], ["M9", 45.200, 431.000], ["M9", 83.000, 19.000], ["M9", 83.000, 23.000], ["M9", 83.000, 27.000], ["M9", 83.000, 31.000], ["M9", 88.400, 19.000], ["M9", 88.400, 23.000], ["M9", 88.400, 27.000], ["M9", 88.400, 31.000], ["M9", 93.800, 19.000], ["M9", 93.800, 23.000], ["M9", 93.800, 27.000], ["M9", 93.800, 31.000], ["M9", 83.000, 69.000], ["M9", 83.000, 73.000], ["M9", 83.000, 77.000], ["M9", 83.000, 81.000], ["M9", 88.400, 69.000], ["M9", 88.400, 73.000], ["M9", 88.400, 77.000], ["M9", 88.400, 81.000], ["M9", 93.800, 69.000], ["M9", 93.800, 73.000], ["M9", 93.800, 77.000], ["M9", 93.800, 81.000], ["M9", 83.000, 119.000], ["M9", 83.000, 123.000], ["M9", 83.000, 127.000], ["M9", 83.000, 131.000], ["M9", 88.400, 119.000], ["M9", 88.400, 123.000], ["M9", 88.400, 127.000], ["M9", 88.400, 131.000], ["M9", 93.800, 119.000], ["M9", 93.800, 123.000], ["M9", 93.800, 127.000], ["M9", 93.800, 131.000], ["M9", 83.000, 169.000], ["M9", 83.000, 173.000], ["M9", 83.000, 177.000], ["M9", 83.000, 181.000], ["M9", 88.400, 169.000], ["M9", 88.400, 173.000], ["M9", 88.400, 177.000], ["M9", 88.400, 181.000], ["M9", 93.800, 169.000], ["M9", 93.800, 173.000], ["M9", 93.800, 177.000], ["M9", 93.800, 181.000], ["M9", 83.000, 219.000], ["M9", 83.000, 223.000], ["M9", 83.000, 227.000], ["M9", 83.000, 231.000], ["M9", 88.400, 219.000], ["M9", 88.400, 223.000], ["M9", 88.400, 227.000], ["M9", 88.400, 231.000], ["M9", 93.800, 219.000], ["M9", 93.800, 223.000], ["M9", 93.800, 227.000], ["M9", 93.800, 231.000], ["M9", 83.000, 269.000], ["M9", 83.000, 273.000], ["M9", 83.000, 277.000], ["M9", 83.000, 281.000], ["M9", 88.400, 269.000], ["M9", 88.400, 273.000], ["M9", 88.400, 277.000], ["M9", 88.400, 281.000], ["M9", 93.800, 269.000], ["M9", 93.800, 273.000], ["M9", 93.800, 277.000], ["M9", 93.800, 281.000], ["M9", 83.000, 319.000], ["M9", 83.000, 323.000], ["M9", 83.000, 327.000], ["M9", 83.000, 331.000], ["M9", 88.400, 319.000], ["M9", 88.400, 323.000], ["M9", 88.400, 327.000], ["M9", 88.400, 331.000], ["M9", 93.800, 319.000], ["M9", 93.800, 323.000], ["M9", 93.800, 327.000], ["M9", 93.800, 331.000], ["M9", 83.000, 369.000], ["M9", 83.000, 373.000], ["M9", 83.000, 377.000], ["M9", 83.000, 381.000], ["M9", 88.400, 369.000], ["M9", 88.400, 373.000], ["M9", 88.400, 377.000], ["M9", 88.400, 381.000], ["M9", 93.800, 369.000], ["M9", 93.800, 373.000], ["M9", 93.800, 377.000], ["M9", 93.800, 381.000], ["M9", 83.000, 419.000], ["M9", 83.000, 423.000], ["M9", 83.000, 427.000], ["M9", 83.000, 431.000], ["M9", 88.400, 419.000], ["M9", 88.400, 423.000], ["M9", 88.400, 427.000], ["M9", 88.400, 431.000], ["M9", 93.800, 419.000], ["M9", 93.800, 423.000], ["M9", 93.800, 427.000], ["M9", 93.800, 431.000], ["M9", 131.600, 19.000], ["M9", 131.600, 23.000], ["M9", 131.600, 27.000], ["M9", 131.600, 31.000], ["M9", 137.000, 19.000], ["M9", 137.000, 23.000], ["M9", 137.000, 27.000], ["M9", 137.000, 31.000], ["M9", 142.400, 19.000], ["M9", 142.400, 23.000], ["M9", 142.400, 27.000], ["M9", 142.400, 31.000], ["M9", 131.600, 69.000], ["M9", 131.600, 73.000], ["M9", 131.600, 77.000], ["M9", 131.600, 81.000], ["M9", 137.000, 69.000], ["M9", 137.000, 73.000], ["M9", 137.000, 77.000], ["M9", 137.000, 81.000], ["M9", 142.400, 69.000], ["M9", 142.400, 73.000], ["M9", 142.400, 77.000], ["M9", 142.400, 81.000], ["M9", 131.600, 119.000], ["M9", 131.600, 123.000], ["M9", 131.600, 127.000], ["M9", 131.600, 131.000], ["M9", 137.000, 119.000], ["M9", 137.000, 123.000], ["M9", 137.000, 127.000], ["M9", 137.000, 131.000], ["M9", 142.400, 119.000], ["M9", 142.400, 123.000], ["M9", 142.400, 127.000], ["M9", 142.400, 131.000], ["M9", 131.600, 169.000], ["M9", 131.600, 173.000], ["M9", 131.600, 177.000], ["M9", 131.600, 181.000], ["M9", 137.000, 169.000], ["M9", 137.000, 173.000], ["M9", 137.000, 177.000], ["M9", 137.000, 181.000], ["M9", 142.400, 169.000], ["M9", 142.400, 173.000], ["M9", 142.400, 177.000], ["M9", 142.400, 181.000], ["M9", 131.600, 219.000], ["M9", 131.600, 223.000], ["M9", 131.600, 227.000], ["M9", 131.600, 231.000], ["M9", 137.000, 219.000], ["M9", 137.000, 223.000], ["M9", 137.000, 227.000], ["M9", 137.000, 231.000], ["M9", 142.400, 219.000], ["M9", 142.400, 223.000], ["M9", 142.400, 227.000], ["M9", 142.400, 231.000], ["M9", 131.600, 269.000], ["M9", 131.600, 273.000], ["M9", 131.600, 277.000], ["M9", 131.600, 281.000], ["M9", 137.000, 269.000], ["M9", 137.000, 273.000], ["M9", 137.000, 277.000], ["M9", 137.000, 281.000], ["M9", 142.400, 269.000], ["M9", 142.400, 273.000], ["M9", 142.400, 277.000], ["M9", 142.400, 281.000], ["M9", 131.600, 319.000], ["M9", 131.600, 323.000], ["M9", 131.600, 327.000], ["M9", 131.600, 331.000], ["M9", 137.000, 319.000], ["M9", 137.000, 323.000], ["M9", 137.000, 327.000], ["M9", 137.000, 331.000], ["M9", 142.400, 319.000], ["M9", 142.400, 323.000], ["M9", 142.400, 327.000], ["M9", 142.400, 331.000], ["M9", 131.600, 369.000], ["M9", 131.600, 373.000], ["M9", 131.600, 377.000], ["M9", 131.600, 381.000], ["M9", 137.000, 369.000], ["M9", 137.000, 373.000], ["M9", 137.000, 377.000], ["M9", 137.000, 381.000], ["M9", 142.400, 369.000], ["M9", 142.400, 373.000], ["M9", 142.400, 377.000], ["M9", 142.400, 381.000], ["M9", 131.600, 419.000], ["M9", 131.600, 423.000], ["M9", 131.600, 427.000], ["M9", 131.600, 431.000], ["M9", 137.000, 419.000], ["M9", 137.000, 423.000], ["M9", 137.000, 427.000], ["M9", 137.000, 431.000], ["M9", 142.400, 419.000], ["M9", 142.400, 423.000], ["M9", 142.400, 427.000], ["M9", 142.400, 431.000], ["M9", 180.200, 19.000], ["M9", 180.200, 23.000], ["M9", 180.200, 27.000], ["M9", 180.200, 31.000], ["M9", 185.600, 19.000], ["M9", 185.600, 23.000], ["M9", 185.600, 27.000], ["M9", 185.600, 31.000], ["M9", 191.000, 19.000], ["M9", 191.000, 23.000], ["M9", 191.000, 27.000], ["M9", 191.000, 31.000], ["M9", 180.200, 69.000], ["M9", 180.200, 73.000], ["M9", 180.200, 77.000], ["M9", 180.200, 81.000], ["M9", 185.600, 69.000], ["M9", 185.600, 73.000], ["M9", 185.600, 77.000], ["M9", 185.600, 81.000], ["M9", 191.000, 69.000], ["M9", 191.000, 73.000], ["M9", 191.000, 77.000], ["M9", 191.000, 81.000], ["M9", 180.200, 119.000], ["M9", 180.200, 123.000], ["M9", 180.200, 127.000], ["M9", 180.200, 131.000], ["M9", 185.600, 119.000], ["M9", 185.600, 123.000], ["M9", 185.600, 127.000], ["M9", 185.600, 131.000], ["M9", 191.000, 119.000], ["M9", 191.000, 123.000], ["M9", 191.000, 127.000], ["M9", 191.000, 131.000], ["M9", 180.200, 169.000], ["M9", 180.200, 173.000], ["M9", 180.200, 177.000], ["M9", 180.200, 181.000], ["M9", 185.600, 169.000], ["M9", 185.600, 173.000], ["M9", 185.600, 177.000], ["M9", 185.600, 181.000], ["M9", 191.000, 169.000], ["M9", 191.000, 173.000], ["M9", 191.000, 177.000], ["M9", 191.000, 181.000], ["M9", 180.200, 219.000], ["M9", 180.200, 223.000], ["M9", 180.200, 227.000], ["M9", 180.200, 231.000], ["M9", 185.600, 219.000], ["M9", 185.600, 223.000], ["M9", 185.600, 227.000], ["M9", 185.600, 231.000], ["M9", 191.000, 219.000], ["M9", 191.000, 223.000], ["M9", 191.000, 227.000], ["M9", 191.000, 231.000], ["M9", 180.200, 269.000], ["M9", 180.200, 273.000], ["M9", 180.200, 277.000], ["M9", 180.200, 281.000], ["M9", 185.600, 269.000], ["M9", 185.600, 273.000], ["M9", 185.600, 277.000], ["M9", 185.600, 281.000], ["M9", 191.000, 269.000], ["M9", 191.000, 273.000], ["M9", 191.000, 277.000], ["M9", 191.000, 281.000], ["M9", 180.200, 319.000], ["M9", 180.200, 323.000], ["M9", 180.200, 327.000], ["M9", 180.200, 331.000], ["M9", 185.600, 319.000], ["M9", 185.600, 323.000], ["M9", 185.600, 327.000], ["M9", 185.600, 331.000], ["M9", 191.000, 319.000], ["M9", 191.000, 323.000], ["M9", 191.000, 327.000], ["M9", 191.000, 331.000], ["M9", 180.200, 369.000], ["M9", 180.200, 373.000], ["M9", 180.200, 377.000], ["M9", 180.200, 381.000], ["M9", 185.600, 369.000], ["M9", 185.600, 373.000], ["M9", 185.600, 377.000], ["M9", 185.600, 381.000], ["M9", 191.000, 369.000], ["M9", 191.000, 373.000], ["M9", 191.000, 377.000], ["M9", 191.000, 381.000], ["M9", 180.200, 419.000], ["M9", 180.200, 423.000], ["M9", 180.200, 427.000], ["M9", 180.200, 431.000], ["M9", 185.600, 419.000], ["M9", 185.600, 423.000], ["M9", 185.600, 427.000], ["M9", 185.600, 431.000], ["M9", 191.000, 419.000], ["M9", 191.000, 423.000], ["M9", 191.000, 427.000], ["M9", 191.000, 431.000], ["M9", 234.200, 19.000], ["M9", 234.200, 23.000], ["M9", 234.200, 27.000], ["M9", 234.200, 31.000], ["M9", 239.600, 19.000], ["M9", 239.600, 23.000], ["M9", 239.600, 27.000], ["M9", 239.600, 31.000], ["M9", 245.000, 19.000], ["M9", 245.000, 23.000], ["M9", 245.000, 27.000], ["M9", 245.000, 31.000], ["M9", 234.200, 69.000], ["M9", 234.200, 73.000], ["M9", 234.200, 77.000], ["M9", 234.200, 81.000], ["M9", 239.600, 69.000], ["M9", 239.600, 73.000], ["M9", 239.600, 77.000], ["M9", 239.600, 81.000], ["M9", 245.000, 69.000], ["M9", 245.000, 73.000], ["M9", 245.000, 77.000], ["M9", 245.000, 81.000], ["M9", 234.200, 119.000], ["M9", 234.200, 123.000], ["M9", 234.200, 127.000], ["M9", 234.200, 131.000], ["M9", 239.600, 119.000], ["M9", 239.600, 123.000], ["M9", 239.600, 127.000], ["M9", 239.600, 131.000], ["M9", 245.000, 119.000], ["M9", 245.000, 123.000], ["M9", 245.000, 127.000], ["M9", 245.000, 131.000], ["M9", 234.200, 169.000], ["M9", 234.200, 173.000], ["M9", 234.200, 177.000], ["M9", 234.200, 181.000], ["M9", 239.600, 169.000], ["M9", 239.600, 173.000], ["M9", 239.600, 177.000], ["M9", 239.600, 181.000], ["M9", 245.000, 169.000], ["M9", 245.000, 173.000], ["M9", 245.000, 177.000], ["M9", 245.000, 181.000], ["M9", 234.200, 219.000], ["M9", 234.200, 223.000], ["M9", 234.200, 227.000], ["M9", 234.200, 231.000], ["M9", 239.600, 219.000], ["M9", 239.600, 223.000], ["M9", 239.600, 227.000], ["M9", 239.600, 231.000], ["M9", 245.000, 219.000], ["M9", 245.000, 223.000], ["M9", 245.000, 227.000], ["M9", 245.000, 231.000], ["M9", 234.200, 269.000], ["M9", 234.200, 273.000], ["M9", 234.200, 277.000], ["M9", 234.200, 281.000], ["M9", 239.600, 269.000], ["M9", 239.600, 273.000], ["M9", 239.600, 277.000], ["M9", 239.600, 281.000], ["M9", 245.000, 269.000], ["M9", 245.000, 273.000], ["M9", 245.000, 277.000], ["M9", 245.000, 281.000], ["M9", 234.200, 319.000], ["M9", 234.200, 323.000], ["M9", 234.200, 327.000], ["M9", 234.200, 331.000], ["M9", 239.600, 319.000], ["M9", 239.600, 323.000], ["M9", 239.600, 327.000], ["M9", 239.600, 331.000], ["M9", 245.000, 319.000], ["M9", 245.000, 323.000], ["M9", 245.000, 327.000], ["M9", 245.000, 331.000], ["M9", 234.200, 369.000], ["M9", 234.200, 373.000], ["M9", 234.200, 377.000], ["M9", 234.200, 381.000], ["M9", 239.600, 369.000], ["M9", 239.600, 373.000], ["M9", 239.600, 377.000], ["M9", 239.600, 381.000], ["M9", 245.000, 369.000], ["M9", 245.000, 373.000], ["M9", 245.000, 377.000], ["M9", 245.000, 381.000], ["M9", 234.200, 419.000], ["M9", 234.200, 423.000], ["M9", 234.200, 427.000], ["M9", 234.200, 431.000], ["M9", 239.600, 419.000], ["M9", 239.600, 423.000], ["M9", 239.600, 427.000], ["M9", 239.600, 431.000], ["M9", 245.000, 419.000], ["M9", 245.000, 423.000], ["M9", 245.000, 427.000], ["M9", 245.000, 431.000]]
