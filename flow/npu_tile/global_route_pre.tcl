# Before the global route

# Limit fanout for repair
# The limit and its reason are those of the placement's repair (fanout.tcl).
set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design]
puts "Repair: fanout limit $::env(REPAIR_MAX_FANOUT)"

# Remove buffers left without loads
# Ordering the chains on the tree takes each scan input off the buffers that placement's repair
# had put on its hop, and those buffers then drive nothing; detailed routing stops at their
# outputs (DRT-0222).
set block [ord::get_db_block]
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net isDoNotTouch]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
}
puts "Repair: $removed buffers without loads removed"

# Free the hold delay cells
source $::env(FLOW_LIB)/delay_cells.tcl
