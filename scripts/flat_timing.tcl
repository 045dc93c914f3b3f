# Flat timing session

suppress_msg 1212
if {[catch {

  # Read the corner's Liberty
  foreach lib $flat_libs {
    read_liberty $lib
  }

  # Read and link the netlists
  foreach netlist $flat_netlists {
    read_verilog $netlist
  }
  link_design -no_black_boxes $flat_top
  if {![sta::network_is_linked]} {
    error "$flat_top cannot be linked"
  }

  # Read the parasitics
  # Keep the path divider at '/' even where a file states '|'. Sign-off writes '|' when flat names
  # contain slashes, and under '|' the names that the Verilog reader made are not found.
  sta::set_path_divider /
  foreach {spef path} $flat_spefs {
    if {$path eq ""} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
    puts "FLAT spef [expr {$path eq "" ? $flat_top : $path}] $spef"
  }

  # Source the mode's constraints
  # The port budgets count from the built tree, as they do at sign-off.
  set ::clock_tree_built 1
  set here [pwd]
  cd $flat_root
  foreach sdc $flat_sdcs {
    source $sdc
  }
  cd $here

  # Derate cells, nets and SRAMs
  # The SRAMs have only a typical view, so they get 10% each way.
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
  set typical_only [get_lib_cells -quiet */fakeram*]
  if {[llength $typical_only] == 0} {
    error "no SRAM cell matches */fakeram*"
  }
  set_timing_derate -early -cell_delay 0.90 $typical_only
  set_timing_derate -late -cell_delay 1.10 $typical_only

  # Propagate the clocks
  set_propagated_clock [all_clocks]

  # Time on-chip variation and every check type
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  # Count the drivers without parasitics
  report_parasitic_annotation -report_unannotated > $flat_report.annotation

  # Count the unconstrained endpoints
  check_setup -unconstrained_endpoints -verbose > $flat_report.unconstrained

  # Report slack in seconds
  puts "FLAT setup_wns [sta::worst_slack_cmd max]"
  puts "FLAT setup_tns [sta::total_negative_slack_cmd max]"
  puts "FLAT setup_failing [sta::endpoint_violation_count max]"
  puts "FLAT hold_wns [sta::worst_slack_cmd min]"
  puts "FLAT hold_ths [sta::total_negative_slack_cmd min]"
  puts "FLAT hold_failing [sta::endpoint_violation_count min]"

  # Report the worst paths
  report_checks -path_delay max -group_path_count $flat_paths -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $flat_report.setup
  report_checks -path_delay min -group_path_count $flat_paths -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $flat_report.hold

} message]} {
  puts "FLAT error [string map {"\n" " "} $message]"
  exit 1
}
puts "FLAT end"
exit 0
