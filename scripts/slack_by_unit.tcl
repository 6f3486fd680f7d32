# ==================================================================
# slack_by_unit.tcl
# Worst failing setup endpoint and failing count of each unit
# ==================================================================

# Usage, from the repository root, once the stage's database is built:
#   STAGE=place openroad -exit -threads 4 scripts/slack_by_unit.tcl
#   STAGE=grt GRT=1 openroad -exit -threads 4 scripts/slack_by_unit.tcl
# STAGE names a folder under build/ipred with ipred.odb in it. GRT=1 takes
# the parasitics from global route, otherwise from placement. Past
# placement the constraints are read with the built tree, as the flow's
# own stages read them, so that the port budgets follow the tree.
# A unit is the first level of the hierarchy (u_*), with the parts of
# u_predict as units of their own, the 16 lanes as one and u_predict's
# own registers as predict; ports and top-level registers count as top.
# One line a unit:
#   UNIT name worst <ps> count <failing endpoints> sum <ps> <worst pin>

if {![info exists ::env(STAGE)]} {
  puts stderr "slack_by_unit: set STAGE to the stage to read"
  exit 1
}
set stage $::env(STAGE)
if {$stage ne "place" && $stage ne "pdn"} {
  set clock_tree_built 1
}
source flow/load.tcl
load_stage $stage
if {$stage ne "place" && $stage ne "pdn"} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(GRT)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_worst_slack -max -digits 1
report_tns -digits 1

array set worst {}
array set count {}
array set sum {}
array set path {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set pin   [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  set parts [split $pin "/."]
  set unit  [lindex $parts 0]
  if {![string match u_* $unit]} {
    set unit top
  }
  if {$unit eq "u_predict"} {
    set part [lindex $parts 1]
    if {[string match g_lane* $part]} {
      set unit lanes
    } elseif {[string match u_* $part]} {
      set unit $part
    } else {
      set unit predict
    }
  }
  if {![info exists worst($unit)] || $slack < $worst($unit)} {
    set worst($unit) $slack
    set path($unit)  $pin
  }
  incr count($unit)
  if {![info exists sum($unit)]} {
    set sum($unit) 0
  }
  set sum($unit) [expr {$sum($unit) + $slack}]
}
foreach unit [lsort [array names worst]] {
  puts [format "UNIT %-12s worst %8.1f count %6d sum %10.1f  %s" \
          $unit $worst($unit) $count($unit) $sum($unit) $path($unit)]
}
