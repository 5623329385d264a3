# Timing repair after the clock tree

# Read the constraints again so that port budgets count from the built tree
set ::clock_tree_built 1
source $::env(TSA_FLOW_SDC)
estimate_parasitics -placement

# Report the tree as built
# Without -scenes the report takes its minimum from the fast corner and its maximum from the slow one.
foreach corner {slow fast} {
    report_clock_latency -clocks clk -scenes $corner -digits 3
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the repaired timing
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# Give the trunk its double-width rule
# The tree is built without a rule and gets this one after repair, because repair_timing can stop
# with ODB-0445 on a tree that already carries rules.
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set trunk_rule [[ord::get_db_block] findNonDefaultRule clock_trunk]

# Walk each tree from its port through buffers, inverters and clock gates
# A net whose loads are all buffers, inverters or clock gates lies above the leaf buffers, so it is
# trunk; a net that reaches a register or a macro pin is a leaf net.
set queue {}
foreach port {clk tck} {
    lappend queue [[[ord::get_db_block] findBTerm $port] getNet]
}
set clock_nets 0
set trunk_nets 0
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    $net setSigType CLOCK
    incr clock_nets
    set trunk 1
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set cell [[[$iterm getInst] getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|lgcp|slgcp)_} $cell]} {
            set trunk 0
        } else {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    if {$trunk && $loads > 0} {
        $net setNonDefaultRule $trunk_rule
        incr trunk_nets
    }
}
if {$trunk_nets == 0} {
    error "post_cts: no clock net above the leaf buffers was found for the clock_trunk rule"
}
puts "post_cts: $clock_nets clock nets, clock_trunk rule on $trunk_nets of them"

# Connect the supply pins of tree and repair buffers
global_connect
