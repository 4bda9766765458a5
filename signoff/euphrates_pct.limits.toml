# Euphrates-PCT top level: limits from the block implementation specification
kind = "block"
kit = "asap7"
# Planned size: twice the first synthesis of the top's own logic (8,804 cells); the
# specification's estimate of about 15,000 was corrected to it.
cells = 18000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# Faster speed grade, release 1.2: the core clock at 1.0 GHz at SS, against the specification's
# 900 MHz (1.111 ns, closed in release 1.1); port budgets and every other limit unchanged
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["ack_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["lkp_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.4]

[[goal]]
figure = "bench_throughput_pct"
min = 99.0

[[goal]]
figure = "bench_idle_lookup_latency"
max = 16

# Outline at RTL freeze: 899.748 x 162.810 um, eight partitions at 54% utilization in one row
# with 4 um channels
[[goal]]
figure = "die_area_um2"
max = 146500

# Power recovery: the block's power at TT on the sustained workload, at most 425 mW
# (release 1.0 measured 515 mW)
[[goal]]
figure = "power_mw"
max = 425.0
