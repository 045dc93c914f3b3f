# Partition power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Set the strap pitches
# Pitches are whole track pairs, so that VSS sits on a track halfway between VDD straps.
set m5_pitch [expr {round($::env(STRAP_PITCH) / 0.096) * 0.096}]
# M6 carries almost no signal wire (0.2% of its resources at global route in run b3), so its
# straps are as close as a 6 um SRAM needs: each supply crosses every SRAM at least twice.
# At the floorplan, with the SRAMs' power alone, the lane list SRAM's VSS drop was 0.82 mV
# with straps every 5 um and 0.52 mV every 2.56 um; at 10 um its VSS rails had no tie.
set m6_pitch [expr {round($::env(M6_STRAP_PITCH) / 0.128) * 0.128}]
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

# Cross each SRAM's M4 supply rails with M5 straps
# Run b3 dropped 30.5 mV at the lane list SRAM, whose 2 mA entered through the few V4 cuts
# where the core grid's M5 straps, 5 um apart, met its rails. Straps of each supply every
# SRAM_STRAP_PITCH tie every rail at several points even across the 14.6 um of the smallest
# macro (64x28), and the M5-M6 vias carry the current up to the partition's pins. The SRAM
# views block M1 to M4 only, so M5 is free over them. 0.216 um is a legal M5 width.
set sram_pitch [expr {round($::env(SRAM_STRAP_PITCH) / 0.096) * 0.096}]
set sram_width $::env(SRAM_STRAP_WIDTH)
puts "Grid: SRAM straps $sram_width um wide, each supply every $sram_pitch um"
add_pdn_stripe -grid sram -layer M5 -width $sram_width -pitch $sram_pitch \
  -spacing [expr {$sram_pitch / 2 - $sram_width}] -offset [expr {$sram_pitch / 4}]
# One row of cuts at each crossing
# The SRAM rails are 0.096 um tall, four times M4's minimum width, and a via that fills the
# crossing drew M4 at that height, which the deck forbids (M4.W.3: 805 markers in the tile
# of run t9). One row of the rule's 0.216 um bar cuts keeps the via's M4 at 0.024 um.
add_pdn_connect -grid sram -layers {M4 M5} -max_rows 1
add_pdn_connect -grid sram -layers {M5 M6}
