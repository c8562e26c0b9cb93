# Global routing preparation

# Signal layers for the router
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve more of Metal2 and Metal3 for pin access, which keeps detailed routing short
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Put a diode beside every SRAM input
# The SRAM abstracts carry no antenna gate area, so the router's antenna repair cannot see the
# gates behind their input pins, while the layout's rule deck can.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
set protected [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[dict exists $protected [$net getName]]} continue
        dict set protected [$net getName] 1

        # Skip pins held by tie cells, whose nets are short and have no gate to charge
        set tied 0
        foreach other [$net getITerms] {
            if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tied 1 }
        }
        if {$tied} continue

        set diode [odb::dbInst_create $block $diode_master "sram_diode_$diode_count"]
        set box [$iterm getBBox]
        $diode setLocation [$box xMin] [$box yMin]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr diode_count
    }
}
puts "Placed $diode_count diodes at SRAM inputs"
global_connect
detailed_placement
check_placement -verbose

# Repair slew, capacitance, setup and hold on a first global route
# The placement estimate misses the detours of the routed wires: on a routed trial the SRAM
# data inputs broke their 0.6 ns slew limit, hold on scan paths missed by up to 0.4 ns at
# sign-off after a margin of 0.03 ns at the clock tree, and setup lost 0.5 to 1.8 ns from the
# tree to sign-off. The flow's own global route follows from scratch.
# The routed wires still came out longer than these estimates: weak gates left on long nets
# (a22oi_1 into 0.22 pF, 2.8 ns of slew) cost the equalizer and the register file's read data
# 0.6 and 1.1 ns between global route and the final report. Slew and capacitance are therefore
# repaired with 30% to spare, and setup with 0.2 ns.
global_route -congestion_iterations 30
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 30 -verbose
repair_timing -setup -setup_margin 0.2 -verbose
# Setup repair strings rebuffer cells in series, each driving only the next (rebuffer_chains.tcl):
# on run R11 of 2026-12-21 it left chains of 31, 22, 20, 5 and 3 here, and the worst path that
# sign-off read after the ECO's second round of run R16 of 2026-12-22 ran through the chain of 22
# (2.4 ns). Each chain of three or more is shortened to its first buffer, and setup is repaired
# again by sizing and pin swaps alone, which string no buffers. On R11's database, routed
# globally again, that took setup from -0.614 to -0.351 ns, and -0.290 ns after the repair;
# taking the whole chains out instead read -1.332 ns (probes of 2026-12-22, record
# 2026-12-22-release-1.1-rounds).
source [file join [file dirname [info script]] rebuffer_chains.tcl]
# The chains are removed on placement parasitics and the design is then routed globally again:
# removed under global-route parasitics, they left a net's global route in pieces, and the
# resizer's own parasitics update stopped the stage (GRT-0267 on net14147 of the estimator, run
# R33).
estimate_parasitics -placement
set shortened [shorten_rebuffer_chains 3 global_route rsz]
if {$shortened} {
    global_route -congestion_iterations 30
}
estimate_parasitics -global_routing
if {$shortened} {
    repair_timing -setup -setup_margin 0.2 -skip_buffering -verbose
    puts "global_route: [llength [rebuffer_chains 3]] rebuffer chains after the second setup repair"
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
