# Clock sinks far from their driver

proc tsa_tree_master {name} {
    return [regexp {^sg13g2_(buf|inv|lgcp|slgcp)_} $name]
}

# Whether a net is driven by a useful-skew or early-launch buffer, whose delay is the skew that
# those steps set (flow/useful_skew.tcl); the steps below leave such nets as they are
# insert_buffer ignores -net_name for a single load (RSZ-0069), so the driver's name decides.
proc tsa_skew_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(uskew|early|clkwindow)_buf} [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

# Clock nets from the ports through buffers, inverters and clock gates
proc tsa_clock_db_nets {} {
    set nets {}
    set queue {}
    foreach port {clk tck} {
        set term [[ord::get_db_block] findBTerm $port]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} {
            lappend queue [$term getNet]
        }
    }
    set seen [dict create]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![tsa_tree_master [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $nets
}

proc tsa_pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Halve a list of {iterm x y} along its wider side until each part spans at most span
proc tsa_span_groups {points span} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= 1 || ($width + $height <= $span && [llength $points] <= 8)} {
        return [list $points]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [tsa_span_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
        [tsa_span_groups [lrange $sorted $half end] $span]]
}

# Buffer each group of clock sinks that lies farther than span from its driver
# Register, macro and clock gate pins at the far end of a long leaf wire see its whole slew, and a
# clock gate there also starts its branch late. Each far group gets a buffer at its centroid.
proc tsa_buffer_far_sinks {span} {
    set added 0
    foreach net [tsa_clock_db_nets] {
        set driver "NULL"
        set points {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal] && ![regexp {^sg13g2_(buf|inv)_} \
                    [[[$iterm getInst] getMaster] getName]]} {
                lappend points [list $iterm {*}[tsa_pin_point $iterm]]
            }
        }
        if {[llength $points] == 0} {
            continue
        }
        # A far-sink buffer behind an early-launch buffer would add its delay back: in run 58's second
        # ECO round the registers then climbed the tree again
        if {[tsa_skew_net $net]} {
            continue
        }
        if {$driver eq "NULL"} {
            set term [lindex [$net getBTerms] 0]
            lassign [$term getFirstPinLocation] found x y
            set origin [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        } else {
            set origin [tsa_pin_point $driver]
        }
        foreach group [tsa_span_groups $points $span] {
            set count [llength $group]
            set x 0.0
            set y 0.0
            foreach point $group {
                set x [expr {$x + [lindex $point 1] / $count}]
                set y [expr {$y + [lindex $point 2] / $count}]
            }
            set far 0.0
            foreach point $group {
                set far [expr {max($far, abs([lindex $point 1] - [lindex $origin 0]) + \
                    abs([lindex $point 2] - [lindex $origin 1]))}]
            }
            if {$far <= $span} {
                continue
            }
            set pins [lmap point $group {
                set iterm [lindex $point 0]
                get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }]
            insert_buffer -net [get_nets [$net getName]] -load_pins $pins -buffer_cell sg13g2_buf_8 \
                -location [list $x $y] -buffer_name clkfar_buf -net_name clkfar_net
            incr added
        }
    }
    puts "clock_leaves: $added buffers ahead of clock sinks over $span um from their driver"
    return $added
}

# Placement boxes of the SRAM macros in um
proc tsa_macro_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                ord::dbu_to_microns $value
            }]
        }
    }
    return $boxes
}

# Whether a horizontal (axis 1) or vertical (axis 2) segment runs through a macro
proc tsa_segment_blocked {boxes axis at from to} {
    set low [expr {min($from, $to)}]
    set high [expr {max($from, $to)}]
    foreach box $boxes {
        lassign $box x_min y_min x_max y_max
        if {$axis == 1 && $at > $y_min && $at < $y_max && $high > $x_min && $low < $x_max} {
            return 1
        }
        if {$axis == 2 && $at > $x_min && $at < $x_max && $high > $y_min && $low < $y_max} {
            return 1
        }
    }
    return 0
}

# Buffer each group of leaf sinks that an SRAM lies between and its driver
# Leaf wires cannot cross an SRAM row on Metal2 to Metal5, and in run 45 they did not take TopMetal1
# either: the leaf of u_config/gen_segment[4] ran from its buffer under capture_bank4 around the
# row's west end to three registers above it, 0.21 pF, and 32 register clock pins on such leaves saw
# up to 256 ps of clock slew at the typical corner (limit 150). Where both L-shaped routes from the
# driver to a sink run through a macro, the sink joins a group of such sinks at most span across,
# and each group gets a buffer at its centroid, so that only one buffer input hangs on the long wire.
# Only register pins count: a buffer ahead of a clock gate would delay its whole branch, and an
# SRAM's own clock pins lie on its edge.
proc tsa_buffer_macro_crossings {span} {
    set boxes [tsa_macro_boxes]
    set added 0
    foreach net [tsa_clock_db_nets] {
        set driver "NULL"
        set points {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock] && \
                    ![tsa_tree_master [[[$iterm getInst] getMaster] getName]]} {
                lappend points [list $iterm {*}[tsa_pin_point $iterm]]
            }
        }
        if {[llength $points] == 0 || $driver eq "NULL" || [tsa_skew_net $net]} {
            continue
        }
        lassign [tsa_pin_point $driver] origin_x origin_y
        set blocked {}
        foreach point $points {
            lassign $point iterm x y
            set across_first [expr {[tsa_segment_blocked $boxes 1 $origin_y $origin_x $x] || \
                [tsa_segment_blocked $boxes 2 $x $origin_y $y]}]
            set up_first [expr {[tsa_segment_blocked $boxes 2 $origin_x $origin_y $y] || \
                [tsa_segment_blocked $boxes 1 $y $origin_x $x]}]
            if {$across_first && $up_first} {
                lappend blocked $point
            }
        }
        if {[llength $blocked] == 0} {
            continue
        }
        foreach group [tsa_span_groups $blocked $span] {
            set count [llength $group]
            set x 0.0
            set y 0.0
            foreach point $group {
                set x [expr {$x + [lindex $point 1] / $count}]
                set y [expr {$y + [lindex $point 2] / $count}]
            }
            set pins [lmap point $group {
                set iterm [lindex $point 0]
                get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }]
            insert_buffer -net [get_nets [$net getName]] -load_pins $pins -buffer_cell sg13g2_buf_8 \
                -location [list $x $y] -buffer_name clkcross_buf -net_name clkcross_net
            incr added
        }
    }
    puts "clock_leaves: $added buffers ahead of clock sinks with an SRAM between them and their driver"
    return $added
}

# Mark every clock net, and give the nets above the leaf buffers the trunk rule
# A net whose loads are all buffers, inverters or clock gates lies above the leaf buffers, so it is
# trunk; a net that reaches a register or a macro pin is a leaf net.
proc tsa_mark_clock_nets {rule} {
    set clock_nets 0
    set trunk_nets 0
    foreach net [tsa_clock_db_nets] {
        $net setSigType CLOCK
        incr clock_nets
        set trunk 1
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            if {![tsa_tree_master [[[$iterm getInst] getMaster] getName]]} {
                set trunk 0
            }
        }
        if {$trunk && $loads > 0} {
            $net setNonDefaultRule $rule
            incr trunk_nets
        }
    }
    return [list $clock_nets $trunk_nets]
}

# Buffer the register clock pins whose extracted slew is over a limit
# Run 50 left one pin, u_interp/u_scheduler/entry[12], at 150.27 ps of clock slew at the typical
# corner (limit 150): it hangs 360 um from a level-5 tree buffer, under the far-sink span. The ECO
# times the slow corner's slew, where clock pins see about 1.35 times the typical figure (0.202 ns
# against 0.150 ns there), so a limit of 0.18 ns at the slow corner keeps the typical corner under
# 135 ps. The pins over it join groups at most span across, each behind a buffer at its centroid.
# The nets behind useful-skew and early-launch buffers are left as they are, since their delay is
# the skew that those steps set; their pins run at 0.59 times the slow corner's slew at typical
# (u_interp/g_lane[3] accumulators, 0.221 and 0.131 ns in run 50).
proc tsa_buffer_slow_clock_pins {limit span} {
    set by_net [dict create]
    foreach net [tsa_clock_db_nets] {
        if {[regexp {^(uskew|early|clkwindow)_net} [$net getName]] || [tsa_skew_net $net]} {
            continue
        }
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || [$master isBlock] || [tsa_tree_master [$master getName]]} {
                continue
            }
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew ne "INF" && $slew > $limit} {
                dict lappend by_net [$net getName] [list $iterm {*}[tsa_pin_point $iterm]]
                puts [format "clock_leaves: %s at %.3f ns of slew" [get_full_name $pin] $slew]
            }
        }
    }
    set added 0
    dict for {net_name points} $by_net {
        foreach group [tsa_span_groups $points $span] {
            set count [llength $group]
            set x 0.0
            set y 0.0
            foreach point $group {
                set x [expr {$x + [lindex $point 1] / $count}]
                set y [expr {$y + [lindex $point 2] / $count}]
            }
            set pins [lmap point $group {
                set iterm [lindex $point 0]
                get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }]
            insert_buffer -net [get_nets $net_name] -load_pins $pins -buffer_cell sg13g2_buf_8 \
                -location [list $x $y] -buffer_name clkslew_buf -net_name clkslew_net
            incr added
        }
    }
    puts "clock_leaves: $added buffers ahead of clock pins over $limit ns of slew"
    return $added
}
