# Abstract and netlist

set odb   $::env(VIEWS_ODB)
set views $::env(VIEWS_DIR)
set top   mer_analyzer

read_db $odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Read the die outline
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend outline [expr {[$point getX] / double($micron)}] [expr {[$point getY] / double($micron)}]
}
if {[lrange $outline 0 1] eq [lrange $outline end-1 end]} {
    set outline [lrange $outline 0 end-2]
}
puts "views: die outline $outline"

# Take pins from OpenROAD's abstract
set pins_only [file join $views ${top}_pins.lef]
write_abstract_lef $pins_only
set stream [open $pins_only]
set text [read $stream]
close $stream
file delete $pins_only
set obs_at [string first "\n  OBS\n" $text]
if {$obs_at < 0} {
    error "views: the abstract from write_abstract_lef has no OBS section to replace"
}
set head [string range $text 0 $obs_at]

# Refuse shapes on TopMetal2
# OpenROAD obstructs the notch beyond the L on every layer. Only shapes inside the outline are the block's own.
proc inside {x y outline} {
    set crossings 0
    set count [expr {[llength $outline] / 2}]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lrange $outline [expr {2 * $i}] [expr {2 * $i + 1}]] x1 y1
        set j [expr {($i + 1) % $count}]
        lassign [lrange $outline [expr {2 * $j}] [expr {2 * $j + 1}]] x2 y2
        if {($y1 > $y) != ($y2 > $y) && $x < $x1 + ($y - $y1) * ($x2 - $x1) / double($y2 - $y1)} {
            incr crossings
        }
    }
    expr {$crossings % 2}
}

set on_top 0
set layer ""
foreach line [split [string range $text $obs_at end] \n] {
    if {[regexp {^\s*LAYER (\S+)} $line -> layer]} continue
    if {$layer ne "TopMetal2" || ![regexp {RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x1 y1 x2 y2]} continue
    set margin 0.001
    foreach {x y} [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}] \
                       [expr {$x1 + $margin}] [expr {$y1 + $margin}] [expr {$x2 - $margin}] [expr {$y2 - $margin}] \
                       [expr {$x1 + $margin}] [expr {$y2 - $margin}] [expr {$x2 - $margin}] [expr {$y1 + $margin}]] {
        if {[inside $x $y $outline]} { incr on_top; break }
    }
}
if {$on_top} {
    error "views: $on_top shapes of the layout lie on TopMetal2 inside the die, which the abstract leaves free"
}
puts "views: no shape of the layout on TopMetal2 inside the die"

# Obstruct Metal1 to TopMetal1
# The polygons follow the L and leave the notch to the chip, and OVERLAP carries the outline.
# TopMetal2 is left free for the chip's grid and routing.
set polygon [join [lmap value $outline { format %.3f $value }] " "]
set obs "  OBS\n"
foreach layer {OVERLAP Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    append obs "    LAYER $layer ;\n      POLYGON $polygon ;\n"
}
append obs "  END\nEND $top\nEND LIBRARY\n"

set lef [file join $views $top.lef]
set stream [open $lef w]
puts -nonewline $stream $head$obs
close $stream
puts "views: wrote $lef"

# Write the netlist without fill
# Only cells without a signal pin are left out. Tie cells and antenna diodes stay, because the SPEF names their pins.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
    set signals 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
}
puts "views: netlist leaves out [lsort $physical]"
write_verilog -remove_cells $physical [file join $views $top.v]
puts "views: wrote [file join $views $top.v]"
