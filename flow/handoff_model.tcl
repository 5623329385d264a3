# Timing model of one mode and corner

proc fail {message} {
    puts "handoff_model.tcl: FAIL $message"
    exit 1
}

foreach name {TSA_HANDOFF_DB TSA_HANDOFF_SPEF TSA_HANDOFF_LIBS TSA_HANDOFF_SDC TSA_HANDOFF_OUT TSA_HANDOFF_LIBRARY} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach path [concat $::env(TSA_HANDOFF_DB) $::env(TSA_HANDOFF_SPEF) $::env(TSA_HANDOFF_LIBS) $::env(TSA_HANDOFF_SDC)] {
    if {![file isfile $path]} { fail "$path does not exist" }
}
set out $::env(TSA_HANDOFF_OUT)
file mkdir $out
set started [clock seconds]

# Clock drivers, data slews and output loads of the tables
# Some port wires are long (130 fF on clk, 126 fF on s_axis_tuser[1]), and an ideal edge at the
# port times them 24 ps apart from a cell that drives them, so the clock points are real drivers.
# The view counts from the driver's arrival at its pin, and the chip adds its own driver's delay.
# A data port's own wire is mostly short, so no cell gives it the slow edge that the chip's wire
# will, and its points are ideal edges instead, anchored at the sign-off's driver. The loads span
# the sign-off's 10 fF to a long wire on the chip.
set drivers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set data_slews {0.02 0.1 0.25 0.6}
set loads {0.001 0.005 0.01 0.02 0.05 0.1 0.2}

# Load the routed block with the sign-off's extraction
foreach lib $::env(TSA_HANDOFF_LIBS) { read_liberty $lib }
read_db $::env(TSA_HANDOFF_DB)
set block [ord::get_db_block]
foreach item [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$item getName] / plain]} { $item rename $plain }
}

# Read the SPEF, whose names are divided by '|' since the flat names hold '/'
# The timer keeps each net's reduced model once it has timed it, which a later set_load does not
# reach, so the SPEF is read again after every change of load.
proc read_parasitics {} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(TSA_HANDOFF_SPEF)] 1]
    read_spef $::env(TSA_HANDOFF_SPEF)
    sta::set_path_divider /
}
read_parasitics

# Accept an unannotated driver only where its net has no load
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    fail "cannot read report_parasitic_annotation"
}
if {$partial > 0} { fail "$partial drivers are partly without parasitics" }
set loaded 0
foreach line [split $report \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} { fail "cannot find the unannotated driver $name" }
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr loaded
        puts "handoff_model.tcl: $name drives a load without parasitics"
    }
}
if {$loaded > 0} { fail "$loaded loaded nets have no parasitics" }
puts "handoff_model.tcl: parasitics on every loaded net, $unannotated unloaded drivers left out"

# Constrain as the sign-off does, then take the derates off
# write_timing_model sets them aside in any case, together with port delays and loads.
set ::clock_tree_built 1
source $::env(TSA_HANDOFF_SDC)
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
unset_timing_derate
read_parasitics
if {![info exists handoff_port_driver]} { fail "$::env(TSA_HANDOFF_SDC) names no port driver" }
lassign $handoff_port_driver port_driver port_driver_pin
set clock_ports {}
set clock_of {}
foreach clock [all_clocks] {
    foreach pin [$clock sources] {
        if {![$pin is_top_level_port]} { fail "clock [get_name $clock] starts inside the block" }
        lappend clock_ports [get_full_name $pin]
        dict set clock_of [get_full_name $pin] [get_name $clock]
    }
}
puts "handoff_model.tcl: clocks at [join $clock_ports {, }]"
set data_ports [lmap port [all_inputs] { if {[get_full_name $port] in $clock_ports} continue; set port }]

# The latest arrival at a pin of each clock edge and each transition there: {{clock edge transition} ns}
proc arrivals {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ [v^]max (\S+) ([v^]) } [$path tag] -> clock mark]} continue
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
            set key [list $clock $edge $transition]
            if {![dict exists $found $key] || $time > [dict get $found $key]} { dict set found $key $time }
        }
        $paths finish
    }
    return $found
}

proc port_loads {pin} {
    set found {}
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} { lappend found [[$edges next] to_pin] }
    $edges finish
    return $found
}

# Write the setup, hold and clock tree arcs for each data slew, with the sign-off's driver at the
# clock ports, then for each clock driver, with the sign-off's driver at the data ports
# Clock and data edges act on separate paths, so the view adds their effects. A driving cell
# cannot be taken off a port again, so the ideal edges come first.
set_driving_cell -lib_cell $port_driver -pin $port_driver_pin [get_ports $clock_ports]
set index 0
foreach slew $data_slews {
    set_input_transition $slew $data_ports
    write_timing_model -library_name $::env(TSA_HANDOFF_LIBRARY) -cell_name tsa $out/data_$index.lib
    puts "handoff_model.tcl: arcs with $slew ns edges at the data ports, [expr {[clock seconds] - $started}] s"
    incr index
}
set_driving_cell -lib_cell $port_driver -pin $port_driver_pin $data_ports
foreach driver $drivers {
    set_driving_cell -lib_cell $driver -pin X [get_ports $clock_ports]
    write_timing_model -library_name $::env(TSA_HANDOFF_LIBRARY) -cell_name tsa $out/clock_$driver.lib
    puts "handoff_model.tcl: arcs with $driver at the clock ports, [expr {[clock seconds] - $started}] s"
}

# Time clock to output at each driver and load
# write_timing_model keeps only the driver's table for an output and leaves out the wire behind it
# (46 ps at the slow corner on the 22.9 fF of m_axis_tlast), so these arcs are measured instead.
set outputs {}
set top_pins [[sta::top_instance] pin_iterator]
while {[$top_pins has_next]} {
    set pin [$top_pins next]
    if {[sta::pin_direction $pin] eq "output"} { lappend outputs $pin }
}
$top_pins finish
set table [open $out/outputs.tsv w]
puts $table "driver\tload\tport\tclock\tedge\ttransition\tarrival_ns\tslew_ns"
foreach load $loads {
    set_load $load [all_outputs]
    read_parasitics
    foreach driver $drivers {
        set_driving_cell -lib_cell $driver -pin X [get_ports $clock_ports]
        sta::worst_slack_cmd max
        foreach pin $outputs {
            set vertex [lindex [$pin vertices] 0]
            dict for {key time} [arrivals $pin] {
                lassign $key clock edge transition
                set clock_port [get_full_name [lindex [[sta::find_clock $clock] sources] 0]]
                set slew [expr {[$vertex slew $transition max] * 1e9}]
                puts $table [join [list $driver $load [get_full_name $pin] $clock_port $edge $transition \
                    [format %.5f $time] [format %.5f $slew]] \t]
            }
        }
    }
    puts "handoff_model.tcl: clock to output at [expr {$load * 1000}] fF, [expr {[clock seconds] - $started}] s"
}
close $table

# Time each driver into its port's whole capacitance, as the chip's timer does at the view's pin
# The view counts from that arrival, and its slew there indexes the tables. The timer puts a port
# driver's delay on the wire to the port's loads, so that is where it is read.
set_delay_calculator lumped_cap
proc driven {facts ports label} {
    sta::worst_slack_cmd max
    set count 0
    foreach port $ports {
        set pin [sta::find_pin $port]
        set vertex [lindex [$pin vertices] 0]
        set own [arrivals $pin]
        foreach transition {rise fall} {
            set delay {}
            foreach load [port_loads $pin] {
                dict for {key time} [arrivals $load] {
                    lassign $key clock edge load_transition
                    if {$load_transition ne $transition || ![dict exists $own $key]} continue
                    set difference [expr {$time - [dict get $own $key]}]
                    if {$delay eq "" || $difference < $delay} { set delay $difference }
                }
            }
            if {$delay eq ""} continue
            set slew [expr {[$vertex slew $transition max] * 1e9}]
            puts $facts [join [list $label $port $transition [format %.5f $delay] [format %.5f $slew]] \t]
            incr count
        }
    }
    return $count
}
set facts [open $out/drivers.tsv w]
puts $facts "driver\tport\ttransition\tdelay_ns\tslew_ns"
set measured [driven $facts [lmap port $data_ports { get_full_name $port }] $port_driver]
puts "handoff_model.tcl: $port_driver at [expr {$measured / 2}] data ports"
foreach driver $drivers {
    set_driving_cell -lib_cell $driver -pin X [get_ports $clock_ports]
    if {[driven $facts $clock_ports $driver] != 2 * [llength $clock_ports]} { fail "$driver does not reach every clock port's loads" }
}
close $facts

# Record the outline for the view's area
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set facts [open $out/block.tsv w]
puts $facts "die_um\t[expr {double([$die dx]) / $dbu}]\t[expr {double([$die dy]) / $dbu}]"
puts $facts "drivers\t[join $drivers \t]"
puts $facts "data_slews_ns\t[join $data_slews \t]"
puts $facts "clock_ports\t[join $clock_ports \t]"
puts $facts "port_driver\t$port_driver"
puts $facts "loads_pf\t[join $loads \t]"
close $facts
puts "handoff_model.tcl: wrote $out in [expr {[clock seconds] - $started}] s"
