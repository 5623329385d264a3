# Find the first scan flop by name
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend flops [$inst getName]
    }
}
set flop [[ord::get_db_block] findInst [lindex [lsort $flops] 0]]

# Clock it straight from the port, above the whole tree
set clock_pin [$flop findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[[ord::get_db_block] findBTerm clk] getNet]
puts "moved [$flop getName] to the clk port"
