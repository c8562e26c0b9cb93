# Read back the netlist, SPEF and SDC of one mode and corner

source [file join [file dirname [info script]] corners.tcl]
set views  $::env(VIEWS_DIR)
set mode   $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set report $::env(VIEWS_SIGNOFF_REPORT)
set tolerance $::env(VIEWS_TOLERANCE_NS)
set top mer_analyzer

proc require {path} {
    if {![file readable $path] || [file size $path] == 0} { error "views-check: $path is missing or empty" }
    return $path
}

# Take sign-off's figures
set stream [open [require $report]]
set figures [read $stream]
close $stream
set name [dict get $corner_names $corner]
foreach side {setup hold} {
    set key ${side}_slack_${mode}_${name}_ns
    if {![regexp "\"$key\": (-?\[0-9.eE+-\]+)" $figures -> expected($side)]} {
        error "views-check: $report has no $key"
    }
}

# Read the views
foreach lib [corner_libs $corner] { read_liberty $lib }
read_verilog [require [file join $views $top.v]]
link_design $top
read_spef [require [file join $views ${top}_$corner.spef]]
report_parasitic_annotation
read_sdc [require [file join $views ${top}_$mode.sdc]]
puts "views-check: $mode $corner: netlist, SPEF and SDC read"

# Compare worst slacks
set failures 0
foreach side {setup hold} path {max min} {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $path]]
    set difference [expr {$slack - $expected($side)}]
    set verdict [expr {abs($difference) <= $tolerance ? "agrees" : "differs"}]
    puts [format "views-check: %s %s %s WNS %.4f ns, sign-off %.4f ns, difference %+.4f ns, %s" \
              $mode $corner $side $slack $expected($side) $difference $verdict]

    # Name the worst path
    set worst [lindex [find_timing_paths -path_delay $path -group_path_count 1 -sort_by_slack] 0]
    set ends {}
    set sram 0
    foreach end [list [get_property $worst startpoint] [get_property $worst endpoint]] {
        lappend ends [get_full_name $end]
        if {![$end is_top_level_port] && [string match RM_* [[[$end instance] cell] name]]} {
            set sram 1
        }
    }
    puts "views-check: $mode $corner $side worst path from [lindex $ends 0] to [lindex $ends 1][expr {$sram ? ", timed by an SRAM view" : ""}]"
    if {$verdict eq "differs"} { incr failures }
}
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
if {$failures} { error "views-check: $mode $corner differs from sign-off by more than $tolerance ns" }
