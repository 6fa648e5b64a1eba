# trona_dpd partition and memory placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc find_instance {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 401 "macros: expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc size_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Partition x offsets stay on a 0.432 um grid (site width and the M1 to M5 pitches), so that
# the pins of every copy, mirrored or not, land on the top's tracks.
proc snap {value direction} {
  set steps [expr {$value / 0.432}]
  if {$direction eq "up"} {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  return [expr {$steps * 0.432}]
}

proc snap_row {value direction} {
  set steps [expr {$value / 0.27}]
  if {$direction eq "up"} {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  return [expr {$steps * 0.27}]
}

# Partitions
# The 2 x 2 block is flush with the east edge, with a plain channel of at most 12 um between
# the columns. The top row is R0 and the bottom row MX, so every pin edge faces the spine,
# which is centred at mid-height and at most 40 um tall.
set phase0 [find_instance dpd_phase u_phase0]
lassign [size_of $phase0] phase_width phase_height
set channel_max 12.0
set spine_max 40.0

set east_x [snap [expr {$core_right - $phase_width}] down]
set west_x [snap [expr {$east_x - $channel_max - $phase_width}] up]
set middle [expr {($core_bottom + $core_top) / 2}]
set spine [expr {min($spine_max, $core_top - $core_bottom - 2 * $phase_height)}]
set upper_y [snap_row [expr {$middle + $spine / 2}] down]
set upper_y [expr {min($upper_y, $core_top - $phase_height)}]
set lower_y [snap_row [expr {$middle - $spine / 2 - $phase_height}] up]
set lower_y [expr {max($lower_y, $core_bottom)}]

place_macro -macro_name u_phase0 -location [list $west_x $upper_y] -orientation R0
place_macro -macro_name u_phase1 -location [list $east_x $upper_y] -orientation R0
place_macro -macro_name u_phase2 -location [list $west_x $lower_y] -orientation MX
place_macro -macro_name u_phase3 -location [list $east_x $lower_y] -orientation MX

set channel [expr {$east_x - $west_x - $phase_width}]
set spine_bottom [expr {$lower_y + $phase_height}]
utl::info FLW 402 [format "macros: columns at x = %.3f and %.3f (channel %.3f um), spine y = %.3f to %.3f" \
  $west_x $east_x $channel $spine_bottom $upper_y]
if {$channel > $channel_max + 1e-6 || $channel < 0} {
  utl::error FLW 403 "macros: column channel of $channel um is outside 0 to $channel_max um"
}

# Capture memories
# Both stand on the west edge flipped MY, so that their pins face the input stage, one flush
# with the south edge and one with the north edge. The gap between them is at mid-height,
# under the in_ pins.
set capture0 [find_instance fakeram_256x128 u_capture0*]
set capture1 [find_instance fakeram_256x128 u_capture1*]
lassign [size_of $capture0] capture_width capture_height
set capture_top_y [snap_row [expr {$core_top - $capture_height}] down]
place_macro -macro_name [$capture0 getName] -location [list $core_left $capture_top_y] -orientation MY
place_macro -macro_name [$capture1 getName] -location [list $core_left $core_bottom] -orientation MY

# Staging memory
# It stands against the west partition column, near the APB and register logic by the south
# pins, with its pins facing west towards that logic. Its north end stops short of the spine.
set staging [find_instance fakeram_256x64 u_staging*]
lassign [size_of $staging] staging_width staging_height
set staging_x [expr {floor(($west_x - 1.5 - $staging_width) / 0.054) * 0.054}]
set staging_y [snap_row [expr {$spine_bottom - 4.0 - $staging_height}] down]
place_macro -macro_name [$staging getName] -location [list $staging_x $staging_y] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
