# Global placement, timing driven, control registers cloned by placement,
# then the scan chains by placement order

source flow/common.tcl
read_db $build_dir/2_floorplan.odb
read_constraints
set_parasitics
set_cell_limits
set block [ord::get_db_block]

global_placement -timing_driven -density 0.60

# Clones go in before the stitching, so that they join the chains.
source flow/clone_controls.tcl
source flow/scan_stitch.tcl

# supplies of the cells that placement, cloning and stitching added
global_connect

write_stage 3_place_global
