# Shapinsay-FGX sign-off of the base design
include = ["signoff/shapinsay.limits.toml", "signoff/shapinsay.common.toml"]

# The flow's results, or another build folder with -D results=...
[vars]
results = "build/shapinsay"

[files]
synth = "$results/synth/1_2_yosys.v"
odb = "$results/final/6_final.odb"
gds = "$results/final/6_final.gds"

# Release 2.3 targets of the specification
[[goal]]
figure = "clock_power_mw"
max = 10.0

[[goal]]
figure = "power_mw"
max = 131.0

[[goal]]
figure = "ir_drop_mv"
max = 4.65

[[goal]]
figure = "clock_slew_ps"
max = 120

[[goal]]
figure = "setup_slack_ns"
min = 0.30

[[goal]]
figure = "hold_slack_ns"
min = 0.05

# Run the kit's extra rules (sg13g2_maximal.drc) on every run
[decks]
extra_rules = true
