# Antalya-CWE top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 34000                  # twice the top's own estimate of 17,000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func", "shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "shift_clk*"            # shift_clk0 to shift_clk3, one for each phase group
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "pred*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "recon_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# 3% at 1.25 times each workload is 2.4% at the workload; the top's share
[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# A pair takes at most 2,048/lanes + 36 cycles, lanes from 6 to 8
[[goal]]
figure = "pair_cycles_over_plan"
value = "bench_pair_cycles - (2048 / bench_lanes + 36)"
max = 0

[[goal]]
figure = "bench_lanes"
min = 6
max = 8

# Outline at RTL freeze: four columns of 98 x 98 um slices at 54% starting
# utilization, 8.3 um channels, a spine and edge strips, about 1.8 : 1
# (425.5 um wide, at most 236.4 um tall)
[[goal]]
figure = "die_area_um2"
max = 100600
