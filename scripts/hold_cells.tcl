# Hold cell session

suppress_message STA 1212
if {[catch {

  # Read the corner's Liberty and the layout
  puts "HOLD reading Liberty and $hold_odb"
  foreach lib $hold_libs {
    read_liberty $lib
  }
  read_db $hold_odb
  set block [ord::get_db_block]
  set micron [expr {double([$block getDefUnits])}]

  # Load the parasitics
  # A routed database takes its SPEF; an earlier stage is estimated as the flow does it.
  set ::env(PLATFORM_DIR) $hold_platform
  source [file join $hold_root flow lib parasitics.tcl]
  if {$hold_parasitics eq "spef"} {
    puts "HOLD reading $hold_spef"
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $hold_spef] 1]
    read_spef $hold_spef
    sta::set_path_divider /
  } elseif {$hold_parasitics eq "global_route"} {
    # Route again with the flow's layers and adjustments
    # The stored guides cannot give parasitics (GRT-0008), so these routes are new ones.
    puts "HOLD routing globally on $hold_layers"
    set_routing_layers -signal $hold_layers
    foreach {layer share} $hold_adjustments {
      set_global_routing_layer_adjustment $layer $share
    }
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }

  # Source the mode's constraints
  set ::clock_tree_built 1
  set here [pwd]
  cd $hold_root
  foreach sdc $hold_sdcs {
    puts "HOLD sourcing $sdc"
    source $sdc
  }
  cd $here
  set_propagated_clock [all_clocks]

  # Write the cells
  puts "HOLD writing cells, pins and ports"
  set out [open [file join $hold_work cells.tsv] w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    puts $out [join [list [$inst getName] [$master getName] \
      [expr {[$master getWidth] / $micron}] [expr {[$master getHeight] / $micron}] \
      $x $y [$master isBlock] [$inst getPlacementStatus]] \t]
  }
  close $out

  # Write the signal pins of every net
  set out [open [file join $hold_work pins.tsv] w]
  set routed_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    lappend routed_nets $name
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      puts $out [join [list $name [[$iterm getInst] getName] [$mterm getName] [$mterm getIoType]] \t]
    }
    foreach bterm [$net getBTerms] {
      puts $out [join [list $name "" [$bterm getName] [$bterm getIoType]] \t]
    }
  }
  close $out

  # Write the port positions
  set out [open [file join $hold_work ports.tsv] w]
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    puts $out [join [list [$bterm getName] [$bterm getIoType] $x $y] \t]
  }
  close $out

  # Write the clock sources
  set out [open [file join $hold_work clocks.tsv] w]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      puts $out [join [list [get_name $clock] [get_full_name $source]] \t]
    }
  }
  close $out

  # Write the routed wire lengths
  # Each path of a net's wire is summed from its points, vias left out.
  if {$hold_parasitics eq "spef"} {
    puts "HOLD measuring routed wire length"
    set out [open [file join $hold_work wires.tsv] w]
    set decoder [odb::dbWireDecoder]
    foreach name $routed_nets {
      set wire [[$block findNet $name] getWire]
      if {$wire eq "NULL"} {
        continue
      }
      $decoder begin $wire
      set length 0
      set last {}
      while {1} {
        set step [$decoder next]
        if {$step == $odb::dbWireDecoder_END_DECODE} {
          break
        }
        if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
          set last {}
        } elseif {$step in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
          set point [$decoder getPoint]
          if {$last ne ""} {
            set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
          }
          set last $point
        }
      }
      puts $out "$name\t[expr {$length / $micron}]"
    }
    close $out
  }

  # Write the register clock arrivals
  puts "HOLD timing the clock pins"
  set out [open [file join $hold_work arrivals.tsv] w]
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    foreach clock [get_property $pin clocks] {
      set edge [sta::time_sta_ui [$clock time rise]]
      set early [expr {[get_property $pin arrival_min_rise] - $edge}]
      set late [expr {[get_property $pin arrival_max_rise] - $edge}]
      puts $out [join [list [get_full_name $cell] [get_property $pin lib_pin_name] [get_name $clock] $early $late] \t]
    }
  }
  close $out

  # Collect the functional pins behind hold buffers
  # Scan inputs and macro pins are classed by connectivity alone, so only the rest need a path.
  set functional {}
  set seen [dict create]
  set nets {}
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {![$master isBlock] && [[$iterm getMTerm] getName] ne "SI"} {
        lappend functional "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }

  # Find the start of each one's shortest path
  puts "HOLD tracing [llength $functional] functional pins behind hold buffers"
  set out [open [file join $hold_work starts.tsv] w]
  foreach name [lsort -unique $functional] {
    set pin [get_pins $name]
    set paths [find_timing_paths -path_delay min -through $pin -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $out [join [list $name none none ""] \t]
      continue
    }
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set kind [expr {[$start is_top_level_port] ? "port" : "pin"}]
    puts $out [join [list $name $kind [get_full_name $start] [get_property $path slack]] \t]
  }
  close $out

  # Report sample scan hops
  # Three hops straight from a QN and three behind a hold buffer show the library's figures.
  set direct {}
  set buffered {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set name "[$inst getName]/SI"
    if {[[$driver getMTerm] getName] eq "QN" && [llength $direct] < 3} {
      lappend direct $name
    } elseif {[regexp {^hold[0-9]+$} [lindex [split [[$driver getInst] getName] /] end]] && [llength $buffered] < 3} {
      lappend buffered $name
    }
  }
  set samples [file join $hold_work samples.txt]
  close [open $samples w]
  foreach name [concat $direct $buffered] {
    set out [open $samples a]
    puts $out "SAMPLE $name"
    close $out
    report_checks -path_delay min -to [get_pins $name] -fields {slew cap} -digits 2 >> $samples
  }

} message]} {
  puts "HOLD error [string map {"\n" " "} $message]"
  exit 1
}
puts "HOLD end"
exit 0
