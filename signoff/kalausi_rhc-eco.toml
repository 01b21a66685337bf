include = ["signoff/kalausi_rhc.limits.toml", "signoff/kalausi_rhc.common.toml"]

# The supply ECO of release 1.1 on the routed top of release 1.0. The synthesized netlist
# is the release's, since the ECO changes no cell or connection.
[files]
synth = "build/kalausi_rhc/1_synth.v"
odb = "build/kalausi_rhc_eco/6_final.odb"
gds = "build/kalausi_rhc_eco/6_final.gds"

[frozen]
start = "build/kalausi_rhc/6_final.odb"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "metal-only ECO: supply straps and bars on M7 and M8 with their vias, and the signal wires that they displace routed again"

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Sign-off counts the two supply nets, whose special wiring the ECO extends, among the
# rerouted nets.
[[goal]]
figure = "nets_rerouted"
