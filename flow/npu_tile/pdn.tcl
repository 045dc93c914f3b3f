# Top power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Build the band grid
set m5_pitch [expr {round($::env(STRAP_PITCH) / 0.096) * 0.096}]
set m6_pitch [expr {round($::env(STRAP_PITCH) / 0.128) * 0.128}]
set m7_pitch [expr {round($::env(STRAP_PITCH) / 0.128) * 0.128}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch $m5_pitch \
  -spacing [expr {$m5_pitch / 2 - 0.12}] -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch $m6_pitch \
  -spacing [expr {$m6_pitch / 2 - 0.288}] -offset [expr {$m6_pitch / 4}]

# Add M7 straps over everything
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $m7_pitch \
  -spacing [expr {$m7_pitch / 2 - 0.544}] -offset [expr {$m7_pitch / 4}]
puts "Grid: M5 every $m5_pitch um, M6 every $m6_pitch um, M7 every $m7_pitch um"

# Add the M8 and M9 straps under the bumps
# VDD bumps lie on a 50 um lattice from (25, 25) um and VSS bumps 25 um off in x and y.
# Each 16 um pad gets two straps of its rail, moved inward at the die edge to stay in the core.
set bump_pitch 50.0
set pad 16.0
set strap_width 1.6
set strap_gap 0.5
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
foreach {layer low high die_high} [list M9 $core_x0 $core_x1 $die_x1 M8 $core_y0 $core_y1 $die_y1] {
  set count 0
  foreach {net first} {VDD 25.0 VSS 50.0} {
    for {set centre $first} {$centre < $die_high} {set centre [expr {$centre + $bump_pitch}]} {
      set lowest [expr {max($centre - $pad / 2, $low) + $strap_width / 2}]
      set highest [expr {min($centre + $pad / 2, $high) - $strap_width / 2}]
      set pair [list [expr {max($centre - 4.0, $lowest)}] [expr {min($centre + 4.0, $highest)}]]
      if {[lindex $pair 1] - [lindex $pair 0] < $strap_width + $strap_gap} {
        utl::error FLW 930 "Two $layer $net straps do not fit under the bump pad at $centre um"
      }
      foreach strap $pair {
        add_pdn_stripe -grid core -layer $layer -width $strap_width -nets $net -pitch $bump_pitch -number_of_straps 1 \
          -offset [format %.3f [expr {$strap - $strap_width / 2 - $low}]]
        incr count
      }
    }
  }
  puts "Grid: $count $layer straps under the bump pads"
}

# Join the layers
# The via cut pitches above M6 keep the via arrays within the deck's spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partition pins
define_pdn_grid -name partition -voltage_domains CORE -macro -cells pe_cluster -halo {2 2 2 2}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# Join the bank rails
define_pdn_grid -name bank -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2 2 2 2}
add_pdn_connect -grid bank -layers {M4 M5}
