# Threshold reset after synthesis
#
# Synthesis without ABC picks the threshold flavour of each cell arbitrarily, and left about
# half of the cells SLVT against the specification's 28%. Every SLVT cell is moved to its LVT
# twin here, so that repair after placement brings back SLVT only where slack needs it.

set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_SL$} $name -> stem]} {
    continue
  }
  set twin [$db findMaster ${stem}_ASAP7_75t_L]
  if {$twin eq "NULL"} {
    utl::error FLW 111 "vt_swap: no LVT twin of $name"
  }
  $inst swapMaster $twin
  incr swapped
}
utl::info FLW 112 "vt_swap: $swapped SLVT cells moved to LVT"
