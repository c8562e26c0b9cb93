# Repair after the clock tree

# Read the constraints again so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Join the SRAM clock pins
source [file join [file dirname [info script]] sram_clock.tcl]
sram_clock_join

# Repair setup and hold with the tree's latencies, then legalize
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
