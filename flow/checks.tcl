# Checks that stop a stage

proc check_constraints {} {
  # In function test_mode holds the spare flip-flops' gate shut, so their
  # clock pins take no clock and the scan links into and out of them are
  # untimed in this mode. The test modes time them, so only these pins are
  # let through.
  utl::redirectStringBegin
  set clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
               -generated_clocks -no_output_delay]
  set findings [utl::redirectStringEnd]
  if {!$clean} {
    set listed 0
    set spare 0
    foreach line [split $findings "\n"] {
      if {[regexp {^Warning: There (are|is) ([0-9]+) } $line -> verb count]} {
        incr listed $count
      } elseif {[regexp {^\s+(\S+)/([^/\s]+)$} $line -> name pin] && [spare_flop_pin $name $pin]} {
        incr spare
      }
    }
    if {$listed == 0 || $spare < $listed} {
      puts $findings
      utl::error FLW 201 "check_setup found unconstrained or unclocked paths in $::env(SDC)"
    }
    utl::info FLW 204 "$spare clock and scan data pins at the spare flip-flops are untimed in this mode"
  }

  # An input without a delay, such as an asynchronous reset, must still be
  # bounded by a set_max_delay from it.
  utl::redirectStringBegin
  check_setup -verbose -no_input_delay
  set missing [utl::redirectStringEnd]
  foreach line [split $missing "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> port]} {
      if {[llength [find_timing_paths -from [get_ports $port] -path_delay max]] == 0} {
        utl::error FLW 202 "input $port has neither an input delay nor a bound in $::env(SDC)"
      }
      utl::info FLW 203 "input $port is bounded by an exception"
    }
  }
}

# A pin of a spare flip-flop, or the scan data pin that a spare flip-flop drives
proc spare_flop_pin {name pin} {
  set block [ord::get_db_block]
  set inst [$block findInst [string map {\\ {}} $name]]
  if {$inst == "NULL"} {
    return 0
  }
  if {[string match spare_* [$inst getName]]} {
    return 1
  }
  set iterm [$inst findITerm $pin]
  if {$pin ne "SCD" || $iterm == "NULL"} {
    return 0
  }
  # back through the buffers that repair put on the scan link
  while {[$iterm getNet] != "NULL" && [set driver [[$iterm getNet] getFirstOutput]] != "NULL"} {
    set cell [$driver getInst]
    if {[string match spare_* [$cell getName]]} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$cell getMaster] getName]]} {
      return 0
    }
    set iterm [$cell findITerm A]
    if {$iterm == "NULL"} {
      return 0
    }
  }
  return 0
}

# Macros inside the core, on the manufacturing grid, apart, fixed in place
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set llx [$box xMin]
    set lly [$box yMin]
    set urx [$box xMax]
    set ury [$box yMax]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::error FLW 211 "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {$llx < [$core xMin] || $lly < [$core yMin] || $urx > [$core xMax] || $ury > [$core yMax]} {
      utl::error FLW 212 "macro $name lies outside the core"
    }
    if {$llx % $grid || $lly % $grid} {
      utl::error FLW 213 "macro $name is off the manufacturing grid"
    }
    foreach {other olx oly oux ouy} $boxes {
      if {$llx < $oux && $olx < $urx && $lly < $ouy && $oly < $ury} {
        utl::error FLW 214 "macros $name and $other overlap"
      }
    }
    lappend boxes $name $llx $lly $urx $ury
  }
  if {[llength $boxes] == 0} {
    utl::error FLW 215 "no macro found"
  }
}

# Every supply pin on a supply net, and each supply net one connected grid
proc check_supplies {args} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
        utl::error FLW 221 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName] {*}$args
    }
  }
}

# No gcell edge over the adjusted capacity at the end of a global route.
# Further options go to the route, such as -end_incremental in the ECO.
proc check_global_route {report stage args} {
  lassign [global_route_overflow $report {*}$args] over short
  utl::info FLW 701 "global route, $stage: $over gcell edges over the adjusted capacity, $short short of tracks"
  if {$over > 0 || $short > 0} {
    utl::error FLW 702 "global route, $stage, overflows on $over gcell edges, see $report"
  }
}
