# Drivers of nets, for the routed ECO's threshold swaps
#
# Sourced by flow/common/eco_repair.tcl (its rounds of threshold swaps),
# flow/top/eco_clock_trim.tcl, flow/top/eco_lanes.tcl and
# flow/top/eco_mode_session.tcl.

# The instance that drives the net of a pin (an STA pin), or nothing
proc clock_driver {pin} {
  set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# The buffer that drives the net of an instance pin (a database iterm), if
# that pin is the net's only load; else nothing
proc sole_buffer {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver ""
  set sinks 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    } else {
      incr sinks
    }
  }
  if {$driver eq "" || $sinks != 1 || ![string match BUF* [[$driver getMaster] getName]]} {
    return ""
  }
  return $driver
}
