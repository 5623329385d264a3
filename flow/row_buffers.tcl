# Buffers behind weak logic gates whose nets cross an SRAM row, inserted at placement
#
# The SRAM rows block the lower metals across their width, so a net with pins above and below a row
# is routed through the gap between two macros or around the row's ends. The placer's estimate times
# it by its Steiner length and does not see that detour, and the setup repair cannot size such a
# driver when the library has no stronger cell of its function (sg13g2_a22oi_1 has none). In run 81,
# the read-back select's sg13g2_a22oi_1 gates stood beside the capture banks, one row away from their
# sinks, and drove 0.43 to 0.66 pF once routed, 1.85 ns of setup at the slow corner.
#
# Every net whose driver is a logic cell of drive strength 1 or 2 (not a buffer, inverter, delay cell
# or flip-flop, which the repair sizes) and which has pins on both sides of an SRAM row, within
# margin um of the row's ends, gets a buffer_cell beside its driver, which takes all of its loads.
# The detailed placement that follows in flow/post_place.tcl legalizes the buffers.

proc tsa_row_crossing {pins rows margin} {
    foreach row $rows {
        lassign $row x_min y_min x_max y_max
        set above 0
        set below 0
        foreach pin $pins {
            lassign $pin x y
            if {$x < $x_min - $margin || $x > $x_max + $margin} {
                continue
            }
            if {$y >= $y_max} {
                set above 1
            } elseif {$y <= $y_min} {
                set below 1
            }
        }
        if {$above && $below} {
            return 1
        }
    }
    return 0
}

proc tsa_buffer_row_crossings {margin buffer_cell} {
    set block [ord::get_db_block]
    set margin_dbu [ord::microns_to_dbu $margin]
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $rows] == 0} {
        error "row_buffers: no SRAM macro in the block"
    }

    # Collect the nets first, since each buffer adds a net to the block
    set chosen {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver ""
        set pins {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend pins [list $x $y]
            }
        }
        if {$driver eq "" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set master [[$driver getInst] getMaster]
        if {[$master isBlock] || ![regexp {^sg13g2_(\w+)_(\d+)$} [$master getName] -> function size]} {
            continue
        }
        if {$size > 2 || [regexp {^(buf|inv|dly|s?df|dl|lgcp|slgcp|sdl)} $function]} {
            continue
        }
        if {![tsa_row_crossing $pins $rows $margin_dbu]} {
            continue
        }
        lappend chosen [list [$net getName] $driver]
    }

    set added 0
    foreach entry $chosen {
        lassign $entry net_name driver
        set net [get_nets $net_name]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {[llength $loads] == 0} {
            continue
        }
        set box [[$driver getInst] getBBox]
        set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        insert_buffer -net $net -load_pins $loads -buffer_cell $buffer_cell -location $location \
            -buffer_name row_buf -net_name row_net
        incr added
        puts [format "row_buffers: %s (%s/%s) with %d loads behind a %s" $net_name \
            [[$driver getInst] getName] [[$driver getMTerm] getName] [llength $loads] $buffer_cell]
    }
    puts "row_buffers: $added buffers behind weak logic gates whose nets cross an SRAM row"
    return $added
}
