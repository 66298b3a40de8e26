# laypnr routing settings of the top, sourced before each global route
#
# The strip's middle, where the write port's two merge chains meet, has no
# horizontal track to spare across its whole height. A clock net routed after
# the signals there went over u_engine1 on M7 and back along the north margin,
# 459 um for a span of 113 um, and its 413 ps slew at SS could not be repaired
# without moving the tree's latency. Every net of the tree that feeds only
# tree buffers is routed first, within a fifth over its span.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set clock_pins 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$master isSequential] || [$master isBlock] } {
      incr clock_pins
    }
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      lappend xs $x
      lappend ys $y
    }
  }
  if { $clock_pins > 0 || [llength $xs] < 2 } {
    continue
  }
  set span [expr { double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu }]
  set_net_routing -max_length [expr { 1.2 * $span + 15.0 }] [get_nets [$net getName]]
  incr trunk_nets
}
puts "Clock trunk nets routed first, within a fifth over their span: $trunk_nets"
