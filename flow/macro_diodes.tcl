# Antenna diodes at the SRAMs

# The flow's antenna checker sees an SRAM pin only by its LEF areas, not the metal and gates inside
# the macro, and the kit's antenna deck on the GDS counts a driver that only a higher metal joins. So
# every SRAM signal input, and every cell input that an SRAM output drives, gets a diode of its own
# beside the pin, whatever the route. An SRAM's diodes take the free sites nearest their pins in the
# rows past the pin-side keep-out, ahead of the logic there, which the legalizer then moves aside; a
# cell input's diode goes to the nearest free site.
proc tsa_macro_diode_targets {block} {
    set targets {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set direction [[$iterm getMTerm] getIoType]
            if {$direction eq "INPUT"} {
                lappend targets $iterm
            } elseif {$direction eq "OUTPUT"} {
                foreach load [$net getITerms] {
                    set master [[$load getInst] getMaster]
                    if {[[$load getMTerm] getIoType] eq "INPUT" && ![$master isBlock] &&
                            ![string match sg13g2_antenna* [$master getName]]} {
                        lappend targets $load
                    }
                }
            }
        }
    }
    return $targets
}

proc tsa_pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mark the sites of a row that x0 to x1 covers
proc tsa_take {taken_name index row x0 x1} {
    upvar $taken_name taken
    set origin [lindex [$row getOrigin] 0]
    set pitch [$row getSpacing]
    set first [expr {max(0, ($x0 - $origin) / $pitch)}]
    set last [expr {min([$row getSiteCount] - 1, ($x1 - $origin - 1) / $pitch)}]
    for {set site $first} {$site <= $last} {incr site} {
        dict set taken "$index,$site" 1
    }
}

# Place a diode for each pin of the kinds given (sram, cell) without one on its net within radius um
# The diodes are placed as status: LOCKED ahead of a legalization that is to move the logic aside,
# PLACED where the legalizer is to fit them in. With push 0 they take only sites that no cell holds.
proc tsa_macro_diodes {radius status kinds push} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    if {$master eq "NULL"} {
        error "macro_diodes: no sg13g2_antennanp in the libraries"
    }
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($radius * $dbu)}]
    # Look up to twice as far for a free site
    set search [expr {2 * $reach}]
    set width [$master getWidth]
    set targets [tsa_macro_diode_targets $block]

    # Take out the diodes that an edit left without their pin, such as a hold buffer ahead of an SRAM
    # input, so that the pin's new diode can have their site
    set near [dict create]
    foreach iterm $targets {
        dict lappend near [[$iterm getNet] getName] [tsa_pin_centre $iterm]
    }
    set stale 0
    foreach inst [$block getInsts] {
        if {![string match macro_diode_* [$inst getName]]} {
            continue
        }
        lassign [tsa_pin_centre [$inst findITerm A]] x y
        set name [[[$inst findITerm A] getNet] getName]
        set serves 0
        if {[dict exists $near $name]} {
            foreach point [dict get $near $name] {
                if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $reach} {
                    set serves 1
                    break
                }
            }
        }
        if {!$serves} {
            odb::dbInst_destroy $inst
            incr stale
        }
    }

    # Mark the sites that hard blockages and fixed cells take
    set rows [$block getRows]
    set taken [dict create]
    set row_ys [dict create]
    set index 0
    foreach row $rows {
        set box [$row getBBox]
        dict lappend row_ys [$box yMin] $index
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {![$blockage isSoft] && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
                tsa_take taken $index $row [$area xMin] [$area xMax]
            }
        }
        incr index
    }
    foreach inst [$block getInsts] {
        if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
            set area [$inst getBBox]
            if {[dict exists $row_ys [$area yMin]]} {
                foreach index [dict get $row_ys [$area yMin]] {
                    tsa_take taken $index [lindex $rows $index] [$area xMin] [$area xMax]
                }
            }
        }
    }

    # Find the pins without a diode on their net within the radius
    set missing {}
    foreach iterm $targets {
        lassign [tsa_pin_centre $iterm] x y
        set served 0
        foreach other [[$iterm getNet] getITerms] {
            if {[string match sg13g2_antenna* [[[$other getInst] getMaster] getName]] &&
                    [[$other getInst] isPlaced]} {
                lassign [tsa_pin_centre $other] other_x other_y
                if {abs($other_x - $x) + abs($other_y - $y) <= $reach} {
                    set served 1
                    break
                }
            }
        }
        set cell [expr {![[[$iterm getInst] getMaster] isBlock]}]
        if {!$served && [lindex {sram cell} $cell] in $kinds} {
            lappend missing [list $cell $x $iterm]
        }
    }

    # Keep the diodes off the cells that they protect, so that the legalizer does not push those away
    foreach item $missing {
        set area [[[lindex $item 2] getInst] getBBox]
        if {[lindex $item 0] && [dict exists $row_ys [$area yMin]]} {
            foreach index [dict get $row_ys [$area yMin]] {
                tsa_take taken $index [lindex $rows $index] [$area xMin] [$area xMax]
            }
        }
    }

    if {!$push} {
        foreach inst [$block getInsts] {
            set area [$inst getBBox]
            if {![[$inst getMaster] isBlock] && [$inst isPlaced] && [dict exists $row_ys [$area yMin]]} {
                foreach index [dict get $row_ys [$area yMin]] {
                    tsa_take taken $index [lindex $rows $index] [$area xMin] [$area xMax]
                }
            }
        }
    }

    # Give each pin the free site nearest to it, SRAM pins first and west to east
    set added 0
    set suffix 0
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $missing]] {
        lassign $item cell x iterm
        set inst [$iterm getInst]
        lassign [tsa_pin_centre $iterm] x y
        set best ""
        set macro [[$inst getMaster] isBlock]
        set body [$inst getBBox]
        set index -1
        foreach row $rows {
            incr index
            set box [$row getBBox]
            if {$macro && [$box yMin] < [$body yMax] && [$box yMax] > [$body yMin]} {
                continue
            }
            set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
            set distance_y [expr {abs($row_y - $y)}]
            if {$distance_y > $search || [$box xMax] < $x - $search || [$box xMin] > $x + $search} {
                continue
            }
            set origin [lindex [$row getOrigin] 0]
            set pitch [$row getSpacing]
            set span [expr {$width / $pitch}]
            set centre [expr {($x - $width / 2 - $origin) / $pitch}]
            for {set step 0} {$step * $pitch + $distance_y <= $search} {incr step} {
                set found ""
                foreach site [list [expr {$centre - $step}] [expr {$centre + $step}]] {
                    if {$site < 0 || $site + $span > [$row getSiteCount]} {
                        continue
                    }
                    set free 1
                    for {set k 0} {$k < $span} {incr k} {
                        if {[dict exists $taken "$index,[expr {$site + $k}]"]} {
                            set free 0
                            break
                        }
                    }
                    if {$free} {
                        set found $site
                        break
                    }
                }
                if {$found ne ""} {
                    set cost [expr {$step * $pitch + $distance_y}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $index $row $found]
                    }
                    break
                }
            }
        }

        set name "macro_diode_$added"
        while {[$block findInst $name] ne "NULL"} {
            set name "macro_diode_${added}_[incr suffix]"
        }
        set diode [odb::dbInst_create $block $master $name]
        if {$best ne ""} {
            lassign $best cost index row site
            set pitch [$row getSpacing]
            for {set k 0} {$k < $width / $pitch} {incr k} {
                dict set taken "$index,[expr {$site + $k}]" 1
            }
            $diode setOrient [$row getOrient]
            $diode setLocation [expr {[lindex [$row getOrigin] 0] + $site * $pitch}] [lindex [$row getOrigin] 1]
            $diode setPlacementStatus $status
        } elseif {[[$inst getMaster] isBlock]} {
            $diode setLocation [expr {$x - $width / 2}] $y
            $diode setPlacementStatus PLACED
        } else {
            $diode setLocation [expr {$x - $width / 2}] [[$inst getBBox] yMin]
            $diode setPlacementStatus PLACED
        }
        [$diode findITerm A] connect [$iterm getNet]
        incr added
    }
    puts "macro_diodes: $stale diodes without their pin taken out, $added placed ([join $kinds {, }] pins)"
    return $added
}
