# SRAM clock lead on the final database
# Usage: openroad -exit -no_init -no_splash scripts/sram_clock_lead.tcl  (env LEAD_ODB, LEAD_SPEF)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Load the slow corner with extracted wires
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(LEAD_ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(LEAD_SPEF)

source flow/sram_clock.tcl

# Compare each SRAM's clock with its latest capture flop
set misses 0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set latest -1e9
    foreach clock [sram_capture_clock_pins $inst] {
        set latest [expr {max($latest, [sram_arrival $clock])}]
    }
    foreach name $::sram_clock_pins {
        set pin [$inst findITerm $name]
        if {$pin eq "NULL"} continue
        if {[$pin getNet] eq "NULL"} {
            puts "FAIL  [$inst getName]/$name is not connected"
            incr misses
            continue
        }
        set lead [expr {$latest - [sram_arrival $pin]}]
        set verdict [expr {$lead >= $::sram_lead_min && $lead <= $::sram_lead_max ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} { incr misses }
        puts [format "%-5s %-45s lead %6.3f ns (capture at %.3f ns)" $verdict "[$inst getName]/$name" $lead $latest]
        incr count
    }
}
if {$count == 0} {
    puts "FAIL  no SRAM clock pin found"
    exit 1
}
puts "[expr {$count - $misses}] of $count SRAM clock pins lead their capture flops by $::sram_lead_min to $::sram_lead_max ns"
exit [expr {$misses > 0}]
