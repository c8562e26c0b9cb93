# Port register clock arrival

# The port registers of core_clk must clock within 0.5 ns of their mean at sign-off. The sc_
# pins stand at the notch, the far corner of the register tree, and there the tree's last levels
# span long wires: on run R27 of 2026-12-24 nine sc_input beat registers clocked 0.52 ns after
# the mean on the routed database, at the end of a 0.3 pF branch and its leaf. Registers that the
# estimate puts more than port_clock_bar after the mean are moved to a new buffer on an ancestor
# net of their leaf, the lowest whose arrival leaves them under the bar.

proc port_clock_registers {} {
    set inputs [get_ports {sc_tvalid sc_tdata[*] sc_tuser[*] res_tready}]
    set outputs [get_ports {sc_tready res_tvalid res_tdata[*] res_tlast}]
    set cells [dict create]
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 5000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set cell [get_cells -of_objects [get_property $path endpoint]]
        dict set cells [get_full_name $cell] $cell
    }
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 5000 \
                      -endpoint_path_count 1000] {
        set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
        if {$cell ne ""} { dict set cells [get_full_name $cell] $cell }
    }
    set registers {}
    foreach cell [dict values $cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![[$inst getMaster] isSequential]} continue
        lappend registers $inst
    }
    return $registers
}

proc port_clock_arrival {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} { error "port_clock: pin $pin_name not found" }
    return [get_property $pin arrival_max_rise]
}

proc port_clock_mean {registers} {
    set total 0.0
    foreach inst $registers {
        set total [expr {$total + [port_clock_arrival "[$inst getName]/CLK"]}]
    }
    return [expr {$total / [llength $registers]}]
}

proc port_clock_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
        incr loads
    }
    return $loads
}

proc port_clock_balance {bar buffer_delay prefix} {
    set registers [port_clock_registers]
    set mean [port_clock_mean $registers]
    puts "port_clock: [llength $registers] port registers, mean arrival [format %.3f $mean] ns"

    # Group the late registers by leaf net
    set late [dict create]
    foreach inst $registers {
        set arrival [port_clock_arrival "[$inst getName]/CLK"]
        if {$arrival - $mean <= $bar} continue
        dict lappend late [[[$inst findITerm CLK] getNet] getName] $inst
    }

    # Take each group up the tree to the lowest ancestor net that meets the bar
    # The new buffer and its input wire add about buffer_delay, so an ancestor qualifies where it
    # reaches the present driver's input that much under the bar, with room for one more load.
    set block [ord::get_db_block]
    set moves {}
    dict for {net_name insts} $late {
        set net [$block findNet $net_name]
        set target ""
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set buffer [$driver getInst]
            if {![string match clkbuf_* [$buffer getName]] && ![string match *_buffer [$buffer getName]]} break
            set input [$buffer findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} break
            set parent [$input getNet]
            set arrival [port_clock_arrival "[$buffer getName]/A"]
            if {$arrival + $buffer_delay - $mean <= $bar && [port_clock_loads $parent] < $::clock_fanout_limit} {
                set target $parent
                break
            }
            set net $parent
        }
        if {$target eq ""} {
            puts "port_clock: $net_name: no ancestor meets the bar, [llength $insts] registers left"
            continue
        }
        lappend moves [list $net_name $target $insts]
    }

    # Move the registers, then feed them from new buffers of at most the fanout limit each
    set by_target [dict create]
    foreach move $moves {
        lassign $move net_name target insts
        dict lappend by_target [$target getName] {*}$insts
    }
    set count 0
    dict for {target_name insts} $by_target {
        set target [$block findNet $target_name]
        set groups [expr {([llength $insts] + $::clock_fanout_limit - 1) / $::clock_fanout_limit}]
        if {[port_clock_loads $target] + $groups > $::clock_fanout_limit} {
            puts "port_clock: $target_name has no room for $groups more loads, [llength $insts] registers left"
            continue
        }
        set size [expr {([llength $insts] + $groups - 1) / $groups}]
        for {set first 0} {$first < [llength $insts]} {incr first $size} {
            set iterms {}
            foreach inst [lrange $insts $first [expr {$first + $size - 1}]] {
                set iterm [$inst findITerm CLK]
                $iterm disconnect
                $iterm connect $target
                lappend iterms $iterm
            }
            estimate_parasitics -placement
            clock_buffer_group $target_name $iterms "${prefix}_port_$count"
            incr count
            puts "port_clock: [llength $iterms] registers moved under $target_name"
        }
    }
    return $count
}
