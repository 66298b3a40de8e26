# B0 metal-only respin on the routed A0 top
# Spare gates near the write arbiter, a spare flop near the register block and
# one halfway to the write port, and spare inverters that carry the register's
# bit between them take the two B0 changes. No cell is added, moved, resized or removed: only
# the connections of spare cells and of the loads that they take over change,
# and only those nets are routed again, on M2 and above.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESPIN_SOURCE).odb
read_sdc $::env(RESPIN_SOURCE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changed_nets {}

# A0 keeps the nets that the respin takes over whole against repair, and the
# flag would also bar the respin's own edits, so it is lifted here
proc find_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 940 "Net $name is not in the A0 layout."
  }
  $net setDoNotTouch 0
  return $net
}

# A register by its RTL name, whatever suffix synthesis gave its flop
proc find_flop { name } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string first "${name}\$" [string map {\\ {}} [$inst getName]]] == 0 } {
      return $inst
    }
  }
  utl::error FLW 946 "Register $name is not in the A0 layout."
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  utl::error FLW 942 "[$inst getName] drives no net."
}

proc mark_changed { args } {
  foreach net $args {
    if { [lsearch -exact $::changed_nets $net] < 0 } {
      lappend ::changed_nets $net
    }
  }
}

# Spare gates
# A cluster is the cells named spare_N_*, with its tie net spare_N_tie_low.
# Each gate offers its functions: a NAND2, or an AOI22 with its B pair left
# tied low, serves as a NAND2; an INV, or a NOR2 with B left tied low, as an
# inverter; the NOR2 also as itself. Every gate is taken where it is needed,
# the nearest free one to that point, so that the new wires stay short: the
# spares are x1 cells and cannot be resized.
set free_gates {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_(\d+)_(\w+?)x\d+_\d+$} [$inst getName] -> index kind] } {
    lappend free_gates [list $kind $inst]
  }
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Manhattan distance in um, the length that a wire between them takes at least
proc distance { a b } {
  return [expr { (abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) \
    / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Kinds that serve a function, each with the extra distance in um at which it
# is taken over the function's own cell: an AOI22 or a NOR2 in place of a
# NAND2 or an inverter has more input load and a slower output.
set serving [dict create \
  nand {nand2 0 aoi22 8} \
  inv {inv 0 nor2 8} \
  nor {nor2 0} \
  buf {xor2 0} \
  aoi22 {aoi22 0} \
  flop {sdfh 0}]

proc take_near { function point } {
  set best ""
  set best_cost 0
  set best_index -1
  set index 0
  foreach entry $::free_gates {
    lassign $entry kind inst
    if { [dict exists [dict get $::serving $function] $kind] } {
      set cost [expr { [distance $point [centre $inst]] + [dict get $::serving $function $kind] }]
      if { $best == "" || $cost < $best_cost } {
        set best $inst
        set best_cost $cost
        set best_index $index
      }
    }
    incr index
  }
  if { $best == "" } {
    utl::error FLW 944 "No free spare gate for a $function."
  }
  set ::free_gates [lreplace $::free_gates $best_index $best_index]
  return $best
}

# Connect a spare's pin, moving it off its tie net. Spare gates are held
# dont_touch against repair, which also bars this edit, so the flag is lifted
# for it and set again.
proc join_pin { inst pin net } {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set tie [$iterm getNet]
  if { $tie != "NULL" } {
    mark_changed $tie
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  mark_changed $net
}

proc new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  mark_changed $net
  return $net
}

# First input pins of each kind of gate, in the order that they are joined
proc input_pins { inst } {
  switch -glob -- [[$inst getMaster] getName] {
    NAND2* { return {A B} }
    NOR2* { return {A B} }
    INV* { return {A} }
    AOI22* { return {A1 A2} }
    XOR2* { return {A} }
  }
}

# A spare gate of a function, taken nearest to a point, with its inputs joined
# and its output on a new net
proc gate { function point inputs name } {
  set inst [take_near $function $point]
  set output [new_net $name]
  foreach pin [input_pins $inst] net $inputs {
    if { $net != "" } {
      join_pin $inst $pin $net
    }
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  [lindex [lmap iterm [$inst getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }] 0] connect $output
  $inst setDoNotTouch $held
  puts [format "  %-24s %s (%s), %.1f um from its point" $name [$inst getName] [[$inst getMaster] getName] \
    [distance $point [centre $inst]]]
  return $output
}

# Move every load of a net, but those listed, onto another net
proc move_loads { from to keep } {
  set moved 0
  foreach iterm [$from getITerms] {
    if { ![$iterm isInputSignal] || [lsearch -exact $keep [$iterm getInst]] >= 0 } {
      continue
    }
    $iterm disconnect
    $iterm connect $to
    incr moved
  }
  mark_changed $from $to
  return $moved
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# The copy of a net, through the buffers that it drives, whose driver lies
# nearest a point. A reset reaches its loads through a buffer tree, and a
# spare input taken from the nearest branch adds the least wire to it.
proc nearest_copy { net point } {
  set best $net
  set best_distance [distance $point [centre [driver_of $net]]]
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] } {
        set copy [output_net $inst]
        lappend queue $copy
        set here [distance $point [centre $inst]]
        if { $here < $best_distance } {
          set best $copy
          set best_distance $here
        }
      }
    }
  }
  return $best
}

# The incremental global route starts ahead of the edits, so that it sees
# every new and changed net. M1 keeps only cell pins and rails.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Setup slack at SS of the A0 top's cell inputs, from flat timing of A0 with
# the partitions' own netlists and parasitics (B0_PIN_SLACKS), ranks the
# inputs that the respin may mask. The top's own timing on the partitions'
# views reads paths from the engines up to 150 ps better than flat timing.
if { ![env_var_exists_and_non_empty B0_PIN_SLACKS] || ![file exists $::env(B0_PIN_SLACKS)] } {
  utl::error FLW 954 "The flat timing table of A0 (B0_PIN_SLACKS) is missing."
}
set pin_slacks [dict create]
set source [open $::env(B0_PIN_SLACKS)]
foreach line [split [read $source] \n] {
  if { $line == "" } {
    continue
  }
  if { [llength [set fields [split $line \t]]] != 2 } {
    utl::error FLW 955 "Unparsed line in $::env(B0_PIN_SLACKS): $line"
  }
  dict set pin_slacks {*}$fields
}
close $source
puts "B0 respin: flat setup slacks of [dict size $pin_slacks] A0 pins"

# Setup slack in ps that an input of a request's own gate must have to take a
# mask of two spare gates (about 60 ps with the wires to a cluster); with less,
# the mask goes to the inputs of the gate that drives it.
set term_slack 150

# Inputs whose masks together mask a net driven by an AND-OR or OR-AND gate:
# one input of each AND term of an AND-OR gate (the pin groups A, B, C), or
# every input of one OR group of an OR-AND gate. An input short of
# term_slack is replaced by the masks of its own driver, one level up, when
# it drives nothing else, and is masked itself otherwise: a mask
# at an input delays only the paths through it, and one after the gate all of
# them. With the repaired arbiter each engine request is such a gate (a mux
# on its grant), and the pointer's update an OA33, and masks after them lay
# on the path from wr_last to the pointer.
proc input_slack { driver iterm } {
  set name "[$driver getName]/[[$iterm getMTerm] getName]"
  if { ![dict exists $::pin_slacks $name] } {
    utl::error FLW 956 "$name is not in the flat timing table of A0."
  }
  set slack [dict get $::pin_slacks $name]
  return [expr { [string is double -strict $slack] ? $slack : -1e9 }]
}

proc input_masks { driver iterm depth } {
  if { [input_slack $driver $iterm] >= $::term_slack } {
    return [list $iterm]
  }
  set net [$iterm getNet]
  set loads [lsort -unique [lmap load [$net getITerms] { expr { [$load isInputSignal] ? [[$load getInst] getName] : [continue] } }]]
  if { $depth == 0 && [llength $loads] == 1 && [llength [$net getBTerms]] == 0 } {
    set upstream [maskable_terms $net [expr { $depth + 1 }]]
    if { [llength $upstream] > 0 } {
      return $upstream
    }
  }
  return [list $iterm]
}

proc maskable_terms { net { depth 0 } } {
  set driver [driver_of $net]
  if { $driver == "NULL" } {
    return {}
  }
  set master [[$driver getMaster] getName]
  set groups [dict create]
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      dict lappend groups [string index [[$iterm getMTerm] getName] 0] $iterm
    }
  }
  if { [regexp {^AND\d} $master] } {
    set groups [dict create A [concat {*}[dict values $groups]]]
    set master AO
  }
  set inputs {}
  if { [regexp {^AO\d} $master] } {
    dict for {group iterms} $groups {
      set found {}
      foreach iterm [lsort -command [list compare_slack $driver] $iterms] {
        set found [input_masks $driver $iterm $depth]
        if { [llength $found] > 0 } {
          break
        }
      }
      if { [llength $found] == 0 } {
        return {}
      }
      lappend inputs {*}$found
    }
  } elseif { [regexp {^OA\d} $master] } {
    # The OR group whose least input slack is greatest
    set best_group ""
    set best_slack 0
    dict for {group iterms} $groups {
      set least [tcl::mathfunc::min {*}[lmap iterm $iterms { input_slack $driver $iterm }]]
      if { $best_group == "" || $least > $best_slack } {
        set best_group $group
        set best_slack $least
      }
    }
    foreach iterm [dict get $groups $best_group] {
      lappend inputs {*}[input_masks $driver $iterm $depth]
    }
  }
  if { $depth == 0 } {
    foreach iterm $inputs {
      set inst [$iterm getInst]
      puts [format "  %s: input %s of %s has %.1f ps" [$net getName] [[$iterm getMTerm] getName] \
        [$inst getName] [input_slack $inst $iterm]]
    }
  }
  return $inputs
}

# Inputs of a gate, the most setup slack first
proc compare_slack { driver a b } {
  return [expr { [input_slack $driver $b] > [input_slack $driver $a] ? 1 : -1 }]
}

# Change (a): record priority
# forced = four records pending & ~record_grant. Each engine request is ANDed
# with ~forced, and the pointer's load with it too.
# A request is masked at inputs of its own gates (one input of each AND term
# of the AND-OR mux on its grant), so that the request's output and the
# arbiter's path from the port's ready input keep their A0 wires and delay.
# The pointer's update comes from an OR-AND gate whose first OR group is the
# requests' OR, on the arbiter's longest paths: the inputs of its other OR
# group are masked, but for an engine's request, which is masked already.
# There a masked input s becomes s & ~forced = NOR2(~s, forced), a NOR2
# beside the gate, with ~s the input of A0's inverter where an inverter
# drives s, else a spare inverter beside the NOR2.
set count_flop [find_flop {u_completion_writer.record_pending_count[2]}]
set grant_flop [find_flop u_write_arbiter.record_grant]

puts "Record priority"

set requests {}
foreach engine {0 1 2 3} {
  lappend requests [find_net "u_write_arbiter.engine${engine}_write_request"]
}
set update [find_net u_write_arbiter.write_pointer_update]

proc mean_point { points } {
  return [list [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points] }] \
    [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points] }]]
}

# Where each mask stands: the gate input that it takes
set masks {}
foreach net [concat $requests [list $update]] name {engine0_request engine1_request engine2_request engine3_request pointer_update} {
  set terms [maskable_terms $net]
  if { [llength $terms] == 0 } {
    utl::error FLW 953 "No inputs of [$net getName]'s gate can take its masks."
  }
  set part 0
  foreach input $terms {
    if { [lsearch -exact $requests [$input getNet]] >= 0 } {
      puts "  [$net getName]: input [[$input getMTerm] getName] of [[$input getInst] getName] is a request, masked at its gates"
      continue
    }
    lappend masks [list ${name}_$part $net $input [centre [$input getInst]]]
    incr part
  }
}

set register_point [mean_point [list [centre $count_flop] [centre $grant_flop]]]
set count_low [[$count_flop findITerm QN] getNet]
set grant_low [[$grant_flop findITerm QN] getNet]

# The masks take forced = NOR2(~count, grant), from the count's own x4 QN, in
# pairs along the strip. Each pair has an XOR2x2 buffer, the x2 spare of a
# cluster near the registers with its other input tied low, that drives the
# wires to its two masks, and a NOR2 beside that buffer, so that no x1 gate
# drives a long wire to more than two inputs. The mask farthest from the
# registers takes the buffer nearest them, with the pointer's masks, whose
# paths have room. The true grant comes from a spare inverter of the grant's
# QN beside the registers for each two NOR2s, since A0's inverter of the
# grant has no load to spare: NOR2s on it missed setup on the grant's own
# paths.
set far_index -1
set far_distance 0
set index 0
foreach mask $masks {
  set here [distance $register_point [lindex $mask 3]]
  if { ![string match pointer_* [lindex $mask 0]] && $here > $far_distance } {
    set far_index $index
    set far_distance $here
  }
  incr index
}
set first [list $far_index]
set order {}
set index 0
foreach mask $masks {
  if { [string match pointer_* [lindex $mask 0]] } {
    lappend first $index
  } elseif { $index != $far_index } {
    lappend order [list $index [lindex $mask 3 0]]
  }
  incr index
}
set groups [list $first]
set count 0
foreach entry [lsort -integer -index 1 $order] {
  if { $count % 2 == 0 } {
    lappend groups {}
  }
  lset groups end [concat [lindex $groups end] [lindex $entry 0]]
  incr count
}
# Buffers: the pointer's group takes the one nearest the registers, and the
# pairs take the next ones in the order of their places along the strip, so
# that no buffer's wire doubles back across the registers
set buffers {}
foreach members $groups {
  set buffer_net [gate buf $register_point [list ""] b0_record_forced_[llength $buffers]]
  lappend buffers [list $buffer_net [driver_of $buffer_net]]
}
set pair_buffers [lsort -integer -index 1 [lmap entry [lrange $buffers 1 end] {
  list $entry [lindex [centre [lindex $entry 1]] 0]
}]]
set buffers [concat [lrange $buffers 0 0] [lmap entry $pair_buffers { lindex $entry 0 }]]

# Each pair of NOR2s shares an inverter of the grant beside the registers
set forced_of [dict create]
set group 0
foreach members $groups entry $buffers {
  lassign $entry group_forced buffer
  if { $group % 2 == 0 } {
    set grant_high [gate inv $register_point [list $grant_low] b0_record_grant_[expr { $group / 2 }]]
  }
  set group_source [gate nor [centre $buffer] [list $count_low $grant_high] [$group_forced getName]_source]
  join_pin $buffer A $group_source
  foreach member $members {
    dict set forced_of $member $group_forced
  }
  incr group
}

set index 0
foreach mask $masks {
  lassign $mask name net input point
  set forced [dict get $forced_of $index]
  incr index
  set source [$input getNet]
  set masked [gate nor $point [list "" $forced] b0_${name}]
  set mask_gate [driver_of $masked]
  set source_driver [driver_of $source]
  if { $source_driver != "NULL" && [regexp {^INVx} [[$source_driver getMaster] getName]] } {
    set source_n [[lindex [lmap iterm [$source_driver getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }] 0] getNet]
    puts "  ~[$source getName] is [$source_n getName], the input of [$source_driver getName]"
  } else {
    set source_n [gate inv [centre $mask_gate] [list $source] b0_${name}_source_n]
  }
  join_pin $mask_gate A $source_n
  join_pin [$input getInst] [[$input getMTerm] getName] $masked
  puts "  [$net getName]: masked at [[$input getInst] getName]/[[$input getMTerm] getName]"
}

# Change (b): hint off
# A spare flop near the register block holds CONTROL bit 1, and another, about
# halfway to the write port, its register stage. Each keeps its clock leaf and
# its place in its scan chain; only its D input changes and its QN gains loads.
# The bit flop's QN is the bit's complement, which the next-state logic and
# the read-back take; the stage's QN is the complement that the hint gate takes.
set control_write [find_net u_register_block.control_write]
set enable_flop [find_flop u_register_block.cfg_enable]
set reset_low [[[find_flop u_reset_control.top_rst_n] findITerm QN] getNet]
set data_flop [find_flop {u_register_bridge.request_data[1]}]
set data_low [[$data_flop findITerm QN] getNet]

# The register's decode of CONTROL is the one input of the write strobe's AND
# that an AND of the address bits drives: the others are the write bit and the
# access, each through an inverter or a buffer.
set select_nets {}
foreach iterm [[driver_of $control_write] getITerms] {
  if { [$iterm isInputSignal] && [regexp {^AND} [[[driver_of [$iterm getNet]] getMaster] getName]] } {
    lappend select_nets [$iterm getNet]
  }
}
if { [llength $select_nets] != 1 } {
  utl::error FLW 947 "The CONTROL decode is not found at the write strobe ([llength $select_nets] candidates)."
}
set select_net [lindex $select_nets 0]

# The read value of bit 1 is the OR that the hold register's load mux takes
set hold_mux [driver_of [[[find_flop {u_register_block.read_hold[1]}] findITerm D] getNet]]
set read_value ""
foreach iterm [$hold_mux getITerms] {
  if { [$iterm isInputSignal] && [regexp {^OR} [[[driver_of [$iterm getNet]] getMaster] getName]] } {
    set read_value [$iterm getNet]
  }
}
if { $read_value == "" } {
  utl::error FLW 948 "The read value of CONTROL bit 1 is not found at the hold register."
}
puts "CONTROL decode [$select_net getName], read value [$read_value getName]"

puts "Hint off, register"
set flop [take_near flop [centre $enable_flop]]
set flop_point [centre $flop]
set bit_low [[$flop findITerm QN] getNet]
if { $bit_low == "NULL" } {
  set bit_low [new_net b0_hint_off_n]
  [$flop findITerm QN] connect $bit_low
}
mark_changed $bit_low
puts [format "  %-24s %s, %.1f um from its point" control_hint_off [$flop getName] \
  [distance [centre $enable_flop] $flop_point]]

set keep_clear [gate nor $flop_point [list $control_write $bit_low] b0_hint_off_keep]
# The top's registers take the reset from the stage's QN, through its buffer
# tree, with no inverter of it in A0, so a spare inverter beside the register
# makes the true level from the nearest branch of that tree.
set reset_branch [nearest_copy $reset_low $flop_point]
set reset_high [gate inv $flop_point [list $reset_branch] b0_hint_off_reset]
puts "  reset taken from [$reset_low getName] at [$reset_branch getName]"

# next = control_write & data | ~control_write & bit & reset. The strobe holds
# only out of reset, so one AOI22 gives the complement, and an inverter the D
# input.
set aoi [take_near aoi22 $flop_point]
set next_n [new_net b0_hint_off_next_n]
join_pin $aoi A1 $control_write
# The bit's true value in A0 comes from an INVxp33 beside the bridge register,
# 55 um west of the hint register's spares; hung on that wire, the AOI22 took
# it and its other load over the slew limit at SS (432 ps against 320 in
# release 1.1's call). A spare inverter beside the bridge register makes the
# value again and drives the long wire alone.
set data_high [gate inv [centre $data_flop] [list $data_low] b0_hint_off_data]
join_pin $aoi A2 $data_high
join_pin $aoi B1 $keep_clear
join_pin $aoi B2 $reset_high
$aoi setDoNotTouch 0
[$aoi findITerm Y] connect $next_n
$aoi setDoNotTouch 1
puts [format "  %-24s %s (AOI22), %.1f um from its point" b0_hint_off_next_n [$aoi getName] \
  [distance $flop_point [centre $aoi]]]
set next [gate inv $flop_point [list $next_n] b0_hint_off_next]
join_pin $flop D $next

# Read-back: read value | select & bit, as NAND(~read value, NAND(select, bit))
puts "Hint off, read-back"
set hold_point [centre $hold_mux]
set bit_high [gate inv $flop_point [list $bit_low] b0_hint_off]
set term_n [gate nand $hold_point [list $select_net $bit_high] b0_hint_off_read_n]
set value_n [gate inv $hold_point [list $read_value] b0_read_value_n]
set read_value_b0 [gate nand $hold_point [list $value_n $term_n] b0_read_value]
set value_inv [driver_of $value_n]
move_loads $read_value $read_value_b0 [list $value_inv]

# The hint at the port register: hint & ~bit, the bit taken from the stage
# below
puts "Hint off, port"
set hint_net [find_net u_write_arbiter.wrreq_hint_next]
set hint_point [centre [driver_of $hint_net]]
set hint_n [gate nand $hint_point [list $hint_net ""] b0_hint_n]
set hint_b0 [gate inv $hint_point [list $hint_n] b0_hint]
move_loads $hint_net $hint_b0 [list [driver_of $hint_n]]

# The bit reaches the port, about 370 um from the register block, through
# one register stage (control_hint_off_stage of the B0 RTL), the spare flop
# nearest the midway point. On each side of it, a chain of spare inverters
# carries the bit: each drives at most repeater_reach um (Manhattan) of wire to
# the next and comes nearer to the chain's end by at least repeater_progress
# um. A flop's output is weak, so a chain that starts on one takes its first
# inverter beside it. x1 inverters over the whole distance took 930 ps at SS,
# more than the cycle.
set repeater_reach 60
set repeater_progress 15

proc take_toward { point target closing } {
  set best ""
  set best_cost 0
  set best_index -1
  set index 0
  set left [distance $point $target]
  foreach entry $::free_gates {
    lassign $entry kind inst
    if { [dict exists [dict get $::serving inv] $kind] } {
      set here [centre $inst]
      set remaining [distance $here $target]
      if { [distance $point $here] <= $::repeater_reach
           && ($closing || $remaining <= $left - $::repeater_progress) } {
        set cost [expr { $remaining + [dict get $::serving inv $kind] }]
        if { $best == "" || $cost < $best_cost } {
          set best $inst
          set best_cost $cost
          set best_index $index
        }
      }
    }
    incr index
  }
  if { $best == "" } {
    utl::error FLW 950 "No free spare inverter within $::repeater_reach um on the way to [format {%.1f %.1f} \
      [expr { [lindex $target 0] / 1000.0 }] [expr { [lindex $target 1] / 1000.0 }]]."
  }
  set ::free_gates [lreplace $::free_gates $best_index $best_index]
  return $best
}

# The net carried from a point to a target by a chain of spare inverters, with
# an even number of them, so that it keeps its polarity; first_beside takes the
# first inverter nearest the start
proc carry { net from target name first_beside } {
  set point $from
  set carried $net
  set stages 0
  while { $stages == 0 && $first_beside || [distance $point $target] > $::repeater_reach || $stages % 2 == 1 } {
    if { $stages == 0 && $first_beside } {
      set inst [take_near inv $point]
    } else {
      set inst [take_toward $point $target [expr { [distance $point $target] <= $::repeater_reach }]]
    }
    incr stages
    set output [new_net ${name}_$stages]
    join_pin $inst [lindex [input_pins $inst] 0] $carried
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    [lindex [lmap iterm [$inst getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }] 0] connect $output
    $inst setDoNotTouch $held
    puts [format "  %-24s %s (%s), %.1f um from the last, %.1f um to go" [$output getName] [$inst getName] \
      [[$inst getMaster] getName] [distance $point [centre $inst]] [distance [centre $inst] $target]]
    set point [centre $inst]
    set carried $output
  }
  puts "  [$net getName] carried through $stages spare inverters"
  return $carried
}

set hint_gate [driver_of $hint_n]
set target [centre $hint_gate]
set midway [list [expr { ([lindex $flop_point 0] + [lindex $target 0]) / 2 }] \
  [expr { ([lindex $flop_point 1] + [lindex $target 1]) / 2 }]]
set stage [take_near flop $midway]
set stage_point [centre $stage]
puts [format "  %-24s %s, %.1f um from its point" control_hint_off_stage [$stage getName] \
  [distance $midway $stage_point]]

# To the stage's D input, the bit itself, from the read-back's inverter. That
# inverter also drives the read-back's wire to the hold register, so the chain
# takes its first inverter beside it: hung on that wire, the chain's first
# 52 um hop took 163 ps at SS and the stage missed setup by 5.2 ps.
set to_stage [carry $bit_high [centre [driver_of $bit_high]] $stage_point b0_hint_off_a 1]
join_pin $stage D $to_stage

# From the stage's QN, the bit's complement, to the hint gate
set stage_low [[$stage findITerm QN] getNet]
if { $stage_low == "NULL" } {
  set stage_low [new_net b0_hint_off_stage_n]
  [$stage findITerm QN] connect $stage_low
}
mark_changed $stage_low
set to_gate [carry $stage_low $stage_point $target b0_hint_off_b 1]
join_pin $hint_gate [lindex [input_pins $hint_gate] 1] $to_gate

# Routing
# The changed nets lose their wires, tie nets included, and are routed again
# between the A0 wires.
foreach net $changed_nets {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "B0 respin: [llength $changed_nets] nets routed again"
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_b0_drc.rpt -verbose 1
if { ![design_is_routed] } {
  utl::error FLW 945 "The respin left nets unrouted."
}
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESPIN_SOURCE).sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESPIN_SOURCE).sdc $::env(RESULTS_DIR)/6_final.sdc
