# Global-route parasitics of M2 and M3
#
# The global router joins each pin through the centre of its gcell, so its
# routes on M2 and M3 come out longer than the detailed routes, about 0.7 um
# for every pin. On rel-2 the clock nets' global routes were 1.55 (M2) and
# 1.40 (M3) times their detailed length, and a sample of signal nets 1.69 and
# 1.27 times, while M4 to M6 and the capacitance per micron agreed with
# extraction. M2 and M3 therefore get the platform's capacitance per micron
# scaled by the ratio of detailed to global length over every clock net.
#
# Resistance keeps the platform's value. The extra length lies in one stub a
# pin, and a path from the driver to one sink crosses only two of them, so
# scaling resistance by the same ratio made the long M2 and M3 nets of
# setup-critical paths read 1.6 times too fast on rel-3 ("Setup at SS: the
# flow's view at global route against sign-off's"). Placement estimates do
# not read these values.
proc set_global_route_rc {} {
    set_layer_rc -layer M2 -resistance 4.62311e-2 -capacitance [expr {0.65 * 1.84542e-1}]
    set_layer_rc -layer M3 -resistance 3.63251e-2 -capacitance [expr {0.71 * 1.53955e-1}]
}
