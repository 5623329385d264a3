# Setup repair at placement

source [file join [file dirname [info script]] row_buffers.tcl]

# Buffer the weak gates whose nets cross an SRAM row, before the repair times them
tsa_buffer_row_crossings 100 300 sg13g2_buf_4

# Repair setup on the placed netlist, since ORFS repairs only after the clock tree
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -skip_last_gasp -sequence $::env(SETUP_MOVE_SEQUENCE)

# Legalize what the repair moved or added
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# Connect the supply pins of port, scan and repair buffers
global_connect
