# Top floorplan

source $::env(FLOW_LIB)/pins.tcl
source $::env(FLOW_LIB)/macros.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set halo $::env(MACRO_ROWS_HALO_X)

# Place the partitions along the north edge
# The east pair is mirrored so that every xb_ and col_ pin faces the centre.
set partitions [macros_of pe_cluster 4]
set x $core_x0
set index 0
foreach partition $partitions {
  set orientation [expr {$index < 2 ? "R0" : "MY"}]
  set y [expr {$core_y1 - [macro_height $partition]}]
  place_macro -macro_name [$partition getName] -location [list $x $y] -orientation $orientation
  set x [expr {$x + [macro_width $partition] + $::env(PARTITION_CHANNEL)}]
  incr index
}
set band_top [expr {$core_y1 - [macro_height [lindex $partitions 0]]}]
puts "Floorplan: partitions placed, band from $core_y0 to [format %.2f $band_top] um"

# Place the banks in facing pairs
# Each pair shares one pin channel, and neighbouring pairs stand back to back.
# The bank lattice is half of STRAP_PITCH (4.992 um). The band's M5 straps (pdn.tcl, every
# M5_STRAP_PITCH of 4.992 um) alternate VDD and VSS every 2.496 um from 1.248 um off the core's
# west edge, so every bank pin edge stands midway between two straps, 1.248 um from each, and
# the channel is a whole number of lattice steps, so no strap runs along a pin column.
# place_macro then lifts each bank by up to 24 nm, so that its M4 pins lie on tracks.
set banks [macros_of fakeram_256x64 8]
set bank_width [macro_width [lindex $banks 0]]
set strap_half_pitch [expr {round($::env(STRAP_PITCH) / 0.096) * 0.096 / 2.0}]
set pin_channel [expr {max(1, round($::env(BANK_PIN_CHANNEL) / $strap_half_pitch)) * $strap_half_pitch}]
set pair_step [expr {ceil((2 * $bank_width + $pin_channel) / $strap_half_pitch - 1e-9) * $strap_half_pitch}]
set west_edge [expr {$middle - $::env(BAND_CENTRE_WIDTH) / 2.0}]
set east_edge [expr {$middle + $::env(BAND_CENTRE_WIDTH) / 2.0}]
set west_inner [expr {$west_edge - $pin_channel - $bank_width}]
set east_inner [expr {$east_edge + $bank_width}]
set pair_pin_edges {}
foreach {edge offset} [list $west_inner [expr {-$pair_step}] $west_inner 0 $east_inner 0 $east_inner $pair_step] {
  set pins [expr {$core_x0 + round(($edge - $core_x0) / $strap_half_pitch) * $strap_half_pitch + $offset}]
  lappend pair_pin_edges $pins
}
set pair 0
foreach west_pins $pair_pin_edges {
  set west_bank [lindex $banks [expr {2 * $pair}]]
  set east_bank [lindex $banks [expr {2 * $pair + 1}]]
  set east_pins [expr {$west_pins + $pin_channel}]
  place_macro -macro_name [$west_bank getName] -location [list [format %.3f [expr {$west_pins - $bank_width}]] $core_y0] \
    -orientation MY
  place_macro -macro_name [$east_bank getName] -location [list [format %.3f $east_pins] $core_y0] -orientation R0
  incr pair
}
puts "Floorplan: banks placed in four facing pairs"

# Trace the bank read registers
set read_registers {}
set visited {}
set frontier {}
foreach bank $banks {
  foreach iterm [$bank getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
}
for {set level 0} {$level < 16 && [llength $frontier] > 0} {incr level} {
  set next {}
  foreach net $frontier {
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {[$sink isOutputSignal] || [dict exists $visited [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      dict set visited [$inst getName] 1
      if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        lappend read_registers $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set frontier $next
}

# Fence them between the bank groups, clear of the bank halos
# They take the SRAM read in the cycle after the access, so their wires from the bank pins must stay short.
# The fence is sized for the scan flops at half density and takes no other cell.
# Its sides lie on the site grid, or legalisation can leave a register one part-site across them.
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set fence_x0 [snap_to_site [expr {$west_edge + $halo + $site_width / 2}] $core_x0]
set fence_x1 [snap_to_site [expr {$east_edge - $halo - $site_width / 2}] $core_x0]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_flop_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
set fence_height [snap_to_row [expr {$core_y0 + 2.0 * $scan_flop_area * [llength $read_registers] /
  ($fence_x1 - $fence_x0)}] $core_y0]
set region [odb::dbRegion_create $block bank_read_registers]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($fence_x0 * $dbu)}] [$core yMin] \
  [expr {round($fence_x1 * $dbu)}] [expr {round($fence_height * $dbu)}]
set fence [odb::dbGroup_create $region bank_read_registers]
foreach register $read_registers {
  $fence addInst $register
}
puts "Floorplan: [llength $read_registers] registers on the banks' read data fenced below $fence_height um"

# Set the macro halos
foreach macro [concat $partitions $banks] {
  set_macro_halo -macro_name [$macro getName] -halo [list $halo $halo]
}

# Place clock and stream pins mid-south
place_edge_pins south M5 [expr {$middle - 0.05}] [expr {$middle + 0.05}] core_clk
set read_pins [ports_matching rd_*]
set write_pins [ports_matching wr_*]
place_edge_pins south M5 [expr {$middle - 1.0 - 0.192 * [llength $read_pins]}] [expr {$middle - 1.0}] $read_pins
place_edge_pins south M5 [expr {$middle + 1.0}] [expr {$middle + 1.0 + 0.192 * [llength $write_pins]}] $write_pins

# Place reset and scan pins
set other_pins [ports_matching {core_rst_n scan_* test_mode}]
set other_to [expr {$middle - 2.0 - 0.192 * [llength $read_pins]}]
place_edge_pins south M5 [expr {$other_to - 0.384 * [llength $other_pins]}] $other_to $other_pins

# Place register port pins west
set register_pins [ports_matching {s_axil_* irq cfg_clk cfg_rst_n}]
place_edge_pins west M4 [expr {$core_y0 + 1.0}] [expr {$band_top - 1.0}] $register_pins

# Time scan enable at the shift rate
# Functional mode holds scan_en at 0, and shift mode times it against the 100 MHz shift clock,
# so the flow gives its paths seven core clock periods for setup (6,559 ps, inside the 7,000 ps
# that the shift budget leaves) and keeps hold on the launching edge.
# The written SDC carries the two exceptions into every later stage of the flow only.
set_multicycle_path -setup 7 -from [get_ports scan_en]
set_multicycle_path -hold 6 -from [get_ports scan_en]
