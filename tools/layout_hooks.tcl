# Layout steps that need laypnr's own commands, options or messages. The
# stage scripts in flow/ call these procs and keep to OpenROAD's commands.

# Clock trees with a bound on skew (-max_skew is laypnr's); without it the
# tree builder spends skew on setup.
proc build_clock_trees {skew args} {
  clock_tree_synthesis {*}$args -max_skew $skew
}

# Slew, load and fanout repair that also buffers nets under case analysis,
# which laypnr otherwise leaves with all their loads (RSZ-9702).
proc repair_design_with_case_nets {} {
  repair_design -case_ports
}

# A hold margin on the paths into the given pins alone (set_path_margin).
proc add_hold_margin {pins margin} {
  set_path_margin -hold -to $pins $margin
}

# Layers that the routers and repairs keep the given nets on.
proc keep_nets_on_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Global route that may end over the adjusted capacity, with the count of
# gcell edges over it and of those short of real tracks. laypnr prints
# GRT-9010 only when the route ends over the capacity, and GRT-9038 for each
# round, so the round's count stands only with GRT-9010; the final congestion
# table must be read in every case, or the route counts as unread. Further
# options go to global_route: with -end_incremental the table counts the
# rerouted nets against the tracks that the kept wires leave free.
proc global_route_overflow {report args} {
  utl::teeStringBegin
  global_route -allow_congestion -congestion_report_file $report -verbose {*}$args
  set messages [utl::teeStringEnd]
  set over 0
  set short 0
  set total ""
  set ended_over 0
  foreach line [split $messages "\n"] {
    regexp {GRT-9038\] Overflow: [0-9]+ tracks on ([0-9]+) gcell edges, ([0-9]+) edges short} $line -> over short
    if {[regexp {GRT-9010\] ([0-9]+) gcell edges exceed} $line -> edges]} {
      set ended_over $edges
    }
    regexp {^Total +[0-9]+ +[0-9]+ +[0-9.]+% +[0-9]+ / +[0-9]+ / +([0-9]+)} $line -> total
  }
  if {$total == ""} {
    utl::error FLW 709 "global route: no final congestion table in the router's report"
  }
  if {$ended_over > 0} {
    return [list $ended_over $short]
  }
  if {$total > 0} {
    return [list [expr {max($over, 1)}] $short]
  }
  return [list 0 0]
}

# Repair of setup, hold and limits on extracted parasitics, with routing and
# extraction again after each round (repair_routed_timing).
proc repair_on_extraction {setup_margin hold_margin rules route_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -route_args $route_args
}

# Rings of wire that the router can leave on a net are opened (finish_route);
# returns the markers and rings left.
proc open_wire_rings {} {
  return [finish_route]
}

# Opens, dead ends and rings by metal alone (check_wiring).
proc wiring_faults {} {
  return [check_wiring]
}

# Buffers at the ports stay through every later repair, and ports get ties of
# their own (set_opt_config -keep_port_buffers).
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# Nets ahead of set or reset pins that the crosstalk estimate flags, each with
# the share of the supply that switching neighbours could move it (RSZ-9971).
# repair_design names only the worst such net, so within a trial that net's
# driver is made larger and the repair runs again until no net is named, and
# the trial is then taken back. The estimate needs the extraction's couplings
# (extract_parasitics -for_timing -pairs). Where the larger driver does not
# clear a net, the list ends there and FLW-0719 says so.
proc noise_flagged_nets {} {
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster sg13g2_buf_16]
  set flagged [dict create]
  begin_trial
  while {1} {
    utl::redirectStringBegin
    repair_design
    set text [utl::redirectStringEnd]
    if {![regexp {RSZ-9971\] Switching neighbours could flip [0-9]+ net\(s\) ahead of set or reset pins: (\S+) may move by ([0-9.]+) of the supply} \
          $text -> name share]} {
      break
    }
    set net [$block findNet $name]
    if {[dict exists $flagged $name] || $net == "NULL" || [$net getFirstOutput] == "NULL"} {
      utl::warn FLW 719 "the crosstalk estimate still names $name with a larger driver, so the list of flagged nets is cut short"
      break
    }
    dict set flagged $name $share
    set driver [[$net getFirstOutput] getInst]
    $driver setDoNotTouch 0
    $driver swapMaster $strong
    $driver setDoNotTouch 1
  }
  end_trial -undo
  return $flagged
}

# Coupled and total capacitance of a net in fF, from an extraction with
# -pairs (report_net_couplings)
proc net_coupling {name} {
  with_output_to_variable text {report_net_couplings [get_nets [string map {[ \\[ ] \\]} $name]]}
  if {![regexp {Net \S+: ([0-9.]+) fF, coupled ([0-9.]+)} $text -> total coupled]} {
    utl::error FLW 721 "no couplings of $name in the extraction"
  }
  return [list $coupled $total]
}
