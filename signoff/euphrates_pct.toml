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
sources.VDD = [["M9", 7.960, 10.176], ["M9", 29.560, 10.176], ["M9", 51.160, 10.176], ["M9", 72.760, 10.176], ["M9", 94.360, 10.176], ["M9", 105.160, 10.176], ["M9", 126.760, 10.176], ["M9", 148.360, 10.176], ["M9", 169.960, 10.176], ["M9", 191.560, 10.176], ["M9", 213.160, 10.176], ["M9", 234.760, 10.176], ["M9", 245.560, 10.176], ["M9", 267.160, 10.176], ["M9", 288.760, 10.176], ["M9", 310.360, 10.176], ["M9", 331.960, 10.176], ["M9", 353.560, 10.176], ["M9", 375.160, 10.176], ["M9", 385.960, 10.176], ["M9", 407.560, 10.176], ["M9", 429.160, 10.176], ["M9", 450.760, 10.176], ["M9", 472.360, 10.176], ["M9", 493.960, 10.176], ["M9", 504.760, 10.176], ["M9", 526.360, 10.176], ["M9", 547.960, 10.176], ["M9", 569.560, 10.176], ["M9", 591.160, 10.176], ["M9", 612.760, 10.176], ["M9", 634.360, 10.176], ["M9", 645.160, 10.176], ["M9", 666.760, 10.176], ["M9", 688.360, 10.176], ["M9", 709.960, 10.176], ["M9", 731.560, 10.176], ["M9", 753.160, 10.176], ["M9", 774.760, 10.176], ["M9", 785.560, 10.176], ["M9", 807.160, 10.176], ["M9", 828.760, 10.176], ["M9", 850.360, 10.176], ["M9", 871.960, 10.176], ["M9", 893.560, 10.176], ["M9", 7.960, 30.527], ["M9", 29.560, 30.527], ["M9", 51.160, 30.527], ["M9", 72.760, 30.527], ["M9", 94.360, 30.527], ["M9", 105.160, 30.527], ["M9", 126.760, 30.527], ["M9", 148.360, 30.527], ["M9", 169.960, 30.527], ["M9", 191.560, 30.527], ["M9", 213.160, 30.527], ["M9", 234.760, 30.527], ["M9", 245.560, 30.527], ["M9", 267.160, 30.527], ["M9", 288.760, 30.527], ["M9", 310.360, 30.527], ["M9", 331.960, 30.527], ["M9", 353.560, 30.527], ["M9", 375.160, 30.527], ["M9", 385.960, 30.527], ["M9", 407.560, 30.527], ["M9", 429.160, 30.527], ["M9", 450.760, 30.527], ["M9", 472.360, 30.527], ["M9", 493.960, 30.527], ["M9", 504.760, 30.527], ["M9", 526.360, 30.527], ["M9", 547.960, 30.527], ["M9", 569.560, 30.527], ["M9", 591.160, 30.527], ["M9", 612.760, 30.527], ["M9", 634.360, 30.527], ["M9", 645.160, 30.527], ["M9", 666.760, 30.527], ["M9", 688.360, 30.527], ["M9", 709.960, 30.527], ["M9", 731.560, 30.527], ["M9", 753.160, 30.527], ["M9", 774.760, 30.527], ["M9", 785.560, 30.527], ["M9", 807.160, 30.527], ["M9", 828.760, 30.527], ["M9", 850.360, 30.527], ["M9", 871.960, 30.527], ["M9", 893.560, 30.527], ["M9", 7.960, 50.878], ["M9", 29.560, 50.878], ["M9", 51.160, 50.878], ["M9", 72.760, 50.878], ["M9", 94.360, 50.878], ["M9", 105.160, 50.878], ["M9", 126.760, 50.878], ["M9", 148.360, 50.878], ["M9", 169.960, 50.878], ["M9", 191.560, 50.878], ["M9", 213.160, 50.878], ["M9", 234.760, 50.878], ["M9", 245.560, 50.878], ["M9", 267.160, 50.878], ["M9", 288.760, 50.878], ["M9", 310.360, 50.878], ["M9", 331.960, 50.878], ["M9", 353.560, 50.878], ["M9", 375.160, 50.878], ["M9", 385.960, 50.878], ["M9", 407.560, 50.878], ["M9", 429.160, 50.878], ["M9", 450.760, 50.878], ["M9", 472.360, 50.878], ["M9", 493.960, 50.878], ["M9", 504.760, 50.878], ["M9", 526.360, 50.878], ["M9", 547.960, 50.878], ["M9", 569.560, 50.878], ["M9", 591.160, 50.878], ["M9", 612.760, 50.878], ["M9", 634.360, 50.878], ["M9", 645.160, 50.878], ["M9", 666.760, 50.878], ["M9", 688.360, 50.878], ["M9", 709.960, 50.878], ["M9", 731.560, 50.878], ["M9", 753.160, 50.878], ["M9", 774.760, 50.878], ["M9", 785.560, 50.878], ["M9", 807.160, 50.878], ["M9", 828.760, 50.878], ["M9", 850.360, 50.878], ["M9", 871.960, 50.878], ["M9", 893.560, 50.878], ["M9", 7.960, 71.229], ["M9", 29.560, 71.229], ["M9", 51.160, 71.229], ["M9", 72.760, 71.229], ["M9", 94.360, 71.229], ["M9", 105.160, 71.229], ["M9", 126.760, 71.229], ["M9", 148.360, 71.229], ["M9", 169.960, 71.229], ["M9", 191.560, 71.229], ["M9", 213.160, 71.229], ["M9", 234.760, 71.229], ["M9", 245.560, 71.229], ["M9", 267.160, 71.229], ["M9", 288.760, 71.229], ["M9", 310.360, 71.229], ["M9", 331.960, 71.229], ["M9", 353.560, 71.229], ["M9", 375.160, 71.229], ["M9", 385.960, 71.229], ["M9", 407.560, 71.229], ["M9", 429.160, 71.229], ["M9", 450.760, 71.229], ["M9", 472.360, 71.229], ["M9", 493.960, 71.229], ["M9", 504.760, 71.229], ["M9", 526.360, 71.229], ["M9", 547.960, 71.229], ["M9", 569.560, 71.229], ["M9", 591.160, 71.229], ["M9", 612.760, 71.229], ["M9", 634.360, 71.229], ["M9", 645.160, 71.229], ["M9", 666.760, 71.229], ["M9", 688.360, 71.229], ["M9", 709.960, 71.229], ["M9", 731.560, 71.229], ["M9", 753.160, 71.229], ["M9", 774.760, 71.229], ["M9", 785.560, 71.229], ["M9", 807.160, 71.229], ["M9", 828.760, 71.229], ["M9", 850.360, 71.229], ["M9", 871.960, 71.229], ["M9", 893.560, 71.229], ["M9", 7.960, 91.581], ["M9", 29.560, 91.581], ["M9", 51.160, 91.581], ["M9", 72.760, 91.581], ["M9", 94.360, 91.581], ["M9", 105.160, 91.581], ["M9", 126.760, 91.581], ["M9", 148.360, 91.581], ["M9", 169.960, 91.581], ["M9", 191.560, 91.581], ["M9", 213.160, 91.581], ["M9", 234.760, 91.581], ["M9", 245.560, 91.581], ["M9", 267.160, 91.581], ["M9", 288.760, 91.581], ["M9", 310.360, 91.581], ["M9", 331.960, 91.581], ["M9", 353.560, 91.581], ["M9", 375.160, 91.581], ["M9", 385.960, 91.581], ["M9", 407.560, 91.581], ["M9", 429.160, 91.581], ["M9", 450.760, 91.581], ["M9", 472.360, 91.581], ["M9", 493.960, 91.581], ["M9", 504.760, 91.581], ["M9", 526.360, 91.581], ["M9", 547.960, 91.581], ["M9", 569.560, 91.581], ["M9", 591.160, 91.581], ["M9", 612.760, 91.581], ["M9", 634.360, 91.581], ["M9", 645.160, 91.581], ["M9", 666.760, 91.581], ["M9", 688.360, 91.581], ["M9", 709.960, 91.581], ["M9", 731.560, 91.581], ["M9", 753.160, 91.581], ["M9", 774.760, 91.581], ["M9", 785.560, 91.581], ["M9", 807.160, 91.581], ["M9", 828.760, 91.581], ["M9", 850.360, 91.581], ["M9", 871.960, 91.581], ["M9", 893.560, 91.581], ["M9", 7.960, 111.932], ["M9", 29.560, 111.932], ["M9", 51.160, 111.932], ["M9", 72.760, 111.932], ["M9", 94.360, 111.932], ["M9", 105.160, 111.932], ["M9", 126.760, 111.932], ["M9", 148.360, 111.932], ["M9", 169.960, 111.932], ["M9", 191.560, 111.932], ["M9", 213.160, 111.932], ["M9", 234.760, 111.932], ["M9", 245.560, 111.932], ["M9", 267.160, 111.932], ["M9", 288.760, 111.932], ["M9", 310.360, 111.932], ["M9", 331.960, 111.932], ["M9", 353.560, 111.932], ["M9", 375.160, 111.932], ["M9", 385.960, 111.932], ["M9", 407.560, 111.932], ["M9", 429.160, 111.932], ["M9", 450.760, 111.932], ["M9", 472.360, 111.932], ["M9", 493.960, 111.932], ["M9", 504.760, 111.932], ["M9", 526.360, 111.932], ["M9", 547.960, 111.932], ["M9", 569.560, 111.932], ["M9", 591.160, 111.932], ["M9", 612.760, 111.932], ["M9", 634.360, 111.932], ["M9", 645.160, 111.932], ["M9", 666.760, 111.932], ["M9", 688.360, 111.932], ["M9", 709.960, 111.932], ["M9", 731.560, 111.932], ["M9", 753.160, 111.932], ["M9", 774.760, 111.932], ["M9", 785.560, 111.932], ["M9", 807.160, 111.932], ["M9", 828.760, 111.932], ["M9", 850.360, 111.932], ["M9", 871.960, 111.932], ["M9", 893.560, 111.932], ["M9", 7.960, 132.283], ["M9", 29.560, 132.283], ["M9", 51.160, 132.283], ["M9", 72.760, 132.283], ["M9", 94.360, 132.283], ["M9", 105.160, 132.283], ["M9", 126.760, 132.283], ["M9", 148.360, 132.283], ["M9", 169.960, 132.283], ["M9", 191.560, 132.283], ["M9", 213.160, 132.283], ["M9", 234.760, 132.283], ["M9", 245.560, 132.283], ["M9", 267.160, 132.283], ["M9", 288.760, 132.283], ["M9", 310.360, 132.283], ["M9", 331.960, 132.283], ["M9", 353.560, 132.283], ["M9", 375.160, 132.283], ["M9", 385.960, 132.283], ["M9", 407.560, 132.283], ["M9", 429.160, 132.283], ["M9", 450.760, 132.283], ["M9", 472.360, 132.283], ["M9", 493.960, 132.283], ["M9", 504.760, 132.283], ["M9", 526.360, 132.283], ["M9", 547.960, 132.283], ["M9", 569.560, 132.283], ["M9", 591.160, 132.283], ["M9", 612.760, 132.283], ["M9", 634.360, 132.283], ["M9", 645.160, 132.283], ["M9", 666.760, 132.283], ["M9", 688.360, 132.283], ["M9", 709.960, 132.283], ["M9", 731.560, 132.283], ["M9", 753.160, 132.283], ["M9", 774.760, 132.283], ["M9", 785.560, 132.283], ["M9", 807.160, 132.283], ["M9", 828.760, 132.283], ["M9", 850.360, 132.283], ["M9", 871.960, 132.283], ["M9", 893.560, 132.283], ["M9", 7.960, 152.634], ["M9", 29.560, 152.634], ["M9", 51.160, 152.634], ["M9", 72.760, 152.634], ["M9", 94.360, 152.634], ["M9", 105.160, 152.634], ["M9", 126.760, 152.634], ["M9", 148.360, 152.634], ["M9", 169.960, 152.634], ["M9", 191.560, 152.634], ["M9", 213.160, 152.634], ["M9", 234.760, 152.634], ["M9", 245.560, 152.634], ["M9", 267.160, 152.634], ["M9", 288.760, 152.634], ["M9", 310.360, 152.634], ["M9", 331.960, 152.634], ["M9", 353.560, 152.634], ["M9", 375.160, 152.634], ["M9", 385.960, 152.634], ["M9", 407.560, 152.634], ["M9", 429.160, 152.634], ["M9", 450.760, 152.634], ["M9", 472.360, 152.634], ["M9", 493.960, 152.634], ["M9", 504.760, 152.634], ["M9", 526.360, 152.634], ["M9", 547.960, 152.634], ["M9", 569.560, 152.634], ["M9", 591.160, 152.634], ["M9", 612.760, 152.634], ["M9", 634.360, 152.634], ["M9", 645.160, 152.634], ["M9", 666.760, 152.634], ["M9", 688.360, 152.634], ["M9", 709.960, 152.634], ["M9", 731.560, 152.634], ["M9", 753.160, 152.634], ["M9", 774.760, 152.634], ["M9", 785.560, 152.634], ["M9", 807.160, 152.634], ["M9", 828.760, 152.634], ["M9", 850.360, 152.634], ["M9", 871.960, 152.634], ["M9", 893.560, 152.634]]
sources.VSS = [["M9", 5.160, 10.176], ["M9", 26.760, 10.176], ["M9", 48.360, 10.176], ["M9", 69.960, 10.176], ["M9", 91.560, 10.176], ["M9", 113.160, 10.176], ["M9", 134.760, 10.176], ["M9", 145.560, 10.176], ["M9", 167.160, 10.176], ["M9", 188.760, 10.176], ["M9", 210.360, 10.176], ["M9", 231.960, 10.176], ["M9", 253.560, 10.176], ["M9", 275.160, 10.176], ["M9", 285.960, 10.176], ["M9", 307.560, 10.176], ["M9", 329.160, 10.176], ["M9", 350.760, 10.176], ["M9", 372.360, 10.176], ["M9", 393.960, 10.176], ["M9", 404.760, 10.176], ["M9", 426.360, 10.176], ["M9", 447.960, 10.176], ["M9", 469.560, 10.176], ["M9", 491.160, 10.176], ["M9", 512.760, 10.176], ["M9", 534.360, 10.176], ["M9", 545.160, 10.176], ["M9", 566.760, 10.176], ["M9", 588.360, 10.176], ["M9", 609.960, 10.176], ["M9", 631.560, 10.176], ["M9", 653.160, 10.176], ["M9", 674.760, 10.176], ["M9", 685.560, 10.176], ["M9", 707.160, 10.176], ["M9", 728.760, 10.176], ["M9", 750.360, 10.176], ["M9", 771.960, 10.176], ["M9", 793.560, 10.176], ["M9", 815.160, 10.176], ["M9", 825.960, 10.176], ["M9", 847.560, 10.176], ["M9", 869.160, 10.176], ["M9", 890.760, 10.176], ["M9", 5.160, 30.527], ["M9", 26.760, 30.527], ["M9", 48.360, 30.527], ["M9", 69.960, 30.527], ["M9", 91.560, 30.527], ["M9", 113.160, 30.527], ["M9", 134.760, 30.527], ["M9", 145.560, 30.527], ["M9", 167.160, 30.527], ["M9", 188.760, 30.527], ["M9", 210.360, 30.527], ["M9", 231.960, 30.527], ["M9", 253.560, 30.527], ["M9", 275.160, 30.527], ["M9", 285.960, 30.527], ["M9", 307.560, 30.527], ["M9", 329.160, 30.527], ["M9", 350.760, 30.527], ["M9", 372.360, 30.527], ["M9", 393.960, 30.527], ["M9", 404.760, 30.527], ["M9", 426.360, 30.527], ["M9", 447.960, 30.527], ["M9", 469.560, 30.527], ["M9", 491.160, 30.527], ["M9", 512.760, 30.527], ["M9", 534.360, 30.527], ["M9", 545.160, 30.527], ["M9", 566.760, 30.527], ["M9", 588.360, 30.527], ["M9", 609.960, 30.527], ["M9", 631.560, 30.527], ["M9", 653.160, 30.527], ["M9", 674.760, 30.527], ["M9", 685.560, 30.527], ["M9", 707.160, 30.527], ["M9", 728.760, 30.527], ["M9", 750.360, 30.527], ["M9", 771.960, 30.527], ["M9", 793.560, 30.527], ["M9", 815.160, 30.527], ["M9", 825.960, 30.527], ["M9", 847.560, 30.527], ["M9", 869.160, 30.527], ["M9", 890.760, 30.527], ["M9", 5.160, 50.878], ["M9", 26.760, 50.878], ["M9", 48.360, 50.878], ["M9", 69.960, 50.878], ["M9", 91.560, 50.878], ["M9", 113.160, 50.878], ["M9", 134.760, 50.878], ["M9", 145.560, 50.878], ["M9", 167.160, 50.878], ["M9", 188.760, 50.878], ["M9", 210.360, 50.878], ["M9", 231.960, 50.878], ["M9", 253.560, 50.878], ["M9", 275.160, 50.878], ["M9", 285.960, 50.878], ["M9", 307.560, 50.878], ["M9", 329.160, 50.878], ["M9", 350.760, 50.878], ["M9", 372.360, 50.878], ["M9", 393.960, 50.878], ["M9", 404.760, 50.878], ["M9", 426.360, 50.878], ["M9", 447.960, 50.878], ["M9", 469.560, 50.878], ["M9", 491.160, 50.878], ["M9", 512.760, 50.878], ["M9", 534.360, 50.878], ["M9", 545.160, 50.878], ["M9", 566.760, 50.878], ["M9", 588.360, 50.878], ["M9", 609.960, 50.878], ["M9", 631.560, 50.878], ["M9", 653.160, 50.878], ["M9", 674.760, 50.878], ["M9", 685.560, 50.878], ["M9", 707.160, 50.878], ["M9", 728.760, 50.878], ["M9", 750.360, 50.878], ["M9", 771.960, 50.878], ["M9", 793.560, 50.878], ["M9", 815.160, 50.878], ["M9", 825.960, 50.878], ["M9", 847.560, 50.878], ["M9", 869.160, 50.878], ["M9", 890.760, 50.878], ["M9", 5.160, 71.229], ["M9", 26.760, 71.229], ["M9", 48.360, 71.229], ["M9", 69.960, 71.229], ["M9", 91.560, 71.229], ["M9", 113.160, 71.229], ["M9", 134.760, 71.229], ["M9", 145.560, 71.229], ["M9", 167.160, 71.229], ["M9", 188.760, 71.229], ["M9", 210.360, 71.229], ["M9", 231.960, 71.229], ["M9", 253.560, 71.229], ["M9", 275.160, 71.229], ["M9", 285.960, 71.229], ["M9", 307.560, 71.229], ["M9", 329.160, 71.229], ["M9", 350.760, 71.229], ["M9", 372.360, 71.229], ["M9", 393.960, 71.229], ["M9", 404.760, 71.229], ["M9", 426.360, 71.229], ["M9", 447.960, 71.229], ["M9", 469.560, 71.229], ["M9", 491.160, 71.229], ["M9", 512.760, 71.229], ["M9", 534.360, 71.229], ["M9", 545.160, 71.229], ["M9", 566.760, 71.229], ["M9", 588.360, 71.229], ["M9", 609.960, 71.229], ["M9", 631.560, 71.229], ["M9", 653.160, 71.229], ["M9", 674.760, 71.229], ["M9", 685.560, 71.229], ["M9", 707.160, 71.229], ["M9", 728.760, 71.229], ["M9", 750.360, 71.229], ["M9", 771.960, 71.229], ["M9", 793.560, 71.229], ["M9", 815.160, 71.229], ["M9", 825.960, 71.229], ["M9", 847.560, 71.229], ["M9", 869.160, 71.229], ["M9", 890.760, 71.229], ["M9", 5.160, 91.581], ["M9", 26.760, 91.581], ["M9", 48.360, 91.581], ["M9", 69.960, 91.581], ["M9", 91.560, 91.581], ["M9", 113.160, 91.581], ["M9", 134.760, 91.581], ["M9", 145.560, 91.581], ["M9", 167.160, 91.581], ["M9", 188.760, 91.581], ["M9", 210.360, 91.581], ["M9", 231.960, 91.581], ["M9", 253.560, 91.581], ["M9", 275.160, 91.581], ["M9", 285.960, 91.581], ["M9", 307.560, 91.581], ["M9", 329.160, 91.581], ["M9", 350.760, 91.581], ["M9", 372.360, 91.581], ["M9", 393.960, 91.581], ["M9", 404.760, 91.581], ["M9", 426.360, 91.581], ["M9", 447.960, 91.581], ["M9", 469.560, 91.581], ["M9", 491.160, 91.581], ["M9", 512.760, 91.581], ["M9", 534.360, 91.581], ["M9", 545.160, 91.581], ["M9", 566.760, 91.581], ["M9", 588.360, 91.581], ["M9", 609.960, 91.581], ["M9", 631.560, 91.581], ["M9", 653.160, 91.581], ["M9", 674.760, 91.581], ["M9", 685.560, 91.581], ["M9", 707.160, 91.581], ["M9", 728.760, 91.581], ["M9", 750.360, 91.581], ["M9", 771.960, 91.581], ["M9", 793.560, 91.581], ["M9", 815.160, 91.581], ["M9", 825.960, 91.581], ["M9", 847.560, 91.581], ["M9", 869.160, 91.581], ["M9", 890.760, 91.581], ["M9", 5.160, 111.932], ["M9", 26.760, 111.932], ["M9", 48.360, 111.932], ["M9", 69.960, 111.932], ["M9", 91.560, 111.932], ["M9", 113.160, 111.932], ["M9", 134.760, 111.932], ["M9", 145.560, 111.932], ["M9", 167.160, 111.932], ["M9", 188.760, 111.932], ["M9", 210.360, 111.932], ["M9", 231.960, 111.932], ["M9", 253.560, 111.932], ["M9", 275.160, 111.932], ["M9", 285.960, 111.932], ["M9", 307.560, 111.932], ["M9", 329.160, 111.932], ["M9", 350.760, 111.932], ["M9", 372.360, 111.932], ["M9", 393.960, 111.932], ["M9", 404.760, 111.932], ["M9", 426.360, 111.932], ["M9", 447.960, 111.932], ["M9", 469.560, 111.932], ["M9", 491.160, 111.932], ["M9", 512.760, 111.932], ["M9", 534.360, 111.932], ["M9", 545.160, 111.932], ["M9", 566.760, 111.932], ["M9", 588.360, 111.932], ["M9", 609.960, 111.932], ["M9", 631.560, 111.932], ["M9", 653.160, 111.932], ["M9", 674.760, 111.932], ["M9", 685.560, 111.932], ["M9", 707.160, 111.932], ["M9", 728.760, 111.932], ["M9", 750.360, 111.932], ["M9", 771.960, 111.932], ["M9", 793.560, 111.932], ["M9", 815.160, 111.932], ["M9", 825.960, 111.932], ["M9", 847.560, 111.932], ["M9", 869.160, 111.932], ["M9", 890.760, 111.932], ["M9", 5.160, 132.283], ["M9", 26.760, 132.283], ["M9", 48.360, 132.283], ["M9", 69.960, 132.283], ["M9", 91.560, 132.283], ["M9", 113.160, 132.283], ["M9", 134.760, 132.283], ["M9", 145.560, 132.283], ["M9", 167.160, 132.283], ["M9", 188.760, 132.283], ["M9", 210.360, 132.283], ["M9", 231.960, 132.283], ["M9", 253.560, 132.283], ["M9", 275.160, 132.283], ["M9", 285.960, 132.283], ["M9", 307.560, 132.283], ["M9", 329.160, 132.283], ["M9", 350.760, 132.283], ["M9", 372.360, 132.283], ["M9", 393.960, 132.283], ["M9", 404.760, 132.283], ["M9", 426.360, 132.283], ["M9", 447.960, 132.283], ["M9", 469.560, 132.283], ["M9", 491.160, 132.283], ["M9", 512.760, 132.283], ["M9", 534.360, 132.283], ["M9", 545.160, 132.283], ["M9", 566.760, 132.283], ["M9", 588.360, 132.283], ["M9", 609.960, 132.283], ["M9", 631.560, 132.283], ["M9", 653.160, 132.283], ["M9", 674.760, 132.283], ["M9", 685.560, 132.283], ["M9", 707.160, 132.283], ["M9", 728.760, 132.283], ["M9", 750.360, 132.283], ["M9", 771.960, 132.283], ["M9", 793.560, 132.283], ["M9", 815.160, 132.283], ["M9", 825.960, 132.283], ["M9", 847.560, 132.283], ["M9", 869.160, 132.283], ["M9", 890.760, 132.283], ["M9", 5.160, 152.634], ["M9", 26.760, 152.634], ["M9", 48.360, 152.634], ["M9", 69.960, 152.634], ["M9", 91.560, 152.634], ["M9", 113.160, 152.634], ["M9", 134.760, 152.634], ["M9", 145.560, 152.634], ["M9", 167.160, 152.634], ["M9", 188.760, 152.634], ["M9", 210.360, 152.634], ["M9", 231.960, 152.634], ["M9", 253.560, 152.634], ["M9", 275.160, 152.634], ["M9", 285.960, 152.634], ["M9", 307.560, 152.634], ["M9", 329.160, 152.634], ["M9", 350.760, 152.634], ["M9", 372.360, 152.634], ["M9", 393.960, 152.634], ["M9", 404.760, 152.634], ["M9", 426.360, 152.634], ["M9", 447.960, 152.634], ["M9", 469.560, 152.634], ["M9", 491.160, 152.634], ["M9", 512.760, 152.634], ["M9", 534.360, 152.634], ["M9", 545.160, 152.634], ["M9", 566.760, 152.634], ["M9", 588.360, 152.634], ["M9", 609.960, 152.634], ["M9", 631.560, 152.634], ["M9", 653.160, 152.634], ["M9", 674.760, 152.634], ["M9", 685.560, 152.634], ["M9", 707.160, 152.634], ["M9", 728.760, 152.634], ["M9", 750.360, 152.634], ["M9", 771.960, 152.634], ["M9", 793.560, 152.634], ["M9", 815.160, 152.634], ["M9", 825.960, 152.634], ["M9", 847.560, 152.634], ["M9", 869.160, 152.634], ["M9", 890.760, 152.634]]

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
reason = "scan flops are swapped in after the floorplan, stitched after global placement and stitched again by clock leaf after the tree"

# Dispatch order at the ports: lookups queued behind a waiting lookup, each with an older
# acknowledgment of its destination that waits for a credit
[[extra_bench]]
top = "dispatch_order_tb"
files = ["tb/pct_tb_pkg.sv", "tests/dispatch_order_tb.sv"]
plusargs = ["+test=dispatch_order"]

# The second lookup passing an older acknowledgment that waits for a credit, which only
# the dispatch order bench sees. The bench check runs the locked bench alone, so the fault
# is held to the bench's own make step.
[[fault]]
name = "dispatch_second_blocked"
patch = "tests/cases/dispatch_second_blocked.patch"
command = "make sim-order THREADS=4"
says = "FAIL dispatch_order"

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
committed = "doc/pin_order.csv"
built = "build/views/base/pin_order.csv"
