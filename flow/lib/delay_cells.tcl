# Delay cells for hold repair

# Free the level's hold delay cells in this session
# The make file bars every *xp* cell, the kit's delay cells among them. The global route stage sets
# DONT_USE_CELLS again after its first hook, so the list is rewritten without them as well.
if {[info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS) ne ""} {
  set freed [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  if {[llength $freed] == 0} {
    utl::error FLW 985 "No library cell matches HOLD_DELAY_CELLS ($::env(HOLD_DELAY_CELLS))"
  }
  set freed_names [lsort -unique [lmap cell $freed {get_name $cell}]]
  set barred {}
  foreach cell [get_lib_cells $::env(DONT_USE_CELLS)] {
    set name [get_name $cell]
    if {[lsearch -exact $freed_names $name] < 0} {
      lappend barred $name
    }
  }
  set ::env(DONT_USE_CELLS) [lsort -unique $barred]
  unset_dont_use $freed
  puts "Hold: [join $freed_names {, }] free for hold repair, [llength $::env(DONT_USE_CELLS)] cells still barred"
}
