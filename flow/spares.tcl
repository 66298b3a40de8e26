# Spare clusters on a grid over the flops, so that every flop has one within SPARE_DISTANCE

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set suffix [string map {LVT L RVT R SLVT SL} [lindex $::env(ASAP7_USE_VT) 0]]

proc inst_centre { inst } {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# Flops and cell area after global placement
set flops {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [regexp {^(SDF|DFF)} [$master getName]] } {
    lappend flops [inst_centre $inst]
  }
}

set cluster_masters {}
set cluster_area 0.0
foreach kind $::env(SPARE_CLUSTER) {
  set master [$db findMaster "${kind}_ASAP7_75t_$suffix"]
  lappend cluster_masters $master
  set cluster_area [expr { $cluster_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# A square cell of the grid is covered from its centre when its diagonal half is
# inside the distance; 2 um is kept for legalization and the cluster's own size
set reach [expr { $::env(SPARE_DISTANCE) - 2.0 }]
set pitch [expr { $reach * sqrt(2.0) }]
# Repair and the tree add cells after this point, so a level may ask for the
# share of the area that it expects at the end
set growth [expr { [info exists ::env(SPARE_AREA_GROWTH)] ? $::env(SPARE_AREA_GROWTH) : 0.0 }]
set target_area [expr { $::env(SPARE_AREA_SHARE) * $cell_area * (1.0 + $growth) }]

set xs [lsort -real [lmap flop $flops { lindex $flop 0 }]]
set ys [lsort -real [lmap flop $flops { lindex $flop 1 }]]
set x_low [lindex $xs 0]
set x_high [lindex $xs end]
set y_low [lindex $ys 0]
set y_high [lindex $ys end]

set columns [expr { max(1, int(ceil(($x_high - $x_low) / $pitch))) }]
set rows [expr { max(1, int(ceil(($y_high - $y_low) / $pitch))) }]
set cell_width [expr { ($x_high - $x_low) / $columns }]
set cell_height [expr { ($y_high - $y_low) / $rows }]
set occupied {}
foreach flop $flops {
  lassign $flop x y
  set column [expr { min($columns - 1, int(($x - $x_low) / max($cell_width, 1e-3))) }]
  set row [expr { min($rows - 1, int(($y - $y_low) / max($cell_height, 1e-3))) }]
  dict lappend occupied "$column $row" $flop
}

# Cluster centres: the grid cell's centre, or its nearest flop where the centre is
# under a macro
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_boxes [$inst getBBox]
  }
}

set centres {}
dict for {key members} $occupied {
  lassign $key column row
  set x [expr { $x_low + ($column + 0.5) * $cell_width }]
  set y [expr { $y_low + ($row + 0.5) * $cell_height }]
  set covered_by_macro 0
  foreach box $macro_boxes {
    if { $x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] \
      && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax] } {
      set covered_by_macro 1
    }
  }
  if { $covered_by_macro } {
    set best ""
    set best_distance 1e9
    foreach flop $members {
      set distance [expr { hypot([lindex $flop 0] - $x, [lindex $flop 1] - $y) }]
      if { $distance < $best_distance } {
        set best $flop
        set best_distance $distance
      }
    }
    lassign $best x y
  }
  lappend centres [list $x $y]
}

# Where the grid alone falls short of the area share, the emptiest grid cells get
# a second cluster at the centroid of their flops. Extras among the densest flops
# cost the partitions setup margin and crowded their routing.
set needed [expr { int(ceil($target_area / $cluster_area)) }]
set emptiest [lsort -integer -increasing -index 1 [lmap {key members} $occupied { list $key [llength $members] }]]
for { set extra 0 } { [llength $centres] < $needed } { incr extra } {
  set members [dict get $occupied [lindex $emptiest [expr { $extra % [llength $emptiest] }] 0]]
  set x [expr { [tcl::mathop::+ {*}[lmap flop $members { lindex $flop 0 }]] / [llength $members] }]
  set y [expr { [tcl::mathop::+ {*}[lmap flop $members { lindex $flop 1 }]] / [llength $members] }]
  lappend centres [list $x $y]
}

# The cluster's cells stand in pairs, one above the other, and the row of pairs
# is centred on its point, so that legalization keeps the 2 um allowed for it
set cluster_span 0.0
set member 0
foreach master $cluster_masters {
  if { $member % 2 == 1 } {
    set cluster_span [expr { $cluster_span + double([$master getWidth]) / $dbu }]
  }
  incr member
}

# Clock, scan enable and tie nets
set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster "TIELOx1_ASAP7_75t_$suffix"]

set index 0
foreach centre $centres {
  lassign $centre x y
  set prefix "spare_$index"
  set tie [odb::dbInst_create $block $tie_master "${prefix}_tie"]
  set tie_net [odb::dbNet_create $block "${prefix}_tie_low"]
  [$tie findITerm L] connect $tie_net
  $tie setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1

  set offset [expr { -0.5 * $cluster_span }]
  set member 0
  foreach master $cluster_masters {
    set inst [odb::dbInst_create $block $master "${prefix}_[string tolower [lindex [split [$master getName] _] 0]]_$member"]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] != "INPUT" } {
        continue
      }
      switch -- [$mterm getName] {
        SE {
          if { [regexp {^SDF} [$master getName]] } {
            $iterm connect $scan_enable
          } else {
            $iterm connect $tie_net
          }
        }
        SI { }
        CLK {
          if { [regexp {^SDF} [$master getName]] } {
            $iterm connect $clock_net
          } else {
            $iterm connect $tie_net
          }
        }
        default { $iterm connect $tie_net }
      }
    }
    set row_offset [expr { ($member % 2) * 0.27 }]
    $inst setLocation [expr { round(($x + $offset) * $dbu) }] [expr { round(($y + $row_offset) * $dbu) }]
    $inst setPlacementStatus PLACED
    if { ![regexp {^SDF} [$master getName]] } {
      $inst setDoNotTouch 1
    }
    if { $member % 2 == 1 } {
      set offset [expr { $offset + double([$master getWidth]) / $dbu }]
    }
    incr member
  }
  incr index
}

utl::info FLW 910 [format "Spares: %d clusters of %.2f um2, %.2f%% of %.1f um2 of cells, grid pitch %.1f um." \
  $index $cluster_area [expr { 100.0 * $index * $cluster_area / $cell_area }] $cell_area $pitch]
