# Corners and libraries

# Name corners as sign-off does
# The kit characterises its SRAMs fast at -55 C, against -40 C for the cells.
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_views   {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set sram_macros  {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}

proc corner_libs {corner} {
    set libs [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $::corner_names $corner].lib]
    foreach macro $::sram_macros {
        lappend libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_[dict get $::sram_views $corner].lib
    }
    foreach lib $libs {
        if {![file readable $lib]} { error "views: library $lib is missing" }
    }
    return $libs
}

proc corner_spef {corner} {
    set spef [file join $::env(VIEWS_PARASITICS) [dict get $::corner_names $corner].spef]
    if {![file readable $spef]} { error "views: parasitics $spef are missing" }
    return $spef
}
