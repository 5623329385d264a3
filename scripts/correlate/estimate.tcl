# Placement and global-route parasitics

source [file join [file dirname [info script]] libraries.tcl]
set work $::env(CORRELATE_WORK)
set scenes {slow fast typ}

correlate_read_libraries $scenes
read_db $::env(CORRELATE_DB)
source $::env(CORRELATE_PLATFORM_DIR)/setRC.tcl
correlate_constrain $::env(CORRELATE_SDC)
puts "estimate: loaded [llength [[ord::get_db_block] getNets]] nets"

# Write the placement estimate
estimate_parasitics -placement -spef_file $work/place.spef
foreach corner $scenes {
    puts [format "estimate: placement %s setup %.3f ns, hold %.3f ns" $corner \
        [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] max]}] \
        [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]]
}

# Take the detailed wires off the signal nets, as at the flow's global routing
set block [ord::get_db_block]
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "estimate: wires taken off $destroyed nets"

# Take the trunk rule off the clock nets
# With it, the router still had 17 gcells over capacity on run 32's final netlist after 65 minutes,
# and had begun again four times with the rule taken off one more trunk net. Without it, it finishes
# in about a minute with none. The estimate's layer RC does not depend on the rule.
set dropped 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr dropped
    }
}
puts "estimate: trunk rule taken off $dropped nets"

# Route globally with the flow's layers, adjustments, SRAM blockages and rounds
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) TopMetal1
source $::env(CORRELATE_FLOW_DIR)/fastroute.tcl
source $::env(CORRELATE_FLOW_DIR)/pre_grt.tcl
pin_access
global_route -congestion_report_file $work/congestion.rpt -congestion_iterations 100 \
    -congestion_report_iter_step 10 -allow_congestion -verbose
write_guides $work/route.guide

# Write the global-route estimate and its wire lengths by layer
# The timer is not asked for slacks here, since it crashed on the first query after the wires were
# taken off. The SPEF files are timed in sessions of their own.
estimate_parasitics -global_routing -spef_file $work/grt.spef
report_wire_length -net * -global_route -verbose -file $work/grt_lengths.csv

# Both estimates again with the proposed layer RC, on the same placement and global routes
if {[info exists ::env(CORRELATE_PROPOSED)] && $::env(CORRELATE_PROPOSED) ne ""} {
    set ::env(CORNERS) $scenes
    source $::env(CORRELATE_PROPOSED)
    estimate_parasitics -placement -spef_file $work/place_rc.spef
    estimate_parasitics -global_routing -spef_file $work/grt_rc.spef
    puts "estimate: proposed layer RC from [file tail $::env(CORRELATE_PROPOSED)] written"
}
puts "estimate: done"
