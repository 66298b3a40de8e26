# Clock tree completion and repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins
# Each SRAM clock pin gets a buffer of its own on the nearest row, since the
# pins are heavy (25 fF) and may lie deep in the SRAM band. The pin buffers of
# one SRAM share a feed buffer, and the feed buffers share a trunk buffer on
# the net below the root buffer. Trunk, feed and pin buffer stand in for the
# three levels of the register tree below that net, so the SRAMs are clocked
# with the registers.
set srams {}
foreach entry $::sram_clock_pins {
  lassign $entry iterm root_name
  dict lappend srams [$iterm getInst] $entry
}

proc row_blocked { box x } {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set area [$blockage getBBox]
    if { $x >= [$area xMin] && $x <= [$area xMax]
         && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin] } {
      return 1
    }
  }
  return 0
}

proc clock_buffer { name master input output x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

if { [llength $::sram_clock_pins] > 0 } {
  # Pin wires run up the SRAM channels, so they get double width and spacing
  create_ndr -name sram_clock -width {M4:M6 *2} -spacing {M4:M6 *2}

  # Trunk net, driven from the net below the root buffer
  set root [$block findNet [lindex $::sram_clock_pins 0 1]]
  set sinks [lmap term [$root getITerms] { expr { [$term isInputSignal] ? $term : [continue] } }]
  set root_buffer [[lindex $sinks 0] getInst]
  if { [llength $sinks] != 1 || ![regexp {^BUF} [[$root_buffer getMaster] getName]] } {
    utl::error FLW 913 "The clock net [$root getName] has no single root buffer."
  }
  set below_root [$root_buffer findITerm Y]
  set trunk_net [odb::dbNet_create $block sram_clock_trunk]
  $trunk_net setSigType CLOCK
  set feed_places {}

  set index 0
  dict for {sram entries} $srams {
    lassign [lindex $entries 0] first_pin root_name
    lassign [$first_pin getAvgXY] found pin_x pin_y
    set box [$sram getBBox]
    if { $pin_x - [$box xMin] < [$box xMax] - $pin_x } {
      set x [expr { [$box xMin] - 2 * $dbu }]
    } else {
      set x [expr { [$box xMax] + 2 * $dbu }]
    }

    set row_y ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if { $x < [$box xMin] || $x > [$box xMax] || [row_blocked $box $x] } {
        continue
      }
      if { $pin_y >= [$box yMin] && $pin_y <= [$box yMax] } {
        set row_y [$box yMin]
        break
      }
      if { [$box yMax] <= $pin_y && ($row_y == "" || [$box yMin] > $row_y) } {
        set row_y [$box yMin]
      }
    }
    if { $row_y == "" } {
      utl::error FLW 912 "No row below the clock pins of [$sram getName]."
    }

    set name sram_clock_$index
    incr index
    set sram_net [odb::dbNet_create $block $name]
    $sram_net setSigType CLOCK
    clock_buffer ${name}_feed BUFx12_ASAP7_75t_L $trunk_net $sram_net $x $row_y
    lappend feed_places [list $x $row_y]
    foreach entry $entries {
      set pin [lindex $entry 0]
      set pin_name [[$pin getMTerm] getName]
      set pin_net [odb::dbNet_create $block ${name}_$pin_name]
      $pin_net setSigType CLOCK
      clock_buffer ${name}_${pin_name}_buffer BUFx12_ASAP7_75t_L $sram_net $pin_net $x $row_y
      $pin connect $pin_net
      assign_ndr -ndr sram_clock -net ${name}_$pin_name
    }
    puts [format "%s clocked from %s, buffers at (%.1f, %.1f), pins %.1f um above" [$sram getName] \
      [$trunk_net getName] [expr { double($x) / $dbu }] [expr { double($row_y) / $dbu }] \
      [expr { double($pin_y - $row_y) / $dbu }]]
  }

  # Trunk buffer amid the feed buffers
  set trunk_x [expr { int([tcl::mathop::+ {*}[lmap place $feed_places { lindex $place 0 }]] / [llength $feed_places]) }]
  set trunk_y [expr { int([tcl::mathop::+ {*}[lmap place $feed_places { lindex $place 1 }]] / [llength $feed_places]) }]
  clock_buffer sram_clock_trunk_buffer BUFx12_ASAP7_75t_L [$below_root getNet] $trunk_net $trunk_x $trunk_y
  global_connect
  detailed_placement
}

# Port buffers
# Every switching port needs a buffer of its own, and placement left some
# ports on logic. Clock and supply ports are left out.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getSigType] != "SIGNAL" || $net == "NULL" || [$net getSigType] == "CLOCK" } {
    continue
  }
  set terms [$net getITerms]
  if { [$bterm getIoType] == "INPUT" } {
    set cells [lmap term $terms { [[$term getInst] getMaster] getName }]
    set master BUFx2_ASAP7_75t_R
  } else {
    set cells [lmap term $terms { expr { [$term isOutputSignal] ? [[[$term getInst] getMaster] getName] : [continue] } }]
    set master BUFx4_ASAP7_75t_R
  }
  if { [llength $cells] == 0 || ([llength $cells] == 1 && [regexp {^(BUF|HB)} [lindex $cells 0]]) } {
    continue
  }
  insert_buffer -buffer_cell $master -net [$net getName] \
    -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
  incr port_buffers
}
puts "Buffered $port_buffers ports"

# A port buffer far from its pin leaves a long net between them, which the
# dont_touch below would keep from repair. PORT_BUFFER_REACH (um) moves each
# buffer that lies further from its pin than that to the pin, where the
# legalization below places it; the wire to the logic is then on the
# buffer's other side, where repair may still buffer it.
if { [env_var_exists_and_non_empty PORT_BUFFER_REACH] } {
  set reach [expr { $::env(PORT_BUFFER_REACH) * $dbu }]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getSigType] != "SIGNAL" || $net == "NULL" || [$net getSigType] == "CLOCK"
         || [$bterm getName] == "scan_en" } {
      continue
    }
    set terms [$net getITerms]
    if { [llength $terms] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $terms 0] getInst] getMaster] getName]] } {
      continue
    }
    set buffer [[lindex $terms 0] getInst]
    set box [$bterm getBBox]
    set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    lassign [$buffer getLocation] x y
    if { abs($x - $pin_x) + abs($y - $pin_y) <= $reach } {
      continue
    }
    set x [expr { min(max($pin_x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth]) }]
    set y [expr { min(max($pin_y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight]) }]
    $buffer setLocation $x $y
    incr moved
  }
  puts "Port buffers moved to their pins: $moved"
}

# Setup repair removes buffers on failing paths, and it took the port buffers
# of eleven front-end inputs, which the electrical ECO then put back. The net
# between each switching port and its buffer is marked dont_touch, which keeps
# the buffer through every later repair. Its far side stays free, so hold and
# setup repair can still buffer there and the buffer can still be resized.
set kept_port_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getSigType] != "SIGNAL" || $net == "NULL" || [$net getSigType] == "CLOCK"
       || [$bterm getName] == "scan_en" } {
    continue
  }
  set_dont_touch [get_nets -quiet [$net getName]]
  incr kept_port_nets
}
puts "Port nets kept: $kept_port_nets"

# Scan enable tree
# Functional constraints hold scan_en by case analysis, and a held port keeps
# all its loads through repair. The case is lifted for one repair of slew and
# load, and comes back with the constraints below.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design_helper

# Port budgets against the built tree
# The flow has dropped SDC_FILE by now, so the constraints come under a name of
# their own. Reading them again moves the port delays to the tree's mean arrival.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source $::env(FLOW_DIR)/stage_report.tcl
report_stage 4_cts
