# Two broken scan chains in a copy of a placed or routed dpd_phase database
#
# Chain 2 gets the scan inputs of its flops 10 and 20 swapped. That leaves flops 10 to 19 in
# a loop of their own and shortens the chain by exactly 10, well inside the 10% spread, so
# only the stitched length can catch it. Chain 4 is cut at flop 100, whose scan input is
# left open.

read_db $::env(GATESIM_DB)
set block [ord::get_db_block]

proc chain_flops {block chain} {
  set buffer [$block findInst "scan_in_buffer_$chain"]
  if {$buffer eq "NULL"} {
    error "no scan_in_buffer_$chain"
  }
  set net [[$buffer findITerm Y] getNet]
  set flops {}
  while {1} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

# Lengths before the edit
set lengths {}
for {set chain 0} {[$block findInst scan_in_buffer_$chain] ne "NULL"} {incr chain} {
  lappend lengths [llength [chain_flops $block $chain]]
}
puts "lengths [join $lengths ,]"

# Swap within chain 2
set flops [chain_flops $block 2]
set first [[lindex $flops 10] findITerm SI]
set second [[lindex $flops 20] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "chain 2: [llength $flops] flops, SI of [[lindex $flops 10] getName] and [[lindex $flops 20] getName] swapped"

# Cut in chain 4
set flops [chain_flops $block 4]
[[lindex $flops 100] findITerm SI] disconnect
puts "chain 4: [llength $flops] flops, SI of [[lindex $flops 100] getName] left open"

write_verilog $::env(GATESIM_NETLIST)
