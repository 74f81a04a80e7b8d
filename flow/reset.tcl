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

# Regions
# The bank rows leave a strip on each side and channels between them, and the
# only ways across a row are the 30 um gap in its middle, with two vertical
# layers full of read data and scan nets, and the narrow gap between the two
# middle rows. Reset nets that crossed the rows there ran beside those nets
# for hundreds of microns, and the router's crosstalk estimate put them at
# up to 0.69 of the supply (release 1.1). The trees are therefore built region
# by region, so that no cluster spans two regions and each buffer lands in
# the region of its loads. A reset pin elsewhere, such as in the gap of a
# row, counts to the region nearest to it.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set rows_west [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 0}]]
set rows_east [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 2}]]
set bank_rows {}
foreach span [lsort -integer -index 0 [lmap box $macro_boxes {list [lindex $box 1] [lindex $box 3]}]] {
  lassign $span low high
  if {[llength $bank_rows] > 0 && $low <= [lindex $bank_rows end 1]} {
    lset bank_rows end 1 [expr {max($high, [lindex $bank_rows end 1])}]
  } else {
    lappend bank_rows $span
  }
}
set core [$block getCoreArea]
set regions [dict create west [list [$core xMin] [$core yMin] $rows_west [$core yMax]] \
  east [list $rows_east [$core yMin] [$core xMax] [$core yMax]]]
set below [$core yMin]
foreach span [concat $bank_rows [list [list [$core yMax] [$core yMax]]]] {
  if {[lindex $span 0] > $below} {
    dict set regions channel_[expr {[dict size $regions] - 2}] [list $rows_west $below $rows_east [lindex $span 0]]
  }
  set below [lindex $span 1]
}
utl::info FLW 308 "reset tree regions: [dict keys $regions]"

proc region_of {x y} {
  set nearest ""
  dict for {name box} $::regions {
    lassign $box x0 y0 x1 y1
    set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
    if {$nearest == "" || $distance < $least} {
      set nearest $name
      set least $distance
    }
  }
  return $nearest
}

# Trees
# The kit's Liberty allows a fanout of 8, so each buffer drives at most
# eight loads: the reset pins of each region are clustered by place, a buffer
# goes to the centre of each cluster, and the buffers are clustered again
# until each region has one. Leaves get sg13g2_buf_2, the level above
# sg13g2_buf_4 and the upper levels sg13g2_buf_8.
#
# The tree of each channel is fed by a buffer at its mouth in the strip of
# the synchronizer, level with the channel's top buffer, so that its wire
# runs along the channel. The far strip is fed along the channel whose top
# buffer lies nearest its own in height, through a second buffer at that
# channel's far mouth. The near strip's top buffer and the mouth buffers are
# clustered within that strip until one is left, and a buffer beside the
# synchronizer drives that last one.
set fanout 8
set level_master {1 sg13g2_buf_2 2 sg13g2_buf_4}
set mouth_inset [expr {10 * [$block getDbUnitsPerMicron]}]
set tree_cells {}
set tree_nets {}
set tree_index 0

proc centre {cluster} {
  list [expr {round([tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]] / double([llength $cluster]))}] \
       [expr {round([tcl::mathop::+ {*}[lmap item $cluster {lindex $item 2}]] / double([llength $cluster]))}]
}

proc drive_nodes {buffer nodes} {
  set net [[$buffer findITerm X] getNet]
  foreach item $nodes {
    set load [lindex $item 0]
    if {[$load getNet] != "NULL"} {
      $load disconnect
    }
    $load connect $net
  }
  lappend ::tree_cells $buffer
  lappend ::tree_nets $net
}

# One level of clusters over the nodes of each region that has more than one
proc cluster_level {tree level by_region} {
  set master [expr {[dict exists $::level_master $level] ? [dict get $::level_master $level] : "sg13g2_buf_8"}]
  set index 0
  dict for {region nodes} $by_region {
    if {[llength $nodes] == 1} {
      continue
    }
    set next {}
    foreach cluster [split_clusters $nodes $::fanout] {
      lassign [centre $cluster] x y
      set buffer [add_buffer reset_tree_${tree}_${level}_$index $master $x $y]
      drive_nodes $buffer $cluster
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
    }
    dict set by_region $region $next
  }
  return $by_region
}

dict for {name pins} $roots {
  set root [$block findNet $name]
  set first [llength $tree_cells]
  set by_region [dict create]
  foreach pin $pins {
    lassign [pin_location $pin] x y
    dict lappend by_region [region_of $x $y] [list $pin $x $y]
  }
  set level 0
  while {[tcl::mathfunc::max {*}[lmap nodes [dict values $by_region] {llength $nodes}]] > 1} {
    set by_region [cluster_level $tree_index [incr level] $by_region]
  }

  # Mouths of the channels in the synchronizer's strip
  lassign [pin_location [$root getFirstOutput]] root_x root_y
  set near [expr {$root_x < ($rows_west + $rows_east) / 2 ? "west" : "east"}]
  set far [expr {$near == "west" ? "east" : "west"}]
  set mouth_x [expr {$near == "west" ? $rows_west - $mouth_inset : $rows_east + $mouth_inset}]
  set far_x [expr {$near == "west" ? $rows_east + $mouth_inset : $rows_west - $mouth_inset}]
  set channels [lsearch -all -inline -glob [dict keys $by_region] channel_*]
  set corridor ""
  if {[dict exists $by_region $far]} {
    set far_y [lindex [dict get $by_region $far] 0 2]
    foreach channel $channels {
      set height [lindex [dict get $by_region $channel] 0 2]
      if {$corridor == "" || abs($height - $far_y) < abs([lindex [dict get $by_region $corridor] 0 2] - $far_y)} {
        set corridor $channel
      }
    }
  }
  set near_nodes [expr {[dict exists $by_region $near] ? [dict get $by_region $near] : {}}]
  set index 0
  foreach channel $channels {
    set y [lindex [dict get $by_region $channel] 0 2]
    set mouth [add_buffer reset_tree_${tree_index}_mouth_$index sg13g2_buf_8 $mouth_x $y]
    set loads [dict get $by_region $channel]
    if {$channel == $corridor} {
      set far_mouth [add_buffer reset_tree_${tree_index}_far_mouth sg13g2_buf_8 $far_x $y]
      drive_nodes $far_mouth [dict get $by_region $far]
      lappend loads [list [$far_mouth findITerm A] $far_x $y]
    }
    drive_nodes $mouth $loads
    lappend near_nodes [list [$mouth findITerm A] $mouth_x $y]
    incr index
  }
  if {[dict exists $by_region $far] && $corridor == ""} {
    lappend near_nodes {*}[dict get $by_region $far]
  }

  # The near strip up to one buffer
  set nodes [dict create $near $near_nodes]
  while {[llength [dict get $nodes $near]] > 1} {
    set nodes [cluster_level $tree_index [incr level] $nodes]
  }
  set head [add_buffer reset_tree_${tree_index}_root sg13g2_buf_8 $root_x $root_y]
  drive_nodes $head [dict get $nodes $near]
  [$head findITerm A] connect $root
  utl::info FLW 302 "reset net $name: [llength $pins] reset pins in [dict size $by_region] regions, $level levels below the synchronizer's buffer, [expr {[llength $tree_cells] - $first}] buffers"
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
