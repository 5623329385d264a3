# Port timing of tsa, flat or as its view

proc fail {message} {
    puts "check_model.tcl: FAIL $message"
    exit 1
}

foreach name {TSA_CHECK_AS TSA_CHECK_LIBS TSA_CHECK_CLOCKS TSA_CHECK_CASES TSA_CHECK_NO_HOLD
              TSA_CHECK_CONDITIONS TSA_CHECK_LOAD TSA_CHECK_OUT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set as $::env(TSA_CHECK_AS)

# Read the block, flat with its parasitics or as its view under a top level
foreach lib $::env(TSA_CHECK_LIBS) { read_liberty $lib }
if {$as eq "flat"} {
    read_verilog $::env(TSA_CHECK_NETLIST)
    link_design tsa
} elseif {$as eq "view"} {
    read_liberty $::env(TSA_CHECK_VIEW)
    read_verilog $::env(TSA_CHECK_TOP)
    link_design tsa_top
    if {[llength [get_cells -quiet u_tsa]] != 1} { fail "the top level has no u_tsa" }
    set cell [get_lib_cells -quiet */tsa]
    if {[llength $cell] != 1 || [get_full_name [get_property [get_cells u_tsa] liberty_cell]] ne [get_full_name $cell]} {
        fail "u_tsa is not bound to the view"
    }
} else {
    fail "TSA_CHECK_AS must be flat or view"
}

# Constrain the ports alike in both runs
# No derate or uncertainty is set, since the view is written without them, and the clocks are
# asynchronous so that each port is timed against its own clock only.
set clock_ports {}
foreach {name port period} $::env(TSA_CHECK_CLOCKS) {
    create_clock -name $name -period $period [get_ports $port]
    lappend clock_ports $port
}
set_propagated_clock [all_clocks]
set groups {}
foreach clock [all_clocks] { lappend groups -group $clock }
set_clock_groups -asynchronous {*}$groups
foreach {port value} $::env(TSA_CHECK_CASES) { set_case_analysis $value [get_ports $port] }
# The asynchronous ports have no hold relation in the block's constraints, so the view has none.
foreach port $::env(TSA_CHECK_NO_HOLD) { set_false_path -hold -from [get_ports $port] }
set_load $::env(TSA_CHECK_LOAD) [all_outputs]
sta::set_recovery_removal_checks_enabled 1
set data_inputs [lmap port [all_inputs] { if {[get_full_name $port] in $clock_ports} continue; set port }]

# Report each port's slack against each clock in turn, with zero delays outside, for each driver
# and wire ahead of the data inputs
# The timer keeps each net's reduced model once it has timed it, which a later set_load does not
# reach, so the parasitics are read after the loads of each condition.
set table [open $::env(TSA_CHECK_OUT) w]
foreach {driver_name wire} $::env(TSA_CHECK_CONDITIONS) {
    lassign [split $driver_name /] driver driver_pin
    set_driving_cell -lib_cell $driver -pin $driver_pin [all_inputs]
    set_load $wire $data_inputs
    if {$as eq "flat"} {
        read_spef $::env(TSA_CHECK_SPEF)
        report_parasitic_annotation
    }
    set condition "$driver_name:$wire"
    foreach clock [all_clocks] {
        set name [get_full_name $clock]
        set_input_delay 0.0 -clock $clock $data_inputs
        set_output_delay 0.0 -clock $clock [all_outputs]
        foreach port [concat $data_inputs [all_outputs]] {
            set direction [get_property $port direction]
            puts $table [join [list $condition [get_full_name $port] $direction $name \
                [get_property $port slack_max] [get_property $port slack_min]] \t]
        }
        unset_input_delay -clock $clock $data_inputs
        unset_output_delay -clock $clock [all_outputs]
        puts "check_model.tcl: timed the ports against $name with $driver_name and $wire pF ahead"
    }
}
puts $table end
close $table
