# Register port mend on a routed database: the new request logic as new cells
set ::clock_tree_built 1
source flow/corners.tcl
source flow/checks.tcl
check_placement -verbose
check_supplies

set mend [file dirname $::env(STAGE_OUT)]
set reports $mend/reports
set final $::env(FINAL)
file mkdir $reports $final

foreach mode $modes {
  write_sdc -mode $mode $final/$::env(DESIGN)_$mode.sdc
}

set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
source flow/extracted.tcl
source flow/eco_guides.tcl
complete_guides $mend

# Cells of the start, by name: master, place and orientation
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller] && ![[$inst getMaster] isBlock]} {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}

# Registers and gates of the port
proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} {
    utl::error FLW 1101 "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net == "NULL"} {
    utl::error FLW 1102 "[$inst getName]/$pin is open"
  }
  return $net
}

set request [instance {reg_port.request$_DFF_PP0_}]
set acknowledge [instance {reg_port.acknowledge$_DFF_PP0_}]
set done [instance {reg_port.done_sync.q$_DFF_PP0_}]
set request_gate [instance reg_port.request_gate.gate_cell]
set read_gate [instance reg_port.read_sc_gate.gate_cell]

set request_net [pin_net $request Q]
set acknowledge_net [pin_net $acknowledge Q]
set done_net [pin_net $done Q]
set take_net [pin_net $request_gate GATE]
set read_enable_net [pin_net $read_gate GATE]
set clock_net [pin_net $request CLK]
set reset_net [pin_net $request RESET_B]

proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# reg_req after its port buffer
set request_in [[$block findBTerm reg_req] getNet]
while {1} {
  set loads [input_pins $request_in]
  if {[llength $loads] != 1} {
    break
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    break
  }
  set request_in [[$buffer findITerm X] getNet]
}
utl::info FLW 1103 "reg_req taken from [$request_in getName]"

# New cells
# Each starts at its flip-flop and is legalized later with every other cell
# locked.
set added {}
proc add_cell {name master near} {
  set master_db [[ord::get_db] findMaster $master]
  if {$master_db == "NULL"} {
    utl::error FLW 1104 "no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master_db $name]
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc add_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Registers and clock nets are dont_touch since the timing ECO, which odb
# enforces on a connection, so the flag is lifted around it.
set touched [dict create]
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set flags [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
  if {$old != "NULL"} {
    lappend flags $old [$old isDoNotTouch]
  }
  foreach {object flag} $flags {
    $object setDoNotTouch 0
  }
  if {$old != "NULL"} {
    dict set ::touched $old 1
    $iterm disconnect
  }
  $iterm connect $net
  foreach {object flag} $flags {
    $object setDoNotTouch $flag
  }
  dict set ::touched $net 1
}

# dropped joins the scan chain between request and acknowledge, on the
# nearest leaf of the scan enable tree with room for another load.
set dropped [add_cell {reg_port.dropped$_DFF_PP0_} sg13g2_sdfrbpq_1 $request]
set dropped_net [add_net reg_port.dropped]
connect $dropped CLK $clock_net
connect $dropped RESET_B $reset_net
connect $dropped Q $dropped_net
set scan_enable ""
set nearest 0
lassign [$request getLocation] request_x request_y
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin == "NULL" || [set net [$pin getNet]] == "NULL" || [llength [input_pins $net]] >= 8 ||
      [set driver [$net getFirstOutput]] == "NULL"} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  set away [expr {abs($x - $request_x) + abs($y - $request_y)}]
  if {$scan_enable == "" || $away < $nearest} {
    set scan_enable $net
    set nearest $away
  }
}
if {$scan_enable == ""} {
  utl::error FLW 1113 "no leaf of the scan enable tree has room for another load"
}
utl::info FLW 1115 [format "scan enable from %s, driven %.1f um from request" [$scan_enable getName] [microns $nearest]]
if {[[[$acknowledge findITerm SCD] getNet] getName] != [$request_net getName]} {
  utl::error FLW 1114 "acknowledge does not follow request in its scan chain"
}
connect $dropped SCE $scan_enable
connect $dropped SCD $request_net
connect $acknowledge SCD $dropped_net

# keep: reg_req & ~dropped
set keep [add_cell mend_keep_gate sg13g2_nor2b_1 $request]
set keep_net [add_net mend_keep]
connect $keep A $dropped_net
connect $keep B_N $request_in
connect $keep Y $keep_net

# request: take | request & (~done_sc | keep)
set hold [add_cell mend_hold_gate sg13g2_nand2b_1 $request]
set hold_net [add_net mend_hold]
connect $hold A_N $keep_net
connect $hold B $done_net
connect $hold Y $hold_net

set request_next [add_cell mend_request_gate sg13g2_a21o_1 $request]
set request_next_net [add_net mend_request]
connect $request_next A1 $request_net
connect $request_next A2 $hold_net
connect $request_next B1 $take_net
connect $request_next X $request_next_net
set old_request_next [pin_net $request D]
connect $request D $request_next_net

# dropped: request & ~keep
set dropped_next [add_cell mend_dropped_gate sg13g2_nor2b_1 $request]
set dropped_next_net [add_net mend_dropped]
connect $dropped_next A $keep_net
connect $dropped_next B_N $request_net
connect $dropped_next Y $dropped_next_net
connect $dropped D $dropped_next_net

# acknowledge: request & done_sc & ~dropped & (reg_req | acknowledge)
set held [add_cell mend_held_gate sg13g2_or2_1 $acknowledge]
set held_net [add_net mend_held]
connect $held A $request_in
connect $held B $acknowledge_net
connect $held X $held_net

set valid [add_cell mend_valid_gate sg13g2_nor2b_1 $acknowledge]
set valid_net [add_net mend_valid]
connect $valid A $dropped_net
connect $valid B_N $held_net
connect $valid Y $valid_net

set acknowledge_next [add_cell mend_acknowledge_gate sg13g2_and3_1 $acknowledge]
set acknowledge_next_net [add_net mend_acknowledge]
connect $acknowledge_next A $request_net
connect $acknowledge_next B $done_net
connect $acknowledge_next C $valid_net
connect $acknowledge_next X $acknowledge_next_net
set old_acknowledge_next [pin_net $acknowledge D]
connect $acknowledge D $acknowledge_next_net

# read data: loaded only with keep
set read_enable [add_cell mend_read_gate sg13g2_and2_1 $read_gate]
set read_enable_new [add_net mend_read]
connect $read_enable A $read_enable_net
connect $read_enable B $keep_net
connect $read_enable X $read_enable_new
connect $read_gate GATE $read_enable_new

global_connect

# Dead logic
# The old next-state gates of request and acknowledge lose their only load,
# and each gate behind them that drives nothing else goes with them.
set removed {}
set queue [list $old_request_next $old_acknowledge_next]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[$net getBTerms] != "" || [llength [input_pins $net]] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver == "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      dict set touched [$iterm getNet] 1
      lappend queue [$iterm getNet]
    }
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  odb::dbInst_destroy $inst
  dict unset touched $net
  odb::dbNet_destroy $net
}
utl::info FLW 1105 "[llength $added] cells added, [llength $removed] removed: [join [lmap entry $removed {lindex $entry 0}] {, }]"

# Legalization of the new cells
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  utl::info FLW 1106 [format "%s (%s) at (%.2f, %.2f) um" [$inst getName] [[$inst getMaster] getName] \
    {*}[lmap value [$inst getLocation] {microns $value}]]
}

# Routing of the changed nets, every other wire kept
# The sc_clk leaf of the port's flip-flops gains the new one, so that clock
# net is routed again with the rest.
set_global_routing_layer_adjustment Metal1 0.3
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

proc route_nets {stage nets} {
  foreach net $nets {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 1107 "$stage: [llength $nets] nets routed again: [join [lsort [lmap net $nets {$net getName}]] { }]"
  check_global_route $::reports/mend_congestion_$stage.rpt "mend, $stage" -end_incremental
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $::reports/mend_drc_$stage.rpt -verbose 1
  utl::info FLW 1108 "$stage, detailed route: [detailed_route_num_drvs] violations"
  open_wire_rings
}

proc changed_nets {} {
  set nets {}
  foreach net [dict keys $::touched] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  foreach inst $::added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

global_route -start_incremental
route_nets placed [changed_nets]

set antennas [check_antennas -report_file $reports/mend_antenna.rpt]
utl::info FLW 1109 "antenna check: $antennas violations"
if {$antennas > 0} {
  global_route -start_incremental
  repair_antennas sg13g2_antennanp -ratio_margin 10
  set diodes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == "sg13g2_antennanp" && ![dict exists $start_cells [$inst getName]]} {
      lappend diodes $inst
    }
  }
  set nets [changed_nets]
  foreach inst $diodes {
    lappend added $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend nets [$iterm getNet]
      }
    }
  }
  route_nets diodes [lsort -unique $nets]
  set antennas [check_antennas -report_file $reports/mend_antenna.rpt]
  utl::info FLW 1109 "antenna check after diodes: $antennas violations"
}

# Timing of the mended layout
# The new paths start at reg_req and the port's own flip-flops on sc_clk,
# whose period leaves setup far apart, so hold is the one to watch.
read_extraction $mend/mended
report_scenes mended
set hold_short 0
foreach scene [get_scenes] {
  if {[worst_slack -min -scene $scene] < 0} {
    set hold_short 1
  }
}
if {$hold_short} {
  global_route -start_incremental
  estimate_parasitics -global_routing
  foreach corner {slow fast} {
    foreach mode $modes {
      read_spef -corner ${mode}_$corner ${::extracted}_$corner.spef
    }
  }
  repair_timing -hold -hold_margin -0.0001 -skip_pin_swap -skip_gate_cloning
  set repaired {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && [lsearch -exact $added $inst] < 0 && ![[$inst getMaster] isFiller]} {
      lappend repaired $inst
    }
  }
  utl::info FLW 1110 "hold repair: [llength $repaired] cells added"
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] == "PLACED" && [lsearch -exact $repaired $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set nets {}
  foreach inst $repaired {
    lappend added $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend nets [$iterm getNet]
      }
    }
  }
  route_nets hold [lsort -unique $nets]
}

# Fill and supplies
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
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
utl::info FLW 1111 "wiring check: $opens faults"
set antennas [check_antennas -report_file $reports/mend_antenna.rpt]
utl::info FLW 1112 "antenna check: $antennas violations"

# Changes against the start
set report [open $reports/mend_changes.rpt w]
puts $report "# kind\tcell\tmaster"
foreach inst $added {
  puts $report "added\t[$inst getName]\t[[$inst getMaster] getName]"
}
foreach entry $removed {
  puts $report "removed\t[join $entry \t]"
}
close $report

# Final timing and views
read_extraction $final/$::env(DESIGN)
foreach prefix {mended} {
  file delete $mend/$prefix.spef $mend/${prefix}_slow.spef $mend/${prefix}_fast.spef
}
file delete $mend/start.guide $mend/own.guide
report_scenes final
report_sram_clock final
write_setup_endpoints $reports/setup_mend.tsv
set report $final/timing.rpt
utl::teeFileBegin $report
foreach scene [get_scenes] {
  report_checks -path_delay max -scenes $scene -group_path_count 2 -fields {slew capacitance fanout} -digits 3
  report_checks -path_delay min -scenes $scene -group_path_count 2 -digits 3
}
report_checks -path_delay min_max -through [get_nets {mend_* reg_port.dropped}] -scenes {func_slow func_fast} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_clock_skew
report_design_area
utl::info FLW 801 [format "cell area %.0f um2" [cell_area]]
utl::teeFileEnd

write_db $::env(STAGE_OUT).odb
write_def $final/$::env(DESIGN).def
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $final/$::env(DESIGN).v
