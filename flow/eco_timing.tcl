# ECO extraction as the sign-off does it

# Scale the capacitance of each corner as the sign-off's SPEF header does
set eco_cap_scales {slow 1.12 fast 0.88 typ 1.0}

# Extract once, then write and read a SPEF for each corner with its capacitance unit scaled
# The extraction rewrites the wires it reads: on run 52's routed database the wire entries went from
# 2,269,211 to 440,258 and the router's min-area patches were gone (runs/23_touched_reroute.rst). A
# session that keeps wires for the router must therefore not extract; the ECO reads the SPEF that
# flow/eco_extract.tcl wrote in a session of its own.
proc eco_extract {name} {
    set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    set raw $::env(RESULTS_DIR)/$name.spef
    write_spef $raw

    set in [open $raw]
    set text [read $in]
    close $in
    foreach corner $::env(CORNERS) {
        set scale [dict get $::eco_cap_scales $corner]
        set scaled $text
        if {[regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $scale PF" scaled] != 1} {
            error "eco_extract: no *C_UNIT 1 PF line in $raw"
        }
        set file $::env(RESULTS_DIR)/${name}_$corner.spef
        set out [open $file w]
        puts -nonewline $out $scaled
        close $out
    }
    eco_read $name
}

# Read the SPEF of each corner that eco_extract wrote
proc eco_read {name} {
    foreach corner $::env(CORNERS) {
        set file $::env(RESULTS_DIR)/${name}_$corner.spef
        if {![file exists $file]} {
            error "eco_read: no $file"
        }
        read_spef -corner $corner $file
    }
}
