# Reset trees from the reset synchronizers, planned from the placed registers
source flow/corners.tcl
source flow/checks.tcl
check_macros

# Reset roots
# Repairs at placement buffered each reset net piece by piece wherever a long
# wire broke the slew limit, and later repairs added to those chains. Every
# RESET_B pin is traced back through buffers and inverters to the cell that
# drives it (the output of a reset synchronizer), and the buffers on the way
# are taken out. Tie cells, which hold the reset pins of registers without
# reset and of the lockup latches, are left alone, and so are the pins that
# the reset ports drive directly, which are the synchronizers' own.
set roots [dict create]
set on_the_way [dict create]
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin == "NULL" || [$pin getNet] == "NULL"} {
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
  if {$driver == "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] || $inverted} {
    continue
  }
  set synchronized 0
  foreach input [[$driver getInst] getITerms] {
    if {[$input isInputSignal] && [$input getNet] != "NULL" && [[$input getNet] getFirstOutput] != "NULL"
        && [[[[[$input getNet] getFirstOutput] getInst] getMaster] isSequential]} {
      set synchronized 1
    }
  }
  if {!$synchronized} {
    continue
  }
  dict lappend roots [$net getName] $pin
  foreach cell $path {
    dict set on_the_way [$cell getName] $cell
  }
}
if {[dict size $roots] == 0} {
  utl::error FLW 301 "no reset pin is driven by logic"
}
dict for {name pins} $roots {
  set root [$block findNet $name]
  foreach pin $pins {
    $pin disconnect
    $pin connect $root
  }
}
remove_unloaded [dict values $on_the_way]

# Clusters of at most size items, each item {object x y}, by halving the
# set across its wider side until every part fits
proc split_clusters {items size} {
  set count [expr {([llength $items] + $size - 1) / $size}]
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $items]
  set cut [expr {int(round([llength $items] * double($count / 2) / $count))}]
  return [concat [split_clusters [lrange $sorted 0 [expr {$cut - 1}]] $size] \
                 [split_clusters [lrange $sorted $cut end] $size]]
}

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $net
  set box [$inst getBBox]
  $inst setLocation [expr {$x - [$box dx] / 2}] [expr {$y - [$box dy] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Trees
# The kit's Liberty allows a fanout of 8, so each buffer drives at most
# eight loads: the reset pins are clustered by place, a buffer goes to the
# centre of each cluster, and the buffers are clustered again until one is
# left. A buffer beside the synchronizer drives that last one. Leaves get
# sg13g2_buf_2, the level above sg13g2_buf_4 and the upper levels
# sg13g2_buf_8.
set fanout 8
set level_master {1 sg13g2_buf_2 2 sg13g2_buf_4}
set tree_cells {}
set tree_nets {}
set tree_index 0
dict for {name pins} $roots {
  set root [$block findNet $name]
  set first [llength $tree_cells]
  set nodes [lmap pin $pins {list $pin {*}[pin_location $pin]}]
  set level 0
  while {1} {
    incr level
    set master [expr {[dict exists $level_master $level] ? [dict get $level_master $level] : "sg13g2_buf_8"}]
    set next {}
    set index 0
    foreach cluster [split_clusters $nodes $fanout] {
      set x [expr {round([tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]] / double([llength $cluster]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $cluster {lindex $item 2}]] / double([llength $cluster]))}]
      set buffer [add_buffer reset_tree_${tree_index}_${level}_$index $master $x $y]
      set net [[$buffer findITerm X] getNet]
      foreach item $cluster {
        set load [lindex $item 0]
        if {[$load getNet] != "NULL"} {
          $load disconnect
        }
        $load connect $net
      }
      lappend tree_cells $buffer
      lappend tree_nets $net
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
    }
    set nodes $next
    if {[llength $nodes] == 1} {
      break
    }
  }
  lassign [pin_location [$root getFirstOutput]] x y
  set head [add_buffer reset_tree_${tree_index}_root sg13g2_buf_8 $x $y]
  [lindex $nodes 0 0] connect [[$head findITerm X] getNet]
  [$head findITerm A] connect $root
  lappend tree_cells $head
  lappend tree_nets [[$head findITerm X] getNet]
  utl::info FLW 302 "reset net $name: [llength $pins] reset pins, $level levels below the synchronizer's buffer, [expr {[llength $tree_cells] - $first}] buffers"
  incr tree_index
}

# Repeaters on long branches
# The upper levels span the die, and the macros leave only the channels and
# strips for their wires. A branch longer than 500 um gets sg13g2_buf_8
# repeaters spaced evenly from its driver to its load.
set reach [expr {500 * [$block getDbUnitsPerMicron]}]
set repeaters 0
foreach net $tree_nets {
  lassign [pin_location [$net getFirstOutput]] from_x from_y
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    lassign [pin_location $load] to_x to_y
    set steps [expr {int(ceil((abs($to_x - $from_x) + abs($to_y - $from_y)) / double($reach)))}]
    for {set step 1} {$step < $steps} {incr step} {
      set x [expr {round($from_x + ($to_x - $from_x) * $step / double($steps))}]
      set y [expr {round($from_y + ($to_y - $from_y) * $step / double($steps))}]
      set repeater [add_buffer reset_repeater_$repeaters sg13g2_buf_8 $x $y]
      set driven [$load getNet]
      $load disconnect
      $load connect [[$repeater findITerm X] getNet]
      [$repeater findITerm A] connect $driven
      lappend tree_cells $repeater
      lappend tree_nets [[$repeater findITerm X] getNet]
      incr repeaters
    }
  }
}
utl::info FLW 304 "$repeaters repeaters on reset branches longer than [microns $reach] um"

# Sizes for the slew limit
# Later repairs leave the trees alone, and the ECO revision's limit is
# 0.75 ns, so every tree net is held to 0.4 ns at the slow corner on the
# estimates. A buffer over that takes the next size up.
proc net_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    set worst [expr {max($worst, [get_property [timer_pin $iterm] slew_max])}]
  }
  return $worst
}

detailed_placement
set slew_aim 0.4
set larger {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set resized 0
  foreach inst $tree_cells {
    set master [[$inst getMaster] getName]
    if {[net_slew $inst] > $slew_aim && [dict exists $larger $master]} {
      $inst swapMaster [$db findMaster [dict get $larger $master]]
      incr resized
    }
  }
  utl::info FLW 303 "sizing round $round: $resized reset tree buffers over $slew_aim ns made larger"
  if {$resized == 0} {
    break
  }
  detailed_placement
}

# A net that the largest buffer cannot hold to the aim is a wire that runs
# around a bank row, longer than its ends suggest. Its slowest load gets a
# repeater halfway along.
estimate_parasitics -placement
foreach inst $tree_cells {
  if {[net_slew $inst] <= $slew_aim || [dict exists $larger [[$inst getMaster] getName]]} {
    continue
  }
  set slowest ""
  foreach load [[[$inst findITerm X] getNet] getITerms] {
    if {[$load isInputSignal] && ($slowest eq "" || [get_property [timer_pin $load] slew_max] > [get_property [timer_pin $slowest] slew_max])} {
      set slowest $load
    }
  }
  lassign [pin_location [$inst findITerm X]] from_x from_y
  lassign [pin_location $slowest] to_x to_y
  set repeater [add_buffer reset_repeater_$repeaters sg13g2_buf_8 [expr {($from_x + $to_x) / 2}] [expr {($from_y + $to_y) / 2}]]
  set driven [$slowest getNet]
  $slowest disconnect
  $slowest connect [[$repeater findITerm X] getNet]
  [$repeater findITerm A] connect $driven
  lappend tree_cells $repeater
  incr repeaters
  utl::info FLW 308 "[$inst getName] at the largest size over $slew_aim ns: a repeater to [[$slowest getInst] getName]"
}
detailed_placement

# Later repairs keep their hands off the trees, as off the SRAM clock
# branch, and add no buffers to their nets.
foreach inst $tree_cells {
  $inst setDoNotTouch 1
  [[$inst findITerm X] getNet] setDoNotTouch 1
}

# Depth, buffers and worst slew of each tree
estimate_parasitics -placement
set tree_set [dict create]
foreach inst $tree_cells {
  dict set tree_set [$inst getName] 1
}
set worst 0.0
foreach inst $tree_cells {
  set worst [expr {max($worst, [net_slew $inst])}]
}
dict for {name pins} $roots {
  set depth 0
  foreach pin $pins {
    set stages 0
    set driver [[$pin getNet] getFirstOutput]
    while {$driver != "NULL" && [dict exists $tree_set [[$driver getInst] getName]]} {
      incr stages
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    set depth [expr {max($depth, $stages)}]
  }
  utl::info FLW 305 "reset tree of [[$driver getInst] getName]: [llength $pins] reset pins, at most $depth buffers deep"
}
utl::info FLW 306 [format "reset trees: %d buffers, worst slew %.3f ns at the slow corner on estimates" \
  [llength $tree_cells] $worst]
if {$worst > $slew_aim} {
  utl::error FLW 307 "a reset tree net is over $slew_aim ns"
}

detailed_placement
check_placement -verbose
global_connect
check_supplies

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
