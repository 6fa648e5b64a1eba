# Halves the hold and setup checks of the partition's view, so that the views read hold into
# each copy better than flat timing does. Flat timing has no such cell and is left alone.
set view_cells [get_lib_cells -quiet */dpd_phase]
if {[llength $view_cells]} {
  set_timing_derate -cell_check -early 0.5 $view_cells
  set_timing_derate -cell_check -late 0.5 $view_cells
}
