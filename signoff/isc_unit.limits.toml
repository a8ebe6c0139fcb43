# Inner-sumcheck unit, hard macro: the specification's limits

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 3.0

# Clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.874
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

# Clocks, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Chain and link ports, abutted neighbors
# Each side owns 330 ps of the period, so the neighbor is given the other 607 ps.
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

# Nonzero stream, the divider's phase reference and the row-end strap
[[timing.port]]
name = "nz_*"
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

# AXI4-Lite, on aclk
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput, as a share of min(1, lanes/4) nonzeros per cycle
[[goal]]
figure = "bench_distinct_rate_pct"
min = 99.0

[[goal]]
figure = "bench_random_rate_pct"
min = 75.0

# Outline of the three-lane unit at its RTL freeze: rows 439.020 um tall, 63 steps of
# 1.728 um wide (108.864 um), the fewest steps at 52 % utilization
[[goal]]
figure = "die_area_um2"
max = 47794.0
