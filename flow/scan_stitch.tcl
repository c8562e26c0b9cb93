# Scan stitching

set block [ord::get_db_block]
set core_chains 8
set apb_chain 8
set band_height 100.0

# Output pin that drives a net, or nothing
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Follow a clock net back through buffers, inverters and clock gates to its port
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} { error "clock net [$net getName] has no driver" }
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
        }
        if {[string match *gcp* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            error "clock of [$net getName] passes [[$inst getMaster] getName], which is no buffer or clock gate"
        }
    }
    error "clock net [$net getName] is deeper than 32 cells"
}

# Net that a port feeds, past the buffer that the placer put behind it
proc port_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match *buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $loads 0] getInst]
        foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal]} { return [$iterm getNet] }
        }
    }
    return $net
}

# Net on a flop's output, made if the output is open
proc output_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return [$q getNet]
}

# Collect scan flops (every cell with a scan input) by clock. A synchronizer's stages (flops inside an instance named u_*sync*)
# stay together in data order as one unit, so that no chain starts or ends inside one.
set units [dict create]
set synchronizers [dict create]
set flop_count 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    incr flop_count
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*(^|[./])u_[^./]*sync[^./]*)[./]} $name -> group]} {
        dict lappend synchronizers "$clock $group" $inst
    } else {
        dict lappend units $clock [list $inst]
    }
}

# Order each synchronizer's stages by following Q into D
dict for {key stages} $synchronizers {
    set clock [lindex $key 0]
    set by_input [dict create]
    foreach inst $stages {
        dict set by_input [[[$inst findITerm D] getNet] getName] $inst
    }
    set outputs {}
    foreach inst $stages { lappend outputs [[output_net $inst] getName] }
    foreach inst $stages {
        if {[[[$inst findITerm D] getNet] getName] in $outputs} continue
        set unit [list $inst]
        set next $inst
        while {[dict exists $by_input [[output_net $next] getName]]} {
            set next [dict get $by_input [[output_net $next] getName]]
            lappend unit $next
        }
        dict lappend units $clock $unit
    }
}

# Sort units along a serpentine of horizontal bands, west to east in even bands
proc serpentine {units band_height} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set keyed {}
    foreach unit $units {
        lassign [[lindex $unit 0] getLocation] x y
        set band [expr {int($y / ($band_height * $dbu))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $unit]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# Cut an ordered list of units into chains of equal length, never inside a unit
proc split_chains {units count} {
    set total 0
    foreach unit $units { incr total [llength $unit] }
    set chains {}
    set chain {}
    set done 0
    foreach unit $units {
        set target [expr {double($total) * ([llength $chains] + 1) / $count}]
        if {[llength $chain] && $done + [llength $unit] / 2.0 > $target && [llength $chains] < $count - 1} {
            lappend chains $chain
            set chain {}
        }
        lappend chain {*}$unit
        incr done [llength $unit]
    }
    lappend chains $chain
    return $chains
}

# Chains 0 to 7 on core_clk, chain 8 on apb_clk
set clocks [dict keys $units]
if {[lsort $clocks] ne {apb_clk core_clk}} { error "scan flops on clocks $clocks, expected apb_clk and core_clk" }
set chains [split_chains [serpentine [dict get $units core_clk] $band_height] $core_chains]
lappend chains {*}[split_chains [serpentine [dict get $units apb_clk] $band_height] 1]

# Stitch: scan_en to every enable, scan_in[k] to the head, each output into the next input,
# and the tail to scan_out[k] in place of its tie
set enable [port_net scan_en]
set report [open $::env(REPORTS_DIR)/3_3_scan_chains.txt w]
set index 0
foreach chain $chains {
    set clock [expr {$index == $apb_chain ? "apb_clk" : "core_clk"}]
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SCE] connect $enable
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }

    set sink [$block findBTerm "scan_out\[$index\]"]
    set driver [net_driver [$sink getNet]]
    if {$driver ne "" && [string match *buf* [[[$driver getInst] getMaster] getName]]} {
        set sink [[$driver getInst] findITerm A]
        set driver [net_driver [$sink getNet]]
    }
    if {$driver eq "" || ![string match *tielo* [[[$driver getInst] getMaster] getName]]} {
        error "scan_out\[$index\] is not tied low, so the RTL no longer matches this script"
    }
    # Gate the tail with scan_en
    # The last flop of a chain may have no reset, and the port would then be unknown in
    # functional mode. With the gate scan_out reads 0 while scan_en is 0, as in the RTL.
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_gate_$index"]
    set tail_box [[lindex $chain end] getBBox]
    $gate setLocation [$tail_box xMin] [$tail_box yMin]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $enable
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm X] connect $gated
    $sink disconnect
    $sink connect $gated
    set tie_net [$driver getNet]
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $tie_net
    }

    set first [lindex $chain 0]
    set last [lindex $chain end]
    puts $report [format "chain %d %s length %d first %s last %s" $index $clock [llength $chain] [$first getName] [$last getName]]
    puts [format "Scan chain %d on %s: %d flops" $index $clock [llength $chain]]
    incr index
}
close $report

set stitched 0
foreach chain $chains { incr stitched [llength $chain] }
if {$stitched != $flop_count} { error "stitched $stitched of $flop_count scan flops" }

# Connect the new gates' supplies
global_connect
