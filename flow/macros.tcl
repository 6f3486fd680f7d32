# ==================================================================
# macros.tcl
# SRAM placement by region, pins facing shared channels
# ==================================================================

source flow/load.tcl
load_stage floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set core_width  [expr {$core_right - $core_left}]

# place_macro puts the pins on the M4 tracks by moving a macro up to one
# track pitch up and right, so a macro flush with the top or east edge
# starts one pitch further in.
set snap 0.048

# Every macro has its pins on the west edge in R0. A pair is one macro
# mirrored (pins east), a channel, and one in R0 (pins west), so both
# pin edges face the channel. Pairs abut back to back.
set channel 8.0

proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc place_pairs {names x y width {orientations {MY R0}}} {
  global channel dbu
  lassign $orientations mirrored_orientation upright_orientation

  # A start between two database units rounded apart, and macros of one
  # band came to overlap by one unit
  set x [expr {round($x * $dbu) / double($dbu)}]
  foreach {mirrored upright} $names {
    place_macro -macro_name $mirrored -location [list $x $y] -orientation $mirrored_orientation
    place_macro -macro_name $upright  -location [list [expr {$x + $width + $channel}] $y] -orientation $upright_orientation
    set x [expr {$x + 2 * $width + $channel}]

    # The channel holds no rows, and a cell that global placement puts
    # deep inside it lies further from a row than legalization reaches.
    set block [ord::get_db_block]
    set left  [[$block findInst $mirrored] getBBox]
    set right [[$block findInst $upright] getBBox]
    odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [$left yMax]
  }
}

# ------------------------------------------------------------------
# Above line: north band
# ------------------------------------------------------------------

# Centred over the reference and lane regions, flush with the top edge.
# The banks are also turned upside down, so that the clock pin at the
# top of the pin edge comes to the channel's open end beside its gate.
# At the closed end its slew was 82 ps at the typical corner.
set banks       [macros_of fakeram_256x64 *]
set bank_width  16.720
set bank_height 42.000
set band_width  [expr {[llength $banks] / 2 * (2 * $bank_width + $channel)}]
set band_left   [expr {$core_left + 0.507 * $core_width - $band_width / 2}]

place_pairs $banks $band_left [expr {$core_top - $bank_height - $snap}] $bank_width {R180 MX}

# ------------------------------------------------------------------
# Edge stores: south
# ------------------------------------------------------------------

set file_width  8.360
set file_height 28.000

place_pairs [macros_of fakeregfile_64x64 *edge*] [expr {$core_left + 0.178 * $core_width}] $core_bottom $file_width

# ------------------------------------------------------------------
# Transpose tile: southeast corner
# ------------------------------------------------------------------

# Two pairs stacked against the east edge, clear of each other's halo
set tile       [macros_of fakeregfile_64x64 *recon*]
set tile_left  [expr {$core_right - 2 * $file_width - $channel - $snap}]
set tile_pitch [expr {$file_height + 4.0}]

place_pairs [lrange $tile 0 1] $tile_left $core_bottom $file_width
place_pairs [lrange $tile 2 3] $tile_left [expr {$core_bottom + $tile_pitch}] $file_width

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    error "macro [$inst getName] was not placed"
  }
}

save_stage macros
