# Global-route congestion picture

read_db $::env(TSA_IMAGE_DB)
set_thread_count $::env(TSA_IMAGE_THREADS)

# Route globally again with the flow's layers, adjustments and SRAM blockages
# The database keeps its guides but not the router's usage per gcell, which the heat map reads.
source [file join [file dirname [file normalize [info script]]] fastroute.tcl]
source [file join [file dirname [file normalize [info script]]] pre_grt.tcl]
global_route -congestion_iterations 100

# Show the congestion map over the cells
gui::show "source [file join [file dirname [file normalize [info script]]] congestion_image_view.tcl]" false
