# Endpoint slacks and path breakdown for one parasitics source at one corner

source [file join [file dirname [info script]] libraries.tcl]
set work $::env(CORRELATE_WORK)
set label $::env(CORRELATE_LABEL)
set spef $::env(CORRELATE_SPEF)
set top $::env(CORRELATE_TOP)

correlate_read_libraries $::env(CORRELATE_CORNER)
read_db $::env(CORRELATE_DB)

# Read the parasitics around the constraints, as the sign-off does
# The port budgets count from the clock arrival, so the parasitics must be there first, and the SDC's
# set_load only reaches a net whose parasitics are read again afterwards.
proc correlate_read_spef {spef} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}
correlate_read_spef $spef
correlate_constrain $::env(CORRELATE_SDC)
correlate_read_spef $spef
report_parasitic_annotation
puts "time: $label read [file tail $spef]"

# Launching clock pin and edge, or the input port
# Arrivals are read only once every path end has been taken apart, since a pin query can update the
# search and free the path ends.
proc correlate_launch {path} {
    set pins [lreverse [$path pins]]
    set first [lindex $pins 0]
    if {[$first is_top_level_port] && ![sta::is_clock $first]} {
        return [list $first rise {}]
    }
    set start_index -1
    foreach pin $pins {
        incr start_index
        if {[sta::is_clock $pin] == 0} {
            break
        }
    }
    set clock_pin [lindex $pins [expr {$start_index - 1}]]
    set edge [expr {[lindex [split [[$path start_path] tag]] 4] eq "v" ? "fall" : "rise"}]
    return [list $clock_pin $edge [lrange $pins 0 [expr {$start_index - 1}]]]
}

proc correlate_arrival {pin edge side} {
    if {$pin eq ""} {
        return ""
    }
    return [format %.4f [get_property $pin arrival_${side}_$edge]]
}

proc correlate_names {pins} {
    return [join [lmap pin $pins {get_full_name $pin}] " "]
}

# One row per path end, in ns
proc correlate_row {end side} {
    set path [$end path]
    lassign [correlate_launch $path] launch_pin launch_edge clock_pins
    set edge 0.0
    set capture 0.0
    set capture_pins {}
    if {[$end target_clk_edge] ne "NULL"} {
        set edge [expr {[[$end target_clk_edge] time] * 1e9}]
        set capture [expr {[$end target_clk_delay] * 1e9}]
        set target [$end target_clk_path]
        if {$target ne "NULL"} {
            set capture_pins [lreverse [$target pins]]
        }
    }
    set points [get_property $end points]
    set data_pins [lmap point $points {get_property $point pin}]
    set start [lindex $data_pins 0]
    if {[llength $clock_pins] > 0} {
        set start [lindex $clock_pins end]
    }
    set start_name [get_full_name $start]
    set arrivals [join [lmap point $points {format %.4f [get_property $point arrival]}] " "]
    return [list [$end check_role] [get_full_name [$end pin]] $start_name \
        [format %.4f [expr {[$end slack] * 1e9}]] \
        [format %.4f [expr {[$end data_arrival_time] * 1e9}]] \
        [format %.4f [expr {[$end data_required_time] * 1e9}]] \
        [list $launch_pin $launch_edge] [format %.4f $capture] \
        [format %.4f [expr {[$end margin] * 1e9}]] [format %.4f $edge] \
        [correlate_names $data_pins] $arrivals [correlate_names $clock_pins] \
        [correlate_names $capture_pins]]
}

set columns [join {side role endpoint startpoint slack arrival required launch capture margin edge \
    data_pins data_arrivals launch_pins capture_pins} \t]

# Every endpoint's worst path, with the pins of the worst few of each check
set out [open $work/$label.ends.tsv w]
puts $out $columns
foreach side {max min} {
    set count 0
    set rows {}
    array unset ranked
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 \
                     -endpoint_path_count 1 -sort_by_slack] {
        set row [correlate_row $end $side]
        set role [lindex $row 0]
        if {[incr ranked($role)] > $top} {
            set row [lreplace $row 10 13 {} {} {} {}]
        }
        lappend rows $row
        incr count
    }
    foreach row $rows {
        set row [lreplace $row 6 6 [correlate_arrival {*}[lindex $row 6] $side]]
        puts $out [join [linsert $row 0 $side] \t]
    }
    puts "time: $label $side, $count endpoints"
}
close $out
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $work/$label.setup.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $work/$label.hold.rpt
puts [format "time: %s worst setup %.4f ns, hold %.4f ns" $label \
    [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::worst_slack_cmd min]}]]

# Time the reference paths again through exactly their pins
# Pin names that the clock tree builder escaped in the flow's database are tried both ways.
proc correlate_pin {name} {
    set found [sta::find_pin $name]
    if {$found eq "NULL"} {
        set cut [string last / $name]
        set instance [string map {/ \\/ [ \\[ ] \\]} [string range $name 0 [expr {$cut - 1}]]]
        set found [sta::find_pin $instance[string range $name $cut end]]
    }
    if {$found eq "NULL"} {
        return ""
    }
    return $found
}

if {[info exists ::env(CORRELATE_PATHS)] && $::env(CORRELATE_PATHS) ne ""} {
    set in [open $::env(CORRELATE_PATHS)]
    set out [open $work/$label.retimed.tsv w]
    puts $out "reference\t$columns"
    set retimed 0
    set missed 0
    while {[gets $in line] >= 0} {
        lassign [split $line \t] reference side endpoint startpoint through
        set from [correlate_pin $startpoint]
        set to [correlate_pin $endpoint]
        set throughs {}
        set lost 0
        foreach name $through {
            set pin [correlate_pin $name]
            if {$pin eq ""} {
                set lost 1
            }
            lappend throughs -through $pin
        }
        set ends {}
        if {$from ne "" && $to ne "" && !$lost} {
            set ends [sta::find_timing_paths -path_delay $side -from $from {*}$throughs -to $to \
                          -group_path_count 1 -endpoint_path_count 1]
        }
        if {[llength $ends] == 0} {
            incr missed
            puts $out [join [list $reference $side] \t]
            continue
        }
        set row [correlate_row [lindex $ends 0] $side]
        set row [lreplace $row 6 6 [correlate_arrival {*}[lindex $row 6] $side]]
        puts $out [join [concat [list $reference $side] $row] \t]
        incr retimed
    }
    close $in
    close $out
    puts "time: $label retimed $retimed reference paths, $missed not found"
}
puts "time: $label done"
