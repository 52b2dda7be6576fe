# Global-route parasitics of M2 and M3
#
# The global router joins each pin through the centre of its gcell, so its
# routes on M2 and M3 come out longer than the detailed routes, while M4 to
# M6 and the capacitance per micron agree with extraction. On rel-2 the
# clock nets' global routes were 1.55 (M2) and 1.40 (M3) times their detailed
# length, about 0.7 um too much for every sink of a leaf net, and a sample of
# signal nets 1.69 and 1.27 times. The dense leaves of the engine's gated tree
# were overestimated most, which moved its clock arrivals against the free
# tree's. M2 and M3 therefore get the platform's resistance and capacitance
# per micron scaled by the ratio of detailed to global length over every
# clock net (runs/hold_correlation.rst). Placement estimates do not read these
# values.
proc set_global_route_rc {} {
    set_layer_rc -layer M2 -resistance [expr {0.65 * 4.62311e-2}] -capacitance [expr {0.65 * 1.84542e-1}]
    set_layer_rc -layer M3 -resistance [expr {0.71 * 3.63251e-2}] -capacitance [expr {0.71 * 1.53955e-1}]
}
