# Micrometer-ULRX two-lane build limits, for its ECO on the released layout
kind = "block"
kit = "asap7"

# Ceiling at twice the two-lane build's first synthesis (117,937 cells), because synthesis settings alone move the count by half.
cells = 236000

[limits]
# The specification allows 3% per rail at 1.25 times the workload's power.
# Static drop scales with current, so the bar at the workload's own power is 2.4%.
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Power and IR drop at the slow corner, with the specification's SRAM estimates
[power]
corner = "SS"

[power.macro_mw]
fakeram7_256x256 = 3.0
fakeram_256x128 = 4.0
fakeram_256x64 = 3.0
fakeram7_128x64 = 2.0
fakeregfile_64x64 = 2.0

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 2.0345
uncertainty_ns = [0.008, 0.021]

# Scan shift clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# Ingress stream
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.92]
output_ns = [0.0, 0.92]

# Egress stream
[[timing.port]]
name = "bin_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# Test pins in scan shift
[[timing.port]]
name = "test_*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Throughput
[[goal]]
figure = "bench_window_cycles"
max = 2048

[[goal]]
figure = "bench_missed_windows"
max = 0

# Outline fixed at RTL freeze: 498.582 x 250.560 um die, 2:1, at the specification's utilization
[[goal]]
figure = "die_area_um2"
max = 124925
