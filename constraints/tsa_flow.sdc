# Implementation constraints

set tsa_mode flow

# Find the shared files
# ORFS reads a copy of this file from its results folder, so the flow names the folder.
if {[info exists ::env(TSA_CONSTRAINTS_DIR)]} {
    set constraints_dir $::env(TSA_CONSTRAINTS_DIR)
} else {
    set constraints_dir [file dirname [file normalize [info script]]]
}
source [file join $constraints_dir tsa_clocks.tcl]
source [file join $constraints_dir tsa_interfaces.tcl]

# Scan and test controls
# scan_en and test_mode are left free here so that placement and repair also see the shift and
# reset bypass paths. Both are held static through a shift or a capture, so their input delay is zero.
set_input_delay {*}$outside 0.0 [get_ports {scan_en test_mode}]
# Hold repair must not pad test_mode. Every sign-off mode fixes it by case analysis, so no signed-off
# path starts there, and it changes only outside a test. In run 32 the ECO's hold repair put 1.6 ns of
# delay cells between test_mode and the reset tree, and recovery failed by 0.98 ns. scan_en keeps its
# hold relation, since the shift mode times it as a tester input.
set_false_path -hold -from [get_ports test_mode]
