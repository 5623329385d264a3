# Layer and wire RC fitted to the sign-off extraction

# Fitted in run 36 to the sign-off SPEF of run 32 (IHP_rcx_patterns.rules) over the 59,031 routed signal
# nets of 6_final.odb, against each net's routed length by layer and its vias. The platform's
# setRC.tcl has Metal2 to Metal5 at 0.63 to 2.54 ohm/um where the extraction gives 0.44, its vias at a
# tenth of their 20 ohm, Metal5 at 0.086 fF/um where the slow corner sees 0.206, and one capacitance
# for every corner.
#
#   layer      setRC R   fitted R   setRC C   fitted C slow, typical, fast
#              ohm/um    ohm/um     fF/um     fF/um
#   Metal2     2.535     0.439      0.169     0.164  0.147  0.129
#   Metal3     1.543     0.441      0.183     0.189  0.169  0.148
#   Metal4     0.631     0.435      0.166     0.180  0.161  0.142
#   Metal5     0.684     0.440      0.086     0.206  0.184  0.162
#   TopMetal1  (LEF)     0.010      (LEF)     0.154  0.137  0.121
#   Via1-Via4  2 ohm     20 ohm
#   TopVia1    0.4 ohm   4.2 ohm
#
# On run 32's final netlist these values took the global-route estimate's error on the 1,000 worst
# setup endpoints at the slow corner from +0.412 ns (mean, optimistic) and 0.489 ns (std) to -0.082
# and 0.311 ns, and at the fast corner's hold from +0.020 and 0.036 ns to +0.008 and 0.033 ns.
#
# The sign-off scales the nominal extraction's capacitance by 1.12 at its slow corner and 0.88 at its
# fast one, so each corner gets its own capacitance here. A session without CORNERS gets the slow one.
set layer_rc_scales {slow 1.12 typ 1.0 fast 0.88}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    set layer_rc_corners $::env(CORNERS)
} else {
    set layer_rc_corners {{}}
}

foreach layer_rc_corner $layer_rc_corners {
    if {$layer_rc_corner eq ""} {
        set layer_rc_scale 1.12
        set layer_rc_which {}
    } else {
        set layer_rc_scale [dict get $layer_rc_scales $layer_rc_corner]
        set layer_rc_which [list -corner $layer_rc_corner]
    }

    # Routing layers, in kohm/um and pF/um at the typical corner
    # Metal1 carries no routed wire in run 32. The global-route estimate puts only the stubs from each
    # pin to its gcell centre on it, and these were tested with the platform's value, which stays.
    set_layer_rc {*}$layer_rc_which -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
    foreach {layer resistance capacitance} {
        Metal2    4.39E-04 1.465E-04
        Metal3    4.41E-04 1.685E-04
        Metal4    4.35E-04 1.610E-04
        Metal5    4.40E-04 1.836E-04
        TopMetal1 9.6E-06  1.370E-04
    } {
        set_layer_rc {*}$layer_rc_which -layer $layer -resistance $resistance \
            -capacitance [expr {$capacitance * $layer_rc_scale}]
    }

    # Cuts at the tech LEF's resistance, in kohm
    foreach {via resistance} {Via1 2.0E-02 Via2 2.0E-02 Via3 2.0E-02 Via4 2.0E-02 TopVia1 4.0E-03 TopVia2 2.2E-03} {
        set_layer_rc {*}$layer_rc_which -via $via -resistance $resistance
    }

    # Placement estimates, per um of Steiner length
    # Signal nets are routed 1.079 times their Steiner length and clock nets 0.968 times, and the
    # capacitance carries that ratio: 0.180 and 0.146 fF/um at the typical corner. The resistance is
    # the wire's alone (0.44 ohm/um times 1.079) and a little more. Spreading the vias over the length
    # as well (2.83 ohm/um) made long nets up to 1.5 ns too slow, while 0.6 ohm/um gave the smallest
    # spread of setup and hold errors of the three values tried in run 36.
    set_wire_rc {*}$layer_rc_which -signal -resistance 6.0E-04 -capacitance [expr {1.799E-04 * $layer_rc_scale}]
    set_wire_rc {*}$layer_rc_which -clock -resistance 6.0E-04 -capacitance [expr {1.457E-04 * $layer_rc_scale}]
}
