#!/usr/bin/env tclsh
# Clock-to-output of a partition's fast timing view against its slow one

if { [llength $argv] < 2 } {
  puts stderr "usage: check_views.tcl SLOW.lib FAST.lib \[PIN\]"
  exit 2
}
lassign $argv slow_file fast_file shown_pin

# The partitions' fast views come out near 0.55 of the slow clock-to-output, and
# a fast view made with the slow corner loaded repeats the slow figures
set ratio_limit 0.8

# Smallest clock-to-output (first table entry, worst of rise and fall and of
# the arcs) of every output pin
proc clock_to_output { file_name } {
  set delays [dict create]
  set source [open $file_name]
  set pin ""
  set clocked 0
  set table ""
  while { [gets $source line] >= 0 } {
    if { [regexp {^\s*pin\("?([^")]+)"?\)} $line -> name] } {
      set pin $name
      set clocked 0
    } elseif { [regexp {^\s*timing\(\)} $line] } {
      set clocked 0
    } elseif { [regexp {timing_type\s*:\s*rising_edge} $line] } {
      set clocked 1
    } elseif { [regexp {^\s*(cell_rise|cell_fall)\(} $line] } {
      set table $clocked
    } elseif { $table == 1 && [regexp {values\("\s*([-0-9.eE+]+)} $line -> value] } {
      if { ![dict exists $delays $pin] || $value > [dict get $delays $pin] } {
        dict set delays $pin $value
      }
      set table ""
    }
  }
  close $source
  return $delays
}

set slow [clock_to_output $slow_file]
set fast [clock_to_output $fast_file]
if { [dict size $slow] == 0 || [dict size $fast] == 0 } {
  puts "FAIL no clock-to-output arcs in [expr { [dict size $slow] == 0 ? $slow_file : $fast_file }]"
  exit 1
}

set failed 0
dict for {pin slow_delay} $slow {
  if { ![dict exists $fast $pin] } {
    puts "FAIL $pin has no clock-to-output arc in the fast view"
    incr failed
    continue
  }
  set fast_delay [dict get $fast $pin]
  if { $fast_delay >= $ratio_limit * $slow_delay } {
    if { $failed < 10 } {
      puts [format "FAIL %s: %.1f ps fast against %.1f ps slow" $pin $fast_delay $slow_delay]
    }
    incr failed
  }
}

if { $shown_pin == "" || ![dict exists $slow $shown_pin] } {
  set shown_pin [lindex [lsort [dict keys $slow]] 0]
}
puts [format "%s: clock to output %.1f ps slow, %.1f ps fast" $shown_pin \
  [dict get $slow $shown_pin] [dict get $fast $shown_pin]]
if { $failed > 0 } {
  puts "FAIL $failed of [dict size $slow] outputs are not faster by [expr { 1.0 / $ratio_limit }] times in the fast view"
  exit 1
}
puts "ok   [dict size $slow] outputs, every fast clock-to-output under $ratio_limit of the slow one"
