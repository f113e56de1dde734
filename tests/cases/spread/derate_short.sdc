# Bad case for scripts/output_spread.py: the slices' early derate is left at
# the global one, which does not cover an earliest path 4.8% below the latest.
set_timing_derate -early 0.95 -cell_delay
set slice_models [get_lib_cells -quiet */channel_slice]
if {[llength $slice_models]} {
  set_timing_derate -early 0.95 -cell_delay $slice_models
}
