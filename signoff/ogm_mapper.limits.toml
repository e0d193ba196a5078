kind = "block"
kit = "asap7"
cells = 96000                  # twice the planned 48,000 instances, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 2.0              # static drop on each rail

[timing]
max_slew_ns = 0.120            # data nets; clock nets are held to 60 ps by the clock report
max_delay_ns = 0.938           # longest bound on a crossing or an asynchronous input

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.938
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# PORTS
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# POWER
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_128x64 = 1.0

# ROUTING
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# THROUGHPUT
[[goal]]
figure = "bench_triangle_interval_x100"
max = 200

[[goal]]
figure = "bench_stamp_interval_x100"
max = 200

# OUTLINE
# Fixed at RTL freeze: 238.14 x 158.76 um, 1.5:1, from 52% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 37807.2
