# Find a Metal4 piece of a trunk net at least 2 um long
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set found ""
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk" || [$net getWire] eq "NULL"} {
        continue
    }
    set paths [odb::new_dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::new_dbWirePath]
    set piece [odb::new_dbWirePathShape]
    while {$found eq "" && [$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [odb::dbWirePathShape_shape_get $piece]
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "Metal4"
                    && [$shape yMax] - [$shape yMin] >= 2 * $dbu} {
                set found [list [$net getName] [$shape xMax] [$shape yMin] [$shape yMax]]
                break
            }
        }
    }
    if {$found ne ""} {
        break
    }
}
if {$found eq ""} {
    error "no Metal4 trunk piece of 2 um"
}

# Run a minimum-width wire of a new net 0.25 um beside it
lassign $found trunk x y0 y1
set layer [[ord::get_db_tech] findLayer Metal4]
set x [expr {$x + round(0.25 * $dbu) + [$layer getWidth] / 2}]
set neighbour [odb::dbNet_create $block phys_neighbour]
set encoder [odb::new_dbWireEncoder]
$encoder begin [odb::dbWire_create $neighbour]
$encoder newPath $layer ROUTED
$encoder addPoint $x $y0
$encoder addPoint $x $y1
$encoder end
puts "ran phys_neighbour beside $trunk"
