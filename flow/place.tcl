# ==================================================================
# place.tcl
# Electrical repair and legalization with rule padding
# ==================================================================

source flow/load.tcl
load_stage stitch
source $build_dir/rules/padding.tcl

# ------------------------------------------------------------------
# Handshake outputs
# ------------------------------------------------------------------

# Each handshake output leaves its register through the gate that forces
# it low from reset assertion. Global placement leaves register and gate
# among the register's other loads, and the wire to the port then takes
# most of the 500 ps output budget (recon_valid -157 ps in run 22), so
# the gate and the cells behind it move beside the port, and
# legalization then finds them rows.
set block [ord::get_db_block]
set core  [$block getCoreArea]

proc handshake_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# The cells behind a handshake port: buffers, the gate and the cells
# that reach the gate over nets of at most two loads, up to a register
proc handshake_cone {inst} {
  set cone [list $inst]
  if {[[$inst getMaster] isSequential]} { return $cone }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 3} continue
    set driver [handshake_driver $net]
    if {$driver ne ""} { lappend cone {*}[handshake_cone $driver] }
  }
  return $cone
}

foreach port {desc_ready resid_ready recon_valid} {
  set bterm [$block findBTerm $port]
  set box   [[lindex [$bterm getBPins] 0] getBBox]
  set x     [expr {([$box xMin] + [$box xMax]) / 2}]
  set y     [expr {([$box yMin] + [$box yMax]) / 2}]
  set moved [lsort -unique [handshake_cone [handshake_driver [$bterm getNet]]]]

  foreach inst $moved {
    set master [$inst getMaster]
    set left   [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set bottom [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
  }
  puts "place: $port with [join [lmap inst $moved {$inst getName}] {, }] beside its pin"
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# One tie cell for each load, placed beside it
repair_tie_fanout -separation 5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

estimate_parasitics -placement
repair_design
global_connect

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
file mkdir $build_dir/place
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 200 -format end \
  > $build_dir/place/setup_endpoints.rpt
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -fields {fanout cap} \
  > $build_dir/place/setup_paths.rpt
report_worst_slack -max
report_tns -max
report_design_area
save_image -width 1600 $build_dir/place/layout.png

save_stage place
