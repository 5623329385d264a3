# Antenna repair with a margin at global routing

# The stock repair ahead of this hook works to the exact ratio, and each of run 19's post-route rounds
# then found a few new violations (49, 4, 1 and 2), each round costing a detailed route. Repairing
# here to 30% under the limit leaves the detailed router room for its own detours.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log

# Free the TopMetal1 tracks held beside the straps (flow/pre_grt.tcl)
foreach obstruction $::tsa_track_holds {
    odb::dbObstruction_destroy $obstruction
}
puts "post_grt: [llength $::tsa_track_holds] TopMetal1 track holds taken off"
set ::tsa_track_holds {}
