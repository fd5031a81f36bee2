# Tablan-VTLB top level: targets of the specification
kind = "block"
kit = "asap7"
# planned size corrected at the first synthesis: about 48,700 cells of
# spine logic with 8,775 flops, where 17,000 had been estimated
cells = 100000

[timing]

# scan shift: every clock runs at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# APB clock, asynchronous to the core clock
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# vector unit link
[[timing.port]]
name = "vu_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

# hart fault and invalidate lines
[[timing.port]]
name = "hart_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# L2 walk port
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

# APB, on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.500]
output_ns = [0.0, 2.500]

[limits]
# 3% per rail, shared out: 2.0% at the top, 1.0% in the partition
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

# sustained distinct-bank hits: eight translations a cycle
[[goal]]
figure = "bench_peak_translations_per_cycle"
min = 8.0

# no-contention hit, north pins to the farthest bank and back
[[goal]]
figure = "bench_hit_latency_cycles"
max = 11

# die at RTL freeze: two 121.728 um partitions, the 40.704 um spine, the
# 32.064 um south band, three 108.48 um row pitches, a partition and the
# 48 um north band, 284.202 x 505.944 um
[[goal]]
figure = "die_area_um2"
max = 143790.3
