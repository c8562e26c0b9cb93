# Post-route ECO on the routed database

# Repairs setup, hold, slew, capacitance and the scan ports' buffers with the sign-off
# parasitics of the routed wires, and fails on a clock tree over its slew or fanout limit. The
# estimates before routing fell short there: run D of 2026-12-20 (1d3021a) read -1.33 ns of
# setup at sign-off, with gates sized for global-route wires left on longer routed ones.
#
# The ECO runs in rounds (flow/eco.mk). Each round reads sign-off's own extraction of the
# database that it starts from (ECO_SPEF_DIR), so its figures equal sign-off's (run D: -1.33
# and -0.18 ns here, -1.332 and -0.179 there). A round that finds every figure within its limit
# and both margins met writes the database unchanged and ends the ECO; any other round repairs,
# routes the changed nets again and leaves the next round to read them back. Run F2 of
# 2026-12-20 ended after one round, and a flop output that the round had rerouted read 308 fF
# at sign-off against 300. Existing cells stay where they are, only new and resized cells are
# placed, and only their nets are routed again. The clock network keeps its cells and its
# wires: no flop, clock gate or clock buffer is resized, and no clock net is routed again. Routing the clock nets again moved the register
# tree 0.15 ns against the other branch of core_clk on the release 1.1 trial, so that sign-off
# read setup -0.098 and hold -0.052 ns where the round had estimated +0.112 and +0.080 (record
# 2026-12-21-release-1.1-trial). The router may still change clock wires nearby while it mends
# violations; the round reports each clock net whose wire changed. Decap stays placed and locked.
source $::env(SCRIPTS_DIR)/load.tcl

# Load the database with an empty SDC and read the flow's SDC alone
# With the routing stage's saved SDC read first, the input delays that both give against other
# reference registers crashed the timer (ORD-2018 on run G's database of 2026-12-20).
set empty_sdc [file join $::env(RESULTS_DIR) eco_empty.sdc]
close [open $empty_sdc w]
load_design 6_final.odb [file tail $empty_sdc]

# The constraints as the post-tree repair reads them: propagated clocks, port budgets from the
# built tree, scan enable free
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

proc read_signoff_parasitics {} {
    foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
        set file [file join $::env(ECO_SPEF_DIR) $name.spef]
        if {![file exists $file]} { error "ECO: sign-off parasitics $file missing" }
        read_spef -corner $corner $file
    }
}
read_signoff_parasitics

# Liberty's limits bind again, since an earlier round's SDC carries the 90% bars set below
set_max_capacitance 1000 [current_design]
set_max_transition 1000 [current_design]

set eco_round $::env(ECO_ROUND)
set status_file [file join $::env(RESULTS_DIR) eco_round_$eco_round.txt]
file delete -force $status_file

proc electrical_violations {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set text [sta::redirect_string_end]
    set count 0
    foreach line [split $text "\n"] {
        if {[string match "*(VIOLATED)*" $line]} { incr count }
    }
    return $count
}
proc eco_report {label} {
    puts "ECO round $::eco_round $label: setup [format %.3f [expr {1e9 * [sta::worst_slack_cmd max]}]] ns,\
          hold [format %.3f [expr {1e9 * [sta::worst_slack_cmd min]}]] ns,\
          TNS [format %.2f [expr {1e9 * [sta::total_negative_slack_cmd max]}]] ns,\
          [electrical_violations] slew, capacitance and fanout violations"
}
eco_report "before"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Settings
# The ECO ends at a round that reads the margins for later metal-only changes on sign-off's
# extraction. It repairs to wider margins, since the nets it routes again come out longer
# than it reads them.
set setup_goal   0.10
set hold_goal    0.05
set setup_margin 0.15
set hold_margin  0.08
set buffer_cell  sg13g2_buf_8
# Clock pins' slew limit is 150 ps at the typical corner; the slow corner reads about 1.17
# times the typical one on this tree (0.247 against 0.212 ns on run D), so its limit here is 0.165 ns
set clock_slew_limit 0.165

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock pins over the slew limit, shared with the clock tree stage
source [file join [file dirname [info script]] clock_repair.tcl]

# Pins over the fanout limit, antenna diodes aside as at sign-off
# The timer counts the diodes that the antenna repair put on a net as loads, and sign-off does
# not, so each pin that the timer reports is counted again without them.
proc fanout_over {limit} {
    sta::redirect_string_begin
    report_check_types -max_fanout -violators
    set text [sta::redirect_string_end]
    set count 0
    foreach line [split $text "\n"] {
        if {![string match "*(VIOLATED)*" $line]} continue
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin eq ""} { error "ECO: no pin [lindex $line 0]" }
        set loads 0
        foreach iterm [[sta::sta_to_db_net [get_nets -of_objects $pin]] getITerms] {
            if {![$iterm isInputSignal]} continue
            if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} { incr loads }
        }
        if {$loads > $limit} { incr count }
    }
    return $count
}

# End the ECO when sign-off's extraction shows every figure within its limit
# Setup is judged in the functional mode, as sign-off times it: the flow's SDC leaves
# test_mode and scan_en free, and their paths into the resets, which neither sign-off mode
# times, read 0.39 ns worse than the worst functional path on run F2. Shift mode runs at 40 ns.
# Hold is judged with both free, which covers the shift paths.
set_case_analysis 0 [get_ports {scan_en test_mode}]
set setup_slack [expr {1e9 * [sta::worst_slack_cmd max]}]
unset_case_analysis [get_ports {scan_en test_mode}]
set hold_slack [expr {1e9 * [sta::worst_slack_cmd min]}]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set text [sta::redirect_string_end]
set electrical [regexp -all {\(VIOLATED\)} $text]
set fanout [fanout_over 8]
# Sign-off's antenna check is check_antennas on the routed wires, so a round that leaves a net
# over the ratio is not clean: the next round mends it (run R15 of 2026-12-22 left one net after
# its last antenna pass).
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_before.log]
puts "ECO round $eco_round: functional setup [format %.3f $setup_slack] ns, hold [format %.3f $hold_slack] ns,\
      $electrical slew and capacitance violations, $fanout nets over the fanout limit, $antenna_nets nets over the antenna ratio"

# Fail on a clock tree that needs repair after routing
# The tree stage holds the tree to its limits with room for the routed wire; a clock net
# repaired here would move the capture clocks of a signed layout.
set clock_over [clock_pins_over $clock_slew_limit]
set clock_fanout [clock_nets_over_fanout]
dict for {net entries} $clock_over {
    set worst 0.0
    foreach entry $entries { set worst [expr {max($worst, [lindex $entry 1])}] }
    puts "ECO: clock net $net: [llength $entries] register pins over $clock_slew_limit ns, worst [format %.3f $worst] ns"
}
dict for {inst entry} $clock_fanout {
    puts "ECO: clock buffer $inst drives [llength [lindex $entry 1]] loads, over $::clock_fanout_limit"
}
if {[dict size $clock_over] || [dict size $clock_fanout]} {
    error "ECO: [dict size $clock_over] clock nets over the slew limit and [dict size $clock_fanout] over the fanout limit after routing"
}

# Count the decap, which stays as placed and locked
proc decap_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} { incr count }
    }
    return $count
}
set decap_before [decap_count]
puts "ECO: $decap_before decap cells"

if {$setup_slack >= $setup_goal && $hold_slack >= $hold_goal && $electrical == 0 && $fanout == 0 && $antenna_nets == 0} {
    puts "ECO round $eco_round: clean, database unchanged"
    set status [open $status_file w]
    puts $status "clean setup $setup_slack hold $hold_slack"
    close $status
    exit 0
}

# Take the plain fill out and note each net's pins and each cell's master
set fill_removed 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}
puts "ECO: $fill_removed fill cells removed"
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# ---------------------------------------------------------------------------
# Scan ports: a buffer between each scan port and its logic
# Scan ports are added by the flow after the other ports got their buffers.
set buffered_ports 0
# is_buffer, and the rebuffer chains taken out before repair below
source [file join [file dirname [info script]] rebuffer_chains.tcl]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_* $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set needs 0
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            if {![is_buffer [[$iterm getInst] getMaster]]} { set needs 1 }
        }
    } else {
        set iterms [$net getITerms]
        if {[llength $iterms] != 1 || ![is_buffer [[[lindex $iterms 0] getInst] getMaster]]} { set needs 1 }
    }
    if {!$needs} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] -location [list $x $y] \
        -buffer_name "eco${::eco_round}_port_buffer_$buffered_ports" \
        -net_name "eco${::eco_round}_port_net_$buffered_ports"
    incr buffered_ports
}
puts "ECO: $buffered_ports scan ports buffered"

# ---------------------------------------------------------------------------
# Slew and capacitance: a stronger driver where the library has one, else a buffer at the driver
# A resized driver keeps its net's extracted wire, so the check after each round is exact.
# The clock network: every net from a clock port through buffers, inverters and clock gates to
# the registers and SRAMs. The slew and capacitance rounds below leave it alone: with their 90%
# bars, run F of 2026-12-20 put buf_8 cells into clock-tree nets, which moved the capture clocks
# (hold -0.026 ns at the fast corner, an SRAM clock lead of 0.696 ns). The tree's own slew and
# fanout are handled above.
proc clock_network_nets {} {
    set block [ord::get_db_block]
    set nets [dict create]
    set frontier {}
    foreach name {core_clk apb_clk} {
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend frontier [$bterm getNet] }
    }
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} continue
            set cell [$master getName]
            if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp|mux2|and2|or2|nand2|nor2)_} $cell]} continue
            if {[$master isSequential] && ![regexp {gcp_} $cell]} continue
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend frontier [$out getNet] }
            }
        }
    }
    return $nets
}
set clock_nets [clock_network_nets]
puts "ECO: [dict size $clock_nets] nets in the clock network"

proc violating_drivers {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set drivers [dict create]
    foreach line [split $text "\n"] {
        if {![string match "*(VIOLATED)*" $line]} continue
        set name [lindex $line 0]
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        if {[dict exists $::clock_nets [[sta::sta_to_db_net $net] getName]]} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name $driver] 1
        }
    }
    return [dict keys $drivers]
}
proc next_size {cell} {
    if {![regexp {^(.*)_([0-9]+)$} $cell -> base size]} { return "" }
    set best ""
    set best_size 1000
    foreach lib_cell [get_lib_cells -quiet "${base}_*"] {
        set name [get_name $lib_cell]
        if {[regexp "^${base}_(\[0-9\]+)\$" $name -> s] && $s > $size && $s < $best_size} {
            if {[lsearch -exact $::env(DONT_USE_CELLS) $name] >= 0} continue
            set best $name
            set best_size $s
        }
    }
    return $best
}

# SRAMs and sequential cells keep their size: a flop's load gets a buffer beside it instead
proc resizable {master} {
    return [expr {![$master isBlock] && ![$master isSequential]}]
}

# A buffer beside the driver takes the whole net's load
proc buffer_at_driver {name stem} {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set net [get_full_name [get_nets -of_objects $pin]]
    set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
    dict incr ::buffer_count $stem
    set index [dict get $::buffer_count $stem]
    insert_buffer -buffer_cell $::buffer_cell -net [get_nets $net] -load_pins $loads \
        -location [list $x $y] -buffer_name "eco${::eco_round}_${stem}_buffer_$index" \
        -net_name "eco${::eco_round}_${stem}_net_$index"
    dict set ::done_nets $net 1
}
set buffer_count [dict create]
# The routed wires of the nets that are routed again come out longer than before: run E2 of
# 2026-12-20 read 318 fF on a flop output that this script had seen under 300. The first round
# therefore holds slew and capacitance to 90% of their limits (the tighter of this and the
# library's limit binds), and SRAM outputs to 90% of their 64 fF.
# Later rounds read every net but their own changes exactly, so they repair to the limits, and
# leave weak gates to the first round, to add as few unread nets as they can. At the 90% bars
# the third round on run D buffered 71 drivers, and setup fell from -0.028 to -0.185 ns once
# they were routed (run F3 of 2026-12-20).
if {$eco_round == 1} {
    set_max_capacitance 0.27 [current_design]
    set_max_transition 2.25 [current_design]
    set sram_output_limit 0.0576
} else {
    set sram_output_limit 0.064
}
set resized_drivers 0
set buffered_drivers 0
set done_nets [dict create]
for {set round 1} {$round <= 4} {incr round} {
    set drivers [violating_drivers]
    if {![llength $drivers]} break
    set acted 0
    foreach name $drivers {
        set pin [get_pins $name]
        set inst_name [get_full_name [get_cells -of_objects $pin]]
        set inst [sta::sta_to_db_inst [get_cells $inst_name]]
        set net [get_full_name [get_nets -of_objects $pin]]
        if {[dict exists $done_nets $net]} continue
        set master [[$inst getMaster] getName]
        set bigger [expr {[$inst getMaster] ne "NULL" && [resizable [$inst getMaster]] ? [next_size $master] : ""}]
        if {$bigger ne ""} {
            replace_cell [get_cells $inst_name] [lindex [get_lib_cells $bigger] 0]
            incr resized_drivers
            incr acted
        } else {
            # No stronger cell: a buffer beside the driver takes the long wire
            buffer_at_driver $name drive
            incr buffered_drivers
            incr acted
        }
    }
    puts "ECO: slew and capacitance round $round, [llength $drivers] drivers, $acted changed"
    if {!$acted} break
}
puts "ECO: $resized_drivers drivers resized, $buffered_drivers buffered"
eco_report "after slew and capacitance"

# ---------------------------------------------------------------------------
# Weak gates on long wires
# A gate with no stronger size that drives a slow edge (over 1 ns) on a path within 0.3 ns of
# failing gets a buffer beside it. Run E of 2026-12-20 left an a22oi_1 driving 172 fF of routed
# wire (2.2 ns of slew, 1.74 ns of delay) on the worst path, which resizing cannot mend.
set weak_slew 1.0
set weak_slack 0.3
set weak [dict create]
# Every gate output is looked at, since only the worst path to each endpoint would hide a weak
# gate on the second-worst one (run E2 of 2026-12-20: an a22oi_1 at -0.04 ns behind a worse path
# to the same endpoint read -0.27 ns once that path was mended)
set weak_candidates [expr {$eco_round == 1 ? [$block getInsts] : {}}]
foreach inst $weak_candidates {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[dict exists $clock_nets [[$iterm getNet] getName]]} continue
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} continue
        set slew [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
        if {$fall > $slew} { set slew $fall }
        if {$slew <= $weak_slew} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack >= $weak_slack} continue
        dict set weak [get_full_name $pin] $slew
    }
}
set weak_buffers 0
dict for {name slew} $weak {
    set pin [get_pins $name]
    set inst_name [get_full_name [get_cells -of_objects $pin]]
    set inst [sta::sta_to_db_inst [get_cells $inst_name]]
    if {[[$inst getMaster] isBlock]} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[dict exists $done_nets $net]} continue
    if {[resizable [$inst getMaster]] && [next_size [[$inst getMaster] getName]] ne ""} continue
    buffer_at_driver $name weak
    incr weak_buffers
    puts "ECO: $name slew [format %.2f $slew] ns buffered"
}
puts "ECO: $weak_buffers weak gates buffered"

# ---------------------------------------------------------------------------
# Setup and hold
# No sequential cell is resized: a flop or clock gate of another size has another clock pin
# and may move, and its clock net would have to be routed again (3 such leaves on the release
# 1.1 trial).
set sequential_masters 0
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] ne "CORE" || ![$master isSequential]} continue
        set lib_cells [get_lib_cells -quiet [$master getName]]
        if {$lib_cells eq ""} continue
        set_dont_use $lib_cells
        incr sequential_masters
    }
}
if {$sequential_masters == 0} { error "ECO: no sequential cell found to keep from resizing" }
puts "ECO: $sequential_masters sequential cells kept from resizing"
# Chains of rebuffer cells (rebuffer_chains.tcl): the flow's setup repair strung buffers in series,
# each driving only the next, on the derotator's and the channel estimator's adders (chains of 31,
# 22, 20, 5 and 3 sg13g2_buf_1 on release 1.1's database). The worst path that sign-off read
# after the second round of run R16 of 2026-12-22, symbol_sin[15] to the derotator's
# rotated_q[5] (-0.182 ns), runs through the chain of 22, which alone takes 2.4 ns there. Each
# chain of three or more is shortened to its first buffer, which keeps its loads off the driver
# and is sized by the repair below. A round that finds no chain leaves the design as it is.
shorten_rebuffer_chains 3 ECO odb
eco_report "after the rebuffer chains"

# Setup by resizing alone: clones, new buffers and swapped pins would leave nets with no extracted
# wire or with part of it, so their figures here would be guesses. Pin swaps were allowed up to
# run R26 of 2026-12-24; there a swapped net kept part of its extracted wire or none (2.9 and
# 5.1 fF to 0), each round read a gain of 0.3 to 0.4 ns on the worst path that the next round's
# extraction took back, and the ECO did not converge (record 2026-12-24-release-1.2-r26).
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_pin_swap -verbose
eco_report "after setup"
repair_timing -hold -hold_margin $hold_margin -verbose
eco_report "after hold"
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_pin_swap -verbose
eco_report "after the second setup round"

# Resizing for setup adds load: the slew and capacitance rounds once more (run E of 2026-12-20
# left an SRAM output 1.7 fF over its limit of 64 fF after its load was upsized). SRAM outputs
# keep 10% of that limit to spare for the wires that are routed again.
proc sram_outputs_near_limit {limit} {
    set block [ord::get_db_block]
    set near {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            set net [get_full_name [get_nets -of_objects $pin]]
            sta::redirect_string_begin
            report_net -digits 5 $net
            set text [sta::redirect_string_end]
            if {![regexp {Total capacitance: *([0-9.e+-]+)(-([0-9.e+-]+))?} $text -> low - high]} {
                error "ECO: no capacitance for $net"
            }
            if {$high eq ""} { set high $low }
            if {$high > $limit} { lappend near [get_full_name $pin] }
        }
    }
    return $near
}
for {set round 1} {$round <= 3} {incr round} {
    set acted 0
    foreach name [concat [violating_drivers] [sram_outputs_near_limit $sram_output_limit]] {
        set pin [get_pins $name]
        set inst_name [get_full_name [get_cells -of_objects $pin]]
        set inst [sta::sta_to_db_inst [get_cells $inst_name]]
        set net [get_full_name [get_nets -of_objects $pin]]
        if {[dict exists $done_nets $net]} continue
        set bigger [expr {[resizable [$inst getMaster]] ? [next_size [[$inst getMaster] getName]] : ""}]
        if {$bigger ne ""} {
            replace_cell [get_cells $inst_name] [lindex [get_lib_cells $bigger] 0]
        } else {
            buffer_at_driver $name late
        }
        incr acted
    }
    puts "ECO: late slew and capacitance round $round, $acted changed"
    if {!$acted} break
}
eco_report "after the late slew and capacitance rounds"
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_pin_swap -verbose
eco_report "after the last setup round"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# ---------------------------------------------------------------------------
# Place the new and resized cells, with every other cell locked
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "ECO: [llength $changed] new or resized cells"
detailed_placement
# Only the cells locked here go back to PLACED; macros keep their own status
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb

# ---------------------------------------------------------------------------
# Route again every net whose pins changed or moved
set rerouted [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set rerouted [$net getName] $net }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set rerouted $name $net
    }
}
# Only those nets are routed again. Up to commit 173a9bc every net on an SRAM pin or a block pin
# was routed again too, since the router had read its jogs onto those off-grid pins back as
# diagonal pieces (DRT-1010) on the first full pass of 2026-12-20; on release 1.1's routed
# database (run R11) it read them without that error. With them a round routed 4,066 nets
# instead of 756, its routing left 30 nets over the antenna ratio, and its second routing,
# after the diodes, stood in one worker for over an hour (run R12 of 2026-12-22).
# The clock network keeps its wires. No clock net may have changed its pins or lie on a changed
# cell, since it would then need new wires.
set kept_clock 0
set changed_names [dict create]
foreach inst $changed { dict set changed_names [$inst getName] 1 }
foreach name [dict keys $rerouted] {
    if {![dict exists $clock_nets $name]} continue
    set net [$block findNet $name]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        error "ECO: clock net $name changed its pins"
    }
    foreach iterm [$net getITerms] {
        if {[dict exists $changed_names [[$iterm getInst] getName]]} {
            error "ECO: clock net $name is on the changed cell [[$iterm getInst] getName]"
        }
    }
    dict unset rerouted $name
    incr kept_clock
}
puts "ECO: $kept_clock clock nets keep their wires"
proc clock_wires {} {
    set wires [dict create]
    foreach name [dict keys $::clock_nets] {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} { error "ECO: clock net $name missing" }
        # The wire's encoding (its entries and opcodes) changes with any new shape; Tcl reads
        # no length in um from odb (getLength returns an unwrapped uint64_t)
        set wire [$net getWire]
        set code [expr {$wire eq "NULL" ? "0/0" : "[$wire length]/[$wire count]"}]
        set diodes 0
        foreach iterm [$net getITerms] {
            if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} { incr diodes }
        }
        dict set wires $name [list $code $diodes]
    }
    return $wires
}
set clock_wires_before [clock_wires]
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $rerouted] nets to route again"
global_route -end_incremental
# Antenna diodes on the global routes of the nets to be routed again, before detailed routing.
# Only those nets have no detailed wire, so only they get diodes: on R11's routed database a
# probe found 32 nets over the ratio on their global routes and put 72 diodes on them, all on
# nets routed again. Without this the first detailed route left 30 nets over the ratio, and the
# second one, after the diodes, stood in one worker's guide-tile iteration for over an hour
# (runs R12 and R13 of 2026-12-22).
repair_antennas -ratio_margin 30
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 32 -verbose 1]

# The router can stop with DRT-1231 on a pin that has no access point (fanout7831/X, 1.5
# minutes into run R14's first detailed route on 2026-12-22, after the diodes above). As the
# sign-off tool's notes on ECOs advise, that pin's net loses its wire too and the router runs
# again. The pin's name is read from this round's log, since the error carries only its code.
# A clock net is never routed again here, and a pin that stops the router twice is an error.
proc detailed_route_with_access {route_args} {
    set block [ord::get_db_block]
    set log [file join $::env(LOG_DIR) "6_0_eco_round$::eco_round.log"]
    set handled [dict create]
    while {1} {
        if {![catch {detailed_route {*}$route_args} message]} { return [dict size $handled] }
        if {![string match *DRT-1231* $message]} { error $message }
        after 2000
        if {[catch {open $log} channel]} { error "ECO: DRT-1231, and the log $log cannot be read" }
        set text [read $channel]
        close $channel
        set matches [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
        if {![llength $matches]} { error "ECO: DRT-1231 without a pin name in $log" }
        set pin [lindex $matches end]
        if {[dict exists $handled $pin]} { error "ECO: $pin stops the router again after its net was routed again" }
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { error "ECO: DRT-1231 on $pin, whose cell is not in the design" }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "ECO: DRT-1231 on $pin, which has no net" }
        set net [$iterm getNet]
        if {[dict exists $::clock_nets [$net getName]]} { error "ECO: DRT-1231 on $pin of clock net [$net getName]" }
        puts "ECO: $pin has no access point; net [$net getName] is routed again"
        dict set handled $pin [$net getName]
        global_route -start_incremental
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        global_route -end_incremental
    }
}

# Nets that the router's violations name, clock and supply nets aside
proc violating_nets {report} {
    set block [ord::get_db_block]
    if {[catch {open $report} channel]} { error "ECO: router violations left, and $report cannot be read" }
    set text [read $channel]
    close $channel
    set nets [dict create]
    foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        foreach word [regexp -all -inline {\S+} $sources] {
            set net [$block findNet $word]
            if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $word]] }
            if {$net eq "NULL" || [$net isSpecial] || [dict exists $::clock_nets [$net getName]]} continue
            dict set nets [$net getName] $net
        }
    }
    return $nets
}

# Route a round's nets, then the nets of any violations left with new global routes
# Rounds 2 and 3 of run R31 (2026-12-25) stopped at the router's 64-iteration limit with 1,890
# and 997 violations, most of them on three buffered nets in one window of the equalizer, where
# round 1 converged in 9 iterations. A route that stops with violations after 32 iterations
# therefore gives the nets that they name new global routes and routes them again, up to three
# times. Clock nets keep their wires.
proc route_round {route_args} {
    set report [file join $::env(REPORTS_DIR) eco_route_drc.rpt]
    set access [detailed_route_with_access $route_args]
    for {set attempt 1} {[detailed_route_num_drvs] > 0 && $attempt <= 3} {incr attempt} {
        set nets [violating_nets $report]
        puts "ECO: [detailed_route_num_drvs] router violations left on [dict size $nets] nets, routing them again (attempt $attempt)"
        if {![dict size $nets]} break
        global_route -start_incremental
        dict for {name net} $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        global_route -end_incremental
        incr access [detailed_route_with_access $route_args]
    }
    return $access
}

set access_nets [route_round $route_args]
puts "ECO: $access_nets nets routed again for pins without access, [detailed_route_num_drvs] router violations left"
# The first detailed route's database, from which the antenna passes below can be studied alone
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_routed.odb

# Antennas left on the routed wires: diodes, then the router again, as the flow's routing stage
# does (run E of 2026-12-20 left 13 nets over the ratio without this)
set antenna_rounds 0
# Each pass's report names the nets over the ratio
while {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_pass$antenna_rounds.log] && $antenna_rounds < 3} {
    repair_antennas -ratio_margin 30
    incr access_nets [route_round $route_args]
    incr antenna_rounds
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]} {
    puts "ECO: antenna violations remain after $antenna_rounds rounds; the next round is not clean until they are mended"
}

# Clock nets whose wire the router changed while it mended violations nearby
set clock_changed 0
set clock_wires_after [clock_wires]
dict for {name entry} $clock_wires_before {
    lassign $entry code diodes
    lassign [dict get $clock_wires_after $name] new_code new_diodes
    if {$new_code eq $code && $new_diodes == $diodes} continue
    incr clock_changed
    puts "ECO: clock net $name: wire entries/opcodes $code -> $new_code, diodes $diodes -> $new_diodes"
}
puts "ECO: $clock_changed of [dict size $clock_wires_before] clock nets changed their wire"

# Fill, supplies and the result, with Liberty's limits for the next round's SDC
set_max_capacitance 1000 [current_design]
set_max_transition 1000 [current_design]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set decap_after [decap_count]
puts "ECO: $decap_after decap cells after the round"
if {$decap_after != $decap_before} { error "ECO: decap count changed from $decap_before to $decap_after" }
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

set status [open $status_file w]
puts $status "changed [llength $changed] cells, [dict size $rerouted] nets routed again, $clock_changed clock nets with another wire, [detailed_route_num_drvs] router violations"
close $status
