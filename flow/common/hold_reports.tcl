# Paths that a sign-off run reports, by mode and corner
#
# Sourced by flow/common/eco_repair.tcl and flow/top/eco_capture_plan.tcl.
# Reads SIGNOFF_DIR/timing/MODE/CORNER/REPORT (hold.rpt or setup.rpt) and
# returns one item a path: {mode corner slack_ps endpoint data_pins masters
# report delays_ps}, where data_pins and masters are the pins of the data
# path from the launch to the endpoint and their cells' masters, and
# delays_ps each pin's delay (sign-off's reports are in ns). A path without
# a slack, an endpoint or a delay stops the caller with an error. The modes
# in left_out are skipped; give none to read func as well.
proc signoff_report_paths {signoff_dir report_name left_out} {
  set reports [lsort [glob -nocomplain $signoff_dir/timing/*/*/$report_name]]
  if {![llength $reports]} {
    error "No $report_name reports in $signoff_dir/timing."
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
      set delays {}
      foreach line [split $path \n] {
        if {[string match "*data arrival time*" $line]} break
        if {[string match "*input external delay*" $line] || [regexp {/CLK \(} $line]} {
          set data_pins {}
          set masters {}
          set delays {}
          continue
        }
        if {[regexp {\s[\^v] (\S+) \((\S+)\)} $line -> pin master]} {
          if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v] } $line -> delay]} {
            error "A pin line in $report has no delay: '$line'"
          }
          lappend data_pins $pin
          lappend masters $master
          lappend delays [expr {$delay * 1e3}]
        }
      }
      if {![llength $data_pins]} {
        error "A path in $report has no endpoint pin."
      }
      lappend found [list $mode $corner [expr {$slack * 1e3}] [lindex $data_pins end] $data_pins $masters $report $delays]
    }
  }
  return $found
}

# The hold paths of the modes other than those in left_out
proc other_mode_hold_paths {signoff_dir {left_out func}} {
  return [signoff_report_paths $signoff_dir hold.rpt $left_out]
}
