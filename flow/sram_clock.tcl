# SRAM clock join

# Each SRAM's clock pins were taken off core_clk before the tree was built. Here each SRAM is
# joined to the tree net that makes its clock lead its read-data capture flops by 0.2 to 0.5 ns,
# through a clock buffer of its own beside its pins, or straight where the buffer's delay would
# leave the lead short. The lead gives the read path, which binds, that much more of the period,
# and the address and data inputs, with about 5 ns to spare, lose it.

set ::sram_lead_min 0.2
set ::sram_lead_max 0.5
# Timing repair and legalization after the join moved the capture flops' clocks later by up to
# 0.135 ns on R31's tree, so the join aims under the window's centre.
set ::sram_lead_target 0.28
set ::sram_lead_tolerance 0.06
set ::sram_clock_pins {A_CLK B_CLK}
set ::sram_buffer sg13g2_buf_8
# The SRAMs' clock pins allow 0.38 ns of slew at the slow corner. Run R31 joined the map SRAM
# straight to a net whose driver stood 2.1 mm away, and its pin read 0.59 ns on this estimate
# and 0.55 ns routed, so a tap is measured for slew too and kept under 0.30 ns.
set ::sram_clock_slew_max 0.30
# Taps beside the SRAM are tried as well as those above its capture flops, and the lead is
# predicted with 0.1 ns for each mm from the tap's driver to the pin (0.22 ns for R31's 2.1 mm).
set ::sram_tap_radius 300
set ::sram_wire_ns_per_um 1e-4

# Find the STA pin of an instance terminal
proc sram_sta_pin {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} { error "sram_clock: no timing pin for [[$iterm getInst] getName]" }
    return $pin
}

# Collect the flops that capture an SRAM's read data, through buffers
proc sram_capture_clock_pins {inst} {
    set clock_pins {}
    set frontier {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend frontier [$iterm getNet] }
    }
    set visited [dict create]
    while {[llength $frontier] > 0} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set master [[$load getInst] getMaster]
            if {[$master isBlock]} continue
            set clock [[$load getInst] findITerm CLK]
            if {$clock ne "NULL" && [[$load getMTerm] getName] in {D SCD}} {
                lappend clock_pins $clock
            } elseif {[string match sg13g2_buf_* [$master getName]]} {
                set out [[$load getInst] findITerm X]
                if {[$out getNet] ne "NULL"} { lappend frontier [$out getNet] }
            }
        }
    }
    return [lsort -unique $clock_pins]
}

# Walk up the tree from a clock pin, nearest driver first
proc sram_tree_drivers {clock_iterm} {
    set drivers {}
    set net [$clock_iterm getNet]
    while {$net ne "NULL"} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} break
        lappend drivers $driver
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            set input [[$driver getInst] findITerm CLK]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $drivers
}

proc sram_arrival {iterm} {
    return [get_property [sram_sta_pin $iterm] arrival_max_rise]
}

proc sram_slew {iterm} {
    return [get_property [sram_sta_pin $iterm] slew_max_rise]
}

proc um_distance {box_a box_b} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {(abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin])) / double($dbu)}]
}

# Drivers of tree nets within a radius of a pin, with buffers alone up to the given root
proc sram_nearby_drivers {pin_box radius root} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} continue
        if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        if {[um_distance [[$driver getInst] getBBox] $pin_box] > $radius} continue
        set chain [sram_tree_drivers $driver]
        if {[lindex $chain end] ne $root} continue
        set ungated 1
        foreach upper $chain {
            if {![string match sg13g2_buf_* [[[$upper getInst] getMaster] getName]]} { set ungated 0 }
        }
        if {$ungated} { lappend found $driver }
    }
    return $found
}

proc sram_load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# Connect an SRAM's clock pins to a tree net, through its buffer or straight
proc sram_clock_apply {pins buffer out_net tap mode} {
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    foreach iterm $pins {
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    }
    if {$mode eq "buffered"} {
        $input connect $tap
        foreach iterm $pins { $iterm connect $out_net }
    } elseif {$mode eq "direct"} {
        foreach iterm $pins { $iterm connect $tap }
    }
    if {$mode ne "detached"} { estimate_parasitics -placement }
}

# Take the SRAM clock pins off the tree before it is built
proc sram_clock_detach {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach name $::sram_clock_pins {
            set iterm [$inst findITerm $name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            $iterm disconnect
            incr count
        }
    }
    puts "sram_clock: detached $count SRAM clock pins"
    if {$count == 0} { error "sram_clock: no SRAM clock pin found" }
}

# Join each SRAM to the tree net with the wanted lead
proc sram_clock_join {} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster $::sram_buffer]
    set joined 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pins {}
        foreach name $::sram_clock_pins {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} { lappend pins $iterm }
        }
        if {[llength $pins] == 0} continue

        # Capture latency, the latest of the read-data flops
        set captures [sram_capture_clock_pins $inst]
        if {[llength $captures] == 0} { error "sram_clock: no capture flop found for [$inst getName]" }
        set latest_iterm [lindex $captures 0]
        set latest -1e9
        foreach clock $captures {
            set arrival [sram_arrival $clock]
            if {$arrival > $latest} {
                set latest $arrival
                set latest_iterm $clock
            }
        }

        # Buffer beside the first clock pin
        set name "sram_clkbuf_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set pin_box [[lindex $pins 0] getBBox]
        $buffer setLocation [$pin_box xMin] [$pin_box yMin]
        $buffer setPlacementStatus PLACED
        set out_net [odb::dbNet_create $block "${name}_net"]
        $out_net setSigType CLOCK
        [$buffer findITerm X] connect $out_net
        global_connect

        # Rank the tree nets above the latest capture flop and beside the SRAM by predicted lead
        # Each try needs a new parasitic estimate, which takes minutes at this size, so the lead
        # is first predicted from the tap's own arrival with 0.15 ns for the buffer and its wire
        # (0.05 ns straight) and the wire from the tap's driver, and at most three candidates
        # nearest the target are measured.
        set candidates {}
        sram_clock_apply $pins $buffer $out_net "" detached
        set pin_box [[lindex $pins 0] getBBox]
        set above [sram_tree_drivers $latest_iterm]
        set beside [sram_nearby_drivers $pin_box $::sram_tap_radius [lindex $above end]]
        foreach driver [concat $above $beside] {
            set tap [$driver getNet]
            set tap_arrival [sram_arrival $driver]
            set loads [sram_load_count $tap]
            set driver_box [[$driver getInst] getBBox]
            set distance [expr {[um_distance $driver_box $pin_box]}]
            set wire [expr {$distance * $::sram_wire_ns_per_um}]
            if {$loads + 1 <= 8} {
                lappend candidates [list [expr {abs($latest - $tap_arrival - $wire - 0.15 - $::sram_lead_target)}] $tap buffered]
            }
            if {$loads + [llength $pins] <= 8} {
                lappend candidates [list [expr {abs($latest - $tap_arrival - $wire - 0.05 - $::sram_lead_target)}] $tap direct]
            }
        }
        set candidates [lsort -unique $candidates]
        # A measured lead within the tolerance of the target is taken at once, else the nearest
        # of the three. Taking the first lead inside the window left the map SRAM at 0.224 ns
        # here and 0.166 ns after routing (run D of 2026-12-20). A tap whose pin slew is over
        # the bar ranks behind every tap under it.
        set best ""
        set best_lead -1e9
        set best_fast 0
        foreach candidate [lrange [lsort -real -index 0 $candidates] 0 2] {
            lassign $candidate distance tap mode
            sram_clock_apply $pins $buffer $out_net $tap $mode
            set applied [list $tap $mode]
            set lead [expr {$latest - [sram_arrival [lindex $pins 0]]}]
            set slew [sram_slew [lindex $pins 0]]
            set fast [expr {$slew <= $::sram_clock_slew_max}]
            puts [format "sram_clock: %-40s tried %s from %s: lead %.3f ns, slew %.3f ns" [$inst getName] $mode [$tap getName] $lead $slew]
            if {$best eq "" || $fast > $best_fast || ($fast == $best_fast && abs($lead - $::sram_lead_target) < abs($best_lead - $::sram_lead_target))} {
                set best [list $tap $mode]
                set best_lead $lead
                set best_fast $fast
            }
            if {$fast && abs($lead - $::sram_lead_target) <= $::sram_lead_tolerance} break
        }
        if {$best eq ""} { error "sram_clock: no tree net with a free load for [$inst getName]" }
        lassign $best net mode
        if {$best ne $applied} {
            sram_clock_apply $pins $buffer $out_net $net $mode
        }
        set lead [expr {$latest - [sram_arrival [lindex $pins 0]]}]
        if {$mode eq "direct"} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $out_net
        }
        set chosen [$net getName]
        puts [format "sram_clock: %-40s capture %.3f ns, lead %.3f ns, %s from %s" [$inst getName] $latest $lead $mode $chosen]
        if {$lead < $::sram_lead_min || $lead > $::sram_lead_max} {
            puts "sram_clock: lead of [$inst getName] is outside $::sram_lead_min to $::sram_lead_max ns"
        }
        incr joined
    }
    puts "sram_clock: joined $joined SRAMs"
    if {$joined == 0} { error "sram_clock: no SRAM joined" }
}
