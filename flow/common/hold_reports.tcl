# Hold paths that a sign-off run reports in its modes other than func
#
# Sourced by flow/common/eco_repair.tcl and flow/top/eco_capture_plan.tcl.
# Reads SIGNOFF_DIR/timing/MODE/CORNER/hold.rpt and returns one item a
# path: {mode corner slack_ps endpoint data_pins masters report}, where
# data_pins and masters are the pins of the data path from the launch to
# the endpoint and their cells' masters (sign-off's reports are in ns). A
# path without a slack or an endpoint stops the caller with an error. The
# modes in left_out are skipped; give none to read func as well.
proc other_mode_hold_paths {signoff_dir {left_out func}} {
  set reports [lsort [glob -nocomplain $signoff_dir/timing/*/*/hold.rpt]]
  if {![llength $reports]} {
    error "No hold reports in $signoff_dir/timing."
  }
  set found {}
  foreach report $reports {
    set corner [file tail [file dirname $report]]
    set mode [file tail [file dirname [file dirname $report]]]
    if {$mode in $left_out} continue
    set channel [open $report]
    set text [read $channel]
    close $channel
    foreach path [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end] {
      if {![regexp {(-?[0-9.]+)\s+slack \((VIOLATED|MET)\)} $path -> slack]} {
        error "A path in $report has no slack."
      }
      set data_pins {}
      set masters {}
      foreach line [split $path \n] {
        if {[string match "*data arrival time*" $line]} break
        if {[string match "*input external delay*" $line] || [regexp {/CLK \(} $line]} {
          set data_pins {}
          set masters {}
          continue
        }
        if {[regexp {\s[\^v] (\S+) \((\S+)\)} $line -> pin master]} {
          lappend data_pins $pin
          lappend masters $master
        }
      }
      if {![llength $data_pins]} {
        error "A path in $report has no endpoint pin."
      }
      lappend found [list $mode $corner [expr {$slack * 1e3}] [lindex $data_pins end] $data_pins $masters $report]
    }
  }
  return $found
}
