# Clock arrival at the partitions' clk pins against the top's registers at one corner
#
# Run by ORFS's run target with the top's backend configuration and one corner in CORNERS
# (make top-clock-arrival), so that the Liberty is the flow's own list for that corner:
#
#   ARRIVAL_DB=.../6_final.odb  (ARRIVAL_SPEF, ARRIVAL_SDC, and ARRIVAL_OUT for a line of lags)
#
# The partition's latency file comes from PHASE_VIEWS, the folder whose Liberty views the
# flow's list names, so that both come from one set of views.

set partitions {u_phase0 u_phase1 u_phase2 u_phase3}

proc stop {message} {
  puts "ARRIVAL ERROR: $message"
  exit 1
}

proc env_value {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

proc readable {path what} {
  if {$path eq "" || ![file readable $path]} {
    stop "$what {$path} is missing"
  }
  return $path
}

# Inputs
set db_path [readable [env_value ARRIVAL_DB ""] "database ARRIVAL_DB"]
set spef_path [readable [env_value ARRIVAL_SPEF [file rootname $db_path].spef] "SPEF"]
set sdc_path [readable [env_value ARRIVAL_SDC constraints/trona_dpd/func.sdc] "sign-off SDC"]
set views [env_value PHASE_VIEWS ""]

# One corner a session. With both corners in one session the fast corner's mean read 7.8 ps
# below sign-off's on the same database, and alone it read the same.
set corners [env_value CORNERS ""]
if {[llength $corners] != 1 || $corners ni {slow fast}} {
  stop "CORNERS {$corners} is not one of slow and fast"
}
set corner $corners
set process [dict get {slow SS fast FF} $corner]

# The views' latency file holds one line, the partition's mean register arrival after its clk pin.
set path [readable $views/dpd_phase_${corner}_latency.txt "partition latency"]
set channel [open $path]
set lines [split [string trim [read $channel]] \n]
close $channel
if {[llength $lines] != 1 ||
    ![regexp "^dpd_phase $corner mean register clock arrival (\[0-9\]+\\.\[0-9\]+) ps\$" [lindex $lines 0] -> latency]} {
  stop "$path: line not understood: [lindex $lines 0]"
}

# Liberty: the flow's list for the corner, the partition's view among it
suppress_message STA 1212
suppress_message ORD 2056
source $::env(SCRIPTS_DIR)/util.tcl
# read_liberty.tcl unsets a variable named corner
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [lindex $corners 0]
if {[lsearch -exact $::env([string toupper $corner]_LIB_FILES) $views/dpd_phase_$corner.lib] < 0} {
  stop "the $corner Liberty list does not name $views/dpd_phase_$corner.lib"
}

# Design, sign-off constraints and parasitics
if {[catch {read_db $db_path} message]} {
  stop "$db_path: $message"
}
if {[catch {read_sdc $sdc_path} message]} {
  stop "$sdc_path: $message"
}
if {[catch {read_spef $spef_path} message]} {
  stop "$spef_path: $message"
}
set_propagated_clock [all_clocks]

# Rising clk edge, midway between early and late
set mean [mean_clock_arrival clk $corner]
if {$mean <= 0} {
  stop "no propagated clk arrival at the top's registers"
}
source $::env(COMMON_FLOW)/clock_procs.tcl
source $::env(TOP_FLOW_DIR)/clock_procs.tcl
foreach partition $partitions {
  set pin [sta::find_pin $partition/clk]
  if {$pin eq "" || $pin eq "NULL"} {
    stop "no pin $partition/clk"
  }
}
set arrivals [lmap partition $partitions {format %.1f [clock_arrival_ps $partition/clk $corner]}]
set lags [lmap lag [phase_lags $partitions $latency $corner] {format %+.1f $lag}]

# Delay of the first stage ahead of the top's tree, the cell on the clock port's net that feeds
# no partition, for the finishing stage's choice of further stages
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set heads [lmap partition $partitions {phase_head [$block findInst $partition] $clock_net}]
set stage ""
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[lsearch -exact $heads $inst] < 0 && [$inst findITerm Y] ne "NULL"} {
    set stage [expr {[clock_arrival_ps [$inst getName]/Y $corner] - [clock_arrival_ps [$inst getName]/A $corner]}]
    break
  }
}
if {$stage eq ""} {
  stop "no stage ahead of the top's tree on the clock port's net"
}
set out [env_value ARRIVAL_OUT ""]
if {$out ne ""} {
  set channel [open $out w]
  puts $channel [format "%s lags %s stage %.1f" $process [join $lags " "] $stage]
  close $channel
}

puts [format "%-6s %10s %10s %10s  %-30s %s" corner "top mean" "partition" "aimed" "clk pins $partitions" \
  "partition registers against the top's"]
puts [format "%-6s %10.1f %10.1f %10.1f  %-30s %s" $process $mean $latency [expr {$mean - $latency}] \
  [join $arrivals ", "] [join $lags ", "]]
puts [format "stage ahead of the top's tree: %.1f ps" $stage]
puts "arrival: ps at $process on $db_path with $spef_path"
