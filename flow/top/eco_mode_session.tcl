# One timing session of a mode and corner as a sign-off run reads it, with
# threshold swaps applied
#
# Run by eco_capture_plan.tcl in openroad, one corner a session. It takes
# the Liberty files, database, parasitics, constraints and variables that
# the sign-off run of the database wrote for that mode and corner (the
# head of its timing/MODE/CORNER/sta.tcl, up to the script's body), swaps
# the masters that CVF_PLAN_SWAPS lists before the constraints are read,
# so that the constraints' helper takes its port reference on the swapped
# clocks as sign-off would, and prints:
#   SLACK min|max <ps> <endpoint>    the worst path to each CVF_PLAN_ENDPOINTS pin
#   WORST min|max <ps>               the design's worst slack
#   CAPTURE <instance> <master>      the endpoint's register, then the
#                                    buffers that clock it (clock gates
#                                    passed through), nearest first
# and, where CVF_PLAN_SETUP_BELOW (ps) is set, for the worst max path of
# each endpoint under it (up to 200 endpoints):
#   SETUP_END <ps> <endpoint>        its slack
#   SETUP_CELL <endpoint> <instance> <master> <ps>
#                                    each combinational cell of its data
#                                    path and the delay to its output
# An endpoint is a pin or, for an output, the port's name.
# It judges nothing: the swaps go into the routed ECO, and the sign-off
# run of its database judges them.
set dir $::env(CVF_PLAN_SESSION)
if {![file exists $dir/sta.tcl]} {
  puts stderr "No sign-off session $dir/sta.tcl"
  exit 1
}
set channel [open $dir/sta.tcl]
set head {}
set found 0
foreach line [split [read $channel] \n] {
  if {[string first "if \{\[catch" $line] == 0} {
    set found 1
    break
  }
  lappend head $line
}
close $channel
if {!$found} {
  puts stderr "No script body in $dir/sta.tcl"
  exit 1
}
eval [join $head \n]
foreach name {libs odb spef sdc vars helper} {
  if {![info exists ::so::$name]} {
    puts stderr "No $name in the head of $dir/sta.tcl"
    exit 1
  }
}
suppress_message STA 1212
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
set block [ord::get_db_block]
set db [ord::get_db]
if {$::env(CVF_PLAN_SWAPS) ne ""} {
  set channel [open $::env(CVF_PLAN_SWAPS)]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    lassign $line name master
    set inst [$block findInst $name]
    set cell [$db findMaster $master]
    if {$inst eq "NULL" || $cell eq "NULL"} {
      puts stderr "No instance $name or master $master"
      exit 1
    }
    $inst swapMaster $cell
  }
  close $channel
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
source $::so::helper
set ::clock_tree_built 1
foreach {name value} $::so::vars {
  set ::env($name) $value
}
foreach file $::so::sdc {
  read_sdc $file
}
foreach side {min max} {
  puts [format "WORST %s %.3f" $side [expr {[sta::worst_slack_cmd $side] * 1e12}]]
}
# The liberty files' time unit is the picosecond
if {[info exists ::env(CVF_PLAN_SETUP_BELOW)] && $::env(CVF_PLAN_SETUP_BELOW) ne ""} {
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $::env(CVF_PLAN_SETUP_BELOW) -sort_by_slack] {
    set end_pin [get_property $path endpoint]
    set end_name [get_full_name $end_pin]
    puts [format "SETUP_END %.3f %s" [get_property $path slack] $end_name]
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {![regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} {
          puts [format "SETUP_CELL %s %s %s %.3f" $end_name [get_full_name $cell] $master [expr {$arrival - $previous}]]
        }
      }
      set previous $arrival
    }
  }
}
source [file join [file dirname [info script]] .. common net_drivers.tcl]
foreach name [split $::env(CVF_PLAN_ENDPOINTS) " "] {
  if {$name eq ""} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    puts stderr "No pin or port $name"
    exit 1
  }
  foreach side {min max} {
    set path [lindex [find_timing_paths -to $pin -path_delay $side] 0]
    puts [format "SLACK %s %s %s" $side [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}] $name]
  }
  if {[string first / $name] < 0} continue
  set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  puts "CAPTURE [$register getName] [[$register getMaster] getName]"
  set clock_pin [get_pins -quiet "[$register getName]/CLK"]
  set buffer [expr {$clock_pin eq "" ? "" : [clock_driver $clock_pin]}]
  for {set step 0} {$buffer ne "" && $step < 8} {incr step} {
    set master [[$buffer getMaster] getName]
    if {[string match ICG* $master]} {
      set buffer [clock_driver [get_pins "[$buffer getName]/CLK"]]
      continue
    }
    if {![string match BUF* $master]} break
    puts "CAPTURE [$buffer getName] $master"
    set buffer [clock_driver [get_pins "[$buffer getName]/A"]]
  }
}
