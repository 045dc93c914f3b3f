# Partition power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Set the strap pitches
# Pitches are whole track pairs, so that VSS sits on a track halfway between VDD straps.
set m5_pitch [expr {round($::env(STRAP_PITCH) / 0.096) * 0.096}]
set m6_pitch [expr {round($::env(STRAP_PITCH) / 0.128) * 0.128}]
puts "Grid: M5 straps every $m5_pitch um, M6 straps every $m6_pitch um"

# Build the core grid
# Its M6 straps are the partition's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch $m5_pitch \
  -spacing [expr {$m5_pitch / 2 - 0.12}] -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch $m6_pitch \
  -spacing [expr {$m6_pitch / 2 - 0.288}] -offset [expr {$m6_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the SRAM rails
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] \
  -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}
