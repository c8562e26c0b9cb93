# Read back the abstract and the timing models

source [file join [file dirname [info script]] corners.tcl]
set views $::env(VIEWS_DIR)
set top mer_analyzer
set failures 0

proc fail {message} {
    puts "views-check: FAIL $message"
    incr ::failures
}

proc require {path} {
    if {![file readable $path] || [file size $path] == 0} { error "views-check: $path is missing or empty" }
    return $path
}

# Collect the netlist's ports
set stream [open [require [file join $views $top.v]]]
set declarations ""
set in_module 0
while {[gets $stream line] >= 0} {
    if {[regexp "^module $top\\M" $line]} { set in_module 1 }
    if {!$in_module} continue
    if {[regexp {^\s*(wire|assign|endmodule)\M} $line]} break
    append declarations $line\n
}
close $stream
if {!$in_module} { error "views-check: no module $top in the netlist" }
set ports {}
foreach {match direction range names} [regexp -all -inline {\m(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);} $declarations] {
    foreach name [split [string map {" " "" \n ""} $names] ,] {
        if {$range eq ""} {
            lappend ports $name
        } else {
            regexp {\[(\d+):(\d+)\]} $range -> high low
            for {set bit $low} {$bit <= $high} {incr bit} { lappend ports "$name\[$bit\]" }
        }
    }
}
set ports [lsort $ports]
puts "views-check: netlist has [llength $ports] ports"
if {![llength $ports]} { error "views-check: the netlist's module header gives no ports" }

# Read the abstract
read_lef [require $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
read_lef [require [file join $views $top.lef]]
set master ""
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findMaster $top]] ne "NULL"} { set master $found }
}
if {$master eq ""} { error "views-check: the LEF has no macro $top" }
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {[$master getWidth] / double($micron)}]
set height [expr {[$master getHeight] / double($micron)}]
puts "views-check: LEF macro $top is $width by $height um"

# Compare pins with ports
set pins {}
set supplies {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        lappend supplies [$term getName]
    } else {
        lappend pins [$term getName]
    }
}
set pins [lsort $pins]
foreach port $ports {
    if {$port ni $pins} { fail "port $port of the netlist has no LEF pin" }
}
foreach pin $pins {
    if {$pin ni $ports} { fail "LEF pin $pin is no port of the netlist" }
}
puts "views-check: LEF has [llength $pins] signal pins and supplies [lsort $supplies]"
if {[lsort $supplies] ne {VDD VSS}} { fail "LEF supplies are [lsort $supplies], not VDD and VSS" }

# Check pin edges and layers
# A pin is on the outline when a point just beyond one of its sides lies outside the OVERLAP shapes.
set outline {}
foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "OVERLAP"} { lappend outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}
if {![llength $outline]} { fail "the LEF gives no outline on OVERLAP" }

proc in_outline {x y} {
    foreach box $::outline {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
    }
    return 0
}

set layers {}
foreach term [$master getMTerms] {
    set name [$term getName]
    set kind [expr {[$term getSigType] in {POWER GROUND} ? "supply" : "signal"}]
    foreach mpin [$term getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            dict incr layers "$kind $layer"
            if {$kind eq "supply"} {
                if {$layer ne "TopMetal1"} { fail "supply $name has a shape on $layer" }
                continue
            }
            if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { fail "pin $name is on $layer" }
            set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
            set x [expr {($x1 + $x2) / 2}]
            set y [expr {($y1 + $y2) / 2}]
            set beyond [list [expr {$x1 - 1}] $y [expr {$x2 + 1}] $y $x [expr {$y1 - 1}] $x [expr {$y2 + 1}]]
            set edge 0
            foreach {px py} $beyond {
                if {![in_outline $px $py]} { set edge 1 }
            }
            if {![in_outline $x $y] || !$edge} { fail "pin $name at ($x1 $y1 $x2 $y2) is off the outline" }
        }
    }
}
dict for {key count} $layers { puts "views-check: [lindex $key 0] pin shapes on [lindex $key 1]: $count" }

# Check the obstructions
set area {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict set area $layer [expr {[dict exists $area $layer] ? [dict get $area $layer] : 0.0}]
    dict set area $layer [expr {[dict get $area $layer] + [$box getDX] * double([$box getDY]) / $micron / $micron}]
}
dict for {layer value} $area { puts [format "views-check: obstruction on %s: %.0f um2" $layer $value] }
set outline_area [dict get $area OVERLAP]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {![dict exists $area $layer]} {
        fail "no obstruction on $layer"
    } elseif {abs([dict get $area $layer] - $outline_area) > 1.0} {
        fail "obstruction on $layer covers [dict get $area $layer] um2 of the $outline_area um2 outline"
    }
}
if {[dict exists $area TopMetal2]} { fail "TopMetal2 has an obstruction" }
foreach layer [dict keys $area] {
    if {$layer ni {OVERLAP Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}} { fail "unexpected obstruction on $layer" }
}

# Check each corner's model
set arcless_first ""
dict for {corner name} $corner_names {
    set model [require [file join $views ${top}_$corner.lib]]
    read_liberty $model
    set cell ""
    foreach lib_cell [get_lib_cells */$top] {
        if {[[$lib_cell liberty_library] name] eq "${top}_$corner"} { set cell $lib_cell }
    }
    if {$cell eq ""} { fail "$model has no cell $top in library ${top}_$corner"; continue }
    set lib_pins {}
    foreach pin [get_lib_pins -of_objects $cell] {
        if {[$pin is_bus]} {
            set members [$pin member_iterator]
            while {[$members has_next]} { lappend lib_pins [get_name [$members next]] }
            $members finish
        } else {
            lappend lib_pins [get_name $pin]
        }
    }
    set lib_pins [lsort $lib_pins]
    set stream [open $model]
    set text [read $stream]
    close $stream
    foreach supply {VDD VSS} {
        if {![regexp "pg_pin\\(\"$supply\"\\)" $text]} { fail "$corner model has no pg_pin $supply" }
    }
    foreach port $ports {
        if {$port ni $lib_pins} { fail "$corner model lacks pin $port" }
    }
    foreach pin $lib_pins {
        if {$pin ni $ports} { fail "$corner model has pin $pin, which the netlist lacks" }
    }
    set roles {}
    set touched {}
    foreach arc_set [$cell timing_arc_sets] {
        set from [expr {[$arc_set from] eq "NULL" ? "none" : [get_name [$arc_set from]]}]
        set to [get_name [$arc_set to]]
        dict incr roles "[$arc_set role] from [expr {$from in {core_clk apb_clk none} ? $from : {data}}]"
        dict set touched $from 1
        dict set touched $to 1
    }
    dict for {role count} $roles { puts "views-check: $corner model arcs, $role: $count" }
    foreach clock {core_clk apb_clk} {
        foreach role {setup hold "Reg Clk to Q"} {
            if {![dict exists $roles "$role from $clock"]} { fail "$corner model has no $role arc from $clock" }
        }
    }
    set arcless [lsort [lmap port $ports { if {[dict exists $touched $port]} continue; set port }]]
    puts "views-check: $corner model ports without arcs: $arcless"
    if {$arcless_first eq ""} {
        set arcless_first [list $corner $arcless]
    } elseif {$arcless ne [lindex $arcless_first 1]} {
        fail "$corner model leaves other ports without arcs than the [lindex $arcless_first 0] model"
    }
}

# Order clock-to-output by corner
set previous ""
foreach corner {slow typ fast} {
    set stream [open [file join $views ${top}_$corner.lib]]
    set text [read $stream]
    close $stream
    set delays [regexp -all -inline {timing_type : rising_edge;\s*cell_rise\([^)]*\) \{\s*index_1\([^)]*\);\s*values\("([0-9.]+)} $text]
    set values [lmap {match value} $delays { set value }]
    if {![llength $values]} { fail "$corner model has no clock-to-output delay"; continue }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "views-check: %s model mean clock-to-output %.3f ns over %d arcs" $corner $mean [llength $values]]
    if {$previous ne "" && $mean >= [lindex $previous 1]} {
        fail "$corner model's clock-to-output is not below the [lindex $previous 0] model's"
    }
    set previous [list $corner $mean]
}

if {$failures} { error "views-check: $failures failures in the abstract and models" }
puts "views-check: abstract and models pass"
