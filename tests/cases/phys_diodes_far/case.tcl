# Move the diodes of one SRAM address pin 100 um away
set block [ord::get_db_block]
set iterm [[$block findInst capture_bank3/u_macro] findITerm {A_BIST_ADDR[7]}]
set moved 0
foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 100 * [$block getDbUnitsPerMicron]}] $y
        incr moved
    }
}
if {$moved == 0} {
    error "no diode on the net of capture_bank3/u_macro/A_BIST_ADDR\[7\]"
}
