# Timing ECO: the base's routed database under the ECO revision's limits
set ::clock_tree_built 1
source flow/corners.tcl
source flow/checks.tcl
check_placement -verbose
check_supplies

set eco [file dirname $::env(STAGE_OUT)]
set reports $eco/reports
set final $::env(FINAL)
file mkdir $reports $final

# Constraints as read, before the flow's own hold margins join them
foreach mode $modes {
  write_sdc -mode $mode $final/$::env(DESIGN)_$mode.sdc
}

# Parasitics
# One extraction with the kit's rules, read 12% higher at the slow corner and
# 12% lower at the fast one, as sign-off reads it
set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X

source flow/extracted.tcl

# Parasitics for a repair
# The global routes give the source from which the repairs estimate the nets
# that they change. Every other net keeps its extracted parasitics.
proc start_repair {} {
  global_route -start_incremental
  estimate_parasitics -global_routing
  foreach corner {slow fast} {
    foreach mode $::modes {
      read_spef -corner ${mode}_$corner ${::extracted}_$corner.spef
    }
  }
}

# Slew, capacitance and fanout violations of each scene, and their total
proc limit_violations {stage} {
  set total 0
  foreach scene [get_scenes] {
    set name [get_name $scene]
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $name}
    set count [regexp -all {VIOLATED} $text]
    with_output_to_variable text {report_check_types -max_slew -max_count 1 -scenes $name -digits 3}
    lassign {none 0 0 0} pin limit slew slack
    regexp {\n(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $text -> pin limit slew slack
    utl::info FLW 902 [format "%s %-12s %d pins over a limit, worst slew %.3f ns (limit %.3f) at %s" \
      $stage $name $count $slew $limit $pin]
    incr total $count
  }
  return $total
}

# Timing of the base under the ECO limits
read_extraction $eco/base
report_scenes base
limit_violations base
write_setup_endpoints $reports/setup_base.tsv

# What stays as it is
# Clock networks, from each clock port through buffers, inverters and clock
# gates to the register and SRAM clock pins, keep every cell and wire.
# Registers keep their size, so that no clock pin and no clock wire moves,
# and nets that join only scan data pins keep the chains as stitched.
set clock_nets {}
set clock_cells {}
set seen [dict create]
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm != "NULL" && [$bterm getNet] != "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  lappend clock_nets $net
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set gated [$inst findITerm GCLK]
    if {[$master isSequential] && ($gated == "NULL" || [[$iterm getMTerm] getName] != "CLK")} {
      continue
    }
    lappend clock_cells $inst
    $inst setDoNotTouch 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
set clock_nets [lsort -unique $clock_nets]
set clock_cells [lsort -unique $clock_cells]
utl::info FLW 904 "clock networks: [llength $clock_cells] cells and [llength $clock_nets] nets kept"

set registers 0
set scan_nets 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 1
    incr registers
  }
}
foreach net [$block getNets] {
  set scan_loads 0
  set other_loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin == "SCD" || ($pin == "D" && [string match scan_lockup_* [[$iterm getInst] getName]])} {
      incr scan_loads
    } else {
      incr other_loads
    }
  }
  set port_names [lmap bterm [$net getBTerms] {$bterm getName}]
  if {($scan_loads > 0 && $other_loads == 0) || [lsearch -regexp $port_names {^scan_(in|out)}] >= 0} {
    $net setDoNotTouch 1
    incr scan_nets
  }
}
utl::info FLW 905 "$registers registers keep their size, $scan_nets scan nets kept"

# Spare cells left for a later fix in metal
# A spare whose inputs, but for its clock, reset, scan and gate pins, all sit
# on tie cells keeps its size, place and ties. The base marks them so at
# placement, and a database read back from DEF, as the metal fix's is, has
# lost the marks.
set free_spares 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set free 1
  set ties {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK GATE RESET_B SCD SCE}} {
      continue
    }
    set net [$iterm getNet]
    set driver [expr {$net == "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver == "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      set free 0
    }
    lappend ties $net
  }
  if {!$free} {
    continue
  }
  $inst setDoNotTouch 1
  foreach net $ties {
    $net setDoNotTouch 1
  }
  incr free_spares
}
utl::info FLW 917 "$free_spares spare cells kept as they are, with their ties"

# Standard cells of the base, by name: master, place and orientation
set base_cells [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller] && ![[$inst getMaster] isBlock]} {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}

# Standard cells added, resized, moved and removed since the base, fill aside
proc changes {} {
  set found [dict create added {} resized {} moved {} removed {}]
  set present [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock]} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $::base_cells $name]} {
      dict lappend found added $inst
      continue
    }
    lassign [dict get $::base_cells $name] base_master x y orient
    if {[$master getName] != $base_master} {
      dict lappend found resized $inst
    } elseif {[list {*}[$inst getLocation] [$inst getOrient]] != [list $x $y $orient]} {
      dict lappend found moved $inst
    }
  }
  foreach name [dict keys $::base_cells] {
    if {![dict exists $present $name]} {
      dict lappend found removed $name
    }
  }
  return $found
}

# Legalization and routing of what a round changed
# Unchanged cells are locked while the placer legalizes, so that only new
# and resized cells move. Every net on a changed cell, and every net given,
# loses its wires and is routed again. No such net may belong to a clock
# network.
proc route_changes {round {rerouted {}}} {
  set block [ord::get_db_block]
  set found [changes]
  set touched [concat [dict get $found added] [dict get $found resized] [dict get $found moved]]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] == "PLACED" && [lsearch -exact $touched $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set found [changes]
  set nets $rerouted
  foreach kind {added resized moved} {
    foreach inst [dict get $found $kind] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend nets $net
        }
      }
    }
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    if {[lsearch -exact $::clock_nets $net] >= 0} {
      utl::error FLW 906 "round $round changed clock net [$net getName]"
    }
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 907 "round $round: [llength $nets] nets routed again"
  check_global_route $::reports/eco_congestion_$round.rpt "ECO round $round" -end_incremental

  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $::reports/eco_drc_$round.rpt -verbose 1
  utl::info FLW 908 "round $round, detailed route: [detailed_route_num_drvs] violations"
  open_wire_rings
}

# Nets with a pin whose slew is over the given share of its limit, in any scene,
# as the timer names them
proc slow_nets {share} {
  set nets {}
  foreach scene [get_scenes] {
    with_output_to_variable text {report_check_types -max_slew -max_count 1000 -scenes [get_name $scene] -digits 4}
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $line -> pin limit slew] && $slew > $share * $limit} {
        lappend nets [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $pin]]]
      }
    }
  }
  return [lsort -unique $nets]
}

# Complete global route
# The repair rounds route their changes incrementally, over the global routes
# of every other net, so a database without them gets the guides of the one
# that it started from (flow/eco_guides.tcl).
source flow/eco_guides.tcl
complete_guides $eco

# Routing settings of the base
set_global_routing_layer_adjustment Metal1 0.3
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# The global routes as read, before any repair, within the capacity
global_route -start_incremental
check_global_route $reports/eco_congestion_start.rpt "every net, before the repair" -end_incremental

# Repair rounds
# Each round repairs what the extracted timing of the last one shows, with
# sizing and buffers alone: no pin swaps, no cloned gates, no rebuilt logic
# and no buffers taken out.
#
# Most nets over the slew limit run from the north side of a bank row to the
# south side of the next, and the router led them round the macros at four
# times their span. Kept on Metal4 and Metal5 they pass the 30 um gap between
# the macros and end far below the limit, so every net within 10% of a limit
# is first routed again there. A buffer on such a net would land in the gap
# and take the same detour.
#
# Limits are then repaired with 10% in hand, since the nets that a repair
# makes are estimated from global routes until they are extracted. Hold is
# repaired to the SRAM margin only: at a margin of 0 or more the repair also
# pads ends that meet hold narrowly, and the ECO's 60 ps of uncertainty
# already is the margin. Setup is repaired below the margin of 0.83 ns that
# the specification keeps for the driver slowing, with 50 ps in hand.
set setup_margin 0.83
remove_fillers
set_sram_hold_margin
set promoted {}
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
  start_repair
  set rerouted {}
  set upper {}
  foreach net [slow_nets 0.9] {
    set db_net [sta::sta_to_db_net $net]
    if {[lsearch -exact $promoted $db_net] < 0 && ![$db_net isDoNotTouch]} {
      lappend rerouted $db_net
      lappend upper $net
    }
  }
  if {[llength $rerouted] > 0} {
    keep_nets_on_layers $upper Metal4-Metal5
    set promoted [concat $promoted $rerouted]
    utl::info FLW 915 "round $round: [llength $rerouted] nets near a limit kept on Metal4 and Metal5"
  } else {
    repair_design -slew_margin 10 -cap_margin 10
  }
  set setup_short 0
  foreach mode $modes {
    if {[worst_slack -max -scene ${mode}_slow] < $setup_margin} {
      set setup_short 1
    }
  }
  if {$setup_short} {
    repair_timing -setup -setup_margin [expr {$setup_margin + 0.05}] -skip_pin_swap -skip_gate_cloning \
      -skip_buffer_removal
  }
  repair_timing -hold -hold_margin -0.0001 -skip_pin_swap -skip_gate_cloning
  route_changes $round $rerouted

  set antennas [check_antennas -report_file $reports/eco_antenna_$round.rpt]
  utl::info FLW 909 "round $round, antenna check: $antennas violations"
  if {$antennas > 0} {
    global_route -start_incremental
    repair_antennas sg13g2_antennanp -ratio_margin 10
    route_changes $round
    set antennas [check_antennas -report_file $reports/eco_antenna_$round.rpt]
    utl::info FLW 909 "round $round, antenna check after diodes: $antennas violations"
  }

  read_extraction $eco/round
  report_scenes round_$round
  set violations [limit_violations round_$round]
  foreach mode $modes {
    set worst [worst_slack -max -scene ${mode}_slow]
    if {$worst < $setup_margin} {
      utl::warn FLW 920 [format "round %d leaves %s at %.3f ns of setup, under the %.2f ns margin on this extraction" \
        $round ${mode}_slow $worst $setup_margin]
    }
  }
  set failing 0
  foreach scene [get_scenes] {
    if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < 0} {
      set failing 1
    }
  }
  if {$violations == 0 && $failing == 0 && $antennas == 0} {
    break
  }
  if {$round == $rounds} {
    utl::warn FLW 910 "$rounds rounds leave $violations limit violations, $antennas antenna violations and failing timing: $failing"
  }
}

# Fill
# Plain fill cells only, as in the base: the kit's decap cells break M1.b
# next to routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# A database read back from DEF, as the metal fix's is, has lost the supply
# rules of the grid stage, so they are given again.
if {[llength [$block getGlobalConnects]] == 0} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$} -power
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
}
global_connect
check_supplies
set opens [wiring_faults]
utl::info FLW 911 "wiring check: $opens faults"
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
utl::info FLW 912 "antenna check: $antennas violations"

# Changes
set found [changes]
set report [open $reports/eco_changes.rpt w]
set base_count [dict size $base_cells]
foreach kind {added resized moved removed} {
  set classes [dict create]
  foreach item [dict get $found $kind] {
    if {$kind == "removed"} {
      dict incr classes [lindex [dict get $base_cells $item] 0]
    } else {
      dict incr classes [[$item getMaster] getName]
    }
  }
  set count [llength [dict get $found $kind]]
  puts $report [format "%-8s %5d  %s" $kind $count [lsort -stride 2 -index 0 $classes]]
  utl::info FLW 913 [format "%s: %d cells (%.2f%% of %d)" $kind $count [expr {100.0 * $count / $base_count}] $base_count]
}
puts $report ""
foreach kind {added resized moved} {
  foreach inst [dict get $found $kind] {
    set master [[$inst getMaster] getName]
    if {$kind == "resized"} {
      set master "[lindex [dict get $base_cells [$inst getName]] 0] -> $master"
    }
    puts $report "$kind\t[$inst getName]\t$master"
  }
}
foreach name [dict get $found removed] {
  puts $report "removed\t$name\t[lindex [dict get $base_cells $name] 0]"
}
close $report

# Final timing
# The SRAM margin leaves the constraints again, so that the reports show
# the slack that sign-off sees.
foreach mode $modes {
  set_scene ${mode}_slow
  add_hold_margin [sram_input_pins] 0
}
set_scene func_slow
read_extraction $final/$::env(DESIGN)
foreach prefix {base round} {
  file delete $eco/$prefix.spef $eco/${prefix}_slow.spef $eco/${prefix}_fast.spef
}
report_scenes final
report_sram_clock final
limit_violations final
write_setup_endpoints $reports/setup_eco.tsv
set report $final/timing.rpt
utl::teeFileBegin $report
foreach scene [get_scenes] {
  report_checks -path_delay max -scenes $scene -group_path_count 2 -fields {slew capacitance fanout} -digits 3
  report_checks -path_delay min -scenes $scene -group_path_count 2 -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
foreach scene {func_slow func_fast} {
  set worst [get_property [lindex [find_timing_paths -path_delay min -to [sram_input_pins] -scenes $scene] 0] slack]
  utl::info FLW 803 [format "%s worst hold slack into the SRAMs %.3f ns" $scene $worst]
}
report_clock_skew
report_design_area
utl::info FLW 801 [format "cell area %.0f um2" [cell_area]]
utl::info FLW 802 "[llength [unbuffered_ports]] ports meet logic with no buffer"
utl::teeFileEnd

# Views
write_db $::env(STAGE_OUT).odb
write_def $final/$::env(DESIGN).def
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $final/$::env(DESIGN).v
