# Corner libraries

# Read the standard cells and SRAM views of each named corner
proc correlate_read_libraries {corners} {
    set platform $::env(CORRELATE_PLATFORM_DIR)/lib
    set sram $::env(CORRELATE_SRAM_DIR)/lib
    set views {
        slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
        fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
        typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        lassign [dict get $views $corner] cells suffix
        set files [list $platform/$cells.lib]
        foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
            lappend files $sram/${macro}_$suffix.lib
        }
        foreach file $files {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $file
            } else {
                read_liberty $file
            }
        }
    }
}

# Source a mode SDC the way the sign-off does, once the clock tree exists
proc correlate_constrain {sdc} {
    set ::clock_tree_built 1
    uplevel #0 [list source $sdc]
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}
