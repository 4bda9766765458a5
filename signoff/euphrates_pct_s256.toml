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
sources.VDD = [["M9", 7.960, 10.211], ["M9", 29.560, 10.211], ["M9", 51.160, 10.211], ["M9", 72.760, 10.211], ["M9", 94.360, 10.211], ["M9", 105.160, 10.211], ["M9", 126.760, 10.211], ["M9", 148.360, 10.211], ["M9", 169.960, 10.211], ["M9", 191.560, 10.211], ["M9", 213.160, 10.211], ["M9", 234.760, 10.211], ["M9", 245.560, 10.211], ["M9", 267.160, 10.211], ["M9", 288.760, 10.211], ["M9", 310.360, 10.211], ["M9", 331.960, 10.211], ["M9", 353.560, 10.211], ["M9", 375.160, 10.211], ["M9", 385.960, 10.211], ["M9", 407.560, 10.211], ["M9", 429.160, 10.211], ["M9", 450.760, 10.211], ["M9", 472.360, 10.211], ["M9", 493.960, 10.211], ["M9", 504.760, 10.211], ["M9", 526.360, 10.211], ["M9", 547.960, 10.211], ["M9", 569.560, 10.211], ["M9", 591.160, 10.211], ["M9", 612.760, 10.211], ["M9", 634.360, 10.211], ["M9", 645.160, 10.211], ["M9", 666.760, 10.211], ["M9", 688.360, 10.211], ["M9", 709.960, 10.211], ["M9", 731.560, 10.211], ["M9", 753.160, 10.211], ["M9", 774.760, 10.211], ["M9", 785.560, 10.211], ["M9", 807.160, 10.211], ["M9", 828.760, 10.211], ["M9", 850.360, 10.211], ["M9", 871.960, 10.211], ["M9", 893.560, 10.211], ["M9", 7.960, 30.633], ["M9", 29.560, 30.633], ["M9", 51.160, 30.633], ["M9", 72.760, 30.633], ["M9", 94.360, 30.633], ["M9", 105.160, 30.633], ["M9", 126.760, 30.633], ["M9", 148.360, 30.633], ["M9", 169.960, 30.633], ["M9", 191.560, 30.633], ["M9", 213.160, 30.633], ["M9", 234.760, 30.633], ["M9", 245.560, 30.633], ["M9", 267.160, 30.633], ["M9", 288.760, 30.633], ["M9", 310.360, 30.633], ["M9", 331.960, 30.633], ["M9", 353.560, 30.633], ["M9", 375.160, 30.633], ["M9", 385.960, 30.633], ["M9", 407.560, 30.633], ["M9", 429.160, 30.633], ["M9", 450.760, 30.633], ["M9", 472.360, 30.633], ["M9", 493.960, 30.633], ["M9", 504.760, 30.633], ["M9", 526.360, 30.633], ["M9", 547.960, 30.633], ["M9", 569.560, 30.633], ["M9", 591.160, 30.633], ["M9", 612.760, 30.633], ["M9", 634.360, 30.633], ["M9", 645.160, 30.633], ["M9", 666.760, 30.633], ["M9", 688.360, 30.633], ["M9", 709.960, 30.633], ["M9", 731.560, 30.633], ["M9", 753.160, 30.633], ["M9", 774.760, 30.633], ["M9", 785.560, 30.633], ["M9", 807.160, 30.633], ["M9", 828.760, 30.633], ["M9", 850.360, 30.633], ["M9", 871.960, 30.633], ["M9", 893.560, 30.633], ["M9", 7.960, 51.055], ["M9", 29.560, 51.055], ["M9", 51.160, 51.055], ["M9", 72.760, 51.055], ["M9", 94.360, 51.055], ["M9", 105.160, 51.055], ["M9", 126.760, 51.055], ["M9", 148.360, 51.055], ["M9", 169.960, 51.055], ["M9", 191.560, 51.055], ["M9", 213.160, 51.055], ["M9", 234.760, 51.055], ["M9", 245.560, 51.055], ["M9", 267.160, 51.055], ["M9", 288.760, 51.055], ["M9", 310.360, 51.055], ["M9", 331.960, 51.055], ["M9", 353.560, 51.055], ["M9", 375.160, 51.055], ["M9", 385.960, 51.055], ["M9", 407.560, 51.055], ["M9", 429.160, 51.055], ["M9", 450.760, 51.055], ["M9", 472.360, 51.055], ["M9", 493.960, 51.055], ["M9", 504.760, 51.055], ["M9", 526.360, 51.055], ["M9", 547.960, 51.055], ["M9", 569.560, 51.055], ["M9", 591.160, 51.055], ["M9", 612.760, 51.055], ["M9", 634.360, 51.055], ["M9", 645.160, 51.055], ["M9", 666.760, 51.055], ["M9", 688.360, 51.055], ["M9", 709.960, 51.055], ["M9", 731.560, 51.055], ["M9", 753.160, 51.055], ["M9", 774.760, 51.055], ["M9", 785.560, 51.055], ["M9", 807.160, 51.055], ["M9", 828.760, 51.055], ["M9", 850.360, 51.055], ["M9", 871.960, 51.055], ["M9", 893.560, 51.055], ["M9", 7.960, 71.476], ["M9", 29.560, 71.476], ["M9", 51.160, 71.476], ["M9", 72.760, 71.476], ["M9", 94.360, 71.476], ["M9", 105.160, 71.476], ["M9", 126.760, 71.476], ["M9", 148.360, 71.476], ["M9", 169.960, 71.476], ["M9", 191.560, 71.476], ["M9", 213.160, 71.476], ["M9", 234.760, 71.476], ["M9", 245.560, 71.476], ["M9", 267.160, 71.476], ["M9", 288.760, 71.476], ["M9", 310.360, 71.476], ["M9", 331.960, 71.476], ["M9", 353.560, 71.476], ["M9", 375.160, 71.476], ["M9", 385.960, 71.476], ["M9", 407.560, 71.476], ["M9", 429.160, 71.476], ["M9", 450.760, 71.476], ["M9", 472.360, 71.476], ["M9", 493.960, 71.476], ["M9", 504.760, 71.476], ["M9", 526.360, 71.476], ["M9", 547.960, 71.476], ["M9", 569.560, 71.476], ["M9", 591.160, 71.476], ["M9", 612.760, 71.476], ["M9", 634.360, 71.476], ["M9", 645.160, 71.476], ["M9", 666.760, 71.476], ["M9", 688.360, 71.476], ["M9", 709.960, 71.476], ["M9", 731.560, 71.476], ["M9", 753.160, 71.476], ["M9", 774.760, 71.476], ["M9", 785.560, 71.476], ["M9", 807.160, 71.476], ["M9", 828.760, 71.476], ["M9", 850.360, 71.476], ["M9", 871.960, 71.476], ["M9", 893.560, 71.476], ["M9", 7.960, 91.898], ["M9", 29.560, 91.898], ["M9", 51.160, 91.898], ["M9", 72.760, 91.898], ["M9", 94.360, 91.898], ["M9", 105.160, 91.898], ["M9", 126.760, 91.898], ["M9", 148.360, 91.898], ["M9", 169.960, 91.898], ["M9", 191.560, 91.898], ["M9", 213.160, 91.898], ["M9", 234.760, 91.898], ["M9", 245.560, 91.898], ["M9", 267.160, 91.898], ["M9", 288.760, 91.898], ["M9", 310.360, 91.898], ["M9", 331.960, 91.898], ["M9", 353.560, 91.898], ["M9", 375.160, 91.898], ["M9", 385.960, 91.898], ["M9", 407.560, 91.898], ["M9", 429.160, 91.898], ["M9", 450.760, 91.898], ["M9", 472.360, 91.898], ["M9", 493.960, 91.898], ["M9", 504.760, 91.898], ["M9", 526.360, 91.898], ["M9", 547.960, 91.898], ["M9", 569.560, 91.898], ["M9", 591.160, 91.898], ["M9", 612.760, 91.898], ["M9", 634.360, 91.898], ["M9", 645.160, 91.898], ["M9", 666.760, 91.898], ["M9", 688.360, 91.898], ["M9", 709.960, 91.898], ["M9", 731.560, 91.898], ["M9", 753.160, 91.898], ["M9", 774.760, 91.898], ["M9", 785.560, 91.898], ["M9", 807.160, 91.898], ["M9", 828.760, 91.898], ["M9", 850.360, 91.898], ["M9", 871.960, 91.898], ["M9", 893.560, 91.898], ["M9", 7.960, 112.320], ["M9", 29.560, 112.320], ["M9", 51.160, 112.320], ["M9", 72.760, 112.320], ["M9", 94.360, 112.320], ["M9", 105.160, 112.320], ["M9", 126.760, 112.320], ["M9", 148.360, 112.320], ["M9", 169.960, 112.320], ["M9", 191.560, 112.320], ["M9", 213.160, 112.320], ["M9", 234.760, 112.320], ["M9", 245.560, 112.320], ["M9", 267.160, 112.320], ["M9", 288.760, 112.320], ["M9", 310.360, 112.320], ["M9", 331.960, 112.320], ["M9", 353.560, 112.320], ["M9", 375.160, 112.320], ["M9", 385.960, 112.320], ["M9", 407.560, 112.320], ["M9", 429.160, 112.320], ["M9", 450.760, 112.320], ["M9", 472.360, 112.320], ["M9", 493.960, 112.320], ["M9", 504.760, 112.320], ["M9", 526.360, 112.320], ["M9", 547.960, 112.320], ["M9", 569.560, 112.320], ["M9", 591.160, 112.320], ["M9", 612.760, 112.320], ["M9", 634.360, 112.320], ["M9", 645.160, 112.320], ["M9", 666.760, 112.320], ["M9", 688.360, 112.320], ["M9", 709.960, 112.320], ["M9", 731.560, 112.320], ["M9", 753.160, 112.320], ["M9", 774.760, 112.320], ["M9", 785.560, 112.320], ["M9", 807.160, 112.320], ["M9", 828.760, 112.320], ["M9", 850.360, 112.320], ["M9", 871.960, 112.320], ["M9", 893.560, 112.320], ["M9", 7.960, 132.742], ["M9", 29.560, 132.742], ["M9", 51.160, 132.742], ["M9", 72.760, 132.742], ["M9", 94.360, 132.742], ["M9", 105.160, 132.742], ["M9", 126.760, 132.742], ["M9", 148.360, 132.742], ["M9", 169.960, 132.742], ["M9", 191.560, 132.742], ["M9", 213.160, 132.742], ["M9", 234.760, 132.742], ["M9", 245.560, 132.742], ["M9", 267.160, 132.742], ["M9", 288.760, 132.742], ["M9", 310.360, 132.742], ["M9", 331.960, 132.742], ["M9", 353.560, 132.742], ["M9", 375.160, 132.742], ["M9", 385.960, 132.742], ["M9", 407.560, 132.742], ["M9", 429.160, 132.742], ["M9", 450.760, 132.742], ["M9", 472.360, 132.742], ["M9", 493.960, 132.742], ["M9", 504.760, 132.742], ["M9", 526.360, 132.742], ["M9", 547.960, 132.742], ["M9", 569.560, 132.742], ["M9", 591.160, 132.742], ["M9", 612.760, 132.742], ["M9", 634.360, 132.742], ["M9", 645.160, 132.742], ["M9", 666.760, 132.742], ["M9", 688.360, 132.742], ["M9", 709.960, 132.742], ["M9", 731.560, 132.742], ["M9", 753.160, 132.742], ["M9", 774.760, 132.742], ["M9", 785.560, 132.742], ["M9", 807.160, 132.742], ["M9", 828.760, 132.742], ["M9", 850.360, 132.742], ["M9", 871.960, 132.742], ["M9", 893.560, 132.742], ["M9", 7.960, 153.164], ["M9", 29.560, 153.164], ["M9", 51.160, 153.164], ["M9", 72.760, 153.164], ["M9", 94.360, 153.164], ["M9", 105.160, 153.164], ["M9", 126.760, 153.164], ["M9", 148.360, 153.164], ["M9", 169.960, 153.164], ["M9", 191.560, 153.164], ["M9", 213.160, 153.164], ["M9", 234.760, 153.164], ["M9", 245.560, 153.164], ["M9", 267.160, 153.164], ["M9", 288.760, 153.164], ["M9", 310.360, 153.164], ["M9", 331.960, 153.164], ["M9", 353.560, 153.164], ["M9", 375.160, 153.164], ["M9", 385.960, 153.164], ["M9", 407.560, 153.164], ["M9", 429.160, 153.164], ["M9", 450.760, 153.164], ["M9", 472.360, 153.164], ["M9", 493.960, 153.164], ["M9", 504.760, 153.164], ["M9", 526.360, 153.164], ["M9", 547.960, 153.164], ["M9", 569.560, 153.164], ["M9", 591.160, 153.164], ["M9", 612.760, 153.164], ["M9", 634.360, 153.164], ["M9", 645.160, 153.164], ["M9", 666.760, 153.164], ["M9", 688.360, 153.164], ["M9", 709.960, 153.164], ["M9", 731.560, 153.164], ["M9", 753.160, 153.164], ["M9", 774.760, 153.164], ["M9", 785.560, 153.164], ["M9", 807.160, 153.164], ["M9", 828.760, 153.164], ["M9", 850.360, 153.164], ["M9", 871.960, 153.164], ["M9", 893.560, 153.164], ["M9", 7.960, 173.585], ["M9", 29.560, 173.585], ["M9", 51.160, 173.585], ["M9", 72.760, 173.585], ["M9", 94.360, 173.585], ["M9", 105.160, 173.585], ["M9", 126.760, 173.585], ["M9", 148.360, 173.585], ["M9", 169.960, 173.585], ["M9", 191.560, 173.585], ["M9", 213.160, 173.585], ["M9", 234.760, 173.585], ["M9", 245.560, 173.585], ["M9", 267.160, 173.585], ["M9", 288.760, 173.585], ["M9", 310.360, 173.585], ["M9", 331.960, 173.585], ["M9", 353.560, 173.585], ["M9", 375.160, 173.585], ["M9", 385.960, 173.585], ["M9", 407.560, 173.585], ["M9", 429.160, 173.585], ["M9", 450.760, 173.585], ["M9", 472.360, 173.585], ["M9", 493.960, 173.585], ["M9", 504.760, 173.585], ["M9", 526.360, 173.585], ["M9", 547.960, 173.585], ["M9", 569.560, 173.585], ["M9", 591.160, 173.585], ["M9", 612.760, 173.585], ["M9", 634.360, 173.585], ["M9", 645.160, 173.585], ["M9", 666.760, 173.585], ["M9", 688.360, 173.585], ["M9", 709.960, 173.585], ["M9", 731.560, 173.585], ["M9", 753.160, 173.585], ["M9", 774.760, 173.585], ["M9", 785.560, 173.585], ["M9", 807.160, 173.585], ["M9", 828.760, 173.585], ["M9", 850.360, 173.585], ["M9", 871.960, 173.585], ["M9", 893.560, 173.585], ["M9", 7.960, 194.007], ["M9", 29.560, 194.007], ["M9", 51.160, 194.007], ["M9", 72.760, 194.007], ["M9", 94.360, 194.007], ["M9", 105.160, 194.007], ["M9", 126.760, 194.007], ["M9", 148.360, 194.007], ["M9", 169.960, 194.007], ["M9", 191.560, 194.007], ["M9", 213.160, 194.007], ["M9", 234.760, 194.007], ["M9", 245.560, 194.007], ["M9", 267.160, 194.007], ["M9", 288.760, 194.007], ["M9", 310.360, 194.007], ["M9", 331.960, 194.007], ["M9", 353.560, 194.007], ["M9", 375.160, 194.007], ["M9", 385.960, 194.007], ["M9", 407.560, 194.007], ["M9", 429.160, 194.007], ["M9", 450.760, 194.007], ["M9", 472.360, 194.007], ["M9", 493.960, 194.007], ["M9", 504.760, 194.007], ["M9", 526.360, 194.007], ["M9", 547.960, 194.007], ["M9", 569.560, 194.007], ["M9", 591.160, 194.007], ["M9", 612.760, 194.007], ["M9", 634.360, 194.007], ["M9", 645.160, 194.007], ["M9", 666.760, 194.007], ["M9", 688.360, 194.007], ["M9", 709.960, 194.007], ["M9", 731.560, 194.007], ["M9", 753.160, 194.007], ["M9", 774.760, 194.007], ["M9", 785.560, 194.007], ["M9", 807.160, 194.007], ["M9", 828.760, 194.007], ["M9", 850.360, 194.007], ["M9", 871.960, 194.007], ["M9", 893.560, 194.007], ["M9", 7.960, 214.429], ["M9", 29.560, 214.429], ["M9", 51.160, 214.429], ["M9", 72.760, 214.429], ["M9", 94.360, 214.429], ["M9", 105.160, 214.429], ["M9", 126.760, 214.429], ["M9", 148.360, 214.429], ["M9", 169.960, 214.429], ["M9", 191.560, 214.429], ["M9", 213.160, 214.429], ["M9", 234.760, 214.429], ["M9", 245.560, 214.429], ["M9", 267.160, 214.429], ["M9", 288.760, 214.429], ["M9", 310.360, 214.429], ["M9", 331.960, 214.429], ["M9", 353.560, 214.429], ["M9", 375.160, 214.429], ["M9", 385.960, 214.429], ["M9", 407.560, 214.429], ["M9", 429.160, 214.429], ["M9", 450.760, 214.429], ["M9", 472.360, 214.429], ["M9", 493.960, 214.429], ["M9", 504.760, 214.429], ["M9", 526.360, 214.429], ["M9", 547.960, 214.429], ["M9", 569.560, 214.429], ["M9", 591.160, 214.429], ["M9", 612.760, 214.429], ["M9", 634.360, 214.429], ["M9", 645.160, 214.429], ["M9", 666.760, 214.429], ["M9", 688.360, 214.429], ["M9", 709.960, 214.429], ["M9", 731.560, 214.429], ["M9", 753.160, 214.429], ["M9", 774.760, 214.429], ["M9", 785.560, 214.429], ["M9", 807.160, 214.429], ["M9", 828.760, 214.429], ["M9", 850.360, 214.429], ["M9", 871.960, 214.429], ["M9", 893.560, 214.429]]
sources.VSS = [["M9", 5.160, 10.211], ["M9", 26.760, 10.211], ["M9", 48.360, 10.211], ["M9", 69.960, 10.211], ["M9", 91.560, 10.211], ["M9", 113.160, 10.211], ["M9", 134.760, 10.211], ["M9", 145.560, 10.211], ["M9", 167.160, 10.211], ["M9", 188.760, 10.211], ["M9", 210.360, 10.211], ["M9", 231.960, 10.211], ["M9", 253.560, 10.211], ["M9", 275.160, 10.211], ["M9", 285.960, 10.211], ["M9", 307.560, 10.211], ["M9", 329.160, 10.211], ["M9", 350.760, 10.211], ["M9", 372.360, 10.211], ["M9", 393.960, 10.211], ["M9", 404.760, 10.211], ["M9", 426.360, 10.211], ["M9", 447.960, 10.211], ["M9", 469.560, 10.211], ["M9", 491.160, 10.211], ["M9", 512.760, 10.211], ["M9", 534.360, 10.211], ["M9", 545.160, 10.211], ["M9", 566.760, 10.211], ["M9", 588.360, 10.211], ["M9", 609.960, 10.211], ["M9", 631.560, 10.211], ["M9", 653.160, 10.211], ["M9", 674.760, 10.211], ["M9", 685.560, 10.211], ["M9", 707.160, 10.211], ["M9", 728.760, 10.211], ["M9", 750.360, 10.211], ["M9", 771.960, 10.211], ["M9", 793.560, 10.211], ["M9", 815.160, 10.211], ["M9", 825.960, 10.211], ["M9", 847.560, 10.211], ["M9", 869.160, 10.211], ["M9", 890.760, 10.211], ["M9", 5.160, 30.633], ["M9", 26.760, 30.633], ["M9", 48.360, 30.633], ["M9", 69.960, 30.633], ["M9", 91.560, 30.633], ["M9", 113.160, 30.633], ["M9", 134.760, 30.633], ["M9", 145.560, 30.633], ["M9", 167.160, 30.633], ["M9", 188.760, 30.633], ["M9", 210.360, 30.633], ["M9", 231.960, 30.633], ["M9", 253.560, 30.633], ["M9", 275.160, 30.633], ["M9", 285.960, 30.633], ["M9", 307.560, 30.633], ["M9", 329.160, 30.633], ["M9", 350.760, 30.633], ["M9", 372.360, 30.633], ["M9", 393.960, 30.633], ["M9", 404.760, 30.633], ["M9", 426.360, 30.633], ["M9", 447.960, 30.633], ["M9", 469.560, 30.633], ["M9", 491.160, 30.633], ["M9", 512.760, 30.633], ["M9", 534.360, 30.633], ["M9", 545.160, 30.633], ["M9", 566.760, 30.633], ["M9", 588.360, 30.633], ["M9", 609.960, 30.633], ["M9", 631.560, 30.633], ["M9", 653.160, 30.633], ["M9", 674.760, 30.633], ["M9", 685.560, 30.633], ["M9", 707.160, 30.633], ["M9", 728.760, 30.633], ["M9", 750.360, 30.633], ["M9", 771.960, 30.633], ["M9", 793.560, 30.633], ["M9", 815.160, 30.633], ["M9", 825.960, 30.633], ["M9", 847.560, 30.633], ["M9", 869.160, 30.633], ["M9", 890.760, 30.633], ["M9", 5.160, 51.055], ["M9", 26.760, 51.055], ["M9", 48.360, 51.055], ["M9", 69.960, 51.055], ["M9", 91.560, 51.055], ["M9", 113.160, 51.055], ["M9", 134.760, 51.055], ["M9", 145.560, 51.055], ["M9", 167.160, 51.055], ["M9", 188.760, 51.055], ["M9", 210.360, 51.055], ["M9", 231.960, 51.055], ["M9", 253.560, 51.055], ["M9", 275.160, 51.055], ["M9", 285.960, 51.055], ["M9", 307.560, 51.055], ["M9", 329.160, 51.055], ["M9", 350.760, 51.055], ["M9", 372.360, 51.055], ["M9", 393.960, 51.055], ["M9", 404.760, 51.055], ["M9", 426.360, 51.055], ["M9", 447.960, 51.055], ["M9", 469.560, 51.055], ["M9", 491.160, 51.055], ["M9", 512.760, 51.055], ["M9", 534.360, 51.055], ["M9", 545.160, 51.055], ["M9", 566.760, 51.055], ["M9", 588.360, 51.055], ["M9", 609.960, 51.055], ["M9", 631.560, 51.055], ["M9", 653.160, 51.055], ["M9", 674.760, 51.055], ["M9", 685.560, 51.055], ["M9", 707.160, 51.055], ["M9", 728.760, 51.055], ["M9", 750.360, 51.055], ["M9", 771.960, 51.055], ["M9", 793.560, 51.055], ["M9", 815.160, 51.055], ["M9", 825.960, 51.055], ["M9", 847.560, 51.055], ["M9", 869.160, 51.055], ["M9", 890.760, 51.055], ["M9", 5.160, 71.476], ["M9", 26.760, 71.476], ["M9", 48.360, 71.476], ["M9", 69.960, 71.476], ["M9", 91.560, 71.476], ["M9", 113.160, 71.476], ["M9", 134.760, 71.476], ["M9", 145.560, 71.476], ["M9", 167.160, 71.476], ["M9", 188.760, 71.476], ["M9", 210.360, 71.476], ["M9", 231.960, 71.476], ["M9", 253.560, 71.476], ["M9", 275.160, 71.476], ["M9", 285.960, 71.476], ["M9", 307.560, 71.476], ["M9", 329.160, 71.476], ["M9", 350.760, 71.476], ["M9", 372.360, 71.476], ["M9", 393.960, 71.476], ["M9", 404.760, 71.476], ["M9", 426.360, 71.476], ["M9", 447.960, 71.476], ["M9", 469.560, 71.476], ["M9", 491.160, 71.476], ["M9", 512.760, 71.476], ["M9", 534.360, 71.476], ["M9", 545.160, 71.476], ["M9", 566.760, 71.476], ["M9", 588.360, 71.476], ["M9", 609.960, 71.476], ["M9", 631.560, 71.476], ["M9", 653.160, 71.476], ["M9", 674.760, 71.476], ["M9", 685.560, 71.476], ["M9", 707.160, 71.476], ["M9", 728.760, 71.476], ["M9", 750.360, 71.476], ["M9", 771.960, 71.476], ["M9", 793.560, 71.476], ["M9", 815.160, 71.476], ["M9", 825.960, 71.476], ["M9", 847.560, 71.476], ["M9", 869.160, 71.476], ["M9", 890.760, 71.476], ["M9", 5.160, 91.898], ["M9", 26.760, 91.898], ["M9", 48.360, 91.898], ["M9", 69.960, 91.898], ["M9", 91.560, 91.898], ["M9", 113.160, 91.898], ["M9", 134.760, 91.898], ["M9", 145.560, 91.898], ["M9", 167.160, 91.898], ["M9", 188.760, 91.898], ["M9", 210.360, 91.898], ["M9", 231.960, 91.898], ["M9", 253.560, 91.898], ["M9", 275.160, 91.898], ["M9", 285.960, 91.898], ["M9", 307.560, 91.898], ["M9", 329.160, 91.898], ["M9", 350.760, 91.898], ["M9", 372.360, 91.898], ["M9", 393.960, 91.898], ["M9", 404.760, 91.898], ["M9", 426.360, 91.898], ["M9", 447.960, 91.898], ["M9", 469.560, 91.898], ["M9", 491.160, 91.898], ["M9", 512.760, 91.898], ["M9", 534.360, 91.898], ["M9", 545.160, 91.898], ["M9", 566.760, 91.898], ["M9", 588.360, 91.898], ["M9", 609.960, 91.898], ["M9", 631.560, 91.898], ["M9", 653.160, 91.898], ["M9", 674.760, 91.898], ["M9", 685.560, 91.898], ["M9", 707.160, 91.898], ["M9", 728.760, 91.898], ["M9", 750.360, 91.898], ["M9", 771.960, 91.898], ["M9", 793.560, 91.898], ["M9", 815.160, 91.898], ["M9", 825.960, 91.898], ["M9", 847.560, 91.898], ["M9", 869.160, 91.898], ["M9", 890.760, 91.898], ["M9", 5.160, 112.320], ["M9", 26.760, 112.320], ["M9", 48.360, 112.320], ["M9", 69.960, 112.320], ["M9", 91.560, 112.320], ["M9", 113.160, 112.320], ["M9", 134.760, 112.320], ["M9", 145.560, 112.320], ["M9", 167.160, 112.320], ["M9", 188.760, 112.320], ["M9", 210.360, 112.320], ["M9", 231.960, 112.320], ["M9", 253.560, 112.320], ["M9", 275.160, 112.320], ["M9", 285.960, 112.320], ["M9", 307.560, 112.320], ["M9", 329.160, 112.320], ["M9", 350.760, 112.320], ["M9", 372.360, 112.320], ["M9", 393.960, 112.320], ["M9", 404.760, 112.320], ["M9", 426.360, 112.320], ["M9", 447.960, 112.320], ["M9", 469.560, 112.320], ["M9", 491.160, 112.320], ["M9", 512.760, 112.320], ["M9", 534.360, 112.320], ["M9", 545.160, 112.320], ["M9", 566.760, 112.320], ["M9", 588.360, 112.320], ["M9", 609.960, 112.320], ["M9", 631.560, 112.320], ["M9", 653.160, 112.320], ["M9", 674.760, 112.320], ["M9", 685.560, 112.320], ["M9", 707.160, 112.320], ["M9", 728.760, 112.320], ["M9", 750.360, 112.320], ["M9", 771.960, 112.320], ["M9", 793.560, 112.320], ["M9", 815.160, 112.320], ["M9", 825.960, 112.320], ["M9", 847.560, 112.320], ["M9", 869.160, 112.320], ["M9", 890.760, 112.320], ["M9", 5.160, 132.742], ["M9", 26.760, 132.742], ["M9", 48.360, 132.742], ["M9", 69.960, 132.742], ["M9", 91.560, 132.742], ["M9", 113.160, 132.742], ["M9", 134.760, 132.742], ["M9", 145.560, 132.742], ["M9", 167.160, 132.742], ["M9", 188.760, 132.742], ["M9", 210.360, 132.742], ["M9", 231.960, 132.742], ["M9", 253.560, 132.742], ["M9", 275.160, 132.742], ["M9", 285.960, 132.742], ["M9", 307.560, 132.742], ["M9", 329.160, 132.742], ["M9", 350.760, 132.742], ["M9", 372.360, 132.742], ["M9", 393.960, 132.742], ["M9", 404.760, 132.742], ["M9", 426.360, 132.742], ["M9", 447.960, 132.742], ["M9", 469.560, 132.742], ["M9", 491.160, 132.742], ["M9", 512.760, 132.742], ["M9", 534.360, 132.742], ["M9", 545.160, 132.742], ["M9", 566.760, 132.742], ["M9", 588.360, 132.742], ["M9", 609.960, 132.742], ["M9", 631.560, 132.742], ["M9", 653.160, 132.742], ["M9", 674.760, 132.742], ["M9", 685.560, 132.742], ["M9", 707.160, 132.742], ["M9", 728.760, 132.742], ["M9", 750.360, 132.742], ["M9", 771.960, 132.742], ["M9", 793.560, 132.742], ["M9", 815.160, 132.742], ["M9", 825.960, 132.742], ["M9", 847.560, 132.742], ["M9", 869.160, 132.742], ["M9", 890.760, 132.742], ["M9", 5.160, 153.164], ["M9", 26.760, 153.164], ["M9", 48.360, 153.164], ["M9", 69.960, 153.164], ["M9", 91.560, 153.164], ["M9", 113.160, 153.164], ["M9", 134.760, 153.164], ["M9", 145.560, 153.164], ["M9", 167.160, 153.164], ["M9", 188.760, 153.164], ["M9", 210.360, 153.164], ["M9", 231.960, 153.164], ["M9", 253.560, 153.164], ["M9", 275.160, 153.164], ["M9", 285.960, 153.164], ["M9", 307.560, 153.164], ["M9", 329.160, 153.164], ["M9", 350.760, 153.164], ["M9", 372.360, 153.164], ["M9", 393.960, 153.164], ["M9", 404.760, 153.164], ["M9", 426.360, 153.164], ["M9", 447.960, 153.164], ["M9", 469.560, 153.164], ["M9", 491.160, 153.164], ["M9", 512.760, 153.164], ["M9", 534.360, 153.164], ["M9", 545.160, 153.164], ["M9", 566.760, 153.164], ["M9", 588.360, 153.164], ["M9", 609.960, 153.164], ["M9", 631.560, 153.164], ["M9", 653.160, 153.164], ["M9", 674.760, 153.164], ["M9", 685.560, 153.164], ["M9", 707.160, 153.164], ["M9", 728.760, 153.164], ["M9", 750.360, 153.164], ["M9", 771.960, 153.164], ["M9", 793.560, 153.164], ["M9", 815.160, 153.164], ["M9", 825.960, 153.164], ["M9", 847.560, 153.164], ["M9", 869.160, 153.164], ["M9", 890.760, 153.164], ["M9", 5.160, 173.585], ["M9", 26.760, 173.585], ["M9", 48.360, 173.585], ["M9", 69.960, 173.585], ["M9", 91.560, 173.585], ["M9", 113.160, 173.585], ["M9", 134.760, 173.585], ["M9", 145.560, 173.585], ["M9", 167.160, 173.585], ["M9", 188.760, 173.585], ["M9", 210.360, 173.585], ["M9", 231.960, 173.585], ["M9", 253.560, 173.585], ["M9", 275.160, 173.585], ["M9", 285.960, 173.585], ["M9", 307.560, 173.585], ["M9", 329.160, 173.585], ["M9", 350.760, 173.585], ["M9", 372.360, 173.585], ["M9", 393.960, 173.585], ["M9", 404.760, 173.585], ["M9", 426.360, 173.585], ["M9", 447.960, 173.585], ["M9", 469.560, 173.585], ["M9", 491.160, 173.585], ["M9", 512.760, 173.585], ["M9", 534.360, 173.585], ["M9", 545.160, 173.585], ["M9", 566.760, 173.585], ["M9", 588.360, 173.585], ["M9", 609.960, 173.585], ["M9", 631.560, 173.585], ["M9", 653.160, 173.585], ["M9", 674.760, 173.585], ["M9", 685.560, 173.585], ["M9", 707.160, 173.585], ["M9", 728.760, 173.585], ["M9", 750.360, 173.585], ["M9", 771.960, 173.585], ["M9", 793.560, 173.585], ["M9", 815.160, 173.585], ["M9", 825.960, 173.585], ["M9", 847.560, 173.585], ["M9", 869.160, 173.585], ["M9", 890.760, 173.585], ["M9", 5.160, 194.007], ["M9", 26.760, 194.007], ["M9", 48.360, 194.007], ["M9", 69.960, 194.007], ["M9", 91.560, 194.007], ["M9", 113.160, 194.007], ["M9", 134.760, 194.007], ["M9", 145.560, 194.007], ["M9", 167.160, 194.007], ["M9", 188.760, 194.007], ["M9", 210.360, 194.007], ["M9", 231.960, 194.007], ["M9", 253.560, 194.007], ["M9", 275.160, 194.007], ["M9", 285.960, 194.007], ["M9", 307.560, 194.007], ["M9", 329.160, 194.007], ["M9", 350.760, 194.007], ["M9", 372.360, 194.007], ["M9", 393.960, 194.007], ["M9", 404.760, 194.007], ["M9", 426.360, 194.007], ["M9", 447.960, 194.007], ["M9", 469.560, 194.007], ["M9", 491.160, 194.007], ["M9", 512.760, 194.007], ["M9", 534.360, 194.007], ["M9", 545.160, 194.007], ["M9", 566.760, 194.007], ["M9", 588.360, 194.007], ["M9", 609.960, 194.007], ["M9", 631.560, 194.007], ["M9", 653.160, 194.007], ["M9", 674.760, 194.007], ["M9", 685.560, 194.007], ["M9", 707.160, 194.007], ["M9", 728.760, 194.007], ["M9", 750.360, 194.007], ["M9", 771.960, 194.007], ["M9", 793.560, 194.007], ["M9", 815.160, 194.007], ["M9", 825.960, 194.007], ["M9", 847.560, 194.007], ["M9", 869.160, 194.007], ["M9", 890.760, 194.007], ["M9", 5.160, 214.429], ["M9", 26.760, 214.429], ["M9", 48.360, 214.429], ["M9", 69.960, 214.429], ["M9", 91.560, 214.429], ["M9", 113.160, 214.429], ["M9", 134.760, 214.429], ["M9", 145.560, 214.429], ["M9", 167.160, 214.429], ["M9", 188.760, 214.429], ["M9", 210.360, 214.429], ["M9", 231.960, 214.429], ["M9", 253.560, 214.429], ["M9", 275.160, 214.429], ["M9", 285.960, 214.429], ["M9", 307.560, 214.429], ["M9", 329.160, 214.429], ["M9", 350.760, 214.429], ["M9", 372.360, 214.429], ["M9", 393.960, 214.429], ["M9", 404.760, 214.429], ["M9", 426.360, 214.429], ["M9", 447.960, 214.429], ["M9", 469.560, 214.429], ["M9", 491.160, 214.429], ["M9", 512.760, 214.429], ["M9", 534.360, 214.429], ["M9", 545.160, 214.429], ["M9", 566.760, 214.429], ["M9", 588.360, 214.429], ["M9", 609.960, 214.429], ["M9", 631.560, 214.429], ["M9", 653.160, 214.429], ["M9", 674.760, 214.429], ["M9", 685.560, 214.429], ["M9", 707.160, 214.429], ["M9", 728.760, 214.429], ["M9", 750.360, 214.429], ["M9", 771.960, 214.429], ["M9", 793.560, 214.429], ["M9", 815.160, 214.429], ["M9", 825.960, 214.429], ["M9", 847.560, 214.429], ["M9", 869.160, 214.429], ["M9", 890.760, 214.429]]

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

# Dispatch order at the ports: lookups queued behind a waiting lookup, each with an older
# acknowledgment of its destination that waits for a credit
[[extra_bench]]
top = "dispatch_order_tb"
files = ["build/tb_s256/pct_tb_pkg.sv", "tests/dispatch_order_tb.sv"]
defines = ["BANK_SETS=256"]
plusargs = ["+test=dispatch_order"]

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

# Pin order for both neighbors: the committed copy equals the one written from this layout
[[rebuilt]]
committed = "doc/euphrates_pct_s256_pin_order.csv"
built = "build/views/s256/pin_order.csv"
