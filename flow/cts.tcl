# ==================================================================
# cts.tcl
# Clock trunk, H-tree, leaf trees and repair
# ==================================================================

source flow/load.tcl
load_stage place
source $build_dir/rules/padding.tcl
source $build_dir/rules/clock_tree.tcl

# The tree above the leaves is routed on the tree layers, so clock
# wires are estimated there and not on the M5 of the constraints. The
# leaf nets route lower, and the insertion delay read 24 ps more after
# global route than here.
set_wire_rc -clock -layers $clock_tree_layers

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------
# Macro clock gates
# ------------------------------------------------------------------

# Each gate becomes SLVT and moves to the end of its macro's pin
# channel nearest the clock pin, outside the 2 um halo. Legalization
# then takes it to the nearest row, since the channels hold none. The
# gates of one channel share a leaf buffer after the tree is built.
# The line-buffer clock pins lie at the far end of their 42 um
# channels, where ICGx4 gave 110 ps of slew at SS, so every gate is the
# strongest ICG.
set gate_master [$db findMaster ICGx8DC_ASAP7_75t_SL]
set halo        [expr {2 * $dbu}]
set channel     [expr {8 * $dbu}]
set channels    [dict create]
set gate_count  0

foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  $inst swapMaster $gate_master

  set macro_pin NULL
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set macro_pin $iterm }
  }
  if {$macro_pin eq "NULL"} {
    error "clock gate [$inst getName] drives no macro clock pin"
  }

  set macro [[$macro_pin getInst] getBBox]
  set pin   [$macro_pin getBBox]
  set x     [expr {([$pin xMin] + [$pin xMax]) / 2}]
  if {[$pin yMin] - [$macro yMin] < [$macro yMax] - [$pin yMax] || [$macro yMax] + $halo >= [$core yMax]} {
    set y [expr {[$macro yMin] - $halo - [[$inst getMaster] getHeight]}]
  } else {
    set y [expr {[$macro yMax] + $halo}]
  }
  set y [expr {max($y, [$core yMin])}]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED

  if {$x > ([$macro xMin] + [$macro xMax]) / 2} {
    set middle [expr {[$macro xMax] + $channel / 2}]
  } else {
    set middle [expr {[$macro xMin] - $channel / 2}]
  }
  dict lappend channels [list $middle $y] $inst
  incr gate_count
}
puts "cts: $gate_count macro clock gates at [dict size $channels] pin channels"

# ------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------

# Trunk and H-tree buffers are placed here and legalized with the
# leaf trees. The output net of each one is returned. BUFx12f repeats
# a wire faster than BUFx16f or BUFx24, which have the same input but
# a larger output load of their own.
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set tap_master   [$db findMaster BUFx16f_ASAP7_75t_SL]
set trunk_nets   {}

proc clock_buffer {name input x y {master ""}} {
  global block trunk_master trunk_nets
  if {$master eq ""} { set master $trunk_master }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x) - [$master getWidth] / 2}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend trunk_nets $output
  return $output
}

set clock_port [$block findBTerm clk]
set port_net   [$clock_port getNet]
set sinks      [$port_net getITerms]

# The trunk climbs from the clock pin to the middle row of the core
# and runs east to its centre, with a repeater at most every 160 um.
# BUFx12f lines measured 0.34 ps a micron on M6 and 0.32 on M7 at
# any spacing from 120 to 180 um, so the longer spacing saves a stage.
set port_x   [expr {([[$clock_port getBBox] xMin] + [[$clock_port getBBox] xMax]) / 2}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set rise     [expr {$centre_y - [$core yMin]}]
set length   [expr {$rise + $centre_x - $port_x}]
set segments [expr {int(ceil(double($length) / (160 * $dbu)))}]

set net [clock_buffer clk_trunk_0 $port_net $port_x [$core yMin]]
for {set step 1} {$step <= $segments} {incr step} {
  set along [expr {double($length) * $step / $segments}]
  if {$along <= $rise} {
    set x $port_x
    set y [expr {[$core yMin] + $along}]
  } else {
    set x [expr {$port_x + $along - $rise}]
    set y $centre_y
  }
  set net [clock_buffer clk_trunk_$step $net $x $y]
}

# ------------------------------------------------------------------
# H-tree
# ------------------------------------------------------------------

# Four levels from the centre: halves, quarters, eighths and the
# sixteen taps. Each buffer drives the two of the next level, and the
# tap buffers are larger because each drives its leaf tree.
set core_width  [$core dx]
set core_height [$core dy]
set nodes [list [list $net $centre_x $centre_y]]
set level 0
foreach {step_x step_y} [list \
    [expr {$core_width / 4.0}] 0 \
    0 [expr {$core_height / 4.0}] \
    [expr {$core_width / 8.0}] 0 \
    0 [expr {$core_height / 8.0}]] {
  incr level
  set next {}
  foreach node $nodes {
    lassign $node input x y
    foreach side {-1 1} {
      set branch_x [expr {$x + $side * $step_x}]
      set branch_y [expr {$y + $side * $step_y}]
      set master [expr {$level == 4 ? $tap_master : $trunk_master}]
      set output [clock_buffer clk_h${level}_[llength $next] $input $branch_x $branch_y $master]
      lappend next [list $output $branch_x $branch_y]
    }
  }
  set nodes $next
}

# Tap nets by column and row of the core's sixteenths
foreach node $nodes {
  lassign $node net x y
  set column [expr {int(4 * ($x - [$core xMin]) / $core_width)}]
  set row    [expr {int(4 * ($y - [$core yMin]) / $core_height)}]
  set tap($column,$row) $net
}

# ------------------------------------------------------------------
# Sinks to taps
# ------------------------------------------------------------------

proc tap_key {x y} {
  global core core_width core_height
  set column [expr {min(3, max(0, int(4.0 * ($x - [$core xMin]) / $core_width)))}]
  set row    [expr {min(3, max(0, int(4.0 * ($y - [$core yMin]) / $core_height)))}]
  return $column,$row
}

proc tap_at {x y} {
  global tap
  return $tap([tap_key $x $y])
}

# Every flip-flop on clk moves to the tap of the sixteenth that holds
# it. The clock gates leave the net until their leaf buffers exist, so
# that the tree builder does not count them as sinks.
set moved 0
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  $iterm disconnect
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
  $iterm connect [tap_at [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  incr moved
}
puts "cts: trunk of [expr {$segments + 1}] buffers, H-tree to 16 taps, $moved flip-flops moved"

# ------------------------------------------------------------------
# Wire rules
# ------------------------------------------------------------------

# Trunk and H-tree wires keep double spacing on M5 to M7. Their width
# stays the minimum, because the kit's width tables allow no double.
create_ndr -name clock_trunk \
  -spacing {M5 0.048 M6 0.064 M7 0.064} \
  -width   {M5 0.024 M6 0.032 M7 0.032}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# ------------------------------------------------------------------
# Leaf trees
# ------------------------------------------------------------------

# The leaf trees are built here, because the tree builder puts a root
# buffer and two levels above its leaf buffers, which took about 125 ps
# below a tap. The flip-flops of each tap are halved across their longer
# side until a group holds at most 32, and a leaf buffer at the group's
# centre drives it. The leaf buffers are grouped the same way, at most
# 16 under a mid buffer, and the tap drives the mid buffers.
proc bisect {items limit} {
  if {[llength $items] <= $limit} { return [list $items] }
  set xs     [lmap item $items {lindex $item 1}]
  set ys     [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 $half-1] $limit] [bisect [lrange $sorted $half end] $limit]]
}

# Each item is an input pin with its place. One buffer of the given
# master drives each group, and its input pin is returned with its place.
proc drive_groups {groups master prefix} {
  global block
  set drivers {}
  foreach group $groups {
    set x 0
    set y 0
    foreach item $group {
      incr x [lindex $item 1]
      incr y [lindex $item 2]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]

    set name   ${prefix}_[llength $drivers]
    set inst   [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    [$inst findITerm Y] connect $output
    foreach item $group {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $output
    }
    lappend drivers [list [$inst findITerm A] $x $y]
  }
  return $drivers
}

# A tap with many mid buffers gets further tap buffers beside the
# first, on the same input, each driving a group of mid buffers. The
# heaviest taps set the balance target of every tap, and a single
# BUFx16f took 32 ps to drive eight mid buffers against 23 ps for two.
set leaf_master  [$db findMaster BUFx12f_ASAP7_75t_SL]
set mid_master   [$db findMaster BUFx16f_ASAP7_75t_SL]
set leaf_limit   32
set mid_limit    8
set tap_limit    4
set leaf_count   0
set mid_count    0
set extra_taps   0
foreach key [lsort [array names tap]] {
  set sinks {}
  foreach iterm [$tap($key) getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set name   [string map {, _} $key]
  set leaves [drive_groups [bisect $sinks $leaf_limit] $leaf_master clk_leaf_$name]
  set mids   [drive_groups [bisect $leaves $mid_limit] $mid_master clk_mid_$name]

  set first   [[$tap($key) getFirstOutput] getInst]
  set input   [[$first findITerm A] getNet]
  set outputs [list $tap($key)]
  set groups  [bisect $mids $tap_limit]
  foreach mid [lindex $groups 0] {
    [lindex $mid 0] connect $tap($key)
  }
  foreach group [lrange $groups 1 end] {
    lassign [$first getLocation] x y
    set x [expr {$x + [$tap_master getWidth] * ([llength $outputs] + 0.5)}]
    set output [clock_buffer clk_tap_${name}_[llength $outputs] $input $x $y $tap_master]
    assign_ndr -ndr clock_trunk -net [$output getName]
    foreach mid $group {
      [lindex $mid 0] connect $output
    }
    lappend outputs $output
    incr extra_taps
  }
  set tap_outputs($key) $outputs
  incr leaf_count [llength $leaves]
  incr mid_count  [llength $mids]
}
puts "cts: $leaf_count leaf buffers under $mid_count mid buffers, $extra_taps tap buffers added"

# ------------------------------------------------------------------
# Macro clock leaves
# ------------------------------------------------------------------

# A leaf buffer at each pin channel takes the clock at the input of
# its tap buffers and drives the gates there. The macro clock pins then
# arrive about one tap buffer ahead of their tap's flip-flops, which
# the macro inputs' hold needs. Hung on a tap buffer's output, the east
# transpose macros became the latest sinks. The leaf buffers are built
# before the balance, which moves them with their tap buffers, so that
# their load is counted in it.
set macro_master [$db findMaster BUFx8_ASAP7_75t_SL]
set index 0
dict for {key gates} $channels {
  set x 0
  set y 0
  foreach gate $gates {
    lassign [$gate getLocation] gate_x gate_y
    incr x $gate_x
    incr y $gate_y
  }
  set x [expr {$x / [llength $gates]}]
  set y [expr {$y / [llength $gates]}]

  set buffer [odb::dbInst_create $block $macro_master clk_macro_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set key        [tap_key $x $y]
  set tap_buffer [[$tap($key) getFirstOutput] getInst]
  [$buffer findITerm A] connect [[$tap_buffer findITerm A] getNet]
  lappend tap_macros($key) $buffer
  set net [odb::dbNet_create $block clk_macro_${index}_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach gate $gates {
    [$gate findITerm CLK] connect $net
  }
  incr index
}

# ------------------------------------------------------------------
# Clock of the APB domain
# ------------------------------------------------------------------

# The pclk domain is small and gets a tree from the tree builder
clock_tree_synthesis \
  -clk_nets [[[$block findBTerm pclk] getNet] getName] \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -apply_ndr none

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------
# Tap balance
# ------------------------------------------------------------------

# A tap with few flip-flops gets a shallow leaf tree. Each tap whose
# flip-flops arrive early on average gets buffers ahead of its tap
# buffers until it lies less than 10 ps below the latest tap.
proc tap_flops {nets} {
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

set tap_pins [dict create]
foreach key [array names tap] {
  dict set tap_pins $key [tap_flops $tap_outputs($key)]
}

# The buffer goes beside the tap buffers and drives their inputs and
# the tap's macro leaf buffers only, so that its delay does not grow
# with the tap's load. Behind a heavy tap's output it took 30 ps and
# overshot the target.
set delay_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set delays 0
proc delay_tap {key} {
  global block delay_master delays tap_outputs tap_macros
  set buffers [lmap net $tap_outputs($key) {[$net getFirstOutput] getInst}]
  if {[info exists tap_macros($key)]} { lappend buffers {*}$tap_macros($key) }
  lassign [[lindex $buffers 0] getLocation] x y
  set input  [[[lindex $buffers 0] findITerm A] getNet]
  set inst   [odb::dbInst_create $block $delay_master clk_delay_$delays]
  set output [odb::dbNet_create $block clk_delay_${delays}_out]
  $output setSigType CLOCK
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach buffer $buffers {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $output
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  incr delays
}

# The target stays that of the first round, and a tap gets a buffer
# only while it lies more than three quarters of a buffer delay (about
# 14 ps) below it, so that no tap overshoots the target by more than a
# few ps and sets a later one.
for {set round 0} {$round < 8} {incr round} {
  set means [dict map {key pins} $tap_pins { mean_arrival $pins }]
  if {$round == 0} { set target [tcl::mathfunc::max {*}[dict values $means]] }
  set added 0
  dict for {key mean} $means {
    if {$target - $mean < 10.0} continue
    delay_tap $key
    incr added
  }
  puts [format "cts: balance round %d, target %.1f ps, earliest tap %.1f ps, %d buffers added" \
    $round $target [tcl::mathfunc::min {*}[dict values $means]] $added]
  if {!$added} break
  estimate_parasitics -placement
}

detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------
# Port budgets from the built tree
# ------------------------------------------------------------------

set clock_tree_built 1
read_flow_constraints
set_wire_rc -clock -layers $clock_tree_layers
set_propagated_clock [all_clocks]
estimate_parasitics -placement

file mkdir $build_dir/cts
report_clock_latency -clocks clk -include_internal_latency > $build_dir/cts/latency_before_repair.rpt
report_clock_skew > $build_dir/cts/skew_before_repair.rpt
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

# The tree before repair is kept for comparison
write_db $build_dir/cts/tree.odb

# Hold is repaired at the fast corner with a small margin, with the
# kit's delay cells freed for it, because the 300 ps hold uncertainty
# of pclk takes many plain buffers a path. Setup is then repaired at
# the slow corner on every failing endpoint, not on the worst path
# alone: on the tree of run 26 the worst-path repair stopped at
# -234.6 ps with a TNS of -147.8 ns.
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10 -allow_setup_violations
set_flow_dont_use
repair_timing -setup -repair_tns 100 -max_passes 100

detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
report_clock_latency -clocks clk -include_internal_latency > $build_dir/cts/latency.rpt
report_clock_skew > $build_dir/cts/skew.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {fanout cap slew} \
  > $build_dir/cts/setup_paths.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -fields {fanout cap slew} \
  > $build_dir/cts/hold_paths.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
save_image -width 1600 $build_dir/cts/layout.png

save_stage cts
