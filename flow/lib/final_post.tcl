# Final timing by corner

source $::env(FLOW_LIB)/clock_tree.tcl

# Annotate every corner with the extracted parasitics
# The stock report reads the SPEF once, which leaves the fast corner a few ps off sign-off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

# Report slack, tree and electrical limits
set report [open $::env(REPORTS_DIR)/6_final_corners.txt w]
foreach corner $::env(CORNERS) {
  set line [format "%s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  puts "Final: $line"
  puts $report $line
}
close $report
report_tree "final"
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
