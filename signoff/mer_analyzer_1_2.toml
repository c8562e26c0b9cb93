# MER analyzer: release 1.2, the change in metal on release 1.1's database
include = ["signoff/mer_analyzer.limits.toml", "signoff/mer_analyzer.power.toml", "signoff/mer_analyzer.common.toml"]
name = "mer_analyzer-1.2"

# The patched copy's RTL, model, testbench and cases (make build/release_1_2_design.json)
design = "build/release_1_2_design.json"

[vars]
results = "build/flow/results/ihp-sg13g2/mer_analyzer/metal_1_2"

# The resynthesized RTL of the change, which the rewired database must equal
[files]
synth = "build/release_1_2/build/flow/results/ihp-sg13g2/mer_analyzer/base/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Release 1.1's database is the start: every cell in its place, the pins, the outline and the
# clock tree as they were, and the grid's layers untouched. The change's new wires lie on Metal1
# to Metal3, but the nets that it routes again lose their old Via3 to Metal5 shapes (trial T:
# five nets), so only TopVia1 and TopMetal1 are held.
[frozen]
start = "build/flow/results/ihp-sg13g2/mer_analyzer/eco/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]
reason = "A metal-only change on release 1.1's base layers: spare cells are rewired and the changed nets routed again on Metal1 to Metal3, while every other net keeps its wires."

# No cell added, removed, resized or moved, and no net routed again beyond those the change names:
# its 29 nets (23 changed, 6 tie nets) and the 2 held neighbours that its routing released on
# release 1.1's database (metal_1_2_spares.json, "released")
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

[[goal]]
figure = "nets_rerouted"
max = 31
