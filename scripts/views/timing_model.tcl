# Timing model of one corner

source [file join [file dirname [info script]] corners.tcl]
set corner $::env(VIEWS_CORNER)
set output $::env(VIEWS_MODEL)

# Read libraries and database
foreach lib [corner_libs $corner] { read_liberty $lib }
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# Unescape clock tree names
# The tree builder escapes the slash in the names of its nets and buffers under a kept module,
# and sign-off's SPEF writes them plain. Renamed in this session only.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
        $object rename $plain
        incr renamed
    }
}
puts "views: $corner: $renamed escaped names made plain"

# Read sign-off's extraction
# Its path divider is | because the flat names hold slashes.
sta::set_path_divider |
read_spef [corner_spef $corner]
sta::set_path_divider /
report_parasitic_annotation

# Read the functional SDC
# Drivers and loads are left out, since the model would fold them into its arcs. The chip gives its own.
set stream [open $::env(VIEWS_SDC)]
set constraints [read $stream]
close $stream
set kept [lsearch -all -inline -not -regexp [split $constraints \n] {^\s*(set_driving_cell|set_load)\M}]
set model_sdc [file rootname $output].sdc
set stream [open $model_sdc w]
puts $stream [join $kept \n]
close $stream
read_sdc $model_sdc
file delete $model_sdc

# Zero the source latency
# write_timing_model would add it to every clock arc.
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name mer_analyzer_$corner -cell_name mer_analyzer $output

# Turn supplies into pg_pins
# The model writes VDD and VSS as data inputs, which the netlist does not have.
set stream [open $output]
set text [read $stream]
close $stream
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} { error "views: $output gives no nom_voltage" }
set supplies 0
foreach {supply type} {VDD primary_power VSS primary_ground} {
    set pattern "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    incr supplies [regsub $pattern $text "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }" text]
}
if {$supplies != 2} { error "views: $output has no VDD and VSS pins to turn into pg_pins" }
regsub {(nom_voltage\s*:\s*[0-9.]+\s*;)} $text "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" text
set stream [open $output w]
puts -nonewline $stream $text
close $stream
puts "views: $corner: wrote $output"
