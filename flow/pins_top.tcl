# Top pins: every signal pin fixed at its row of the pin table

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Read the table
if { ![file readable $::env(PIN_PLACES)] } {
  utl::error FLW 970 "Pin table $::env(PIN_PLACES) is missing."
}
set stream [open $::env(PIN_PLACES)]
set lines [split [read $stream] "\n"]
close $stream

set columns {port direction layer x_um y_um width_um height_um edge}
set rows {}
foreach line $lines {
  if { $line == "" || [string index $line 0] == "#" } {
    continue
  }
  set fields [split $line "\t"]
  if { [llength $fields] != [llength $columns] } {
    utl::error FLW 971 "Pin table row has [llength $fields] fields: $line"
  }
  if { [lindex $fields 0] == "port" } {
    if { $fields != $columns } {
      utl::error FLW 971 "Pin table columns are $fields, expected $columns."
    }
    continue
  }
  lappend rows $fields
}

# Match rows and ports both ways
set missing {}
set known {}
foreach row $rows {
  lassign $row port direction
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    lappend missing $port
    continue
  }
  if { [dict exists $known $port] } {
    utl::error FLW 976 "Port $port has more than one row in the pin table."
  }
  if { [string tolower [$bterm getIoType]] != $direction } {
    utl::error FLW 972 "Port $port is [$bterm getIoType], the pin table says $direction."
  }
  dict set known $port 1
}
if { [llength $missing] > 0 } {
  utl::error FLW 973 "[llength $missing] rows of the pin table name no port of the netlist, such as [lindex $missing 0]."
}

set unlisted {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { ![dict exists $known [$bterm getName]] } {
    lappend unlisted [$bterm getName]
  }
}
if { [llength $unlisted] > 0 } {
  utl::error FLW 974 "[llength $unlisted] ports have no row in the pin table, such as [lindex $unlisted 0]."
}

# Place and fix every pin
foreach row $rows {
  lassign $row port direction layer x y width height
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

# place_pin draws a pin of even size about a centre on a whole database unit,
# but the M3 and M6 pins of the table have an odd length from the least area
# of their layer. Those shapes are redrawn at the table's corners, which lie
# one unit off at most.
set redrawn 0
set wrong {}
foreach row $rows {
  lassign $row port direction layer x y width height edge
  set wanted [list \
    [expr { round(($x - $width / 2.0) * $dbu) }] [expr { round(($y - $height / 2.0) * $dbu) }] \
    [expr { round(($x + $width / 2.0) * $dbu) }] [expr { round(($y + $height / 2.0) * $dbu) }]]
  set bpins [[$block findBTerm $port] getBPins]
  set boxes [[lindex $bpins 0] getBoxes]
  set box [lindex $boxes 0]
  set found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

  set offset 0
  foreach have $found want $wanted {
    set offset [expr { max($offset, abs($have - $want)) }]
  }
  if { $offset == 1 && [llength $bpins] == 1 && [llength $boxes] == 1 } {
    set tech_layer [$box getTechLayer]
    odb::dbBox_destroy $box
    set box [odb::dbBox_create [lindex $bpins 0] $tech_layer {*}$wanted]
    set found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr redrawn
  }

  set side [dict get {south 1 west 0 north 3 east 2} $edge]
  set die_side [lindex [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $side]
  if { [llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1
       || [[$box getTechLayer] getName] != $layer || $found != $wanted
       || [lindex $found $side] != $die_side } {
    lappend wrong "$port ([[$box getTechLayer] getName] $found)"
  }
}
if { [llength $wrong] > 0 } {
  utl::error FLW 975 "[llength $wrong] pins differ from the pin table after placing, such as [lindex $wrong 0]."
}
puts "Placed [llength $rows] pins from $::env(PIN_PLACES), $redrawn of them redrawn at odd sizes"
