# euphrates_pct_s256 sign-off: what follows the implementation of the derivative
include = "signoff/euphrates_pct_s256.limits.toml"
design = "designs/euphrates_pct_s256.json"

[files]
synth = "build/euphrates_pct_s256/synth/euphrates_pct_s256.v"
def = "build/euphrates_pct_s256/6_final.def"
gds = "build/euphrates_pct_s256/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/euphrates_pct_s256.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/euphrates_pct_s256.sdc"]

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
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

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
# Feed points on a 20 um grid for each rail, each on the nearest M9 strap of
# its net. Written by scripts/feed_points.py from the top's power grid.
sources.VDD = [["M9", 7.960, 10.137], ["M9", 29.560, 10.137], ["M9", 51.160, 10.137], ["M9", 72.760, 10.137], ["M9", 94.360, 10.137], ["M9", 105.160, 10.137], ["M9", 126.760, 10.137], ["M9", 148.360, 10.137], ["M9", 169.960, 10.137], ["M9", 191.560, 10.137], ["M9", 213.160, 10.137], ["M9", 234.760, 10.137], ["M9", 245.560, 10.137], ["M9", 267.160, 10.137], ["M9", 288.760, 10.137], ["M9", 310.360, 10.137], ["M9", 331.960, 10.137], ["M9", 353.560, 10.137], ["M9", 375.160, 10.137], ["M9", 385.960, 10.137], ["M9", 407.560, 10.137], ["M9", 429.160, 10.137], ["M9", 450.760, 10.137], ["M9", 472.360, 10.137], ["M9", 493.960, 10.137], ["M9", 504.760, 10.137], ["M9", 526.360, 10.137], ["M9", 547.960, 10.137], ["M9", 569.560, 10.137], ["M9", 591.160, 10.137], ["M9", 612.760, 10.137], ["M9", 634.360, 10.137], ["M9", 645.160, 10.137], ["M9", 666.760, 10.137], ["M9", 688.360, 10.137], ["M9", 709.960, 10.137], ["M9", 731.560, 10.137], ["M9", 753.160, 10.137], ["M9", 774.760, 10.137], ["M9", 785.560, 10.137], ["M9", 807.160, 10.137], ["M9", 828.760, 10.137], ["M9", 850.360, 10.137], ["M9", 871.960, 10.137], ["M9", 893.560, 10.137], ["M9", 7.960, 30.412], ["M9", 29.560, 30.412], ["M9", 51.160, 30.412], ["M9", 72.760, 30.412], ["M9", 94.360, 30.412], ["M9", 105.160, 30.412], ["M9", 126.760, 30.412], ["M9", 148.360, 30.412], ["M9", 169.960, 30.412], ["M9", 191.560, 30.412], ["M9", 213.160, 30.412], ["M9", 234.760, 30.412], ["M9", 245.560, 30.412], ["M9", 267.160, 30.412], ["M9", 288.760, 30.412], ["M9", 310.360, 30.412], ["M9", 331.960, 30.412], ["M9", 353.560, 30.412], ["M9", 375.160, 30.412], ["M9", 385.960, 30.412], ["M9", 407.560, 30.412], ["M9", 429.160, 30.412], ["M9", 450.760, 30.412], ["M9", 472.360, 30.412], ["M9", 493.960, 30.412], ["M9", 504.760, 30.412], ["M9", 526.360, 30.412], ["M9", 547.960, 30.412], ["M9", 569.560, 30.412], ["M9", 591.160, 30.412], ["M9", 612.760, 30.412], ["M9", 634.360, 30.412], ["M9", 645.160, 30.412], ["M9", 666.760, 30.412], ["M9", 688.360, 30.412], ["M9", 709.960, 30.412], ["M9", 731.560, 30.412], ["M9", 753.160, 30.412], ["M9", 774.760, 30.412], ["M9", 785.560, 30.412], ["M9", 807.160, 30.412], ["M9", 828.760, 30.412], ["M9", 850.360, 30.412], ["M9", 871.960, 30.412], ["M9", 893.560, 30.412], ["M9", 7.960, 50.686], ["M9", 29.560, 50.686], ["M9", 51.160, 50.686], ["M9", 72.760, 50.686], ["M9", 94.360, 50.686], ["M9", 105.160, 50.686], ["M9", 126.760, 50.686], ["M9", 148.360, 50.686], ["M9", 169.960, 50.686], ["M9", 191.560, 50.686], ["M9", 213.160, 50.686], ["M9", 234.760, 50.686], ["M9", 245.560, 50.686], ["M9", 267.160, 50.686], ["M9", 288.760, 50.686], ["M9", 310.360, 50.686], ["M9", 331.960, 50.686], ["M9", 353.560, 50.686], ["M9", 375.160, 50.686], ["M9", 385.960, 50.686], ["M9", 407.560, 50.686], ["M9", 429.160, 50.686], ["M9", 450.760, 50.686], ["M9", 472.360, 50.686], ["M9", 493.960, 50.686], ["M9", 504.760, 50.686], ["M9", 526.360, 50.686], ["M9", 547.960, 50.686], ["M9", 569.560, 50.686], ["M9", 591.160, 50.686], ["M9", 612.760, 50.686], ["M9", 634.360, 50.686], ["M9", 645.160, 50.686], ["M9", 666.760, 50.686], ["M9", 688.360, 50.686], ["M9", 709.960, 50.686], ["M9", 731.560, 50.686], ["M9", 753.160, 50.686], ["M9", 774.760, 50.686], ["M9", 785.560, 50.686], ["M9", 807.160, 50.686], ["M9", 828.760, 50.686], ["M9", 850.360, 50.686], ["M9", 871.960, 50.686], ["M9", 893.560, 50.686], ["M9", 7.960, 70.961], ["M9", 29.560, 70.961], ["M9", 51.160, 70.961], ["M9", 72.760, 70.961], ["M9", 94.360, 70.961], ["M9", 105.160, 70.961], ["M9", 126.760, 70.961], ["M9", 148.360, 70.961], ["M9", 169.960, 70.961], ["M9", 191.560, 70.961], ["M9", 213.160, 70.961], ["M9", 234.760, 70.961], ["M9", 245.560, 70.961], ["M9", 267.160, 70.961], ["M9", 288.760, 70.961], ["M9", 310.360, 70.961], ["M9", 331.960, 70.961], ["M9", 353.560, 70.961], ["M9", 375.160, 70.961], ["M9", 385.960, 70.961], ["M9", 407.560, 70.961], ["M9", 429.160, 70.961], ["M9", 450.760, 70.961], ["M9", 472.360, 70.961], ["M9", 493.960, 70.961], ["M9", 504.760, 70.961], ["M9", 526.360, 70.961], ["M9", 547.960, 70.961], ["M9", 569.560, 70.961], ["M9", 591.160, 70.961], ["M9", 612.760, 70.961], ["M9", 634.360, 70.961], ["M9", 645.160, 70.961], ["M9", 666.760, 70.961], ["M9", 688.360, 70.961], ["M9", 709.960, 70.961], ["M9", 731.560, 70.961], ["M9", 753.160, 70.961], ["M9", 774.760, 70.961], ["M9", 785.560, 70.961], ["M9", 807.160, 70.961], ["M9", 828.760, 70.961], ["M9", 850.360, 70.961], ["M9", 871.960, 70.961], ["M9", 893.560, 70.961], ["M9", 7.960, 91.235], ["M9", 29.560, 91.235], ["M9", 51.160, 91.235], ["M9", 72.760, 91.235], ["M9", 94.360, 91.235], ["M9", 105.160, 91.235], ["M9", 126.760, 91.235], ["M9", 148.360, 91.235], ["M9", 169.960, 91.235], ["M9", 191.560, 91.235], ["M9", 213.160, 91.235], ["M9", 234.760, 91.235], ["M9", 245.560, 91.235], ["M9", 267.160, 91.235], ["M9", 288.760, 91.235], ["M9", 310.360, 91.235], ["M9", 331.960, 91.235], ["M9", 353.560, 91.235], ["M9", 375.160, 91.235], ["M9", 385.960, 91.235], ["M9", 407.560, 91.235], ["M9", 429.160, 91.235], ["M9", 450.760, 91.235], ["M9", 472.360, 91.235], ["M9", 493.960, 91.235], ["M9", 504.760, 91.235], ["M9", 526.360, 91.235], ["M9", 547.960, 91.235], ["M9", 569.560, 91.235], ["M9", 591.160, 91.235], ["M9", 612.760, 91.235], ["M9", 634.360, 91.235], ["M9", 645.160, 91.235], ["M9", 666.760, 91.235], ["M9", 688.360, 91.235], ["M9", 709.960, 91.235], ["M9", 731.560, 91.235], ["M9", 753.160, 91.235], ["M9", 774.760, 91.235], ["M9", 785.560, 91.235], ["M9", 807.160, 91.235], ["M9", 828.760, 91.235], ["M9", 850.360, 91.235], ["M9", 871.960, 91.235], ["M9", 893.560, 91.235], ["M9", 7.960, 111.510], ["M9", 29.560, 111.510], ["M9", 51.160, 111.510], ["M9", 72.760, 111.510], ["M9", 94.360, 111.510], ["M9", 105.160, 111.510], ["M9", 126.760, 111.510], ["M9", 148.360, 111.510], ["M9", 169.960, 111.510], ["M9", 191.560, 111.510], ["M9", 213.160, 111.510], ["M9", 234.760, 111.510], ["M9", 245.560, 111.510], ["M9", 267.160, 111.510], ["M9", 288.760, 111.510], ["M9", 310.360, 111.510], ["M9", 331.960, 111.510], ["M9", 353.560, 111.510], ["M9", 375.160, 111.510], ["M9", 385.960, 111.510], ["M9", 407.560, 111.510], ["M9", 429.160, 111.510], ["M9", 450.760, 111.510], ["M9", 472.360, 111.510], ["M9", 493.960, 111.510], ["M9", 504.760, 111.510], ["M9", 526.360, 111.510], ["M9", 547.960, 111.510], ["M9", 569.560, 111.510], ["M9", 591.160, 111.510], ["M9", 612.760, 111.510], ["M9", 634.360, 111.510], ["M9", 645.160, 111.510], ["M9", 666.760, 111.510], ["M9", 688.360, 111.510], ["M9", 709.960, 111.510], ["M9", 731.560, 111.510], ["M9", 753.160, 111.510], ["M9", 774.760, 111.510], ["M9", 785.560, 111.510], ["M9", 807.160, 111.510], ["M9", 828.760, 111.510], ["M9", 850.360, 111.510], ["M9", 871.960, 111.510], ["M9", 893.560, 111.510], ["M9", 7.960, 131.785], ["M9", 29.560, 131.785], ["M9", 51.160, 131.785], ["M9", 72.760, 131.785], ["M9", 94.360, 131.785], ["M9", 105.160, 131.785], ["M9", 126.760, 131.785], ["M9", 148.360, 131.785], ["M9", 169.960, 131.785], ["M9", 191.560, 131.785], ["M9", 213.160, 131.785], ["M9", 234.760, 131.785], ["M9", 245.560, 131.785], ["M9", 267.160, 131.785], ["M9", 288.760, 131.785], ["M9", 310.360, 131.785], ["M9", 331.960, 131.785], ["M9", 353.560, 131.785], ["M9", 375.160, 131.785], ["M9", 385.960, 131.785], ["M9", 407.560, 131.785], ["M9", 429.160, 131.785], ["M9", 450.760, 131.785], ["M9", 472.360, 131.785], ["M9", 493.960, 131.785], ["M9", 504.760, 131.785], ["M9", 526.360, 131.785], ["M9", 547.960, 131.785], ["M9", 569.560, 131.785], ["M9", 591.160, 131.785], ["M9", 612.760, 131.785], ["M9", 634.360, 131.785], ["M9", 645.160, 131.785], ["M9", 666.760, 131.785], ["M9", 688.360, 131.785], ["M9", 709.960, 131.785], ["M9", 731.560, 131.785], ["M9", 753.160, 131.785], ["M9", 774.760, 131.785], ["M9", 785.560, 131.785], ["M9", 807.160, 131.785], ["M9", 828.760, 131.785], ["M9", 850.360, 131.785], ["M9", 871.960, 131.785], ["M9", 893.560, 131.785], ["M9", 7.960, 152.059], ["M9", 29.560, 152.059], ["M9", 51.160, 152.059], ["M9", 72.760, 152.059], ["M9", 94.360, 152.059], ["M9", 105.160, 152.059], ["M9", 126.760, 152.059], ["M9", 148.360, 152.059], ["M9", 169.960, 152.059], ["M9", 191.560, 152.059], ["M9", 213.160, 152.059], ["M9", 234.760, 152.059], ["M9", 245.560, 152.059], ["M9", 267.160, 152.059], ["M9", 288.760, 152.059], ["M9", 310.360, 152.059], ["M9", 331.960, 152.059], ["M9", 353.560, 152.059], ["M9", 375.160, 152.059], ["M9", 385.960, 152.059], ["M9", 407.560, 152.059], ["M9", 429.160, 152.059], ["M9", 450.760, 152.059], ["M9", 472.360, 152.059], ["M9", 493.960, 152.059], ["M9", 504.760, 152.059], ["M9", 526.360, 152.059], ["M9", 547.960, 152.059], ["M9", 569.560, 152.059], ["M9", 591.160, 152.059], ["M9", 612.760, 152.059], ["M9", 634.360, 152.059], ["M9", 645.160, 152.059], ["M9", 666.760, 152.059], ["M9", 688.360, 152.059], ["M9", 709.960, 152.059], ["M9", 731.560, 152.059], ["M9", 753.160, 152.059], ["M9", 774.760, 152.059], ["M9", 785.560, 152.059], ["M9", 807.160, 152.059], ["M9", 828.760, 152.059], ["M9", 850.360, 152.059], ["M9", 871.960, 152.059], ["M9", 893.560, 152.059], ["M9", 7.960, 172.334], ["M9", 29.560, 172.334], ["M9", 51.160, 172.334], ["M9", 72.760, 172.334], ["M9", 94.360, 172.334], ["M9", 105.160, 172.334], ["M9", 126.760, 172.334], ["M9", 148.360, 172.334], ["M9", 169.960, 172.334], ["M9", 191.560, 172.334], ["M9", 213.160, 172.334], ["M9", 234.760, 172.334], ["M9", 245.560, 172.334], ["M9", 267.160, 172.334], ["M9", 288.760, 172.334], ["M9", 310.360, 172.334], ["M9", 331.960, 172.334], ["M9", 353.560, 172.334], ["M9", 375.160, 172.334], ["M9", 385.960, 172.334], ["M9", 407.560, 172.334], ["M9", 429.160, 172.334], ["M9", 450.760, 172.334], ["M9", 472.360, 172.334], ["M9", 493.960, 172.334], ["M9", 504.760, 172.334], ["M9", 526.360, 172.334], ["M9", 547.960, 172.334], ["M9", 569.560, 172.334], ["M9", 591.160, 172.334], ["M9", 612.760, 172.334], ["M9", 634.360, 172.334], ["M9", 645.160, 172.334], ["M9", 666.760, 172.334], ["M9", 688.360, 172.334], ["M9", 709.960, 172.334], ["M9", 731.560, 172.334], ["M9", 753.160, 172.334], ["M9", 774.760, 172.334], ["M9", 785.560, 172.334], ["M9", 807.160, 172.334], ["M9", 828.760, 172.334], ["M9", 850.360, 172.334], ["M9", 871.960, 172.334], ["M9", 893.560, 172.334], ["M9", 7.960, 192.608], ["M9", 29.560, 192.608], ["M9", 51.160, 192.608], ["M9", 72.760, 192.608], ["M9", 94.360, 192.608], ["M9", 105.160, 192.608], ["M9", 126.760, 192.608], ["M9", 148.360, 192.608], ["M9", 169.960, 192.608], ["M9", 191.560, 192.608], ["M9", 213.160, 192.608], ["M9", 234.760, 192.608], ["M9", 245.560, 192.608], ["M9", 267.160, 192.608], ["M9", 288.760, 192.608], ["M9", 310.360, 192.608], ["M9", 331.960, 192.608], ["M9", 353.560, 192.608], ["M9", 375.160, 192.608], ["M9", 385.960, 192.608], ["M9", 407.560, 192.608], ["M9", 429.160, 192.608], ["M9", 450.760, 192.608], ["M9", 472.360, 192.608], ["M9", 493.960, 192.608], ["M9", 504.760, 192.608], ["M9", 526.360, 192.608], ["M9", 547.960, 192.608], ["M9", 569.560, 192.608], ["M9", 591.160, 192.608], ["M9", 612.760, 192.608], ["M9", 634.360, 192.608], ["M9", 645.160, 192.608], ["M9", 666.760, 192.608], ["M9", 688.360, 192.608], ["M9", 709.960, 192.608], ["M9", 731.560, 192.608], ["M9", 753.160, 192.608], ["M9", 774.760, 192.608], ["M9", 785.560, 192.608], ["M9", 807.160, 192.608], ["M9", 828.760, 192.608], ["M9", 850.360, 192.608], ["M9", 871.960, 192.608], ["M9", 893.560, 192.608], ["M9", 7.960, 212.883], ["M9", 29.560, 212.883], ["M9", 51.160, 212.883], ["M9", 72.760, 212.883], ["M9", 94.360, 212.883], ["M9", 105.160, 212.883], ["M9", 126.760, 212.883], ["M9", 148.360, 212.883], ["M9", 169.960, 212.883], ["M9", 191.560, 212.883], ["M9", 213.160, 212.883], ["M9", 234.760, 212.883], ["M9", 245.560, 212.883], ["M9", 267.160, 212.883], ["M9", 288.760, 212.883], ["M9", 310.360, 212.883], ["M9", 331.960, 212.883], ["M9", 353.560, 212.883], ["M9", 375.160, 212.883], ["M9", 385.960, 212.883], ["M9", 407.560, 212.883], ["M9", 429.160, 212.883], ["M9", 450.760, 212.883], ["M9", 472.360, 212.883], ["M9", 493.960, 212.883], ["M9", 504.760, 212.883], ["M9", 526.360, 212.883], ["M9", 547.960, 212.883], ["M9", 569.560, 212.883], ["M9", 591.160, 212.883], ["M9", 612.760, 212.883], ["M9", 634.360, 212.883], ["M9", 645.160, 212.883], ["M9", 666.760, 212.883], ["M9", 688.360, 212.883], ["M9", 709.960, 212.883], ["M9", 731.560, 212.883], ["M9", 753.160, 212.883], ["M9", 774.760, 212.883], ["M9", 785.560, 212.883], ["M9", 807.160, 212.883], ["M9", 828.760, 212.883], ["M9", 850.360, 212.883], ["M9", 871.960, 212.883], ["M9", 893.560, 212.883]]
sources.VSS = [["M9", 5.160, 10.137], ["M9", 26.760, 10.137], ["M9", 48.360, 10.137], ["M9", 69.960, 10.137], ["M9", 91.560, 10.137], ["M9", 113.160, 10.137], ["M9", 134.760, 10.137], ["M9", 145.560, 10.137], ["M9", 167.160, 10.137], ["M9", 188.760, 10.137], ["M9", 210.360, 10.137], ["M9", 231.960, 10.137], ["M9", 253.560, 10.137], ["M9", 275.160, 10.137], ["M9", 285.960, 10.137], ["M9", 307.560, 10.137], ["M9", 329.160, 10.137], ["M9", 350.760, 10.137], ["M9", 372.360, 10.137], ["M9", 393.960, 10.137], ["M9", 404.760, 10.137], ["M9", 426.360, 10.137], ["M9", 447.960, 10.137], ["M9", 469.560, 10.137], ["M9", 491.160, 10.137], ["M9", 512.760, 10.137], ["M9", 534.360, 10.137], ["M9", 545.160, 10.137], ["M9", 566.760, 10.137], ["M9", 588.360, 10.137], ["M9", 609.960, 10.137], ["M9", 631.560, 10.137], ["M9", 653.160, 10.137], ["M9", 674.760, 10.137], ["M9", 685.560, 10.137], ["M9", 707.160, 10.137], ["M9", 728.760, 10.137], ["M9", 750.360, 10.137], ["M9", 771.960, 10.137], ["M9", 793.560, 10.137], ["M9", 815.160, 10.137], ["M9", 825.960, 10.137], ["M9", 847.560, 10.137], ["M9", 869.160, 10.137], ["M9", 890.760, 10.137], ["M9", 5.160, 30.412], ["M9", 26.760, 30.412], ["M9", 48.360, 30.412], ["M9", 69.960, 30.412], ["M9", 91.560, 30.412], ["M9", 113.160, 30.412], ["M9", 134.760, 30.412], ["M9", 145.560, 30.412], ["M9", 167.160, 30.412], ["M9", 188.760, 30.412], ["M9", 210.360, 30.412], ["M9", 231.960, 30.412], ["M9", 253.560, 30.412], ["M9", 275.160, 30.412], ["M9", 285.960, 30.412], ["M9", 307.560, 30.412], ["M9", 329.160, 30.412], ["M9", 350.760, 30.412], ["M9", 372.360, 30.412], ["M9", 393.960, 30.412], ["M9", 404.760, 30.412], ["M9", 426.360, 30.412], ["M9", 447.960, 30.412], ["M9", 469.560, 30.412], ["M9", 491.160, 30.412], ["M9", 512.760, 30.412], ["M9", 534.360, 30.412], ["M9", 545.160, 30.412], ["M9", 566.760, 30.412], ["M9", 588.360, 30.412], ["M9", 609.960, 30.412], ["M9", 631.560, 30.412], ["M9", 653.160, 30.412], ["M9", 674.760, 30.412], ["M9", 685.560, 30.412], ["M9", 707.160, 30.412], ["M9", 728.760, 30.412], ["M9", 750.360, 30.412], ["M9", 771.960, 30.412], ["M9", 793.560, 30.412], ["M9", 815.160, 30.412], ["M9", 825.960, 30.412], ["M9", 847.560, 30.412], ["M9", 869.160, 30.412], ["M9", 890.760, 30.412], ["M9", 5.160, 50.686], ["M9", 26.760, 50.686], ["M9", 48.360, 50.686], ["M9", 69.960, 50.686], ["M9", 91.560, 50.686], ["M9", 113.160, 50.686], ["M9", 134.760, 50.686], ["M9", 145.560, 50.686], ["M9", 167.160, 50.686], ["M9", 188.760, 50.686], ["M9", 210.360, 50.686], ["M9", 231.960, 50.686], ["M9", 253.560, 50.686], ["M9", 275.160, 50.686], ["M9", 285.960, 50.686], ["M9", 307.560, 50.686], ["M9", 329.160, 50.686], ["M9", 350.760, 50.686], ["M9", 372.360, 50.686], ["M9", 393.960, 50.686], ["M9", 404.760, 50.686], ["M9", 426.360, 50.686], ["M9", 447.960, 50.686], ["M9", 469.560, 50.686], ["M9", 491.160, 50.686], ["M9", 512.760, 50.686], ["M9", 534.360, 50.686], ["M9", 545.160, 50.686], ["M9", 566.760, 50.686], ["M9", 588.360, 50.686], ["M9", 609.960, 50.686], ["M9", 631.560, 50.686], ["M9", 653.160, 50.686], ["M9", 674.760, 50.686], ["M9", 685.560, 50.686], ["M9", 707.160, 50.686], ["M9", 728.760, 50.686], ["M9", 750.360, 50.686], ["M9", 771.960, 50.686], ["M9", 793.560, 50.686], ["M9", 815.160, 50.686], ["M9", 825.960, 50.686], ["M9", 847.560, 50.686], ["M9", 869.160, 50.686], ["M9", 890.760, 50.686], ["M9", 5.160, 70.961], ["M9", 26.760, 70.961], ["M9", 48.360, 70.961], ["M9", 69.960, 70.961], ["M9", 91.560, 70.961], ["M9", 113.160, 70.961], ["M9", 134.760, 70.961], ["M9", 145.560, 70.961], ["M9", 167.160, 70.961], ["M9", 188.760, 70.961], ["M9", 210.360, 70.961], ["M9", 231.960, 70.961], ["M9", 253.560, 70.961], ["M9", 275.160, 70.961], ["M9", 285.960, 70.961], ["M9", 307.560, 70.961], ["M9", 329.160, 70.961], ["M9", 350.760, 70.961], ["M9", 372.360, 70.961], ["M9", 393.960, 70.961], ["M9", 404.760, 70.961], ["M9", 426.360, 70.961], ["M9", 447.960, 70.961], ["M9", 469.560, 70.961], ["M9", 491.160, 70.961], ["M9", 512.760, 70.961], ["M9", 534.360, 70.961], ["M9", 545.160, 70.961], ["M9", 566.760, 70.961], ["M9", 588.360, 70.961], ["M9", 609.960, 70.961], ["M9", 631.560, 70.961], ["M9", 653.160, 70.961], ["M9", 674.760, 70.961], ["M9", 685.560, 70.961], ["M9", 707.160, 70.961], ["M9", 728.760, 70.961], ["M9", 750.360, 70.961], ["M9", 771.960, 70.961], ["M9", 793.560, 70.961], ["M9", 815.160, 70.961], ["M9", 825.960, 70.961], ["M9", 847.560, 70.961], ["M9", 869.160, 70.961], ["M9", 890.760, 70.961], ["M9", 5.160, 91.235], ["M9", 26.760, 91.235], ["M9", 48.360, 91.235], ["M9", 69.960, 91.235], ["M9", 91.560, 91.235], ["M9", 113.160, 91.235], ["M9", 134.760, 91.235], ["M9", 145.560, 91.235], ["M9", 167.160, 91.235], ["M9", 188.760, 91.235], ["M9", 210.360, 91.235], ["M9", 231.960, 91.235], ["M9", 253.560, 91.235], ["M9", 275.160, 91.235], ["M9", 285.960, 91.235], ["M9", 307.560, 91.235], ["M9", 329.160, 91.235], ["M9", 350.760, 91.235], ["M9", 372.360, 91.235], ["M9", 393.960, 91.235], ["M9", 404.760, 91.235], ["M9", 426.360, 91.235], ["M9", 447.960, 91.235], ["M9", 469.560, 91.235], ["M9", 491.160, 91.235], ["M9", 512.760, 91.235], ["M9", 534.360, 91.235], ["M9", 545.160, 91.235], ["M9", 566.760, 91.235], ["M9", 588.360, 91.235], ["M9", 609.960, 91.235], ["M9", 631.560, 91.235], ["M9", 653.160, 91.235], ["M9", 674.760, 91.235], ["M9", 685.560, 91.235], ["M9", 707.160, 91.235], ["M9", 728.760, 91.235], ["M9", 750.360, 91.235], ["M9", 771.960, 91.235], ["M9", 793.560, 91.235], ["M9", 815.160, 91.235], ["M9", 825.960, 91.235], ["M9", 847.560, 91.235], ["M9", 869.160, 91.235], ["M9", 890.760, 91.235], ["M9", 5.160, 111.510], ["M9", 26.760, 111.510], ["M9", 48.360, 111.510], ["M9", 69.960, 111.510], ["M9", 91.560, 111.510], ["M9", 113.160, 111.510], ["M9", 134.760, 111.510], ["M9", 145.560, 111.510], ["M9", 167.160, 111.510], ["M9", 188.760, 111.510], ["M9", 210.360, 111.510], ["M9", 231.960, 111.510], ["M9", 253.560, 111.510], ["M9", 275.160, 111.510], ["M9", 285.960, 111.510], ["M9", 307.560, 111.510], ["M9", 329.160, 111.510], ["M9", 350.760, 111.510], ["M9", 372.360, 111.510], ["M9", 393.960, 111.510], ["M9", 404.760, 111.510], ["M9", 426.360, 111.510], ["M9", 447.960, 111.510], ["M9", 469.560, 111.510], ["M9", 491.160, 111.510], ["M9", 512.760, 111.510], ["M9", 534.360, 111.510], ["M9", 545.160, 111.510], ["M9", 566.760, 111.510], ["M9", 588.360, 111.510], ["M9", 609.960, 111.510], ["M9", 631.560, 111.510], ["M9", 653.160, 111.510], ["M9", 674.760, 111.510], ["M9", 685.560, 111.510], ["M9", 707.160, 111.510], ["M9", 728.760, 111.510], ["M9", 750.360, 111.510], ["M9", 771.960, 111.510], ["M9", 793.560, 111.510], ["M9", 815.160, 111.510], ["M9", 825.960, 111.510], ["M9", 847.560, 111.510], ["M9", 869.160, 111.510], ["M9", 890.760, 111.510], ["M9", 5.160, 131.785], ["M9", 26.760, 131.785], ["M9", 48.360, 131.785], ["M9", 69.960, 131.785], ["M9", 91.560, 131.785], ["M9", 113.160, 131.785], ["M9", 134.760, 131.785], ["M9", 145.560, 131.785], ["M9", 167.160, 131.785], ["M9", 188.760, 131.785], ["M9", 210.360, 131.785], ["M9", 231.960, 131.785], ["M9", 253.560, 131.785], ["M9", 275.160, 131.785], ["M9", 285.960, 131.785], ["M9", 307.560, 131.785], ["M9", 329.160, 131.785], ["M9", 350.760, 131.785], ["M9", 372.360, 131.785], ["M9", 393.960, 131.785], ["M9", 404.760, 131.785], ["M9", 426.360, 131.785], ["M9", 447.960, 131.785], ["M9", 469.560, 131.785], ["M9", 491.160, 131.785], ["M9", 512.760, 131.785], ["M9", 534.360, 131.785], ["M9", 545.160, 131.785], ["M9", 566.760, 131.785], ["M9", 588.360, 131.785], ["M9", 609.960, 131.785], ["M9", 631.560, 131.785], ["M9", 653.160, 131.785], ["M9", 674.760, 131.785], ["M9", 685.560, 131.785], ["M9", 707.160, 131.785], ["M9", 728.760, 131.785], ["M9", 750.360, 131.785], ["M9", 771.960, 131.785], ["M9", 793.560, 131.785], ["M9", 815.160, 131.785], ["M9", 825.960, 131.785], ["M9", 847.560, 131.785], ["M9", 869.160, 131.785], ["M9", 890.760, 131.785], ["M9", 5.160, 152.059], ["M9", 26.760, 152.059], ["M9", 48.360, 152.059], ["M9", 69.960, 152.059], ["M9", 91.560, 152.059], ["M9", 113.160, 152.059], ["M9", 134.760, 152.059], ["M9", 145.560, 152.059], ["M9", 167.160, 152.059], ["M9", 188.760, 152.059], ["M9", 210.360, 152.059], ["M9", 231.960, 152.059], ["M9", 253.560, 152.059], ["M9", 275.160, 152.059], ["M9", 285.960, 152.059], ["M9", 307.560, 152.059], ["M9", 329.160, 152.059], ["M9", 350.760, 152.059], ["M9", 372.360, 152.059], ["M9", 393.960, 152.059], ["M9", 404.760, 152.059], ["M9", 426.360, 152.059], ["M9", 447.960, 152.059], ["M9", 469.560, 152.059], ["M9", 491.160, 152.059], ["M9", 512.760, 152.059], ["M9", 534.360, 152.059], ["M9", 545.160, 152.059], ["M9", 566.760, 152.059], ["M9", 588.360, 152.059], ["M9", 609.960, 152.059], ["M9", 631.560, 152.059], ["M9", 653.160, 152.059], ["M9", 674.760, 152.059], ["M9", 685.560, 152.059], ["M9", 707.160, 152.059], ["M9", 728.760, 152.059], ["M9", 750.360, 152.059], ["M9", 771.960, 152.059], ["M9", 793.560, 152.059], ["M9", 815.160, 152.059], ["M9", 825.960, 152.059], ["M9", 847.560, 152.059], ["M9", 869.160, 152.059], ["M9", 890.760, 152.059], ["M9", 5.160, 172.334], ["M9", 26.760, 172.334], ["M9", 48.360, 172.334], ["M9", 69.960, 172.334], ["M9", 91.560, 172.334], ["M9", 113.160, 172.334], ["M9", 134.760, 172.334], ["M9", 145.560, 172.334], ["M9", 167.160, 172.334], ["M9", 188.760, 172.334], ["M9", 210.360, 172.334], ["M9", 231.960, 172.334], ["M9", 253.560, 172.334], ["M9", 275.160, 172.334], ["M9", 285.960, 172.334], ["M9", 307.560, 172.334], ["M9", 329.160, 172.334], ["M9", 350.760, 172.334], ["M9", 372.360, 172.334], ["M9", 393.960, 172.334], ["M9", 404.760, 172.334], ["M9", 426.360, 172.334], ["M9", 447.960, 172.334], ["M9", 469.560, 172.334], ["M9", 491.160, 172.334], ["M9", 512.760, 172.334], ["M9", 534.360, 172.334], ["M9", 545.160, 172.334], ["M9", 566.760, 172.334], ["M9", 588.360, 172.334], ["M9", 609.960, 172.334], ["M9", 631.560, 172.334], ["M9", 653.160, 172.334], ["M9", 674.760, 172.334], ["M9", 685.560, 172.334], ["M9", 707.160, 172.334], ["M9", 728.760, 172.334], ["M9", 750.360, 172.334], ["M9", 771.960, 172.334], ["M9", 793.560, 172.334], ["M9", 815.160, 172.334], ["M9", 825.960, 172.334], ["M9", 847.560, 172.334], ["M9", 869.160, 172.334], ["M9", 890.760, 172.334], ["M9", 5.160, 192.608], ["M9", 26.760, 192.608], ["M9", 48.360, 192.608], ["M9", 69.960, 192.608], ["M9", 91.560, 192.608], ["M9", 113.160, 192.608], ["M9", 134.760, 192.608], ["M9", 145.560, 192.608], ["M9", 167.160, 192.608], ["M9", 188.760, 192.608], ["M9", 210.360, 192.608], ["M9", 231.960, 192.608], ["M9", 253.560, 192.608], ["M9", 275.160, 192.608], ["M9", 285.960, 192.608], ["M9", 307.560, 192.608], ["M9", 329.160, 192.608], ["M9", 350.760, 192.608], ["M9", 372.360, 192.608], ["M9", 393.960, 192.608], ["M9", 404.760, 192.608], ["M9", 426.360, 192.608], ["M9", 447.960, 192.608], ["M9", 469.560, 192.608], ["M9", 491.160, 192.608], ["M9", 512.760, 192.608], ["M9", 534.360, 192.608], ["M9", 545.160, 192.608], ["M9", 566.760, 192.608], ["M9", 588.360, 192.608], ["M9", 609.960, 192.608], ["M9", 631.560, 192.608], ["M9", 653.160, 192.608], ["M9", 674.760, 192.608], ["M9", 685.560, 192.608], ["M9", 707.160, 192.608], ["M9", 728.760, 192.608], ["M9", 750.360, 192.608], ["M9", 771.960, 192.608], ["M9", 793.560, 192.608], ["M9", 815.160, 192.608], ["M9", 825.960, 192.608], ["M9", 847.560, 192.608], ["M9", 869.160, 192.608], ["M9", 890.760, 192.608], ["M9", 5.160, 212.883], ["M9", 26.760, 212.883], ["M9", 48.360, 212.883], ["M9", 69.960, 212.883], ["M9", 91.560, 212.883], ["M9", 113.160, 212.883], ["M9", 134.760, 212.883], ["M9", 145.560, 212.883], ["M9", 167.160, 212.883], ["M9", 188.760, 212.883], ["M9", 210.360, 212.883], ["M9", 231.960, 212.883], ["M9", 253.560, 212.883], ["M9", 275.160, 212.883], ["M9", 285.960, 212.883], ["M9", 307.560, 212.883], ["M9", 329.160, 212.883], ["M9", 350.760, 212.883], ["M9", 372.360, 212.883], ["M9", 393.960, 212.883], ["M9", 404.760, 212.883], ["M9", 426.360, 212.883], ["M9", 447.960, 212.883], ["M9", 469.560, 212.883], ["M9", 491.160, 212.883], ["M9", 512.760, 212.883], ["M9", 534.360, 212.883], ["M9", 545.160, 212.883], ["M9", 566.760, 212.883], ["M9", 588.360, 212.883], ["M9", 609.960, 212.883], ["M9", 631.560, 212.883], ["M9", 653.160, 212.883], ["M9", 674.760, 212.883], ["M9", 685.560, 212.883], ["M9", 707.160, 212.883], ["M9", 728.760, 212.883], ["M9", 750.360, 212.883], ["M9", 771.960, 212.883], ["M9", 793.560, 212.883], ["M9", 815.160, 212.883], ["M9", 825.960, 212.883], ["M9", 847.560, 212.883], ["M9", 869.160, 212.883], ["M9", 890.760, 212.883]]

# The bank partition, hardened at its own level
[[macro]]
name = "pct_bank_s256"
lef = "build/pct_bank_s256/views/pct_bank_s256.lef"
gds = "build/pct_bank_s256/6_final.gds"
lib = { slow = "build/pct_bank_s256/views/pct_bank_s256_SS.lib", typical = "build/pct_bank_s256/views/pct_bank_s256_TT.lib", fast = "build/pct_bank_s256/views/pct_bank_s256_FF.lib" }

# Memories inside the banks
[[macro]]
name = "fakeram7_256x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x256.lib"
model = ["rtl/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"
model = ["rtl/macros/fakeram7_256x32.sv"]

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

# Port bits that the interface leaves unused (doc/interface.rst)
[[allow]]
what = "unread_input"
names = ["ack_data[69]", "ack_data[70]", "ack_data[71]", "ack_data[72]", "ack_data[73]", "ack_data[74]", "ack_data[75]", "ack_data[76]", "ack_data[77]", "ack_data[78]", "ack_data[79]", "ack_data[80]", "ack_data[81]", "ack_data[82]", "ack_data[83]", "ack_data[84]", "ack_data[85]", "ack_data[86]", "ack_data[87]", "ack_data[88]", "ack_data[89]", "ack_data[90]", "ack_data[91]", "ack_data[92]", "ack_data[93]", "ack_data[94]", "ack_data[95]"]
reason = "reserved bits of the acknowledgment word, ignored by the interface's definition"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "register addresses are word addresses whose low two bits are ignored, and no register is wider than 16 bits"

[[allow]]
what = "constant_output"
names = ["reg_rdata[16]", "reg_rdata[17]", "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[22]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "no register is wider than 16 bits, so the upper read data bits read 0"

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
reason = "the requester holds reg_req until it samples reg_ack and then drives it low for a cycle, so the next access enters PENDING four reg_clk edges after the edge that raised reg_ack, and PENDING first reads the core side's busy and done as sampled at the third of them (15 ns later at 200 MHz); the core side drops both within four clk cycles (4.0 ns at 1.0 GHz) of request falling. A register port reset holds the core side in reset until after the front end leaves it, so both are low then too"
