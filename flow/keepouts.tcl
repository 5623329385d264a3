# Rows and keep-outs around the macros

source $::env(TSA_FLOORPLAN)

# Cut the rows under the macros and a narrow band around them
cut_rows -halo_width_x $tsa_side_halo -halo_width_y $tsa_side_halo

# Cut one more row above each upright macro
# The first row above such a macro is flipped, so its n-well faces the macro's own n-well at the
# macro's north edge, 1.79 um away against the 1.8 um of NW.b1 (run 28, capture_bank2 and 3).
set block [ord::get_db_block]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
set halo [ord::microns_to_dbu $tsa_side_halo]
set cut 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "R0"} {
        continue
    }
    set macro [$inst getBBox]
    set left [expr {[$macro xMin] - $halo}]
    set right [expr {[$macro xMax] + $halo}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < [$macro yMax] || [$box yMin] >= [$macro yMax] + $row_height + $halo} {
            continue
        }
        if {[$box xMax] <= $left || [$box xMin] >= $right} {
            continue
        }
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        set site_width [$site getWidth]
        set origin [$row getOrigin]
        set y [lindex $origin 1]
        set x0 [$box xMin]
        set x1 [$box xMax]
        odb::dbRow_destroy $row
        set west_sites [expr {($left - $x0) / $spacing}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $west_sites $spacing
        }
        set east_x [expr {$x0 + (($right - $x0 + $spacing - 1) / $spacing) * $spacing}]
        set east_sites [expr {($x1 - $east_x) / $spacing}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $spacing
        }
        incr cut
    }
}
puts "keepouts.tcl: $cut rows cut above upright macros"

# Keep the pin side of each macro clear for its pin escapes
foreach box $tsa_hard_blockages {
    create_blockage -region $box
}

# Keep general logic out of channel mouths and the gaps between macros
foreach box $tsa_soft_blockages {
    create_blockage -region $box -soft
}
puts "keepouts.tcl: [llength $tsa_hard_blockages] hard and [llength $tsa_soft_blockages] soft blockages"
