# Placement checks

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "3_3_place_gp.odb"}]
read_db [file join $::env(RESULTS_DIR) $stage]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
puts "Checks: $::env(DESIGN_NAME) at $stage"

# Read the project's constraints
# The flow's own copy of the SDC has already dropped every object that matched nothing.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -line -inline {^.*(?:not found|no valid objects|matches nothing).*$} $sdc_log]
foreach line $unmatched {
  lappend failures "constraint matches nothing: [string trim $line]"
}
puts "Checks: [llength $unmatched] constraints match nothing"

# Check the timing setup
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
  -multiple_clock -loops
set setup_log [utl::teeStringEnd]
foreach line [split $setup_log "\n"] {
  if {[regexp {^(Warning|Error).*} $line]} {
    lappend failures "timing setup: [string trim $line]"
  }
}
puts "Checks: check_setup done"

# Check the macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  set halo [$first getHalo]
  set a [$first getBBox]
  set reach [expr {$halo eq "NULL" ? 0 : [$halo xMax]}]
  foreach second $macros {
    if {$first eq $second} {
      continue
    }
    set b [$second getBBox]
    if {[$a xMin] - $reach < [$b xMax] && [$b xMin] < [$a xMax] + $reach &&
        [$a yMin] - $reach < [$b yMax] && [$b yMin] < [$a yMax] + $reach} {
      lappend failures "macro [$first getName] overlaps [$second getName] or its halo"
    }
  }
}
puts "Checks: [llength $macros] macros checked"

# Check the supply pins
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
puts "Checks: $open_supplies unconnected supply pins"

# Check the supply grid
# Before legalization the cells stand off the rails, so only the fixed macros are held to it then.
set grid_args {}
if {![string match 3_place* $stage]} {
  set grid_args -floorplanning
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  # A top fed from bumps has no supply pins, so its grid is checked without terminals.
  set terminal_args {}
  if {[llength [$net getBTerms]] == 0} {
    set terminal_args -dont_require_terminals
  }
  if {[catch {check_power_grid -net [$net getName] {*}$grid_args {*}$terminal_args} message]} {
    lappend failures "supply net [$net getName] fails the grid check: $message"
  }
}
puts "Checks: supply grid checked"

# Report the result
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "Checks: FAIL $failure"
  }
  utl::error FLW 920 "[llength $failures] placement checks failed on $::env(DESIGN_NAME)"
}
puts "Checks: all placement checks passed on $::env(DESIGN_NAME)"
