# Clock arrival window on the routed database

# Sink pins of a clock: every input below the port that is not a tree cell or an antenna diode, as
# the clock check counts them
proc tsa_window_sinks {port} {
    set block [ord::get_db_block]
    set term [$block findBTerm $port]
    set queue [list [$term getNet]]
    set seen [dict create]
    set sinks {}
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_antenna* $master]} {
                continue
            }
            if {[regexp {^sg13g2_(buf|inv|lgcp|slgcp)_} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
                continue
            }
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            set arrival [tsa_us_pin_value $pin arrival_max_rise]
            if {$arrival ne ""} {
                lappend sinks [list $pin $arrival $net]
            }
        }
    }
    return $sinks
}

# Driver instance name of a database net, or an empty string
proc tsa_window_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

# The window's upper edge: the latest sink that no useful-skew buffer delays
proc tsa_window_top {sinks} {
    set top ""
    foreach sink $sinks {
        lassign $sink pin arrival net
        if {[string match uskew_buf* [tsa_window_driver $net]]} {
            continue
        }
        if {$top eq "" || $arrival > $top} {
            set top $arrival
        }
    }
    return $top
}

# Worst setup slack on a register's data inputs or on its outputs
proc tsa_window_setup {pin side} {
    set inst [get_cells -of_objects $pin]
    set pins {}
    foreach other [get_pins -of_objects $inst] {
        if {$other eq $pin} {
            continue
        }
        set direction [get_property $other direction]
        if {($side eq "in" && $direction eq "input") || ($side eq "out" && $direction eq "output")} {
            lappend pins $other
        }
    }
    return [tsa_us_worst $pins slack_max]
}

# Take out useful-skew buffers whose registers lie past the window's top and no longer need them
# Useful skew at global routing delays registers that fail there, and later repair can leave them
# with slack to spare: on run 64's routed database u_interp/u_scheduler/chunk_base sat 0.075 ns past
# the tree's latest sink behind two such buffers with 0.87 ns of setup slack going in. A buffer goes
# where each of its loads is a register that keeps in_margin of setup on its inputs once its clock
# comes the buffer's delay earlier.
proc tsa_window_remove_skew {sinks top in_margin} {
    set by_buffer [dict create]
    foreach sink $sinks {
        lassign $sink pin arrival net
        set driver [tsa_window_driver $net]
        if {[string match uskew_buf* $driver] && $arrival > $top} {
            dict set by_buffer $driver [$net getName]
        }
    }
    set removed 0
    set block [ord::get_db_block]
    dict for {name net_name} $by_buffer {
        set inst [$block findInst $name]
        set input_net [[$inst findITerm A] getNet]
        set output_net [$block findNet $net_name]
        set input_pin [get_pins "$name/A"]
        set delay ""
        set fits 1
        set loads {}
        foreach iterm [$output_net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[tsa_tree_master [$master getName]] || [$master isBlock]} {
                set fits 0
                break
            }
            set load [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$delay eq ""} {
                set delay [expr {[get_property $load arrival_max_rise] - [get_property $input_pin arrival_max_rise]}]
            }
            set setup [tsa_window_setup $load in]
            if {$setup ne "" && $setup - $delay < $in_margin} {
                set fits 0
                break
            }
            lappend loads $load
        }
        if {!$fits || [llength $loads] == 0} {
            puts "clock_window: $name kept, its registers need the delay"
            continue
        }
        set upper [get_nets -of_objects $input_pin]
        foreach load $loads {
            disconnect_pin [get_nets -of_objects $load] $load
            connect_pin $upper $load
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        incr removed
        puts [format "clock_window: removed %s, %d registers %.3f ns earlier" $name [llength $loads] $delay]
    }
    return $removed
}

# Delay the sinks that lie more than the window ahead of its top
# The builder balances gated against free branches coarsely, so the configuration lanes behind their
# clock gates came 0.59 ns ahead of the latest sink on run 58's routed tree. Each leaf net's early
# register pins get a buffer at their centroid, where their outputs keep out_margin of setup once
# clocked delay later and the delay keeps them inside the window.
proc tsa_window_delay_early {sinks floor top delay out_margin buffer_cell} {
    set by_net [dict create]
    foreach sink $sinks {
        lassign $sink pin arrival net
        if {$arrival >= $floor || $arrival + $delay > $top} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set setup [tsa_window_setup $pin out]
        if {$setup ne "" && $setup - $delay < $out_margin} {
            puts [format "clock_window: %s at %.3f ns has %.3f ns of setup out, not delayed" \
                [get_full_name $pin] $arrival $setup]
            continue
        }
        dict lappend by_net [$net getName] $pin
    }
    set added 0
    dict for {net_name pins} $by_net {
        insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
            -buffer_cell $buffer_cell -location [tsa_us_centroid $pins] \
            -buffer_name clkwindow_buf -net_name clkwindow_net
        incr added
        puts "clock_window: [llength $pins] early registers of $net_name behind a buffer"
    }
    return $added
}

# Bring every sink of the clock into a window below the tree's latest sink, pass by pass
proc tsa_clock_window {port window in_margin out_margin delay buffer_cell passes} {
    set changed 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        set sinks [tsa_window_sinks $port]
        set top [tsa_window_top $sinks]
        set arrivals [lmap sink $sinks {lindex $sink 1}]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest [tcl::mathfunc::max {*}$arrivals]
        puts [format "clock_window: pass %d, %d sinks from %.3f to %.3f ns, tree top %.3f ns" \
            $pass [llength $sinks] $earliest $latest $top]
        set floor [expr {$top - $window}]
        set count [tsa_window_remove_skew $sinks $top $in_margin]
        incr count [tsa_window_delay_early $sinks $floor $top $delay $out_margin $buffer_cell]
        incr changed $count
        if {$count == 0} {
            break
        }
    }
    set sinks [tsa_window_sinks $port]
    set arrivals [lmap sink $sinks {lindex $sink 1}]
    set ::tsa_window_top [tsa_window_top $sinks]
    set ::tsa_window_floor [expr {$::tsa_window_top - $window}]
    puts [format "clock_window: %d changes, sinks from %.3f to %.3f ns, window %.3f to %.3f ns" $changed \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $::tsa_window_floor \
        $::tsa_window_top]
    return $changed
}

# Size the window buffers that an earlier round placed as the given cell
proc tsa_window_size_buffers {cell} {
    set sized 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clkwindow_buf* [$inst getName]] && [[$inst getMaster] getName] ne $cell} {
            replace_cell [get_cells [$inst getName]] $cell
            incr sized
        }
    }
    puts "clock_window: $sized window buffers sized to $cell"
    return $sized
}
