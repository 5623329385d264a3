# Useful skew ahead of timing repair at global routing
#
# The setup misses left after the tree are long paths in the error unit (three CORDIC iterations from
# u_error/e7_x to e8_x, and the normalizer and reciprocal into e7_integral) whose capturing register
# is clocked up to 0.58 ns ahead of the launching one, 0.22 ns of it from the constraints' 5% derate
# on about 2.4 ns of insertion (run 43). The same registers launch paths with slack: on run 43's
# routed database, at the sign-off's extraction, e7_integral missed by 0.521 ns going in and had
# +0.394 ns coming out, e8_x +3.939 ns and e6_y +0.844 ns. Delaying such a register's clock pin by
# a buffer moves the slack from its outputs to its inputs.
#
# A register gets a buffer on its clock pin only where every bound below holds for the buffer's
# step, so that no other check pays for it:
#   - its worst setup slack going in is negative;
#   - its worst setup slack coming out (paths launched from it) stays above out_margin;
#   - its worst hold or removal slack going in stays above hold_margin, where the path comes from
#     another register and the pin has no setup room for a hold buffer (tsa_us_hold_room);
#   - its clock stays at least skew_margin earlier than the latest register or macro clock pin of the
#     clock, or than a given ceiling (the ECO's clock window), so that insertion and the spread of
#     arrivals do not grow.
# Registers on one leaf net share a buffer at their centroid. The passes repeat on the new timing.

proc tsa_us_pin_value {pin property} {
    set value [get_property $pin $property]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        return ""
    }
    return $value
}

# Worst of a property over pins, or an empty string where none has a value
proc tsa_us_worst {pins property} {
    set worst ""
    foreach pin $pins {
        set value [tsa_us_pin_value $pin $property]
        if {$value eq ""} {
            continue
        }
        if {$worst eq "" || $value < $worst} {
            set worst $value
        }
    }
    return $worst
}

proc tsa_us_centroid {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $pins]
    return [list [ord::dbu_to_microns [expr {round($x / $count)}]] \
        [ord::dbu_to_microns [expr {round($y / $count)}]]]
}

# Worst hold slack going into a register that a later clock at its pin would cut, or "short" where a
# step would leave an input pin under hold_margin with no setup room for a hold buffer
# A path from the register to itself (an enable's feedback through a mux) moves with the clock and is
# left out. A pin whose setup slack is at least 1 ns plus the step, such as a scan input, may fall
# under the margin, since the hold repair that follows can delay its path.
proc tsa_us_hold_room {inst inputs step hold_margin} {
    set name [get_full_name $inst]
    set worst ""
    foreach pin $inputs {
        set hold [tsa_us_pin_value $pin slack_min]
        if {$hold eq "" || $hold - $step >= $hold_margin} {
            if {$hold ne "" && ($worst eq "" || $hold < $worst)} {
                set worst $hold
            }
            continue
        }
        # The worst hold path from another register
        set hold ""
        foreach path [find_timing_paths -to $pin -path_delay min -group_path_count 50 \
                -endpoint_path_count 50 -unique_paths_to_endpoint] {
            set start [get_cells -quiet -of_objects [get_property $path startpoint]]
            if {$start eq "" || [get_full_name $start] ne $name} {
                set hold [get_property $path slack]
                break
            }
        }
        if {$hold eq "" || $hold - $step >= $hold_margin} {
            continue
        }
        set setup [tsa_us_pin_value $pin slack_max]
        if {$setup eq "" || $setup < 1.0 + $step} {
            return short
        }
        if {$worst eq "" || $hold < $worst} {
            set worst $hold
        }
    }
    return $worst
}

# One pass: returns the number of buffers inserted
proc tsa_useful_skew_pass {clock step out_margin hold_margin skew_margin max_buffers {ceiling ""}} {
    set clock_pins [all_registers -clock $clock -clock_pins]
    set latest ""
    foreach pin $clock_pins {
        set arrival [tsa_us_pin_value $pin arrival_max_rise]
        if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
            set latest $arrival
        }
    }
    if {$latest eq ""} {
        error "useful_skew: no clock arrival at the registers of $clock"
    }
    if {$ceiling ne ""} {
        set latest $ceiling
    }

    # Registers that may take one step, by leaf net
    set by_net [dict create]
    set chosen 0
    foreach clock_pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set inst [get_cells -of_objects $clock_pin]
        if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
            continue
        }
        set inputs {}
        set outputs {}
        foreach pin [get_pins -of_objects $inst] {
            if {$pin eq $clock_pin} {
                continue
            }
            if {[get_property $pin direction] eq "input"} {
                lappend inputs $pin
            } elseif {[get_property $pin direction] eq "output"} {
                lappend outputs $pin
            }
        }
        set setup_in [tsa_us_worst $inputs slack_max]
        if {$setup_in eq "" || $setup_in >= 0} {
            continue
        }
        set setup_out [tsa_us_worst $outputs slack_max]
        set hold_in [tsa_us_hold_room $inst $inputs $step $hold_margin]
        set arrival [tsa_us_pin_value $clock_pin arrival_max_rise]
        if {$arrival eq ""} {
            continue
        }
        if {$setup_out ne "" && $setup_out - $step < $out_margin} {
            continue
        }
        if {$hold_in eq "short"} {
            continue
        }
        if {$arrival + $step > $latest - $skew_margin} {
            continue
        }
        set net [get_nets -of_objects $clock_pin]
        dict lappend by_net [get_full_name $net] $clock_pin
        incr chosen
        puts [format "useful_skew: %s in %.3f out %s hold %s clock %.3f ns" [get_full_name $inst] $setup_in \
            [expr {$setup_out eq "" ? "none" : [format %.3f $setup_out]}] \
            [expr {$hold_in eq "" ? "none" : [format %.3f $hold_in]}] $arrival]
    }

    set added 0
    dict for {net pins} $by_net {
        if {$added >= $max_buffers} {
            break
        }
        insert_buffer -net [get_nets $net] -load_pins $pins -buffer_cell sg13g2_buf_2 \
            -location [tsa_us_centroid $pins] -buffer_name uskew_buf -net_name uskew_net
        incr added
    }
    puts [format "useful_skew: latest clock pin %.3f ns, %d registers on %d leaf nets, %d buffers" \
        $latest $chosen [dict size $by_net] $added]
    return $added
}

proc tsa_useful_skew {clock passes step out_margin hold_margin skew_margin max_buffers {ceiling ""}} {
    set total 0
    for {set pass 0} {$pass < $passes && $total < $max_buffers} {incr pass} {
        puts "useful_skew: pass $pass"
        set added [tsa_useful_skew_pass $clock $step $out_margin $hold_margin $skew_margin \
            [expr {$max_buffers - $total}] $ceiling]
        incr total $added
        if {$added == 0} {
            break
        }
    }
    puts "useful_skew: $total buffers on clock pins of $clock"
    return $total
}

# Early launch
# A register whose outputs fail and whose inputs have room can take its clock from higher up the
# tree. In run 45 every failing path at sign-off started at one of eleven u_error/normalizer_select
# registers (-0.194 ns), whose inputs had +2.2 ns, and the next startpoint into the same endpoints
# had +0.263 ns. The registers of such a leaf net move to a new buffer on the net that feeds the buffer
# levels above their leaf buffer, where the tree is earlier by those buffers' delay. The move is taken
# only where the inputs keep in_margin of setup and the outputs hold_margin of hold.
# Loads on a net: its input pins and output ports
proc tsa_us_load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    return $loads
}

# Take out buffers that drive nothing but the tree's dummy loads, and the buffers above them that
# then drive nothing
# Run 58's first ECO round moved all eight registers of clknet_leaf_43_clk_regs to an early buffer,
# and its tree buffer stayed on the tree without loads: the extraction writes no such net, so the
# clock check found no parasitics for it, and the buffer still loaded the net above it. The clock tree
# synthesis's own dummy loads (clkload*, buffers with nothing on their outputs that balance a net's
# load) stay where their net keeps another load.
proc tsa_us_real_loads {net} {
    set loads 0
    set dummies {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            if {[string match clkload* [[$iterm getInst] getName]]} {
                lappend dummies [$iterm getInst]
            } else {
                incr loads
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    return [list $loads $dummies]
}

proc tsa_remove_unloaded_buffers {} {
    set removed 0
    while {1} {
        set unloaded {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] ||
                    [string match clkload* [$inst getName]]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set net [$iterm getNet]
                    if {$net eq "NULL"} {
                        lappend unloaded [list $inst $net {}]
                    } else {
                        lassign [tsa_us_real_loads $net] loads dummies
                        if {$loads == 0} {
                            lappend unloaded [list $inst $net $dummies]
                        }
                    }
                }
            }
        }
        if {[llength $unloaded] == 0} {
            break
        }
        foreach entry $unloaded {
            lassign $entry inst net dummies
            set name [$inst getName]
            # Through the database, whose callbacks tell the timer; the timer's names of gated leaves
            # lack the database's escapes (run 58)
            foreach dummy $dummies {
                puts "early_launch: removed [$dummy getName], a dummy load on [$net getName]"
                odb::dbInst_destroy $dummy
            }
            odb::dbInst_destroy $inst
            if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
            incr removed
            puts "early_launch: removed $name, which drove no load"
        }
    }
    return $removed
}

proc tsa_early_launch {clock levels in_margin hold_margin buffer_delay max_fanout {floor ""}} {
    set by_net [dict create]
    foreach clock_pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set inst [get_cells -of_objects $clock_pin]
        if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
            continue
        }
        set inputs {}
        set outputs {}
        foreach pin [get_pins -of_objects $inst] {
            if {$pin eq $clock_pin} {
                continue
            }
            if {[get_property $pin direction] eq "input"} {
                lappend inputs $pin
            } elseif {[get_property $pin direction] eq "output"} {
                lappend outputs $pin
            }
        }
        set setup_out [tsa_us_worst $outputs slack_max]
        if {$setup_out eq "" || $setup_out >= 0} {
            continue
        }
        set setup_in [tsa_us_worst $inputs slack_max]
        if {$setup_in eq ""} {
            continue
        }

        # Climb once: run 53 moved nine registers a second time, two levels above their first
        # buffer, and the new buffers' input wires took 0.24 ns more than the estimate
        # The database's name, since the timer's drops the escapes of a gated leaf such as
        # clknet_0_u_config\/u_status\/register_clk, which findNet then misses (run 58)
        set db_inst [sta::sta_to_db_inst $inst]
        set db_net [[$db_inst findITerm [get_property $clock_pin lib_pin_name]] getNet]
        set net_name [$db_net getName]
        if {[string match early_net* $net_name]} {
            continue
        }
        # insert_buffer ignores -net_name for a single load (RSZ-0069), so the driver counts too
        set early 0
        foreach iterm [$db_net getITerms] {
            if {[$iterm isOutputSignal] && [string match early_buf* [[$iterm getInst] getName]]} {
                set early 1
            }
        }
        if {$early} {
            continue
        }

        # Hold paths from the register, each with its endpoint's setup slack
        # Read every path before the pins, since a pin query can free the paths
        set ends {}
        foreach path [find_timing_paths -from $inst -path_delay min -group_path_count 20 \
                -endpoint_path_count 1] {
            lappend ends [list [get_property $path slack] [get_property $path endpoint]]
        }
        set hold_paths [lmap end $ends {
            list [lindex $end 0] [tsa_us_pin_value [lindex $end 1] slack_max]
        }]
        dict lappend by_net $net_name [list $clock_pin $setup_in $hold_paths]
    }

    set added 0
    dict for {net_name entries} $by_net {
        # Climb the given number of buffers above the leaf
        set net [[ord::get_db_block] findNet $net_name]
        if {$net eq "NULL"} {
            # Taken out with an unloaded buffer above
            continue
        }
        set upper $net
        for {set level 0} {$level < $levels} {incr level} {
            set driver "NULL"
            foreach iterm [$upper getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
                set upper "NULL"
                break
            }
            set upper "NULL"
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set upper [$iterm getNet]
                }
            }
            if {$upper eq "NULL"} {
                break
            }
        }
        if {$upper eq "NULL"} {
            puts "early_launch: $net_name has no buffer $levels levels up"
            continue
        }

        # Earliest gain: the clock at the upper net's loads against the leaf, less the new buffer
        set leaf_arrival [tsa_us_pin_value [lindex $entries 0 0] arrival_max_rise]
        set upper_arrival ""
        foreach iterm [$upper getITerms] {
            if {[$iterm isInputSignal]} {
                set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                set arrival [tsa_us_pin_value $pin arrival_max_rise]
                if {$arrival ne "" && ($upper_arrival eq "" || $arrival > $upper_arrival)} {
                    set upper_arrival $arrival
                }
            }
        }
        if {$leaf_arrival eq "" || $upper_arrival eq ""} {
            continue
        }
        set gain [expr {$leaf_arrival - $upper_arrival - $buffer_delay}]
        # The gain is taken at half its slow-corner size against hold at the fast corner, where the
        # tree is 0.44 times as long (run 45). An endpoint that would fall under hold_margin must have
        # 1 ns plus the gain of setup room, for the hold repair that follows.
        set pins {}
        foreach entry $entries {
            lassign $entry clock_pin setup_in hold_paths
            set fits [expr {$setup_in - $gain >= $in_margin}]
            foreach hold_path $hold_paths {
                lassign $hold_path hold setup
                if {$hold - 0.5 * $gain < $hold_margin && ($setup eq "" || $setup < 1.0 + $gain)} {
                    set fits 0
                }
            }
            if {$fits} {
                lappend pins $clock_pin
            }
        }
        if {$gain < 0.05 || [llength $pins] == 0} {
            puts [format "early_launch: %s gains %.3f ns, not taken" $net_name $gain]
            continue
        }
        if {$floor ne "" && $leaf_arrival - $gain < $floor} {
            puts [format "early_launch: %s gains %.3f ns, but would leave the clock window" $net_name $gain]
            continue
        }
        # The new buffer is one more load on the upper net, which stays within the library's fanout
        # limit: run 58's round 1 gave clknet_3_0_1_clk_regs five early buffers, a fanout of 10
        # against 8 at the sign-off
        if {[tsa_us_load_count $upper] + 1 > $max_fanout} {
            puts [format "early_launch: %s gains %.3f ns, but %s has %d loads already" $net_name \
                $gain [$upper getName] [tsa_us_load_count $upper]]
            continue
        }

        # Move the clock pins to the upper net, then give them a buffer of their own at their centroid
        # Run 58's first ECO round put the buffers beside the upper net's driver instead: the new
        # leaf wire then carried 0.346 pF behind early_buf32372, its registers saw 0.535 ns of clock
        # slew, and setup ended at -0.572 ns (runs/23_touched_reroute.rst).
        set upper_net [get_nets [$upper getName]]
        foreach pin $pins {
            disconnect_pin [get_nets -of_objects $pin] $pin
            connect_pin $upper_net $pin
        }
        insert_buffer -net $upper_net -load_pins $pins -buffer_cell sg13g2_buf_8 \
            -location [tsa_us_centroid $pins] -buffer_name early_buf -net_name early_net
        incr added
        puts [format "early_launch: %d registers of %s onto %s, about %.3f ns earlier" \
            [llength $pins] $net_name [$upper getName] $gain]
        # A leaf buffer whose registers have all moved goes, and so may the one above it, which
        # frees a load on the upper net for the next leaf
        tsa_remove_unloaded_buffers
    }
    puts "early_launch: $added buffers on clock pins of $clock"
    return $added
}
