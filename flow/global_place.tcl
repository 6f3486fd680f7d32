# ==================================================================
# global_place.tcl
# Global placement with rule padding
# ==================================================================

source flow/load.tcl
load_stage scan
source $build_dir/rules/padding.tcl

# The rule padding is the only padding, so the global one is zero. The
# density target sits above the 54% outline because that padding counts.
# Timing-driven placement repairs slew and capacitance twice on the way
# and weights the critical nets. It took the placed worst slack from
# -932 to -410 ps and costs about ten minutes more from here to the
# placed block.
global_placement -density 0.64 -pad_left 0 -pad_right 0 -timing_driven

save_stage global_place
