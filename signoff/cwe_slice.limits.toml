# Antalya-CWE slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000                  # twice the slice's estimate of 26,000 at eight lanes

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"                   # the slice's group clock in shift
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# 3% at 1.25 times each workload is 2.4% at the workload; the slice's share
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Outline at RTL freeze: 98 x 98 um at 54% starting utilization with six SRAMs
[[goal]]
figure = "die_area_um2"
max = 9604
