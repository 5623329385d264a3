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

# Hold the TopMetal1 tracks beside the straps out of global routing
# Global routing counts a track as free unless a strap covers its centre line, but a wire on a track
# whose centre is less than 2.46 um outside a strap would touch it or stand closer than the 1.64 um
# spacing. The 7.2 um gcells between a 30 um VDD strap and the VSS strap 10 um east of it count
# three tracks and have one, and in runs 91 and 96 three capture_bank7 nets crossed capture_bank5
# there, which the ECO's reroute then left with spacing violations. A thin obstruction on each such
# track holds it during global routing, and flow/post_grt.tcl and the ECO take them off again ahead
# of detailed routing, which keeps the rule itself.
set top_width [$top_metal getWidth]
set top_spacing [$top_metal getSpacing]
set track_xs [[$block findTrackGrid $top_metal] getGridX]
set held [dict create]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top_metal || [$box getDY] < [$box getDX]} {
                continue
            }
            set reach [expr {$top_width / 2 + $top_spacing}]
            foreach x $track_xs {
                if {($x < [$box xMin] && $x > [$box xMin] - $reach) || ($x > [$box xMax] && $x < [$box xMax] + $reach)} {
                    dict set held "$x [$box yMin] [$box yMax]" 1
                }
            }
        }
    }
}
set ::tsa_track_holds {}
foreach key [dict keys $held] {
    lassign $key x y_min y_max
    lappend ::tsa_track_holds [odb::dbObstruction_create $block $top_metal [expr {$x - 10}] $y_min \
        [expr {$x + 10}] $y_max]
}
puts "pre_grt: [llength $::tsa_track_holds] TopMetal1 tracks beside the straps held for global routing"

# Keep signals off Metal4 over the SRAMs and thin them on Metal5
# The SRAM's own Metal4 supply pins and obstruction cover about 91% of its width, and the wide pins
# and their Via4 stacks take most of the tracks between them. In run 23 nine tenths of the detailed
# routing violations were shorts and spacing there. A blockage inset by 10 um still left 351 Metal4
# violations in that border in run 28, so it now covers the whole body; the SRAM's signal pins are on
# Metal2 and need no Metal4.
# The Metal5 reserve stops 10 um inside the body, since over the whole body it left a single track in
# the gcells along the west edges of the south rows, which then overflowed.
# A region adjustment takes its share of what the layer's own adjustment leaves, so 0.4 here with no
# reserve on the layer leaves the 60% that 0.3 left with the layer's former 0.15.
set inset 10.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set region [list [expr {[$box xMin] / double($dbu) + $inset}] [expr {[$box yMin] / double($dbu) + $inset}] \
            [expr {[$box xMax] / double($dbu) - $inset}] [expr {[$box yMax] / double($dbu) - $inset}]]
        set_global_routing_region_adjustment $region -layer Metal4 -adjustment 1.0
        set_global_routing_region_adjustment $region -layer Metal5 -adjustment 0.4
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

# Useful skew ahead of the stage's timing repair (flow/useful_skew.tcl)
# The stage calls repair_timing_helper once, on the global routes' parasitics, which read run 32's
# worst setup within 0.09 ns of the sign-off extraction (run 36). The clock buffers go in between
# global_route -start_incremental and -end_incremental, so that their nets are routed before the
# repair times them. The ECO sources this file too but calls no repair_timing_helper.
source [file join [file dirname [info script]] useful_skew.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]
if {[info commands repair_timing_helper] ne "" && [info commands tsa_stock_repair_timing_helper] eq ""} {
    rename repair_timing_helper tsa_stock_repair_timing_helper
    proc repair_timing_helper {args} {
        global_route -start_incremental
        # A step is 0.1 ns: a sg13g2_buf_2 on the clock pins of u_error/e8_x[11] and its leaf net's
        # other failing registers took 0.093 ns at the slow corner on run 45's tree. The outputs keep
        # 0.2 ns for the global routes' estimate, the inputs 0.05 ns of hold (the stage's own hold
        # margin, repaired next), and the latest clock pin stays 0.1 ns ahead of the latest sink. On
        # run 45's tree with placement parasitics, eight buffers took the worst setup from -0.355 to
        # -0.172 ns and TNS from -1.68 to -0.56 ns, held by hold slack into e8_x after two passes.
        set added [tsa_useful_skew clk 4 0.1 0.2 0.05 0.1 300]
        # A leaf net whose registers all moved behind buffers is trunk now, and gets the rule before
        # it is routed again
        lassign [tsa_mark_clock_nets [[ord::get_db_block] findNonDefaultRule clock_trunk]] clock_nets trunk_nets
        global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_useful_skew.rpt
        puts "pre_grt: $added useful-skew buffers; $clock_nets clock nets, clock_trunk rule on $trunk_nets"
        estimate_parasitics -global_routing
        report_worst_slack -max -digits 3
        report_tns -digits 3
        report_worst_slack -min -digits 3
        tsa_stock_repair_timing_helper {*}$args
    }
}

# Place a diode at each SRAM input and at each cell input that an SRAM drives (flow/macro_diodes.tcl)
# A database that holds them already is left as it is. The ECO sources this file too and places them
# again after its own edits. The diodes are locked ahead of the legalizer, so that it moves the logic
# instead of them, and the cell inputs' diodes come once the logic beside the SRAMs has moved. A last
# pass gives a cell input that the legalizer pushed away a diode in a free site.
source [file join [file dirname [info script]] macro_diodes.tcl]
if {[[ord::get_db_block] findInst macro_diode_0] eq "NULL"} {
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    foreach {kind push} {sram 1 cell 1 cell 0} {
        tsa_macro_diodes 20 LOCKED $kind $push
        detailed_placement
    }
    check_placement -verbose
}
