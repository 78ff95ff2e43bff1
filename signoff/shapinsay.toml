# Shapinsay-FGX sign-off of the base design (release 1.1's layout)
include = ["signoff/shapinsay.limits.toml", "signoff/shapinsay.common.toml"]

# The flow's results, or another build folder with -D results=...
[vars]
results = "build/shapinsay"

[files]
synth = "$results/synth/1_2_yosys.v"
odb = "$results/final/6_final.odb"
gds = "$results/final/6_final.gds"
