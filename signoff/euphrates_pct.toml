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
# Feed points on a 20 um grid for each rail, each on the nearest M9 strap of
# its net. Written by scripts/feed_points.py from the top's power grid.
sources.VDD = [["M9", 7.960, 10.041], ["M9", 29.560, 10.041], ["M9", 51.160, 10.041], ["M9", 72.760, 10.041], ["M9", 94.360, 10.041], ["M9", 105.160, 10.041], ["M9", 126.760, 10.041], ["M9", 148.360, 10.041], ["M9", 169.960, 10.041], ["M9", 191.560, 10.041], ["M9", 213.160, 10.041], ["M9", 234.760, 10.041], ["M9", 245.560, 10.041], ["M9", 267.160, 10.041], ["M9", 288.760, 10.041], ["M9", 310.360, 10.041], ["M9", 331.960, 10.041], ["M9", 353.560, 10.041], ["M9", 375.160, 10.041], ["M9", 385.960, 10.041], ["M9", 407.560, 10.041], ["M9", 429.160, 10.041], ["M9", 450.760, 10.041], ["M9", 472.360, 10.041], ["M9", 493.960, 10.041], ["M9", 504.760, 10.041], ["M9", 526.360, 10.041], ["M9", 547.960, 10.041], ["M9", 569.560, 10.041], ["M9", 591.160, 10.041], ["M9", 612.760, 10.041], ["M9", 634.360, 10.041], ["M9", 645.160, 10.041], ["M9", 666.760, 10.041], ["M9", 688.360, 10.041], ["M9", 709.960, 10.041], ["M9", 731.560, 10.041], ["M9", 753.160, 10.041], ["M9", 774.760, 10.041], ["M9", 785.560, 10.041], ["M9", 807.160, 10.041], ["M9", 828.760, 10.041], ["M9", 850.360, 10.041], ["M9", 871.960, 10.041], ["M9", 893.560, 10.041], ["M9", 7.960, 30.122], ["M9", 29.560, 30.122], ["M9", 51.160, 30.122], ["M9", 72.760, 30.122], ["M9", 94.360, 30.122], ["M9", 105.160, 30.122], ["M9", 126.760, 30.122], ["M9", 148.360, 30.122], ["M9", 169.960, 30.122], ["M9", 191.560, 30.122], ["M9", 213.160, 30.122], ["M9", 234.760, 30.122], ["M9", 245.560, 30.122], ["M9", 267.160, 30.122], ["M9", 288.760, 30.122], ["M9", 310.360, 30.122], ["M9", 331.960, 30.122], ["M9", 353.560, 30.122], ["M9", 375.160, 30.122], ["M9", 385.960, 30.122], ["M9", 407.560, 30.122], ["M9", 429.160, 30.122], ["M9", 450.760, 30.122], ["M9", 472.360, 30.122], ["M9", 493.960, 30.122], ["M9", 504.760, 30.122], ["M9", 526.360, 30.122], ["M9", 547.960, 30.122], ["M9", 569.560, 30.122], ["M9", 591.160, 30.122], ["M9", 612.760, 30.122], ["M9", 634.360, 30.122], ["M9", 645.160, 30.122], ["M9", 666.760, 30.122], ["M9", 688.360, 30.122], ["M9", 709.960, 30.122], ["M9", 731.560, 30.122], ["M9", 753.160, 30.122], ["M9", 774.760, 30.122], ["M9", 785.560, 30.122], ["M9", 807.160, 30.122], ["M9", 828.760, 30.122], ["M9", 850.360, 30.122], ["M9", 871.960, 30.122], ["M9", 893.560, 30.122], ["M9", 7.960, 50.203], ["M9", 29.560, 50.203], ["M9", 51.160, 50.203], ["M9", 72.760, 50.203], ["M9", 94.360, 50.203], ["M9", 105.160, 50.203], ["M9", 126.760, 50.203], ["M9", 148.360, 50.203], ["M9", 169.960, 50.203], ["M9", 191.560, 50.203], ["M9", 213.160, 50.203], ["M9", 234.760, 50.203], ["M9", 245.560, 50.203], ["M9", 267.160, 50.203], ["M9", 288.760, 50.203], ["M9", 310.360, 50.203], ["M9", 331.960, 50.203], ["M9", 353.560, 50.203], ["M9", 375.160, 50.203], ["M9", 385.960, 50.203], ["M9", 407.560, 50.203], ["M9", 429.160, 50.203], ["M9", 450.760, 50.203], ["M9", 472.360, 50.203], ["M9", 493.960, 50.203], ["M9", 504.760, 50.203], ["M9", 526.360, 50.203], ["M9", 547.960, 50.203], ["M9", 569.560, 50.203], ["M9", 591.160, 50.203], ["M9", 612.760, 50.203], ["M9", 634.360, 50.203], ["M9", 645.160, 50.203], ["M9", 666.760, 50.203], ["M9", 688.360, 50.203], ["M9", 709.960, 50.203], ["M9", 731.560, 50.203], ["M9", 753.160, 50.203], ["M9", 774.760, 50.203], ["M9", 785.560, 50.203], ["M9", 807.160, 50.203], ["M9", 828.760, 50.203], ["M9", 850.360, 50.203], ["M9", 871.960, 50.203], ["M9", 893.560, 50.203], ["M9", 7.960, 70.284], ["M9", 29.560, 70.284], ["M9", 51.160, 70.284], ["M9", 72.760, 70.284], ["M9", 94.360, 70.284], ["M9", 105.160, 70.284], ["M9", 126.760, 70.284], ["M9", 148.360, 70.284], ["M9", 169.960, 70.284], ["M9", 191.560, 70.284], ["M9", 213.160, 70.284], ["M9", 234.760, 70.284], ["M9", 245.560, 70.284], ["M9", 267.160, 70.284], ["M9", 288.760, 70.284], ["M9", 310.360, 70.284], ["M9", 331.960, 70.284], ["M9", 353.560, 70.284], ["M9", 375.160, 70.284], ["M9", 385.960, 70.284], ["M9", 407.560, 70.284], ["M9", 429.160, 70.284], ["M9", 450.760, 70.284], ["M9", 472.360, 70.284], ["M9", 493.960, 70.284], ["M9", 504.760, 70.284], ["M9", 526.360, 70.284], ["M9", 547.960, 70.284], ["M9", 569.560, 70.284], ["M9", 591.160, 70.284], ["M9", 612.760, 70.284], ["M9", 634.360, 70.284], ["M9", 645.160, 70.284], ["M9", 666.760, 70.284], ["M9", 688.360, 70.284], ["M9", 709.960, 70.284], ["M9", 731.560, 70.284], ["M9", 753.160, 70.284], ["M9", 774.760, 70.284], ["M9", 785.560, 70.284], ["M9", 807.160, 70.284], ["M9", 828.760, 70.284], ["M9", 850.360, 70.284], ["M9", 871.960, 70.284], ["M9", 893.560, 70.284], ["M9", 7.960, 90.366], ["M9", 29.560, 90.366], ["M9", 51.160, 90.366], ["M9", 72.760, 90.366], ["M9", 94.360, 90.366], ["M9", 105.160, 90.366], ["M9", 126.760, 90.366], ["M9", 148.360, 90.366], ["M9", 169.960, 90.366], ["M9", 191.560, 90.366], ["M9", 213.160, 90.366], ["M9", 234.760, 90.366], ["M9", 245.560, 90.366], ["M9", 267.160, 90.366], ["M9", 288.760, 90.366], ["M9", 310.360, 90.366], ["M9", 331.960, 90.366], ["M9", 353.560, 90.366], ["M9", 375.160, 90.366], ["M9", 385.960, 90.366], ["M9", 407.560, 90.366], ["M9", 429.160, 90.366], ["M9", 450.760, 90.366], ["M9", 472.360, 90.366], ["M9", 493.960, 90.366], ["M9", 504.760, 90.366], ["M9", 526.360, 90.366], ["M9", 547.960, 90.366], ["M9", 569.560, 90.366], ["M9", 591.160, 90.366], ["M9", 612.760, 90.366], ["M9", 634.360, 90.366], ["M9", 645.160, 90.366], ["M9", 666.760, 90.366], ["M9", 688.360, 90.366], ["M9", 709.960, 90.366], ["M9", 731.560, 90.366], ["M9", 753.160, 90.366], ["M9", 774.760, 90.366], ["M9", 785.560, 90.366], ["M9", 807.160, 90.366], ["M9", 828.760, 90.366], ["M9", 850.360, 90.366], ["M9", 871.960, 90.366], ["M9", 893.560, 90.366], ["M9", 7.960, 110.447], ["M9", 29.560, 110.447], ["M9", 51.160, 110.447], ["M9", 72.760, 110.447], ["M9", 94.360, 110.447], ["M9", 105.160, 110.447], ["M9", 126.760, 110.447], ["M9", 148.360, 110.447], ["M9", 169.960, 110.447], ["M9", 191.560, 110.447], ["M9", 213.160, 110.447], ["M9", 234.760, 110.447], ["M9", 245.560, 110.447], ["M9", 267.160, 110.447], ["M9", 288.760, 110.447], ["M9", 310.360, 110.447], ["M9", 331.960, 110.447], ["M9", 353.560, 110.447], ["M9", 375.160, 110.447], ["M9", 385.960, 110.447], ["M9", 407.560, 110.447], ["M9", 429.160, 110.447], ["M9", 450.760, 110.447], ["M9", 472.360, 110.447], ["M9", 493.960, 110.447], ["M9", 504.760, 110.447], ["M9", 526.360, 110.447], ["M9", 547.960, 110.447], ["M9", 569.560, 110.447], ["M9", 591.160, 110.447], ["M9", 612.760, 110.447], ["M9", 634.360, 110.447], ["M9", 645.160, 110.447], ["M9", 666.760, 110.447], ["M9", 688.360, 110.447], ["M9", 709.960, 110.447], ["M9", 731.560, 110.447], ["M9", 753.160, 110.447], ["M9", 774.760, 110.447], ["M9", 785.560, 110.447], ["M9", 807.160, 110.447], ["M9", 828.760, 110.447], ["M9", 850.360, 110.447], ["M9", 871.960, 110.447], ["M9", 893.560, 110.447], ["M9", 7.960, 130.528], ["M9", 29.560, 130.528], ["M9", 51.160, 130.528], ["M9", 72.760, 130.528], ["M9", 94.360, 130.528], ["M9", 105.160, 130.528], ["M9", 126.760, 130.528], ["M9", 148.360, 130.528], ["M9", 169.960, 130.528], ["M9", 191.560, 130.528], ["M9", 213.160, 130.528], ["M9", 234.760, 130.528], ["M9", 245.560, 130.528], ["M9", 267.160, 130.528], ["M9", 288.760, 130.528], ["M9", 310.360, 130.528], ["M9", 331.960, 130.528], ["M9", 353.560, 130.528], ["M9", 375.160, 130.528], ["M9", 385.960, 130.528], ["M9", 407.560, 130.528], ["M9", 429.160, 130.528], ["M9", 450.760, 130.528], ["M9", 472.360, 130.528], ["M9", 493.960, 130.528], ["M9", 504.760, 130.528], ["M9", 526.360, 130.528], ["M9", 547.960, 130.528], ["M9", 569.560, 130.528], ["M9", 591.160, 130.528], ["M9", 612.760, 130.528], ["M9", 634.360, 130.528], ["M9", 645.160, 130.528], ["M9", 666.760, 130.528], ["M9", 688.360, 130.528], ["M9", 709.960, 130.528], ["M9", 731.560, 130.528], ["M9", 753.160, 130.528], ["M9", 774.760, 130.528], ["M9", 785.560, 130.528], ["M9", 807.160, 130.528], ["M9", 828.760, 130.528], ["M9", 850.360, 130.528], ["M9", 871.960, 130.528], ["M9", 893.560, 130.528], ["M9", 7.960, 150.609], ["M9", 29.560, 150.609], ["M9", 51.160, 150.609], ["M9", 72.760, 150.609], ["M9", 94.360, 150.609], ["M9", 105.160, 150.609], ["M9", 126.760, 150.609], ["M9", 148.360, 150.609], ["M9", 169.960, 150.609], ["M9", 191.560, 150.609], ["M9", 213.160, 150.609], ["M9", 234.760, 150.609], ["M9", 245.560, 150.609], ["M9", 267.160, 150.609], ["M9", 288.760, 150.609], ["M9", 310.360, 150.609], ["M9", 331.960, 150.609], ["M9", 353.560, 150.609], ["M9", 375.160, 150.609], ["M9", 385.960, 150.609], ["M9", 407.560, 150.609], ["M9", 429.160, 150.609], ["M9", 450.760, 150.609], ["M9", 472.360, 150.609], ["M9", 493.960, 150.609], ["M9", 504.760, 150.609], ["M9", 526.360, 150.609], ["M9", 547.960, 150.609], ["M9", 569.560, 150.609], ["M9", 591.160, 150.609], ["M9", 612.760, 150.609], ["M9", 634.360, 150.609], ["M9", 645.160, 150.609], ["M9", 666.760, 150.609], ["M9", 688.360, 150.609], ["M9", 709.960, 150.609], ["M9", 731.560, 150.609], ["M9", 753.160, 150.609], ["M9", 774.760, 150.609], ["M9", 785.560, 150.609], ["M9", 807.160, 150.609], ["M9", 828.760, 150.609], ["M9", 850.360, 150.609], ["M9", 871.960, 150.609], ["M9", 893.560, 150.609]]
sources.VSS = [["M9", 5.160, 10.041], ["M9", 26.760, 10.041], ["M9", 48.360, 10.041], ["M9", 69.960, 10.041], ["M9", 91.560, 10.041], ["M9", 113.160, 10.041], ["M9", 134.760, 10.041], ["M9", 145.560, 10.041], ["M9", 167.160, 10.041], ["M9", 188.760, 10.041], ["M9", 210.360, 10.041], ["M9", 231.960, 10.041], ["M9", 253.560, 10.041], ["M9", 275.160, 10.041], ["M9", 285.960, 10.041], ["M9", 307.560, 10.041], ["M9", 329.160, 10.041], ["M9", 350.760, 10.041], ["M9", 372.360, 10.041], ["M9", 393.960, 10.041], ["M9", 404.760, 10.041], ["M9", 426.360, 10.041], ["M9", 447.960, 10.041], ["M9", 469.560, 10.041], ["M9", 491.160, 10.041], ["M9", 512.760, 10.041], ["M9", 534.360, 10.041], ["M9", 545.160, 10.041], ["M9", 566.760, 10.041], ["M9", 588.360, 10.041], ["M9", 609.960, 10.041], ["M9", 631.560, 10.041], ["M9", 653.160, 10.041], ["M9", 674.760, 10.041], ["M9", 685.560, 10.041], ["M9", 707.160, 10.041], ["M9", 728.760, 10.041], ["M9", 750.360, 10.041], ["M9", 771.960, 10.041], ["M9", 793.560, 10.041], ["M9", 815.160, 10.041], ["M9", 825.960, 10.041], ["M9", 847.560, 10.041], ["M9", 869.160, 10.041], ["M9", 890.760, 10.041], ["M9", 5.160, 30.122], ["M9", 26.760, 30.122], ["M9", 48.360, 30.122], ["M9", 69.960, 30.122], ["M9", 91.560, 30.122], ["M9", 113.160, 30.122], ["M9", 134.760, 30.122], ["M9", 145.560, 30.122], ["M9", 167.160, 30.122], ["M9", 188.760, 30.122], ["M9", 210.360, 30.122], ["M9", 231.960, 30.122], ["M9", 253.560, 30.122], ["M9", 275.160, 30.122], ["M9", 285.960, 30.122], ["M9", 307.560, 30.122], ["M9", 329.160, 30.122], ["M9", 350.760, 30.122], ["M9", 372.360, 30.122], ["M9", 393.960, 30.122], ["M9", 404.760, 30.122], ["M9", 426.360, 30.122], ["M9", 447.960, 30.122], ["M9", 469.560, 30.122], ["M9", 491.160, 30.122], ["M9", 512.760, 30.122], ["M9", 534.360, 30.122], ["M9", 545.160, 30.122], ["M9", 566.760, 30.122], ["M9", 588.360, 30.122], ["M9", 609.960, 30.122], ["M9", 631.560, 30.122], ["M9", 653.160, 30.122], ["M9", 674.760, 30.122], ["M9", 685.560, 30.122], ["M9", 707.160, 30.122], ["M9", 728.760, 30.122], ["M9", 750.360, 30.122], ["M9", 771.960, 30.122], ["M9", 793.560, 30.122], ["M9", 815.160, 30.122], ["M9", 825.960, 30.122], ["M9", 847.560, 30.122], ["M9", 869.160, 30.122], ["M9", 890.760, 30.122], ["M9", 5.160, 50.203], ["M9", 26.760, 50.203], ["M9", 48.360, 50.203], ["M9", 69.960, 50.203], ["M9", 91.560, 50.203], ["M9", 113.160, 50.203], ["M9", 134.760, 50.203], ["M9", 145.560, 50.203], ["M9", 167.160, 50.203], ["M9", 188.760, 50.203], ["M9", 210.360, 50.203], ["M9", 231.960, 50.203], ["M9", 253.560, 50.203], ["M9", 275.160, 50.203], ["M9", 285.960, 50.203], ["M9", 307.560, 50.203], ["M9", 329.160, 50.203], ["M9", 350.760, 50.203], ["M9", 372.360, 50.203], ["M9", 393.960, 50.203], ["M9", 404.760, 50.203], ["M9", 426.360, 50.203], ["M9", 447.960, 50.203], ["M9", 469.560, 50.203], ["M9", 491.160, 50.203], ["M9", 512.760, 50.203], ["M9", 534.360, 50.203], ["M9", 545.160, 50.203], ["M9", 566.760, 50.203], ["M9", 588.360, 50.203], ["M9", 609.960, 50.203], ["M9", 631.560, 50.203], ["M9", 653.160, 50.203], ["M9", 674.760, 50.203], ["M9", 685.560, 50.203], ["M9", 707.160, 50.203], ["M9", 728.760, 50.203], ["M9", 750.360, 50.203], ["M9", 771.960, 50.203], ["M9", 793.560, 50.203], ["M9", 815.160, 50.203], ["M9", 825.960, 50.203], ["M9", 847.560, 50.203], ["M9", 869.160, 50.203], ["M9", 890.760, 50.203], ["M9", 5.160, 70.284], ["M9", 26.760, 70.284], ["M9", 48.360, 70.284], ["M9", 69.960, 70.284], ["M9", 91.560, 70.284], ["M9", 113.160, 70.284], ["M9", 134.760, 70.284], ["M9", 145.560, 70.284], ["M9", 167.160, 70.284], ["M9", 188.760, 70.284], ["M9", 210.360, 70.284], ["M9", 231.960, 70.284], ["M9", 253.560, 70.284], ["M9", 275.160, 70.284], ["M9", 285.960, 70.284], ["M9", 307.560, 70.284], ["M9", 329.160, 70.284], ["M9", 350.760, 70.284], ["M9", 372.360, 70.284], ["M9", 393.960, 70.284], ["M9", 404.760, 70.284], ["M9", 426.360, 70.284], ["M9", 447.960, 70.284], ["M9", 469.560, 70.284], ["M9", 491.160, 70.284], ["M9", 512.760, 70.284], ["M9", 534.360, 70.284], ["M9", 545.160, 70.284], ["M9", 566.760, 70.284], ["M9", 588.360, 70.284], ["M9", 609.960, 70.284], ["M9", 631.560, 70.284], ["M9", 653.160, 70.284], ["M9", 674.760, 70.284], ["M9", 685.560, 70.284], ["M9", 707.160, 70.284], ["M9", 728.760, 70.284], ["M9", 750.360, 70.284], ["M9", 771.960, 70.284], ["M9", 793.560, 70.284], ["M9", 815.160, 70.284], ["M9", 825.960, 70.284], ["M9", 847.560, 70.284], ["M9", 869.160, 70.284], ["M9", 890.760, 70.284], ["M9", 5.160, 90.366], ["M9", 26.760, 90.366], ["M9", 48.360, 90.366], ["M9", 69.960, 90.366], ["M9", 91.560, 90.366], ["M9", 113.160, 90.366], ["M9", 134.760, 90.366], ["M9", 145.560, 90.366], ["M9", 167.160, 90.366], ["M9", 188.760, 90.366], ["M9", 210.360, 90.366], ["M9", 231.960, 90.366], ["M9", 253.560, 90.366], ["M9", 275.160, 90.366], ["M9", 285.960, 90.366], ["M9", 307.560, 90.366], ["M9", 329.160, 90.366], ["M9", 350.760, 90.366], ["M9", 372.360, 90.366], ["M9", 393.960, 90.366], ["M9", 404.760, 90.366], ["M9", 426.360, 90.366], ["M9", 447.960, 90.366], ["M9", 469.560, 90.366], ["M9", 491.160, 90.366], ["M9", 512.760, 90.366], ["M9", 534.360, 90.366], ["M9", 545.160, 90.366], ["M9", 566.760, 90.366], ["M9", 588.360, 90.366], ["M9", 609.960, 90.366], ["M9", 631.560, 90.366], ["M9", 653.160, 90.366], ["M9", 674.760, 90.366], ["M9", 685.560, 90.366], ["M9", 707.160, 90.366], ["M9", 728.760, 90.366], ["M9", 750.360, 90.366], ["M9", 771.960, 90.366], ["M9", 793.560, 90.366], ["M9", 815.160, 90.366], ["M9", 825.960, 90.366], ["M9", 847.560, 90.366], ["M9", 869.160, 90.366], ["M9", 890.760, 90.366], ["M9", 5.160, 110.447], ["M9", 26.760, 110.447], ["M9", 48.360, 110.447], ["M9", 69.960, 110.447], ["M9", 91.560, 110.447], ["M9", 113.160, 110.447], ["M9", 134.760, 110.447], ["M9", 145.560, 110.447], ["M9", 167.160, 110.447], ["M9", 188.760, 110.447], ["M9", 210.360, 110.447], ["M9", 231.960, 110.447], ["M9", 253.560, 110.447], ["M9", 275.160, 110.447], ["M9", 285.960, 110.447], ["M9", 307.560, 110.447], ["M9", 329.160, 110.447], ["M9", 350.760, 110.447], ["M9", 372.360, 110.447], ["M9", 393.960, 110.447], ["M9", 404.760, 110.447], ["M9", 426.360, 110.447], ["M9", 447.960, 110.447], ["M9", 469.560, 110.447], ["M9", 491.160, 110.447], ["M9", 512.760, 110.447], ["M9", 534.360, 110.447], ["M9", 545.160, 110.447], ["M9", 566.760, 110.447], ["M9", 588.360, 110.447], ["M9", 609.960, 110.447], ["M9", 631.560, 110.447], ["M9", 653.160, 110.447], ["M9", 674.760, 110.447], ["M9", 685.560, 110.447], ["M9", 707.160, 110.447], ["M9", 728.760, 110.447], ["M9", 750.360, 110.447], ["M9", 771.960, 110.447], ["M9", 793.560, 110.447], ["M9", 815.160, 110.447], ["M9", 825.960, 110.447], ["M9", 847.560, 110.447], ["M9", 869.160, 110.447], ["M9", 890.760, 110.447], ["M9", 5.160, 130.528], ["M9", 26.760, 130.528], ["M9", 48.360, 130.528], ["M9", 69.960, 130.528], ["M9", 91.560, 130.528], ["M9", 113.160, 130.528], ["M9", 134.760, 130.528], ["M9", 145.560, 130.528], ["M9", 167.160, 130.528], ["M9", 188.760, 130.528], ["M9", 210.360, 130.528], ["M9", 231.960, 130.528], ["M9", 253.560, 130.528], ["M9", 275.160, 130.528], ["M9", 285.960, 130.528], ["M9", 307.560, 130.528], ["M9", 329.160, 130.528], ["M9", 350.760, 130.528], ["M9", 372.360, 130.528], ["M9", 393.960, 130.528], ["M9", 404.760, 130.528], ["M9", 426.360, 130.528], ["M9", 447.960, 130.528], ["M9", 469.560, 130.528], ["M9", 491.160, 130.528], ["M9", 512.760, 130.528], ["M9", 534.360, 130.528], ["M9", 545.160, 130.528], ["M9", 566.760, 130.528], ["M9", 588.360, 130.528], ["M9", 609.960, 130.528], ["M9", 631.560, 130.528], ["M9", 653.160, 130.528], ["M9", 674.760, 130.528], ["M9", 685.560, 130.528], ["M9", 707.160, 130.528], ["M9", 728.760, 130.528], ["M9", 750.360, 130.528], ["M9", 771.960, 130.528], ["M9", 793.560, 130.528], ["M9", 815.160, 130.528], ["M9", 825.960, 130.528], ["M9", 847.560, 130.528], ["M9", 869.160, 130.528], ["M9", 890.760, 130.528], ["M9", 5.160, 150.609], ["M9", 26.760, 150.609], ["M9", 48.360, 150.609], ["M9", 69.960, 150.609], ["M9", 91.560, 150.609], ["M9", 113.160, 150.609], ["M9", 134.760, 150.609], ["M9", 145.560, 150.609], ["M9", 167.160, 150.609], ["M9", 188.760, 150.609], ["M9", 210.360, 150.609], ["M9", 231.960, 150.609], ["M9", 253.560, 150.609], ["M9", 275.160, 150.609], ["M9", 285.960, 150.609], ["M9", 307.560, 150.609], ["M9", 329.160, 150.609], ["M9", 350.760, 150.609], ["M9", 372.360, 150.609], ["M9", 393.960, 150.609], ["M9", 404.760, 150.609], ["M9", 426.360, 150.609], ["M9", 447.960, 150.609], ["M9", 469.560, 150.609], ["M9", 491.160, 150.609], ["M9", 512.760, 150.609], ["M9", 534.360, 150.609], ["M9", 545.160, 150.609], ["M9", 566.760, 150.609], ["M9", 588.360, 150.609], ["M9", 609.960, 150.609], ["M9", 631.560, 150.609], ["M9", 653.160, 150.609], ["M9", 674.760, 150.609], ["M9", 685.560, 150.609], ["M9", 707.160, 150.609], ["M9", 728.760, 150.609], ["M9", 750.360, 150.609], ["M9", 771.960, 150.609], ["M9", 793.560, 150.609], ["M9", 815.160, 150.609], ["M9", 825.960, 150.609], ["M9", 847.560, 150.609], ["M9", 869.160, 150.609], ["M9", 890.760, 150.609]]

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
reason = "the requester holds reg_req until it samples reg_ack and then drives it low for a cycle, so the next access enters PENDING four reg_clk edges after the edge that raised reg_ack, and PENDING first reads the core side's busy and done as sampled at the third of them (15 ns later at 200 MHz); the core side drops both within four clk cycles (4.4 ns at 900 MHz) of request falling. A register port reset holds the core side in reset until after the front end leaves it, so both are low then too"
