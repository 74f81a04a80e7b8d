# Clock trees of the single-port derivative, the early SRAM branch, timing
# repair in every mode and corner
set scan_enable_free 1
source flow/corners.tcl
source flow/checks.tcl
check_macros
estimate_parasitics -placement
report_scenes placed

# Narrow gaps between macros
# Placement kept logic out of them by soft blockages, which legalization
# ignores, so tree, repair and hold cells would land there. The gaps are the
# only vertical way between the two channels, and each cell in one takes
# tracks that through routes need, so from here on the blockages are hard.
set hardened 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr hardened
  }
}
utl::info FLW 608 "$hardened placement blockages over the gaps between macros made hard"
detailed_placement

# Port buffers
# Every port that switches needs a buffer of its own between it and the
# logic. Synthesis puts none there and repairs added only some, so each port
# without one gets one here, and repairs keep port buffers from now on.
keep_port_buffers
set unbuffered [unbuffered_ports]
foreach bterm $unbuffered {
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [string map {[ \\[ ] \\]} [[$bterm getNet] getName]]] \
    -buffer_name port_buffer -net_name port_net
}
utl::info FLW 612 "[llength $unbuffered] ports got a buffer"

# Tie cells
# Placement also buffered the tie nets, so one tie cell drove the reset pins
# of about 5,900 flip-flops without reset through a tree of small inverters
# and buffers. No repair sees a constant net, and sign-off found slews up to
# 1.6 ns on it. Every pin behind such a tree gets a tie cell of its own.
set ties [dict create]
set on_the_way [dict create]
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] == "NULL"} {
      continue
    }
    set net [$pin getNet]
    set inverted 0
    set path {}
    while {[set driver [$net getFirstOutput]] != "NULL"} {
      set cell [$driver getInst]
      if {![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
        break
      }
      lappend path $cell
      set inverted [expr {$inverted ^ [string match sg13g2_inv_* [[$cell getMaster] getName]]}]
      set net [[$cell findITerm A] getNet]
    }
    if {[llength $path] == 0 || $driver == "NULL"} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {[$master getName] ni [list $tie_high_master $tie_low_master]} {
      continue
    }
    set high [expr {([$master getName] == $tie_high_master) ^ $inverted}]
    dict lappend ties $high $pin
    foreach cell $path {
      dict set on_the_way [$cell getName] $cell
    }
  }
}
foreach high {1 0} {
  if {![dict exists $ties $high]} {
    continue
  }
  set master [expr {$high ? $tie_high_master : $tie_low_master}]
  set port [expr {$high ? "L_HI" : "L_LO"}]
  set tie [odb::dbInst_create $block [$db findMaster $master] tie_rebuilt_$high]
  set net [odb::dbNet_create $block tie_rebuilt_net_$high]
  [$tie findITerm $port] connect $net
  set first [[lindex [dict get $ties $high] 0] getInst]
  $tie setLocation [[$first getBBox] xMin] [[$first getBBox] yMin]
  $tie setPlacementStatus PLACED
  foreach pin [dict get $ties $high] {
    $pin disconnect
    $pin connect $net
  }
  utl::info FLW 610 "[llength [dict get $ties $high]] pins behind buffered $master nets get ties of their own"
}
remove_unloaded [dict values $on_the_way]
repair_tie_fanout $tie_high_master/L_HI
repair_tie_fanout $tie_low_master/L_LO
detailed_placement

# SRAM clock pins
# They leave the clock net until the register trees stand, so that the tree
# builder balances the registers alone.
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] == $clock_net} {
      $iterm disconnect
      lappend sram_pins $iterm
    }
  }
}
utl::info FLW 601 "[llength $sram_pins] SRAM clock pins taken off [$clock_net getName] for the register tree"
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {[llength $sram_pins] != $macro_count} {
  utl::error FLW 602 "expected one SRAM clock pin on clk for each of $macro_count macros, found [llength $sram_pins]"
}

# Register trees
# The kit's Liberty allows a fanout of 8, the tree's nets included. Without a
# skew limit the tree builder spends skew on setup, which leaves the port
# registers far from the mean arrival that the port budgets count from.
build_clock_trees 0.15 -sink_clustering_size 8

# Early SRAM branch
# The SRAMs get their own tree, fed from the clock pin by a chain of buffers
# that is made long enough for them to see the clock about 0.4 ns before the
# registers around them. That pays part of the hold into the macro inputs (up
# to 1.38 ns on A_ADDR and 1.22 ns on A_DIN at the slow corner) and adds the
# same to the read path. The routing stage sets the chain again on global
# routes and once more on extracted wires. The root of their tree stands west
# of the column halfway up it, so that the long wire from the clock pin is
# common to all four banks and they stay balanced once routed. A strong driver
# at the pin takes that wire, which keeps the clock port's own net short.
set sram_advance 0.4
set unit [$block getDbUnitsPerMicron]
set rows_west [tcl::mathfunc::min {*}[lmap iterm $sram_pins {[[$iterm getInst] getBBox] xMin}]]
set rows_south [tcl::mathfunc::min {*}[lmap iterm $sram_pins {[[$iterm getInst] getBBox] yMin}]]
set rows_north [tcl::mathfunc::max {*}[lmap iterm $sram_pins {[[$iterm getInst] getBBox] yMax}]]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set chain_x [expr {[$port_box xMin] + 10 * $unit}]
set chain_y [expr {[$port_box yMax] + 10 * $unit}]

proc clock_cell {name output x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] $name]
  set net [odb::dbNet_create [ord::get_db_block] $output]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
set sram_root [clock_cell sram_clock_root sram_clock [expr {$rows_west - 40 * $unit}] [expr {($rows_south + $rows_north) / 2}]]
set sram_drive [clock_cell sram_clock_drive sram_clock_trunk $chain_x $chain_y]
set sram_net [[$sram_root findITerm X] getNet]
[$sram_drive findITerm A] connect $clock_net
[$sram_root findITerm A] connect [[$sram_drive findITerm X] getNet]
foreach iterm $sram_pins {
  $iterm connect $sram_net
}
clock_tree_synthesis -clk_nets [$sram_net getName] -sink_clustering_size 8
route_sram_branch_high

# Latencies are measured with the port budgets read after the tree.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

set register_mean [mean_arrival [sram_launch_pins]]
set target [expr {$register_mean - $sram_advance}]
set head $sram_drive
set chain [list $sram_drive]
for {set step 1} {$step < 24} {incr step} {
  set latency [mean_arrival [sram_clock_pins]]
  if {$latency > $target - 0.04} {
    break
  }
  set stage [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [timer_pin [$head findITerm A]] \
    -buffer_name sram_clock_delay -net_name sram_clock_chain \
    -location [list [microns $chain_x] [microns [expr {$chain_y + 4 * $step * $unit}]]]]
  set head [$block findInst [get_full_name $stage]]
  lappend chain $head
  estimate_parasitics -placement
}
utl::info FLW 603 [format "SRAM clock %.3f ns, registers launching into them %.3f ns (slow corner, mean): %.3f ns early, %d delay stages" \
  $latency $register_mean [expr {$register_mean - $latency}] [expr {[llength $chain] - 1}]]
if {abs($register_mean - $latency - $sram_advance) > 0.1} {
  utl::error FLW 604 "the SRAM branch misses its advance of $sram_advance ns"
}

# Later repairs would balance the branch with the registers again.
proc branch_cells {net} {
  set cells {}
  set driver [$net getFirstOutput]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$iterm == $driver || [$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    lappend cells $inst
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
        set cells [concat $cells [branch_cells [$out getNet]]]
      }
    }
  }
  return $cells
}
set branch [lsort -unique [concat $sram_root $chain [branch_cells $sram_net]]]
foreach inst $branch {
  set_dont_touch [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
}
utl::info FLW 605 "[llength $branch] cells in the SRAM clock branch kept as built"

# Nets under case analysis
# test_mode, and scan_en outside the flow's shift mode, are constant, so only
# their slew, load and fanout count, and repair leaves them alone unless told.
repair_design_with_case_nets
report_scenes tree

# Timing repair
# Setup is repaired up to 0.85 ns, because the specification keeps 0.83 ns
# of the period in hand for the dose-dependent slowing that the ECO stepping
# answers, and the stages before sign-off read up to 0.1 ns apart from it.
# The general hold margin covers the ECO revision's 20 ps of extra uncertainty.
set_sram_hold_margin
repair_timing -setup -setup_margin 0.85
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin 0.05
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr hold_count
  }
}
set area [cell_area]
utl::info FLW 606 [format "hold repair added %d cells, %.0f um2, %.2f%% of %.0f um2 of cells" \
  $hold_count $hold_area [expr {100.0 * $hold_area / $area}] $area]
if {$hold_area > 0.08 * $area} {
  utl::error FLW 607 "hold cells exceed 8% of the cell area"
}

# Legal placement
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_scenes cts
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

report_sram_clock cts

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
