# Global-route congestion picture

read_db $::env(TSA_IMAGE_DB)
set_thread_count $::env(TSA_IMAGE_THREADS)

# Take the trunk's double rule off for this route
# Read afresh, the router stopped with GRT-0183 (heap underflow) on a trunk net that carried it, while
# the flow's own global route did not. The trunk is a few hundred nets on Metal4 and Metal5.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ruled
    }
}
puts "congestion_image: double rule taken off $ruled trunk nets"

# Route globally again with the flow's layers, adjustments and SRAM blockages, and draw the map
# The database keeps its guides but not the router's usage per gcell, which the heat map reads. The
# heat map stayed empty when the route ran before the GUI started.
set here [file dirname [file normalize [info script]]]
source [file join $here fastroute.tcl]
source [file join $here pre_grt.tcl]
gui::show "global_route -congestion_iterations 100; source [file join $here congestion_image_view.tcl]" false
