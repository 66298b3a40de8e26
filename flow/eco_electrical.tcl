# Electrical repair of a routed partition: port buffers and slew

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE).odb
read_sdc $::env(ECO_SOURCE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set margin [expr { $::env(ECO_SLEW_MARGIN) / 100.0 }]

# The functional constraints hold scan_en, and the timer then gives its tree
# the slews of idle pins, so every repair after the clock tree has missed it.
# The case is lifted here, and the constraints written at the end keep it.
unset_case_analysis [get_ports scan_en]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# Ports without a buffer
# Setup repair removes buffers on failing paths, port buffers among them. A
# port is bare where a cell other than a buffer or inverter sits on its net.
# Clock and supply ports are left out, as in the flow, and so is scan_en,
# which both modes hold.
proc port_cells { bterm } {
  set net [$bterm getNet]
  if { [$bterm getIoType] == "INPUT" } {
    return [$net getITerms]
  }
  return [lmap term [$net getITerms] { expr { [$term isOutputSignal] ? $term : [continue] } }]
}

proc unbuffered_ports { } {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getSigType] != "SIGNAL" || $net == "NULL" || [$net getSigType] == "CLOCK"
         || [$bterm getName] == "scan_en" } {
      continue
    }
    foreach term [port_cells $bterm] {
      if { ![regexp {^(BUF|HB|INV)} [[[$term getInst] getMaster] getName]] } {
        lappend ports $bterm
        break
      }
    }
  }
  return $ports
}

# Pins near their limit
# Pins within ECO_SLEW_MARGIN percent of their limit on extracted wires get a
# stronger driver. The design-wide limit is lowered by the margin, and the
# timer's own list of violators is read back. Macro pins have no limit of
# their own, so they are left out.
set limit [sta::max_slew_check_limit]
set target [expr { $limit * min(1.0, 1.0 - $margin) }]
set_max_transition $target [current_design]
set report_file $::env(REPORTS_DIR)/6_0_eco_slew.rpt

proc pins_near_limit { report_file } {
  report_check_types -max_slew -violators > $report_file
  set pins {}
  set source [open $report_file]
  foreach line [split [read $source] "\n"] {
    if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name] } {
      if { [lsearch -exact $pins $name] < 0 } {
        lappend pins $name
      }
    }
  }
  close $source
  set kept {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      lappend kept [get_ports $name]
      continue
    }
    if { ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
      lappend kept $pin
    }
  }
  return $kept
}

proc pin_slew { pin } {
  return [get_property $pin slew_max]
}

# The next drive of the same family and threshold voltage that is not barred
proc stronger_master { name } {
  if { ![regexp {^(.+x)(\d+)(f?)(_ASAP7_75t_[A-Z]+)$} $name -> family drive fast suffix] } {
    return ""
  }
  set best ""
  set best_drive 0
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set candidate [$master getName]
      if { ![regexp {^(.+x)(\d+)(f?)(_ASAP7_75t_[A-Z]+)$} $candidate -> other_family other_drive other_fast other_suffix] } {
        continue
      }
      if { $other_family != $family || $other_suffix != $suffix || $other_drive <= $drive } {
        continue
      }
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if { [string match $pattern $candidate] } {
          set barred 1
        }
      }
      if { !$barred && ($best == "" || $other_drive < $best_drive) } {
        set best $candidate
        set best_drive $other_drive
      }
    }
  }
  return $best
}

# Passes
# One pass finds, repairs and routes. A level that repairs timing may need
# another pass, since the new wires of a pass can differ from its estimates.
set passes [expr { [info exists ::env(ECO_PASSES)] ? $::env(ECO_PASSES) : 1 }]
for { set pass 1 } { $pass <= $passes } { incr pass } {
  puts "Electrical ECO: pass $pass"
  set ports [unbuffered_ports]
  set first_pins [pins_near_limit $report_file]
  set first_slews [dict create]
  foreach pin $first_pins {
    dict set first_slews [get_full_name $pin] [pin_slew $pin]
  }
  puts [format "Electrical ECO: %d ports without a buffer, %d pins above %.1f ps" \
    [llength $ports] [llength $first_pins] $target]

  # Hold buffers on failing setup paths
  # Hold repair at global route judges the tree's skew on estimated wires, and at
  # the top it put hold buffers on paths that the extracted layout then misses
  # for setup. Where the extracted hold slack through such a buffer stays above
  # the flow's hold margin once the buffer's own delay is taken off, the buffer
  # goes. Only levels that set ECO_HOLD_RELEASE do this.
  set release_margin [expr { $::env(HOLD_SLACK_MARGIN) + 25.0 }]
  proc release_candidates { margin } {
    set names {}
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max 0] {
      foreach point [get_property $path points] {
        set pin_name [get_full_name [get_property $point pin]]
        set inst_name [join [lrange [split $pin_name /] 0 end-1] /]
        if { ![regexp {^hold\d+$} $inst_name] || [lsearch -exact $names $inst_name] >= 0 } {
          continue
        }
        set hold_path [lindex [find_timing_paths -path_delay min -corner fast -through [get_pins $inst_name/Y]] 0]
        if { $hold_path != "" && [get_property $hold_path slack] >= $margin } {
          lappend names $inst_name
        }
      }
    }
    return $names
  }
  set release [expr { [env_var_equals ECO_HOLD_RELEASE 1] ? [release_candidates $release_margin] : {} }]
  puts "Electrical ECO: [llength $release] hold buffers on failing setup paths can go"

  # Edits
  # The incremental global route starts ahead of them, so that it sees every new
  # and changed net.
  set changed_cells [dict create]
  set released_nets {}
  set timing_repair [env_var_equals ECO_TIMING_REPAIR 1]
  if { [llength $ports] > 0 || [llength $first_pins] > 0 || [llength $release] > 0 || $timing_repair } {
    remove_fillers
    global_route -start_incremental

    # One buffer at a time, each judged again on the timing that the last left
    set removed 0
    foreach round {1 2 3} {
      foreach name $release {
        set inst [$block findInst $name]
        if { $inst == "NULL" } {
          continue
        }
        set hold_path [lindex [find_timing_paths -path_delay min -corner fast -through [get_pins $name/Y]] 0]
        if { $hold_path == "" || [get_property $hold_path slack] < $release_margin } {
          continue
        }
        lappend released_nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
        remove_buffers [get_cells $name]
        incr removed
      }
      set release [release_candidates $release_margin]
      if { [llength $release] == 0 } {
        break
      }
    }
    puts "Electrical ECO: $removed hold buffers removed"

    # Repair on extracted wires
    # At the top the tree's skew and the long buses are judged well only on
    # extracted wires, so setup and then hold are repaired once more here. New
    # and resized cells are found against a record of every cell, and the nets
    # of buffers that repair removes are routed again.
    if { $timing_repair } {
      set masters [dict create]
      set buffer_nets [dict create]
      foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        if { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
          dict set buffer_nets [$inst getName] [lmap term [$inst getITerms] {
            expr { [$term getNet] != "NULL" && [[$term getNet] getSigType] == "SIGNAL" ? [[$term getNet] getName] : [continue] } }]
        }
      }
      set_dont_use $::env(DONT_USE_CELLS)
      repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
      repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
      puts [format "Electrical ECO: before routing, worst setup at SS %.1f ps, hold at FF %.1f ps" \
        [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay max -corner slow] { get_property $path slack }]] \
        [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay min -corner fast] { get_property $path slack }]]]

      set added 0
      set resized 0
      foreach inst [$block getInsts] {
        set name [$inst getName]
        if { ![dict exists $masters $name] } {
          dict set changed_cells $name new
          incr added
        } elseif { [dict get $masters $name] != [[$inst getMaster] getName] } {
          if { ![dict exists $changed_cells $name] } {
            dict set changed_cells $name [dict get $masters $name]
          }
          incr resized
        }
      }
      set gone 0
      dict for {name nets} $buffer_nets {
        if { [$block findInst $name] == "NULL" } {
          lappend released_nets {*}$nets
          incr gone
        }
      }
      puts "Electrical ECO: timing repair added $added cells, resized $resized and removed $gone"
    }

    set index 0
    foreach bterm $ports {
      set name [$bterm getName]
      insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [[$bterm getNet] getName] \
        -buffer_name eco_port_buffer_$index -net_name eco_port_net_$index

      # The buffer may get a number appended, so it is found on the port's net
      set buffer [[lindex [port_cells $bterm] 0] getInst]
      dict set changed_cells [$buffer getName] new

      # An input's buffer stands at the pin and drives the wire to the logic,
      # since a buffer beside the logic added 55 ps on the slow ramp of that
      # wire. An output's buffer stands beside its driver. The buffer is LVT,
      # because these ports lost their buffers to setup repair in the first place.
      if { [$bterm getIoType] == "INPUT" } {
        set box [$bterm getBBox]
        set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      } else {
        foreach term [[[$buffer findITerm A] getNet] getITerms] {
          if { [$term isOutputSignal] } {
            lassign [[$term getInst] getLocation] x y
          }
        }
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts [format "Port %s: %s at (%.2f, %.2f)" $name [$buffer getName] \
        [expr { double($x) / [$block getDbUnitsPerMicron] }] [expr { double($y) / [$block getDbUnitsPerMicron] }]]
      incr index
    }

    set pins [pins_near_limit $report_file]
    set drive_index 0
    set repeat_index 0
    for { set round 1 } { $round <= 4 && [llength $pins] > 0 } { incr round } {
      set drivers {}
      foreach pin $pins {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if { $driver != "" && [lsearch -exact $drivers [get_full_name $driver]] < 0 } {
          lappend drivers [get_full_name $driver]
        }
      }
      set resized 0
      foreach driver_name $drivers {
        set inst [sta::sta_to_db_inst [[get_pins $driver_name] instance]]
        set old [[$inst getMaster] getName]
        set new [stronger_master $old]

        # A long wire to a single load gets a repeater at its middle where the
        # level asks for it, because a stronger driver does not reach past the
        # resistance of the wire. At the top, wires across the strip's middle
        # came back longer from each reroute, and their far ends stayed over
        # the limit whatever drove them.
        set iterm [$inst findITerm [lindex [split $driver_name /] end]]
        set net [$iterm getNet]
        set loads [lmap term [$net getITerms] { expr { [$term isInputSignal] ? $term : [continue] } }]
        if { [info exists ::env(ECO_REPEAT_DISTANCE)] && [llength $loads] == 1 && [llength [$net getBTerms]] == 0
             && ![$net isDoNotTouch] && [$net getSigType] == "SIGNAL" } {
          lassign [$iterm getAvgXY] found x1 y1
          lassign [[lindex $loads 0] getAvgXY] found x2 y2
          set distance [expr { double(abs($x2 - $x1) + abs($y2 - $y1)) / [$block getDbUnitsPerMicron] }]
          if { $distance > $::env(ECO_REPEAT_DISTANCE) } {
            insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [$net getName] \
              -buffer_name eco_repeater_${pass}_$repeat_index -net_name eco_repeat_net_${pass}_$repeat_index
            set repeater [[lindex $loads 0] getNet]
            set repeater [lindex [lmap term [$repeater getITerms] { expr { [$term isOutputSignal] ? [$term getInst] : [continue] } }] 0]
            $repeater setLocation [expr { ($x1 + $x2) / 2 }] [expr { ($y1 + $y2) / 2 }]
            $repeater setPlacementStatus PLACED
            dict set changed_cells [$repeater getName] new
            puts [format "Round %d: %s gets %s halfway along %.1f um" $round $driver_name [$repeater getName] $distance]
            incr repeat_index
            incr resized
            continue
          }
        }

        # A net with several loads whose farthest lies beyond that length gets
        # a repeater halfway to the far loads, which it then drives
        if { [info exists ::env(ECO_REPEAT_DISTANCE)] && [llength $loads] > 1 && [llength [$net getBTerms]] == 0
             && ![$net isDoNotTouch] && [$net getSigType] == "SIGNAL" } {
          lassign [$iterm getAvgXY] found x1 y1
          set far_distance 0.0
          set spans {}
          foreach load $loads {
            lassign [$load getAvgXY] found x2 y2
            set span [expr { double(abs($x2 - $x1) + abs($y2 - $y1)) / [$block getDbUnitsPerMicron] }]
            lappend spans [list $load $x2 $y2 $span]
            set far_distance [expr { max($far_distance, $span) }]
          }
          if { $far_distance > $::env(ECO_REPEAT_DISTANCE) } {
            set far [lmap entry $spans { expr { [lindex $entry 3] > $far_distance / 2 ? $entry : [continue] } }]
            set far_x [expr { [tcl::mathop::+ {*}[lmap entry $far { lindex $entry 1 }]] / [llength $far] }]
            set far_y [expr { [tcl::mathop::+ {*}[lmap entry $far { lindex $entry 2 }]] / [llength $far] }]
            set far_pins [lmap entry $far {
              set load [lindex $entry 0]
              get_pins [string map {[ \\[ ] \\]} "[[$load getInst] getName]/[[$load getMTerm] getName]"]
            }]
            set dbu [$block getDbUnitsPerMicron]
            insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $far_pins \
              -location [list [expr { double($x1 + $far_x) / 2 / $dbu }] [expr { double($y1 + $far_y) / 2 / $dbu }]] \
              -buffer_name eco_repeater_${pass}_$repeat_index -net_name eco_repeat_net_${pass}_$repeat_index
            set repeater [[lindex $far 0 0] getNet]
            set repeater [lindex [lmap term [$repeater getITerms] { expr { [$term isOutputSignal] ? [$term getInst] : [continue] } }] 0]
            $repeater setPlacementStatus PLACED
            dict set changed_cells [$repeater getName] new
            puts [format "Round %d: %s gets %s halfway to %d of its %d loads, %.1f um away" $round $driver_name \
              [$repeater getName] [llength $far] [llength $loads] $far_distance]
            incr repeat_index
            incr resized
            continue
          }
        }

        # A partition's pin, or a driver at its largest size, gets a buffer
        # beside it that drives the whole net instead
        if { $new == "" } {
          set iterm [$inst findITerm [lindex [split $driver_name /] end]]
          # A port's net is kept whole (dont_touch from the tree stage on), so
          # its buffer, at its largest, is left to the check after routing
          if { [[$iterm getNet] isDoNotTouch] } {
            utl::warn FLW 937 "[$inst getName] drives the kept net [[$iterm getNet] getName] at its largest size."
            continue
          }
          insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [[$iterm getNet] getName] \
            -buffer_name eco_drive_buffer_${pass}_$drive_index -net_name eco_drive_net_${pass}_$drive_index
          set buffer ""
          foreach term [[$iterm getNet] getITerms] {
            if { [$term isInputSignal] && [regexp {^BUF} [[[$term getInst] getMaster] getName]] } {
              set buffer [$term getInst]
            }
          }
          if { $buffer == "" } {
            utl::warn FLW 931 "No stronger cell than $old for [$inst getName], and no buffer went in."
            continue
          }
          lassign [$iterm getAvgXY] found x y
          $buffer setLocation [expr { int($x) }] [expr { int($y) }]
          $buffer setPlacementStatus PLACED
          dict set changed_cells [$buffer getName] new
          puts [format "Round %d: %s drives through %s" $round $driver_name [$buffer getName]]
          incr drive_index
          incr resized
          continue
        }
        replace_cell [get_cells [$inst getName]] [get_lib_cells */$new]
        if { ![dict exists $changed_cells [$inst getName]] } {
          dict set changed_cells [$inst getName] $old
        }
        puts [format "Round %d: %s %s -> %s" $round [$inst getName] $old $new]
        incr resized
      }
      if { $resized == 0 } {
        break
      }
      set pins [pins_near_limit $report_file]
    }
    set pins [pins_near_limit $report_file]
    if { [llength $pins] > 0 } {
      utl::warn FLW 932 "[llength $pins] pins stay above the margin."
    }
  }

  foreach name [dict keys $first_slews] {
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      set pin [get_ports $name]
    }
    puts [format "  %-40s %7.1f -> %7.1f ps" $name [dict get $first_slews $name] [pin_slew $pin]]
  }

  # Legalize and route again
  # Only new and resized cells move, and only their nets are routed again.
  if { [dict size $changed_cells] > 0 || [llength $released_nets] > 0 } {
    set locked {}
    foreach inst [$block getInsts] {
      if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $changed_cells [$inst getName]] } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Every net on a changed cell loses its wire, since its pins moved or changed shape
    set nets {}
    foreach name [dict keys $changed_cells] {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && [$net getSigType] == "SIGNAL" && [lsearch -exact $nets $net] < 0 } {
          lappend nets $net
        }
      }
    }
    foreach name $released_nets {
      set net [$block findNet $name]
      if { $net != "NULL" && [lsearch -exact $nets $net] < 0 } {
        lappend nets $net
      }
    }
    foreach net $nets {
      set wire [$net getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    puts "Electrical ECO: [dict size $changed_cells] cells new or resized, [llength $nets] nets routed again"

    detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
    if { ![design_is_routed] } {
      utl::error FLW 934 "The ECO left nets unrouted."
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
  }

  # Check on the new wires
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  set_max_transition $target [current_design]
  set over 0
  set near [pins_near_limit $::env(REPORTS_DIR)/6_0_eco_final_slew.rpt]
  foreach pin $near {
    if { [pin_slew $pin] > $limit } {
      incr over
    }
  }
  set setup_worst [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay max -corner slow] { get_property $path slack }]]
  set hold_worst [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay min -corner fast] { get_property $path slack }]]
  puts [format "Electrical ECO: worst setup at SS %.1f ps, hold at FF %.1f ps" $setup_worst $hold_worst]
  report_checks -path_delay max -corner slow -format end -group_path_count 10 -endpoint_path_count 1
  report_checks -path_delay min -corner fast -format end -group_path_count 5 -endpoint_path_count 1
  set bare [llength [unbuffered_ports]]
  puts "Electrical ECO: after routing $bare ports without a buffer, [llength $near] pins above the margin, $over over the limit"
  if { $over == 0 && $bare == 0 && (!$timing_repair || $setup_worst >= 0) } {
    break
  }
  if { $pass == $passes } {
    if { $over > 0 || $bare > 0 } {
      utl::error FLW 933 "$over pins stay over the slew limit and $bare ports without a buffer after the ECO."
    }
    utl::warn FLW 936 [format "Setup stays at %.1f ps after %d passes." $setup_worst $passes]
  }
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE).sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_SOURCE).sdc $::env(RESULTS_DIR)/6_final.sdc
