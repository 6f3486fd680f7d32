# ==================================================================
# global_place.tcl
# Global placement with rule padding
# ==================================================================

source flow/load.tcl
load_stage scan
source $build_dir/rules/padding.tcl

# The rule padding is the only padding, so the global one is zero. The
# density target sits above the 54% outline because that padding counts.
global_placement -density 0.64 -pad_left 0 -pad_right 0

save_stage global_place
