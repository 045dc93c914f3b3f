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
set m5_pitch [expr {round($::env(M5_STRAP_PITCH) / 0.096) * 0.096}]
set m6_pitch [expr {round($::env(STRAP_PITCH) / 0.128) * 0.128}]
set m7_pitch [expr {round($::env(M7_STRAP_PITCH) / 0.128) * 0.128}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch $m5_pitch \
  -spacing [expr {$m5_pitch / 2 - 0.12}] -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch $m6_pitch \
  -spacing [expr {$m6_pitch / 2 - 0.288}] -offset [expr {$m6_pitch / 4}]

# Add M7 straps over everything
add_pdn_stripe -grid core -layer M7 -width $::env(M7_STRAP_WIDTH) -pitch $m7_pitch \
  -spacing [expr {$m7_pitch / 2 - $::env(M7_STRAP_WIDTH)}] -offset [expr {$m7_pitch / 4}]
puts "Grid: M5 every $m5_pitch um, M6 every $m6_pitch um, M7 every $m7_pitch um"

# Add the M8 and M9 mesh
# Bumps of both rails lie on one 50 um array from (25, 25) um in whole columns of one net,
# VDD at x = 25 + 100k um and VSS at x = 75 + 100k um. M9 straps of the column's net run
# every M9_PAD_PITCH, M9_STRAPS_PER_PAD under the 16 um pads, where sign-off feeds them, and
# M9_STRAPS_BESIDE_PAD more on either side. M8 alternates the rails over the whole tile and
# carries each one up to 50 um across to its columns (72 um at the east end for VDD, 75 um at
# the west end for VSS), so it sets most of the mesh's drop.
# Straps are 1.8 um wide, under the 1.805 um at which the LEF asks for two cuts in every via
# and below the 2 um width limit. They stand 2.2 um apart, since pdngen dropped every VSS
# strap on M8 and M9 when the M8 straps stood 2 um apart. pdngen places a strap's centre line
# at its offset. M8 and M9 carry power only, since signals stop at M7.
set bump_pitch 50.0
set first_bump 25.0
set wide 1.8
set pad_pitch $::env(M9_PAD_PITCH)
set column_straps [expr {$::env(M9_STRAPS_PER_PAD) + 2 * $::env(M9_STRAPS_BESIDE_PAD)}]
set m8_pitch $::env(M8_STRAP_PITCH)
if {$pad_pitch - $wide < 2.2 || $m8_pitch / 2.0 - $wide < 2.2} {
  error "pdn: M8 and M9 straps must stand at least 2.2 um apart"
}
if {($column_straps - 1) * $pad_pitch + $wide + 2.2 > $bump_pitch} {
  error "pdn: $column_straps M9 straps every $pad_pitch um do not fit a $bump_pitch um bump column"
}
foreach {net column} [list VDD $first_bump VSS [expr {$first_bump + $bump_pitch}]] {
  for {set strap 0} {$strap < $column_straps} {incr strap} {
    set centre [expr {$column + ($strap - ($column_straps - 1) / 2.0) * $pad_pitch}]
    add_pdn_stripe -grid core -layer M9 -width $wide -pitch [expr {2 * $bump_pitch}] -nets $net \
      -offset [format %.3f [expr {$centre - $core_x0}]]
  }
}

# Put a VDD and a VSS strap a quarter pitch either side of each bump row
foreach {net first} [list VDD [expr {$first_bump - $m8_pitch / 4.0}] VSS [expr {$first_bump + $m8_pitch / 4.0}]] {
  add_pdn_stripe -grid core -layer M8 -width $wide -pitch $m8_pitch -nets $net \
    -offset [format %.3f [expr {fmod($first - $core_y0, $m8_pitch)}]]
}
puts "Grid: $column_straps M9 straps along each bump column, M8 every [expr {$m8_pitch / 2.0}] um"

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
# Each bank's M4 supply rails meet M5 straps of both supplies every BANK_STRAP_PITCH, kept
# BANK_STRAP_CLEARANCE um inside both side edges, so that the pin column's escapes to M5
# stay clear whichever side the pins face. The banks' views block M1 to M4 only.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2 2 2 2}
set bank_pitch [expr {round($::env(BANK_STRAP_PITCH) / 0.096) * 0.096}]
set bank_width $::env(BANK_STRAP_WIDTH)
set bank_clearance $::env(BANK_STRAP_CLEARANCE)
set bank_master [[ord::get_db] findMaster fakeram_256x64]
set bank_span [expr {[$bank_master getWidth] / double($dbu) - 2 * $bank_clearance - $bank_pitch / 2 - $bank_width}]
set bank_pairs [expr {int(floor($bank_span / $bank_pitch)) + 1}]
add_pdn_stripe -grid bank -layer M5 -width $bank_width -pitch $bank_pitch \
  -spacing [expr {$bank_pitch / 2 - $bank_width}] -offset $bank_clearance -number_of_straps $bank_pairs
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}
puts "Grid: $bank_pairs pairs of bank straps $bank_width um wide every $bank_pitch um"
