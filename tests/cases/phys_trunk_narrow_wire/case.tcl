# Find the first routed trunk net by name
set block [ord::get_db_block]
set names {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk" && [$net getWire] ne "NULL"} {
        lappend names [$net getName]
    }
}
if {![llength $names]} {
    error "no routed net with clock_trunk"
}
set net [$block findNet [lindex [lsort $names] 0]]

# Replace its wire with a minimum-width Metal4 run from its first pin
set box [[lindex [$net getITerms] 0] getBBox]
set x [$box xCenter]
set y [$box yCenter]
odb::dbWire_destroy [$net getWire]
set encoder [odb::new_dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[ord::get_db_tech] findLayer Metal4] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 20 * [$block getDbUnitsPerMicron]}]
$encoder end
puts "rewired [$net getName] at minimum width"
