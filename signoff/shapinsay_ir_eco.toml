# Shapinsay-FGX sign-off of the IR ECO (release 1.2): metal-only supply reinforcement on the base
# design's routed, filled database, made by eco/ir_eco.tcl
include = ["signoff/shapinsay.limits.toml", "signoff/shapinsay.common.toml"]

# The base design's build folder, or another with -D results=...
[vars]
results = "build/shapinsay"

[files]
synth = "$results/synth/1_2_yosys.v"
odb = "$results/ir_eco/final/6_final.odb"
gds = "$results/ir_eco/final/6_final.gds"

# The ECO changes supply metal on TopMetal1, TopVia2 and TopMetal2 and nothing else: every cell,
# connection, clock tree cell, port, pin shape, place and the die and core stay as the base design
# has them. The check holds each layer that it lists to the start's wires, vias and fill, so the
# list is every routing and cut layer below TopMetal1, and the three layers that the ECO changes
# are exactly the ones left out.
[frozen]
start = "$results/final/6_final.odb"
keep = ["netlist", "clock_tree", "ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1"]

# The ECO's targets: the worst static drop at least 10% below the base's 6.116 mV (VSS, 0.5097%),
# measured by this check with the five bonded pads of each rail as sources. The figure is the
# worse rail's; the VDD rail's own target (4.86 mV in the base, so at most 4.37 mV) is read from
# the check's drop/VDD item. The IR map's targets per rail, 5.4 mV on VDD and 6.9 mV on VSS at 1.25
# times the workload's power, are held by the own IR map (IR_MAP_GOALS in make signoff).
[[goal]]
figure = "ir_drop_mv"
max = 5.50
