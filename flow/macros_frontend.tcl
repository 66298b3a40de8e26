# Queue and staging SRAMs: two columns of three on the west and east edges, pins facing the centre

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $dbu }]
set core_right [expr { double([$core xMax]) / $dbu }]
set core_bottom [expr { double([$core yMin]) / $dbu }]

set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram7_64x256" } {
    lappend srams $inst
  }
}
if { [llength $srams] != 6 } {
  utl::error FLW 901 "Expected 6 fakeram7_64x256, found [llength $srams]."
}

# Half 0 (descriptor bits 255:0) goes west and half 1 east. From the bottom up
# each column holds queue bank 0, queue bank 1 and staging.
proc sram_row { name } {
  set name [string map {\\ ""} $name]
  if { [regexp {staging} $name] } {
    return 2
  }
  regexp {bank\[?(\d)} $name -> bank
  return $bank
}

# Origins go on the M4 track pitch
set pitch 0.048
set gap [expr { ceil($::env(SRAM_STACK_GAP) / $pitch - 1e-6) * $pitch }]
foreach inst $srams {
  set name [$inst getName]
  if { ![regexp {half\[?(\d)} [string map {\\ ""} $name] -> half] } {
    utl::error FLW 904 "Cannot tell the half of $name."
  }
  set master [$inst getMaster]
  set width [expr { double([$master getWidth]) / $dbu }]
  set height [expr { double([$master getHeight]) / $dbu }]
  set y [expr { ceil($core_bottom / $pitch) * $pitch + [sram_row $name] * ($height + $gap) }]

  # The west column is mirrored so that its pins, on the macro's left edge, face east
  if { $half == 0 } {
    place_macro -macro_name $name -location [list $core_left $y] -orientation MY
  } else {
    set x [expr { floor(($core_right - $width) / $pitch) * $pitch }]
    place_macro -macro_name $name -location [list $x $y] -orientation R0
  }
  $inst setPlacementStatus FIRM
  puts [format "SRAM %s: half %d, row %d" $name $half [sram_row $name]]
}
