# Scan shift mode

set tsa_mode shift
source [file join [file dirname [file normalize [info script]]] tsa_clocks.tcl]

# Take resets from the pin, bypassing the reset synchronizer
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [file normalize [info script]]] tsa_interfaces.tcl]

# Scan enable
# scan_en is left free in this mode, so that its tree to every scan flop and clock gate is timed
# for the shift and for the capture cycle between shifts. The tester drives it with the scan
# inputs' budget of half the 40 ns shift clock.
set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
