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

# Block Metal4 over each SRAM body for the detailed router too
# With only the global adjustment, run 25 still ended with 397 of its 487 violations over the SRAMs,
# since the detailed router keeps trying the narrow gaps between the SRAM's own Metal4 shapes. The
# ECO sources this file again, so an SRAM that already has its blockage is left alone.
set metal4 [[ord::get_db_tech] findLayer Metal4]
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $metal4} {
        lappend blocked [list [$box xMin] [$box yMin]]
    }
}
set inset_dbu [expr {round($inset * $dbu)}]
set added 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] + $inset_dbu}]
    set y0 [expr {[$box yMin] + $inset_dbu}]
    if {[lsearch -exact $blocked [list $x0 $y0]] >= 0} {
        continue
    }
    odb::dbObstruction_create $block $metal4 $x0 $y0 \
        [expr {[$box xMax] - $inset_dbu}] [expr {[$box yMax] - $inset_dbu}]
    incr added
}
puts "pre_grt: Metal4 blockage added over $added SRAMs"

