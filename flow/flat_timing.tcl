# Flat timing of the top with the partitions' own netlists and parasitics

proc need { path } {
  if { ![file isfile $path] || [file size $path] == 0 } {
    error "missing input $path"
  }
}

# Parasitics, each file under its instance path ("" for the linked design)
proc read_parasitics { spefs } {
  foreach {path spef} $spefs {
    if { $path == "" } {
      read_spef $spef
    } elseif { [catch { read_spef -path $path $spef } message] } {
      error "$spef does not fit $path ($message)"
    }
  }
}

# Worst slack (ps), total negative slack (ps) and failing endpoints of one side
proc side_figures { delay } {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1]
  if { ![llength $paths] } {
    error "no $delay paths to time"
  }
  set worst [expr { [tcl::mathfunc::min {*}[lmap path $paths { $path slack }]] * 1e12 }]
  set total [expr { [sta::total_negative_slack_cmd $delay] * 1e12 }]
  set failing [sta::endpoint_violation_count $delay]
  return [list $worst $total $failing]
}

# Slack (ps) and startpoint of the worst path to each endpoint, by side, from
# sign-off's table (ns) or our own (ps)
proc endpoint_slacks { table } {
  need $table
  set slacks {}
  set source [open $table]
  while { [gets $source line] >= 0 } {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      slack {
        dict set slacks [lindex $fields 1] [lindex $fields 5] [list [expr { [lindex $fields 4] * 1e3 }] [lindex $fields 6]]
      }
      endpoint {
        dict set slacks [lindex $fields 1] [lindex $fields 2] [list [lindex $fields 3] [lindex $fields 4]]
      }
    }
  }
  close $source
  if { ![dict size $slacks] } {
    error "no slacks in $table"
  }
  return $slacks
}

# A path's end as the level alone names it, and its start as an instance
# or port, so that a launch from a register's clock or output pin matches
proc local_name { pin prefix } {
  if { $prefix != "" && [string first $prefix $pin] != 0 } {
    return ""
  }
  return [string range $pin [string length $prefix] end]
}

proc start_name { pin prefix } {
  set name [local_name $pin $prefix]
  if { [string first / $name] > 0 } {
    set name [file dirname $name]
  }
  return $name
}

# One row of the comparison: flat slack against the level's own at the same
# endpoints (and startpoints, with same_start), the endpoint that changed most,
# and the mean change
proc compare_row { table label delay paths prefix alone same_start } {
  set count 0
  set sum 0.0
  set worst ""
  foreach path $paths {
    set local [local_name [get_full_name [$path pin]] $prefix]
    if { ![dict exists $alone $delay $local] } {
      continue
    }
    lassign [dict get $alone $delay $local] level start
    if { $same_start && [start_name [get_full_name [get_property $path startpoint]] $prefix] != [start_name $start ""] } {
      continue
    }
    set flat [expr { [$path slack] * 1e12 }]
    set change [expr { $flat - $level }]
    if { $worst == "" || $change < [lindex $worst 0] } {
      set worst [list $change $flat $level $local]
    }
    set sum [expr { $sum + $change }]
    incr count
  }
  set side [expr { $delay == "max" ? "setup" : "hold" }]
  if { $count } {
    lassign $worst change flat level endpoint
    puts $table [format "%-36s %-6s %9d %9.1f %9.1f %9.1f %9.1f  %s" $label $side $count $flat $level \
      $change [expr { $sum / $count }] $endpoint]
  } else {
    puts $table [format "%-36s %-6s %9d %9s %9s %9s %9s" $label $side 0 - - - -]
  }
}

set step $::env(FLAT_STEP)
set design $::env(DESIGN_NAME)

# Level step: netlist and parasitics of one level
if { $step == "level" } {
  need $::env(FLAT_ODB)
  read_db $::env(FLAT_ODB)
  set block [ord::get_db_block]

  # Netlist without tap and filler cells, which have no timing view
  if { [info exists ::env(FLAT_NETLIST)] } {
    set physical {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        if { [regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} [$master getType]] } {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $::env(FLAT_NETLIST)
  }

  # Parasitics
  # A routed level is extracted with the platform's rules. The technology LEF
  # gives the cuts no resistance, so the database must carry the platform's.
  # Before routing, the wires are estimated from the placement.
  set routed 0
  foreach net [$block getNets] {
    if { [$net getWire] != "NULL" } {
      set routed 1
      break
    }
  }
  if { $routed } {
    foreach cut {V1 V2 V3 V4 V5 V6 V7 V8} {
      if { [[[ord::get_db_tech] findLayer $cut] getResistance] <= 0 } {
        error "$cut has no resistance in $::env(FLAT_ODB)"
      }
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(FLAT_SPEF)
  } else {
    foreach library $::env(SLOW_LIB_FILES) {
      read_liberty $library
    }
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
  }
  set target [open [file rootname $::env(FLAT_SPEF)].stage w]
  puts $target [expr { $routed ? "routed" : "placed" }]
  close $target
  puts "flat: $design [expr { $routed ? {extracted} : {estimated} }] into $::env(FLAT_SPEF)"
  exit
}

# Timing steps: one level alone, or the hierarchy flat
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set name [expr { $step == "alone" ? "alone_$design" : "flat" }]
set summary $out/$name.line
file mkdir $out
file delete -force $summary $out/$name.tsv

set blocks {}
foreach {module netlist spef} $::env(FLAT_BLOCKS) {
  dict set blocks $module [list $netlist $spef]
}
set alone_partition [expr { $step == "alone" && [dict exists $blocks $design] }]
set stage [expr { $alone_partition ? "routed" : $::env(FLAT_TOP_STAGE) }]

if { [catch {
  set start [clock seconds]

  # Libraries of the corner
  # The clock gates' arcs lose their when condition in a run-time copy, since
  # with it the timer passes no edge through a gate whose enable is tied high
  # and leaves that gate's registers untimed. Sign-off reads them the same way.
  file mkdir $out/liberty
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    need $library
    if { [file extension $library] == ".lib" } {
      set source [open $library]
      set text [read $source]
      close $source
      if { [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text] } {
        set library $out/liberty/[file tail $library]
        set target [open $library w]
        puts -nonewline $target $text
        close $target
      }
    }
    read_liberty $library
  }

  # Netlists
  # Flat, each partition links to its netlist, since no partition has a
  # Liberty view here. The top alone links to the views instead.
  set spefs {}
  if { $step == "flat" || $alone_partition } {
    dict for {module files} $blocks {
      if { $step == "flat" || $module == $design } {
        lassign $files netlist spef
        need $netlist
        need $spef
        read_verilog $netlist
      }
    }
  } else {
    foreach view $::env(FLAT_VIEWS) {
      need $view
      read_liberty $view
    }
  }
  if { $alone_partition } {
    lappend spefs "" [lindex [dict get $blocks $design] 1]
  } else {
    need $::env(FLAT_TOP_NETLIST)
    need $::env(FLAT_TOP_SPEF)
    read_verilog $::env(FLAT_TOP_NETLIST)
    lappend spefs "" $::env(FLAT_TOP_SPEF)
  }
  link_design $design

  set unbound {}
  foreach instance [sta::network_leaf_instances] {
    if { [$instance liberty_cell] == "NULL" } {
      dict incr unbound [get_property $instance ref_name]
    }
  }
  if { [dict size $unbound] } {
    error "black boxes after link (cell count): $unbound"
  }

  # Partitions in the flat hierarchy
  # Every copy of a partition reads that partition's parasitics under its own
  # path.
  set partitions {}
  if { $step == "flat" } {
    set children [[sta::top_instance] child_iterator]
    while { [$children has_next] } {
      set child [$children next]
      set module [get_property $child ref_name]
      if { [dict exists $blocks $module] } {
        dict set partitions [get_full_name $child] $module
        lappend spefs [get_full_name $child] [lindex [dict get $blocks $module] 1]
      }
    }
    $children finish
    dict for {module files} $blocks {
      if { $module ni [dict values $partitions] } {
        error "$design holds no instance of $module"
      }
    }
  }

  # Parasitics
  # They are read ahead of the constraints, so that the port budgets count
  # from extracted clock arrivals, and again after them, since the timer keeps
  # the reduced nets that the budgets asked for.
  read_parasitics $spefs

  # Constraints
  # The SRAMs' derates stand in their partitions' constraints only.
  if { $stage ni {routed placed} } {
    error "the top's parasitics were written at no known stage"
  }
  set tree [expr { $stage == "routed" }]
  set ::clock_tree_built $tree
  need $::env(FLAT_SDC)
  read_sdc $::env(FLAT_SDC)

  # Port budgets
  # The top's constraints count its port budgets from the register whose clock
  # arrival is nearest the mean of all registers. Flat, the partitions'
  # registers join that mean and moved the reference from a top register to
  # one inside an engine (322 against 416 ps at FF), which misjudged 540 port
  # paths. The reference is taken again from the top's own registers (pins
  # one level deep), and the constraints are read once more with it.
  if { $step == "flat" && $tree } {
    read_parasitics $spefs
    set references {}
    foreach clock [all_clocks] {
      set clock_name [get_name $clock]
      set arrivals {}
      foreach pin [sta::all_registers -clock_pins -clock $clock_name] {
        if { [llength [split [get_full_name $pin] /]] == 2 } {
          set arrival [get_property $pin arrival_max_rise]
          if { $arrival != "" } {
            dict set arrivals [get_full_name $pin] $arrival
          }
        }
      }
      if { ![dict size $arrivals] } {
        error "no register of the top itself on $clock_name"
      }
      set mean [expr { [tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals] }]
      set best ""
      dict for {pin arrival} $arrivals {
        if { $best == "" || abs($arrival - $mean) < $best_off } {
          set best $pin
          set best_off [expr { abs($arrival - $mean) }]
        }
      }
      dict set references $clock_name $best
    }
    set ::flat_port_references $references
    puts "port references of the top's own registers: $references"
    read_sdc $::env(FLAT_SDC)
  }
  if { $step == "flat" } {
    foreach sdc $::env(FLAT_BLOCK_SDCS) {
      need $sdc
      set source [open $sdc]
      foreach line [split [read $source] \n] {
        if { [regexp {^\s*set_timing_derate\s.*get_lib_cells} $line] } {
          eval $line
        }
      }
      close $source
    }
  }

  # Clocks
  # Until the top has its own tree, its clock net is one unbuffered net with
  # several nanoseconds of slew, so every clock stays ideal, as in the top's
  # own timing before the tree. The partitions' trees count from then on.
  if { $tree } {
    set_propagated_clock [all_clocks]
  }
  read_parasitics $spefs

  # Annotation
  # Drivers that load nothing (spare cells, unused adder and SRAM outputs,
  # unread inputs) and tie cells have no wire to annotate. Every other driver
  # must have parasitics.
  report_parasitic_annotation -report_unannotated > $out/$name.annotation.rpt
  set source [open $out/$name.annotation.rpt]
  set annotation [split [read $source] \n]
  close $source
  if { ![regexp {Found (\d+) unannotated drivers} [lindex $annotation 0] -> unannotated] } {
    error "cannot read $out/$name.annotation.rpt"
  }
  set missing {}
  foreach driver [lrange $annotation 1 end] {
    set driver [string trim $driver]
    if { $driver == "" || [regexp {^Found \d+ partially} $driver] } {
      continue
    }
    set pin [sta::find_pin $driver]
    if { $pin == "NULL" } {
      lappend missing $driver
      continue
    }
    set net [$pin net]
    if { $net == "NULL" || ![llength [sta::net_load_pins $net]] || [sta::pin_sim_logic_value $pin] in {0 1} } {
      continue
    }
    lappend missing $driver
  }
  set target [open $out/$name.unannotated.txt w]
  puts $target [join $missing \n]
  close $target
  puts "flat: $unannotated drivers without parasitics, [llength $missing] of them with loads"
  if { [llength $missing] } {
    error "[llength $missing] loaded drivers without parasitics, listed in $out/$name.unannotated.txt"
  }

  # Setup slack at the inputs of the top's own cells, by which B0's respin
  # ranks the inputs that it may mask
  if { $step == "flat" && $mode == "func" && $corner == "slow" } {
    set table [open $out/$name.pin_slacks.tsv w]
    foreach cell [get_cells *] {
      if { [dict exists $partitions [get_full_name $cell]] } {
        continue
      }
      foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        puts $table "[get_full_name $pin]\t[get_property $pin slack_max]"
      }
    }
    close $table
  }

  # Summary
  lassign [side_figures max] setup_worst setup_total setup_failing
  lassign [side_figures min] hold_worst hold_total hold_failing
  set verdict [expr { $setup_failing + $hold_failing ? "FAIL" : "PASS" }]
  foreach {delay kind} {max setup min hold} {
    report_checks -path_delay $delay -group_path_count 20 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $out/$name.$kind.rpt
  }

  # A level alone: the worst path to each endpoint, for the flat session
  if { $step == "alone" } {
    set table [open $out/$name.tsv w]
    foreach delay {max min} {
      foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
        puts $table [format "endpoint\t%s\t%s\t%.2f\t%s" $delay [get_full_name [$path pin]] \
          [expr { [$path slack] * 1e12 }] [get_full_name [get_property $path startpoint]]]
      }
    }
    close $table
  }

  if { $step == "flat" } {
    # Registers and pins by level
    set top_registers {}
    set block_registers {}
    foreach register [all_registers] {
      set parent [get_full_name [$register parent]]
      if { [dict exists $partitions $parent] } {
        dict lappend block_registers $parent $register
      } else {
        lappend top_registers $register
      }
    }
    set inputs {}
    set block_inputs {}
    set block_outputs {}
    dict for {instance module} $partitions {
      foreach pin [get_pins $instance/*] {
        if { [get_property $pin direction] == "input" } {
          dict lappend inputs $instance $pin
          lappend block_inputs $pin
        } else {
          lappend block_outputs $pin
        }
      }
    }

    # Boundary paths
    set crossings [list \
      "partition to top register" [list -through $block_outputs -to $top_registers] \
      "top register to partition" [list -from $top_registers -through $block_inputs] \
      "partition to partition" [list -through $block_outputs -through $block_inputs] \
      "input port to partition" [list -from [all_inputs] -through $block_inputs] \
      "partition to output port" [list -through $block_outputs -to [all_outputs]]]
    set table [open $out/boundary.txt w]
    puts $table [format "%-26s %12s %12s %12s %12s" crossing setup_ps setup_failing hold_ps hold_failing]
    file delete -force $out/boundary.rpt
    foreach {crossing filter} $crossings {
      set row [list $crossing]
      foreach {delay kind} {max setup min hold} {
        set failing [find_timing_paths -path_delay $delay {*}$filter -group_path_count 1000000 \
          -endpoint_path_count 1 -slack_max 0]
        set worst [find_timing_paths -path_delay $delay {*}$filter -group_path_count 1]
        if { [llength $worst] } {
          lappend row [format %.1f [expr { [tcl::mathfunc::min {*}[lmap path $worst { $path slack }]] * 1e12 }]]
        } else {
          lappend row none
        }
        lappend row [llength $failing]
        puts "flat: $crossing, $kind [lindex $row end-1] ps"
        set report [open $out/boundary.rpt a]
        puts $report "\n==== $crossing, $kind\n"
        close $report
        report_checks -path_delay $delay {*}$filter -group_path_count 5 -format full_clock_expanded \
          -fields {slew cap fanout} -digits 1 >> $out/boundary.rpt
      }
      puts $table [format "%-26s %12s %12s %12s %12s" {*}$row]
    }
    close $table

    # Against each level alone
    # The same endpoints timed by each level alone in this timer: the top on
    # the partitions' views, each partition with its own constraints and
    # budgets. Paths inside a partition also match by startpoint, and then
    # differ only by the top's clock and the loads at the partition's ports.
    # The partitions' sign-off tables come last, from the sign-off's own timer.
    set table [open $out/levels.txt w]
    puts $table [format "%-36s %-6s %9s %9s %9s %9s %9s  %s" paths side endpoints flat_ps alone_ps change_ps \
      mean_ps endpoint]
    if { [file exists $out/alone_$design.tsv] } {
      set alone [endpoint_slacks $out/alone_$design.tsv]
      foreach {label filter} [list \
        "partitions to top registers" [list -through $block_outputs -to $top_registers] \
        "partitions to output ports" [list -through $block_outputs -to [all_outputs]]] {
        foreach delay {max min} {
          set paths [find_timing_paths -path_delay $delay {*}$filter -group_path_count 1000000 -endpoint_path_count 1]
          compare_row $table $label $delay $paths "" $alone 0
        }
      }
    }
    set references {}
    dict for {module files} $blocks {
      if { [file exists $out/alone_$module.tsv] } {
        lappend references $module alone $out/alone_$module.tsv
      }
    }
    set signoff_corner [dict get {slow SS fast FF} $corner]
    foreach {module folder} $::env(FLAT_REFERENCE) {
      lappend references $module sign-off $folder/timing/$mode/$signoff_corner/sta.tsv
    }
    foreach {module source_name file} $references {
      set alone [endpoint_slacks $file]
      dict for {instance instance_module} $partitions {
        if { $instance_module != $module } {
          continue
        }
        set registers [dict get $block_registers $instance]
        foreach {label filter same_start} [list \
          "into $instance, $source_name" [list -through [dict get $inputs $instance]] 0 \
          "inside $instance, $source_name" [list -from $registers] 1] {
          foreach delay {max min} {
            set paths [find_timing_paths -path_delay $delay {*}$filter -to $registers \
              -group_path_count 1000000 -endpoint_path_count 1]
            compare_row $table $label $delay $paths $instance/ $alone $same_start
          }
        }
      }
    }
    close $table
  }

  # Full paths to the endpoints that FLAT_REPORT_TO names (a pin pattern), to
  # compare a level alone with the flat block by hand
  if { [info exists ::env(FLAT_REPORT_TO)] && $::env(FLAT_REPORT_TO) != "" } {
    set pins [get_pins -quiet -hierarchical $::env(FLAT_REPORT_TO)]
    if { [llength $pins] } {
      report_checks -path_delay max -to $pins -format full_clock_expanded -fields {slew cap} -digits 1 \
        -group_path_count 4 -endpoint_path_count 1 > $out/$name.paths.rpt
    }
  }

  set line [format "%-6s %-5s %-12s %10.1f %12.1f %8d %10.1f %12.1f %8d  %s" $mode $corner \
    [expr { $step == "alone" ? $design : $stage }] \
    $setup_worst $setup_total $setup_failing $hold_worst $hold_total $hold_failing $verdict]
  puts "flat: $name took [expr { [clock seconds] - $start }] s"
} message] } {
  puts $::errorInfo
  set line [format "%-6s %-5s %-12s FAIL %s" $mode $corner [expr { $step == "alone" ? $design : $stage }] \
    [string map {\n { }} $message]]
  set verdict FAIL
}

set target [open $summary w]
puts $target $line
close $target
puts "flat: $line"
exit [expr { $verdict == "PASS" ? 0 : 1 }]
