# Repair after the clock tree

# Read the constraints again so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Join the SRAM clock pins
source [file join [file dirname [info script]] sram_clock.tcl]
sram_clock_join

# Hold the tree to the fanout limit and the register clock pins to 0.13 ns of slew
# The clock slew limit is 150 ps at the typical corner, about 0.175 ns at the slow one here, and
# routing added up to 0.08 ns on the leaf nets of run D of 2026-12-20.
source [file join [file dirname [info script]] clock_repair.tcl]
estimate_parasitics -placement
set split [clock_split_fanout cts]
set fed [clock_buffer_slow_pins 0.13 cts]
puts "clock_repair: $split buffers for fanout, $fed for slew"

# Repair setup and hold with the tree's latencies, then legalize
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
