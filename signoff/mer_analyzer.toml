# MER analyzer: the ECO database of the current layout
include = ["signoff/mer_analyzer.limits.toml", "signoff/mer_analyzer.power.toml", "signoff/mer_analyzer.common.toml"]
design = "design.json"

[vars]
results = "build/flow/results/ihp-sg13g2/mer_analyzer/eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# A core reset that moves an APB handshake register while apb_clk is high
[[fault]]
patch = "tests/faults/core_reset_in_apb_high_phase.patch"
fails = "bench:run/test=core_reset"
