# Top clock pins before the tree

source $::env(FLOW_LIB)/cts_hold_srams.tcl

# Take the partitions' clock pins off core_clk
# With the partitions on its net, the tree builder balanced their pins' view latency
# against the registers by a chain of 17 buffers at the root of the register tree, about
# 410 ps at SS, and reached the pins through a trunk of its own and 3 to 6 delay buffers at
# each pin: the top's registers sat near 734 ps and the partitions' flops near 678 ps in
# run t9, and every port path paid the derate on that insertion. The builder now clocks
# the top's registers alone, and clock.tcl gives the four pins a short trunk of their own.
set ::partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [lsearch -exact $::env(SRAM_MACROS) [$master getName]] >= 0} {
    continue
  }
  set iterm [$inst findITerm core_clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 970 "Partition [$inst getName] has no core_clk net"
  }
  lappend ::partition_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
  puts "Clock: [$inst getName]/core_clk taken off core_clk for the tree"
}
if {[llength $::partition_clock_pins] != 4} {
  utl::error FLW 971 "Expected 4 partition clock pins, found [llength $::partition_clock_pins]"
}
