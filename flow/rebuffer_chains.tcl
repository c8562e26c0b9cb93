# Chains of rebuffer cells, shared by the repair at global route and the post-route ECO
#
# The resizer's setup repair can string rebuffer* buffers in series, each driving only the next,
# on a side path. On release 1.1's first routed database (run R11 of 2026-12-21) the repair at
# global route had left chains of 31, 22, 20, 5 and 3 sg13g2_buf_1 on the derotator's and the
# channel estimator's adders; the worst path that sign-off read after the second ECO round of run
# R16 of 2026-12-22, symbol_sin[15] to the derotator's rotated_q[5] (-0.182 ns), ran through the
# chain of 22, which alone took 2.4 ns there. The trap is named in the tool notes' section
# "ihp-sg13g2, at size" ('signoff help closing').

proc is_buffer {master} {
    return [regexp {^sg13g2_(buf|dlygate)} [$master getName]]
}

# Chains of at least min_length rebuffer cells, each driving only the next, first cell first
proc rebuffer_chains {min_length} {
    set block [ord::get_db_block]
    set next [dict create]
    set has_previous [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match *rebuffer* $name] || ![is_buffer [$inst getMaster]] || [$inst isDoNotTouch]} continue
        set output NULL
        foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set output $iterm } }
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        if {[llength [$net getBTerms]]} continue
        set loads {}
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] } }
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0]
        if {![string match *rebuffer* [$load getName]] || ![is_buffer [$load getMaster]] || [$load isDoNotTouch]} continue
        dict set next $name [$load getName]
        dict set has_previous [$load getName] 1
    }
    set chains {}
    dict for {first second} $next {
        if {[dict exists $has_previous $first]} continue
        set chain [list $first]
        set name $first
        while {[dict exists $next $name]} {
            set name [dict get $next $name]
            lappend chain $name
        }
        if {[llength $chain] >= $min_length} { lappend chains $chain }
    }
    return $chains
}

# Shorten every chain of at least min_length to its first buffer, which then drives the chain's
# loads; returns the number of buffers removed
# The first buffer keeps the chain's loads off the driver: on run R11's database routed globally
# again, taking the whole chains out read -1.332 ns of setup, shortening them -0.351 ns, against
# -0.614 ns with the chains (probes of 2026-12-22).
# how = rsz: the resizer removes the other buffers. Its removal under an incremental global route
# on the routed database stopped with GRT-0703 (run R18 of 2026-12-22), and remove_buffers with an
# empty or unmatched argument strips every buffer (all 11,299 on a copy of R16's database, given
# escaped names such as gen_lane\[0\]...). So each cell is found by get_cells, checked against its
# database name and handed over as an object.
# how = odb: the other buffers and their nets are destroyed and the loads moved to the first
# buffer's net, pin by pin, which the incremental global route follows. After such edits repair
# at global route stopped with EST-0104, while the ECO, on read parasitics, repaired.
# Either way the cell count must fall by the chains' length less one each, exactly.
proc shorten_rebuffer_chains {min_length label how} {
    if {$how ni {rsz odb}} { error "$label: shorten_rebuffer_chains by $how: rsz or odb" }
    set block [ord::get_db_block]
    set count_before [llength [$block getInsts]]
    set removed 0
    foreach chain [rebuffer_chains $min_length] {
        set insts {}
        foreach name $chain {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "$label: rebuffer $name not found" }
            lappend insts $inst
        }
        set outputs {}
        foreach inst $insts {
            set output NULL
            foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set output [$iterm getNet] } }
            if {$output eq "NULL"} { error "$label: rebuffer [$inst getName] drives no net" }
            lappend outputs $output
        }
        set first_net [lindex $outputs 0]
        set last_net [lindex $outputs end]
        if {[llength [$last_net getBTerms]]} {
            puts "$label: rebuffer chain from [lindex $chain 0] kept: it drives a port"
            continue
        }
        set loads {}
        foreach iterm [$last_net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {$how eq "rsz"} {
            set cells {}
            foreach name [lrange $chain 1 end] {
                set found [get_cells -quiet $name]
                if {[llength $found] != 1 || [[sta::sta_to_db_inst $found] getName] ne $name} {
                    error "$label: rebuffer $name is not one cell"
                }
                lappend cells $found
            }
            set count [llength [$block getInsts]]
            rsz::remove_buffers_cmd $cells
            # Checked at once, before any cell of the chain is read again
            set fell [expr {$count - [llength [$block getInsts]]}]
            if {$fell != [llength $chain] - 1} {
                error "$label: $fell cells removed for the [expr {[llength $chain] - 1}] after [lindex $chain 0]"
            }
            # The resizer keeps one of the two nets of each removed buffer
            set first_net [[[lindex $insts 0] findITerm X] getNet]
        } else {
            foreach inst [lrange $insts 1 end] { odb::dbInst_destroy $inst }
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $first_net
            }
            foreach net [lrange $outputs 1 end] {
                if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
                    error "$label: net [$net getName] of a removed rebuffer still has pins"
                }
                odb::dbNet_destroy $net
            }
        }
        set pins [llength [$first_net getITerms]]
        if {$pins != [llength $loads] + 1} {
            error "$label: [$first_net getName] has $pins pins after the chain from [lindex $chain 0], not [expr {[llength $loads] + 1}]"
        }
        puts "$label: rebuffer chain of [llength $chain] from [lindex $chain 0] shortened to its first buffer, [llength $loads] loads"
        incr removed [expr {[llength $chain] - 1}]
    }
    set fell [expr {$count_before - [llength [$block getInsts]]}]
    if {$fell != $removed} { error "$label: $fell cells removed for $removed buffers in rebuffer chains" }
    puts "$label: $removed buffers in rebuffer chains removed, the first of each chain kept"
    return $removed
}
