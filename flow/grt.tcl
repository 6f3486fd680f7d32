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

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -global_routing
report_clock_latency -clocks clk -include_internal_latency > $build_dir/grt/latency.rpt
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
