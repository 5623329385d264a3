# ECO on the routed database

utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)

# Read the flow's constraints again, so that a change made since the database was written counts
set ::clock_tree_built 1
source $::env(TSA_FLOW_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
# The edits of the round: all of them, or timing, the useful skew, sizing, setup buffers and hold
# repair alone, for a later round whose block holds its clock window and loads already
set edits $::env(TSA_ECO_EDITS)
if {$edits ni {all timing}} {
    error "eco: TSA_ECO_EDITS is $edits, not all or timing"
}
puts "eco: edits $edits"
set setup_margin $::env(TSA_ECO_SETUP_MARGIN)
set hold_margin $::env(TSA_ECO_HOLD_MARGIN)

# Extract as the sign-off does, with the kit's rules, the tech LEF's cut resistances and each
# corner's capacitance scale
source [file join [file dirname [info script]] eco_timing.tcl]

proc eco_report {label} {
    puts "eco: $label"
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3
    foreach corner $::env(CORNERS) {
        puts [format "eco: %s %s setup %.3f ns, hold %.3f ns" $label $corner \
            [eco_slack $corner max] [eco_slack $corner min]]
    }
}

# Fanout violations, counted from the report: sta::max_fanout_violation_count stopped run 65's first
# start with a segmentation fault in sta::CheckFanouts::check
proc eco_fanout_violations {} {
    sta::redirect_string_begin
    report_check_types -max_fanout -violators
    set text [sta::redirect_string_end]
    return [regexp -all {\(VIOLATED\)} $text]
}

# Worst slack of one corner in ns
proc eco_slack {corner min_max} {
    return [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] $min_max]}]
}

# Each instance's master, place and connections, to find what the repair touched
proc eco_signatures {} {
    set signatures [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set signatures [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] $pins]
    }
    return $signatures
}

# Start the global router's incremental mode ahead of every edit
# Every net that an edit below creates, reconnects or moves is then routed again from new guides, and
# every other net keeps the guides that the routed database was built from. Run 43 routed the whole
# block globally again after its repair: every net got new wires, and setup came out at -0.750 ns
# against -0.521 ns before the ECO and the repair's own estimate of -0.248 ns. Run 40 started the
# incremental mode only after the far-sink clock buffers, whose nets then had no guides and stayed
# unrouted.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
proc eco_unguided {} {
    set unguided 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getTermCount] > 1 && [llength [$net getGuides]] == 0} {
            incr unguided
        }
    }
    return $unguided
}
set unguided [eco_unguided]
puts "eco: $unguided routable nets without guides in the routed database"
if {$unguided > 0} {
    # The global routing stage writes its guides to route.guide as well
    read_guides $::env(RESULTS_DIR)/route.guide
    set unguided [eco_unguided]
    puts "eco: $unguided routable nets without guides after reading route.guide"
}
if {$unguided > 0} {
    error "eco: the routed database lacks guides on $unguided nets, so it cannot be rerouted from them"
}
global_route -start_incremental

# Take out the antenna diodes, which the reroute's own antenna repair puts back where its wires need
# them. Each round added diodes and none went: 215 in run 58's routed database, 253 and 278 after run
# 64's two rounds, up to 16 on one net. The timer counts each as a load: the sign-off's timing report
# of run 58 listed fanouts of 11, 10 and 9 on data nets (fanout32942, fanout32946, place28103), though
# its fanout judgement named only the two tree buffers, and run 64's second round left 17 on
# fanout32965, five loads and twelve diodes, which the next round's repair_design splits as if they
# were loads. They go ahead of the far-sink buffers, which in run 65 buffered diodes on clock nets,
# and ahead of the extraction: with the extraction read first, the timer read -22.754 ns of setup
# after their removal until later edits updated it. The SRAM diodes (flow/macro_diodes.tcl) stay.
set diodes 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]] && ![string match macro_diode_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr diodes
    }
}
puts "eco: $diodes antenna diodes taken out ahead of the reroute"

# Buffer clock sinks far from their driver, and give the nets that now feed only buffers the trunk rule
# In run 37, 26 register clock pins of the capture unit's din registers saw up to 635 ps of clock
# slew at the typical corner (limit 150), at the end of leaf wires over 400 um long. This comes
# ahead of the extraction, since insert_buffer stops on read parasitics (EST-0104), so the new leaf
# nets are timed without wires until the reroute.
# Every instance as loaded, to find the nets that the ECO touches
set initial [eco_signatures]
source [file join [file dirname [info script]] clock_leaves.tcl]
set far_buffers 0
if {$edits eq "all"} {
    incr far_buffers [tsa_buffer_far_sinks 400]
    incr far_buffers [tsa_buffer_macro_crossings 100]
}
tsa_mark_clock_nets [$block findNonDefaultRule clock_trunk]

# The extraction of the routed database, from flow/eco_extract.tcl's session: an extraction here
# would rewrite the wires that the reroute keeps (flow/eco_timing.tcl)
eco_read 5_eco_before
eco_report "before"

# Nets that the extraction leaves in pieces (flow/spef_split.py)
# OpenRCX orders each net's wires from its driver, and on a few routes it loses a load's pin: in runs
# 81 and 91 the path from u_error/_16596_'s pin A ended on the driver's tree at the pin of
# u_error/_16648_ without a junction, so u_error/net27161 had partial parasitics at sign-off. The
# layout is connected (the sign-off's LVS passed), and the full reroute of run 81's first round drew
# the same route again. Each cell whose pin lies apart is mirrored in its site, so that its pins
# and the route to them move; it stays locked through the legalizer below, which would otherwise
# set it back to its row's orientation.
set ::eco_script_dir [file dirname [info script]]
proc eco_split_nets {name} {
    set spef $::env(RESULTS_DIR)/${name}_slow.spef
    if {[catch {exec python3 [file join $::eco_script_dir spef_split.py] $spef} text]} {
        error "eco: flow/spef_split.py could not read $spef: $text"
    }
    set nets {}
    foreach line [split $text "\n"] {
        if {[regexp {^spef_split.py: split (\S+) driver (\S+), apart (.+)$} $line - net driver pins]} {
            lappend nets [list $net $pins]
        } elseif {![regexp {^spef_split.py: \d+ of \d+ nets split} $line]} {
            error "eco: unread line from flow/spef_split.py: $line"
        }
    }
    return $nets
}
set split_nets [eco_split_nets 5_eco_before]
set mirrored {}
set mirror {R0 MY MY R0 MX R180 R180 MX}
foreach item $split_nets {
    lassign $item net_name pins
    puts "eco: before, $net_name has its pins $pins apart from its driver in the extraction"
    foreach pin $pins {
        set inst_name [string range $pin 0 [expr {[string last : $pin] - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "eco: no instance $inst_name, whose pin the extraction leaves apart"
        }
        if {[[$inst getMaster] isBlock] || [lsearch -exact $mirrored [$inst getName]] >= 0} {
            continue
        }
        set orient [$inst getOrient]
        if {![dict exists $mirror $orient]} {
            error "eco: [$inst getName] stands in orientation $orient, which has no mirror in its row"
        }
        # Keep the cell's box, which setOrient moves by the cell's width or height
        set box [$inst getBBox]
        set place [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $inst setOrient [dict get $mirror $orient]
        $inst setLocation [lindex $place 0] [lindex $place 1]
        set box [$inst getBBox]
        if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $place} {
            error "eco: [$inst getName] left its box when mirrored"
        }
        lappend mirrored [$inst getName]
        # The repairs leave it as it is, since a new size would free it for the legalizer
        set cell [get_cells [$inst getName]]
        if {[llength $cell] != 1} {
            error "eco: the timer finds no cell [$inst getName]"
        }
        set_dont_touch $cell
        puts "eco: [$inst getName] mirrored from $orient to [dict get $mirror $orient]"
    }
}
puts "eco: before, [llength $split_nets] nets split in the extraction, [llength $mirrored] cells mirrored"

set worst_setup [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) {eco_slack $corner max}]]
set worst_hold [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) {eco_slack $corner min}]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
    [eco_fanout_violations]}]
puts "eco: before, $electrical slew, capacitance and fanout violations"
if {$edits eq "all"} {
    incr far_buffers [tsa_buffer_slow_clock_pins 0.18 100]
}

# Measure the spread of clock arrivals against its window (flow/clock_window.tcl)
# The clock check allows 0.6 ns between the earliest and the latest sink without derates. The timer
# here applies the constraints' 5% late derate to about 2.5 ns of insertion, so a window of 0.54 ns
# here is about 0.51 ns at the check, and leaves room for the reroute and for the new clock nets,
# which have no wires until then. A round whose only miss is a spread within 0.02 ns of the window
# leaves the database as it is.
source [file join [file dirname [info script]] clock_window.tcl]
set clock_window 0.54
set arrivals [lmap sink [tsa_window_sinks clk] {lindex $sink 1}]
set clock_spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
puts [format "eco: before, clock arrivals spread over %.3f ns (window %.3f ns)" $clock_spread $clock_window]
# Drive the window's leaves with a sg13g2_buf_4
# Run 67's sg13g2_buf_2 gave three of its registers up to 155.35 ps of clock slew at the typical corner
# (limit 150), u_config/gen_lane[3] value[15] among them.
set window_cell sg13g2_buf_4
if {$edits eq "all"} {
    incr far_buffers [tsa_window_size_buffers $window_cell]
}
if {$worst_setup >= 0 && $worst_hold >= 0 && $electrical == 0 && $far_buffers == 0 &&
        $clock_spread <= $clock_window + 0.02 && [llength $split_nets] == 0} {
    puts "eco: no setup, hold, slew, capacitance, fanout, clock window or extraction miss, the routed database stands as it is"
    file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_pre_eco.odb
    exit
}

# Free the fill sites and lock every placed cell but the new clock buffers
# Only new and resized cells may then move, so the wires of every other net stay as routed.
# The locked cells are kept by name: early launch takes out tree buffers left without loads, and the
# database gives a removed instance's slot to the next new one (in run 64's first start, a handle of
# clkbuf_leaf_43_clk_regs came back as early_buf32393).
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![regexp {clk(far|cross|slew|window)_buf} [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}
set before [eco_signatures]

# Buffer the wires that the extraction shows too long for their drivers, or within 10% of it
# This runs in every round, violations or not: run 52's round saw none, and its sign-off then found
# capture_bank4/u_macro/A_DOUT[53] at 64.13 fF against 64 fF, a net that the round's own extraction
# put at 64.0 fF (a 157 um wire to its read register). The weakest buffer is left out here, since
# run 32's repair chained sg13g2_buf_1 cells across the die on the reset tree and the capture
# read-back select.
if {$edits eq "all"} {
    set_dont_use sg13g2_buf_1
    repair_design -slew_margin 10 -cap_margin 10 -verbose
    unset_dont_use sg13g2_buf_1
}
# repair_design sizes its buffering by the flow's wire estimate, so an SRAM output whose extracted load
# is over 60% of the SRAM's 64 fF limit gets a buffer at its pin as well (flow/eco_buffers.tcl)
# The reroute gives every wire new neighbours, which can raise a load by half on the same wire and the
# same loads (1.56 times on capture_bank2/u_macro/A_DOUT[4], runs/33_clock_branches.rst), and 64 / 1.56
# is 41 fF.
source [file join [file dirname [info script]] eco_buffers.tcl]
if {$edits eq "all"} {
    tsa_buffer_macro_outputs slow 0.064 0.6 sg13g2_buf_4
    tsa_size_overloaded_drivers
}

# Bring the clock arrivals into the window below the tree's latest sink (flow/clock_window.tcl)
# Far-sink and crossing buffers past the latest other sink are fed from higher up their branch, and
# useful-skew buffers whose registers have 0.1 ns of setup to spare without them go. Then each branch
# whose sinks lie ahead of the window moves whole behind a buffer (about 0.1 ns a pass), and only the
# registers of branches that cannot move whole get a window buffer of their own, where their outputs
# keep 0.1 ns. Run 64 signed off with 0.672 ns between u_config/arm (early launch) and
# u_interp/u_scheduler/chunk_base[10] (two useful-skew buffers, 0.87 ns of setup slack going in).
# A timing round keeps the window that it finds: its top is the latest sink.
if {$edits eq "timing"} {
    set ::tsa_window_top [tcl::mathfunc::max {*}$arrivals]
    set ::tsa_window_floor [expr {$::tsa_window_top - $clock_window}]
    puts [format "eco: the clock window stays at %.3f to %.3f ns" $::tsa_window_floor $::tsa_window_top]
} elseif {[tsa_clock_window clk $clock_window 0.1 0.1 0.1 $window_cell 8] > 0} {
    tsa_mark_clock_nets [$block findNonDefaultRule clock_trunk]
    eco_report "after the clock window"
}
if {$worst_setup < $setup_margin} {
    # Early launch first, two buffers up the tree, keeping 1 ns on the moved registers' inputs, the
    # library's fanout limit of 8 on the upper net, and the clock window 0.05 ns above its floor
    # (flow/useful_skew.tcl)
    if {$edits eq "all" &&
            [tsa_early_launch clk 2 1.0 $hold_margin 0.13 8 [expr {$::tsa_window_floor + 0.05}]] > 0} {
        tsa_mark_clock_nets [$block findNonDefaultRule clock_trunk]
        eco_report "after early launch"
    }
    # Useful skew next, with the sign-off's extraction (flow/useful_skew.tcl): steps of 0.1 ns,
    # 0.1 ns left on the register's outputs, the hold margin on its inputs at every corner, and the
    # clock 0.1 ns below the window's top
    if {[tsa_useful_skew clk 3 0.1 0.1 $hold_margin 0.1 100 $::tsa_window_top] > 0} {
        tsa_mark_clock_nets [$block findNonDefaultRule clock_trunk]
        eco_report "after useful skew"
    }
    # Sizing only: no new nets on setup paths, and no pin swaps, which the last-gasp phase makes
    # unless they are skipped
    # A swap moves a net to another pin of its load, and the extraction read above then no longer
    # matches the wire on that pin. Run 45's third round credited ten swaps with taking
    # u_error/e7_integral[2] from -0.127 to +0.033 ns; after the reroute the path was 0.078 ns slower,
    # and the swapped input of u_error/_13734_ alone 0.037 ns (runs/22_run49_50.rst).
    repair_timing -setup -setup_margin $setup_margin -sequence sizeup -skip_pin_swap -verbose
    # A driver without a larger size that still drives its wire with 0.4 ns of slew or more at the
    # slow corner gets a buffer beside it (flow/eco_buffers.tcl), on every path within 0.2 ns of
    # failing, since the reroute moves paths by that much: in run 64's second round the repair's
    # estimate was +0.013 ns, and u_interp/u_scheduler/segment[1] came out of the reroute at
    # -0.077 ns behind a sg13g2_nor3_2 driving 177 fF with 1.734 ns of slew. The buffer's nets have
    # no wires until the reroute, so the report below is no estimate of the result.
    if {[tsa_setup_buffers 0.2 0.4 200 sg13g2_buf_4] > 0} {
        eco_report "after setup buffers, new nets without wires"
    }
}
# Hold again, since the clock moves above can take it under, wherever it is under the margin that
# the reroute takes: run 64's second round skipped the repair at +0.002 ns (fast corner) and came out
# of the reroute at -0.035 ns
set worst_hold [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) {eco_slack $corner min}]]
if {$worst_hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -verbose
}
# Free the resized cells, so that the legalizer can move them off their neighbours
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex [dict get $before $name] 0] &&
            [lsearch -exact $mirrored $name] < 0} {
        $inst setPlacementStatus PLACED
    }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
# Give the SRAM pins and their loads that the repair changed diodes in free sites (flow/macro_diodes.tcl)
# This follows the legalization, which moves the new buffers at SRAM outputs off the pins where they
# were inserted, so that each diode goes beside its buffer's final place.
tsa_macro_diodes 20 PLACED {sram cell} 0
detailed_placement
foreach name $mirrored {
    unset_dont_touch [get_cells $name]
}
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Count the cells that the ECO changed, moved, added or removed since the load, and the nets on their
# pins
set after [eco_signatures]
set changed 0
set touched [dict create]
foreach side {after before} {
    if {$side eq "after"} {
        set signatures $after
        set other $initial
    } else {
        set signatures $initial
        set other $after
    }
    dict for {name signature} $signatures {
        if {[dict exists $other $name] && [dict get $other $name] eq $signature} {
            continue
        }
        # Fill cells, removed and placed again, have no signal pins
        if {[llength [lindex $signature 3]] == 0} {
            continue
        }
        if {$side eq "after" || ![dict exists $after $name]} {
            incr changed
        }
        foreach {pin net} [lindex $signature 3] {
            dict set touched $net 1
        }
    }
}

# The detailed router cannot read back the wires that it drew to the SRAM pins, which are off its
# grid (DRT-1010, a non-orthogonal wire, on capture_bank and port nets in run 45's fourth round and in
# run 28), so those nets count as touched too
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
    }
}

# Take the wires off the touched nets, or off every signal net
# With TSA_ECO_REROUTE = all, the whole block is routed again from its guides. Run 45 did that in
# three rounds: each lost 0.16 to 0.23 ns of setup against the repair's estimate (round 3 went from an
# estimated +0.033 ns to -0.194 ns), since every net got new wires within its old guides. With
# touched, only the nets on changed cells, SRAMs and ports lose their wires, and every other wire stays
# as the extraction timed it. Run 28 and run 45's fourth round tried that with the extraction in this
# session, which had rewritten the kept wires and dropped their min-area patches, and the router read
# them back with 569,156 and 554,412 violations. With the extraction in a session of its own
# (flow/eco_extract.tcl), run 59 read them back clean, but the router's repair passes left opens on
# nets that the ECO had not touched, so all stays the flow's setting (flow/flow.mk).
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {$::env(TSA_ECO_REROUTE) ne "all" && ![dict exists $touched [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: $changed cells changed, added or removed, [dict size $touched] nets on their pins, wires taken off $destroyed nets ($::env(TSA_ECO_REROUTE))"

# Route the changed nets globally; every other net keeps its guides
# The changed nets go without the trunk rule through global routing and get it back for detailed
# routing. In run 98's first round, as in run 81's second, the global router's 3D maze stopped with
# GRT-0183 (heap underflow) on a trunk net that the round had changed, clknet_5_12_0_clk_regs, after
# it had dropped the rule on two others for congestion (GRT-0273), and a global route started again
# had forgotten the changed nets (run 100). The rule only widens the trunk's wires and their
# spacing, which the detailed router keeps to within the guides.
set relaxed {}
dict for {name unused} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
        lappend relaxed [list $net [$net getNonDefaultRule]]
        $net setNonDefaultRule NULL
    }
}
puts "eco: [llength $relaxed] changed trunk nets routed globally without the trunk rule"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
foreach item $relaxed {
    [lindex $item 0] setNonDefaultRule [lindex $item 1]
}
set unguided 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getTermCount] > 1 && [llength [$net getGuides]] == 0} {
        incr unguided
        puts "eco: no guide on [$net getName]"
    }
}
if {$unguided > 0} {
    error "eco: $unguided routable nets have no guides after the incremental global route"
}

# Free the TopMetal1 tracks that flow/pre_grt.tcl held for global routing
foreach obstruction $::tsa_track_holds {
    odb::dbObstruction_destroy $obstruction
}

# Route with the flow's own arguments
# Give up after 20 iterations. Run 28's first route was clean after eight.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log -droute_end_iter 20 -verbose 1 \
    -drc_report_iter_step 5]
# The antenna repair runs up to four times and the round stops on a violation left: in run 64's third
# round the second repair left net32348 at a ratio of 223.92 against 200, which nothing checked, and
# the sign-off failed on it. A repair in a session of its own, after the ECO, left 91 nets open.
proc eco_route {route_args} {
    detailed_route {*}$route_args
    set rounds 0
    while {[set nets [check_antennas]] && $rounds < 4} {
        repair_antennas
        detailed_route {*}$route_args
        incr rounds
    }
    if {$nets} {
        # Keep the database and the report for the repair that follows by hand
        check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_left.log
        write_db $::env(RESULTS_DIR)/5_route_eco_antennas.odb
        error "eco: $nets nets still break an antenna rule after $rounds repairs"
    }
    puts "eco: no antenna violation after $rounds repairs"
}

# Each wired net's wire as a signature: its data length and shape count
proc eco_wire_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {![$net isSpecial] && $wire ne "NULL"} {
            dict set signatures [$net getName] "[$wire length] [$wire count]"
        }
    }
    return $signatures
}

if {$::env(TSA_ECO_REROUTE) eq "all"} {
    eco_route $route_args
} else {
    # With touched, the router's repair passes also cut into wires that it read back: in run 59,
    # delaynet_57_clk, whose cells the ECO had not changed, lost an 84 um Metal4 and a 102 um Metal5
    # segment, an open, and the clock of coef_mem/u_macro arrived 0.271 ns earlier. A net whose kept
    # wire changed loses it and is routed again from its guides, until a pass changes no kept wire.
    # In run 61's first start the passes changed 863, 51, 12 and 1 kept wires.
    for {set pass 1} {1} {incr pass} {
        set kept [eco_wire_signatures]
        eco_route $route_args
        set cut {}
        dict for {name signature} $kept {
            set wire [[$block findNet $name] getWire]
            if {$wire eq "NULL" || "[$wire length] [$wire count]" ne $signature} {
                lappend cut $name
            }
        }
        puts "eco: reroute pass $pass changed the wires of [llength $cut] of [dict size $kept] nets that kept them"
        if {[llength $cut] <= 20} {
            foreach name $cut {
                puts "eco: pass $pass changed the kept wire of $name"
            }
        }
        if {[llength $cut] == 0} {
            break
        }
        if {$pass >= 8} {
            error "eco: the reroute still changes kept wires after $pass passes"
        }
        foreach name $cut {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
}
# Violations that the last detailed route left: their count, the signal nets that they name, and
# their layers and boxes in database units
proc eco_route_violations {} {
    set block [ord::get_db_block]
    set file $::env(REPORTS_DIR)/5_eco_drc.rpt
    if {![file exists $file]} {
        return [list 0 {} {}]
    }
    set report [open $file]
    set text [read $report]
    close $report
    set count [regexp -all -line {^violation type:} $text]
    set nets [dict create]
    set boxes {}
    foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        foreach source [split [string trim $sources]] {
            if {![regexp {^net:(.+)$} $source - name]} {
                continue
            }
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net eq "NULL"} {
                error "eco: the routing report names a net $name that the database does not hold"
            }
            if {![$net isSpecial]} {
                dict set nets [$net getName] 1
            }
        }
    }
    set number {(-?[0-9.]+)}
    foreach {- x1 y1 x2 y2 layer} [regexp -all -inline -line \
            "bbox = \\($number, $number\\) - \\($number, $number\\) on Layer (\\S+)" $text] {
        lappend boxes [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}]]
    }
    if {[llength $boxes] != $count} {
        error "eco: [llength $boxes] boxes for $count violations in $file"
    }
    return [list $count [lsort [dict keys $nets]] $boxes]
}

# The nets named, and those with a global-route guide within radius um of a box
proc eco_nets_near {names boxes radius} {
    set near [dict create]
    foreach name $names {
        dict set near $name 1
    }
    if {$radius > 0} {
        set margin [ord::microns_to_dbu $radius]
        foreach net [[ord::get_db_block] getNets] {
            if {[$net isSpecial]} {
                continue
            }
            foreach guide [$net getGuides] {
                set box [$guide getBox]
                foreach violation $boxes {
                    lassign $violation layer x1 y1 x2 y2
                    if {[$box xMax] >= $x1 - $margin && [$box xMin] <= $x2 + $margin &&
                            [$box yMax] >= $y1 - $margin && [$box yMin] <= $y2 + $margin} {
                        dict set near [$net getName] 1
                        break
                    }
                }
                if {[dict exists $near [$net getName]]} {
                    break
                }
            }
        }
    }
    return [lsort [dict keys $near]]
}

# Route again where the reroute left violations
# Run 91's first round ended with three Metal Spacing violations between capture_bank7/net27446 and a
# TopMetal1 VDD strap, which 20 iterations of the router did not mend, and the round was dropped with
# its setup at -0.095 ns against -0.302 ns before it. The wire bridged a Metal5 strap on the TopMetal1
# track 1.39 um beside the 30 um strap, and routing the net again alone drew it there again (run 95).
# So each violation's box is held on its layer by an obstruction while the nets that it names lose
# their wires and are routed again, and if violations remain, so are the nets with a guide near one
# (TSA_ECO_RETRY_RADII in um, one route each; 0 is the named nets alone). The obstructions go once
# the route is done.
set tech [ord::get_db_tech]
set radii $::env(TSA_ECO_RETRY_RADII)
for {set attempt 0} {1} {incr attempt} {
    lassign [eco_route_violations] violations names boxes
    if {$violations == 0 || $attempt >= [llength $radii]} {
        break
    }
    set radius [lindex $radii $attempt]
    set cut [eco_nets_near $names $boxes $radius]
    puts "eco: $violations routing violations on [llength $names] signal nets; [llength $cut] nets routed again (guides within $radius um)"
    foreach name [lrange $cut 0 19] {
        puts "eco: routed again: $name"
    }
    set held {}
    foreach box [lsort -unique $boxes] {
        lassign $box layer x1 y1 x2 y2
        lappend held [odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2]
    }
    foreach name $cut {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    eco_route $route_args
    foreach obstruction $held {
        odb::dbObstruction_destroy $obstruction
    }
}
puts "eco: $violations routing violations after $attempt routes again"

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed -verbose]} {
    # Keep the rerouted block for a look, beside the routed database that stays as it was
    orfs_write_db $::env(RESULTS_DIR)/5_route_eco_unrouted.odb
    error "eco: the design has unrouted nets after the ECO"
}

# Stop on any violation that the routes again left, and keep the routed database as it was
if {$violations > 0} {
    orfs_write_db $::env(RESULTS_DIR)/5_route_eco_violations.odb
    error "eco: $violations routing violations after the reroute; 5_route.odb is kept as it was"
}

# Fill the free sites again and connect the new cells' supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Keep the routed database from before the ECO beside the new one
# Write the new one ahead of the extraction, which drops the router's min-area patches from the
# wires. Run 32's database came out with no patch at all, against 112,049 before the ECO, and with
# 9,822 min-area violations.
file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_pre_eco.odb
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

eco_extract 5_eco_after
eco_report "after"
puts "eco: after, [tsa_report_macro_outputs slow 0.064 0.9] SRAM outputs over their load limit"
puts "eco: after, [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] slew and capacitance violations, [eco_fanout_violations] fanout violations"
# The next round mirrors the cells of any net that this extraction leaves in pieces
set split_after [eco_split_nets 5_eco_after]
foreach item $split_after {
    puts "eco: after, [lindex $item 0] has its pins [lindex $item 1] apart from its driver in the extraction"
}
puts "eco: after, [llength $split_after] nets split in the extraction"
