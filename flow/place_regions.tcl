# Placement regions
# PLACE_REGIONS lists, for each region, a name, the name prefix of the
# registers that it holds and its box in um: {name prefix x1 y1 x2 y2} ...
# Each region is inclusive: its registers must stay inside, and other cells
# may join them. Only registers keep their module's name in the netlist, so
# the placer brings each module's logic after its registers.

if { [env_var_exists_and_non_empty PLACE_REGIONS] } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  foreach entry $::env(PLACE_REGIONS) {
    lassign $entry name prefix x1 y1 x2 y2
    set box [lmap value [list $x1 $y1 $x2 $y2] { expr { round($value * $dbu) } }]
    lassign $box left bottom right top
    if { $left < [$core xMin] || $bottom < [$core yMin] || $right > [$core xMax] || $top > [$core yMax] } {
      utl::error FLW 960 "Region $name lies outside the core."
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $left $bottom $right $top
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
      if { [string first $prefix [string map {\\ {}} [$inst getName]]] == 0 } {
        $group addInst $inst
        incr count
      }
    }
    if { $count == 0 } {
      utl::error FLW 961 "Region $name holds no cell named $prefix*."
    }
    utl::info FLW 962 "Region $name: $count registers inside $x1 $y1 $x2 $y2 um."
  }
}
