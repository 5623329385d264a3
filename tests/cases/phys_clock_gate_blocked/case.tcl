# Block the first clock gate by name
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
        lappend gates [$inst getName]
    }
}
set gate [lindex [lsort $gates] 0]
set_disable_timing [get_cells $gate]
puts "blocked $gate"
