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
