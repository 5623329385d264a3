# Buffers behind weak logic gates whose nets cross an SRAM row, inserted at placement
#
# The SRAM rows block the lower metals across their width, so a net with pins above and below a row
# is routed through the gap between two macros or around the row's ends. The placer's estimate times
# it by its Steiner length and does not see that path, and the setup repair cannot size such a driver
# when the library has no stronger cell of its function (sg13g2_a22oi_1 has none). In run 81, the
# read-back select's sg13g2_a22oi_1 gates stood in the channels beside the row gaps, one row away from
# their sinks, and drove 0.43 to 0.66 pF once routed, 1.85 ns of setup at the slow corner.
#
# Every net whose driver is a logic cell of drive strength 1 or 2 (not a buffer, inverter, delay cell
# or flip-flop, which the repair sizes) and which has pins on both sides of an SRAM row, within
# margin um of the row's ends, gets a buffer_cell that takes all of its loads.
#
# Where the driver stands between two macro rows and a gap of the row that its net crosses first lies
# within gap_reach um of it in x, the buffer goes into that gap, at the end that faces the driver: the gap's rows hold no other logic (a soft blockage keeps the placer out), and the net passes
# there anyway. In run 85, buffers beside their drivers crowded the south channel at the gap's mouth,
# where most of these drivers stand, and global routing ended with 37 gcells over capacity there.
# Every other buffer goes beside its driver. The detailed placement that follows in
# flow/post_place.tcl legalizes the buffers.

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

# The macro rows as bands {y_min y_max gaps}, where each gap is {x_min x_max} between two macros of the
# band
proc tsa_macro_bands {rows} {
    set bands [dict create]
    foreach row $rows {
        lassign $row x_min y_min x_max y_max
        dict lappend bands [list $y_min $y_max] [list $x_min $x_max]
    }
    set result {}
    dict for {key spans} $bands {
        set spans [lsort -integer -index 0 $spans]
        set gaps {}
        for {set i 1} {$i < [llength $spans]} {incr i} {
            set west [lindex $spans [expr {$i - 1}] 1]
            set east [lindex $spans $i 0]
            if {$east > $west} {
                lappend gaps [list $west $east]
            }
        }
        lappend result [list {*}$key $gaps]
    }
    return [lsort -integer -index 0 $result]
}

# The location of the buffer in a gap, or "" to put it beside the driver
proc tsa_gap_location {bands driver_xy load_ys reach inset} {
    lassign $driver_xy x y
    # The band right below and right above the driver, if the driver stands between two bands
    set below ""
    set above ""
    foreach band $bands {
        lassign $band y_min y_max gaps
        if {$y_max <= $y} {
            set below $band
        } elseif {$y_min >= $y && $above eq ""} {
            set above $band
        } elseif {$y_min < $y && $y_max > $y} {
            return ""
        }
    }
    if {$below eq "" || $above eq ""} {
        return ""
    }
    # The band that the net crosses first: toward the loads, north if any load is north of that band
    set crossed ""
    foreach load_y $load_ys {
        if {$load_y >= [lindex $above 1]} {
            set crossed above
        } elseif {$load_y <= [lindex $below 0] && $crossed eq ""} {
            set crossed below
        }
    }
    if {$crossed eq ""} {
        return ""
    }
    set band [set $crossed]
    lassign $band y_min y_max gaps
    set best ""
    foreach gap $gaps {
        lassign $gap gap_x0 gap_x1
        set centre [expr {($gap_x0 + $gap_x1) / 2}]
        set distance [expr {abs($centre - $x)}]
        if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 0])} {
            set best [list $distance $centre]
        }
    }
    if {$best eq ""} {
        return ""
    }
    set gap_y [expr {$crossed eq "above" ? $y_min + $inset : $y_max - $inset}]
    return [list [lindex $best 1] $gap_y]
}

proc tsa_buffer_row_crossings {margin gap_reach buffer_cell} {
    set block [ord::get_db_block]
    set margin_dbu [ord::microns_to_dbu $margin]
    set reach_dbu [ord::microns_to_dbu $gap_reach]
    # The buffers stand 25 um inside the gap, so that their cluster stays out of the channel
    set inset_dbu [ord::microns_to_dbu 25.0]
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
    set bands [tsa_macro_bands $rows]

    # Collect the nets first, since each buffer adds a net to the block
    set chosen {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver ""
        set pins {}
        set load_ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                set driver_xy [list $x $y]
            } else {
                lappend load_ys $y
            }
            lappend pins [list $x $y]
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
        set location [tsa_gap_location $bands $driver_xy $load_ys $reach_dbu $inset_dbu]
        set place gap
        if {$location eq ""} {
            set box [[$driver getInst] getBBox]
            set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            set place beside
        }
        lappend chosen [list [$net getName] $driver $location $place]
    }

    set added [dict create gap 0 beside 0]
    foreach entry $chosen {
        lassign $entry net_name driver location place
        set net [get_nets $net_name]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {[llength $loads] == 0} {
            continue
        }
        lassign $location x y
        insert_buffer -net $net -load_pins $loads -buffer_cell $buffer_cell \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name row_buf -net_name row_net
        dict incr added $place
        puts [format "row_buffers: %s (%s/%s) with %d loads behind a %s %s at (%.2f, %.2f)" $net_name \
            [[$driver getInst] getName] [[$driver getMTerm] getName] [llength $loads] $buffer_cell \
            [expr {$place eq "gap" ? "in a row gap" : "beside it"}] [ord::dbu_to_microns $x] \
            [ord::dbu_to_microns $y]]
    }
    puts "row_buffers: [dict get $added gap] buffers in row gaps and [dict get $added beside] beside their\
        drivers, behind weak logic gates whose nets cross an SRAM row"
    return [expr {[dict get $added gap] + [dict get $added beside]}]
}
