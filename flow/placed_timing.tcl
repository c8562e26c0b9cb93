# Placed timing at the slow corner

set results $::env(FLOW_RESULTS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Load the slow corner and a placed database
# The last placed database is the one after repair on global-route wires (5_1_grt.odb), with
# the built tree, so the constraints are read with clock_tree_built. Before the tree the
# legalized database is timed with ideal clocks.
# The fast corner is read only because the wire RC file sets both corners.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner slow $sram_lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib
read_liberty -corner fast $sram_lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib
set placed_db $::env(PLACED_DB)
read_db $results/$placed_db
set ::clock_tree_built [expr {$placed_db ne "3_place.odb"}]
puts "Timing $placed_db, clock tree built: $::clock_tree_built"
read_sdc constraints/func.sdc

# Estimate wires from placement with the flow's wire RC, at the slow corner
source flow/set_rc.tcl
estimate_parasitics -placement

# Summarize setup
report_tns
report_wns

# Show the worst paths
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3

# Report every SRAM read path, worst per macro
foreach macro [get_cells -hierarchical *u_macro] {
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    puts "SRAM read path from [get_full_name $macro]"
    report_checks -path_delay max -through $outputs -format end -digits 3
}
