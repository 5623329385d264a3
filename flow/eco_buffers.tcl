# Buffers that the ECO's repair does not insert: behind weak drivers of long wires on setup paths, and
# at SRAM outputs whose wires come near the SRAM's load limit
#
# The ECO's setup repair only sizes cells, and some drivers have no larger size in the library. In
# run 58's second round, u_error/_13450_, a sg13g2_a22oi_1, drove 94.1 fF towards u_interp's address
# mux with 1.226 ns of slew (0.876 ns of delay) on the path from u_error/tau[1] into coef_mem's
# A_ADDR[6]; the mux after it, a sg13g2_mux2_2, drove 139.7 fF with 0.456 ns of slew. A buffer beside
# such a driver takes the long wire off it.
#
# Every driver on the worst path of each endpoint whose setup slack is under slack_limit gets a
# buffer of buffer_cell beside it, which takes all of the driver's loads, where:
#   - the driver is a logic cell (not an SRAM, a port, a buffer or a delay cell, which the repair
#     sizes) below drive strength 4;
#   - its output slew at the timed corner is at least slew_limit;
#   - its net is not a clock net.
# The buffer's wires are timed only after the reroute: until then the driver's net keeps its extracted
# long wire and the buffer's net has none, so the timing after the edit is not the result.

proc tsa_setup_buffers {slack_limit slew_limit max_endpoints buffer_cell} {
    # Every path's pins first, since a pin query can free the paths (flow/useful_skew.tcl)
    set path_pins {}
    foreach path [find_timing_paths -path_delay max -group_path_count $max_endpoints \
            -endpoint_path_count 1 -slack_max $slack_limit -sort_by_slack] {
        foreach point [get_property $path points] {
            lappend path_pins [get_property $point pin]
        }
    }
    set drivers [dict create]
    foreach pin $path_pins {
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew eq "INF" || $slew < $slew_limit} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {_(4|8|16)$} $master] ||
                [regexp {^sg13g2_(buf|dly)} $master]} {
            continue
        }
        set db_net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
        if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} {
            continue
        }
        dict set drivers [get_full_name $pin] [list $pin $inst $slew]
    }

    set added 0
    dict for {pin_name entry} $drivers {
        lassign $entry pin inst slew
        set net [get_nets -of_objects $pin]
        set box [$inst getBBox]
        set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        set loads {}
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            lappend loads $load
        }
        if {[llength $loads] == 0} {
            continue
        }
        insert_buffer -net $net -load_pins $loads -buffer_cell $buffer_cell -location $location \
            -buffer_name setup_buf -net_name setup_net
        incr added
        puts [format "eco_buffers: %s (%s) with %.3f ns of slew and %d loads behind a %s" \
            $pin_name [[$inst getMaster] getName] $slew [llength $loads] $buffer_cell]
    }
    puts "eco_buffers: $added buffers behind weak drivers on setup paths"
    return $added
}

# A buffer beside each SRAM output pin whose net's capacitance at the corner is over fraction of the
# SRAM's Liberty limit, taking all of the net's loads
# repair_design finds such a net in violation but sizes its repair by the flow's wire estimate: in run
# 58's second round it left capture_bank4/u_macro/A_DOUT[53] at 66 fF against 64 fF, a 157 um wire to
# its read register whose extraction gives 63 fF of wire, and the sign-off found 65.81 fF.
proc tsa_buffer_macro_outputs {corner limit fraction buffer_cell} {
    set scene [sta::find_scene $corner]
    set added 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            set iterm [$inst findITerm [get_property $pin lib_pin_name]]
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            set sta_net [get_nets -of_objects $pin]
            # The timer gives farads
            set load [expr {1e12 * [$sta_net capacitance $scene max]}]
            if {$load <= $fraction * $limit} {
                continue
            }
            set loads [get_pins -of_objects $sta_net -filter "direction == input"]
            if {[llength $loads] == 0} {
                continue
            }
            set box [$iterm getBBox]
            set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
            insert_buffer -net $sta_net -load_pins $loads -buffer_cell $buffer_cell \
                -location $location -buffer_name dout_buf -net_name dout_net
            incr added
            puts [format "eco_buffers: %s/%s drives %.1f fF (limit %.0f fF), buffered at its pin" \
                [$inst getName] [[$iterm getMTerm] getName] [expr {1000 * $load}] \
                [expr {1000 * $limit}]]
        }
    }
    puts "eco_buffers: $added buffers at SRAM outputs"
    return $added
}

# Size up the buffers and inverters that the extraction shows over their load limit
# repair_design sizes its buffering by the flow's wire estimate, so it leaves such a net as it is: in
# run 65, place28043 and place28057 (sg13g2_buf_2, limit 600 fF) drove 640 fF at the start of the
# third round and 656 and 620 fF at its end.
proc tsa_size_overloaded_drivers {} {
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators -digits 3
    set text [sta::redirect_string_end]
    set sized 0
    set seen [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> name pin load]} {
            continue
        }
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        set cell [get_cells -quiet $name]
        if {$cell eq ""} {
            continue
        }
        set master [get_property $cell ref_name]
        if {![regexp {^(sg13g2_(?:buf|inv)_)(\d+)$} $master -> family size]} {
            puts "eco_buffers: $name ($master) drives [expr {1000 * $load}] fF over its limit and has no larger size"
            continue
        }
        set larger ""
        foreach candidate {2 4 8 16} {
            if {$candidate > $size && [get_lib_cells -quiet $family$candidate] ne ""} {
                set larger $family$candidate
                break
            }
        }
        if {$larger eq ""} {
            continue
        }
        replace_cell $cell $larger
        incr sized
        puts [format "eco_buffers: %s from %s to %s, %.1f fF" $name $master $larger [expr {1000 * $load}]]
    }
    puts "eco_buffers: $sized drivers sized up for their load"
    return $sized
}

# Report each SRAM output pin whose net's capacitance at the corner is over fraction of the SRAM's
# Liberty limit, and return how many are over the limit itself
proc tsa_report_macro_outputs {corner limit fraction} {
    set scene [sta::find_scene $corner]
    set over 0
    set near 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            set sta_net [get_nets -quiet -of_objects $pin]
            if {$sta_net eq ""} {
                continue
            }
            set load [expr {1e12 * [$sta_net capacitance $scene max]}]
            if {$load > $fraction * $limit} {
                incr near
                if {$load > $limit} {
                    incr over
                }
                puts [format "eco_buffers: %s drives %.2f fF at %s (limit %.0f fF)" [get_full_name $pin] \
                    [expr {1000 * $load}] $corner [expr {1000 * $limit}]]
            }
        }
    }
    puts "eco_buffers: $near SRAM outputs over [expr {round(100 * $fraction)}]% of their limit, $over over it"
    return $over
}
