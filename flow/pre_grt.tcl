# Clock layers and SRAM crossings for global routing

# Hold the nets above the leaf buffers to Metal4 and Metal5, where the trunk rule is defined. The
# leaf nets keep every signal layer, and the trunk crosses the SRAM rows in the 140 um gaps.
set_routing_layers -clock Metal4-Metal5

# Keep signals off Metal4 over the SRAMs and thin them on Metal5
# The SRAM's own Metal4 supply pins and obstruction cover about 91% of its width, and the wide pins
# and their Via4 stacks take most of the tracks between them. Global routing still saw room there,
# and in run 23 nine tenths of the detailed routing violations were shorts and spacing over the SRAMs
# on Metal4, Metal5 and Via4. The SRAM pins are on Metal2 at the edge, so the region stops short of it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inset 10.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set region [list [expr {[$box xMin] / double($dbu) + $inset}] [expr {[$box yMin] / double($dbu) + $inset}] \
        [expr {[$box xMax] / double($dbu) - $inset}] [expr {[$box yMax] / double($dbu) - $inset}]]
    set_global_routing_region_adjustment $region -layer Metal4 -adjustment 1.0
    set_global_routing_region_adjustment $region -layer Metal5 -adjustment 0.3
}
