# Routing tracks

# Put Metal1 to Metal5 on the site pitch across and the row pitch along
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# Space TopMetal1 tracks by its minimum width and spacing, 1.64 um each
# The technology LEF gives a pitch of 2.28 um, on which two neighbouring wires break the spacing rule.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
