# Take the diodes off the net of one SRAM address pin
set block [ord::get_db_block]
set iterm [[$block findInst coef_mem/u_macro] findITerm {A_ADDR[1]}]
set removed 0
foreach other [[$iterm getNet] getITerms] {
    if {[string match sg13g2_antenna* [[[$other getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$other getInst]
        incr removed
    }
}
if {$removed == 0} {
    error "no diode on the net of coef_mem/u_macro/A_ADDR\[1\]"
}
