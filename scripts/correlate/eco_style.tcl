# ECO-style timing, as run and with the sign-off's settings

source [file join [file dirname [info script]] libraries.tcl]
set work $::env(CORRELATE_WORK)
set corners {slow fast typ}
set step $::env(CORRELATE_ECO_STEP)

correlate_read_libraries $corners
read_db $::env(CORRELATE_DB)
source $::env(CORRELATE_PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1

# Worst slacks of every corner, and the slack of each reference path at its own corner and check
proc eco_style_report {label} {
    set line [list "eco_style: $label"]
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        lappend line [format "%s setup %.4f hold %.4f" $corner \
            [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
    }
    puts [join $line ", "]
    foreach {corner side from to} $::env(CORRELATE_ECO_PATHS) {
        set ends [sta::find_timing_paths -from [sta::find_pin $from] -to [sta::find_pin $to] -path_delay $side \
                      -scenes [list $corner] -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
            puts "eco_style: $label $corner $side $from -> $to no path"
            continue
        }
        puts [format "eco_style: %s %s %s %s -> %s slack %.4f" $label $corner $side $from $to \
            [expr {1e9 * [[lindex $ends 0] slack]}]]
    }
}

# Full reports of the reference paths
proc eco_style_paths {file} {
    file delete -force $file
    foreach {corner side from to} $::env(CORRELATE_ECO_PATHS) {
        report_checks -from [sta::find_pin $from] -to [sta::find_pin $to] -path_delay $side -scenes [list $corner] \
            -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $file
    }
}

if {$step eq "as_run"} {
    # Constraints, extraction and one SPEF for every corner, as the stage ran in run 32
    # That stage read only the SDC that the flow had stored with the routed database.
    read_sdc $::env(CORRELATE_DB_SDC)
    set_propagated_clock [all_clocks]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(CORRELATE_PLATFORM_DIR)/rcx_patterns.rules
    write_spef $work/eco_as_run.spef
    read_spef $work/eco_as_run.spef
    eco_style_report "as run"
    eco_style_paths $work/eco_as_run_paths.rpt
    report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} \
        -digits 4 > $work/eco_as_run_slow_setup.rpt
    report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $work/eco_as_run_slow_ends.rpt

    # Sign-off cut resistances, still one SPEF for every corner
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::env(CORRELATE_PLATFORM_DIR)/rcx_patterns.rules
    write_spef $work/eco_vias.spef
    read_spef $work/eco_vias.spef
    eco_style_report "with sign-off via resistances"

    # Corner capacitance scales as well
    foreach {corner scale} {slow 1.12 fast 0.88 typ 1.0} {
        set in [open $work/eco_vias.spef]
        set text [read $in]
        close $in
        regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text
        set out [open $work/eco_vias_$corner.spef w]
        puts -nonewline $out $text
        close $out
        read_spef -corner $corner $work/eco_vias_$corner.spef
    }
    eco_style_report "with sign-off via resistances and corner scales, flow SDC"
    eco_style_paths $work/eco_scaled_paths.rpt
} else {
    # Every sign-off setting, with the corrected ECO commands and the mode SDC
    set ::env(RESULTS_DIR) $work
    source $::env(CORRELATE_ECO_TIMING)
    uplevel #0 [list source $::env(CORRELATE_SDC)]
    set_propagated_clock [all_clocks]
    eco_extract eco_corrected
    eco_style_report "corrected, [file tail $::env(CORRELATE_SDC)]"
    eco_style_paths $work/eco_corrected_paths.rpt
}
puts "eco_style: done"
