# ==================================================================
# grt.tcl
# Global route under the manufacturability rules
# ==================================================================

set clock_tree_built 1
source flow/load.tcl
load_stage cts
source $build_dir/rules/clock_tree.tcl

# ------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------

# Signals on M2 to M7. Clock nets above the leaf level keep to the
# tree layers, M6 and M7, which lie inside the M5 to M7 of the rule and
# have the lowest resistance of it. The reserved M6 and M7 tracks are
# obstructions in the database since the power grid stage, so the
# router sees them as blocked.
set_routing_layers -signal M2-M7 -clock [join $clock_tree_layers -]

# The stock capacity adjustment of 0.25 left 7,291 overflows after five
# rounds in the dense span filter of the 332,000-cell netlist, and 0.10
# left 418, so the routers get the larger share of each layer
set_global_routing_layer_adjustment M2-M7 0.10

# ------------------------------------------------------------------
# Route
# ------------------------------------------------------------------

# Overflow stops the stage, and the congestion report stays for the
# viewer
file mkdir $build_dir/grt
global_route \
  -congestion_report_file $build_dir/grt/congestion.rpt \
  -verbose

estimate_parasitics -global_routing

# ------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------

# Routed wires are longer than the placement estimate (run 26: -234.6 ps
# after the tree, -274.1 ps after global route), so setup is repaired
# again on every failing endpoint. The moved and added cells are
# legalized with the rule padding, and only their nets are routed again.
# That reroutes the leaf clock nets of moved flip-flops: in run 27 hold
# met before the reroute and missed by 9.4 ps after it, so hold is
# repaired in a second round, on the rerouted clock nets, at the fast
# corner with the delay cells freed.
source $build_dir/rules/padding.tcl
global_route -start_incremental
repair_timing -setup -repair_tns 100 -max_passes 100
detailed_placement
global_route -end_incremental \
  -congestion_report_file $build_dir/grt/congestion_repair.rpt \
  -verbose
estimate_parasitics -global_routing

global_route -start_incremental
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5
set_flow_dont_use
detailed_placement
global_route -end_incremental \
  -congestion_report_file $build_dir/grt/congestion_hold.rpt \
  -verbose
estimate_parasitics -global_routing

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

report_clock_latency -clocks clk -include_internal_latency > $build_dir/grt/latency.rpt

# Arrivals by tap, at the slow corner. The tree stage estimates every
# clock wire on the tree layers, but the leaf nets route on M2 and M3,
# so the taps rank differently here.
proc clock_sinks {nets} {
  set pins  {}
  set queue $nets
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      } else {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set taps [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^clk_(h4|tap)_} [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set column [expr {min(3, int(4.0 * ($x - [$core xMin]) / [$core dx]))}]
  set row    [expr {min(3, int(4.0 * ($y - [$core yMin]) / [$core dy]))}]
  dict lappend taps $column,$row [[$inst findITerm Y] getNet]
}
set report [open $build_dir/grt/taps.rpt w]
puts $report "tap    sinks  mean (ps)  latest (ps)"
foreach key [lsort [dict keys $taps]] {
  set pins     [clock_sinks [dict get $taps $key]]
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  puts $report [format "%-5s %6d %10.1f %12.1f" $key [llength $pins] [mean_arrival $pins] [tcl::mathfunc::max {*}$arrivals]]
}

# Insertion and skew over the flip-flop and macro clock pins
set arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[string match ICG* [$master getName]]} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest   [tcl::mathfunc::max {*}$arrivals]
set summary  [format "grt: insertion %.1f ps, earliest sink %.1f ps, skew %.1f ps" $latest $earliest [expr {$latest - $earliest}]]
puts $report ""
puts $report $summary
puts $summary
close $report
report_clock_skew > $build_dir/grt/skew.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {fanout cap slew} \
  > $build_dir/grt/setup_paths.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -fields {fanout cap slew} \
  > $build_dir/grt/hold_paths.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
save_image -width 1600 $build_dir/grt/layout.png

save_stage grt
