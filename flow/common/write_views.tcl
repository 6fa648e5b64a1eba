# Abstract and timing view of a level, one corner a session
#
# With several corners loaded, the fast view takes the slow clock-to-output, which hides hold
# misses at the top. The make target therefore calls this once for each corner.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set corner $::env(CORNERS)
set name [[ord::get_db_block] getName]
file mkdir $::env(VIEW_DIR)

# Parasitics
#
# A routed database is extracted here, a placed one estimated. The kit has one set of
# extraction rules, so the SPEF is the same at every corner.
if {[info exists ::env(VIEW_ROUTED)] && $::env(VIEW_ROUTED)} {
  set spef $::env(VIEW_DIR)/${name}_$corner.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner $corner $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}

# Register clock arrival, for the top's tree
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
set latency [mean_clock_arrival clk]
set report [open $::env(VIEW_DIR)/${name}_${corner}_latency.txt w]
puts $report [format "%s %s mean register clock arrival %.1f ps" $name $corner $latency]
close $report
utl::info FLW 601 [format "views: %s mean register clock arrival %.1f ps at %s" $name $latency $corner]

# The top adds its own source latency
set_clock_latency -source 0 [all_clocks]

# Slew grid
#
# write_timing_model gives every check a single value, taken at the slews set on the inputs.
# The top's wires reach the partition pins with 60 to 125 ps of slew on clk and up to 820 ps
# on data (trona_dpd_view_flat_1), which moves a check by 10 ps and more. The model is
# therefore written at each point of a grid of input slews, and the checks and clock-to-output
# delays become tables over the slews, which the top reads at its own.
set data_slews {5 40 100 200 350 550 800 1100}
set clock_slews {5 40 70 100 130 170}
set clock_names {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_names [get_full_name $source]
  }
}
set clock_ports [get_ports $clock_names]
set data_ports {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_names} {
    lappend data_ports $port
  }
}

# Arcs of a written model, as {pin related type group} -> values
proc model_arcs {file} {
  set arcs {}
  set pin ""
  set related ""
  set type ""
  set group ""
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {timing_type : (\S+);} $line -> type]} {
    } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(} $line -> group]} {
    } elseif {$group ne "" && [regexp {^\s*values\("([^"]*)"\);} $line -> values]} {
      dict set arcs [list $pin $related $type $group] $values
      set group ""
    }
  }
  close $channel
  return $arcs
}

# Port slacks of every data input, as {port rise|fall setup|hold} -> ps
proc port_slacks {ports} {
  set slacks {}
  foreach port $ports {
    foreach rf {rise fall} {
      foreach {check key} {setup max hold min} {
        set slack [get_property $port slack_${key}_$rf]
        if {$slack ne "" && abs($slack) < 1e20} {
          dict set slacks [list [get_full_name $port] $rf $check] $slack
        }
      }
    }
  }
  return $slacks
}

# Early and late arrival of every output, as {port rise|fall} -> {early late}
proc output_arrivals {} {
  set arrivals {}
  foreach port [all_outputs] {
    foreach rf {rise fall} {
      set times {}
      foreach delay {min max} {
        set paths [find_timing_paths -${rf}_to $port -path_delay $delay -group_path_count 1]
        if {[llength $paths]} {
          lappend times [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
        }
      }
      if {[llength $times] == 2} {
        dict set arrivals [list [get_full_name $port] $rf] $times
      }
    }
  }
  return $arrivals
}

proc set_slews {data_slew clock_slew} {
  set_input_transition $data_slew $::data_ports
  set_input_transition $clock_slew $::clock_ports
}

set grid_dir $::env(VIEW_DIR)/grid_$corner
file mkdir $grid_dir
set models {}
set derated {}
foreach clock_slew $clock_slews {
  foreach data_slew $data_slews {
    set_slews $data_slew $clock_slew
    set file $grid_dir/${data_slew}_$clock_slew.lib
    write_timing_model -scene $corner $file
    dict set models $data_slew $clock_slew [model_arcs $file]
  }
}

foreach clock_slew $clock_slews {
  foreach data_slew $data_slews {
    set_slews $data_slew $clock_slew
    dict set derated $data_slew $clock_slew [port_slacks $data_ports]
  }
}

# On-chip variation
#
# write_timing_model drops set_timing_derate while it writes, so its checks lack the derate
# that flat timing puts on the partition's own clock and data paths. The checks are raised by
# the difference between the port slacks without and with the derates. Without them, each
# check plus its port's slack is the same for every port of one clock and check, which shows
# that the slacks and the model count the same paths. A port that a timing exception reaches
# (the top's resets and APB) breaks that sum, and one without a slack of that check (the
# top's test_si[0], which starts the pclk part of chain 0) has none, and the checks of both
# stay as the model wrote them.
unset_timing_derate
set sums {}
set totals {}
set usual {}
foreach clock_slew $clock_slews {
  foreach data_slew $data_slews {
    set_slews $data_slew $clock_slew
    set plain [port_slacks $data_ports]
    dict for {key values} [dict get $models $data_slew $clock_slew] {
      lassign $key pin related type group
      if {$type ni {setup_rising hold_rising}} {
        continue
      }
      set check [expr {$type eq "setup_rising" ? "setup" : "hold"}]
      set rf [expr {$group eq "rise_constraint" ? "rise" : "fall"}]
      set slack_key [list $pin $rf $check]
      if {![dict exists $plain $slack_key] || ![dict exists $derated $data_slew $clock_slew $slack_key]} {
        dict set sums $key $data_slew $clock_slew [list none $values 0.0]
        continue
      }
      set plain_slack [dict get $plain $slack_key]
      set ocv [expr {$plain_slack - [dict get $derated $data_slew $clock_slew $slack_key]}]
      dict set sums $key $data_slew $clock_slew [list [expr {$values + $plain_slack}] $values $ocv]
      dict lappend totals [list $related $check] [expr {$values + $plain_slack}]
    }
  }
}
dict for {group values} $totals {
  set sorted [lsort -real $values]
  dict set usual $group [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set margins {}
set kept {}
dict for {key points} $sums {
  lassign $key pin related type group
  set check [expr {$type eq "setup_rising" ? "setup" : "hold"}]
  set usual_sum [dict get $usual [list $related $check]]
  dict for {data_slew row} $points {
    dict for {clock_slew point} $row {
      lassign $point sum values ocv
      if {$sum eq "none" || abs($sum - $usual_sum) > 0.1} {
        dict set kept $pin 1
        set ocv 0.0
      }
      dict set margins $key $data_slew $clock_slew [expr {$values + max($ocv, 0.0)}]
    }
  }
}
dict for {group value} $usual {
  utl::info FLW 602 [format "views: %s %s checks plus port slack %.2f ps" {*}$group $value]
}
if {[dict size $kept]} {
  utl::warn FLW 603 "views: [dict size $kept] ports keep the model's checks without the derate:\
    [join [lrange [dict keys $kept] 0 9] { }]"
}

# Early clock-to-output
#
# The model's clock-to-output delays follow the late paths alone, and the top reads them for
# hold too. The fast view, where the top judges hold, takes the early paths instead. Setup
# out of the partition at that corner then reads short by the early-late spread.
set early_shift {}
if {$corner eq "fast"} {
  foreach clock_slew $clock_slews {
    set_slews [lindex $data_slews 0] $clock_slew
    dict for {key times} [output_arrivals] {
      lassign $times early late
      dict set early_shift $key $clock_slew [expr {$early - $late}]
    }
  }
}

# Final view
#
# The model at the first grid point supplies everything that does not depend on slew, and
# its checks and clock-to-output delays are replaced by the tables.
#
# With the tables and the derate in place, the top on these views still read up to 2.7 ps
# better than flat timing (trona_dpd_view_flat_6), from the interpolation between grid points
# and from the clk net, which the top sees as one pin load where flat timing sees the whole
# wire. Every check therefore carries 3 ps more, and every clock-to-output delay 3 ps more in
# the late views and 3 ps less in the fast one.
set guard 3.0
proc rows {cells} {
  return [join [lmap row $cells {format {"%s"} [join $row ", "]}] ", \\\n            "]
}

set base [open $grid_dir/[lindex $data_slews 0]_[lindex $clock_slews 0].lib]
set lines [split [read $base] \n]
close $base
set view [open $::env(VIEW_DIR)/${name}_$corner.lib w]
set pin ""
set related ""
set type ""
set group ""
set templates {}
set written 0
foreach line $lines {
  if {[regexp {^\s*lu_table_template\((\S+)\)} $line -> template]} {
    set group template
  } elseif {$group eq "template" && [regexp {index_1\("([^"]*)"\)} $line -> loads]} {
    dict set templates $template $loads
    set group ""
  }
  if {!$written && [regexp {^\s*(type|cell) \(} $line]} {
    puts $view "  lu_table_template(view_check) {"
    puts $view "    variable_1 : constrained_pin_transition;"
    puts $view "    variable_2 : related_pin_transition;"
    puts $view "    index_1(\"[join $data_slews {, }]\");"
    puts $view "    index_2(\"[join $clock_slews {, }]\");"
    puts $view "  }"
    dict for {template loads} $templates {
      puts $view "  lu_table_template(view_$template) {"
      puts $view "    variable_1 : input_net_transition;"
      puts $view "    variable_2 : total_output_net_capacitance;"
      puts $view "    index_1(\"[join $clock_slews {, }]\");"
      puts $view "    index_2(\"$loads\");"
      puts $view "  }"
    }
    set written 1
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
  }
  regexp {related_pin : "([^"]+)";} $line -> related
  regexp {timing_type : (\S+);} $line -> type
  if {[regexp {^(\s*)(rise_constraint|fall_constraint)\(scalar\)} $line -> indent table]
      && [dict exists $margins [list $pin $related $type $table]]} {
    set group $table
    puts $view "$indent$group\(view_check\) \{"
    continue
  }
  if {[regexp {^(\s*)(cell_rise|cell_fall)\((\S+)\)} $line -> indent table template]
      && $type eq "rising_edge"} {
    set group $table
    puts $view "$indent$group\(view_$template\) \{"
    continue
  }
  if {$group ne "" && [regexp {^(\s*)index_1\("([^"]*)"\);} $line -> indent loads]} {
    puts $view "${indent}index_1(\"[join $clock_slews {, }]\");"
    puts $view "${indent}index_2(\"$loads\");"
    continue
  }
  if {$group ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
    set key [list $pin $related $type $group]
    set cells {}
    if {$group in {rise_constraint fall_constraint}} {
      foreach data_slew $data_slews {
        lappend cells [lmap clock_slew $clock_slews {
          format %.5f [expr {[dict get $margins $key $data_slew $clock_slew] + $guard}]
        }]
      }
    } else {
      set rf [expr {$group eq "cell_rise" ? "rise" : "fall"}]
      foreach clock_slew $clock_slews {
        set shift $guard
        if {$corner eq "fast"} {
          set shift [expr {-$guard}]
        }
        if {[dict exists $early_shift [list $pin $rf] $clock_slew]} {
          set shift [expr {$shift + [dict get $early_shift [list $pin $rf] $clock_slew]}]
        }
        set values [split [dict get $models [lindex $data_slews 0] $clock_slew $key] ,]
        lappend cells [lmap value $values {format %.5f [expr {[string trim $value] + $shift}]}]
      }
    }
    puts $view "${indent}values([rows $cells]);"
    set group ""
    continue
  }
  puts $view $line
}
close $view
file delete -force $grid_dir

if {$corner eq [lindex $::env(VIEW_CORNERS) 0]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
