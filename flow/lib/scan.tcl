# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 910 "No scan_en port to drive the scan flops"
}
set enable_net [$enable_port getNet]

# Swap DFFHQN for SDFH
# The SDFH has only QN, like the DFFHQN, so D and QN keep their nets and polarity.
# Each scan input loops back to its own QN until the chains are stitched.
set swapped 0
set other_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDFL)} [$master getName]]} {
      lappend other_flops "[$inst getName] ([$master getName])"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "No SDFHx${drive}_ASAP7_75t_$vt in the libraries"
  }
  set name [$inst getName]
  set data_net [[$inst findITerm D] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  set output_net [[$inst findITerm QN] getNet]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  [$scan_flop findITerm D] connect $data_net
  [$scan_flop findITerm CLK] connect $clock_net
  [$scan_flop findITerm SE] connect $enable_net
  if {$output_net ne "NULL"} {
    [$scan_flop findITerm QN] connect $output_net
    [$scan_flop findITerm SI] connect $output_net
  }
  incr swapped
}

# Report the flops left out
puts "Scan: $swapped flops swapped to SDFH, [llength $other_flops] other sequential cells kept"
foreach flop $other_flops {
  puts "Scan: kept $flop"
}
