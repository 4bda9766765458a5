# Euphrates-PCT bank partition: limits from the block implementation specification
kind = "block"
kit = "asap7"
# Planned size: twice the first synthesis at SCORERS = 8, the top of its range (14,025 cells);
# the specification's estimate of about 24,000 a partition was corrected to it.
cells = 28000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_64x256 = 6.0
fakeram7_64x28 = 1.5
fakeram_256x64 = 4.0

# Faster speed grade, release 1.2: the core clock at 1.0 GHz at SS, against the specification's
# 900 MHz (1.111 ns, closed in release 1.1); port budgets and every other limit unchanged
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 108.432 x 127.980 um, from 54% utilization with spare cells included
[[goal]]
figure = "die_area_um2"
max = 13880

# Power recovery: the bank's power at TT on the sustained workload, at most 52 mW
# (release 1.0 measured 63.5 mW, of which 34 mW is the memories' stated power)
[[goal]]
figure = "power_mw"
max = 52.0
