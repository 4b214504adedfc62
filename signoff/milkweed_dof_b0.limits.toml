# milkweed_dof_b0: stepping B0 of the 1.0 GHz macro, with the limits of milkweed_dof and the power goals of milkweed_dof_lp
kind = "block"
kit = "asap7"
cells = 100000                 # twice the estimate of 50,000: the size check is a ceiling, not a target

[limits]
ir_drop_pct = 2.0              # 2% of the 3% per rail; the pair level has the other 1%

[routing]
top_layer = "M7"               # signal and clock on M1 to M7
top_supply_layer = "M9"        # M8 and M9 for power

[power]
macro_mw.fakeram7_256x256 = 3.0

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# ports, functional mode
[[timing.port]]
name = "*bus_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "*pix_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
against = "mean"

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
against = "mean"

# ports, scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
against = "mean"

# throughput: one pixel every three cycles, from the sustained workload
[[goal]]
figure = "bench_cycles_per_pixel"
max = 3.0

# outline at RTL freeze: a 259.2 um square, 54% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 67200.0

# power recovery on the locked workload: the whole macro, with the SRAM clock gating an estimate
[[goal]]
figure = "power_mw"
max = 70.0

# and the standard cells alone, without the SRAMs
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 25.3
