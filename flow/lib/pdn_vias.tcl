# Keep the grid's M4 via shapes at a legal height
# M4 runs horizontally, and the deck forbids a height that is an even multiple of its 0.024 um
# minimum width (M4.W.3). The SRAM rails are 0.096 um tall, and pdngen fills each crossing
# with a via whose M4 shape takes the rail's height: the tile of run t9 had 805 such markers at
# the partitions' SRAMs. Each generated via with an even multiple gets the next odd multiple
# below it, centred as before, by its bottom enclosure.
set block [ord::get_db_block]
set min_width [[[ord::get_db_tech] findLayer M4] getWidth]
set changed 0
foreach via [$block getVias] {
  if {![$via hasParams]} {
    continue
  }
  set params [$via getViaParams]
  if {[[$params getBottomLayer] getName] ne "M4"} {
    continue
  }
  set height 0
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq "M4"} {
      set height [tcl::mathfunc::max $height [expr {[$box yMax] - [$box yMin]}]]
    }
  }
  if {$height > 0 && $height % $min_width == 0 && ($height / $min_width) % 2 == 0} {
    set enclosure [expr {[$params getYBottomEnclosure] - $min_width / 2}]
    if {$enclosure < 0} {
      utl::error FLW 960 "Via [$via getName]: M4 height $height has no legal odd multiple by its enclosure"
    }
    $params setYBottomEnclosure $enclosure
    $via setViaParams $params
    puts [format "Grid: via %s M4 height %.3f -> %.3f um" [$via getName] \
      [expr {double($height) / [$block getDbUnitsPerMicron]}] \
      [expr {double($height - $min_width) / [$block getDbUnitsPerMicron]}]]
    incr changed
  }
}
puts "Grid: $changed M4 via shapes set to a legal height"
