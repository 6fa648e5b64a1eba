# trona_dpd pin placement

set block [ord::get_db_block]

# Port bits in bus order, least significant first
proc port_bits {pattern} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend bits [list $index $name]
    }
  }
  if {![llength $bits]} {
    error "no port matches $pattern"
  }
  set names {}
  foreach bit [lsort -integer -increasing -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Spread pins evenly from start to end along one edge, taking the layers in turn
proc place_edge {side start end layers names} {
  set block [ord::get_db_block]
  set die_width [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron]}]
  set count [llength $names]
  set step [expr {($end - $start) / $count}]
  set position [expr {$start + $step / 2}]
  set turn 0
  foreach name $names {
    set layer [lindex $layers [expr {$turn % [llength $layers]}]]
    switch $side {
      west  { set location [list 0 $position] }
      east  { set location [list $die_width $position] }
      south { set location [list $position 0] }
    }
    # M6 allows only the widths of its width table, and the deck refuses even multiples of
    # its 0.032 um minimum (M6.W.3), so M6 pins are 0.16 um wide.
    if {$side eq "south"} {
      set size {0.048 0.5}
    } elseif {$layer eq "M6"} {
      set size {0.5 0.16}
    } else {
      set size {0.5 0.064}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
    incr turn
  }
}

set dbu [$block getDbUnitsPerMicron]
set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2.0 / $dbu}]

# West edge: samples enter over 60 um at mid-height over the capture macros, where only M5 and
# up are free
set west_pins [concat [port_bits in_data*] [list in_valid]]
place_edge west [expr {$middle - 30.0}] [expr {$middle + 30.0}] {M6} $west_pins

# East edge: the output register sits at the east end of the spine, between the partition rows,
# and the pins take its middle 32 um. Lanes 0 and 1 come from the top row, so they take the
# upper half, from bit 0 downwards.
set east_pins [concat [port_bits out_data*] [list out_valid]]
place_edge east [expr {$middle + 16.0}] [expr {$middle - 16.0}] {M4 M6} $east_pins

# South edge, west region only: test pins, APB, then the resets and clocks nearest the spine
set south_pins [concat \
  {test_se test_mode test_mbist} [port_bits test_si*] [port_bits test_so*] \
  {apb_psel apb_penable apb_pwrite} [port_bits apb_paddr*] [port_bits apb_pwdata*] \
  [port_bits apb_prdata*] {apb_pready apb_pslverr apb_irq} \
  {presetn pclk rst_n clk}]
set phase_width [expr {[[[ord::get_db] findMaster dpd_phase] getWidth] / double($dbu)}]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set west_region [expr {$die_width - 2 * $phase_width - 12.0}]
place_edge south 18.0 [expr {$west_region - 2.0}] {M5 M7} $south_pins

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact [concat $west_pins $east_pins $south_pins] [$bterm getName]] < 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a place: $unplaced"
}
