# Sign-off timing margins

# Apply the sign-off derates
# The SRAMs have only a typical view, so they get 10% instead of 5%.
proc apply_signoff_derates {} {
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early $kind 0.95
    set_timing_derate -late $kind 1.05
  }
  set typical_only [get_lib_cells -quiet */fakeram*]
  if {[llength $typical_only] > 0} {
    set_timing_derate -early -cell_delay 0.90 $typical_only
    set_timing_derate -late -cell_delay 1.10 $typical_only
  }
}
