# pct_bank sign-off of the metal-only respin: the base's settings, on the respun layout
include = "signoff/pct_bank.limits.toml"
design = "designs/pct_bank_respin.json"

[files]
# The patched RTL synthesized as the base is, the reference of equivalence
synth = "build/pct_bank_respin/synth/pct_bank.v"
def = "build/pct_bank_respin/6_final.def"
gds = "build/pct_bank_respin/6_final.gds"

# The tie rule has taken the tree's reserve, so the respin is timed against the whole cycle
# (constraints/pct_bank.sdc).
[[mode]]
name = "func"
sdc = ["constraints/pct_bank.sdc"]
vars = { RESPIN = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/pct_bank.sdc"]
vars = { RESPIN = "1" }

# The kit's corners, in the threshold flavours that the netlist uses
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Boundary budgets: 700 ps of the 1000 ps cycle belong to the top's spine (constraints/pct_bank.sdc)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Memories: the platform's views, with our own simulation models
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib"
model = ["rtl/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["rtl/macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched after global placement and stitched again by clock leaf after the tree"

# The bank's own bench drives the tick directly, so it reaches the scrub and a 16-bit wrap
[[extra_bench]]
top = "pct_bank_tb"
files = ["build/respin/src/tb/pct_tb_pkg.sv", "build/respin/src/tests/pct_bank_tb.sv"]
inc = ["build/respin/src/tests"]
plusargs = ["+seed=1"]

# The respin changes wiring above M1 and nothing else: every base cell keeps its place and
# master, and the layers through M1 are compared with the base's. The sticky bit's flop is a
# spare scan flop that the ECO puts on a clock leaf, which the clock tree check lists.
[frozen]
start = "build/pct_bank/6_final.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["M1"]
except = ["spare_*_sdfhx1_0"]
reason = "the respin's sticky ECN bit is a spare scan flop that joins an existing clock leaf, so the clock tree gains one sink"
