# Placed design report

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB)/timing.tcl

set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
if {$stage eq "3_place"} {
  load_design 3_place.odb 3_place.sdc
} else {
  load_design $stage.odb 2_floorplan.sdc
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(REPORTS_DIR)/placed_$stage
puts "Report: $::env(DESIGN_NAME) at $stage"

# Count cells by kind and threshold
set logic_cells 0
set slvt_cells 0
set logic_area 0.0
set physical_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
  } elseif {[is_physical_only_master $master]} {
    set physical_area [expr {$physical_area + $area}]
  } else {
    incr logic_cells
    set logic_area [expr {$logic_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($logic_area + $physical_area + $macro_area) / $core_area}]
set slvt_share [expr {100.0 * $slvt_cells / max($logic_cells, 1)}]

# Read the synthesized cell count
set synthesized_cells 0
set stat [open $::env(REPORTS_DIR)/synth_stat.txt]
foreach line [split [read $stat] "\n"] {
  if {[regexp {^\s+([0-9]+)\s+[0-9.E+-]*\s*cells$} $line -> count]} {
    set synthesized_cells $count
  }
}
close $stat

# Time the slow corner with the sign-off derates
apply_signoff_derates
estimate_parasitics -placement
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout slew cap} -digits 1 > $out.paths.rpt

# Describe paths by their ends, slack and logic depth
proc describe_paths {paths} {
  set described {}
  foreach path $paths {
    set depth -1
    foreach point [get_property $path points] {
      if {[get_property [get_property $point pin] direction] eq "output"} {
        incr depth
      }
    }
    lappend described [dict create start [get_full_name [get_property $path startpoint]] \
      end [get_full_name [get_property $path endpoint]] \
      slack_ns [format %.3f [expr {[get_property $path slack] / 1000.0}]] depth $depth]
  }
  return $described
}

# List the worst paths
# Ten that start at a register follow the ten worst overall, so that input budgets hide no logic path.
set worst [describe_paths [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack]]
group_path -name internal -from [all_registers]
lappend worst {*}[describe_paths [find_timing_paths -path_delay max -path_group internal \
  -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]]

# Time the functional mode
# The flow's SDC leaves scan_en free, so its enable trees are timed at the core clock.
# Sign-off's mode func holds scan_en and test_mode at 0.
read_sdc [file normalize $::env(FLOW_LIB)/../../constraints/func.sdc]
set func_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set func_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

# Print and keep the summary
set summary [dict create \
  design $::env(DESIGN_NAME) stage $stage \
  wns_ns [format %.3f [expr {min($wns, 0) / 1000.0}]] \
  worst_slack_ns [format %.3f [expr {$wns / 1000.0}]] \
  tns_ns [format %.3f [expr {$tns / 1000.0}]] \
  func_wns_ns [format %.3f [expr {min($func_wns, 0) / 1000.0}]] \
  func_tns_ns [format %.3f [expr {$func_tns / 1000.0}]] \
  synthesized_cells $synthesized_cells placed_cells $logic_cells macros $macro_count \
  utilization_pct [format %.2f $utilization] slvt_pct [format %.1f $slvt_share] \
  core_area_um2 [format %.1f $core_area]]
dict for {key value} $summary {
  puts [format "Report: %-18s %s" $key $value]
}
foreach path $worst {
  puts "Report: path [dict get $path slack_ns] ns, depth [dict get $path depth],\
    [dict get $path start] -> [dict get $path end]"
}
set json [open $out.json w]
set fields {}
dict for {key value} $summary {
  lappend fields "  \"$key\": \"$value\""
}
set paths {}
foreach path $worst {
  lappend paths "    {\"start\": \"[dict get $path start]\", \"end\": \"[dict get $path end]\",\
    \"slack_ns\": [dict get $path slack_ns], \"depth\": [dict get $path depth]}"
}
lappend fields "  \"worst_paths\": \[\n[join $paths ",\n"]\n  \]"
puts $json "{\n[join $fields ",\n"]\n}"
close $json
