# kgrid sign-off limits, from the block requirements
kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000

[limits]
ir_drop_pct = 2.0              # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power only

[power]
macro_mw.fakeram_256x64 = 4.0  # sample buffer banks
macro_mw.fakeram7_64x28 = 1.0  # bin directories

# Clocks: hold uncertainty 8 ps, setup uncertainty 28 ps in every mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.887
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Ports by interface
[[timing.port]]
name = "s_axis_*"              # samples in, neighbour adjacent
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "m_axis_*"              # grid out
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "s_axil_*"              # AXI4-Lite on cfg_clk, fabric far
modes = ["func"]
input_ns = [0.0, 1.040]
output_ns = [0.0, 1.040]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["core_clk", "cfg_clk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"                     # resets and scan ports in func
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"                     # every port in scan shift at 100 MHz
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Throughput: candidates per lane-cycle against the plan, from the workload run
[[goal]]
figure = "bench_throughput_pct"
min = 90

# Outline fixed at RTL freeze: die 192.132 x 128.790 um (3:2 core from 56%
# utilization of the frozen netlist); it never grows
[[goal]]
figure = "die_area_um2"
max = 24745
