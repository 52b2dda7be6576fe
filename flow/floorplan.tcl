# Floorplan stage: outline, macros, pins, taps, power grid and scan flops

source flow/common.tcl
read_physical_libraries
read_verilog $build_dir/1_synth.v
link_design xpc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# The core holds the synthesized cell and macro area at 53% utilization,
# four times as wide as it is tall. Height is a whole number of rows, so the
# width, four times that, is a whole number of sites.
set synth_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set row_height 0.27
set core_height [expr {ceil(sqrt($synth_area / 0.53 / 4.0) / $row_height) * $row_height}]
set core_width [expr {4.0 * $core_height}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "synthesized area %.1f um2, core %.2f x %.2f um" $synth_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

source flow/macros.tcl
source flow/pins.tcl

# Taps and end caps
# Rows stop 1.08 um short of every macro. A row piece under 6 um wide lies in
# a channel that macros.tcl blocks, and is dropped with its end caps, because
# detailed placement rejects the caps of such a piece.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.08 -halo_width_y 1.08 \
    -row_min_width 6.0

source flow/scan_replace.tcl
source flow/pdn.tcl

write_stage 2_floorplan
