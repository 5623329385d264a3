# Clock layers and SRAM crossings for global routing

# Hold the nets above the leaf buffers to Metal4 and Metal5, where the trunk rule is defined. The
# leaf nets keep every signal layer, and the trunk crosses the SRAM rows in the 140 um gaps.
set_routing_layers -clock Metal4-Metal5

# Space TopMetal1 tracks as flow/make_tracks.tcl does, for a database floorplanned with the LEF's pitch
# TopMetal1 is the only layer on which signals cross an SRAM row north to south. On the LEF's 2.28 um
# tracks neighbouring wires break the 1.64 um spacing rule, and in run 28 a fifth of the detailed
# routing violations were TopMetal1 spacing over the SRAMs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set top_grid [$block findTrackGrid $top_metal]
if {$top_grid ne "NULL"} {
    odb::dbTrackGrid_destroy $top_grid
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# Keep signals off Metal4 over the SRAMs and thin them on Metal5
# The SRAM's own Metal4 supply pins and obstruction cover about 91% of its width, and the wide pins
# and their Via4 stacks take most of the tracks between them. In run 23 nine tenths of the detailed
# routing violations were shorts and spacing there. A blockage inset by 10 um still left 351 Metal4
# violations in that border in run 28, so it now covers the whole body; the SRAM's signal pins are on
# Metal2 and need no Metal4.
# The Metal5 reserve stops 10 um inside the body, since over the whole body it left a single track in
# the gcells along the west edges of the south rows, which then overflowed.
set inset 10.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set region [list [expr {[$box xMin] / double($dbu) + $inset}] [expr {[$box yMin] / double($dbu) + $inset}] \
            [expr {[$box xMax] / double($dbu) - $inset}] [expr {[$box yMax] / double($dbu) - $inset}]]
        set_global_routing_region_adjustment $region -layer Metal4 -adjustment 1.0
        set_global_routing_region_adjustment $region -layer Metal5 -adjustment 0.3
    }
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
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set added 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[lsearch -exact $blocked $corners] < 0} {
        odb::dbObstruction_create $block $metal4 {*}$corners
        incr added
    }
}
puts "pre_grt: Metal4 blockage added over $added SRAMs"
