# A third of the M7 tracks kept free for the uncore mesh, as routing blockages in even stripes

# Each period of the power straps gets one stripe in the middle of its free span,
# so the reservation never lands on a power strap
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set layer [$tech findLayer M7]
set die [$block getDieArea]
set core [$block getCoreArea]

set period [expr { round($::env(M7_STRAP_PITCH) * $dbu) }]
set track [expr { round(0.064 * $dbu) }]
# A third of the period is 56.25 tracks. The stripe is rounded up, because 56
# tracks leave the die under a third. Its 57 tracks (3.648 um) fit the 4.656 um
# between the strap pairs over the partitions off centre, 0.104 um from the
# strap on the east, where M7 needs 0.072 um beside a wide strap.
set stripe [expr { int(ceil($period / 3.0 / $track)) * $track }]
set start [expr { [$core xMin] + round(($::env(M7_STRAP_OFFSET) + $::env(M7_STRAP_PITCH) / 2.0) * $dbu) - $stripe / 2 }]

set count 0
for { set x $start } { $x + $stripe <= [$die xMax] } { incr x $period } {
  odb::dbObstruction_create $block $layer $x [$die yMin] [expr { $x + $stripe }] [$die yMax]
  incr count
}
utl::info FLW 930 [format "M7 reservation: %d stripes of %.3f um every %.3f um." \
  $count [expr { double($stripe) / $dbu }] [expr { double($period) / $dbu }]]

# Supply straps in the stripes
# pdngen fills the channels between partitions with straps of its own choice of
# place, and some of them fell in a reserved stripe (x = 127.7 and 128.5 um,
# east of u_frontend). Supply wires and their vias inside a stripe are removed.
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] == "M7" } {
    lappend stripes [list [$box xMin] [$box xMax]]
  }
}
proc in_stripe { box stripes } {
  foreach stripe $stripes {
    lassign $stripe low high
    if { [$box xMax] > $low && [$box xMin] < $high } {
      return 1
    }
  }
  return 0
}
set removed 0
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [expr { [$box getTechVia] != "NULL" ? [$box getTechVia] : [$box getBlockVia] }]
        if { [[$via getBottomLayer] getName] != "M7" && [[$via getTopLayer] getName] != "M7" } {
          continue
        }
      } elseif { [[$box getTechLayer] getName] != "M7" } {
        continue
      }
      if { [in_stripe $box $stripes] } {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
utl::info FLW 935 "M7 reservation: $removed supply shapes removed from the stripes."
