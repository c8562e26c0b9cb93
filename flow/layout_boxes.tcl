# Box dump for the layout picture

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set out [open $::env(LAYOUT_BOXES) w]

# Write the die polygon, then one box a placed instance and signal pin. Spare cells
# (spare_<column>_<row>_<cell>) get a kind of their own, so that the picture shows the groups.
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend corners [$point getX] [$point getY]
}
puts $out "die $corners"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    if {[$master isBlock]} {
        set kind sram
    } elseif {[string match spare_* [$inst getName]]} {
        set kind spare
    } else {
        set kind cell
    }
    set box [$inst getBBox]
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ne "SIGNAL"} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
close $out
