# Repair after the clock tree

# Read the constraints again so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Hold the tree to the fanout limit and the register clock pins to a slew bar on the estimate
# The post-route ECO fails on a register clock pin over 0.165 ns at the slow corner on the
# extracted wire. Over the 1,052 clock nets of release 1.0, routing added at most 0.079 ns to
# this estimate (on a leaf whose buffer stands 520 um from its flops), so the bar is 0.085 ns.
set clock_tree_slew_bar 0.085
source [file join [file dirname [info script]] clock_repair.tcl]
estimate_parasitics -placement
set split [clock_split_fanout cts]
set fed [clock_buffer_slow_pins $clock_tree_slew_bar cts]
puts "clock_repair: $split buffers for fanout, $fed for slew"

# Bring the port registers within the bar of their mean arrival
# Run on R27's tree (4_1_cts.odb), a bar of 0.30 ns on the estimate moved 15 sc_input registers
# from 0.443 to 0.231 ns after the mean; routing then added about 0.08 ns against the mean there.
source [file join [file dirname [info script]] port_clock.tcl]
estimate_parasitics -placement
set moved [port_clock_balance 0.30 0.20 cts]
puts "port_clock: $moved buffers for port registers"

# Join the SRAM clock pins
# The fanout split, the slew feed and the port step above move the capture flops' clocks, so
# the SRAMs join the tree after them. Joined before them on R31's tree, the map SRAM's lead
# went from 0.336 to 0.580 ns and two coefficient banks' to 0.50 and 0.53 ns by the stage's end.
estimate_parasitics -placement
source [file join [file dirname [info script]] sram_clock.tcl]
sram_clock_join

# Repair setup and hold with the tree's latencies, then legalize
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Feed the register clock pins again where repair has moved or resized cells
# On the first release 1.1 trial a leaf fed at 0.120 ns read 0.129 ns after repair.
estimate_parasitics -placement
set fed [clock_buffer_slow_pins $clock_tree_slew_bar cts_final]
puts "clock_repair: $fed more for slew after repair"
if {$fed} {
    detailed_placement
    check_placement -verbose
}
