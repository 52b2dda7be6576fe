# Power grid
#
# M1 and M2 rails, M5 and M6 straps as in the platform's grid, then vertical
# M7 straps that join M6 to M8, and M8 and M9 straps for power only. The
# block's supply pins are its M9 straps. M5 crosses the SRAMs' M4 supply pins,
# and the register file has M5 straps of its own.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0

# North M8 pair
# pdngen leaves out an M8 pair that would cross the core edge. In the core of
# xpc_l2 that leaves the top 17 um (VDD) and 20 um (VSS) without M8, where
# the M9 pins have no via and the north macros draw their current along M7
# from the last pair. We add a pair as far from the top edge as the first one
# is from the bottom, where it clears the last pair by a pair pitch, because
# pdngen drops a strap that comes closer (1.8 um in xpc).
set grid_box [[ord::get_db_block] getCoreArea]
set grid_height [expr {[$grid_box dy] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set north_gap [expr {fmod($grid_height - 8.0, 21.6)}]
if {$north_gap >= 11.2} {
    add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 \
        -offset [expr {$grid_height - 7.2}] -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}
# Via pitches that keep the cuts apart as the rule deck wants: pdngen's own
# arrays break V6 spacing (34 nm for 45) and the M8 to M9 wire rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells [lsearch -all -inline -not -exact $macro_names fakeregfile_32x46] \
    -orient {R0 MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

# Register file
# The delay line's register file is 6.08 um wide, so the core grid crosses its
# M4 pins with one M5 strap of each net, and its whole current passes three
# M5 to M6 vias. Its own M5 straps every 2.16 um give it three of each. They
# cover the supply pins only: over the whole outline pdngen puts single-cut
# vias where an M6 strap just overlaps the bottom edge (xpc), and the rule
# deck wants V5 as wide as M6.
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells fakeregfile_32x46 \
    -orient {R0 MY} -halo {1.08 1.08 1.08 1.08} -grid_over_pg_pins
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}

pdngen
