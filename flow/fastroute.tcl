# Global routing resources

# Reserve more of the crowded lower layers; the detailed router then finishes much sooner.
# Metal5 keeps no reserve outside the SRAMs (flow/pre_grt.tcl thins it over them). It carries no pin
# access, and the channels between the SRAM rows need its tracks: in runs 85 and 89, with buffers
# behind the weak gates whose nets cross a row (flow/row_buffers.tcl), global routing ended with 28 to
# 37 gcells of the south channel over their horizontal capacity by 1 to 3, where Metal5 at a reserve
# of 0.15 gave 14.5 of their 21 to 23 tracks. A region adjustment only takes capacity away, so the
# layer's own setting is the one to lower.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0
# TopMetal1 is the only layer that crosses an SRAM row north to south, so none of it is held back.
set_global_routing_layer_adjustment TopMetal1 0.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
