# SRAM clock pins before the tree

# Take the SRAM clock pins off their nets
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead
# of the flops, so they are hung on the register tree once it is built. Where an SRAM is
# the only load of its clock gate, the gate is held back and hung instead. A hardened
# partition stays on its net, so that the tree reaches its pin early by the insertion
# delay that its Liberty gives.
set ::sram_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[lsearch -exact $::env(SRAM_MACROS) [[$inst getMaster] getName]] < 0} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} {
      incr loads
    }
  }
  if {$loads < 2} {
    set gate NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [regexp {^ICG} [[[$other getInst] getMaster] getName]]} {
        set gate [$other getInst]
      }
    }
    if {$gate eq "NULL"} {
      puts "Clock: [$inst getName] stays on [$net getName], its only load"
      continue
    }
    set gate_clock [$gate findITerm CLK]
    set gate_net [$gate_clock getNet]
    lappend ::sram_clock_pins [list [$gate getName] [$gate_clock getMTerm] [$gate_net getName]]
    $gate_clock disconnect
    puts "Clock: [$gate getName], the only gate of [$inst getName], taken off [$gate_net getName] for the tree"
    continue
  }
  lappend ::sram_clock_pins [list [$inst getName] [$iterm getMTerm] [$net getName]]
  $iterm disconnect
  puts "Clock: [$inst getName] taken off [$net getName] for the tree"
}
puts "Clock: [llength $::sram_clock_pins] SRAM clock pins held back"
