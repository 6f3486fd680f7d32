# ==================================================================
# unit_timing.tcl
# Quick placement and timing of one unit
# ==================================================================

source flow/load.tcl
read_kit_lefs
read_kit_liberty slow
read_verilog $::env(UNIT_NETLIST)
link_design $::env(UNIT_MODULE)
read_sdc scripts/unit_timing.sdc
source $platform_dir/setRC.tcl
set_flow_dont_use

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# Units with macros are timed without placement
# ABC's buffer chains go, as in the block's floorplan stage
remove_buffers

set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count == 0} {
  initialize_floorplan -utilization 50 -aspect_ratio 0.5 -core_space 2 -site asap7sc7p5t
  source $platform_dir/openRoad/make_tracks.tcl
  global_placement -density 0.64 -skip_io
  place_pins -hor_layers M4 -ver_layers M5
  global_placement -density 0.64
  estimate_parasitics -placement
  repair_design
  estimate_parasitics -placement
}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -fields {fanout cap} -digits 0
report_checks -path_delay max -group_path_count 60 -format end -digits 0
report_worst_slack -max -digits 0
report_tns -digits 0
puts "UNIT $::env(UNIT_MODULE) cells [llength [get_cells -hier *]]"
