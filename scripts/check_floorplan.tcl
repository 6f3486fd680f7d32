# ==================================================================
# check_floorplan.tcl
# Placed block held to its floorplan and scan targets
# ==================================================================

# The database defaults to the placed block. CHECK_DB names another one.
source flow/load.tcl
set database $build_dir/place/ipred.odb
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
read_kit_liberty
read_db $database
read_sdc flow/ipred_func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

# The core is drawn for 54% of the synthesized cells. Timing-driven
# placement keeps the cells it resizes and electrical repair adds
# buffers, so the placed figure lies up to 6 points above the outline's
# and never more than 3 below it.
set utilization_target    54.0
set utilization_below     3.0
set utilization_above     6.0
set aspect_target         2.0
set aspect_tolerance      0.01
set halo_x                4.0
set halo_y                2.0
set channel               8.0
set core_chains           15

# ------------------------------------------------------------------
# Utilization and outline
# ------------------------------------------------------------------

# Cells, taps and macros over the core, padding excluded
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
puts [format "utilization  %6.2f %%   (%.0f of %.0f um2)" $utilization $area $core_area]
if {$utilization < $utilization_target - $utilization_below || $utilization > $utilization_target + $utilization_above} {
  fail [format "utilization %.2f%% is outside %.1f%% -%.1f/+%.1f" $utilization $utilization_target $utilization_below $utilization_above]
}

foreach {name box} [list die $die core $core] {
  set aspect [expr {double([$box dx]) / [$box dy]}]
  puts [format "%-12s %.3f x %.3f um, %.4f:1" $name [um [$box dx]] [um [$box dy]] $aspect]
  if {abs($aspect - $aspect_target) > $aspect_tolerance} {
    fail [format "%s aspect %.4f is not 2:1" $name $aspect]
  }
}

# ------------------------------------------------------------------
# Macros by region
# ------------------------------------------------------------------

proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list $inst [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
    }
  }
  return $found
}

# Pairs in x order: mirrored (pins east), channel, upright (pins west),
# and the next pair abutting back to back
proc check_pairs {group macros {orientations {MY R0}}} {
  global channel
  set macros [lsort -integer -index 1 $macros]
  for {set index 0} {$index < [llength $macros]} {incr index} {
    set inst [lindex $macros $index 0]
    set want [lindex $orientations [expr {$index % 2}]]
    if {[$inst getOrient] ne $want} {
      fail "$group macro [$inst getName] is [$inst getOrient], not $want"
    }
    if {$index == 0} continue
    set gap  [um [expr {[[$inst getBBox] xMin] - [[[lindex $macros $index-1 0] getBBox] xMax]}]]
    set want [expr {$index % 2 ? $channel : 0.0}]
    if {abs($gap - $want) > 0.1} {
      fail [format "%s macro %s stands %.3f um from its west neighbour, not %.1f" $group [$inst getName] $gap $want]
    }
  }
}

set core_left   [um [$core xMin]]
set core_right  [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top    [um [$core yMax]]
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# Above line: eight banks flush with the north edge
set banks [macros_of fakeram_256x64 *]
if {[llength $banks] != 8} { fail "[llength $banks] line-buffer banks, 8 expected" }
foreach bank $banks {
  set box [[lindex $bank 0] getBBox]
  if {$core_top - [um [$box yMax]] > 0.1} { fail "bank [[lindex $bank 0] getName] is not at the north edge" }
}
check_pairs "line-buffer" $banks {R180 MX}

# Edge stores: four in the south, west of the centre
set stores [macros_of fakeregfile_64x64 *edge*]
if {[llength $stores] != 4} { fail "[llength $stores] edge-store macros, 4 expected" }
foreach store $stores {
  set box [[lindex $store 0] getBBox]
  if {[um [$box yMin]] - $core_bottom > 0.1 || [um [$box xMax]] > $core_left + 0.5 * $core_width} {
    fail "edge store [[lindex $store 0] getName] is not in the south, west of the centre"
  }
}
check_pairs "edge-store" $stores

# Transpose tile: two pairs stacked in the southeast corner
set tile [macros_of fakeregfile_64x64 *recon*]
if {[llength $tile] != 4} { fail "[llength $tile] transpose-tile macros, 4 expected" }
foreach macro $tile {
  set box [[lindex $macro 0] getBBox]
  if {[um [$box xMin]] < $core_left + 0.8 * $core_width || [um [$box yMax]] > $core_bottom + 0.6 * $core_height} {
    fail "tile macro [[lindex $macro 0] getName] is not in the southeast corner"
  }
}
foreach row [list [lrange [lsort -integer -index 2 $tile] 0 1] [lrange [lsort -integer -index 2 $tile] 2 3]] {
  check_pairs "transpose-tile" $row
}

# ------------------------------------------------------------------
# Macro keep-outs
# ------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    if {[$box xMax] > [$macro xMin] - $halo_x * $dbu && [$box xMin] < [$macro xMax] + $halo_x * $dbu
        && [$box yMax] > [$macro yMin] - $halo_y * $dbu && [$box yMin] < [$macro yMax] + $halo_y * $dbu} {
      if {$intruders < 5} { fail "cell [$inst getName] lies inside a macro keep-out" }
      incr intruders
    }
  }
}
puts "keep-outs    $intruders cells inside"
if {$intruders > 5} { fail "[expr {$intruders - 5}] more cells inside macro keep-outs" }

# ------------------------------------------------------------------
# Pins by edge and layer
# ------------------------------------------------------------------

# Edge, layer and span along the edge as fractions of its length
proc pin_rule {name} {
  switch -glob -- $name {
    desc_*  - resid_* { return {west M4 0.0 1.0} }
    recon_*           { return {east M4 0.0 1.0} }
    scan_in* - scan_en - scan_mode { return {south M5 0.3 0.5} }
    scan_out*         { return {south M5 0.5 0.7} }
    VDD - VSS         { return {} }
    default           { return {south M5 0.0 0.2} }
  }
}

set misplaced 0
foreach bterm [$block getBTerms] {
  set rule [pin_rule [$bterm getName]]
  if {![llength $rule]} continue
  lassign $rule edge layer from to
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      switch $edge {
        west  { set on [expr {[$box xMin] == [$die xMin]}]; set along [expr {double($y) / [$die dy]}] }
        east  { set on [expr {[$box xMax] == [$die xMax]}]; set along [expr {double($y) / [$die dy]}] }
        south { set on [expr {[$box yMin] == [$die yMin]}]; set along [expr {double($x) / [$die dx]}] }
      }
      set found [[$box getTechLayer] getName]
      if {!$on || $found ne $layer || $along < $from || $along > $to} {
        if {$misplaced < 5} {
          fail [format "pin %s is on %s at %.3f of the edge, not on the %s edge on %s within %.1f to %.1f" \
            [$bterm getName] $found $along $edge $layer $from $to]
        }
        incr misplaced
      }
    }
  }
}
puts "pins         $misplaced misplaced"
if {$misplaced > 5} { fail "[expr {$misplaced - 5}] more pins misplaced" }

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

# Signals and their pins on M1 to M7, supplies on M8 and M9 with their
# pins on M9
set top_signal [[[[ord::get_db] getTech] findLayer M7] getRoutingLevel]
set wrong 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {($supply && [[$box getTechLayer] getName] ne "M9") || (!$supply && $level > $top_signal)} {
          fail "pin of [$net getName] on [[$box getTechLayer] getName]"
          incr wrong
        }
      }
    }
  }
  if {!$supply && [$net getWire] ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set item  [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set shape [odb::dbWirePathShape_shape_get $item]
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_signal} { incr wrong }
      }
    }
  }
  if {$supply} {
    set levels {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} { lappend levels [[$wire getTechLayer] getName] }
      }
    }
    foreach layer {M8 M9} {
      if {$layer ni $levels} { fail "supply [$net getName] has no straps on $layer"; incr wrong }
    }
  }
}
if {$wrong} { fail "$wrong shapes or pins outside their layers" }
puts "layers       $wrong shapes or pins outside their layers"

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Every flip-flop but the reset and crossing synchronizers is a scan
# flip-flop, and every scan flip-flop sits on exactly one of the chains.
set domain [dict create]
foreach clock {clk pclk} {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
    fail "flip-flop [$inst getName] ($master) has no scan"
  }
}

# Repair may put buffers between a flip-flop and the next scan input
# or the scan output port, so a chain link is followed through them.
proc through_buffers {net} {
  set reached [list $net]
  for {set index 0} {$index < [llength $reached]} {incr index} {
    foreach iterm [[lindex $reached $index] getITerms] {
      if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend reached [$output getNet] }
      }
    }
  }
  return $reached
}

proc scan_loads {net} {
  set loads {}
  foreach reached [through_buffers $net] {
    foreach iterm [$reached getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { lappend loads [$iterm getInst] }
    }
  }
  return $loads
}

proc reaches_port {net port} {
  foreach reached [through_buffers $net] {
    foreach bterm [$reached getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
  }
  return 0
}

set chained 0
set core_lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] > 1} { fail "chain $chain forks at [$net getName]"; break }
    if {![llength $next]} break
    set inst [lindex $next 0]
    incr length
    if {[dict exists $domain [$inst getName]]} { dict set clocks [dict get $domain [$inst getName]] 1 }
    set net  [[$inst findITerm QN] getNet]
    set last [$inst getName]
    if {$length > 100000} { fail "chain $chain loops"; break }
  }
  if {$length && [string match {*sync.stage1*} $last]} { fail "chain $chain ends on the synchronizer stage $last" }
  if {![reaches_port $net "scan_out\[$chain\]"]} { fail "chain $chain does not reach scan_out\[$chain\]" }
  set want [expr {$chain < $core_chains ? "clk" : "pclk"}]
  if {[dict keys $clocks] ne $want} { fail "chain $chain is clocked by [dict keys $clocks], not $want" }
  if {$chain < $core_chains} { lappend core_lengths $length }
  puts [format "chain %-2d     %5d flip-flops on %s" $chain $length [dict keys $clocks]]
  incr chained $length
}
if {$chained != $scan_flops} { fail "$chained flip-flops on chains, $scan_flops scan flip-flops placed" }
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest  [tcl::mathfunc::max {*}$core_lengths]
if {$longest - $shortest > 1} { fail "clk chains run from $shortest to $longest flip-flops" }

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
