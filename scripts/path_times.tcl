# Worst data arrival or required time of one clock at a pin
#
# Sourced by the flat timing's budget check (budgets.tcl) and by the top's
# lane budgets (flow/top/slice_budgets.tcl). Walks the timing paths stored
# at the pin's vertex, both edges, on one side (max or min). Clock-network
# tags are skipped, so only data paths count. With a scene, only paths of
# that scene count (a session with several corners loaded). Returns the
# worst time in seconds, or "" where the clock times no data path there,
# and the other clocks whose data reaches the pin.
namespace eval ::path_times {
  proc worst {pin side kind clock {scene ""}} {
    set best ""
    set others {}
    set vertex [lindex [$pin vertices] end]
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {\(clock (?:prop|ideal)\)} [$path tag]]} continue
        if {![regexp {^\S+ (\S+) \S+ (\S+) [v^]} [$path tag] -> corner path_clock]} continue
        if {$scene ne "" && $corner ne $scene} continue
        if {$path_clock ne $clock} {
          if {$path_clock ni $others} {
            lappend others $path_clock
          }
          continue
        }
        set time [expr {$kind eq "arrival" ? [$path arrival] : [$path required]}]
        if {abs($time) > 1e-3} continue
        set worse [expr {($kind eq "arrival") == ($side eq "max")}]
        if {$best eq "" || ($worse ? $time > $best : $time < $best)} {
          set best $time
        }
      }
      $paths finish
    }
    return [list $best $others]
  }
}
