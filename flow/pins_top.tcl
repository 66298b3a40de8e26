# Top pins: mesh ports on the south edge under u_engine1 and u_engine2, the rest on the west edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr { double([$core yMin]) / $dbu }]

set engine1 [[$block findInst u_engine1] getBBox]
set engine2 [[$block findInst u_engine2] getBBox]
set frontend [[$block findInst u_frontend] getBBox]

set mesh_left [expr { double([$engine1 xMin]) / $dbu }]
set mesh_right [expr { double([$engine2 xMax]) / $dbu }]
set_io_pin_constraint -pin_names [get_ports mesh_*] -region [format "bottom:%.3f-%.3f" $mesh_left $mesh_right]

# Submission pins face the front end's own west pins
set frontend_bottom [expr { double([$frontend yMin]) / $dbu }]
set frontend_top [expr { double([$frontend yMax]) / $dbu }]
set_io_pin_constraint -pin_names [get_ports sub_*] -region [format "left:%.3f-%.3f" $frontend_bottom $frontend_top]

# Register port, clocks, resets and the top's own scan chains beside the strip
set strip_pins [get_ports {reg_* clk rst_n regclk regrst_n scan_en scan_in[20] scan_in[21] scan_out[20] scan_out[21]}]
set_io_pin_constraint -pin_names $strip_pins -region [format "left:%.3f-%.3f" $core_bottom $frontend_bottom]

# Partition scan ports
# Each chain's top ports stand on the edge next to the partition's own scan
# pins. From the west edge, the chains of u_engine2 and u_engine3 missed their
# functional budget by up to 295 ps after global route.
set partitions {u_frontend 0 u_engine0 4 u_engine1 8 u_engine2 12 u_engine3 16}
set die [$block getDieArea]
foreach {name first} $partitions {
  set inst [$block findInst $name]
  for { set chain 0 } { $chain < 4 } { incr chain } {
    foreach direction {in out} {
      set port "scan_${direction}\[[expr { $first + $chain }]\]"
      set pin [$inst findITerm "scan_${direction}\[$chain\]"]
      lassign [$pin getAvgXY] found x y
      set x [expr { double($x) / $dbu }]
      set y [expr { double($y) / $dbu }]
      set box [$inst getBBox]
      if { abs($y - [$box yMin] / double($dbu)) < abs($x - [$box xMin] / double($dbu)) } {
        set region [format "bottom:%.3f-%.3f" [expr { $x - 4 }] [expr { $x + 4 }]]
      } else {
        set region [format "left:%.3f-%.3f" [expr { $y - 4 }] [expr { $y + 4 }]]
      }
      set_io_pin_constraint -pin_names [get_ports $port] -region $region
    }
  }
}
