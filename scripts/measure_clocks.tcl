# Clock arrival session

suppress_message STA 1212
if {[catch {

  # Read the corner's Liberty and the layout
  foreach lib $clock_libs {
    read_liberty $lib
  }
  read_db $clock_odb

  # Read the parasitics with the file's own divider
  # Sign-off writes '|' when flat names contain slashes, and the database keeps those names whole.
  sta::set_path_divider $clock_divider
  read_spef $clock_spef
  sta::set_path_divider /

  # Source the functional constraints
  set ::clock_tree_built 1
  set here [pwd]
  cd $clock_root
  foreach sdc $clock_sdcs {
    source $sdc
  }
  cd $here
  set_propagated_clock [all_clocks]

  # Write the latency of a clock pin, counted from the clock's rising edge
  proc write_latency {out group pin} {
    foreach clock [get_property $pin clocks] {
      set edge [sta::time_sta_ui [$clock time rise]]
      set latency [expr {[get_property $pin arrival_max_rise] - $edge}]
      puts $out "$group\t[get_name $clock]\t[get_full_name $pin]\t$latency"
    }
  }

  # List the register clock pins
  # Clock gates are no sinks of the tree, so their latches are left out.
  set out [open $clock_table w]
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    write_latency $out register $pin
  }

  # List the macro clock pins
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set group [expr {[string match fakeram* [[$inst getMaster] getName]] ? "sram" : "block"}]
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      write_latency $out $group $pin
    }
  }
  close $out

  # Report the skew
  report_clock_skew -setup -digits 3 > $clock_skew.setup
  report_clock_skew -hold -digits 3 > $clock_skew.hold

} message]} {
  puts "CLOCKS error [string map {"\n" " "} $message]"
  exit 1
}
puts "CLOCKS end"
exit 0
