# Clock layers for global routing

# Hold the nets above the leaf buffers to Metal4 and Metal5, where the trunk rule is defined. The
# leaf nets keep every signal layer, and the trunk crosses the SRAM rows in the 140 um gaps.
set_routing_layers -clock Metal4-Metal5
