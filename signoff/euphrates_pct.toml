# euphrates_pct sign-off: what follows the implementation
include = "signoff/euphrates_pct.limits.toml"
design = "designs/euphrates_pct.json"

[files]
synth = "build/euphrates_pct/synth/euphrates_pct.v"
def = "build/euphrates_pct/6_final.def"
gds = "build/euphrates_pct/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/euphrates_pct.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/euphrates_pct.sdc"]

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

# Scan ports get a fifth of their clock's period in every mode, as do all ports while shifting
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.222]
output_ns = [0.0, 0.222]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Supply feed points on the M9 straps (doc/plan.rst, Power)
[power]
# Feed points on a 40 um grid for each rail, each on the nearest M9 strap of
# its net. Written by scripts/feed_points.py from the top's power grid.
sources.VDD = [["M9", 18.760, 20.081], ["M9", 61.960, 20.081], ["M9", 105.160, 20.081], ["M9", 148.360, 20.081], ["M9", 180.760, 20.081], ["M9", 223.960, 20.081], ["M9", 267.160, 20.081], ["M9", 310.360, 20.081], ["M9", 342.760, 20.081], ["M9", 385.960, 20.081], ["M9", 429.160, 20.081], ["M9", 472.360, 20.081], ["M9", 515.560, 20.081], ["M9", 547.960, 20.081], ["M9", 591.160, 20.081], ["M9", 634.360, 20.081], ["M9", 677.560, 20.081], ["M9", 720.760, 20.081], ["M9", 753.160, 20.081], ["M9", 796.360, 20.081], ["M9", 839.560, 20.081], ["M9", 882.760, 20.081], ["M9", 18.760, 60.244], ["M9", 61.960, 60.244], ["M9", 105.160, 60.244], ["M9", 148.360, 60.244], ["M9", 180.760, 60.244], ["M9", 223.960, 60.244], ["M9", 267.160, 60.244], ["M9", 310.360, 60.244], ["M9", 342.760, 60.244], ["M9", 385.960, 60.244], ["M9", 429.160, 60.244], ["M9", 472.360, 60.244], ["M9", 515.560, 60.244], ["M9", 547.960, 60.244], ["M9", 591.160, 60.244], ["M9", 634.360, 60.244], ["M9", 677.560, 60.244], ["M9", 720.760, 60.244], ["M9", 753.160, 60.244], ["M9", 796.360, 60.244], ["M9", 839.560, 60.244], ["M9", 882.760, 60.244], ["M9", 18.760, 100.406], ["M9", 61.960, 100.406], ["M9", 105.160, 100.406], ["M9", 148.360, 100.406], ["M9", 180.760, 100.406], ["M9", 223.960, 100.406], ["M9", 267.160, 100.406], ["M9", 310.360, 100.406], ["M9", 342.760, 100.406], ["M9", 385.960, 100.406], ["M9", 429.160, 100.406], ["M9", 472.360, 100.406], ["M9", 515.560, 100.406], ["M9", 547.960, 100.406], ["M9", 591.160, 100.406], ["M9", 634.360, 100.406], ["M9", 677.560, 100.406], ["M9", 720.760, 100.406], ["M9", 753.160, 100.406], ["M9", 796.360, 100.406], ["M9", 839.560, 100.406], ["M9", 882.760, 100.406], ["M9", 18.760, 140.569], ["M9", 61.960, 140.569], ["M9", 105.160, 140.569], ["M9", 148.360, 140.569], ["M9", 180.760, 140.569], ["M9", 223.960, 140.569], ["M9", 267.160, 140.569], ["M9", 310.360, 140.569], ["M9", 342.760, 140.569], ["M9", 385.960, 140.569], ["M9", 429.160, 140.569], ["M9", 472.360, 140.569], ["M9", 515.560, 140.569], ["M9", 547.960, 140.569], ["M9", 591.160, 140.569], ["M9", 634.360, 140.569], ["M9", 677.560, 140.569], ["M9", 720.760, 140.569], ["M9", 753.160, 140.569], ["M9", 796.360, 140.569], ["M9", 839.560, 140.569], ["M9", 882.760, 140.569]]
sources.VSS = [["M9", 15.960, 20.081], ["M9", 59.160, 20.081], ["M9", 102.360, 20.081], ["M9", 145.560, 20.081], ["M9", 188.760, 20.081], ["M9", 221.160, 20.081], ["M9", 264.360, 20.081], ["M9", 307.560, 20.081], ["M9", 350.760, 20.081], ["M9", 383.160, 20.081], ["M9", 426.360, 20.081], ["M9", 469.560, 20.081], ["M9", 512.760, 20.081], ["M9", 555.960, 20.081], ["M9", 588.360, 20.081], ["M9", 631.560, 20.081], ["M9", 674.760, 20.081], ["M9", 717.960, 20.081], ["M9", 761.160, 20.081], ["M9", 793.560, 20.081], ["M9", 836.760, 20.081], ["M9", 879.960, 20.081], ["M9", 15.960, 60.244], ["M9", 59.160, 60.244], ["M9", 102.360, 60.244], ["M9", 145.560, 60.244], ["M9", 188.760, 60.244], ["M9", 221.160, 60.244], ["M9", 264.360, 60.244], ["M9", 307.560, 60.244], ["M9", 350.760, 60.244], ["M9", 383.160, 60.244], ["M9", 426.360, 60.244], ["M9", 469.560, 60.244], ["M9", 512.760, 60.244], ["M9", 555.960, 60.244], ["M9", 588.360, 60.244], ["M9", 631.560, 60.244], ["M9", 674.760, 60.244], ["M9", 717.960, 60.244], ["M9", 761.160, 60.244], ["M9", 793.560, 60.244], ["M9", 836.760, 60.244], ["M9", 879.960, 60.244], ["M9", 15.960, 100.406], ["M9", 59.160, 100.406], ["M9", 102.360, 100.406], ["M9", 145.560, 100.406], ["M9", 188.760, 100.406], ["M9", 221.160, 100.406], ["M9", 264.360, 100.406], ["M9", 307.560, 100.406], ["M9", 350.760, 100.406], ["M9", 383.160, 100.406], ["M9", 426.360, 100.406], ["M9", 469.560, 100.406], ["M9", 512.760, 100.406], ["M9", 555.960, 100.406], ["M9", 588.360, 100.406], ["M9", 631.560, 100.406], ["M9", 674.760, 100.406], ["M9", 717.960, 100.406], ["M9", 761.160, 100.406], ["M9", 793.560, 100.406], ["M9", 836.760, 100.406], ["M9", 879.960, 100.406], ["M9", 15.960, 140.569], ["M9", 59.160, 140.569], ["M9", 102.360, 140.569], ["M9", 145.560, 140.569], ["M9", 188.760, 140.569], ["M9", 221.160, 140.569], ["M9", 264.360, 140.569], ["M9", 307.560, 140.569], ["M9", 350.760, 140.569], ["M9", 383.160, 140.569], ["M9", 426.360, 140.569], ["M9", 469.560, 140.569], ["M9", 512.760, 140.569], ["M9", 555.960, 140.569], ["M9", 588.360, 140.569], ["M9", 631.560, 140.569], ["M9", 674.760, 140.569], ["M9", 717.960, 140.569], ["M9", 761.160, 140.569], ["M9", 793.560, 140.569], ["M9", 836.760, 140.569], ["M9", 879.960, 140.569]]

# The bank partition, hardened at its own level
[[macro]]
name = "pct_bank"
lef = "build/pct_bank/views/pct_bank.lef"
gds = "build/pct_bank/6_final.gds"
lib = { slow = "build/pct_bank/views/pct_bank_SS.lib", typical = "build/pct_bank/views/pct_bank_TT.lib", fast = "build/pct_bank/views/pct_bank_FF.lib" }

# Memories inside the banks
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
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Register port handshake between reg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_handshake.busy", "u_reg_handshake.done"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_address", "u_reg_port.request_data"]
reason = "held by the front end from before the request rises until the access ends, and sampled once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_handshake.read_data"]
reason = "held by the core side while done is high, and sampled once the synchronized done is high"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n", "u_reg_reset.stages"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain; the core side of the register handshake takes the front end's synchronized reset through one more in clk"

# Coverage exclusions: register port arms that no legal sequence at the ports reaches
[[coverage.exclude]]
module = "pct_reg_port"
text = ["default: begin"]
reason = "the state register is reset to IDLE and only ever loaded with IDLE, PENDING or ISSUED, so the fourth code of its two bits never occurs"

[[coverage.exclude]]
module = "pct_reg_handshake"
text = ["default: begin"]
reason = "the state register is reset to IDLE and only ever loaded with IDLE, ACCESS or FINISH, so the fourth code of its two bits never occurs"

[[coverage.exclude]]
module = "pct_reg_port"
text = ["if (!busy_sync & !done_sync) begin"]
reason = "the requester holds reg_req until it samples reg_ack and then drives it low for a cycle, so the next access enters PENDING four reg_clk edges after the edge that raised reg_ack, and PENDING first reads the core side's busy and done as sampled at the third of them (15 ns later at 200 MHz); the core side drops both within four clk cycles (4.4 ns at 900 MHz) of request falling. A register port reset holds the core side in reset until after the front end leaves it, so both are low then too"
